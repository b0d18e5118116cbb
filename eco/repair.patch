diff -ruN a/rtl/async_fifo.sv b/rtl/async_fifo.sv
--- a/rtl/async_fifo.sv	2026-12-28 02:30:50.116780686 +0000
+++ b/rtl/async_fifo.sv	2026-12-28 04:08:59.502473235 +0000
@@ -1,18 +1,20 @@
 // Asynchronous FIFO with Gray-coded pointers. The storage flops sit in the write domain, and the
 // read side selects the head with its own binary pointer once the synchronized write pointer
-// shows that the entry is there.
+// shows that the entry is there. Each side is cleared at its own clock edge while its run input
+// is low, and the storage not at all, since the pointers qualify it.
 module async_fifo #(
     parameter int WIDTH = 20,
     parameter int DEPTH = 8
 ) (
     input  logic             wr_clk,
-    input  logic             wr_rst_n,
+    input  logic             wr_run,
     input  logic             write,
     input  logic [WIDTH-1:0] wdata,
     output logic             full,
 
     input  logic             rd_clk,
     input  logic             rd_rst_n,
+    input  logic             rd_run,
     input  logic             read,
     output logic [WIDTH-1:0] rdata,
     output logic             empty
@@ -24,6 +26,7 @@
     logic [INDEX_BITS:0] write_next;
     logic [INDEX_BITS:0] write_gray;
     logic [INDEX_BITS:0] write_gray_sync;
+    logic [INDEX_BITS:0] write_gray_seen;
     logic [INDEX_BITS:0] read_binary;
     logic [INDEX_BITS:0] read_next;
     logic [INDEX_BITS:0] read_gray;
@@ -34,8 +37,8 @@
 
     assign write_next = write_binary + 1'b1;
 
-    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
-        if (!wr_rst_n) begin
+    always_ff @(posedge wr_clk) begin
+        if (!wr_run) begin
             write_binary <= '0;
             write_gray   <= '0;
         end else if (write) begin
@@ -45,10 +48,8 @@
     end
 
     for (genvar i = 0; i < DEPTH; i++) begin : g_storage
-        always_ff @(posedge wr_clk or negedge wr_rst_n) begin
-            if (!wr_rst_n)
-                storage[i] <= '0;
-            else if (write && write_binary[INDEX_BITS-1:0] == i)
+        always_ff @(posedge wr_clk) begin
+            if (write && write_binary[INDEX_BITS-1:0] == i)
                 storage[i] <= wdata;
         end
     end
@@ -57,7 +58,7 @@
         .WIDTH (INDEX_BITS + 1)
     ) u_read_pointer_sync (
         .clk   (wr_clk),
-        .rst_n (wr_rst_n),
+        .rst_n (1'b1),
         .d     (read_gray),
         .q     (read_gray_sync)
     );
@@ -73,6 +74,9 @@
         if (!rd_rst_n) begin
             read_binary <= '0;
             read_gray   <= '0;
+        end else if (!rd_run) begin
+            read_binary <= '0;
+            read_gray   <= '0;
         end else if (read) begin
             read_binary <= read_next;
             read_gray   <= read_next ^ (read_next >> 1);
@@ -88,7 +92,16 @@
         .q     (write_gray_sync)
     );
 
-    assign empty = (read_gray == write_gray_sync);
+    // A third stage, so that a write pointer cleared by the link reset reaches the read side no
+    // earlier than rd_run falls, whose synchronizer samples the reset pin itself
+    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
+        if (!rd_rst_n)
+            write_gray_seen <= '0;
+        else
+            write_gray_seen <= write_gray_sync;
+    end
+
+    assign empty = (read_gray == write_gray_seen);
     assign rdata = storage[read_binary[INDEX_BITS-1:0]];
 
     assert property (@(posedge rd_clk) !(read && empty));
