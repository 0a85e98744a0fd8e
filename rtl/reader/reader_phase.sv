// ============================================================================
// reader_phase.sv
// Timing loop filter, phase and read pointer
// ============================================================================
module reader_phase (
  input  logic               clk_core,
  input  logic               reset,
  input  logic               loop_hold,
  input  logic               loop_active,
  input  logic signed [27:0] timing_error,
  input  logic               error_usable,
  input  logic [4:0]         proportional_shift,
  input  logic [4:0]         frequency_shift,
  input  logic               zone_load,
  input  logic [19:0]        record_phase,
  input  logic [8:0]         record_delay,
  input  logic [15:0]        record_frequency,
  input  logic               recentre,
  input  logic [7:0]         recentre_shift,
  input  logic [6:0]         write_count,
  output logic [19:0]        phase,
  output logic [7:0]         read_pointer,
  output logic [8:0]         delay,
  output logic signed [15:0] frequency,
  output logic               overflow,
  output logic               underflow,
  output logic               fault_hold
);

  localparam logic signed [9:0]  DELAY_MIN     = 10'sd8;
  localparam logic signed [9:0]  DELAY_MAX     = 10'sd248;
  localparam logic signed [9:0]  DELAY_RESET   = 10'sd128;
  localparam logic signed [10:0] DELAY_HIGHEST = 11'sd511;
  localparam logic signed [10:0] DELAY_LOWEST  = -11'sd512;
  localparam logic [7:0]         POINTER_RESET = 8'd128;

  logic signed [19:0] delta;
  logic signed [19:0] proportional;
  logic [21:0]        phase_sum;
  logic [1:0]         carry;
  logic [7:0]         pointer_base;
  logic [7:0]         pointer_next;
  logic signed [9:0]  delay_signed;
  logic signed [10:0] delay_sum;
  logic signed [9:0]  delay_carry_one;
  logic signed [9:0]  delay_carry_two;
  logic signed [9:0]  delay_carry_three;
  logic signed [9:0]  delay_next;
  logic signed [9:0]  load_delay;
  logic [7:0]         load_pointer;
  logic [6:0]         next_write_count;
  logic               update_apply;
  logic signed [27:0] proportional_shifted;
  logic signed [28:0] frequency_partial;
  logic signed [28:0] frequency_sum;
  logic signed [19:0] proportional_next;
  logic signed [15:0] frequency_next;
  logic signed [20:0] delta_sum;
  logic signed [19:0] delta_next;

  assign fault_hold = overflow | underflow;

  // ==========================================================================
  // One-cycle phase update
  // ==========================================================================

  // phi + 2 * 2**20 + delta, whose carry is the step of 1 to 3 samples
  assign phase_sum = {2'b10, phase} + {{2{delta[19]}}, delta};
  assign carry     = phase_sum[21:20];

  // The re-centre shift is added ahead of the carry to keep it off the path
  assign pointer_base = recentre ? read_pointer + recentre_shift : read_pointer;
  assign pointer_next = pointer_base + {6'd0, carry};

  // D is signed and one bit wider than its field (-512 to 511), so no result
  // outside the range wraps back into it or to the other side. D' is
  // D + 2 - carry - shift, and is clamped to the nearer end of D's range only
  // where that result would leave it (a re-centre). The result is formed
  // for each carry of 1 to 3 and the carry selects one, which keeps it off
  // the path.
  assign delay_sum = recentre ? 11'(delay_signed) + 11'sd2 - 11'($signed(recentre_shift)) : 11'(delay_signed) + 11'sd2;

  function automatic logic signed [9:0] delay_in_range(input logic signed [10:0] value);
    if (value > DELAY_HIGHEST) begin
      return DELAY_HIGHEST[9:0];
    end else if (value < DELAY_LOWEST) begin
      return DELAY_LOWEST[9:0];
    end else begin
      return value[9:0];
    end
  endfunction

  assign delay_carry_one   = delay_in_range(delay_sum - 11'sd1);
  assign delay_carry_two   = delay_in_range(delay_sum - 11'sd2);
  assign delay_carry_three = delay_in_range(delay_sum - 11'sd3);

  // The carry is 1 to 3: the phase sum lies between 1.5 and 3.5 samples
  always_comb begin
    case (carry)
      2'd1:    delay_next = delay_carry_one;
      2'd3:    delay_next = delay_carry_three;
      default: delay_next = delay_carry_two;
    endcase
  end

  // P = 2 * wc - D from the cycle after the load
  assign next_write_count = write_count + 7'd1;
  assign load_pointer     = {next_write_count, 1'b0} - record_delay[7:0];
  assign load_delay       = $signed({1'b0, record_delay});

  always_ff @(posedge clk_core) begin
    if (reset) begin
      phase        <= '0;
      read_pointer <= POINTER_RESET;
      delay_signed <= DELAY_RESET;
    end else if (zone_load) begin
      phase        <= record_phase;
      read_pointer <= load_pointer;
      delay_signed <= load_delay;
    end else begin
      phase        <= phase_sum[19:0];
      read_pointer <= pointer_next;
      delay_signed <= delay_next;
    end
  end

  assign delay = delay_signed[8:0];

  // ==========================================================================
  // Delay range
  // ==========================================================================

  // Sticky bits; a load or a re-centre clears them and checks the new delay
  always_ff @(posedge clk_core) begin
    if (reset) begin
      overflow  <= 1'b0;
      underflow <= 1'b0;
    end else if (zone_load) begin
      overflow  <= load_delay > DELAY_MAX;
      underflow <= load_delay < DELAY_MIN;
    end else if (recentre) begin
      overflow  <= delay_next > DELAY_MAX;
      underflow <= delay_next < DELAY_MIN;
    end else begin
      overflow  <= overflow | (delay_next > DELAY_MAX);
      underflow <= underflow | (delay_next < DELAY_MIN);
    end
  end

  // ==========================================================================
  // Loop filter
  // ==========================================================================

  assign update_apply = loop_active & ~fault_hold;

  // Proportional term
  assign proportional_shifted = timing_error >>> proportional_shift;

  always_comb begin
    if (!error_usable) begin
      proportional_next = '0;
    end else if (proportional_shifted > 28'sd524287) begin
      proportional_next = 20'sd524287;
    end else if (proportional_shifted < -28'sd524288) begin
      proportional_next = -20'sd524288;
    end else begin
      proportional_next = proportional_shifted[19:0];
    end
  end

  // Integrated frequency with a rounded step. te is shifted by one place
  // less than kf, so that its low bit is the rounding bit and enters the
  // sum as a carry; kf = 0 leaves that bit zero.
  assign frequency_partial = $signed({timing_error, 1'b0}) >>> frequency_shift;
  assign frequency_sum     = 29'(frequency) + 29'($signed(frequency_partial[28:1])) + 29'({28'd0, frequency_partial[0]});

  always_comb begin
    if (!error_usable) begin
      frequency_next = frequency;
    end else if (frequency_sum > 29'sd32767) begin
      frequency_next = 16'sd32767;
    end else if (frequency_sum < -29'sd32768) begin
      frequency_next = -16'sd32768;
    end else begin
      frequency_next = frequency_sum[15:0];
    end
  end

  // p returns to zero whenever no update applies; f is kept then
  always_ff @(posedge clk_core) begin
    if (reset) begin
      proportional <= '0;
    end else if (zone_load || recentre || !update_apply) begin
      proportional <= '0;
    end else begin
      proportional <= proportional_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset) begin
      frequency <= '0;
    end else if (zone_load) begin
      frequency <= record_frequency;
    end else if (update_apply) begin
      frequency <= frequency_next;
    end
  end

  // Filter output register, zero in hold, under a fault hold and after a
  // load or a re-centre
  assign delta_sum = 21'(frequency) + 21'(proportional);

  always_comb begin
    if (loop_hold || fault_hold) begin
      delta_next = '0;
    end else if (delta_sum > 21'sd524287) begin
      delta_next = 20'sd524287;
    end else if (delta_sum < -21'sd524288) begin
      delta_next = -20'sd524288;
    end else begin
      delta_next = delta_sum[19:0];
    end
  end

  always_ff @(posedge clk_core) begin
    if (reset || zone_load || recentre) begin
      delta <= '0;
    end else begin
      delta <= delta_next;
    end
  end

endmodule
