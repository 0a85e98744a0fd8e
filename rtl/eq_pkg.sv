// ============================================================================
// eq_pkg.sv
// Sizes and codes shared by every level
// ============================================================================
package eq_pkg;

  // FIR branch size
  localparam int FIR_TAPS        = 6;
  localparam int MAIN_TAP        = (FIR_TAPS - 1) / 2;

  // Sample widths
  localparam int ADC_WIDTH       = 8;
  localparam int INTERP_WIDTH    = 16;
  localparam int SLOPE_WIDTH     = 16;
  localparam int LANE_WIDTH      = 10;
  localparam int BRANCH_WIDTH    = 16;
  localparam int EQ_WIDTH        = 10;
  localparam int ERROR_WIDTH     = 10;

  // Loop state codes
  localparam logic [1:0] LOOP_HOLD    = 2'd0;
  localparam logic [1:0] LOOP_ACQUIRE = 2'd1;
  localparam logic [1:0] LOOP_TRACK   = 2'd2;

  // Link destination of this block
  localparam logic [3:0] LINK_ID      = 4'h5;

  // Link packet codes
  localparam logic [3:0]  OPCODE_REG_WRITE   = 4'h1;
  localparam logic [3:0]  OPCODE_REG_READ    = 4'h2;
  localparam logic [3:0]  OPCODE_TABLE_WRITE = 4'h3;
  localparam logic [3:0]  OPCODE_TABLE_READ  = 4'h4;
  localparam logic [3:0]  OPCODE_ZONE_LOAD   = 4'h5;
  localparam logic [3:0]  OPCODE_SECTOR      = 4'h6;
  localparam logic [3:0]  OPCODE_LINK_STATUS = 4'h7;
  localparam logic [15:0] LINK_CRC_POLYNOMIAL = 16'h1021;
  localparam logic [15:0] LINK_CRC_INITIAL    = 16'hFFFF;

  // Command entry kinds, bits [17:16] of a command FIFO entry
  localparam logic [1:0] ENTRY_PAYLOAD  = 2'd0;
  localparam logic [1:0] ENTRY_HEADER   = 2'd1;
  localparam logic [1:0] ENTRY_END_PASS = 2'd2;
  localparam logic [1:0] ENTRY_END_FAIL = 2'd3;

  // Zone record fields
  localparam int RECORD_WIDTH    = 128;
  localparam int RECORD_BITS     = 58 + 10*FIR_TAPS;
  localparam int DELAY_LSB       = 20;
  localparam int DELAY_WIDTH     = 9;

  // Detector latency and the eq delay line. The limit is named apart from
  // the testbench's DEC_LATENCY_MAX, because the bench imports this package
  // and its own with wildcards, and a name that both give is ambiguous there.
  localparam int DEC_LATENCY_LIMIT = 49;
  localparam int EQ_LINE_DEPTH     = DEC_LATENCY_LIMIT + 2;

endpackage
