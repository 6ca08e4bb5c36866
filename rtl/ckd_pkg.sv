package ckd_pkg;

  // sizing
  localparam int LANES = 8;
  localparam int DEVICES = 10;
  localparam int CODEWORDS = 8;
  localparam int CHANNELS = 8;
  localparam int CHAINS = 16;

  // port widths
  localparam int DFI_WIDTH = 320;
  localparam int LINE_WIDTH = 512;
  localparam int TAG_WIDTH = 10;
  localparam int RANK_WIDTH = 2;
  localparam int BANK_WIDTH = 5;
  localparam int ROW_WIDTH = 5;
  localparam int DEVICE_WIDTH = 4;
  localparam int MAP_INDEX_WIDTH = 8;
  localparam int MAP_DATA_WIDTH = 32;

  // in-flight table
  localparam int TABLE_DEPTH = 64;
  localparam int TABLE_ADDR_WIDTH = 6;
  localparam int TABLE_WIDTH = 28;

  // erasure map
  localparam int MAP_DEPTH = 256;

  // ret_status codes
  localparam logic [1:0] STATUS_FIRST = 2'd0;
  localparam logic [1:0] STATUS_RETRIED = 2'd1;
  localparam logic [1:0] STATUS_FRAMING = 2'd2;

  // ret_cor_verdict codes
  localparam logic [1:0] VERDICT_CLEAN = 2'd0;
  localparam logic [1:0] VERDICT_CORRECTED = 2'd1;
  localparam logic [1:0] VERDICT_RETRY = 2'd2;
  localparam logic [1:0] VERDICT_POISON = 2'd3;

  // err_kind codes
  localparam logic [1:0] KIND_CORRECTED = 2'd0;
  localparam logic [1:0] KIND_RETRY = 2'd1;
  localparam logic [1:0] KIND_POISON = 2'd2;
  localparam logic [1:0] KIND_DROPPED = 2'd3;

  // err_device of a poison caused by a framing error
  localparam logic [3:0] DEVICE_FRAMING = 4'd15;

  // erasure map entry states
  localparam logic [1:0] MAP_STATE_MARKED = 2'd1;

endpackage
