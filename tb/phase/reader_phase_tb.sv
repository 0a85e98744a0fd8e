// ============================================================================
// reader_phase_tb.sv
// Delay and read pointer update of one reader against the rule
// ============================================================================
`timescale 1ns/1ps

module reader_phase_tb;

  localparam int D_LOWEST  = -512;
  localparam int D_HIGHEST = 511;
  localparam int D_MIN     = 8;
  localparam int D_MAX     = 248;
  localparam int CYCLES    = 40000;

  logic               clk_core = 1'b0;
  logic               reset;
  logic               loop_hold;
  logic               loop_active;
  logic signed [27:0] timing_error;
  logic               error_usable;
  logic [4:0]         proportional_shift;
  logic [4:0]         frequency_shift;
  logic               zone_load;
  logic [19:0]        record_phase;
  logic [8:0]         record_delay;
  logic [15:0]        record_frequency;
  logic               recentre;
  logic [7:0]         recentre_shift;
  logic [6:0]         write_count;
  logic [19:0]        phase;
  logic [7:0]         read_pointer;
  logic [8:0]         delay;
  logic signed [15:0] frequency;
  logic               overflow;
  logic               underflow;
  logic               fault_hold;

  reader_phase dut (.*);

  always #0.5 clk_core = ~clk_core;

  // Model of the rule
  int  model_delay;
  int  model_pointer;
  bit  model_overflow;
  bit  model_underflow;
  int  errors;
  int  checks;

  // Coverage of the range ends, the clamp and the carries
  int  seen_highest;
  int  seen_below_highest;
  int  seen_lowest;
  int  clamped_high;
  int  clamped_low;
  int  carry_one;
  int  carry_three;

  function automatic int clamp_delay(int value);
    if (value > D_HIGHEST)
      return D_HIGHEST;
    if (value < D_LOWEST)
      return D_LOWEST;
    return value;
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("PHASE FAIL cycle %0d: %s", checks, message);
  endtask

  // Expected state after the coming edge, from the inputs and the carry
  // before it
  task automatic predict();
    int carry;
    int shift;
    int result;
    carry = int'(dut.carry);
    shift = recentre ? int'($signed(recentre_shift)) : 0;
    if (reset) begin
      model_delay     = 128;
      model_pointer   = 128;
      model_overflow  = 1'b0;
      model_underflow = 1'b0;
    end else if (zone_load) begin
      model_delay     = int'(record_delay);
      model_pointer   = (2 * (int'(write_count) + 1) - int'(record_delay[7:0])) & 255;
      model_overflow  = model_delay > D_MAX;
      model_underflow = model_delay < D_MIN;
    end else begin
      if (carry == 1)
        carry_one++;
      if (carry == 3)
        carry_three++;
      result = model_delay + 2 - carry - shift;
      if (result > D_HIGHEST)
        clamped_high++;
      if (result < D_LOWEST)
        clamped_low++;
      model_delay   = clamp_delay(result);
      model_pointer = (model_pointer + carry + shift) & 255;
      if (recentre) begin
        model_overflow  = model_delay > D_MAX;
        model_underflow = model_delay < D_MIN;
      end else begin
        model_overflow  = model_overflow | (model_delay > D_MAX);
        model_underflow = model_underflow | (model_delay < D_MIN);
      end
    end
  endtask

  task automatic compare();
    int design_delay;
    design_delay = int'(dut.delay_signed);
    checks++;
    if (design_delay !== model_delay)
      fail($sformatf("D %0d, rule %0d", design_delay, model_delay));
    if (delay !== 9'(model_delay))
      fail($sformatf("DELAY 0x%03x, rule 0x%03x", delay, 9'(model_delay)));
    if (read_pointer !== 8'(model_pointer))
      fail($sformatf("P %0d, rule %0d", read_pointer, model_pointer));
    if (overflow !== model_overflow || underflow !== model_underflow)
      fail($sformatf("overflow %b underflow %b, rule %b %b", overflow, underflow, model_overflow, model_underflow));
    if (model_delay == D_HIGHEST)
      seen_highest++;
    if (model_delay == D_HIGHEST - 1)
      seen_below_highest++;
    if (model_delay == D_LOWEST)
      seen_lowest++;
  endtask

  // One cycle: inputs set after the falling edge, the rule applied to them
  // just before the rising edge, the outputs compared after it
  task automatic cycle();
    #0.4;
    predict();
    @(posedge clk_core);
    #0.05;
    compare();
    @(negedge clk_core);
    write_count = write_count + 7'd1;
    zone_load   = 1'b0;
    recentre    = 1'b0;
  endtask

  task automatic quiet();
    loop_hold    = 1'b1;
    loop_active  = 1'b0;
    error_usable = 1'b0;
    timing_error = '0;
  endtask

  task automatic load(int value);
    zone_load        = 1'b1;
    record_delay     = 9'(value);
    record_phase     = 20'($urandom);
    record_frequency = 16'($urandom);
    cycle();
  endtask

  task automatic shift_by(int value);
    recentre       = 1'b1;
    recentre_shift = 8'(value);
    cycle();
  endtask

  task automatic hold(int cycles);
    quiet();
    repeat (cycles) cycle();
  endtask

  function automatic int end_weighted(int low, int high);
    case ($urandom_range(0, 5))
      0:       return low;
      1:       return high;
      2:       return $urandom_range(0, 1) ? low + 1 : high - 1;
      default: return low + int'($urandom_range(0, high - low));
    endcase
  endfunction

  initial begin
    errors             = 0;
    checks             = 0;
    write_count        = '0;
    zone_load          = 1'b0;
    recentre           = 1'b0;
    recentre_shift     = '0;
    record_phase       = '0;
    record_delay       = '0;
    record_frequency   = '0;
    proportional_shift = 5'd4;
    frequency_shift    = 5'd8;
    quiet();
    reset = 1'b1;
    @(negedge clk_core);
    repeat (3) cycle();
    reset = 1'b0;

    // Top end held through hold cycles and a re-centre of zero
    for (int value = 509; value <= 511; value++) begin
      load(value);
      hold(20);
      shift_by(0);
      hold(20);
    end
    shift_by(-128);
    hold(10);

    // Bottom end through re-centres of 127, then held
    load(0);
    repeat (6) shift_by(127);
    hold(20);
    shift_by(0);
    hold(20);
    shift_by(-128);
    hold(10);

    // Random loads, re-centres and loop traffic
    for (int step = 0; step < CYCLES; step++) begin
      loop_hold          = $urandom_range(0, 3) == 0;
      loop_active        = !loop_hold && $urandom_range(0, 1);
      error_usable       = $urandom_range(0, 1);
      timing_error       = 28'($urandom);
      proportional_shift = 5'($urandom_range(0, 12));
      frequency_shift    = 5'($urandom_range(0, 12));
      case ($urandom_range(0, 99))
        0: begin
          zone_load        = 1'b1;
          record_delay     = 9'(end_weighted(0, 511));
          record_phase     = 20'($urandom);
          record_frequency = 16'($urandom);
        end
        1, 2, 3: begin
          recentre       = 1'b1;
          recentre_shift = 8'(end_weighted(-128, 127));
        end
        default: ;
      endcase
      cycle();
    end

    $display("PHASE checks %0d, D at 511 %0d, at 510 %0d, at -512 %0d cycles; clamped high %0d, low %0d; carry 1 %0d, carry 3 %0d",
             checks, seen_highest, seen_below_highest, seen_lowest, clamped_high, clamped_low, carry_one, carry_three);
    if (seen_highest == 0 || seen_below_highest == 0 || seen_lowest == 0 || clamped_high == 0 || clamped_low == 0
        || carry_one == 0 || carry_three == 0)
      fail("a range end, a clamp or a carry of 1 or 3 was never reached");
    if (errors == 0)
      $display("PHASE PASS");
    else
      $display("PHASE FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
