// ============================================================================
// reader.sv
// Reader partition
// ============================================================================
module reader
  import eq_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic [15:0]  adc_data,
  input  logic         adc_valid,
  input  logic         adc_ta,
  output logic [31:0]  branch_data,
  output logic         branch_valid,
  output logic         branch_ta,
  output logic [19:0]  lane_data,
  output logic         lane_valid,
  input  logic [19:0]  reference_data,
  input  logic         reference_valid,
  input  logic [19:0]  error_data,
  input  logic         error_valid,
  input  logic [1:0]   loop_state,
  input  logic         recentre,
  input  logic [7:0]   recentre_shift,
  input  logic         zone_load,
  input  logic [127:0] zone_state_in,
  output logic [127:0] zone_state_out,
  input  logic         reg_write,
  input  logic [5:0]   reg_address,
  input  logic [15:0]  reg_write_data,
  output logic [15:0]  reg_read_data,
  output logic [7:0]   status,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  logic                   reset;

  // Zone state
  logic                   load;
  logic [19:0]            record_phase;
  logic [8:0]             record_delay;
  logic [15:0]            record_frequency;
  logic [11:0]            record_gain;
  logic [10*FIR_TAPS-1:0] record_taps;
  logic                   recentre_q;
  logic [7:0]             recentre_shift_q;
  logic                   extend;

  // Buffer and timing loop
  logic [17:0]            write_beat;
  logic [6:0]             write_count;
  logic [19:0]            phase;
  logic [7:0]             read_pointer;
  logic [8:0]             delay;
  logic [15:0]            frequency;
  logic                   overflow;
  logic                   underflow;
  logic                   fault_hold;
  logic                   fill_complete;
  logic [39:0]            window_samples;
  logic [39:0]            slope_window_samples;
  logic                   window_valid;
  logic                   window_ta;

  // Datapath
  logic [39:0]            interpolant_weights;
  logic [39:0]            slope_weights;
  logic [15:0]            sample0;
  logic [15:0]            sample1;
  logic [15:0]            slope0;
  logic [15:0]            slope1;
  logic                   interpolated_valid;
  logic                   interpolated_ta;
  logic [11:0]            gain;
  logic [9:0]             lane0;
  logic [9:0]             lane1;
  logic                   lane_beat_valid;
  logic                   lane_beat_ta;
  logic [16*FIR_TAPS-1:0] taps;
  logic [19:0]            lane_delayed;

  // Loop errors
  logic [15:0]            main_sample0;
  logic [15:0]            main_sample1;
  logic [15:0]            main_slope0;
  logic [15:0]            main_slope1;
  logic [FIR_TAPS:0]      sample_signs;
  logic [FIR_TAPS:0]      sample_zero;
  logic                   error_sign0;
  logic                   error_sign1;
  logic                   error_present;
  logic [27:0]            timing_error;
  logic [26:0]            gain_error;
  logic                   error_usable;

  // Registers
  logic                   loop_hold;
  logic                   loop_active;
  logic                   loop_track;
  logic                   reference_flag;
  logic [4:0]             proportional_shift;
  logic [4:0]             frequency_shift;
  logic [4:0]             gain_shift;
  logic [2:0]             tap_step;
  logic [5:0]             span;

  // Scan chains are stitched after placement
  assign scan_out = 4'd0;

  reader_reset u_reset (
    .clk_core (clk_core),
    .rst_n    (rst_n),
    .reset    (reset)
  );

  // ==========================================================================
  // Input, buffer and timing loop
  // ==========================================================================

  reader_zone u_zone (
    .clk_core         (clk_core),
    .reset            (reset),
    .zone_load        (zone_load),
    .zone_state_in    (zone_state_in),
    .recentre         (recentre),
    .recentre_shift   (recentre_shift),
    .phase            (phase),
    .delay            (delay),
    .frequency        (frequency),
    .gain             (gain),
    .taps             (taps),
    .load             (load),
    .record_phase     (record_phase),
    .record_delay     (record_delay),
    .record_frequency (record_frequency),
    .record_gain      (record_gain),
    .record_taps      (record_taps),
    .recentre_q       (recentre_q),
    .recentre_shift_q (recentre_shift_q),
    .extend           (extend),
    .zone_state_out   (zone_state_out)
  );

  reader_input u_input (
    .clk_core   (clk_core),
    .reset      (reset),
    .scan_en    (scan_en),
    .adc_data   (adc_data),
    .adc_valid  (adc_valid),
    .adc_ta     (adc_ta),
    .zone_load  (load),
    .extend     (extend),
    .write_beat (write_beat)
  );

  reader_buffer u_buffer (
    .clk_core             (clk_core),
    .reset                (reset),
    .write_beat           (write_beat),
    .read_pointer         (read_pointer),
    .zone_load            (load),
    .fault_hold           (fault_hold),
    .write_count          (write_count),
    .window_samples       (window_samples),
    .slope_window_samples (slope_window_samples),
    .window_valid         (window_valid),
    .window_ta            (window_ta),
    .fill_complete        (fill_complete)
  );

  reader_phase u_phase (
    .clk_core           (clk_core),
    .reset              (reset),
    .loop_hold          (loop_hold),
    .loop_active        (loop_active),
    .timing_error       (timing_error),
    .error_usable       (error_usable),
    .proportional_shift (proportional_shift),
    .frequency_shift    (frequency_shift),
    .zone_load          (load),
    .record_phase       (record_phase),
    .record_delay       (record_delay),
    .record_frequency   (record_frequency),
    .recentre           (recentre_q),
    .recentre_shift     (recentre_shift_q),
    .write_count        (write_count),
    .phase              (phase),
    .read_pointer       (read_pointer),
    .delay              (delay),
    .frequency          (frequency),
    .overflow           (overflow),
    .underflow          (underflow),
    .fault_hold         (fault_hold)
  );

  // ==========================================================================
  // Interpolator, gain and FIR
  // ==========================================================================

  reader_weights u_weights (
    .clk_core            (clk_core),
    .reset               (reset),
    .fraction            (phase[19:12]),
    .interpolant_weights (interpolant_weights),
    .slope_weights       (slope_weights)
  );

  reader_interpolator u_interpolator (
    .clk_core             (clk_core),
    .reset                (reset),
    .window_samples       (window_samples),
    .slope_window_samples (slope_window_samples),
    .window_valid         (window_valid),
    .window_ta            (window_ta),
    .interpolant_weights  (interpolant_weights),
    .slope_weights        (slope_weights),
    .sample0              (sample0),
    .sample1              (sample1),
    .slope0               (slope0),
    .slope1               (slope1),
    .beat_valid           (interpolated_valid),
    .beat_ta              (interpolated_ta)
  );

  reader_gain u_gain (
    .clk_core        (clk_core),
    .reset           (reset),
    .sample0         (sample0),
    .sample1         (sample1),
    .beat_valid      (interpolated_valid),
    .beat_ta         (interpolated_ta),
    .gain_error      (gain_error),
    .error_usable    (error_usable),
    .gain_shift      (gain_shift),
    .update_apply    (loop_active & ~fault_hold),
    .zone_load       (load),
    .record_gain     (record_gain),
    .gain            (gain),
    .lane0           (lane0),
    .lane1           (lane1),
    .lane_valid      (lane_valid),
    .lane_beat_valid (lane_beat_valid),
    .lane_beat_ta    (lane_beat_ta)
  );

  assign lane_data = {lane1, lane0};

  reader_fir u_fir (
    .clk_core     (clk_core),
    .reset        (reset),
    .lane0        (lane0),
    .lane1        (lane1),
    .beat_valid   (lane_beat_valid),
    .beat_ta      (lane_beat_ta),
    .taps         (taps),
    .branch_data  (branch_data),
    .branch_valid (branch_valid),
    .branch_ta    (branch_ta),
    .lane_delayed (lane_delayed)
  );

  // ==========================================================================
  // Delay line, loop errors and taps
  // ==========================================================================

  reader_delay_line u_delay_line (
    .clk_core        (clk_core),
    .reset           (reset),
    .sample0         (sample0),
    .sample1         (sample1),
    .slope0          (slope0),
    .slope1          (slope1),
    .span            (span),
    .main_sample0    (main_sample0),
    .main_sample1    (main_sample1),
    .main_slope0     (main_slope0),
    .main_slope1     (main_slope1),
    .sample_signs    (sample_signs),
    .sample_zero     (sample_zero)
  );

  reader_loop_error u_loop_error (
    .clk_core        (clk_core),
    .reset           (reset),
    .error_data      (error_data),
    .error_valid     (error_valid),
    .reference_data  (reference_data),
    .reference_valid (reference_valid),
    .reference_flag  (reference_flag),
    .main_sample0    (main_sample0),
    .main_sample1    (main_sample1),
    .main_slope0     (main_slope0),
    .main_slope1     (main_slope1),
    .slope0          (slope0),
    .slope1          (slope1),
    .lane_delayed    (lane_delayed),
    .lane_valid      (lane_valid),
    .error_sign0     (error_sign0),
    .error_sign1     (error_sign1),
    .error_present   (error_present),
    .timing_error    (timing_error),
    .gain_error      (gain_error),
    .error_usable    (error_usable)
  );

  reader_taps u_taps (
    .clk_core      (clk_core),
    .reset         (reset),
    .scan_en       (scan_en),
    .error_sign0   (error_sign0),
    .error_sign1   (error_sign1),
    .error_present (error_present),
    .sample_signs  (sample_signs),
    .sample_zero   (sample_zero),
    .tap_step      (tap_step),
    .loop_track    (loop_track),
    .fault_hold    (fault_hold),
    .zone_load     (load),
    .record_taps   (record_taps),
    .taps          (taps)
  );

  reader_registers u_registers (
    .clk_core           (clk_core),
    .reset              (reset),
    .scan_en            (scan_en),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data),
    .loop_state         (loop_state),
    .zone_load          (load),
    .overflow           (overflow),
    .underflow          (underflow),
    .fault_hold         (fault_hold),
    .window_valid       (window_valid),
    .window_ta          (window_ta),
    .fill_complete      (fill_complete),
    .phase_high         (phase[19:4]),
    .delay              (delay),
    .frequency          (frequency),
    .gain               (gain),
    .taps               (taps),
    .reg_read_data      (reg_read_data),
    .status             (status),
    .loop_hold          (loop_hold),
    .loop_active        (loop_active),
    .loop_track         (loop_track),
    .reference_flag     (reference_flag),
    .proportional_shift (proportional_shift),
    .frequency_shift    (frequency_shift),
    .gain_shift         (gain_shift),
    .tap_step           (tap_step),
    .span               (span)
  );

endmodule
