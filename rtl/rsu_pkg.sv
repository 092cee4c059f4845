// Chebec-RSU shared definitions

package rsu_pkg;

  // Slots and banks
  localparam int SLOTS = 256;
  localparam int BANKS = 4;
  localparam int ROWS = 64;
  localparam int SLOT_W = 8;
  localparam int ROW_W = 6;
  localparam int WORD_W = 256;
  localparam int LINE_W = 512;
  localparam int ENTRY_W = 32;
  localparam int RING_SIZE = 8;

  // Ring and depth counters
  localparam int HEAD_W = 3;
  localparam int COUNT_W = 4;
  localparam int SPILL_W = 8;
  localparam int DEPTH_W = 9;
  localparam int SPILL_MAX = 255;

  // Memory addressing: 40-bit byte addresses
  localparam int ADDR_W = 40;
  localparam int LINE_ADDR_W = ADDR_W - 6;
  localparam int WORD_ADDR_W = ADDR_W - 2;
  localparam int STRB_W = LINE_W / 8;
  localparam int TAG_W = 5;

  // Fetch epochs
  localparam int EPOCH_W = 2;

  // Scan chains: the last one is the APB clock domain's
  localparam int SCAN_CHAINS = 24;

  // Push/pop port operations
  localparam logic [1:0] STK_PUSH = 2'd0;
  localparam logic [1:0] STK_POP = 2'd1;
  localparam logic [1:0] STK_CLEAR = 2'd2;

  // Push/pop response status
  localparam logic [1:0] STK_OK = 2'd0;
  localparam logic [1:0] STK_EVICT = 2'd1;
  localparam logic [1:0] STK_EMPTY = 2'd2;
  localparam logic [1:0] STK_ERROR = 2'd3;

  // State word fields (bit positions within the 256-bit state word)
  localparam int SW_NODE_LSB = 0;
  localparam int SW_INST_INDEX_LSB = 32;
  localparam int SW_BLAS_ROOT_LSB = 64;
  localparam int SW_ENTRY_DEPTH_LSB = 96;
  localparam int SW_SPILL_LSB = 105;
  localparam int SW_HEAD_LSB = 113;
  localparam int SW_COUNT_LSB = 116;
  localparam int SW_FLAGS_LSB = 120;
  localparam int SW_HIT_T_LSB = 128;
  localparam int SW_HIT_PRIM_LSB = 160;
  localparam int SW_HIT_INST_LSB = 192;
  localparam int SW_BARY_U_LSB = 224;
  localparam int SW_BARY_V_LSB = 240;

  // APB register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_DROPS = 12'h008;
  localparam logic [11:0] REG_SAVES = 12'h00C;
  localparam logic [11:0] REG_RESTORES = 12'h010;
  localparam logic [31:0] RSU_ID = 32'h5253_5501;

endpackage
