// Sokoto-TMU shared sizes, field positions and codes
package tmu_pkg;

  // sizing
  localparam int WAYS = 5;
  localparam int WAY_BITS = 3;
  localparam int SETS = 256;
  localparam int SET_BITS = 8;
  localparam int BANKS = 4;
  localparam int BANK_BITS = 2;

  // field widths
  localparam int KEY_BITS = 64;
  localparam int CTX_BITS = 16;
  localparam int SRC_BITS = 16;
  localparam int TAG_BITS = 32;
  localparam int HANDLE_BITS = 22;
  localparam int MSG_BITS = 22;
  localparam int SEQ_BITS = 24;
  localparam int GEN_BITS = 8;
  localparam int SEED_BITS = 10;
  localparam int RESYNC_NUMBER_BITS = 4;

  // bank SRAM word: key, sequence, handle, SEC-DED check bits
  localparam int ENTRY_DATA_BITS = KEY_BITS + SEQ_BITS + HANDLE_BITS;
  localparam int ENTRY_CHECK_BITS = 8;
  localparam int ENTRY_CODE_BITS = ENTRY_DATA_BITS + ENTRY_CHECK_BITS;
  localparam int ENTRY_KEY_LSB = 0;
  localparam int ENTRY_SEQ_LSB = 64;
  localparam int ENTRY_HANDLE_LSB = 88;
  localparam int ENTRY_CHECK_LSB = 110;

  // handle SRAM word: handle, SEC-DED check bits
  localparam int HWORD_CHECK_BITS = 6;
  localparam int HWORD_BITS = HANDLE_BITS + HWORD_CHECK_BITS;
  localparam int SLOT_BITS = 6;

  // wildcard list and buffers
  localparam int LIST_ENTRIES = 16;
  localparam int REMOVAL_ENTRIES = 16;
  localparam int HISTORY_ENTRIES = 32;
  localparam int RESULT_FIFO_DEPTH = 16;
  localparam int RESULT_BUFFER_DEPTH = 6;
  localparam int RECORD_QUEUE_DEPTH = 32;
  localparam int RECORD_FIFO_DEPTH = 16;
  localparam int WBUF_DEPTH = 9;
  localparam int ACK_CREDITS = 127;
  localparam int DRAIN_CYCLES = 16;

  // key layout
  localparam int KEY_TAG_LSB = 0;
  localparam int KEY_SRC_LSB = 32;
  localparam int KEY_CTX_LSB = 48;

  // post descriptor opcodes
  localparam logic [1:0] OPC_CONFIG = 2'd0;
  localparam logic [1:0] OPC_POST = 2'd1;
  localparam logic [1:0] OPC_POST_ANY = 2'd2;
  localparam logic [1:0] OPC_INVALID = 2'd3;

  // post descriptor fields (MSB positions)
  localparam int PST_OPC_MSB = 127;
  localparam int PST_GEN_MSB = 125;
  localparam int PST_CTX_MSB = 117;
  localparam int PST_SRC_MSB = 101;
  localparam int PST_TAG_MSB = 85;
  localparam int PST_HANDLE_MSB = 53;
  localparam int PST_MASK_MSB = 31;

  // configuration descriptor fields (bit positions)
  localparam int CFG_ACK = 117;
  localparam int CFG_RESUME = 116;
  localparam int CFG_FLUSH = 115;
  localparam int CFG_SET_ENABLE = 114;
  localparam int CFG_ENABLE = 113;
  localparam int CFG_SET_SEED = 112;
  localparam int CFG_SEED_MSB = 111;
  localparam int CFG_INJECT = 101;
  localparam int CFG_INJ_TARGET_MSB = 100;
  localparam int CFG_INJ_EN0 = 97;
  localparam int CFG_INJ_BIT0_MSB = 96;
  localparam int CFG_INJ_EN1 = 89;
  localparam int CFG_INJ_BIT1_MSB = 88;
  localparam int CFG_SEQ_PRESET = 81;
  localparam int CFG_SEQ_MSB = 80;
  localparam int CFG_RESYNC_NUMBER_MSB = 56;
  localparam int CFG_FENCE = 52;
  localparam logic [2:0] INJ_TARGET_HANDLE = 3'd4;

  // lookup header fields (MSB positions)
  localparam int LKP_CTX_MSB = 127;
  localparam int LKP_SRC_MSB = 111;
  localparam int LKP_TAG_MSB = 95;
  localparam int LKP_MSG_MSB = 63;

  // result word
  localparam int RES_MSG_MSB = 63;
  localparam int RES_HANDLE_MSB = 41;
  localparam int RES_HIT = 19;
  localparam int RES_WILD = 18;
  localparam int RES_CORR = 17;
  localparam int RES_FATAL = 16;
  localparam int RES_SEQ_MSB = 15;

  // host record
  localparam logic [1:0] REC_MISS = 2'd0;
  localparam logic [1:0] REC_REJECT = 2'd1;
  localparam logic [1:0] REC_RESYNC = 2'd2;
  localparam logic [1:0] REC_FENCE = 2'd3;
  localparam int REC_KIND_MSB = 95;
  localparam int REC_GEN_MSB = 93;
  localparam int REC_KEY_MSB = 85;
  localparam int REC_MSG_MSB = 21;
  localparam int REC_HANDLE_MSB = 85;
  localparam int REC_REASON_MSB = 63;
  localparam int REC_SEQ_MSB = 59;
  localparam int REC_OPC_MSB = 35;
  localparam int REC_CAUSE_MSB = 85;
  localparam int REC_RESYNC_NUMBER_MSB = 83;

  // reject reasons
  localparam logic [3:0] RSN_STALE = 4'd0;
  localparam logic [3:0] RSN_WINDOW = 4'd1;
  localparam logic [3:0] RSN_LIST_FULL = 4'd2;
  // reserved: posts before the resume are dropped without a record
  localparam logic [3:0] RSN_NOT_RESUMED = 4'd3;
  localparam logic [3:0] RSN_OPCODE = 4'd4;

  // resync causes
  localparam logic [1:0] CAUSE_CORE_RESET = 2'd1;
  localparam logic [1:0] CAUSE_HOST_RESET = 2'd2;

  // operation kinds on the partition buses
  localparam logic [1:0] BOP_LOOKUP = 2'd0;
  localparam logic [1:0] BOP_POST = 2'd1;
  localparam logic [1:0] BOP_CONFIG = 2'd2;
  localparam logic [1:0] POP_EXACT = 2'd0;
  localparam logic [1:0] POP_WILD = 2'd1;
  localparam logic [1:0] POP_CONFIG = 2'd2;
  localparam logic [1:0] POP_INVALID = 2'd3;

endpackage
