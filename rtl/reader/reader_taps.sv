// ============================================================================
// reader_taps.sv
// Sign-sign LMS update of the branch taps
// ============================================================================
module reader_taps
  import eq_pkg::*;
(
  input  logic                   clk_core,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   error_sign0,
  input  logic                   error_sign1,
  input  logic                   error_present,
  input  logic [FIR_TAPS:0]      sample_signs,
  input  logic [FIR_TAPS:0]      sample_zero,
  input  logic [2:0]             tap_step,
  input  logic                   loop_track,
  input  logic                   fault_hold,
  input  logic                   zone_load,
  input  logic [10*FIR_TAPS-1:0] record_taps,
  output logic [16*FIR_TAPS-1:0] taps
);

  logic [FIR_TAPS-1:0] disagree_first_q;
  logic [FIR_TAPS-1:0] disagree_second_q;
  logic [FIR_TAPS-1:0] zero_first_q;
  logic [FIR_TAPS-1:0] zero_second_q;
  logic                vote_present_q;
  logic                update_apply;
  logic                tap_enable;
  logic                tap_clock;
  logic signed [1:0]   half_first [FIR_TAPS];
  logic signed [1:0]   half_second [FIR_TAPS];
  logic signed [2:0]   vote [FIR_TAPS];
  logic signed [10:0]  step [FIR_TAPS];
  logic signed [16:0]  difference [FIR_TAPS];
  logic signed [15:0]  accumulator [FIR_TAPS];
  logic signed [15:0]  accumulator_next [FIR_TAPS];

  // ==========================================================================
  // Votes
  // ==========================================================================

  // sgn(e) * sgn(y) is -1 where the signs disagree and 0 where y is at the
  // zero level; sample_signs[i] and sample_zero[i] belong to y(2m + 1 - i)
  always_ff @(posedge clk_core) begin
    if (reset) begin
      disagree_first_q  <= '0;
      disagree_second_q <= '0;
      zero_first_q      <= '0;
      zero_second_q     <= '0;
      vote_present_q    <= 1'b0;
    end else begin
      for (int j = 0; j < FIR_TAPS; j++) begin
        disagree_first_q[j]  <= error_sign0 ^ sample_signs[j + 1];
        disagree_second_q[j] <= error_sign1 ^ sample_signs[j];
        zero_first_q[j]      <= sample_zero[j + 1];
        zero_second_q[j]     <= sample_zero[j];
      end
      vote_present_q <= error_present;
    end
  end

  // v(j) is -2 to 2
  always_comb begin
    for (int j = 0; j < FIR_TAPS; j++) begin
      if (zero_first_q[j]) begin
        half_first[j] = 2'sd0;
      end else if (disagree_first_q[j]) begin
        half_first[j] = -2'sd1;
      end else begin
        half_first[j] = 2'sd1;
      end
      if (zero_second_q[j]) begin
        half_second[j] = 2'sd0;
      end else if (disagree_second_q[j]) begin
        half_second[j] = -2'sd1;
      end else begin
        half_second[j] = 2'sd1;
      end
      vote[j] = 3'(half_first[j]) + 3'(half_second[j]);
    end
  end

  // The main tap and the two beside it keep their zone values
  always_comb begin
    for (int j = 0; j < FIR_TAPS; j++) begin
      step[j]       = 11'(vote[j]) <<< tap_step;
      difference[j] = 17'(accumulator[j]) - 17'(step[j]);
      if (j >= MAIN_TAP - 1 && j <= MAIN_TAP + 1) begin
        accumulator_next[j] = accumulator[j];
      end else if (difference[j] > 17'sd32767) begin
        accumulator_next[j] = 16'sd32767;
      end else if (difference[j] < -17'sd32768) begin
        accumulator_next[j] = -16'sd32768;
      end else begin
        accumulator_next[j] = difference[j][15:0];
      end
    end
  end

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  assign update_apply = vote_present_q & loop_track & ~fault_hold;
  assign tap_enable   = reset | zone_load | update_apply;

  // The clock runs only for a reset, a load or an applied update
  clock_gate u_tap_gate (
    .clock       (clk_core),
    .enable      (tap_enable),
    .scan_en     (scan_en),
    .gated_clock (tap_clock)
  );

  // A load sets a(j) = h(j) << 6
  always_ff @(posedge tap_clock) begin
    if (reset) begin
      for (int j = 0; j < FIR_TAPS; j++) begin
        accumulator[j] <= '0;
      end
    end else if (zone_load) begin
      for (int j = 0; j < FIR_TAPS; j++) begin
        accumulator[j] <= {record_taps[10*j +: 10], 6'd0};
      end
    end else begin
      for (int j = 0; j < FIR_TAPS; j++) begin
        accumulator[j] <= accumulator_next[j];
      end
    end
  end

  always_comb begin
    for (int j = 0; j < FIR_TAPS; j++) begin
      taps[16*j +: 16] = accumulator[j];
    end
  end

endmodule
