Release 1.2: the mask takes effect at section starts. Applied with patch -p1 to a copy of rtl/, model/, tb/,
tests/ and design.json by make (eco/eco.mk); the sources of release 1.1 stay as they are.

diff --git a/rtl/input_stage.sv b/rtl/input_stage.sv
index d64e9d7..5017eaa 100644
--- a/rtl/input_stage.sv
+++ b/rtl/input_stage.sv
@@ -43,8 +43,11 @@ module input_stage (
         end
     end
 
-    // Mask load, applied at an orbit marker
+    // Mask load, applied at the stage's own slot 0 once locked and at the locking marker
+    // before that. A marker away from slot 0 takes no mask.
     logic        load_toggle_sync;
+    logic        locked;
+    logic [11:0] expected;
     logic        marker;
     logic        apply;
     logic [63:0] mask;
@@ -60,14 +63,12 @@ module input_stage (
     );
 
     assign marker = valid_q & orbit_q;
-    assign apply  = marker & (load_toggle_sync ^ applied_toggle);
+    assign apply  = (locked ? expected == 12'd0 : marker) & (load_toggle_sync ^ applied_toggle);
 
     // The transfer register is held while the load is pending, so it is sampled only here
     assign mask_in_use = apply ? load_mask : mask;
 
     // Slot count and lock
-    logic        locked;
-    logic [11:0] expected;
     logic [11:0] slot;
     logic        orbit_start;
     logic        relock;
@@ -101,7 +102,7 @@ module input_stage (
             locked         <= 1'b0;
             lost           <= 1'b0;
         end else begin
-            if (marker)
+            if (apply)
                 applied_toggle <= load_toggle_sync;
             mask   <= mask_in_use;
             locked <= entry_valid;
diff --git a/rtl/lumihist.sv b/rtl/lumihist.sv
index fc04d7b..a77d71e 100644
--- a/rtl/lumihist.sv
+++ b/rtl/lumihist.sv
@@ -131,6 +131,8 @@ module lumihist #(
     // Sequencer
     logic [3:0]  section_log2;
     logic        config_event;
+    logic        mask_pending;
+    logic        section_start;
     logic        cross_valid;
     logic [11:0] cross_slot;
     logic        cross_counted;
@@ -160,6 +162,7 @@ module lumihist #(
         .fifo_read         (fifo_read),
         .section_log2      (section_log2),
         .config_event      (config_event),
+        .mask_pending      (mask_pending),
         .cross_valid       (cross_valid),
         .cross_slot        (cross_slot),
         .cross_counted     (cross_counted),
@@ -167,6 +170,7 @@ module lumihist #(
         .cross_last        (cross_last),
         .sweep             (sweep),
         .sweep_addr        (sweep_addr),
+        .section_start     (section_start),
         .last_orbit_start  (last_orbit_start),
         .last_orbit        (last_orbit),
         .conv_section_log2 (conv_section_log2),
@@ -612,7 +616,9 @@ module lumihist #(
         .set_bcn_error    (set_bcn_error),
         .set_overrun      (set_overrun),
         .config_event     (config_event),
+        .mask_pending     (mask_pending),
         .counting         (counting),
+        .section_start    (section_start),
         .section_number   (section_number),
         .crossings        (crossings)
     );
diff --git a/rtl/register_file.sv b/rtl/register_file.sv
index 01bade0..4a79d8b 100644
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -26,7 +26,9 @@ module register_file #(
     input  logic                             set_bcn_error,
     input  logic                             set_overrun,
     output logic                             config_event,
+    output logic                             mask_pending,
     input  logic                             counting,
+    input  logic                             section_start,
     input  logic [31:0]                      section_number,
     input  logic [31:0]                      crossings
 );
@@ -122,9 +124,10 @@ module register_file #(
         end
     end
 
-    // Mask load toward the input stage, restarted by every link reset
+    // Mask load toward the input stage, restarted by every link reset. While a section is
+    // counted a queued load waits for the last orbit's start, so that the input stage takes
+    // it at the next section's first slot and never inside a section.
     logic applied_synced;
-    logic applied_seen;
     logic load_queued;
     logic load_pending;
     logic load_issue;
@@ -140,24 +143,31 @@ module register_file #(
     );
 
     assign load_pending = load_toggle ^ applied_synced;
-    assign load_issue   = load_queued & ~load_pending;
+    assign mask_pending = load_queued | load_pending;
+    assign load_issue   = load_queued & ~load_pending & (~counting | last_orbit_start);
     // The reload after a link reset is not a configuration change, so only a load that
-    // carries a commit flags the section when it is applied
-    assign config_event = commit | ((applied_synced ^ applied_seen) & commit_in_flight);
+    // carries a commit flags the section that it starts
+    assign config_event = commit_in_flight;
 
     always_ff @(posedge clk or negedge link_rst_n) begin
         if (!link_rst_n) begin
