`timescale 1ns/1ps

module ckd_part_hold_watch #(
  parameter int    WIDTH = 1,
  parameter string PAYLOAD = "",
  parameter string VALID = ""
) (
  input logic             clk,
  input logic             test,
  input int unsigned      cycle,
  input logic             valid,
  input logic [WIDTH-1:0] payload
);

  logic             armed = 1'b0;
  logic             test_last = 1'b0;
  logic [WIDTH-1:0] payload_last;

  // an edge compares its sampled payload with that of the edge before, against the valid loaded between them
  // a load beside a scan or test-mode cycle is passed over, because scan_en opens the clock gates
  always_ff @(posedge clk) begin
    if (armed && valid === 1'b0 && !test && !test_last
        && !$isunknown(payload) && !$isunknown(payload_last) && payload != payload_last) begin
      $error("part hold: %m: %s changed while %s was low (cycle %0d, %0.3f ns)", PAYLOAD, VALID, cycle, $realtime);
    end
    armed <= armed || valid === 1'b1;
    test_last <= test;
    payload_last <= payload;
  end

endmodule

module ckd_part_hold_check
  import ckd_pkg::*;
(
  input logic                      clk_core,
  input logic                      scan_en,
  input logic                      test_mode,

  input logic                      rty_valid,
  input logic                      rty_sub,
  input logic [TAG_WIDTH-1:0]      rty_tag,
  input logic [RANK_WIDTH-1:0]     rty_rank,
  input logic [BANK_WIDTH-1:0]     rty_bank,
  input logic [ROW_WIDTH-1:0]      rty_row,

  input logic                      ret_valid,
  input logic [TAG_WIDTH-1:0]      ret_tag,
  input logic [1:0]                ret_status,
  input logic [LINE_WIDTH-1:0]     ret_data,
  input logic                      ret_cor_valid,
  input logic [TAG_WIDTH-1:0]      ret_cor_tag,
  input logic [1:0]                ret_cor_verdict,
  input logic [DEVICE_WIDTH-1:0]   ret_cor_device,
  input logic [8*CODEWORDS-1:0]    ret_cor_data,

  input logic                      err_valid,
  input logic [1:0]                err_kind,
  input logic                      err_sub,
  input logic [RANK_WIDTH-1:0]     err_rank,
  input logic [BANK_WIDTH-1:0]     err_bank,
  input logic [ROW_WIDTH-1:0]      err_row,
  input logic [DEVICE_WIDTH-1:0]   err_device,

  input logic                      mrk_rvalid,
  input logic [MAP_DATA_WIDTH-1:0] mrk_rdata
);

  logic        test;
  int unsigned cycle = 0;

  assign test = scan_en !== 1'b0 || test_mode !== 1'b0;

  always_ff @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // retry requests
  ckd_part_hold_watch #(1, "rty_sub", "rty_valid") u_rty_sub (clk_core, test, cycle, rty_valid, rty_sub);
  ckd_part_hold_watch #(TAG_WIDTH, "rty_tag", "rty_valid") u_rty_tag (clk_core, test, cycle, rty_valid, rty_tag);
  ckd_part_hold_watch #(RANK_WIDTH, "rty_rank", "rty_valid") u_rty_rank (clk_core, test, cycle, rty_valid, rty_rank);
  ckd_part_hold_watch #(BANK_WIDTH, "rty_bank", "rty_valid") u_rty_bank (clk_core, test, cycle, rty_valid, rty_bank);
  ckd_part_hold_watch #(ROW_WIDTH, "rty_row", "rty_valid") u_rty_row (clk_core, test, cycle, rty_valid, rty_row);

  // returns
  ckd_part_hold_watch #(TAG_WIDTH, "ret_tag", "ret_valid") u_ret_tag (clk_core, test, cycle, ret_valid, ret_tag);
  ckd_part_hold_watch #(2, "ret_status", "ret_valid") u_ret_status (clk_core, test, cycle, ret_valid, ret_status);
  ckd_part_hold_watch #(LINE_WIDTH, "ret_data", "ret_valid") u_ret_data (clk_core, test, cycle, ret_valid, ret_data);

  // corrections
  ckd_part_hold_watch #(TAG_WIDTH, "ret_cor_tag", "ret_cor_valid") u_ret_cor_tag
    (clk_core, test, cycle, ret_cor_valid, ret_cor_tag);
  ckd_part_hold_watch #(2, "ret_cor_verdict", "ret_cor_valid") u_ret_cor_verdict
    (clk_core, test, cycle, ret_cor_valid, ret_cor_verdict);
  ckd_part_hold_watch #(DEVICE_WIDTH, "ret_cor_device", "ret_cor_valid") u_ret_cor_device
    (clk_core, test, cycle, ret_cor_valid, ret_cor_device);
  ckd_part_hold_watch #(8*CODEWORDS, "ret_cor_data", "ret_cor_valid") u_ret_cor_data
    (clk_core, test, cycle, ret_cor_valid, ret_cor_data);

  // error reports to the top
  ckd_part_hold_watch #(2, "err_kind", "err_valid") u_err_kind (clk_core, test, cycle, err_valid, err_kind);
  ckd_part_hold_watch #(1, "err_sub", "err_valid") u_err_sub (clk_core, test, cycle, err_valid, err_sub);
  ckd_part_hold_watch #(RANK_WIDTH, "err_rank", "err_valid") u_err_rank (clk_core, test, cycle, err_valid, err_rank);
  ckd_part_hold_watch #(BANK_WIDTH, "err_bank", "err_valid") u_err_bank (clk_core, test, cycle, err_valid, err_bank);
  ckd_part_hold_watch #(ROW_WIDTH, "err_row", "err_valid") u_err_row (clk_core, test, cycle, err_valid, err_row);
  ckd_part_hold_watch #(DEVICE_WIDTH, "err_device", "err_valid") u_err_device
    (clk_core, test, cycle, err_valid, err_device);

  // map reads to the top
  ckd_part_hold_watch #(MAP_DATA_WIDTH, "mrk_rdata", "mrk_rvalid") u_mrk_rdata
    (clk_core, test, cycle, mrk_rvalid, mrk_rdata);

endmodule

bind ckd_part ckd_part_hold_check u_hold_check (.*);
