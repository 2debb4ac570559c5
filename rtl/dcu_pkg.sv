// Sizes, addresses and codes shared by the Sanjo-DCU units.
package dcu_pkg;

  // SPI COMMANDS
  localparam logic [7:0] CMD_WRITE = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;

  // REGISTERS
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0001;
  localparam logic [15:0] ADDR_IRQ_MASK = 16'h0002;
  localparam logic [15:0] ADDR_MAX_PASS = 16'h0003;
  localparam logic [15:0] ADDR_CONTROL = 16'h0004;
  localparam logic [15:0] ADDR_SHOT_COUNT = 16'h0005;

  localparam logic [15:0] ADDR_PRED_X = 16'h0010;  // SEG, STRIDE, SHIFT, SLOPE, START, GAIN, PRED
  localparam logic [15:0] ADDR_PRED_Y = 16'h0018;
  localparam int PRED_SEG = 0;
  localparam int PRED_STRIDE = 1;
  localparam int PRED_SHIFT = 2;
  localparam int PRED_SLOPE = 3;
  localparam int PRED_START = 4;
  localparam int PRED_GAIN = 5;
  localparam int PRED_VALUE = 6;

  localparam logic [15:0] ADDR_SHOT_U = 16'h0020;
  localparam logic [15:0] ADDR_SHOT_V = 16'h0021;
  localparam logic [15:0] ADDR_DOSE = 16'h0022;
  localparam logic [15:0] ADDR_CENTRE = 16'h0023;
  localparam logic [15:0] ADDR_THETA = 16'h0024;
  localparam logic [15:0] ADDR_CX = 16'h0030;
  localparam logic [15:0] ADDR_CY = 16'h0040;
  localparam logic [15:0] ADDR_GROUP = 16'h0080;

  localparam logic [31:0] ID_VALUE = 32'h4443_5533;

  // MEMORY SPACES
  localparam logic [7:0] PAGE_COEF_X = 8'h10;
  localparam logic [7:0] PAGE_COEF_Y = 8'h11;
  localparam logic [7:0] PAGE_HIST_X = 8'h12;
  localparam logic [7:0] PAGE_HIST_Y = 8'h13;
  localparam logic [5:0] PAGE_GRID = 6'b0010_00;  // 0x2000 - 0x23FF
  localparam logic [15:0] ADDR_SHOT_A = 16'h3000;
  localparam logic [15:0] ADDR_SHOT_B = 16'h3040;

  // STATUS BITS
  localparam int ST_LINK_DOWN = 0;
  localparam int ST_FRAME_ERROR = 1;
  localparam int ST_PRED_OVERRUN_X = 2;
  localparam int ST_SHOT_OVERRUN = 3;
  localparam int ST_SHOT_DONE = 4;
  localparam int ST_RX_TIMEOUT = 5;
  localparam int ST_PRED_OVERRUN_Y = 6;
  localparam int ST_NOT_READY = 8;

  // CONTROL BITS
  localparam int CTL_RX_RESET = 0;
  localparam int CTL_REARM = 1;
  localparam int CTL_PRED_COMMIT = 2;
  localparam int CTL_LANE_COMMIT = 3;

  // SIZES
  localparam int GROUPS = 32;
  localparam int TAPS = 16;
  localparam int PASS_LIMIT = 25;
  localparam int ARRIVAL_TIMEOUT = 32;
  localparam int QUIET_PASSES = 10;
  localparam int BUS_DATA = 48;

endpackage
