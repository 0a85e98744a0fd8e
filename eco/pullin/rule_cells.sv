// ============================================================================
// rule_cells.sv
// Cells of the pull-in length ECO, as synthesis maps them
// ============================================================================

// The changed rule as release 1.3's routed top receives it. Its inputs are
// register QN outputs, the only polarity that the scan flops give, so
// synthesis folds the inversions into the rule's gates. The rule's own
// registers keep release 1.3's names and places, and row_saved is added.
// The acquisition-length data nets are those that fed release 1.3's ORs.
// Bits 12 to 15 of the length need no cell, since they are 0 whenever the
// pull-in applies, and bit 11 keeps release 1.3's OR, which takes pull_in.
module rule_cells (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic [2:0]  state_n,
  input  logic        load_pending_n,
  input  logic [3:0]  settle_step_n,
  input  logic [5:0]  armed_count_n,
  input  logic        round_valid_n,
  input  logic [5:0]  load_address_n,
  input  logic [5:0]  zone_n,
  input  logic        mark_a_n,
  input  logic        mark_b_n,
  input  logic [15:0] acq_length_d,
  output logic        pull_in,
  output logic [10:0] acq_length_d_pulled
);

  localparam logic [15:0] PULL_IN_CYCLES = 16'd2048;

  logic rule_holds;

  top_acquisition_rule u_acquisition_rule (
    .clk_core     (clk_core),
    .reset_n      (reset_n),
    .state        (~state_n),
    .load_pending (~load_pending_n),
    .settle_step  (~settle_step_n),
    .armed_count  (~armed_count_n),
    .round_valid  (~round_valid_n),
    .load_address (~load_address_n),
    .zone         (~zone_n),
    .table_marks  ({~mark_b_n, ~mark_a_n}),
    .rule_holds   (rule_holds)
  );

  // Pull-in length, below the synchronous reset
  assign pull_in             = rule_holds & reset_n & acq_length_d < PULL_IN_CYCLES;
  assign acq_length_d_pulled = pull_in ? PULL_IN_CYCLES[10:0] : acq_length_d[10:0];

endmodule
