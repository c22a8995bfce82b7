// Longitude-LL shared definitions

package ll_pkg;

  // flit geometry
  localparam int BEAT_BITS = 256;
  localparam int BEATS_PER_FLIT = 8;
  localparam int LANES = 4;
  localparam int LANE_BITS = 64;

  // flit types
  localparam logic [1:0] TYPE_IDLE = 2'd0;
  localparam logic [1:0] TYPE_PAYLOAD = 2'd1;
  localparam logic [1:0] TYPE_INIT = 2'd2;
  localparam logic [1:0] TYPE_NULL = 2'd3;

  // header fields, bit positions in beat 0
  localparam int HDR_TYPE_LSB = 0;
  localparam int HDR_INIT_DONE = 2;
  localparam int HDR_NAK_LSB = 4;
  localparam int HDR_SEQ_LSB = 8;
  localparam int HDR_ACK_LSB = 18;
  localparam int HDR_VC_LSB = 28;
  localparam int HDR_FREED_LSB = 32;
  localparam int HDR_DPID_LSB = 64;
  localparam int HDR_SPID_LSB = 76;
  localparam int HDR_MCLASS_LSB = 88;
  localparam int HDR_CFG_ADDR_LSB = 96;
  localparam int HDR_CFG_DATA_LSB = 128;

  // field widths
  localparam int SEQ_BITS = 10;
  localparam int NAK_BITS = 4;
  localparam int FREED_BITS = 8;
  localparam int PORT_ID_BITS = 12;

  // protected byte ranges
  localparam int CRC_FIRST_BYTE = 242;
  localparam int FEC_FIRST_BYTE = 250;

  // credits offered to the partner
  localparam int RESERVED_CREDITS_PER_VC = 1;
  localparam int SHARED_CREDITS = 11;
  localparam int INGRESS_SLOTS = 16;

  // replay store
  localparam int REPLAY_SLOTS = 32;

  // configuration registers
  localparam logic [15:0] CFG_VC_REMAP = 16'h1000;
  localparam logic [15:0] CFG_REPLAY_TIMEOUT = 16'h1001;
  localparam logic [31:0] VC_REMAP_RESET = 32'hE4E4_E4E4;
  localparam logic [15:0] REPLAY_TIMEOUT_RESET = 16'd1024;

  // SKP ordered set symbols
  localparam logic [7:0] SKP_SYMBOL = 8'hAA;
  localparam logic [7:0] SKP_END_SYMBOL = 8'hE1;
  localparam int SKP_FLIT_INTERVAL = 32;

endpackage
