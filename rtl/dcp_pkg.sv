// Field widths, codes and sizes shared by every Campion-DCP unit.
package dcp_pkg;

  // ADDRESSES
  localparam int LINE_W = 38;          // PA[43:6]
  localparam int CH_LINE_W = 36;       // PA[43:12] and PA[9:6]
  localparam int SET_W = 8;            // PA[19:12]
  localparam int TAG_W = 24;           // PA[43:20]
  localparam int REGION_LINES = 16;

  // IDENTIFIERS
  localparam int SRC_W = 8;
  localparam int TXN_W = 12;
  localparam int CTX_W = 35;
  localparam int RTAG_W = 5;
  localparam int RTAGS = 32;
  localparam int SNOOP_ID_W = 7;
  localparam int SNOOP_IDS = 128;
  localparam int CT_INDEX_W = 5;

  // PORT WORDS
  localparam int REQ_W = 96;
  localparam int CPL_W = 80;
  localparam int SLICE_CPL_W = 78;
  localparam int RD_W = 42;
  localparam int DW_W = 38;
  localparam int DIR_W = 43;
  localparam int SNP_W = 46;
  localparam int RSP_W = 9;
  localparam int RECORD_W = 109;
  localparam int SLICE_RSP_W = 118;

  // REQUEST FIELDS
  localparam int REQ_OPCODE_LSB = 93;
  localparam int REQ_LINE_LSB = 55;
  localparam int REQ_SRC_LSB = 47;
  localparam int REQ_TXN_LSB = 35;
  localparam int REQ_CTX_LSB = 0;

  // OPCODES
  localparam logic [2:0] OP_RD_SHARED = 3'd0;
  localparam logic [2:0] OP_RD_OWN = 3'd1;
  localparam logic [2:0] OP_RMT_RD_SHARED = 3'd2;
  localparam logic [2:0] OP_RMT_RD_OWN = 3'd3;
  localparam logic [2:0] OP_RMT_WRITEBACK = 3'd4;

  // DIRECTORY STATES
  localparam logic [1:0] STATE_I = 2'd0;
  localparam logic [1:0] STATE_S = 2'd1;
  localparam logic [1:0] STATE_A = 2'd2;
  localparam logic [1:0] STATE_UNKNOWN = 2'd3;

  // OUTCOMES
  localparam logic [1:0] OUT_RELEASED = 2'd0;
  localparam logic [1:0] OUT_SNOOP_DATA = 2'd1;
  localparam logic [1:0] OUT_NO_DATA = 2'd2;
  localparam logic [1:0] OUT_REJECTED = 2'd3;

  // SNOOP RESULTS
  localparam logic [1:0] RSP_NO_COPY = 2'd0;
  localparam logic [1:0] RSP_CLEAN_KEPT = 2'd1;
  localparam logic [1:0] RSP_FORWARDED = 2'd2;
  localparam logic [1:0] RSP_FORWARDED_KEPT = 2'd3;

  // CREDITS AND DEPTHS
  localparam int SLICE_REQ_CREDITS = 5;
  localparam int SLICE_RSP_CREDITS = 4;
  localparam int LINK_SNP_CREDITS = 16;
  localparam int LINK_RSP_CREDITS = 8;
  localparam int WBQ_ENTRIES = 16;
  localparam int SETS = 256;
  localparam int WAYS = 4;

  // DIRECTORY ENTRY
  localparam int ENTRY_W = 57;         // valid, tag, sixteen line states
  localparam int ENTRY_VALID_BIT = 56;
  localparam int ENTRY_TAG_LSB = 32;
  localparam int CODE_W = 64;          // entry with (64,57) SEC-DED

  // SNOOP RECORD AND RESPONSE FIELDS
  localparam int IDS_W = SRC_W + TXN_W + CTX_W;
  localparam int RECORD_OPCODE_LSB = 106;
  localparam int RECORD_LINE_LSB = 68;
  localparam int RECORD_RTAG_LSB = 63;
  localparam int RECORD_CT_INDEX_LSB = 58;
  localparam int RECORD_GEN_BIT = 57;
  localparam int RECORD_REPLAY_BIT = 56;
  localparam int RECORD_TYPE_BIT = 55;
  localparam int RSP_SNOOP_ID_LSB = 109;
  localparam int RSP_RESULT_LSB = 116;

  // SLICE OPERATIONS
  localparam logic [2:0] KIND_REQUEST = 3'd0;
  localparam logic [2:0] KIND_RESPONSE = 3'd1;
  localparam logic [2:0] KIND_RETURN = 3'd2;
  localparam logic [2:0] KIND_REPLAY = 3'd3;
  localparam logic [2:0] KIND_REISSUE = 3'd4;
  localparam int NEED_RD = 0;          // bits of an operation's reserved slots
  localparam int NEED_SNP = 1;
  localparam int NEED_CPL = 2;
  localparam int NEED_WBQ = 3;

endpackage
