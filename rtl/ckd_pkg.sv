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

  // subchannels and codeword layout
  localparam int SUBS = 2;
  localparam int HALF_CODEWORDS = CODEWORDS / 2;
  localparam int LANES_PER_SUB = LANES / SUBS;
  localparam int BEATS_PER_HALF = 8;
  localparam int BEAT_WIDTH = DFI_WIDTH / BEATS_PER_HALF;
  localparam int DATA_DEVICES = 8;
  localparam int BEAT_DATA_WIDTH = 4 * DATA_DEVICES;
  localparam int HALF_LINE_WIDTH = LINE_WIDTH / 2;
  localparam int SYMBOL_WIDTH = 8;

  // GF(2^8) with x^8 + x^4 + x^3 + x^2 + 1, low byte of the polynomial
  localparam logic [7:0] GF_POLY_LOW = 8'h1D;

  // in-flight table pointers carry one wrap bit above the slot index
  localparam int SLOT_PTR_WIDTH = TABLE_ADDR_WIDTH + 1;

  // in-flight table entry fields
  localparam int ENTRY_TAG = 0;
  localparam int ENTRY_RANK = ENTRY_TAG + TAG_WIDTH;
  localparam int ENTRY_BANK = ENTRY_RANK + RANK_WIDTH;
  localparam int ENTRY_ROW = ENTRY_BANK + BANK_WIDTH;
  localparam int ENTRY_RETRIED = ENTRY_ROW + ROW_WIDTH;
  localparam int ENTRY_MARKED = ENTRY_RETRIED + 1;
  localparam int ENTRY_DEVICE = ENTRY_MARKED + 1;
  localparam int ENTRY_USED = ENTRY_DEVICE + DEVICE_WIDTH;

  // read payload of a retry request: tag, rank, bank and row
  localparam int REQUEST_WIDTH = TAG_WIDTH + RANK_WIDTH + BANK_WIDTH + ROW_WIDTH;

  // erasure map entry fields
  localparam int MAP_DEVICE = 0;
  localparam int MAP_STATE = MAP_DEVICE + DEVICE_WIDTH;

endpackage