diff -ruN a/rtl/input_stage.sv b/rtl/input_stage.sv
--- a/rtl/input_stage.sv	2026-12-28 02:30:50.117422129 +0000
+++ b/rtl/input_stage.sv	2026-12-28 04:08:59.501198926 +0000
@@ -5,7 +5,7 @@
 module input_stage (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        link_rst_n,
+    input  logic        link_run,
 
     input  logic [63:0] hit_map,
     input  logic [11:0] hit_bcn,
@@ -53,17 +53,18 @@
     logic [63:0] mask;
     logic [63:0] mask_in_use;
 
+    // No reset: apply waits for link_run, and the link state below is cleared at clock edges
     sync_bit #(
         .WIDTH (1)
     ) u_load_sync (
         .clk   (clk),
-        .rst_n (link_rst_n),
+        .rst_n (1'b1),
         .d     (load_toggle),
         .q     (load_toggle_sync)
     );
 
     assign marker = valid_q & orbit_q;
-    assign apply  = (locked ? expected == 12'd0 : marker) & (load_toggle_sync ^ applied_toggle);
+    assign apply  = link_run & (locked ? expected == 12'd0 : marker) & (load_toggle_sync ^ applied_toggle);
 
     // The transfer register is held while the load is pending, so it is sampled only here
     assign mask_in_use = apply ? load_mask : mask;
@@ -94,9 +95,10 @@
             expected <= (slot == LAST_SLOT) ? 12'd0 : slot + 12'd1;
     end
 
-    // Lock and mask state belong to the link, so a core reset clears them as well
-    always_ff @(posedge clk or negedge link_rst_n) begin
-        if (!link_rst_n) begin
+    // Lock and mask state belong to the link, so a core reset clears them as well. They are
+    // cleared at a clock edge, so that the FIFO never sees them half cleared.
+    always_ff @(posedge clk) begin
+        if (!link_run) begin
             applied_toggle <= 1'b0;
             mask           <= '0;
             locked         <= 1'b0;
diff -ruN a/rtl/lumihist.sv b/rtl/lumihist.sv
--- a/rtl/lumihist.sv	2026-12-28 02:30:50.117473295 +0000
+++ b/rtl/lumihist.sv	2026-12-28 04:08:59.504418753 +0000
@@ -36,8 +36,10 @@
     logic bx_reset_n;
     logic sc_reset_n;
     logic link_raw_n;
-    logic bx_link_reset_n;
-    logic core_link_reset_n;
+    logic bx_link_run;
+    logic link_pin_run;
+    logic bx_link_seen;
+    logic link_run;
     logic sc_core_reset_n;
 
     assign link_raw_n = core_rst_n & bx_rst_n;
@@ -63,19 +65,35 @@
         .rst_n_out (sc_reset_n)
     );
 
-    reset_sync u_bx_link_reset (
-        .clk       (bx_clk),
-        .rst_n_in  (link_raw_n),
-        .scan_mode (scan_mode),
-        .rst_n_out (bx_link_reset_n)
+    // Link reset. Each side takes it through a synchronizer and clears its part of the link at a
+    // clock edge, so that no register samples link state half cleared. The core takes the pin
+    // itself and stops two or three core cycles after it falls, ahead of the bx side, which
+    // clears the FIFO's write pointer two or three bx cycles after it. The core waits for the bx
+    // side before it runs again. A core reset clears the core's side with the rest of the core.
+    // The bx synchronizer has no reset, because a reset that asserts at once would clear its
+    // output between two bx edges.
+    sync_bit #(.WIDTH(1)) u_bx_link_sync (
+        .clk   (bx_clk),
+        .rst_n (1'b1),
+        .d     (link_raw_n | scan_mode),
+        .q     (bx_link_run)
+    );
+
+    sync_bit #(.WIDTH(1)) u_link_sync (
+        .clk   (core_clk),
+        .rst_n (core_reset_n),
+        .d     (bx_rst_n | scan_mode),
+        .q     (link_pin_run)
+    );
+
+    sync_bit #(.WIDTH(1)) u_bx_link_seen (
+        .clk   (core_clk),
+        .rst_n (core_reset_n),
+        .d     (bx_link_run),
+        .q     (bx_link_seen)
     );
 
-    reset_sync u_core_link_reset (
-        .clk       (core_clk),
-        .rst_n_in  (link_raw_n),
-        .scan_mode (scan_mode),
-        .rst_n_out (core_link_reset_n)
-    );
+    assign link_run = link_pin_run & bx_link_seen;
 
     // Read by the register interface as data, not as a reset
     reset_sync u_sc_core_reset (
@@ -99,7 +117,7 @@
     input_stage u_input_stage (
         .clk            (bx_clk),
         .rst_n          (bx_reset_n),
-        .link_rst_n     (bx_link_reset_n),
+        .link_run       (bx_link_run),
         .hit_map        (hit_map),
         .hit_bcn        (hit_bcn),
         .hit_orbit      (hit_orbit),
@@ -117,12 +135,13 @@
         .DEPTH (8)
     ) u_fifo (
         .wr_clk   (bx_clk),
-        .wr_rst_n (bx_link_reset_n),
+        .wr_run   (bx_link_run),
         .write    (fifo_write),
         .wdata    (fifo_wdata),
         .full     (fifo_full),
         .rd_clk   (core_clk),
-        .rd_rst_n (core_link_reset_n),
+        .rd_rst_n (core_reset_n),
+        .rd_run   (link_run),
         .read     (fifo_read),
         .rdata    (fifo_rdata),
         .empty    (fifo_empty)
@@ -155,7 +174,7 @@
     sequencer u_sequencer (
         .clk               (core_clk),
         .rst_n             (core_reset_n),
-        .link_rst_n        (core_link_reset_n),
+        .link_run          (link_run),
         .scan_mode         (scan_mode),
         .fifo_empty        (fifo_empty),
         .fifo_rdata        (fifo_rdata),
@@ -597,7 +616,7 @@
     ) u_registers (
         .clk              (core_clk),
         .rst_n            (core_reset_n),
-        .link_rst_n       (core_link_reset_n),
+        .link_run         (link_run),
         .scan_mode        (scan_mode),
         .req_level        (req_level),
         .req_addr         (req_addr),
diff -ruN a/rtl/reg_interface.sv b/rtl/reg_interface.sv
--- a/rtl/reg_interface.sv	2026-12-28 02:30:50.117135512 +0000
+++ b/rtl/reg_interface.sv	2026-12-28 02:31:36.725822292 +0000
@@ -1,6 +1,8 @@
 // Register port, sc side. We take a request into payload flops, pass a request level to the
 // core and raise reg_ack once the synchronized acknowledge comes back. reg_ack falls after
-// reg_req falls, and a new request leaves only when both levels are low again.
+// reg_req falls, and a new request leaves only when both levels are low again. reg_ack is the
+// one flop that samples the core's reset state, which asserts asynchronously, and the level
+// clear and the read data follow from it.
 module reg_interface (
     input  logic        clk,
     input  logic        rst_n,
@@ -19,9 +21,12 @@
     input  logic [31:0] core_rdata
 );
 
-    logic ack_synced;
-    logic launch;
-    logic served;
+    logic        ack_synced;
+    logic        launch;
+    logic        answered;
+    logic        served;
+    logic [31:0] answer;
+    logic [31:0] shown;
 
     sync_bit #(.WIDTH(1)) u_ack_sync (
         .clk   (clk),
@@ -30,8 +35,9 @@
         .q     (ack_synced)
     );
 
-    assign launch = reg_req & ~reg_ack & ~req_level & ~ack_synced;
-    assign served = req_level & ack_synced & core_in_reset_n;
+    assign launch   = reg_req & ~reg_ack & ~req_level & ~ack_synced;
+    assign answered = req_level & ack_synced & ~reg_ack;
+    assign served   = answered & core_in_reset_n;
 
     // Payload without reset, so a request that has left stays whole through an sc reset
     always_ff @(posedge clk) begin
@@ -42,28 +48,39 @@
         end
     end
 
-    // Handshake
+    // Handshake. The answer is taken on every edge that the acknowledge waits for and shows
+    // only with reg_ack, and the shown copy keeps it once reg_ack falls.
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             req_level <= 1'b0;
             reg_ack   <= 1'b0;
-            reg_rdata <= '0;
+            answer    <= '0;
+            shown     <= '0;
         end else begin
             if (launch) begin
                 req_level <= 1'b1;
-            end else if (served) begin
+            end else if (reg_ack) begin
                 req_level <= 1'b0;
             end
 
             if (served) begin
-                reg_ack   <= 1'b1;
-                reg_rdata <= core_rdata;
+                reg_ack <= 1'b1;
             end else if (!reg_req) begin
                 reg_ack <= 1'b0;
             end
+
+            if (answered) begin
+                answer <= core_rdata;
+            end
+
+            if (reg_ack) begin
+                shown <= answer;
+            end
         end
     end
 
+    assign reg_rdata = reg_ack ? answer : shown;
+
     assert property (@(posedge clk) !(launch && served));
 
 endmodule
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv	2026-12-28 02:30:50.117035574 +0000
+++ b/rtl/register_file.sv	2026-12-28 04:08:59.502849501 +0000
@@ -7,7 +7,7 @@
 ) (
     input  logic                             clk,
     input  logic                             rst_n,
-    input  logic                             link_rst_n,
+    input  logic                             link_run,
     input  logic                             scan_mode,
     input  logic                             req_level,
     input  logic [15:0]                      req_addr,
@@ -138,7 +138,7 @@
 
     sync_bit #(.WIDTH(1)) u_applied_sync (
         .clk   (clk),
-        .rst_n (link_rst_n),
+        .rst_n (rst_n),
         .d     (applied_toggle),
         .q     (applied_synced)
     );
@@ -150,8 +150,11 @@
     // carries a commit flags the section that it starts
     assign config_event = commit_in_flight;
 
-    always_ff @(posedge clk or negedge link_rst_n) begin
-        if (!link_rst_n) begin
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            load_toggle <= 1'b0;
+            load_queued <= 1'b1;
+        end else if (!link_run) begin
             load_toggle <= 1'b0;
             load_queued <= 1'b1;
         end else begin
@@ -179,8 +182,8 @@
         .gated_clk   (transfer_clk)
     );
 
-    always_ff @(posedge transfer_clk or negedge link_rst_n) begin
-        if (!link_rst_n) begin
+    always_ff @(posedge transfer_clk or negedge rst_n) begin
+        if (!rst_n) begin
             load_mask <= '0;
         end else begin
             load_mask <= mask_committed;
@@ -274,16 +277,16 @@
                 CROSSINGS: read_value = crossings;
                 MASK_LO:   read_value = mask_committed[31:0];
                 MASK_HI:   read_value = mask_committed[63:32];
-                REVISION:  read_value = 32'h0000_0103;
+                REVISION:  read_value = 32'h0000_0300;
                 default:   read_value = '0;
             endcase
         end
     end
 
-    always_ff @(posedge clk or negedge rst_n) begin
-        if (!rst_n) begin
-            rdata <= '0;
-        end else if (serve) begin
+    // No reset, so that an answer stays whole through a core reset until the sc side has taken
+    // it or seen the acknowledge level fall
+    always_ff @(posedge clk) begin
+        if (serve) begin
             rdata <= req_write ? 32'd0 : read_value;
         end
     end
diff -ruN a/rtl/sequencer.sv b/rtl/sequencer.sv
--- a/rtl/sequencer.sv	2026-12-28 02:30:50.117535712 +0000
+++ b/rtl/sequencer.sv	2026-12-28 02:31:29.676295207 +0000
@@ -1,11 +1,12 @@
 // Crossing sequencer. We pop one FIFO entry on every second cycle and hand it to the bank
-// updaters while a section is counted. A restart (reset, lost or relocked entry) sweeps all
-// counter words to zero and then waits for the next slot-0 entry, which starts a section of
-// 2^N orbits. The last orbit's slot-0 entry takes the snapshot for the conversion.
+// updaters while a section is counted. A restart (link reset, lost or relocked entry) first
+// lets the crossings already handed over reach their words, then sweeps all counter words to
+// zero and waits for the next slot-0 entry, which starts a section of 2^N orbits. The last
+// orbit's slot-0 entry takes the snapshot for the conversion.
 module sequencer (
     input  logic        clk,
     input  logic        rst_n,
-    input  logic        link_rst_n,
+    input  logic        link_run,
     input  logic        scan_mode,
 
     input  logic        fifo_empty,
@@ -41,7 +42,8 @@
     typedef enum logic [1:0] {
         SWEEP = 2'd0,
         WAIT  = 2'd1,
-        COUNT = 2'd2
+        COUNT = 2'd2,
+        DRAIN = 2'd3
     } state_t;
 
     // Entry fields
@@ -68,7 +70,7 @@
             phase <= ~phase;
     end
 
-    assign pop       = ~phase & ~fifo_empty;
+    assign pop       = ~phase & ~fifo_empty & link_run;
     assign fifo_read = pop;
     assign restart   = pop & (entry_lost | entry_relock);
 
@@ -90,16 +92,28 @@
     assign sweep    = (state == SWEEP);
     assign counting = (state == COUNT);
 
-    // Sweep, orbit count and section length, restarted by the link reset
+    // Sweep, orbit count and section length, cleared while the link is in reset. A crossing
+    // reaches its counter word five cycles after its pop, so the sweep waits four cycles after
+    // a restart and never takes the SRAM port from one still in flight.
     logic [14:0] orbit;
     logic [3:0]  section_length;
     logic [14:0] penultimate_orbit;
+    logic [1:0]  drain_count;
 
     assign penultimate_orbit = 15'((17'd1 << section_length) - 17'd2);
 
-    always_ff @(posedge clk or negedge link_rst_n) begin
-        if (!link_rst_n) begin
-            state          <= SWEEP;
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            state          <= DRAIN;
+            drain_count    <= '0;
+            sweep_addr     <= '0;
+            orbit          <= '0;
+            section_length <= '0;
+            last_orbit     <= 1'b0;
+            next_is_last   <= 1'b0;
+        end else if (!link_run) begin
+            state          <= DRAIN;
+            drain_count    <= '0;
             sweep_addr     <= '0;
             orbit          <= '0;
             section_length <= '0;
@@ -109,9 +123,16 @@
             if (sweep)
                 sweep_addr <= sweep_addr + 10'd1;
 
-            if (restart)
+            if (state == DRAIN)
+                drain_count <= drain_count + 2'd1;
+
+            // A restart during a drain or a sweep changes nothing, except in the sweep's last
+            // cycle, where it starts a new sweep
+            if (restart && (state == COUNT || state == WAIT))
+                state <= DRAIN;
+            else if (state == DRAIN && &drain_count)
                 state <= SWEEP;
-            else if (sweep && &sweep_addr)
+            else if (sweep && &sweep_addr && !restart)
                 state <= WAIT;
             else if (section_start)
                 state <= COUNT;
diff -ruN a/rtl/stream_reader.sv b/rtl/stream_reader.sv
--- a/rtl/stream_reader.sv	2026-12-28 02:30:50.117318034 +0000
+++ b/rtl/stream_reader.sv	2026-12-28 02:31:29.674751262 +0000
@@ -1,7 +1,8 @@
 // Result stream of a section. We start once both pairs have written their last word, send
 // the header and then read the four result SRAMs in stream order, one word per cycle while
 // the output FIFO has room for every read in flight. The newest word read is held back until
-// its successor arrives, so at an overrun it can still leave as the final word.
+// its successor arrives, so at an overrun it can still leave as the final word. A finished
+// section whose stream has not started when the next last orbit starts is dropped.
 module stream_reader (
     input  logic                 clk,
     input  logic                 rst_n,
@@ -36,7 +37,9 @@
     logic       streaming;
     logic       closing;
 
-    assign start = (&(done | section_done)) & ~streaming & ~closing;
+    // The header snapshot has moved on by the time the last orbit's start reaches us, so a
+    // section still waiting then is dropped rather than streamed under the next one's header
+    assign start = (&(done | section_done)) & ~streaming & ~closing & ~last_orbit_start;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -148,7 +151,7 @@
     assign out_valid   = returning | (closing & (out_space != 3'd0));
     assign out_data    = held;
     assign out_last    = closing;
-    assign set_overrun = overrun;
+    assign set_overrun = overrun | (last_orbit_start & (&(done | section_done)));
 
     always_ff @(posedge gated_clk or negedge rst_n) begin
         if (!rst_n) begin
