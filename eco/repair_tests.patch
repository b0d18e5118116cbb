diff -ruN a/tb/lumihist_reference.sv b/tb/lumihist_reference.sv
--- a/tb/lumihist_reference.sv	2026-12-28 04:09:03.748709199 +0000
+++ b/tb/lumihist_reference.sv	2026-12-28 04:09:03.768666131 +0000
@@ -51,7 +51,7 @@
 
   // register map constants
   localparam logic [15:0] REVISION_ADDRESS = 16'h0006;
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0103;
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0300;
 
   // value read at an address that holds no state
   function automatic logic [31:0] constant_read(input logic [15:0] addr);
diff -ruN a/tb/lumihist_tb.sv b/tb/lumihist_tb.sv
--- a/tb/lumihist_tb.sv	2026-12-28 04:09:03.748921718 +0000
+++ b/tb/lumihist_tb.sv	2026-12-28 04:09:03.764106170 +0000
@@ -17,6 +17,7 @@
   localparam int READY_DUTY = 1;
   localparam int READY_LOW = 2;
   localparam int READY_BURST = 3;
+  localparam int READY_UNTIL = 4;
 
   localparam int SEQ_IDLE = 0;
   localparam int SEQ_SWEEP = 1;
@@ -240,6 +241,7 @@
   Stream streams [$];
   int streams_done;
   int streams_truncated;
+  int streams_dropped;
   int masks_ruled_out;
   realtime last_stream_end_time;
 
@@ -270,6 +272,9 @@
   int frame_index;
   int burst_left;
   bit burst_level;
+  int ready_stop_section;
+  int ready_stop_words;
+  longint ready_cycle;
 
   // register master and monitor
   bit monitor_on;
@@ -602,11 +607,17 @@
         if (streams[i].received < STREAM_WORDS - 24) begin
           streams[i].overrun = 1;
           set_sticky(2);
-        end else
+        end else if (!last_word_read(streams[i]))
           fail($sformatf("bench: the stream of section %0d ends within 24 words of a last orbit start", streams[i].section));
       end
   endfunction
 
+  // Once res_ready has been low for a while, the output FIFO holds four words and the reader holds back one more.
+  // A stream stalled with five words to go has therefore read its last word, and it has ended.
+  function automatic bit last_word_read(input Stream s);
+    return s.received >= STREAM_WORDS - 5 && core_cycles - ready_cycle > 20;
+  endfunction
+
   // corrected values of one section from its final counts, with the snapshot's N and coefficients
   function automatic void fill_words(MaskStream m);
     int tail [3];
@@ -1070,6 +1081,9 @@
         choose_ready = ready_frame[frame_index];
         frame_index = (frame_index + 1) % 20;
       end
+      READY_UNTIL:
+        return !(streams.size() > 0 && streams[0].section == ready_stop_section
+                 && streams[0].received >= ready_stop_words);
       default: begin
         if (burst_left == 0) begin
           burst_level = !burst_level;
@@ -1143,6 +1157,23 @@
     if (expected.word_miss != "") fail(expected.word_miss);
   endfunction
 
