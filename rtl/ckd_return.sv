module ckd_return
  import ckd_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   rst_pin_n,
  input  logic                                   scan_en,

  input  logic [SUBS-1:0]                        finish,
  input  logic [SUBS-1:0]                        ret_request,
  input  logic [SUBS-1:0][TAG_WIDTH-1:0]         ret_request_tag,
  input  logic [SUBS-1:0][1:0]                   ret_request_status,
  input  logic [LINE_WIDTH-1:0]                  line,

  input  logic [SUBS-1:0]                        event_valid,
  input  logic [SUBS-1:0]                        cor_request,
  input  logic [SUBS-1:0][TAG_WIDTH-1:0]         cor_request_tag,
  input  logic [SUBS-1:0][1:0]                   cor_request_verdict,
  input  logic [SUBS-1:0][DEVICE_WIDTH-1:0]      cor_request_device,
  input  logic [SUBS-1:0][8*CODEWORDS-1:0]       cor_request_data,
  input  logic [SUBS-1:0]                        err_request,
  input  logic [SUBS-1:0][1:0]                   err_request_kind,
  input  logic [SUBS-1:0][RANK_WIDTH-1:0]        err_request_rank,
  input  logic [SUBS-1:0][BANK_WIDTH-1:0]        err_request_bank,
  input  logic [SUBS-1:0][ROW_WIDTH-1:0]         err_request_row,
  input  logic [SUBS-1:0][DEVICE_WIDTH-1:0]      err_request_device,
  input  logic [SUBS-1:0]                        retry_request,
  input  logic [SUBS-1:0][TABLE_ADDR_WIDTH-1:0]  request_slot,
  input  logic [SUBS-1:0][REQUEST_WIDTH-1:0]     request,

  output logic                                   ret_valid,
  output logic [TAG_WIDTH-1:0]                   ret_tag,
  output logic [1:0]                             ret_status,
  output logic [LINE_WIDTH-1:0]                  ret_data,
  output logic                                   ret_cor_valid,
  output logic [TAG_WIDTH-1:0]                   ret_cor_tag,
  output logic [1:0]                             ret_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]                ret_cor_device,
  output logic [8*CODEWORDS-1:0]                 ret_cor_data,
  output logic                                   err_valid,
  output logic [1:0]                             err_kind,
  output logic                                   err_sub,
  output logic [RANK_WIDTH-1:0]                  err_rank,
  output logic [BANK_WIDTH-1:0]                  err_bank,
  output logic [ROW_WIDTH-1:0]                   err_row,
  output logic [DEVICE_WIDTH-1:0]                err_device,

  output logic                                   verdict_valid,
  output logic                                   verdict_sub,
  output logic                                   verdict_retry,
  output logic [TABLE_ADDR_WIDTH-1:0]            verdict_slot,
  output logic [REQUEST_WIDTH-1:0]               verdict_request
);

  localparam int RET_WIDTH = TAG_WIDTH + 2;
  localparam int COR_WIDTH = TAG_WIDTH + 2 + DEVICE_WIDTH + 8*CODEWORDS;
  localparam int ERR_WIDTH = 2 + RANK_WIDTH + BANK_WIDTH + ROW_WIDTH + DEVICE_WIDTH;
  localparam int RTY_WIDTH = TABLE_ADDR_WIDTH + REQUEST_WIDTH;

  logic [SUBS-1:0][RET_WIDTH-1:0] ret_bundle;
  logic [SUBS-1:0][COR_WIDTH-1:0] cor_bundle;
  logic [SUBS-1:0][ERR_WIDTH-1:0] err_bundle;
  logic [SUBS-1:0][RTY_WIDTH-1:0] rty_bundle;

  for (genvar sub = 0; sub < SUBS; sub++) begin : g_bundle
    assign ret_bundle[sub] = {ret_request_tag[sub], ret_request_status[sub]};
    assign cor_bundle[sub] = {cor_request_tag[sub], cor_request_verdict[sub], cor_request_device[sub],
                              cor_request_data[sub]};
    assign err_bundle[sub] = {err_request_kind[sub], err_request_rank[sub], err_request_bank[sub],
                              err_request_row[sub], err_request_device[sub]};
    assign rty_bundle[sub] = {request_slot[sub], request[sub]};
  end

  // subchannel B waits one cycle when both reach cycle 0 together
  logic                 ret_wait;
  logic                 ret_wait_request;
  logic [RET_WIDTH-1:0] ret_wait_bundle;
  logic                 late_wait;
  logic                 cor_wait_request;
  logic                 err_wait_request;
  logic                 retry_wait_request;
  logic                 ret_wait_clk;
  logic                 late_wait_clk;
  logic [COR_WIDTH-1:0] cor_wait_bundle;
  logic [ERR_WIDTH-1:0] err_wait_bundle;
  logic [RTY_WIDTH-1:0] rty_wait_bundle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_wait <= 1'b0;
      ret_wait_request <= 1'b0;
      late_wait <= 1'b0;
      cor_wait_request <= 1'b0;
      err_wait_request <= 1'b0;
      retry_wait_request <= 1'b0;
    end else begin
      ret_wait <= finish[0] && finish[1];
      ret_wait_request <= finish[0] && ret_request[1];
      late_wait <= event_valid[0] && event_valid[1];
      cor_wait_request <= event_valid[0] && cor_request[1];
      err_wait_request <= event_valid[0] && err_request[1];
      retry_wait_request <= event_valid[0] && retry_request[1];
    end
  end

  ckd_clock_gate u_ret_wait_gate (
    .clk       (clk),
    .enable    (finish[0] && ret_request[1]),
    .scan_en   (scan_en),
    .gated_clk (ret_wait_clk)
  );

  always_ff @(posedge ret_wait_clk) begin
    ret_wait_bundle <= ret_bundle[1];
  end

  ckd_clock_gate u_late_wait_gate (
    .clk       (clk),
    .enable    (event_valid[0] && event_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (late_wait_clk)
  );

  always_ff @(posedge late_wait_clk) begin
    cor_wait_bundle <= cor_bundle[1];
    err_wait_bundle <= err_bundle[1];
    rty_wait_bundle <= rty_bundle[1];
  end

  // return choice, A first
  logic                 ret_next_valid;
  logic [RET_WIDTH-1:0] ret_next;

  always_comb begin
    if (finish[0]) begin
      ret_next_valid = ret_request[0];
      ret_next = ret_bundle[0];
    end else if (ret_wait) begin
      ret_next_valid = ret_wait_request;
      ret_next = ret_wait_bundle;
    end else begin
      ret_next_valid = ret_request[1];
      ret_next = ret_bundle[1];
    end
  end

  // verdict choice, A first
  logic                 late_sub;
  logic                 cor_next_valid;
  logic                 err_next_valid;
  logic [COR_WIDTH-1:0] cor_next;
  logic [ERR_WIDTH-1:0] err_next;

  always_comb begin
    if (event_valid[0]) begin
      late_sub = 1'b0;
      cor_next_valid = cor_request[0];
      err_next_valid = err_request[0];
      verdict_retry = retry_request[0];
      cor_next = cor_bundle[0];
      err_next = err_bundle[0];
      {verdict_slot, verdict_request} = rty_bundle[0];
    end else if (late_wait) begin
      late_sub = 1'b1;
      cor_next_valid = cor_wait_request;
      err_next_valid = err_wait_request;
      verdict_retry = retry_wait_request;
      cor_next = cor_wait_bundle;
      err_next = err_wait_bundle;
      {verdict_slot, verdict_request} = rty_wait_bundle;
    end else begin
      late_sub = 1'b1;
      cor_next_valid = cor_request[1];
      err_next_valid = err_request[1];
      verdict_retry = retry_request[1];
      cor_next = cor_bundle[1];
      err_next = err_bundle[1];
      {verdict_slot, verdict_request} = rty_bundle[1];
    end
  end

  assign verdict_valid = cor_next_valid;
  assign verdict_sub = late_sub;

  // output registers at the north edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_cor_valid <= 1'b0;
      err_valid <= 1'b0;
    end else begin
      ret_valid <= ret_next_valid && rst_pin_n;
      ret_cor_valid <= cor_next_valid && rst_pin_n;
      err_valid <= err_next_valid && rst_pin_n;
    end
  end

  logic ret_clk;
  logic cor_clk;
  logic err_clk;

  ckd_clock_gate u_ret_gate (
    .clk       (clk),
    .enable    (ret_next_valid && rst_pin_n),
    .scan_en   (scan_en),
    .gated_clk (ret_clk)
  );

  always_ff @(posedge ret_clk) begin
    {ret_tag, ret_status} <= ret_next;
    ret_data <= line;
  end

  ckd_clock_gate u_cor_gate (
    .clk       (clk),
    .enable    (cor_next_valid && rst_pin_n),
    .scan_en   (scan_en),
    .gated_clk (cor_clk)
  );

  always_ff @(posedge cor_clk) begin
    {ret_cor_tag, ret_cor_verdict, ret_cor_device, ret_cor_data} <= cor_next;
  end

  ckd_clock_gate u_err_gate (
    .clk       (clk),
    .enable    (err_next_valid && rst_pin_n),
    .scan_en   (scan_en),
    .gated_clk (err_clk)
  );

  always_ff @(posedge err_clk) begin
    err_sub <= late_sub;
    {err_kind, err_rank, err_bank, err_row, err_device} <= err_next;
  end

endmodule