-            load_toggle      <= 1'b0;
-            load_queued      <= 1'b1;
-            applied_seen     <= 1'b0;
+            load_toggle <= 1'b0;
+            load_queued <= 1'b1;
+        end else begin
+            load_toggle <= load_toggle ^ load_issue;
+            load_queued <= commit | (load_queued & ~load_issue);
+        end
+    end
+
+    // Commit flags on the core reset, so that a bx reset between a commit and its load
+    // does not lose the section flag
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
             commit_queued    <= 1'b0;
             commit_in_flight <= 1'b0;
         end else begin
-            load_toggle      <= load_toggle ^ load_issue;
-            load_queued      <= commit | (load_queued & ~load_issue);
-            applied_seen     <= applied_synced;
             commit_queued    <= commit | (commit_queued & ~load_issue);
-            commit_in_flight <= load_issue ? commit_queued : commit_in_flight;
+            commit_in_flight <= (load_issue & commit_queued) | (commit_in_flight & ~section_start);
         end
     end
 
@@ -231,7 +241,7 @@ module register_file #(
     logic [3:0] sticky_set;
     logic [3:0] sticky_clear;
 
-    assign sticky_set   = {config_event & counting, set_overrun, set_bcn_error, set_overflow};
+    assign sticky_set   = {config_event & section_start, set_overrun, set_bcn_error, set_overflow};
     assign sticky_clear = (write && req_addr == STATUS) ? req_wdata[3:0] : 4'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
@@ -258,7 +268,7 @@ module register_file #(
         end else begin
             case (req_addr)
                 CONTROL:   read_value = {28'd0, section_log2};
-                STATUS:    read_value = {26'd0, counting, load_queued | load_pending, sticky};
+                STATUS:    read_value = {26'd0, counting, mask_pending, sticky};
                 SECTION:   read_value = section_number;
                 CROSSINGS: read_value = crossings;
                 MASK_LO:   read_value = mask_committed[31:0];
diff --git a/rtl/sequencer.sv b/rtl/sequencer.sv
index 9c088f2..9f63125 100644
--- a/rtl/sequencer.sv
+++ b/rtl/sequencer.sv
@@ -14,6 +14,7 @@ module sequencer (
 
     input  logic [3:0]  section_log2,
     input  logic        config_event,
+    input  logic        mask_pending,
 
     output logic        cross_valid,
     output logic [11:0] cross_slot,
@@ -23,6 +24,7 @@ module sequencer (
     output logic        sweep,
     output logic [9:0]  sweep_addr,
 
+    output logic        section_start,
     output logic        last_orbit_start,
     output logic        last_orbit,
     output logic [3:0]  conv_section_log2,
@@ -74,13 +76,15 @@ module sequencer (
     state_t state;
     logic   next_is_last;
     logic   orbit_boundary;
-    logic   section_start;
+    logic   wait_start;
 
     assign orbit_boundary   = pop & ~restart & entry_orbit_start;
-    assign section_start    = orbit_boundary & (state == WAIT || (state == COUNT && last_orbit));
+    // After a restart a section starts only once no mask load is queued or in flight
+    assign wait_start       = entry_orbit_start & (state == WAIT) & ~mask_pending;
+    assign section_start    = orbit_boundary & (wait_start || (state == COUNT && last_orbit));
     assign last_orbit_start = orbit_boundary & (state == COUNT) & next_is_last;
 
-    assign cross_valid = pop & ~restart & (state == COUNT || (state == WAIT && entry_orbit_start));
+    assign cross_valid = pop & ~restart & (state == COUNT || wait_start);
     assign cross_last  = entry_orbit_start ? next_is_last : last_orbit;
 
     assign sweep    = (state == SWEEP);
@@ -139,7 +143,7 @@ module sequencer (
     assign set_bcn_error = cross_valid & ~cross_counted;
 
     assign bcn_error_next      = section_start ? ~cross_counted : bcn_error | set_bcn_error;
-    assign config_changed_next = section_start ? config_event : config_changed | (config_event & counting);
+    assign config_changed_next = section_start ? config_event : config_changed;
 
     // Section and crossing counters. The next section number is kept ready in a register, so
     // that no adder follows the section start decode; sections start at least an orbit apart.
@@ -196,7 +200,7 @@ module sequencer (
         end else if (last_orbit_start) begin
             conv_flags <= {config_changed_next, bcn_error_next};
         end else if (last_orbit && !section_start && !restart) begin
-            conv_flags <= conv_flags | {config_event, set_bcn_error};
+            conv_flags <= conv_flags | {1'b0, set_bcn_error};
         end
     end
 
