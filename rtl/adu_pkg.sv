// ----------------------------------------------------------------------
// adu_pkg.sv   Shared widths, word fields and codes
// ----------------------------------------------------------------------

package adu_pkg;

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int PORTS          = 4;
  localparam int CHANNELS       = 8;
  localparam int LINKS          = 16;
  localparam int BANKS          = 16;
  localparam int QUEUE_DEPTH    = 8;
  localparam int WINDOW_DEPTH   = 1;
  localparam int PASS_LIMIT     = 4;
  localparam int BATCH_IDLE     = 8;
  localparam int IN_FIFO_DEPTH  = 8;
  localparam int REQ_IDS        = 16;
  localparam int LINK_CREDITS   = 31;
  localparam int CHAN_SCAN      = 48;
  localparam int TOP_CTL_SCAN   = 20;
  localparam int TOP_FAB_SCAN   = 1;

  // ----------------------------------------------------------------------
  // Word widths
  // ----------------------------------------------------------------------

  localparam int REQ_W          = 128;
  localparam int ELEM_W         = 83;
  localparam int ENTRY_W        = 64;
  localparam int CMD_W          = 72;
  localparam int TABLE_W        = 64;
  localparam int BURST_W        = 40;

  // ----------------------------------------------------------------------
  // Request word fields
  // ----------------------------------------------------------------------

  localparam int REQ_ADDR_LSB   = 0;
  localparam int REQ_ADDR_W     = 48;
  localparam int REQ_REGION_LSB = 48;
  localparam int REQ_TENSOR_LSB = 56;
  localparam int REQ_OPCODE_LSB = 64;
  localparam int REQ_ALLCH_BIT  = 68;
  localparam int REQ_COUNT_LSB  = 72;
  localparam int REQ_COUNT_W    = 12;
  localparam int REQ_STRIDE_LSB = 84;
  localparam int REQ_STRIDE_W   = 28;
  localparam int REQ_TAG_LSB    = 112;

  // ----------------------------------------------------------------------
  // Element word fields
  // ----------------------------------------------------------------------

  localparam int EL_BURST_LSB   = 0;
  localparam int EL_REGION_LSB  = 40;
  localparam int EL_TENSOR_LSB  = 48;
  localparam int EL_OPCODE_LSB  = 56;
  localparam int EL_ALLCH_BIT   = 60;
  localparam int EL_TAG_LSB     = 61;
  localparam int EL_PORT_LSB    = 77;
  localparam int EL_REQID_LSB   = 79;

  // ----------------------------------------------------------------------
  // Layout table entry fields
  // ----------------------------------------------------------------------

  localparam int TB_ROW_BASE_LSB  = 0;
  localparam int TB_BANK_BASE_LSB = 16;
  localparam int TB_BANK_MASK_LSB = 20;
  localparam int TB_ROW_SHIFT_LSB = 24;
  localparam int TB_PC_SPLIT_BIT  = 26;
  localparam int TB_PC_FIXED_BIT  = 27;
  localparam int TB_GROUP_LSB     = 32;

  // ----------------------------------------------------------------------
  // Queue entry fields
  // ----------------------------------------------------------------------

  localparam int EN_OPCODE_LSB  = 0;
  localparam int EN_ROW_LSB     = 4;
  localparam int EN_COLUMN_LSB  = 20;
  localparam int EN_TAG_LSB     = 26;
  localparam int EN_TENSOR_LSB  = 42;
  localparam int EN_GROUP_LSB   = 50;
  localparam int EN_PORT_LSB    = 58;
  localparam int EN_REQID_LSB   = 60;

  // ----------------------------------------------------------------------
  // Command word fields and codes
  // ----------------------------------------------------------------------

  localparam int CMD_KIND_LSB   = 0;
  localparam int CMD_BANK_LSB   = 2;
  localparam int CMD_MODE_LSB   = 6;
  localparam int CMD_ENTRY_LSB  = 8;

  localparam logic [1:0] KIND_SINGLE  = 2'd0;
  localparam logic [1:0] KIND_COMPUTE = 2'd1;
  localparam logic [1:0] KIND_SWITCH  = 2'd2;
  localparam logic [1:0] KIND_ALLCH   = 2'd3;

  localparam logic [1:0] MODE_SB      = 2'd0;
  localparam logic [1:0] MODE_AB      = 2'd1;
  localparam logic [1:0] MODE_ABPIM   = 2'd2;

  // ----------------------------------------------------------------------
  // Register map
  // ----------------------------------------------------------------------

  localparam logic [31:0] ADU_ID_VALUE       = 32'h4144_5503;
  localparam logic [4:0]  CHAN_SHIFT_RESET   = 5'd8;

endpackage
