// ============================================================================
// bourgeon_eq.sv
// Four-reader aligner and joint equalizer, top level
// ============================================================================
module bourgeon_eq
  import eq_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_seq,
  input  logic        rst_seq_n,

  // Reader ADC streams
  input  logic [15:0] adc0_data,
  input  logic        adc0_valid,
  input  logic        adc0_ta,
  input  logic [15:0] adc1_data,
  input  logic        adc1_valid,
  input  logic        adc1_ta,
  input  logic [15:0] adc2_data,
  input  logic        adc2_valid,
  input  logic        adc2_ta,
  input  logic [15:0] adc3_data,
  input  logic        adc3_valid,
  input  logic        adc3_ta,

  // Detector
  output logic [19:0] eq_data,
  output logic        eq_valid,
  output logic        eq_ta,
  input  logic [1:0]  dec_data,
  input  logic        dec_valid,

  // Sequencer link
  input  logic [15:0] seq_in_data,
  input  logic        seq_in_first,
  input  logic        seq_in_valid,
  output logic        seq_in_ready,
  output logic [15:0] seq_out_data,
  output logic        seq_out_first,
  output logic        seq_out_valid,

  // Scan
  input  logic        scan_en,
  input  logic [19:0] scan_in,
  output logic [19:0] scan_out
);

  // Resets
  logic         core_reset_n;
  logic         seq_reset_n;
  logic         link_core_reset_n;
  logic         link_seq_reset_n;

  // Partition buses, reader 0 lowest
  logic [15:0]  adc_data  [4];
  logic         adc_valid [4];
  logic         adc_ta    [4];
  logic [127:0] branch_data;
  logic [3:0]   branch_valid;
  logic [3:0]   branch_ta;
  logic [79:0]  lane_data;
  logic [3:0]   lane_valid;
  logic [511:0] zone_state_in;
  logic [511:0] zone_state_out;
  logic [63:0]  reg_read_data;
  logic [31:0]  status;
  logic [7:0]   status_fault;

  // Broadcast to the partitions
  logic [19:0]  reference_data;
  logic         reference_valid;
  logic [19:0]  error_data;
  logic         error_valid;
  logic [1:0]   loop_state;
  logic         recentre;
  logic [7:0]   recentre_shift;
  logic         zone_load;
  logic [3:0]   reg_write;
  logic [5:0]   reg_address;
  logic [15:0]  reg_write_data;

  // Summer
  logic         round_valid;

  // Registers
  logic         top_write;
  logic [6:0]   top_address;
  logic [15:0]  top_read_data;
  logic [1:0]   ref_select;
  logic [7:0]   target0;
  logic [7:0]   target1;
  logic [7:0]   target2;
  logic [5:0]   dec_latency;
  logic [5:0]   read_distance;
  logic [15:0]  acq_length;
  logic [15:0]  sector_length;

  // Sequencer
  logic         zone_load_command;
  logic         sector_command;
  logic [5:0]   command_argument;
  logic         sequencer_busy;
  logic         load_refused_set;
  logic         save_blocked_set;
  logic         refused_set;
  logic         loaded;
  logic [2:0]   sequencer_state;
  logic [5:0]   zone;
  logic [15:0]  sector_count;

  // Zone table
  logic         sequencer_read;
  logic         sequencer_write;
  logic [5:0]   sequencer_address;
  logic [511:0] sequencer_write_data;
  logic [511:0] table_read_data;
  logic [5:0]   query_zone;
  logic         row_written;
  logic         table_request;
  logic         table_write;
  logic         table_word;
  logic [5:0]   table_address;
  logic         table_grant;
  logic         table_written;
  logic         staging_shift_in;
  logic         staging_shift_out;
  logic [15:0]  staging_word;
  logic [15:0]  staging_low;

  // Responses
  logic         response_start;
  logic         response_table;
  logic [15:0]  response_header;
  logic [15:0]  response_word;
  logic         response_busy;

  // FIFOs
  logic         command_push;
  logic [17:0]  command_write_entry;
  logic         command_full;
  logic [3:0]   command_used;
  logic         command_pop;
  logic [17:0]  command_read_entry;
  logic         command_empty;
  logic         response_push;
  logic [17:0]  response_write_entry;
  logic         response_full;
  logic [3:0]   response_used;
  logic         response_pop;
  logic [17:0]  response_read_entry;
  logic         response_empty;

  // ==========================================================================
  // Resets
  // ==========================================================================

  top_resets u_resets (
    .clk_core               (clk_core),
    .clk_seq                (clk_seq),
    .rst_core_n             (rst_core_n),
    .rst_seq_n              (rst_seq_n),
    .core_reset_n           (core_reset_n),
    .seq_reset_n            (seq_reset_n),
    .link_core_reset_n      (link_core_reset_n),
    .link_seq_reset_n       (link_seq_reset_n)
  );

  // ==========================================================================
  // Reader partitions
  // ==========================================================================

  // The ADC pins go straight to the partition input registers
  assign adc_data[0]  = adc0_data;
  assign adc_valid[0] = adc0_valid;
  assign adc_ta[0]    = adc0_ta;
  assign adc_data[1]  = adc1_data;
  assign adc_valid[1] = adc1_valid;
  assign adc_ta[1]    = adc1_ta;
  assign adc_data[2]  = adc2_data;
  assign adc_valid[2] = adc2_valid;
  assign adc_ta[2]    = adc2_ta;
  assign adc_data[3]  = adc3_data;
  assign adc_valid[3] = adc3_valid;
  assign adc_ta[3]    = adc3_ta;

  for (genvar reader_index = 0; reader_index < 4; reader_index++) begin : g_reader
    assign status_fault[2*reader_index +: 2] = status[8*reader_index +: 2];
  end

  reader u_reader0 (
    .clk_core        (clk_core),
    .rst_n           (core_reset_n),
    .adc_data        (adc_data[0]),
    .adc_valid       (adc_valid[0]),
    .adc_ta          (adc_ta[0]),
    .branch_data     (branch_data[0*32 +: 32]),
    .branch_valid    (branch_valid[0]),
    .branch_ta       (branch_ta[0]),
    .lane_data       (lane_data[0*20 +: 20]),
    .lane_valid      (lane_valid[0]),
    .reference_data  (reference_data),
    .reference_valid (reference_valid),
    .error_data      (error_data),
    .error_valid     (error_valid),
    .loop_state      (loop_state),
    .recentre        (recentre),
    .recentre_shift  (recentre_shift),
    .zone_load       (zone_load),
    .zone_state_in   (zone_state_in[0*128 +: 128]),
    .zone_state_out  (zone_state_out[0*128 +: 128]),
    .reg_write       (reg_write[0]),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data[0*16 +: 16]),
    .status          (status[0*8 +: 8]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*4 +: 4]),
    .scan_out        (scan_out[0*4 +: 4])
  );

  reader u_reader1 (
    .clk_core        (clk_core),
    .rst_n           (core_reset_n),
    .adc_data        (adc_data[1]),
    .adc_valid       (adc_valid[1]),
    .adc_ta          (adc_ta[1]),
    .branch_data     (branch_data[1*32 +: 32]),
    .branch_valid    (branch_valid[1]),
    .branch_ta       (branch_ta[1]),
    .lane_data       (lane_data[1*20 +: 20]),
    .lane_valid      (lane_valid[1]),
    .reference_data  (reference_data),
    .reference_valid (reference_valid),
    .error_data      (error_data),
    .error_valid     (error_valid),
    .loop_state      (loop_state),
    .recentre        (recentre),
    .recentre_shift  (recentre_shift),
    .zone_load       (zone_load),
    .zone_state_in   (zone_state_in[1*128 +: 128]),
    .zone_state_out  (zone_state_out[1*128 +: 128]),
    .reg_write       (reg_write[1]),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data[1*16 +: 16]),
    .status          (status[1*8 +: 8]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*4 +: 4]),
    .scan_out        (scan_out[1*4 +: 4])
  );

  reader u_reader2 (
    .clk_core        (clk_core),
    .rst_n           (core_reset_n),
    .adc_data        (adc_data[2]),
    .adc_valid       (adc_valid[2]),
    .adc_ta          (adc_ta[2]),
    .branch_data     (branch_data[2*32 +: 32]),
    .branch_valid    (branch_valid[2]),
    .branch_ta       (branch_ta[2]),
    .lane_data       (lane_data[2*20 +: 20]),
    .lane_valid      (lane_valid[2]),
    .reference_data  (reference_data),
    .reference_valid (reference_valid),
    .error_data      (error_data),
    .error_valid     (error_valid),
    .loop_state      (loop_state),
    .recentre        (recentre),
    .recentre_shift  (recentre_shift),
    .zone_load       (zone_load),
    .zone_state_in   (zone_state_in[2*128 +: 128]),
    .zone_state_out  (zone_state_out[2*128 +: 128]),
    .reg_write       (reg_write[2]),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data[2*16 +: 16]),
    .status          (status[2*8 +: 8]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*4 +: 4]),
    .scan_out        (scan_out[2*4 +: 4])
  );

  reader u_reader3 (
    .clk_core        (clk_core),
    .rst_n           (core_reset_n),
    .adc_data        (adc_data[3]),
    .adc_valid       (adc_valid[3]),
    .adc_ta          (adc_ta[3]),
    .branch_data     (branch_data[3*32 +: 32]),
    .branch_valid    (branch_valid[3]),
    .branch_ta       (branch_ta[3]),
    .lane_data       (lane_data[3*20 +: 20]),
    .lane_valid      (lane_valid[3]),
    .reference_data  (reference_data),
    .reference_valid (reference_valid),
    .error_data      (error_data),
    .error_valid     (error_valid),
    .loop_state      (loop_state),
    .recentre        (recentre),
    .recentre_shift  (recentre_shift),
    .zone_load       (zone_load),
    .zone_state_in   (zone_state_in[3*128 +: 128]),
    .zone_state_out  (zone_state_out[3*128 +: 128]),
    .reg_write       (reg_write[3]),
    .reg_address     (reg_address),
    .reg_write_data  (reg_write_data),
    .reg_read_data   (reg_read_data[3*16 +: 16]),
    .status          (status[3*8 +: 8]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*4 +: 4]),
    .scan_out        (scan_out[3*4 +: 4])
  );

  // Chains of the top are stitched after placement
  assign scan_out[19:16] = 4'd0;

  // ==========================================================================
  // Datapath
  // ==========================================================================

  top_summer u_summer (
    .clk_core     (clk_core),
    .reset_n      (core_reset_n),
    .branch_data  (branch_data),
    .branch_valid (branch_valid),
    .branch_ta    (branch_ta),
    .round_valid  (round_valid),
    .eq_data      (eq_data),
    .eq_valid     (eq_valid),
    .eq_ta        (eq_ta)
  );

  top_error u_error (
    .clk_core      (clk_core),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .eq_data       (eq_data),
    .eq_valid      (eq_valid),
    .eq_ta         (eq_ta),
    .dec_data      (dec_data),
    .dec_valid     (dec_valid),
    .target0       (target0),
    .target1       (target1),
    .target2       (target2),
    .read_distance (read_distance),
    .error_data    (error_data),
    .error_valid   (error_valid)
  );

  top_reference u_reference (
    .clk_core        (clk_core),
    .reset_n         (core_reset_n),
    .lane_data       (lane_data),
    .lane_valid      (lane_valid),
    .ref_select      (ref_select),
    .reference_data  (reference_data),
    .reference_valid (reference_valid)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  top_registers u_registers (
    .clk_core         (clk_core),
    .reset_n          (core_reset_n),
    .write_strobe     (top_write),
    .address          (top_address),
    .write_data       (reg_write_data),
    .read_data        (top_read_data),
    .load_refused_set (load_refused_set),
    .save_blocked_set (save_blocked_set),
    .refused_set      (refused_set),
    .loaded           (loaded),
    .sequencer_state  (sequencer_state),
    .zone             (zone),
    .sector_count     (sector_count),
    .ref_select       (ref_select),
    .target0          (target0),
    .target1          (target1),
    .target2          (target2),
    .dec_latency      (dec_latency),
    .read_distance    (read_distance),
    .acq_length       (acq_length),
    .sector_length    (sector_length)
  );

  top_sequencer u_sequencer (
    .clk_core          (clk_core),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .zone_load_command (zone_load_command),
    .sector_command    (sector_command),
    .command_argument  (command_argument),
    .sequencer_busy    (sequencer_busy),
    .ref_select        (ref_select),
    .acq_length        (acq_length),
    .sector_length     (sector_length),
    .load_refused_set  (load_refused_set),
    .save_blocked_set  (save_blocked_set),
    .refused_set       (refused_set),
    .loaded            (loaded),
    .sequencer_state   (sequencer_state),
    .zone              (zone),
    .sector_count      (sector_count),
    .round_valid       (round_valid),
    .table_read        (sequencer_read),
    .table_write       (sequencer_write),
    .table_address     (sequencer_address),
    .table_write_data  (sequencer_write_data),
    .table_read_data   (table_read_data),
    .query_zone        (query_zone),
    .row_written       (row_written),
    .loop_state        (loop_state),
    .recentre          (recentre),
    .recentre_shift    (recentre_shift),
    .zone_load         (zone_load),
    .zone_state_in     (zone_state_in),
    .zone_state_out    (zone_state_out),
    .status_fault      (status_fault)
  );

  top_table u_table (
    .clk_core             (clk_core),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .sequencer_read       (sequencer_read),
    .sequencer_write      (sequencer_write),
    .sequencer_address    (sequencer_address),
    .sequencer_write_data (sequencer_write_data),
    .read_data            (table_read_data),
    .query_zone           (query_zone),
    .row_written          (row_written),
    .link_request         (table_request),
    .link_write           (table_write),
    .link_word            (table_word),
    .link_address         (table_address),
    .link_grant           (table_grant),
    .link_written         (table_written),
    .staging_shift_in     (staging_shift_in),
    .staging_shift_out    (staging_shift_out),
    .staging_word         (staging_word),
    .staging_low          (staging_low)
  );

  top_command u_command (
    .clk_core          (clk_core),
    .reset_n           (link_core_reset_n),
    .command_entry     (command_read_entry),
    .command_empty     (command_empty),
    .command_pop       (command_pop),
    .reg_write         (reg_write),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .top_write         (top_write),
    .top_address       (top_address),
    .top_read_data     (top_read_data),
    .zone_load_command (zone_load_command),
    .sector_command    (sector_command),
    .command_argument  (command_argument),
    .sequencer_busy    (sequencer_busy),
    .table_request     (table_request),
    .table_write       (table_write),
    .table_word        (table_word),
    .table_address     (table_address),
    .table_grant       (table_grant),
    .table_written     (table_written),
    .staging_shift     (staging_shift_in),
    .staging_word      (staging_word),
    .response_start    (response_start),
    .response_table    (response_table),
    .response_header   (response_header),
    .response_word     (response_word),
    .response_busy     (response_busy)
  );

  top_response u_response (
    .clk_core        (clk_core),
    .reset_n         (link_core_reset_n),
    .response_start  (response_start),
    .response_table  (response_table),
    .response_header (response_header),
    .response_word   (response_word),
    .response_busy   (response_busy),
    .staging_low     (staging_low),
    .staging_shift   (staging_shift_out),
    .response_push   (response_push),
    .response_entry  (response_write_entry),
    .response_full   (response_full)
  );

  // ==========================================================================
  // Clock-domain crossing
  // ==========================================================================

  async_fifo #(
    .WIDTH (18)
  ) u_command_fifo (
    .write_clock   (clk_seq),
    .write_reset_n (link_seq_reset_n),
    .write_enable  (command_push),
    .write_data    (command_write_entry),
    .write_full    (command_full),
    .write_used    (command_used),
    .read_clock    (clk_core),
    .read_reset_n  (link_core_reset_n),
    .read_enable   (command_pop),
    .read_data     (command_read_entry),
    .read_empty    (command_empty)
  );

  async_fifo #(
    .WIDTH (18)
  ) u_response_fifo (
    .write_clock   (clk_core),
    .write_reset_n (link_core_reset_n),
    .write_enable  (response_push),
    .write_data    (response_write_entry),
    .write_full    (response_full),
    .write_used    (response_used),
    .read_clock    (clk_seq),
    .read_reset_n  (link_seq_reset_n),
    .read_enable   (response_pop),
    .read_data     (response_read_entry),
    .read_empty    (response_empty)
  );

  // ==========================================================================
  // Sequencer link
  // ==========================================================================

  link_parser u_parser (
    .clk_seq       (clk_seq),
    .reset_n       (link_seq_reset_n),
    .count_reset_n (seq_reset_n),
    .seq_in_data   (seq_in_data),
    .seq_in_first  (seq_in_first),
    .seq_in_valid  (seq_in_valid),
    .seq_in_ready  (seq_in_ready),
    .command_push  (command_push),
    .command_entry (command_write_entry),
    .command_used  (command_used)
  );

  link_responder u_responder (
    .clk_seq        (clk_seq),
    .reset_n        (link_seq_reset_n),
    .response_entry (response_read_entry),
    .response_empty (response_empty),
    .response_pop   (response_pop),
    .seq_out_data   (seq_out_data),
    .seq_out_first  (seq_out_first),
    .seq_out_valid  (seq_out_valid)
  );

endmodule
