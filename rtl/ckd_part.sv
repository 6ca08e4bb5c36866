module ckd_part
  import ckd_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [CHAINS-1:0]          scan_in,
  output logic [CHAINS-1:0]          scan_out,

  input  logic [DFI_WIDTH-1:0]       dfi_rddata_a,
  input  logic                       dfi_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]       dfi_rddata_b,
  input  logic                       dfi_rddata_valid_b,

  input  logic                       rdi_valid,
  input  logic                       rdi_sub,
  input  logic [TAG_WIDTH-1:0]       rdi_tag,
  input  logic [RANK_WIDTH-1:0]      rdi_rank,
  input  logic [BANK_WIDTH-1:0]      rdi_bank,
  input  logic [ROW_WIDTH-1:0]       rdi_row,
  input  logic                       rdi_retry,
  output logic                       rdi_ready,
  output logic                       rdi_retry_ready,

  output logic                       rty_valid,
  output logic                       rty_sub,
  output logic [TAG_WIDTH-1:0]       rty_tag,
  output logic [RANK_WIDTH-1:0]      rty_rank,
  output logic [BANK_WIDTH-1:0]      rty_bank,
  output logic [ROW_WIDTH-1:0]       rty_row,
  input  logic                       rty_ready,

  output logic                       ret_valid,
  output logic [TAG_WIDTH-1:0]       ret_tag,
  output logic [1:0]                 ret_status,
  output logic [LINE_WIDTH-1:0]      ret_data,
  output logic                       ret_cor_valid,
  output logic [TAG_WIDTH-1:0]       ret_cor_tag,
  output logic [1:0]                 ret_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]    ret_cor_device,
  output logic [8*CODEWORDS-1:0]     ret_cor_data,

  output logic                       err_valid,
  output logic [1:0]                 err_kind,
  output logic                       err_sub,
  output logic [RANK_WIDTH-1:0]      err_rank,
  output logic [BANK_WIDTH-1:0]      err_bank,
  output logic [ROW_WIDTH-1:0]       err_row,
  output logic [DEVICE_WIDTH-1:0]    err_device,

  input  logic                       mrk_valid,
  output logic                       mrk_ready,
  input  logic                       mrk_write,
  input  logic [MAP_INDEX_WIDTH-1:0] mrk_index,
  input  logic [MAP_DATA_WIDTH-1:0]  mrk_wdata,
  output logic                       mrk_rvalid,
  output logic [MAP_DATA_WIDTH-1:0]  mrk_rdata
);

  // reset registered at the pin
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  assign scan_out = '0;

  // capture
  logic [SUBS-1:0][DFI_WIDTH-1:0] word;
  logic [SUBS-1:0]                word_valid;
  logic [SUBS-1:0]                word_second;
  logic [SUBS-1:0]                word_bank;
  logic [SUBS-1:0]                syndrome_valid;
  logic [SUBS-1:0]                syndrome_second;
  logic [SUBS-1:0]                start;
  logic [SUBS-1:0]                finish;
  logic [SUBS-1:0]                framing;
  logic [LINE_WIDTH-1:0]          line;
  logic                           active;
  logic                           active_next;

  ckd_capture u_capture (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .active             (active),
    .dfi_rddata_a       (dfi_rddata_a),
    .dfi_rddata_valid_a (dfi_rddata_valid_a),
    .dfi_rddata_b       (dfi_rddata_b),
    .dfi_rddata_valid_b (dfi_rddata_valid_b),
    .word               (word),
    .word_valid         (word_valid),
    .word_second        (word_second),
    .word_bank          (word_bank),
    .syndrome_valid     (syndrome_valid),
    .syndrome_second    (syndrome_second),
    .start              (start),
    .finish             (finish),
    .framing            (framing),
    .line               (line)
  );

  // decode lanes, four a subchannel
  logic [SUBS-1:0][CODEWORDS-1:0]              clean;
  logic [SUBS-1:0][CODEWORDS-1:0][DEVICES-1:0] location;
  logic [SUBS-1:0]                             select_bank;
  logic [SUBS-1:0][DEVICES-1:0]                select_device;
  logic [SUBS-1:0][8*CODEWORDS-1:0]            corrected;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int SUB = lane / LANES_PER_SUB;
    localparam int POSITION = lane % LANES_PER_SUB;

    logic [1:0]                      lane_clean;
    logic [1:0][DEVICES-1:0]         lane_location;
    logic [1:0][SYMBOL_WIDTH-1:0]    lane_corrected;

    ckd_lane u_lane (
      .clk             (clk_core),
      .scan_en         (scan_en),
      .beat_low        (word[SUB][2*POSITION*BEAT_WIDTH +: BEAT_WIDTH]),
      .beat_high       (word[SUB][(2*POSITION+1)*BEAT_WIDTH +: BEAT_WIDTH]),
      .word_valid      (word_valid[SUB]),
      .word_second     (word_second[SUB]),
      .word_bank       (word_bank[SUB]),
      .syndrome_valid  (syndrome_valid[SUB]),
      .syndrome_second (syndrome_second[SUB]),
      .clean           (lane_clean),
      .location        (lane_location),
      .select_bank     (select_bank[SUB]),
      .select_device   (select_device[SUB]),
      .corrected       (lane_corrected)
    );

    for (genvar half = 0; half < 2; half++) begin : g_half
      assign clean[SUB][half*HALF_CODEWORDS + POSITION] = lane_clean[half];
      assign location[SUB][half*HALF_CODEWORDS + POSITION] = lane_location[half];
      assign corrected[SUB][(half*HALF_CODEWORDS + POSITION)*SYMBOL_WIDTH +: SYMBOL_WIDTH] =
        lane_corrected[half];
    end
  end

  // in-flight tables
  logic                                  take_retry;
  logic                                  lookup_valid;
  logic [MAP_INDEX_WIDTH-1:0]            lookup_index;
  logic                                  lookup_marked;
  logic [DEVICE_WIDTH-1:0]               lookup_device;
  logic [SUBS-1:0]                       pop;
  logic [SUBS-1:0]                       head_valid;
  logic [SUBS-1:0][TABLE_WIDTH-1:0]      head_entry;
  logic [SUBS-1:0][TABLE_ADDR_WIDTH-1:0] head_slot;
  logic [SUBS-1:0][SLOT_PTR_WIDTH-1:0]   release_ptr;
  logic                                  room_next;
  logic [SUBS-1:0]                       readback_request;
  logic [SUBS-1:0][TABLE_ADDR_WIDTH-1:0] readback_slot;
  logic [SUBS-1:0]                       readback_valid;
  logic [SUBS-1:0][REQUEST_WIDTH-1:0]    readback_data;

  ckd_inflight u_inflight (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .rdi_valid        (rdi_valid),
    .rdi_sub          (rdi_sub),
    .rdi_tag          (rdi_tag),
    .rdi_rank         (rdi_rank),
    .rdi_bank         (rdi_bank),
    .rdi_row          (rdi_row),
    .rdi_retry        (rdi_retry),
    .ready            (rdi_ready),
    .retry_ready      (rdi_retry_ready),
    .take_retry       (take_retry),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_marked    (lookup_marked),
    .lookup_device    (lookup_device),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_entry       (head_entry),
    .head_slot        (head_slot),
    .release_ptr      (release_ptr),
    .room_next        (room_next),
    .readback_request (readback_request),
    .readback_slot    (readback_slot),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data)
  );

  // erasure map
  ckd_erasure u_erasure (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .rst_pin_n     (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .active        (active),
    .active_next   (active_next),
    .lookup_valid  (lookup_valid),
    .lookup_index  (lookup_index),
    .lookup_marked (lookup_marked),
    .lookup_device (lookup_device),
    .mrk_valid     (mrk_valid),
    .mrk_ready     (mrk_ready),
    .mrk_write     (mrk_write),
    .mrk_index     (mrk_index),
    .mrk_wdata     (mrk_wdata),
    .mrk_rvalid    (mrk_rvalid),
    .mrk_rdata     (mrk_rdata)
  );

  // agreement and verdict, one a subchannel
  logic [SUBS-1:0]                         ret_request;
  logic [SUBS-1:0][TAG_WIDTH-1:0]          ret_request_tag;
  logic [SUBS-1:0][1:0]                    ret_request_status;
  logic [SUBS-1:0]                         event_valid;
  logic [SUBS-1:0]                         cor_request;
  logic [SUBS-1:0][TAG_WIDTH-1:0]          cor_request_tag;
  logic [SUBS-1:0][1:0]                    cor_request_verdict;
  logic [SUBS-1:0][DEVICE_WIDTH-1:0]       cor_request_device;
  logic [SUBS-1:0]                         err_request;
  logic [SUBS-1:0][1:0]                    err_request_kind;
  logic [SUBS-1:0][RANK_WIDTH-1:0]         err_request_rank;
  logic [SUBS-1:0][BANK_WIDTH-1:0]         err_request_bank;
  logic [SUBS-1:0][ROW_WIDTH-1:0]          err_request_row;
  logic [SUBS-1:0][DEVICE_WIDTH-1:0]       err_request_device;
  logic [SUBS-1:0]                         retry_request;
  logic [SUBS-1:0][TABLE_ADDR_WIDTH-1:0]   request_slot;
  logic [SUBS-1:0][REQUEST_WIDTH-1:0]      request;

  for (genvar sub = 0; sub < SUBS; sub++) begin : g_verdict
    ckd_verdict u_verdict (
      .clk           (clk_core),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .start         (start[sub]),
      .word_bank     (word_bank[sub]),
      .head_valid    (head_valid[sub]),
      .head_entry    (head_entry[sub]),
      .head_slot     (head_slot[sub]),
      .pop           (pop[sub]),
      .finish        (finish[sub]),
      .framing       (framing[sub]),
      .ret_request   (ret_request[sub]),
      .ret_tag       (ret_request_tag[sub]),
      .ret_status    (ret_request_status[sub]),
      .clean         (clean[sub]),
      .location      (location[sub]),
      .select_bank   (select_bank[sub]),
      .select_device (select_device[sub]),
      .event_valid   (event_valid[sub]),
      .cor_valid     (cor_request[sub]),
      .cor_tag       (cor_request_tag[sub]),
      .cor_verdict   (cor_request_verdict[sub]),
      .cor_device    (cor_request_device[sub]),
      .err_valid     (err_request[sub]),
      .err_kind      (err_request_kind[sub]),
      .err_rank      (err_request_rank[sub]),
      .err_bank      (err_request_bank[sub]),
      .err_row       (err_request_row[sub]),
      .err_device    (err_request_device[sub]),
      .retry         (retry_request[sub]),
      .slot          (request_slot[sub]),
      .request       (request[sub])
    );
  end

  // return, correction and error ports
  logic                        verdict_valid;
  logic                        verdict_sub;
  logic                        verdict_retry;
  logic [TABLE_ADDR_WIDTH-1:0] verdict_slot;
  logic [REQUEST_WIDTH-1:0]    verdict_request;

  ckd_return u_return (
    .clk                 (clk_core),
    .rst_n               (rst_n),
    .rst_pin_n           (rst_core_n),
    .scan_en             (scan_en),
    .finish              (finish),
    .ret_request         (ret_request),
    .ret_request_tag     (ret_request_tag),
    .ret_request_status  (ret_request_status),
    .line                (line),
    .event_valid         (event_valid),
    .cor_request         (cor_request),
    .cor_request_tag     (cor_request_tag),
    .cor_request_verdict (cor_request_verdict),
    .cor_request_device  (cor_request_device),
    .cor_request_data    (corrected),
    .err_request         (err_request),
    .err_request_kind    (err_request_kind),
    .err_request_rank    (err_request_rank),
    .err_request_bank    (err_request_bank),
    .err_request_row     (err_request_row),
    .err_request_device  (err_request_device),
    .retry_request       (retry_request),
    .request_slot        (request_slot),
    .request             (request),
    .ret_valid           (ret_valid),
    .ret_tag             (ret_tag),
    .ret_status          (ret_status),
    .ret_data            (ret_data),
    .ret_cor_valid       (ret_cor_valid),
    .ret_cor_tag         (ret_cor_tag),
    .ret_cor_verdict     (ret_cor_verdict),
    .ret_cor_device      (ret_cor_device),
    .ret_cor_data        (ret_cor_data),
    .err_valid           (err_valid),
    .err_kind            (err_kind),
    .err_sub             (err_sub),
    .err_rank            (err_rank),
    .err_bank            (err_bank),
    .err_row             (err_row),
    .err_device          (err_device),
    .verdict_valid       (verdict_valid),
    .verdict_sub         (verdict_sub),
    .verdict_retry       (verdict_retry),
    .verdict_slot        (verdict_slot),
    .verdict_request     (verdict_request)
  );

  // retry requests and the read-issue readies
  ckd_retry u_retry (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .rst_pin_n        (rst_core_n),
    .scan_en          (scan_en),
    .active_next      (active_next),
    .take_retry       (take_retry),
    .room_next        (room_next),
    .rdi_ready        (rdi_ready),
    .rdi_retry_ready  (rdi_retry_ready),
    .verdict_valid    (verdict_valid),
    .verdict_sub      (verdict_sub),
    .verdict_retry    (verdict_retry),
    .verdict_slot     (verdict_slot),
    .verdict_request  (verdict_request),
    .release_ptr      (release_ptr),
    .readback_request (readback_request),
    .readback_slot    (readback_slot),
    .readback_valid   (readback_valid),
    .readback_data    (readback_data),
    .rty_valid        (rty_valid),
    .rty_sub          (rty_sub),
    .rty_tag          (rty_tag),
    .rty_rank         (rty_rank),
    .rty_bank         (rty_bank),
    .rty_row          (rty_row),
    .rty_ready        (rty_ready)
  );

endmodule
