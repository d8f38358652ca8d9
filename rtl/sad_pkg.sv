// ==========================================================================
// sad_pkg.sv
// Sizes, flit fields and configuration map
// ==========================================================================

package sad_pkg;

  // Sizing
  localparam int NUM_RULES      = 18;
  localparam int RULE_IDX_W     = $clog2(NUM_RULES);

  // Link widths
  localparam int REQ_W          = 128;
  localparam int RSP_W          = 64;
  localparam int LINE_W         = 46;
  localparam int ID_W           = 8;
  localparam int TAG_W          = 5;
  localparam int CFG_ADDR_W     = 12;
  localparam int CFG_DATA_W     = 64;
  localparam int CODE_W         = 10;
  localparam int TRIM_W         = 8;
  localparam int SLICE_SCAN     = 4;
  localparam int CLUSTER_SCAN   = 18;

  // Queue sizes (entries) and credit counter width
  localparam int INGRESS_DEPTH  = 8;
  localparam int EGRESS_DEPTH   = 8;
  localparam int RSP_IN_DEPTH   = 8;
  localparam int ERR_DEPTH      = 8;
  localparam int STATION_DEPTH  = 4;
  localparam int TRACKER_DEPTH  = 32;
  localparam int CREDIT_W       = 4;
  localparam int CREDIT_WAIT    = 16;

  // Request flit fields
  localparam int RQ_LINE_LSB    = 0;
  localparam int RQ_LINE_MSB    = 45;
  localparam int RQ_ID_LSB      = 46;
  localparam int RQ_ID_MSB      = 53;
  localparam int RQ_ORDERED     = 54;
  localparam int RQ_WRITE       = 55;
  localparam int RQ_ATTR_LSB    = 56;
  localparam int RQ_ATTR_MSB    = 63;
  localparam int RQ_TAG_LSB     = 64;
  localparam int RQ_TAG_MSB     = 68;
  localparam int RQ_SOCKET_LSB  = 69;
  localparam int RQ_SOCKET_MSB  = 71;
  localparam int RQ_CLUSTER_LSB = 72;
  localparam int RQ_CLUSTER_MSB = 73;
  localparam int RQ_CHANNEL_LSB = 74;
  localparam int RQ_CHANNEL_MSB = 77;
  localparam int RQ_RS          = 78;
  localparam int RQ_TELEM       = 79;
  localparam int RQ_SLICE_LSB   = 80;
  localparam int RQ_SLICE_MSB   = 81;
  localparam int RQ_PAYLOAD_LSB = 82;
  localparam int RQ_PAYLOAD_MSB = 127;

  // Response flit fields
  localparam int RS_OPC_LSB     = 0;
  localparam int RS_OPC_MSB     = 1;
  localparam int RS_ORDERED     = 2;
  localparam int RS_TAG_LSB     = 3;
  localparam int RS_TAG_MSB     = 7;
  localparam int RS_ID_LSB      = 8;
  localparam int RS_ID_MSB      = 15;
  localparam int RS_SLICE_LSB   = 16;
  localparam int RS_SLICE_MSB   = 17;
  localparam int RS_PAYLOAD_LSB = 18;
  localparam int RS_PAYLOAD_MSB = 63;
  localparam int PARK_W         = RS_PAYLOAD_MSB - RS_PAYLOAD_LSB + 1;

  // Response opcodes
  localparam logic [1:0] OPC_RSP = 2'd0;
  localparam logic [1:0] OPC_ERR = 2'd1;
  localparam logic [1:0] OPC_CFG = 2'd2;

  // Configuration header fields
  localparam int CH_COMMIT      = 2;
  localparam int CH_ADDR_LSB    = 4;
  localparam int CH_ADDR_MSB    = 15;

  // Configuration address map
  localparam logic [11:0] CFG_RULE_BASE   = 12'h000;
  localparam logic [11:0] CFG_TARGET_BASE = 12'h100;
  localparam logic [11:0] CFG_IDENTITY    = 12'h200;
  localparam logic [11:0] CFG_PERIOD      = 12'h300;
  localparam logic [11:0] CFG_TIMEOUT     = 12'h301;
  localparam logic [11:0] CFG_TRIP        = 12'h302;
  localparam logic [11:0] CFG_TRIM        = 12'h303;
  localparam logic [11:0] CFG_CONTROL     = 12'h304;

  // Readout reset values
  localparam logic [17:0] PERIOD_RESET    = 18'd137500;
  localparam logic [15:0] TIMEOUT_RESET   = 16'd2750;
  localparam logic [9:0]  TRIP_RESET      = 10'd1023;
  localparam logic [7:0]  TRIM_RESET      = 8'h80;

  // Rule fields
  localparam int RANGE_W        = 26;
  localparam int GRANULE_W      = 3;
  localparam int WAYS_W         = 3;
  localparam int LIST_W         = 6;

endpackage
