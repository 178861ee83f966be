package msc_pkg;

  // sizes
  localparam int W          = 32;
  localparam int LINE_BITS  = 512;
  localparam int BURST_BITS = 576;
  localparam int BEAT_BITS  = 288;
  localparam int ADDR_BITS  = 40;
  localparam int ID_BITS    = 8;
  localparam int SET_BITS   = 23;
  localparam int TAG_BITS   = 10;
  localparam int LNUM_BITS  = 33;
  localparam int HASH_BITS  = 17;
  localparam int SLICE_MACROS = 18;
  localparam int ALL_MACROS   = 76;

  // edges from the slice input register to a command at its pins, idle queue
  localparam int SLICE_CMD_EDGES = 2;

  // request opcodes
  localparam logic [2:0] OP_LOOKUP    = 3'd0;
  localparam logic [2:0] OP_INSTALL   = 3'd1;
  localparam logic [2:0] OP_WRITEBACK = 3'd2;
  localparam logic [2:0] OP_CFG_WR    = 3'd4;
  localparam logic [2:0] OP_CFG_RD    = 3'd5;

  // response opcodes
  localparam logic [2:0] RSP_HIT    = 3'd0;
  localparam logic [2:0] RSP_MISS   = 3'd1;
  localparam logic [2:0] RSP_VICTIM = 3'd2;
  localparam logic [2:0] RSP_DONE   = 3'd3;
  localparam logic [2:0] RSP_ERROR  = 3'd7;

  // slot formats
  localparam logic [1:0] FMT_INVALID = 2'b00;
  localparam logic [1:0] FMT_RAW     = 2'b01;
  localparam logic [1:0] FMT_PAIR    = 2'b10;

  // encodings
  localparam logic [3:0] ENC_ZERO = 4'd0;
  localparam logic [3:0] ENC_REP8 = 4'd1;
  localparam logic [3:0] ENC_B8D1 = 4'd2;
  localparam logic [3:0] ENC_B4D1 = 4'd3;
  localparam logic [3:0] ENC_B8D2 = 4'd4;
  localparam logic [3:0] ENC_FPC  = 4'd8;
  localparam logic [3:0] ENC_RAW  = 4'd15;

  // configuration register addresses
  localparam logic [11:0] CFG_ID            = 12'h000;
  localparam logic [11:0] CFG_STATUS        = 12'h001;
  localparam logic [11:0] CFG_INSTANCE      = 12'h002;
  localparam logic [11:0] CFG_SWEEP         = 12'h003;
  localparam logic [11:0] CFG_BIST_START    = 12'h004;
  localparam logic [11:0] CFG_BIST_DONE     = 12'h005;
  localparam logic [11:0] CFG_BIST_FAIL     = 12'h006;
  localparam logic [11:0] CFG_ERRORS        = 12'h007;
  localparam logic [11:0] CFG_LOOKUPS       = 12'h008;
  localparam logic [11:0] CFG_SECOND_PROBES = 12'h009;

  localparam logic [31:0] ID_VALUE = 32'h5048_4D53;

  // march c- elements
  localparam logic [2:0] MARCH_UP_W0    = 3'd0;
  localparam logic [2:0] MARCH_UP_R0W1  = 3'd1;
  localparam logic [2:0] MARCH_UP_R1W0  = 3'd2;
  localparam logic [2:0] MARCH_DN_R0W1  = 3'd3;
  localparam logic [2:0] MARCH_DN_R1W0  = 3'd4;
  localparam logic [2:0] MARCH_UP_R0    = 3'd5;
  localparam int MARCH_ELEMENT_CYCLES = 2 * 256 + 32;

endpackage
