// Caracara-SLC shared definitions

package slc_pkg;

  // Sizes
  localparam int TRANSACTION_ENTRIES = 12;
  localparam int SPILL_TRACKERS = 8;
  localparam int SPILL_SLOT_BASE = 56;
  localparam int LOOKUP_CREDITS = 12;
  localparam int WRITEBACK_CREDITS = 16;
  localparam int MEMORY_CREDITS = 4;
  localparam int SNOOP_CREDITS = 4;
  localparam int BANK_LATENCY = 4;
  localparam int AGENTS = 16;
  localparam int SCAN_CHAINS_BANK = 4;
  localparam int SCAN_CHAINS_TOP = 19;

  // Address fields
  localparam int ADDR_BITS = 40;
  localparam int LINE_BITS = 34;
  localparam int LOCAL_LINE_BITS = 32;
  localparam int CACHE_SET_BITS = 7;
  localparam int CACHE_TAG_BITS = 25;
  localparam int DIR_SET_BITS = 8;
  localparam int DIR_TAG_BITS = 24;
  localparam int PARTIAL_TAG_BITS = 14;

  // Upstream request opcodes
  localparam logic [2:0] OP_RD_SHARED = 3'd0;
  localparam logic [2:0] OP_RD_UNIQUE = 3'd1;
  localparam logic [2:0] OP_WR_BACK = 3'd2;
  localparam logic [2:0] OP_EVICT = 3'd3;
  localparam logic [2:0] OP_SNP_ACK = 3'd4;

  // Upstream request payload fields
  localparam int REQ_OP_LSB = 0;
  localparam int REQ_SRC_LSB = 3;
  localparam int REQ_ID_LSB = 7;
  localparam int REQ_LINE_LSB = 15;
  localparam int REQ_SNOOP_ID_LSB = 49;
  localparam int REQ_ACK_DATA_BIT = 57;
  localparam int REQ_ACK_WB_PENDING_BIT = 58;

  // Upstream response codes
  localparam logic [1:0] RSP_DATA = 2'd0;
  localparam logic [1:0] RSP_DONE = 2'd1;
  localparam logic [1:0] RSP_RETRY = 2'd2;
  localparam logic [1:0] RSP_ERROR = 2'd3;

  // Snoop payload fields
  localparam int SNP_LINE_LSB = 0;
  localparam int SNP_TARGETS_LSB = 34;
  localparam int SNP_ID_LSB = 50;

  // Lane command opcodes
  localparam logic [3:0] CMD_RD_SHARED = 4'd0;
  localparam logic [3:0] CMD_RD_UNIQUE = 4'd1;
  localparam logic [3:0] CMD_WR_BACK = 4'd2;
  localparam logic [3:0] CMD_EVICT = 4'd3;
  localparam logic [3:0] CMD_SNP_ACK = 4'd4;
  localparam logic [3:0] CMD_RETURN = 4'd8;
  localparam logic [3:0] CMD_VICTIM = 4'd9;

  // Lane command fields
  localparam int CMD_OP_LSB = 0;
  localparam int CMD_PORT_BIT = 4;
  localparam int CMD_SRC_LSB = 5;
  localparam int CMD_ID_LSB = 9;
  localparam int CMD_LINE_LSB = 17;
  localparam int CMD_SLOT_LSB = 49;
  localparam int CMD_ACK_DATA_BIT = 55;
  localparam int CMD_ACK_WB_PENDING_BIT = 56;

  // Lane response kinds
  localparam logic [2:0] LANE_DATA = 3'd0;
  localparam logic [2:0] LANE_DONE = 3'd1;
  localparam logic [2:0] LANE_RETRY = 3'd2;
  localparam logic [2:0] LANE_ERROR = 3'd3;
  localparam logic [2:0] LANE_VICTIM = 3'd4;

  // Bank event bits
  localparam int EVENT_BITS = 9;
  localparam int EVENT_LOOKUP = 0;
  localparam int EVENT_HIT = 1;
  localparam int EVENT_MISS = 2;
  localparam int EVENT_RETRY = 3;
  localparam int EVENT_BACK_INVALIDATE = 4;
  localparam int EVENT_SPILL = 5;
  localparam int EVENT_REFETCH = 6;
  localparam int EVENT_ECC_CORRECTED = 7;
  localparam int EVENT_ECC_UNCORRECTABLE = 8;

  // Directory record fields
  localparam int RECORD_BITS = 64;
  localparam int RECORD_DATA_BITS = 57;
  localparam int RECORD_TAG_LSB = 0;
  localparam int RECORD_PRESENCE_LSB = 24;
  localparam int RECORD_STATE_LSB = 40;
  localparam int RECORD_SUMMARY_VALID_BIT = 42;
  localparam int RECORD_SUMMARY_TAG_LSB = 43;
  localparam int RECORD_CHECK_LSB = 57;
  localparam logic [1:0] STATE_INVALID = 2'd0;
  localparam logic [1:0] STATE_SHARED = 2'd1;
  localparam logic [1:0] STATE_UNIQUE = 2'd2;

endpackage
