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

endmodule
