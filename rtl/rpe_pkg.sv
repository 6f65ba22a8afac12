package rpe_pkg;

  // staging buffer depth, legal 4 to 12
  localparam int OUT_DEPTH = 8;

  // scan chains of one slice, and of the top's own logic by domain
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CLK_CHAINS = 11;
  localparam int TOP_HCLK_CHAINS = 1;
  localparam int TOP_CHAINS = TOP_CLK_CHAINS + TOP_HCLK_CHAINS + 4 * SLICE_CHAINS;

  // descriptor fields
  localparam int DESC_UNIT_LSB = 0;
  localparam int DESC_OP_LSB = 2;
  localparam int DESC_INDEX_A_LSB = 6;
  localparam int DESC_INDEX_B_LSB = 11;
  localparam int DESC_APP_TAG_LSB = 16;
  localparam int DESC_REF_TAG_LSB = 32;

  // descriptor operations
  localparam logic [3:0] OP_ACC_DATA = 4'd0;
  localparam logic [3:0] OP_ACC_P = 4'd1;
  localparam logic [3:0] OP_ACC_Q = 4'd2;
  localparam logic [3:0] OP_DRAIN_PQ = 4'd4;
  localparam logic [3:0] OP_DRAIN_REBUILD = 4'd5;
  localparam logic [3:0] OP_DRAIN_VERIFY = 4'd6;
  localparam logic [3:0] OP_UNBOUND = 4'd15;

  // strip index codes
  localparam int MAX_DATA_INDEX = 29;
  localparam logic [4:0] INDEX_P = 5'd30;
  localparam logic [4:0] INDEX_Q = 5'd31;

  // slice command mode: merge select on accumulates, drain type on drains
  localparam logic [1:0] MERGE_P = 2'b01;
  localparam logic [1:0] MERGE_Q = 2'b10;
  localparam logic [1:0] MERGE_PQ = 2'b11;
  localparam logic [1:0] DRAIN_PQ = 2'd0;
  localparam logic [1:0] DRAIN_REBUILD = 2'd1;
  localparam logic [1:0] DRAIN_VERIFY = 2'd2;

  // status word fields
  localparam int STS_ID_LSB = 0;
  localparam int STS_UNIT_LSB = 3;
  localparam int STS_OP_LSB = 5;
  localparam int STS_GUARD_ERR = 9;
  localparam int STS_APP_ERR = 10;
  localparam int STS_REF_ERR = 11;
  localparam int STS_LENGTH_ERR = 12;
  localparam int STS_POISON = 13;
  localparam int STS_RES_ERR = 14;
  localparam int STS_OP_ERR = 15;
  localparam int STS_UNBOUND = 16;

  // interrupt and event bits
  localparam int EVT_GUARD = 0;
  localparam int EVT_APP_TAG = 1;
  localparam int EVT_REF_TAG = 2;
  localparam int EVT_LENGTH = 3;
  localparam int EVT_UNBOUND = 4;
  localparam int EVT_RES_ERR = 5;
  localparam int EVT_DRAIN_DONE = 6;
  localparam int EVENTS = 7;

  // register map, byte addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_UNIT_STATE = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h010;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h014;
  localparam logic [11:0] REG_COUNT_BASE = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h5250_4501;

  localparam int STATUS_DEPTH = 16;

endpackage
