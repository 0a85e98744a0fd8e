Release 1.4, acquisition rule (specification 4.8 and 5.4): under the rule
the sector acquires for the larger of ACQ_LENGTH and the pull-in length of
2,048 cycles, the gap condition is a gap of more than 500 cycles, and a
reload of the row that the last save wrote no longer sets the rule.
Applied by make after release 1.3's eco/rtl.patch, to a copy of the
sources; the frozen RTL and release 1.3's patch stay as they are.

diff -ruN a/rtl/top/bourgeon_eq.sv b/rtl/top/bourgeon_eq.sv
--- a/rtl/top/bourgeon_eq.sv
+++ b/rtl/top/bourgeon_eq.sv
@@ -117,6 +117,7 @@
   logic [511:0] table_read_data;
   logic [5:0]   query_zone;
   logic         row_written;
+  logic [1:0]   table_marks;
   logic         table_request;
   logic         table_write;
   logic         table_word;
@@ -412,6 +413,7 @@
     .table_read_data   (table_read_data),
     .query_zone        (query_zone),
     .row_written       (row_written),
+    .table_marks       (table_marks),
     .loop_state        (loop_state),
     .recentre          (recentre),
     .recentre_shift    (recentre_shift),
@@ -432,6 +434,7 @@
     .read_data            (table_read_data),
     .query_zone           (query_zone),
     .row_written          (row_written),
+    .write_marks          (table_marks),
     .link_request         (table_request),
     .link_write           (table_write),
     .link_word            (table_word),
diff -ruN a/rtl/top/top_acquisition_rule.sv b/rtl/top/top_acquisition_rule.sv
--- a/rtl/top/top_acquisition_rule.sv
+++ b/rtl/top/top_acquisition_rule.sv
@@ -1,6 +1,7 @@
 // ============================================================================
 // top_acquisition_rule.sv
-// Whole-sector acquisition after a zone load or a long gap
+// Acquisition rule: a sector that may start far from its phase is acquired
+// for at least the pull-in length (specification 4.8 and 5.4)
 // ============================================================================
 module top_acquisition_rule (
   input  logic       clk_core,
@@ -12,8 +13,14 @@
   input  logic [3:0] settle_step,
   input  logic [5:0] armed_count,
   input  logic       round_valid,
+  input  logic [5:0] load_address,
+  input  logic [5:0] zone,
 
-  output logic       full_acquisition
+  // Zone-table words written in the cycle before: both for a save, one for
+  // a table write from the link
+  input  logic [1:0] table_marks,
+
+  output logic       rule_holds
 );
 
   localparam logic [2:0]  STATE_ARMED   = 3'd1;
@@ -26,17 +33,24 @@
   // In the cycle before a sector begins the count is its gap less two: the
   // ARMED cycle in which it begins and the cycle in which its loop state
   // reaches the partitions are hold cycles of the gap too
-  localparam logic [11:0] GAP_LAST      = 12'd2499;
+  localparam logic [11:0] GAP_LAST      = 12'd499;
 
   logic [11:0] gap_count;
   logic        load_unacquired;
+  logic        row_saved;
   logic        in_sector;
   logic        load_done;
+  logic        reload_saved;
   logic        begin_ready;
 
   assign in_sector = state == STATE_ACQUIRE | state == STATE_TRACK;
   assign load_done = load_pending & state == STATE_SETTLE & settle_step == LOAD_RECORD;
 
+  // A reload of the row that the last save wrote, with no acquire or track
+  // cycle and no table write from the link since, starts from the phase at
+  // which the loops left that sector: only its gap moved the data
+  assign reload_saved = row_saved & load_address == zone;
+
   // A cycle in which the armed sector begins unless a command arrives
   assign begin_ready = state == STATE_ARMED & armed_count == ARMED_WAIT & round_valid;
 
@@ -44,6 +58,7 @@
     if (!reset_n) begin
       gap_count       <= 12'd0;
       load_unacquired <= 1'b0;
+      row_saved       <= 1'b0;
     end else begin
       if (in_sector) begin
         gap_count <= 12'd0;
@@ -51,16 +66,24 @@
         gap_count <= gap_count + 12'd1;
       end
 
-      if (load_done) begin
+      if (load_done && !reload_saved) begin
         load_unacquired <= 1'b1;
       end else if (in_sector) begin
         load_unacquired <= 1'b0;
       end