+  // A section whose stream had not started when the next last orbit started may be dropped whole, and the next
+  // header then names a later finished section. A header of the section still being counted is never right.
+  function automatic void skip_dropped(input logic [63:0] header);
+    int match = -1;
+    foreach (streams[i])
+      if (match < 0 && header[31:0] === 32'(streams[i].section)) match = i;
+    if (match < 0 && seq_state == SEQ_COUNT && !section_finalized && header[31:0] === 32'(current_section))
+      fail($sformatf("section %0d: a stream starts before the section has ended (header 0x%016h)", current_section,
+                     header));
+    for (int i = 0; i < match; i++)
+      if (!streams[i].overrun) return;
+    for (int i = 0; i < match; i++) begin
+      void'(streams.pop_front());
+      streams_dropped++;
+    end
+  endfunction
+
   function automatic void accept(input logic [63:0] data, input logic last);
     Stream expected;
     int j;
@@ -1151,6 +1182,7 @@
       fail($sformatf("unexpected stream word 0x%016h (last %0d)", data, last));
       return;
     end
+    if (streams[0].received == 0) skip_dropped(data);
     expected = streams[0];
     j = expected.received;
     if (j == 0) begin
@@ -1191,6 +1223,7 @@
     forever begin
       @(negedge core_clk);
       ready = choose_ready();
+      if (ready) ready_cycle = core_cycles;
       if (!sink_on || core_reset_active) begin
         if (sink_on && res_valid !== 1'b0) fail("res_valid is not low while core_rst_n is asserted");
         res_ready = ready;
@@ -1629,8 +1662,8 @@
     if (streams.size() != 0) fail($sformatf("%0d expected streams never arrived", streams.size()));
     if (reg_busy) fail("bench: register master still busy");
     finished = 1;
-    $display("streams %0d (truncated %0d), sections started %0d, abandoned %0d, tail terms %0d", streams_done,
-             streams_truncated, sections_started, sections_abandoned, tail_terms);
+    $display("streams %0d (truncated %0d, dropped %0d), sections started %0d, abandoned %0d, tail terms %0d",
+             streams_done, streams_truncated, streams_dropped, sections_started, sections_abandoned, tail_terms);
     $display("other masks ruled out by the streams %0d", masks_ruled_out);
     $display("BENCH PASS");
     $finish;
@@ -1782,9 +1815,38 @@
       reg_read(SECTION);
     end
     wait_streams(3);
+    blocked_stream_start();
     finish_pass();
   endtask
 
+  // The link stops five words before the end of a stream, so that stream has ended while its last words wait.
+  // The next section finishes and its stream cannot start, so STREAM_OVERRUN must be set when the last orbit
+  // after it starts.
+  task automatic blocked_stream_start();
+    int section;
+    realtime start;
+    wait_safe();
+    if (section_n != 1 || streams.size() != 0) fail("bench: no section of N = 1 with the link idle");
+    section = current_section;
+    reg_write_check(STATUS, 32'h4);
+    ready_stop_section = section;
+    ready_stop_words = STREAM_WORDS - 5;
+    ready_mode = READY_UNTIL;
+    wait_sections(sections_started + 2);
+
+    // an ended stream sets no overrun
+    wait_safe();
+    reg_read(STATUS);
+    wait_orbit_slot(1, 0);
+    start = driver_time;
+    #(start + 3000.0 - $realtime);
+    expect_overrun($sformatf("3 us into the last orbit of section %0d, with section %0d finished and not streamed",
+                             section + 2, section + 1));
+    while ($realtime < start + 5000.0) @(negedge core_clk);
+    ready_mode = READY_ALWAYS;
+    wait_stream_of(section + 2);
+  endtask
+
   task automatic test_forward();
     bx_period = 2.1 * core_period;
     start_run(1, 1);
@@ -2026,9 +2088,57 @@
     write_coefficients();
     wait_sections(7);
     wait_streams(5);
+    release_around_last_orbit();
     finish_pass();
   endtask
 
+  // The stream of a section is held from its first word and cut at the next last orbit start. res_ready comes
+  // back a few core cycles either side of the pop that starts the last orbit after that, so the cut stream's last
+  // word leaves the reader around that pop. The finished section in between is cut or dropped with STREAM_OVERRUN,
+  // and the next header is that of the section after it, sent once its own last orbit has ended.
+  task automatic release_around_last_orbit();
+    int steps [4] = '{-1, -1, 0, 0};
+    int section, seen, target;
+    realtime first;
+    string miss = "";
+    wait_orbit_slot(1, 3000);
+    if (section_n != 1) fail("bench: the sections are not of N = 1");
+    ready_mode = READY_LOW;
+    foreach (steps[i]) begin
+      section = current_section;
+      wait_sections(sections_started + 2);
+      wait_orbit_slot(0, 300);
+      reg_write_check(STATUS, 32'h4);
+
+      // Core edges are counted from the second one after the bx edge that writes the slot-0 entry, the first at
+      // which a two-flop synchronizer can show it. Entries are popped on alternate edges, so the pop comes a few
+      // edges later with the parity of the sequencer's phase. Each step returns res_ready at its own edge or the
+      // one after, whichever has the parity of the step number, so that each pair of steps meets one distance to
+      // the pop in both phases.
+      wait_orbit_slot(1, 0);
+      @(posedge core_clk);
+      first = $realtime;
+      seen = 1;
+      while (first + (seen - 1) * core_period <= driver_time + bx_period) seen++;
+      target = seen + 1 + steps[i];
+      if ((core_cycles + target - 1) % 2 != i % 2) target++;
+      repeat (target - 1) @(posedge core_clk);
+      ready_mode = READY_ALWAYS;
+
+      // A missing flag is reported after the sweep, so that a late step cannot hide an early stream start
+      wait_orbit_slot(1, 300);
+      if (miss == "")
+        overrun_miss($sformatf("the last orbit of section %0d, with res_ready back at core edge %0d", section + 2,
+                               target - seen - 1), miss);
+      if (i < $size(steps) - 1) begin
+        wait_orbit_slot(1, 3000);
+        ready_mode = READY_LOW;
+      end
+    end
+    wait_stream_of(section + 2);
+    if (miss != "") fail(miss);
+  endtask
+
   task automatic test_saturation();
     for (int s = 0; s < SLOTS; s++)
       style_of_slot[s] = (s < 120 || s % 50 == 7) ? HIT_ALL : (s % 97 < 40) ? HIT_NONE : HIT_PROFILE;
@@ -2360,9 +2470,33 @@
     commit_mask(random_mask());
     wait_streams(done + 2);
     test_reset_loads();
+    restart_at_section_start();
     finish_pass();
   endtask
 
+  // A bx reset a few core cycles into a section, after its slot-0 entry is taken, or a marker moved to its second
+  // slot, abandons only that section. The section that ended at the slot-0 entry must still stream in full. The
+  // reset falls 46 to 56 ns after the bx edge that writes the slot-0 entry, late enough for the core to have taken
+  // that entry when the reset reaches it.
+  task automatic restart_at_section_start();
+    real offsets [4] = '{46.0, 49.5, 53.0, 56.0};
+    int section;
+    for (int step = 0; step <= $size(offsets); step++) begin
+      wait_orbit_slot(1, 3000);
+      if (section_n != 1) fail("bench: the sections are not of N = 1");
+      section = current_section;
+      if (step == $size(offsets)) move_marker(1);
+      else begin
+        wait_orbit_slot(1, SLOTS - 1);
+        @(slot_event);
+        #(driver_time + bx_period + offsets[step] - $realtime);
+        if (!release_safe(100.0)) fail("bench: the bx reset ends near a marker or a sweep end");
+        bx_reset_pulse(100.0);
+      end
+      wait_stream_of(section);
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // mask load at section starts
 
@@ -2398,6 +2532,31 @@
                      header_flags[section][1], header_flags[section][0], config_changed, bcn_error));
   endtask
 
+  function automatic bit stream_queued(input int section);
+    foreach (streams[i])
+      if (streams[i].section == section) return 1;
+    return 0;
+  endfunction
+
+  task automatic wait_stream_of(input int section);
+    do @(negedge core_clk); while (stream_queued(section) || !header_flags.exists(section));
+  endtask
+
+  // read unchecked by the model, so that a miss names its step
+  task automatic overrun_miss(input string what, inout string miss);
+    logic [31:0] rdata;
+    bit aborted;
+    reg_transfer(0, STATUS, 32'($urandom), 0, rdata, aborted);
+    if (aborted) fail("bench: read aborted");
+    if (!rdata[2]) miss = $sformatf("%s: STATUS reads 0x%02h without STREAM_OVERRUN", what, rdata);
+  endtask
+
+  task automatic expect_overrun(input string what);
+    string miss = "";
+    overrun_miss(what, miss);
+    if (miss != "") fail(miss);
+  endtask
+
   task automatic wait_orbit_slot(input int orbit, input int slot);
     do @(slot_event); while (!(seq_state == SEQ_COUNT && section_orbit == orbit && driver_slot == slot));
   endtask
@@ -2774,7 +2933,9 @@
       "long_section": return 700_000_000.0;
       "mask_resets", "bring_up": return 14_000_000.0;
       "errors", "restart_loads": return 6_000_000.0;
-      "resets", "reset_loads", "config", "commit_timing": return 5_000_000.0;
+      "resets": return 7_000_000.0;
+      "reset_loads", "config", "commit_timing": return 5_000_000.0;
+      "backpressure": return 5_000_000.0;
       default: return 2_500_000.0;
     endcase
   endfunction
@@ -2854,6 +3015,7 @@
     sections_abandoned = 0;
     streams_done = 0;
     streams_truncated = 0;
+    streams_dropped = 0;
     masks_ruled_out = 0;
     orbit_mode = 0;
     bcn_next = 0;
@@ -2874,6 +3036,9 @@
     frame_index = 0;
     burst_left = 0;
     burst_level = 0;
+    ready_stop_section = -1;
+    ready_stop_words = 0;
+    ready_cycle = 0;
     monitor_on = 0;
     reg_busy = 0;
     xfer_pending = 0;
diff -ruN a/model/lumihist_model.py b/model/lumihist_model.py
--- a/model/lumihist_model.py	2026-12-28 04:09:03.748003165 +0000
+++ b/model/lumihist_model.py	2026-12-28 04:09:03.772390945 +0000
@@ -205,8 +205,8 @@
 REGISTERS = {"CONTROL": 0x0000, "STATUS": 0x0001, "SECTION": 0x0002, "CROSSINGS": 0x0003,
              "MASK_LO": 0x0004, "MASK_HI": 0x0005, "REVISION": 0x0006}
 COEF_BASE = 0x0010
-REVISION_MAJOR = 1
-REVISION_MINOR = 3
+REVISION_MAJOR = 3
+REVISION_MINOR = 0
 REVISION = REVISION_MAJOR << 8 | REVISION_MINOR
 
 
