// ============================================================================
// rule_cells.sv
// Cells of the acquisition-rule ECO, as synthesis maps them
// ============================================================================

// The rule as the routed top receives it. Its inputs are the sequencer
// registers' QN outputs, the only polarity that the scan flops give, so
// synthesis folds the inversions into the rule's gates. Each bit of the
// sector's acquisition length passes through an OR with the rule on its way
// to the flop's data input, where the synchronous reset keeps priority.
module rule_cells (
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic [2:0]  state_n,
  input  logic        load_pending_n,
  input  logic [3:0]  settle_step_n,
  input  logic [5:0]  armed_count_n,
  input  logic        round_valid_n,
  input  logic [15:0] acq_length_d,
  output logic [15:0] acq_length_d_forced
);

  logic full_acquisition;

  top_acquisition_rule u_acquisition_rule (
    .clk_core         (clk_core),
    .reset_n          (reset_n),
    .state            (~state_n),
    .load_pending     (~load_pending_n),
    .settle_step      (~settle_step_n),
    .armed_count      (~armed_count_n),
    .round_valid      (~round_valid_n),
    .full_acquisition (full_acquisition)
  );

  assign acq_length_d_forced = acq_length_d | {16{full_acquisition & reset_n}};

endmodule
