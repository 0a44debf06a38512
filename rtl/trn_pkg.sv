// Shared encodings of the management packets, the top registers and the burst requests.
package trn_pkg;

  // PACKET OPCODES AND TARGETS
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;

  localparam logic [2:0] TARGET_ALL = 3'd4;
  localparam logic [2:0] TARGET_TOP = 3'd7;

  // RESPONSE STATUS
  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'h01;
  localparam logic [7:0] STATUS_BAD_TARGET  = 8'h02;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_BUSY        = 8'h04;
  localparam logic [7:0] STATUS_RESET       = 8'h05;

  // ADDRESS REGIONS
  localparam logic [15:0] TOP_REG_LAST      = 16'h000F;
  localparam logic [15:0] RESULT_BASE       = 16'h1000;
  localparam logic [15:0] CENTER_BASE       = 16'h2000;
  localparam int          RESULT_RECORDS    = 576;
  localparam logic [15:0] CHANNEL_REG_LAST  = 16'h00FF;
  localparam logic [15:0] MAP_BASE          = 16'h4000;
  localparam int          MAP_HALF_WORDS    = 9 * 512;

  // TOP REGISTERS
  localparam logic [3:0] REG_ID          = 4'h0;
  localparam logic [3:0] REG_STATUS      = 4'h1;
  localparam logic [3:0] REG_DELAY_RANGE = 4'h2;
  localparam logic [3:0] REG_VREF_RANGE  = 4'h3;
  localparam logic [3:0] REG_PASSES      = 4'h4;
  localparam logic [3:0] REG_BURST       = 4'h5;
  localparam logic [3:0] REG_GAP         = 4'h6;
  localparam logic [3:0] REG_LATENCY     = 4'h7;
  localparam logic [3:0] REG_COMMAND     = 4'h8;
  localparam logic [3:0] REG_ERRORS      = 4'h9;
  localparam logic [3:0] REG_POINTS      = 4'hA;
  localparam logic [3:0] REG_VOIDS       = 4'hB;

  localparam logic [31:0] ID_VALUE = 32'h5452_4E31;

  // CHANNEL REGISTERS
  localparam logic [7:0] CH_LANE_SEL_BASE = 8'h00;
  localparam logic [7:0] CH_SEED_BASE     = 8'h50;
  localparam logic [7:0] CH_THRESHOLD     = 8'h70;
  localparam logic [7:0] CH_COUNT_BASE    = 8'h80;

  // BURST REQUEST OPERATIONS
  localparam logic [1:0] CMD_READ       = 2'd0;
  localparam logic [1:0] CMD_LOAD       = 2'd1;
  localparam logic [1:0] CMD_WRITE_BACK = 2'd2;

  // FIXED PIPELINE OFFSETS
  localparam int WRITE_BEAT_OFFSET = 6;
  localparam int CHECK_LEAD        = 3;
  localparam int GEN_LEAD          = 2;
  localparam int SETTINGS_MARGIN   = 6;
  localparam int CLEAR_CYCLES      = 264;
  localparam int DRAIN_CYCLES      = 16;
  localparam int MIN_LATENCY       = 8;
  localparam int LATENCY_SPACING   = 2;
  localparam int MAX_OUTSTANDING   = 31;
  localparam int CLK_POINTER_WAIT  = 16;

endpackage