+
+      // The save writes both words of the loaded zone's row in one cycle; a
+      // link write, to any row, writes one word
+      if (in_sector || table_marks == 2'b01 || table_marks == 2'b10) begin
+        row_saved <= 1'b0;
+      end else if (table_marks == 2'b11) begin
+        row_saved <= 1'b1;
+      end
     end
   end
 
   // Decided in the cycle before the sector begins: left out in the begin
   // cycle, where the count may just have reached GAP_LAST
-  assign full_acquisition = ~in_sector & ~begin_ready & (load_unacquired | gap_count == GAP_LAST);
+  assign rule_holds = ~in_sector & ~begin_ready & (load_unacquired | gap_count == GAP_LAST);
 
 endmodule
diff -ruN a/rtl/top/top_sequencer.sv b/rtl/top/top_sequencer.sv
--- a/rtl/top/top_sequencer.sv
+++ b/rtl/top/top_sequencer.sv
@@ -38,6 +38,7 @@
   input  logic [511:0] table_read_data,
   output logic [5:0]   query_zone,
   input  logic         row_written,
+  input  logic [1:0]   table_marks,
 
   // Partitions
   output logic [1:0]   loop_state,
@@ -66,6 +67,9 @@
   localparam logic [5:0] ARMED_SETTLE  = 6'd16;
   localparam logic [5:0] ARMED_WAIT    = 6'd32;
 
+  // Pull-in length of the acquisition rule (specification 4.8)
+  localparam logic [15:0] PULL_IN_CYCLES = 16'd2048;
+
   logic [2:0]   state;
   logic [3:0]   settle_step;
   logic         load_pending;
@@ -98,7 +102,9 @@
   logic [9:0]   movement;
   logic [7:0]   movement_clamped;
   logic         fault_seen;
-  logic         full_acquisition;
+  logic         rule_holds;
+  logic [15:0]  acq_length_next;
+  logic         pull_in;
 
   assign sequencer_state = state;
   assign query_zone      = command_argument[5:0];
@@ -258,20 +264,29 @@
   assign table_address    = state == STATE_SAVE ? zone : load_address;
 
   // ==========================================================================
-  // Whole-sector acquisition
+  // Acquisition rule
   // ==========================================================================
 
   top_acquisition_rule u_acquisition_rule (
-    .clk_core         (clk_core),
-    .reset_n          (reset_n),
-    .state            (state),
-    .load_pending     (load_pending),
-    .settle_step      (settle_step),
-    .armed_count      (armed_count),
-    .round_valid      (round_valid),
-    .full_acquisition (full_acquisition)
+    .clk_core     (clk_core),
+    .reset_n      (reset_n),
+    .state        (state),
+    .load_pending (load_pending),
+    .settle_step  (settle_step),
+    .armed_count  (armed_count),
+    .round_valid  (round_valid),
+    .load_address (load_address),
+    .zone         (zone),
+    .table_marks  (table_marks),
+    .rule_holds   (rule_holds)
   );
 
+  // Under the rule the sector acquires for the larger of its programmed
+  // length and the pull-in length, the next value of the copy being the
+  // one compared
+  assign acq_length_next = sector_accepted ? acq_length : sector_acq_length;
+  assign pull_in         = rule_holds & acq_length_next < PULL_IN_CYCLES;
+
   // ==========================================================================
   // Sector sequence
   // ==========================================================================
@@ -361,8 +376,8 @@
       end
 
       // Decided again in every cycle until the one before the sector begins
-      if (full_acquisition) begin
-        sector_acq_length <= 16'hFFFF;
+      if (pull_in) begin
+        sector_acq_length <= PULL_IN_CYCLES;
       end
 
       // A SECTOR in ARMED arms again from the first cycle
diff -ruN a/rtl/top/top_table.sv b/rtl/top/top_table.sv
--- a/rtl/top/top_table.sv
+++ b/rtl/top/top_table.sv
@@ -15,6 +15,7 @@
   output logic [511:0] read_data,
   input  logic [5:0]   query_zone,
   output logic         row_written,
+  output logic [1:0]   write_marks,
 
   // Link access, one word
   input  logic         link_request,
@@ -130,6 +131,10 @@
 
   assign row_written = written_a[query_zone] & written_b[query_zone];
 
+  // The words written in the cycle before: both for a save, one for a link
+  // write (the sequencer's acquisition rule reads them)
+  assign write_marks = {mark_b, mark_a};
+
   // Written bit of a link read, taken with the read
   always_ff @(posedge clk_core) begin
     if (!reset_n) begin
