// ============================================================================
// top_registers.sv
// Control and status registers of the top
// ============================================================================
module top_registers
  import eq_pkg::*;
(
  input  logic        clk_core,
  input  logic        reset_n,

  // Register access from the command decoder
  input  logic        write_strobe,
  input  logic [6:0]  address,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,

  // Sequencer status
  input  logic        load_refused_set,
  input  logic        save_blocked_set,
  input  logic        refused_set,
  input  logic        loaded,
  input  logic [2:0]  sequencer_state,
  input  logic [5:0]  zone,
  input  logic [15:0] sector_count,

  // Settings
  output logic [1:0]  ref_select,
  output logic [7:0]  target0,
  output logic [7:0]  target1,
  output logic [7:0]  target2,
  output logic [5:0]  dec_latency,
  output logic [5:0]  read_distance,
  output logic [15:0] acq_length,
  output logic [15:0] sector_length
);

  // Offsets from 0x80
  localparam logic [6:0] ADDRESS_CONTROL       = 7'h00;
  localparam logic [6:0] ADDRESS_TARGET0       = 7'h01;
  localparam logic [6:0] ADDRESS_TARGET1       = 7'h02;
  localparam logic [6:0] ADDRESS_TARGET2       = 7'h03;
  localparam logic [6:0] ADDRESS_DEC_LATENCY   = 7'h04;
  localparam logic [6:0] ADDRESS_ACQ_LENGTH    = 7'h05;
  localparam logic [6:0] ADDRESS_SECTOR_LENGTH = 7'h06;
  localparam logic [6:0] ADDRESS_STATUS        = 7'h07;
  localparam logic [6:0] ADDRESS_ZONE          = 7'h08;
  localparam logic [6:0] ADDRESS_SECTOR_COUNT  = 7'h09;

  logic [5:0] latency_limited;
  logic [2:0] sticky;
  logic [2:0] sticky_set;
  logic [2:0] sticky_clear;

  // ==========================================================================
  // Read-write registers
  // ==========================================================================

  // The eq delay line is read DEC_LATENCY + 1 entries behind its write, with
  // values above DEC_LATENCY_LIMIT taken as DEC_LATENCY_LIMIT. That distance is
  // stored when the latency is written, so that the line's read index does
  // not pass through the limit and the extra step every cycle.
  assign latency_limited = write_data[5:0] > 6'(DEC_LATENCY_LIMIT) ? 6'(DEC_LATENCY_LIMIT) : write_data[5:0];

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      ref_select    <= 2'd0;
      target0       <= 8'd0;
      target1       <= 8'd0;
      target2       <= 8'd0;
      dec_latency   <= 6'd0;
      read_distance <= 6'd1;
      acq_length    <= 16'd0;
      sector_length <= 16'd0;
    end else if (write_strobe) begin
      case (address)
        ADDRESS_CONTROL: begin
          ref_select <= write_data[1:0];
        end
        ADDRESS_TARGET0: begin
          target0 <= write_data[7:0];
        end
        ADDRESS_TARGET1: begin
          target1 <= write_data[7:0];
        end
        ADDRESS_TARGET2: begin
          target2 <= write_data[7:0];
        end
        ADDRESS_DEC_LATENCY: begin
          dec_latency   <= write_data[5:0];
          read_distance <= latency_limited + 6'd1;
        end
        ADDRESS_ACQ_LENGTH: begin
          acq_length <= write_data;
        end
        ADDRESS_SECTOR_LENGTH: begin
          sector_length <= write_data;
        end
        default: begin
          ref_select <= ref_select;
        end
      endcase
    end
  end

  // ==========================================================================
  // Sticky status bits
  // ==========================================================================

  // A new event in the cycle of a clearing write stays set
  assign sticky_set   = {refused_set, save_blocked_set, load_refused_set};
  assign sticky_clear = write_strobe && address == ADDRESS_STATUS ? write_data[2:0] : 3'd0;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      sticky <= 3'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    case (address)
      ADDRESS_CONTROL: begin
        read_data = {14'd0, ref_select};
      end
      ADDRESS_TARGET0: begin
        read_data = {8'd0, target0};
      end
      ADDRESS_TARGET1: begin
        read_data = {8'd0, target1};
      end
      ADDRESS_TARGET2: begin
        read_data = {8'd0, target2};
      end
      ADDRESS_DEC_LATENCY: begin
        read_data = {10'd0, dec_latency};
      end
      ADDRESS_ACQ_LENGTH: begin
        read_data = acq_length;
      end
      ADDRESS_SECTOR_LENGTH: begin
        read_data = sector_length;
      end
      ADDRESS_STATUS: begin
        read_data = {9'd0, sequencer_state, loaded, sticky};
      end
      ADDRESS_ZONE: begin
        read_data = {10'd0, zone};
      end
      ADDRESS_SECTOR_COUNT: begin
        read_data = sector_count;
      end
      default: begin
        read_data = 16'd0;
      end
    endcase
  end

endmodule
