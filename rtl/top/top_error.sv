// ============================================================================
// top_error.sv
// Decision capture, target filter, eq delay line and error
// ============================================================================
module top_error
  import eq_pkg::*;
(
  input  logic        clk_core,
  input  logic        reset_n,
  input  logic        scan_en,

  // Output port registers
  input  logic [19:0] eq_data,
  input  logic        eq_valid,
  input  logic        eq_ta,

  // Detector decisions
  input  logic [1:0]  dec_data,
  input  logic        dec_valid,

  // Registers
  input  logic [7:0]  target0,
  input  logic [7:0]  target1,
  input  logic [7:0]  target2,
  input  logic [5:0]  read_distance,

  // Broadcast to every partition
  output logic [19:0] error_data,
  output logic        error_valid
);

  localparam int LINE_WIDTH = 2 * EQ_WIDTH + 1;

  logic [1:0]             decision;
  logic                   decision_valid;
  logic [1:0]             decision_before;
  logic                   decision_before_valid;

  logic signed [9:0]      target [2];
  logic                   target_valid;

  logic [5:0]             write_index;
  logic [5:0]             write_index_next;
  logic [5:0]             read_index;
  logic signed [7:0]      read_offset;
  logic [LINE_WIDTH-1:0]  line_input;
  logic [LINE_WIDTH-1:0]  line_entry [EQ_LINE_DEPTH];
  logic [LINE_WIDTH-1:0]  line_read;
  logic [LINE_WIDTH-1:0]  line_output;
  logic [EQ_LINE_DEPTH-1:0] line_enable;
  logic [EQ_LINE_DEPTH-1:0] line_clock;

  logic signed [10:0]     difference [2];
  logic [9:0]             error_sample [2];
  logic [19:0]            error_next;
  logic                   error_next_valid;
  logic [19:0]            error_register;
  logic                   error_register_valid;

  // ==========================================================================
  // Decision input register
  // ==========================================================================

  // Held at zero in reset, so decisions are ignored
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      decision              <= 2'd0;
      decision_valid        <= 1'b0;
      decision_before       <= 2'd0;
      decision_before_valid <= 1'b0;
    end else begin
      decision              <= dec_data;
      decision_valid        <= dec_valid;
      decision_before       <= decision;
      decision_before_valid <= decision_valid;
    end
  end

  // ==========================================================================
  // Target filter
  // ==========================================================================

  // Decision 1 adds the target tap, decision 0 subtracts it
  function automatic logic signed [9:0] signed_tap(input logic [7:0] tap, input logic decision_bit);
    logic signed [9:0] extended;
    extended = 10'(signed'(tap));
    return decision_bit ? extended : -extended;
  endfunction

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      target[0]    <= 10'sd0;
      target[1]    <= 10'sd0;
      target_valid <= 1'b0;
    end else begin
      target[0]    <= signed_tap(target0, decision[0]) + signed_tap(target1, decision_before[1]) + signed_tap(target2, decision_before[0]);
      target[1]    <= signed_tap(target0, decision[1]) + signed_tap(target1, decision[0]) + signed_tap(target2, decision_before[1]);
      target_valid <= decision_valid & decision_before_valid;
    end
  end

  // ==========================================================================
  // Eq delay line
  // ==========================================================================

  // A ring of EQ_LINE_DEPTH entries, which equals a shift line of
  // DEC_LATENCY + 2 stages. The ring is read DEC_LATENCY + 1 entries behind
  // the write (read_distance, with DEC_LATENCY limited to DEC_LATENCY_LIMIT)
  // into an output register, the last of those stages, so that the
  // 51-way read and the error subtraction lie in different cycles. Each
  // entry is clocked only in its write cycle.
  assign write_index_next = write_index == 6'(EQ_LINE_DEPTH - 1) ? 6'd0 : write_index + 6'd1;
  assign read_offset      = 8'(signed'({2'b00, write_index})) - 8'(signed'({2'b00, read_distance}));
  assign read_index       = read_offset < 8'sd0 ? 6'(read_offset + 8'(EQ_LINE_DEPTH)) : read_offset[5:0];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      write_index <= 6'd0;
    end else begin
      write_index <= write_index_next;
    end
  end

  assign line_input = {eq_valid & ~eq_ta, eq_data};

  for (genvar entry = 0; entry < EQ_LINE_DEPTH; entry++) begin : g_line
    assign line_enable[entry] = write_index == 6'(entry) | ~reset_n;

    clock_gate u_gate (
      .clock       (clk_core),
      .enable      (line_enable[entry]),
      .scan_en     (scan_en),
      .gated_clock (line_clock[entry])
    );

    logic [LINE_WIDTH-1:0] stored;

    always_ff @(posedge line_clock[entry]) begin
      if (!reset_n) begin
        stored <= '0;
      end else begin
        stored <= line_input;
      end
    end

    assign line_entry[entry] = stored;
  end

  // Selected by entry, so that no index past the last entry is read
  always_comb begin
    line_read = '0;
    for (int entry = 0; entry < EQ_LINE_DEPTH; entry++) begin
      if (read_index == 6'(entry)) begin
        line_read = line_entry[entry];
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      line_output <= '0;
    end else begin
      line_output <= line_read;
    end
  end

  // ==========================================================================
  // Error
  // ==========================================================================

  always_comb begin
    for (int sample = 0; sample < 2; sample++) begin
      difference[sample] = 11'(signed'(line_output[10*sample +: 10])) - 11'(target[sample]);
      if (difference[sample] > 11'sd511) begin
        error_sample[sample] = 10'h1FF;
      end else if (difference[sample] < -11'sd512) begin
        error_sample[sample] = 10'h200;
      end else begin
        error_sample[sample] = difference[sample][9:0];
      end
    end
  end

  assign error_next       = {error_sample[1], error_sample[0]};
  assign error_next_valid = line_output[LINE_WIDTH-1] & target_valid;

  // Error register, then one broadcast register to all partitions
  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      error_register       <= 20'd0;
      error_register_valid <= 1'b0;
      error_data           <= 20'd0;
      error_valid          <= 1'b0;
    end else begin
      error_register       <= error_next;
      error_register_valid <= error_next_valid;
      error_data           <= error_register;
      error_valid          <= error_register_valid;
    end
  end

endmodule
