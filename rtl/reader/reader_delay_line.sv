// ============================================================================
// reader_delay_line.sv
// Sample delay line and its history registers
// ============================================================================
module reader_delay_line
  import eq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  reset,
  input  logic [15:0]           sample0,
  input  logic [15:0]           sample1,
  input  logic [15:0]           slope0,
  input  logic [15:0]           slope1,
  input  logic [5:0]            span,
  output logic [15:0]           main_sample0,
  output logic [15:0]           main_sample1,
  output logic [15:0]           main_slope0,
  output logic [15:0]           main_slope1,
  output logic [FIR_TAPS:0]     sample_signs,
  output logic [FIR_TAPS:0]     sample_zero
);

  // Whole beats cover samples down to 2m - MAIN_TAP, signs alone the rest
  // down to 2m + 1 - FIR_TAPS
  localparam int FULL_BEATS   = (MAIN_TAP + 1) / 2;
  localparam int FULL_SAMPLES = 2*FULL_BEATS + 2;
  localparam int SIGN_BITS    = FIR_TAPS - 1 - 2*FULL_BEATS;

  // A main tap below 2 pairs the loop errors with beat m itself. The memory
  // is then read one cycle early into a register, so that no multiplier
  // hangs on the macro pins; read and write then meet at S = 1.
  localparam int EARLY_READ   = (MAIN_TAP < 2) ? 1 : 0;

  logic [5:0]           write_address;
  logic [5:0]           read_address;
  logic [63:0]          read_data;
  logic [63:0]          output_beat;
  logic [63:0]          full_history [FULL_BEATS];
  logic [SIGN_BITS-1:0] sign_history;
  logic [SIGN_BITS-1:0] zero_history;
  logic [FULL_SAMPLES-1:0] sequence_zero;
  logic [15:0]          sample_sequence [FULL_SAMPLES];
  logic [15:0]          slope_sequence [FULL_SAMPLES];

  // ==========================================================================
  // Memory
  // ==========================================================================

  always_ff @(posedge clk_core) begin
    if (reset) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  assign read_address = write_address - span + 6'(EARLY_READ);

  sram_64x64 u_memory (
    .clock         (clk_core),
    .read_enable   (1'b1),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    ({slope1, slope0, sample1, sample0})
  );

  // ==========================================================================
  // History
  // ==========================================================================

  // The output of cycle ce is beat m, the error's own beat
  generate
    if (EARLY_READ != 0) begin : g_early_read
      always_ff @(posedge clk_core) begin
        if (reset) begin
          output_beat <= '0;
        end else begin
          output_beat <= read_data;
        end
      end
    end else begin : g_direct_read
      assign output_beat = read_data;
    end
  endgenerate

  always_ff @(posedge clk_core) begin
    if (reset) begin
      for (int b = 0; b < FULL_BEATS; b++) begin
        full_history[b] <= '0;
      end
      sign_history <= '0;
      zero_history <= '0;
    end else begin
      full_history[0] <= output_beat;
      for (int b = 1; b < FULL_BEATS; b++) begin
        full_history[b] <= full_history[b-1];
      end
      sign_history <= SIGN_BITS'({sign_history, full_history[FULL_BEATS-1][15], full_history[FULL_BEATS-1][31]});
      zero_history <= SIGN_BITS'({zero_history, sequence_zero[FULL_SAMPLES-1], sequence_zero[FULL_SAMPLES-2]});
    end
  end

  // Entry i is y or z of sample 2m + 1 - i
  always_comb begin
    sample_sequence[0] = output_beat[31:16];
    sample_sequence[1] = output_beat[15:0];
    slope_sequence[0]  = output_beat[63:48];
    slope_sequence[1]  = output_beat[47:32];
    for (int b = 0; b < FULL_BEATS; b++) begin
      sample_sequence[2*b + 2] = full_history[b][31:16];
      sample_sequence[2*b + 3] = full_history[b][15:0];
      slope_sequence[2*b + 2]  = full_history[b][63:48];
      slope_sequence[2*b + 3]  = full_history[b][47:32];
    end
  end

  // Samples 2m - MAIN_TAP and 2m + 1 - MAIN_TAP, carried by the main tap
  assign main_sample0 = sample_sequence[MAIN_TAP + 1];
  assign main_sample1 = sample_sequence[MAIN_TAP];
  assign main_slope0  = slope_sequence[MAIN_TAP + 1];
  assign main_slope1  = slope_sequence[MAIN_TAP];

  // Zero level: -2048 <= y < 2048, bits 15 to 11 all equal
  always_comb begin
    for (int i = 0; i < FULL_SAMPLES; i++) begin
      sequence_zero[i] = (&sample_sequence[i][15:11]) | ~(|sample_sequence[i][15:11]);
    end
  end

  // Bit i is the sign of y(2m + 1 - i), and whether it is at the zero level
  always_comb begin
    for (int i = 0; i < FULL_SAMPLES; i++) begin
      sample_signs[i] = sample_sequence[i][15];
      sample_zero[i]  = sequence_zero[i];
    end
    for (int i = 0; i < SIGN_BITS; i++) begin
      sample_signs[FULL_SAMPLES + i] = sign_history[i];
      sample_zero[FULL_SAMPLES + i]  = zero_history[i];
    end
  end

endmodule
