Release 1.3, acquisition rule (specification 5.4): the sequencer acquires
the first sector after a zone load and a sector after a gap of more than
2,500 cycles over its whole length. Applied by make to a copy of the
sources; the frozen RTL stays as release 1.2 has it.

diff -ruN a/rtl/top/top_acquisition_rule.sv b/rtl/top/top_acquisition_rule.sv
--- a/rtl/top/top_acquisition_rule.sv
+++ b/rtl/top/top_acquisition_rule.sv
@@ -0,0 +1,66 @@
+// ============================================================================
+// top_acquisition_rule.sv
+// Whole-sector acquisition after a zone load or a long gap
+// ============================================================================
+module top_acquisition_rule (
+  input  logic       clk_core,
+  input  logic       reset_n,
+
+  // Sequencer registers
+  input  logic [2:0] state,
+  input  logic       load_pending,
+  input  logic [3:0] settle_step,
+  input  logic [5:0] armed_count,
+  input  logic       round_valid,
+
+  output logic       full_acquisition
+);
+
+  localparam logic [2:0]  STATE_ARMED   = 3'd1;
+  localparam logic [2:0]  STATE_ACQUIRE = 3'd2;
+  localparam logic [2:0]  STATE_TRACK   = 3'd3;
+  localparam logic [2:0]  STATE_SETTLE  = 3'd5;
+  localparam logic [3:0]  LOAD_RECORD   = 4'd2;
+  localparam logic [5:0]  ARMED_WAIT    = 6'd32;
+
+  // In the cycle before a sector begins the count is its gap less two: the
+  // ARMED cycle in which it begins and the cycle in which its loop state
+  // reaches the partitions are hold cycles of the gap too
+  localparam logic [11:0] GAP_LAST      = 12'd2499;
+
+  logic [11:0] gap_count;
+  logic        load_unacquired;
+  logic        in_sector;
+  logic        load_done;
+  logic        begin_ready;
+
+  assign in_sector = state == STATE_ACQUIRE | state == STATE_TRACK;
+  assign load_done = load_pending & state == STATE_SETTLE & settle_step == LOAD_RECORD;
+
+  // A cycle in which the armed sector begins unless a command arrives
+  assign begin_ready = state == STATE_ARMED & armed_count == ARMED_WAIT & round_valid;
+
+  always_ff @(posedge clk_core) begin
+    if (!reset_n) begin
+      gap_count       <= 12'd0;
+      load_unacquired <= 1'b0;
+    end else begin
+      if (in_sector) begin
+        gap_count <= 12'd0;
+      end else if (gap_count != GAP_LAST) begin
+        gap_count <= gap_count + 12'd1;
+      end
+
+      if (load_done) begin
+        load_unacquired <= 1'b1;
+      end else if (in_sector) begin
+        load_unacquired <= 1'b0;
+      end
+    end
+  end
+
+  // Decided in the cycle before the sector begins: left out in the begin
+  // cycle, where the count may just have reached GAP_LAST
+  assign full_acquisition = ~in_sector & ~begin_ready & (load_unacquired | gap_count == GAP_LAST);
+
+endmodule
diff -ruN a/rtl/top/top_sequencer.sv b/rtl/top/top_sequencer.sv
--- a/rtl/top/top_sequencer.sv
+++ b/rtl/top/top_sequencer.sv
@@ -98,6 +98,7 @@
   logic [9:0]   movement;
   logic [7:0]   movement_clamped;
   logic         fault_seen;
+  logic         full_acquisition;
 
   assign sequencer_state = state;
   assign query_zone      = command_argument[5:0];
@@ -257,6 +258,21 @@
   assign table_address    = state == STATE_SAVE ? zone : load_address;
 
   // ==========================================================================
+  // Whole-sector acquisition
+  // ==========================================================================
+
+  top_acquisition_rule u_acquisition_rule (
+    .clk_core         (clk_core),
+    .reset_n          (reset_n),
+    .state            (state),
+    .load_pending     (load_pending),
+    .settle_step      (settle_step),
+    .armed_count      (armed_count),
+    .round_valid      (round_valid),
+    .full_acquisition (full_acquisition)
+  );
+
+  // ==========================================================================
   // Sector sequence
   // ==========================================================================
 
@@ -344,6 +360,11 @@
         sector_length_taken <= sector_length;
       end
 
+      // Decided again in every cycle until the one before the sector begins
+      if (full_acquisition) begin
+        sector_acq_length <= 16'hFFFF;
+      end
+
       // A SECTOR in ARMED arms again from the first cycle
       if (state != STATE_ARMED || sector_accepted) begin
         armed_count <= 6'd0;
