module ckd_top
  import ckd_pkg::*;
(
  input  logic                       clk_core,
  input  logic                       rst_core_n,
  input  logic                       pclk,
  input  logic                       presetn,
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [CHAINS:0]            scan_in,
  output logic [CHAINS:0]            scan_out,

  input  logic [DFI_WIDTH-1:0]       dfi_ch0_rddata_a,
  input  logic                       dfi_ch0_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]       dfi_ch0_rddata_b,
  input  logic                       dfi_ch0_rddata_valid_b,
  input  logic                       rdi_ch0_valid,
  input  logic                       rdi_ch0_sub,
  input  logic [TAG_WIDTH-1:0]       rdi_ch0_tag,
  input  logic [RANK_WIDTH-1:0]      rdi_ch0_rank,
  input  logic [BANK_WIDTH-1:0]      rdi_ch0_bank,
  input  logic [ROW_WIDTH-1:0]       rdi_ch0_row,
  input  logic                       rdi_ch0_retry,
  output logic                       rdi_ch0_ready,
  output logic                       rdi_ch0_retry_ready,
  output logic                       rty_ch0_valid,
  output logic                       rty_ch0_sub,
  output logic [TAG_WIDTH-1:0]       rty_ch0_tag,
  output logic [RANK_WIDTH-1:0]      rty_ch0_rank,
  output logic [BANK_WIDTH-1:0]      rty_ch0_bank,
  output logic [ROW_WIDTH-1:0]       rty_ch0_row,
  input  logic                       rty_ch0_ready,
  output logic                       ret_ch0_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch0_tag,
  output logic [1:0]                 ret_ch0_status,
  output logic [LINE_WIDTH-1:0]      ret_ch0_data,
  output logic                       ret_ch0_cor_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch0_cor_tag,
  output logic [1:0]                 ret_ch0_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]    ret_ch0_cor_device,
  output logic [8*CODEWORDS-1:0]     ret_ch0_cor_data,

  input  logic [DFI_WIDTH-1:0]       dfi_ch1_rddata_a,
  input  logic                       dfi_ch1_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]       dfi_ch1_rddata_b,
  input  logic                       dfi_ch1_rddata_valid_b,
  input  logic                       rdi_ch1_valid,
  input  logic                       rdi_ch1_sub,
  input  logic [TAG_WIDTH-1:0]       rdi_ch1_tag,
  input  logic [RANK_WIDTH-1:0]      rdi_ch1_rank,
  input  logic [BANK_WIDTH-1:0]      rdi_ch1_bank,
  input  logic [ROW_WIDTH-1:0]       rdi_ch1_row,
  input  logic                       rdi_ch1_retry,
  output logic                       rdi_ch1_ready,
  output logic                       rdi_ch1_retry_ready,
  output logic                       rty_ch1_valid,
  output logic                       rty_ch1_sub,
  output logic [TAG_WIDTH-1:0]       rty_ch1_tag,
  output logic [RANK_WIDTH-1:0]      rty_ch1_rank,
  output logic [BANK_WIDTH-1:0]      rty_ch1_bank,
  output logic [ROW_WIDTH-1:0]       rty_ch1_row,
  input  logic                       rty_ch1_ready,
  output logic                       ret_ch1_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch1_tag,
  output logic [1:0]                 ret_ch1_status,
  output logic [LINE_WIDTH-1:0]      ret_ch1_data,
  output logic                       ret_ch1_cor_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch1_cor_tag,
  output logic [1:0]                 ret_ch1_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]    ret_ch1_cor_device,
  output logic [8*CODEWORDS-1:0]     ret_ch1_cor_data,

  input  logic [DFI_WIDTH-1:0]       dfi_ch2_rddata_a,
  input  logic                       dfi_ch2_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]       dfi_ch2_rddata_b,
  input  logic                       dfi_ch2_rddata_valid_b,
  input  logic                       rdi_ch2_valid,
  input  logic                       rdi_ch2_sub,
  input  logic [TAG_WIDTH-1:0]       rdi_ch2_tag,
  input  logic [RANK_WIDTH-1:0]      rdi_ch2_rank,
  input  logic [BANK_WIDTH-1:0]      rdi_ch2_bank,
  input  logic [ROW_WIDTH-1:0]       rdi_ch2_row,
  input  logic                       rdi_ch2_retry,
  output logic                       rdi_ch2_ready,
  output logic                       rdi_ch2_retry_ready,
  output logic                       rty_ch2_valid,
  output logic                       rty_ch2_sub,
  output logic [TAG_WIDTH-1:0]       rty_ch2_tag,
  output logic [RANK_WIDTH-1:0]      rty_ch2_rank,
  output logic [BANK_WIDTH-1:0]      rty_ch2_bank,
  output logic [ROW_WIDTH-1:0]       rty_ch2_row,
  input  logic                       rty_ch2_ready,
  output logic                       ret_ch2_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch2_tag,
  output logic [1:0]                 ret_ch2_status,
  output logic [LINE_WIDTH-1:0]      ret_ch2_data,
  output logic                       ret_ch2_cor_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch2_cor_tag,
  output logic [1:0]                 ret_ch2_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]    ret_ch2_cor_device,
  output logic [8*CODEWORDS-1:0]     ret_ch2_cor_data,

  input  logic [DFI_WIDTH-1:0]       dfi_ch3_rddata_a,
  input  logic                       dfi_ch3_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]       dfi_ch3_rddata_b,
  input  logic                       dfi_ch3_rddata_valid_b,
  input  logic                       rdi_ch3_valid,
  input  logic                       rdi_ch3_sub,
  input  logic [TAG_WIDTH-1:0]       rdi_ch3_tag,
  input  logic [RANK_WIDTH-1:0]      rdi_ch3_rank,
  input  logic [BANK_WIDTH-1:0]      rdi_ch3_bank,
  input  logic [ROW_WIDTH-1:0]       rdi_ch3_row,
  input  logic                       rdi_ch3_retry,
  output logic                       rdi_ch3_ready,
  output logic                       rdi_ch3_retry_ready,
  output logic                       rty_ch3_valid,
  output logic                       rty_ch3_sub,
  output logic [TAG_WIDTH-1:0]       rty_ch3_tag,
  output logic [RANK_WIDTH-1:0]      rty_ch3_rank,
  output logic [BANK_WIDTH-1:0]      rty_ch3_bank,
  output logic [ROW_WIDTH-1:0]       rty_ch3_row,
  input  logic                       rty_ch3_ready,
  output logic                       ret_ch3_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch3_tag,
  output logic [1:0]                 ret_ch3_status,
  output logic [LINE_WIDTH-1:0]      ret_ch3_data,
  output logic                       ret_ch3_cor_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch3_cor_tag,
  output logic [1:0]                 ret_ch3_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]    ret_ch3_cor_device,
  output logic [8*CODEWORDS-1:0]     ret_ch3_cor_data,

  input  logic [DFI_WIDTH-1:0]       dfi_ch4_rddata_a,
  input  logic                       dfi_ch4_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]       dfi_ch4_rddata_b,
  input  logic                       dfi_ch4_rddata_valid_b,
  input  logic                       rdi_ch4_valid,
  input  logic                       rdi_ch4_sub,
  input  logic [TAG_WIDTH-1:0]       rdi_ch4_tag,
  input  logic [RANK_WIDTH-1:0]      rdi_ch4_rank,
  input  logic [BANK_WIDTH-1:0]      rdi_ch4_bank,
  input  logic [ROW_WIDTH-1:0]       rdi_ch4_row,
  input  logic                       rdi_ch4_retry,
  output logic                       rdi_ch4_ready,
  output logic                       rdi_ch4_retry_ready,
  output logic                       rty_ch4_valid,
  output logic                       rty_ch4_sub,
  output logic [TAG_WIDTH-1:0]       rty_ch4_tag,
  output logic [RANK_WIDTH-1:0]      rty_ch4_rank,
  output logic [BANK_WIDTH-1:0]      rty_ch4_bank,
  output logic [ROW_WIDTH-1:0]       rty_ch4_row,
  input  logic                       rty_ch4_ready,
  output logic                       ret_ch4_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch4_tag,
  output logic [1:0]                 ret_ch4_status,
  output logic [LINE_WIDTH-1:0]      ret_ch4_data,
  output logic                       ret_ch4_cor_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch4_cor_tag,
  output logic [1:0]                 ret_ch4_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]    ret_ch4_cor_device,
  output logic [8*CODEWORDS-1:0]     ret_ch4_cor_data,

  input  logic [DFI_WIDTH-1:0]       dfi_ch5_rddata_a,
  input  logic                       dfi_ch5_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]       dfi_ch5_rddata_b,
  input  logic                       dfi_ch5_rddata_valid_b,
  input  logic                       rdi_ch5_valid,
  input  logic                       rdi_ch5_sub,
  input  logic [TAG_WIDTH-1:0]       rdi_ch5_tag,
  input  logic [RANK_WIDTH-1:0]      rdi_ch5_rank,
  input  logic [BANK_WIDTH-1:0]      rdi_ch5_bank,
  input  logic [ROW_WIDTH-1:0]       rdi_ch5_row,
  input  logic                       rdi_ch5_retry,
  output logic                       rdi_ch5_ready,
  output logic                       rdi_ch5_retry_ready,
  output logic                       rty_ch5_valid,
  output logic                       rty_ch5_sub,
  output logic [TAG_WIDTH-1:0]       rty_ch5_tag,
  output logic [RANK_WIDTH-1:0]      rty_ch5_rank,
  output logic [BANK_WIDTH-1:0]      rty_ch5_bank,
  output logic [ROW_WIDTH-1:0]       rty_ch5_row,
  input  logic                       rty_ch5_ready,
  output logic                       ret_ch5_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch5_tag,
  output logic [1:0]                 ret_ch5_status,
  output logic [LINE_WIDTH-1:0]      ret_ch5_data,
  output logic                       ret_ch5_cor_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch5_cor_tag,
  output logic [1:0]                 ret_ch5_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]    ret_ch5_cor_device,
  output logic [8*CODEWORDS-1:0]     ret_ch5_cor_data,

  input  logic [DFI_WIDTH-1:0]       dfi_ch6_rddata_a,
  input  logic                       dfi_ch6_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]       dfi_ch6_rddata_b,
  input  logic                       dfi_ch6_rddata_valid_b,
  input  logic                       rdi_ch6_valid,
  input  logic                       rdi_ch6_sub,
  input  logic [TAG_WIDTH-1:0]       rdi_ch6_tag,
  input  logic [RANK_WIDTH-1:0]      rdi_ch6_rank,
  input  logic [BANK_WIDTH-1:0]      rdi_ch6_bank,
  input  logic [ROW_WIDTH-1:0]       rdi_ch6_row,
  input  logic                       rdi_ch6_retry,
  output logic                       rdi_ch6_ready,
  output logic                       rdi_ch6_retry_ready,
  output logic                       rty_ch6_valid,
  output logic                       rty_ch6_sub,
  output logic [TAG_WIDTH-1:0]       rty_ch6_tag,
  output logic [RANK_WIDTH-1:0]      rty_ch6_rank,
  output logic [BANK_WIDTH-1:0]      rty_ch6_bank,
  output logic [ROW_WIDTH-1:0]       rty_ch6_row,
  input  logic                       rty_ch6_ready,
  output logic                       ret_ch6_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch6_tag,
  output logic [1:0]                 ret_ch6_status,
  output logic [LINE_WIDTH-1:0]      ret_ch6_data,
  output logic                       ret_ch6_cor_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch6_cor_tag,
  output logic [1:0]                 ret_ch6_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]    ret_ch6_cor_device,
  output logic [8*CODEWORDS-1:0]     ret_ch6_cor_data,

  input  logic [DFI_WIDTH-1:0]       dfi_ch7_rddata_a,
  input  logic                       dfi_ch7_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]       dfi_ch7_rddata_b,
  input  logic                       dfi_ch7_rddata_valid_b,
  input  logic                       rdi_ch7_valid,
  input  logic                       rdi_ch7_sub,
  input  logic [TAG_WIDTH-1:0]       rdi_ch7_tag,
  input  logic [RANK_WIDTH-1:0]      rdi_ch7_rank,
  input  logic [BANK_WIDTH-1:0]      rdi_ch7_bank,
  input  logic [ROW_WIDTH-1:0]       rdi_ch7_row,
  input  logic                       rdi_ch7_retry,
  output logic                       rdi_ch7_ready,
  output logic                       rdi_ch7_retry_ready,
  output logic                       rty_ch7_valid,
  output logic                       rty_ch7_sub,
  output logic [TAG_WIDTH-1:0]       rty_ch7_tag,
  output logic [RANK_WIDTH-1:0]      rty_ch7_rank,
  output logic [BANK_WIDTH-1:0]      rty_ch7_bank,
  output logic [ROW_WIDTH-1:0]       rty_ch7_row,
  input  logic                       rty_ch7_ready,
  output logic                       ret_ch7_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch7_tag,
  output logic [1:0]                 ret_ch7_status,
  output logic [LINE_WIDTH-1:0]      ret_ch7_data,
  output logic                       ret_ch7_cor_valid,
  output logic [TAG_WIDTH-1:0]       ret_ch7_cor_tag,
  output logic [1:0]                 ret_ch7_cor_verdict,
  output logic [DEVICE_WIDTH-1:0]    ret_ch7_cor_device,
  output logic [8*CODEWORDS-1:0]     ret_ch7_cor_data,

  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  input  logic [3:0]                 apb_pstrb,
  input  logic [2:0]                 apb_pprot,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr
);

  logic                                    rst_core_sync_n;
  logic                                    rst_apb_n;
  logic [CHANNELS:0][CHAINS-1:0]           chain;

  logic [CHANNELS-1:0]                     err_valid;
  logic [CHANNELS-1:0][1:0]                err_kind;
  logic [CHANNELS-1:0]                     err_sub;
  logic [CHANNELS-1:0][RANK_WIDTH-1:0]     err_rank;
  logic [CHANNELS-1:0][BANK_WIDTH-1:0]     err_bank;
  logic [CHANNELS-1:0][ROW_WIDTH-1:0]      err_row;
  logic [CHANNELS-1:0][DEVICE_WIDTH-1:0]   err_device;

  logic [CHANNELS-1:0][3:0]                kind_select;
  logic [CHANNELS-1:0][7:0]                count_select;
  logic [CHANNELS-1:0][1:0]                report_kind;
  logic [CHANNELS-1:0]                     report_sub;
  logic [CHANNELS-1:0][RANK_WIDTH-1:0]     report_rank;
  logic [CHANNELS-1:0][BANK_WIDTH-1:0]     report_bank;
  logic [CHANNELS-1:0][ROW_WIDTH-1:0]      report_row;
  logic [CHANNELS-1:0][DEVICE_WIDTH-1:0]   report_device;

  logic [CHANNELS-1:0]                     mrk_valid;
  logic [CHANNELS-1:0]                     mrk_ready;
  logic [CHANNELS-1:0]                     mrk_write;
  logic [CHANNELS-1:0][MAP_INDEX_WIDTH-1:0] mrk_index;
  logic [CHANNELS-1:0][MAP_DATA_WIDTH-1:0] mrk_wdata;
  logic [CHANNELS-1:0]                     mrk_rvalid;
  logic [CHANNELS-1:0][MAP_DATA_WIDTH-1:0] mrk_rdata;

  logic [CHANNELS-1:0]                     mark_valid;
  logic [CHANNELS-1:0][MAP_INDEX_WIDTH-1:0] mark_index;
  logic [CHANNELS-1:0][DEVICE_WIDTH-1:0]   mark_device;

  logic                                    cross_start;
  logic                                    cross_done;
  logic                                    cross_error;
  logic [31:0]                             cross_rdata;
  logic                                    core_ready_sync;
  logic                                    access_valid;
  logic [11:0]                             access_addr;
  logic [31:0]                             access_wdata;
  logic [3:0]                              access_strobe;
  logic                                    access_write;
  logic                                    access_done;
  logic [31:0]                             access_rdata;

  logic                                    mark_enable;
  logic [7:0]                              threshold;
  logic [23:0]                             leak_interval;
  logic [CHANNELS-1:0]                     map_start;
  logic [MAP_INDEX_WIDTH-1:0]              map_index;
  logic [CHANNELS-1:0]                     map_done;
  logic                                    read_load;
  logic [31:0]                             rank_word;
  logic [15:0]                             error_word;
  logic [31:0]                             log_word;
  logic                                    log_pop;
  logic [15:0]                             log_overflow;
  logic [CHANNELS-1:0][7:0]                lost_count;
  logic [CHANNELS-1:0][11:0]               lost_mark;

  // resets
  ckd_reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  ckd_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .test_mode (test_mode),
    .rst_out_n (rst_apb_n)
  );

  // scan chains through the partitions
  assign chain[0] = scan_in[CHAINS-1:0];
  assign scan_out[CHAINS-1:0] = chain[CHANNELS];

  // the pclk chain is stitched in the layout
  assign scan_out[CHAINS] = 1'b0;

  // partitions
  ckd_part u_part0 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (chain[0]),
    .scan_out           (chain[1]),
    .dfi_rddata_a       (dfi_ch0_rddata_a),
    .dfi_rddata_valid_a (dfi_ch0_rddata_valid_a),
    .dfi_rddata_b       (dfi_ch0_rddata_b),
    .dfi_rddata_valid_b (dfi_ch0_rddata_valid_b),
    .rdi_valid          (rdi_ch0_valid),
    .rdi_sub            (rdi_ch0_sub),
    .rdi_tag            (rdi_ch0_tag),
    .rdi_rank           (rdi_ch0_rank),
    .rdi_bank           (rdi_ch0_bank),
    .rdi_row            (rdi_ch0_row),
    .rdi_retry          (rdi_ch0_retry),
    .rdi_ready          (rdi_ch0_ready),
    .rdi_retry_ready    (rdi_ch0_retry_ready),
    .rty_valid          (rty_ch0_valid),
    .rty_sub            (rty_ch0_sub),
    .rty_tag            (rty_ch0_tag),
    .rty_rank           (rty_ch0_rank),
    .rty_bank           (rty_ch0_bank),
    .rty_row            (rty_ch0_row),
    .rty_ready          (rty_ch0_ready),
    .ret_valid          (ret_ch0_valid),
    .ret_tag            (ret_ch0_tag),
    .ret_status         (ret_ch0_status),
    .ret_data           (ret_ch0_data),
    .ret_cor_valid      (ret_ch0_cor_valid),
    .ret_cor_tag        (ret_ch0_cor_tag),
    .ret_cor_verdict    (ret_ch0_cor_verdict),
    .ret_cor_device     (ret_ch0_cor_device),
    .ret_cor_data       (ret_ch0_cor_data),
    .err_valid          (err_valid[0]),
    .err_kind           (err_kind[0]),
    .err_sub            (err_sub[0]),
    .err_rank           (err_rank[0]),
    .err_bank           (err_bank[0]),
    .err_row            (err_row[0]),
    .err_device         (err_device[0]),
    .mrk_valid          (mrk_valid[0]),
    .mrk_ready          (mrk_ready[0]),
    .mrk_write          (mrk_write[0]),
    .mrk_index          (mrk_index[0]),
    .mrk_wdata          (mrk_wdata[0]),
    .mrk_rvalid         (mrk_rvalid[0]),
    .mrk_rdata          (mrk_rdata[0])
  );

  ckd_part u_part1 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (chain[1]),
    .scan_out           (chain[2]),
    .dfi_rddata_a       (dfi_ch1_rddata_a),
    .dfi_rddata_valid_a (dfi_ch1_rddata_valid_a),
    .dfi_rddata_b       (dfi_ch1_rddata_b),
    .dfi_rddata_valid_b (dfi_ch1_rddata_valid_b),
    .rdi_valid          (rdi_ch1_valid),
    .rdi_sub            (rdi_ch1_sub),
    .rdi_tag            (rdi_ch1_tag),
    .rdi_rank           (rdi_ch1_rank),
    .rdi_bank           (rdi_ch1_bank),
    .rdi_row            (rdi_ch1_row),
    .rdi_retry          (rdi_ch1_retry),
    .rdi_ready          (rdi_ch1_ready),
    .rdi_retry_ready    (rdi_ch1_retry_ready),
    .rty_valid          (rty_ch1_valid),
    .rty_sub            (rty_ch1_sub),
    .rty_tag            (rty_ch1_tag),
    .rty_rank           (rty_ch1_rank),
    .rty_bank           (rty_ch1_bank),
    .rty_row            (rty_ch1_row),
    .rty_ready          (rty_ch1_ready),
    .ret_valid          (ret_ch1_valid),
    .ret_tag            (ret_ch1_tag),
    .ret_status         (ret_ch1_status),
    .ret_data           (ret_ch1_data),
    .ret_cor_valid      (ret_ch1_cor_valid),
    .ret_cor_tag        (ret_ch1_cor_tag),
    .ret_cor_verdict    (ret_ch1_cor_verdict),
    .ret_cor_device     (ret_ch1_cor_device),
    .ret_cor_data       (ret_ch1_cor_data),
    .err_valid          (err_valid[1]),
    .err_kind           (err_kind[1]),
    .err_sub            (err_sub[1]),
    .err_rank           (err_rank[1]),
    .err_bank           (err_bank[1]),
    .err_row            (err_row[1]),
    .err_device         (err_device[1]),
    .mrk_valid          (mrk_valid[1]),
    .mrk_ready          (mrk_ready[1]),
    .mrk_write          (mrk_write[1]),
    .mrk_index          (mrk_index[1]),
    .mrk_wdata          (mrk_wdata[1]),
    .mrk_rvalid         (mrk_rvalid[1]),
    .mrk_rdata          (mrk_rdata[1])
  );

  ckd_part u_part2 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (chain[2]),
    .scan_out           (chain[3]),
    .dfi_rddata_a       (dfi_ch2_rddata_a),
    .dfi_rddata_valid_a (dfi_ch2_rddata_valid_a),
    .dfi_rddata_b       (dfi_ch2_rddata_b),
    .dfi_rddata_valid_b (dfi_ch2_rddata_valid_b),
    .rdi_valid          (rdi_ch2_valid),
    .rdi_sub            (rdi_ch2_sub),
    .rdi_tag            (rdi_ch2_tag),
    .rdi_rank           (rdi_ch2_rank),
    .rdi_bank           (rdi_ch2_bank),
    .rdi_row            (rdi_ch2_row),
    .rdi_retry          (rdi_ch2_retry),
    .rdi_ready          (rdi_ch2_ready),
    .rdi_retry_ready    (rdi_ch2_retry_ready),
    .rty_valid          (rty_ch2_valid),
    .rty_sub            (rty_ch2_sub),
    .rty_tag            (rty_ch2_tag),
    .rty_rank           (rty_ch2_rank),
    .rty_bank           (rty_ch2_bank),
    .rty_row            (rty_ch2_row),
    .rty_ready          (rty_ch2_ready),
    .ret_valid          (ret_ch2_valid),
    .ret_tag            (ret_ch2_tag),
    .ret_status         (ret_ch2_status),
    .ret_data           (ret_ch2_data),
    .ret_cor_valid      (ret_ch2_cor_valid),
    .ret_cor_tag        (ret_ch2_cor_tag),
    .ret_cor_verdict    (ret_ch2_cor_verdict),
    .ret_cor_device     (ret_ch2_cor_device),
    .ret_cor_data       (ret_ch2_cor_data),
    .err_valid          (err_valid[2]),
    .err_kind           (err_kind[2]),
    .err_sub            (err_sub[2]),
    .err_rank           (err_rank[2]),
    .err_bank           (err_bank[2]),
    .err_row            (err_row[2]),
    .err_device         (err_device[2]),
    .mrk_valid          (mrk_valid[2]),
    .mrk_ready          (mrk_ready[2]),
    .mrk_write          (mrk_write[2]),
    .mrk_index          (mrk_index[2]),
    .mrk_wdata          (mrk_wdata[2]),
    .mrk_rvalid         (mrk_rvalid[2]),
    .mrk_rdata          (mrk_rdata[2])
  );

  ckd_part u_part3 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (chain[3]),
    .scan_out           (chain[4]),
    .dfi_rddata_a       (dfi_ch3_rddata_a),
    .dfi_rddata_valid_a (dfi_ch3_rddata_valid_a),
    .dfi_rddata_b       (dfi_ch3_rddata_b),
    .dfi_rddata_valid_b (dfi_ch3_rddata_valid_b),
    .rdi_valid          (rdi_ch3_valid),
    .rdi_sub            (rdi_ch3_sub),
    .rdi_tag            (rdi_ch3_tag),
    .rdi_rank           (rdi_ch3_rank),
    .rdi_bank           (rdi_ch3_bank),
    .rdi_row            (rdi_ch3_row),
    .rdi_retry          (rdi_ch3_retry),
    .rdi_ready          (rdi_ch3_ready),
    .rdi_retry_ready    (rdi_ch3_retry_ready),
    .rty_valid          (rty_ch3_valid),
    .rty_sub            (rty_ch3_sub),
    .rty_tag            (rty_ch3_tag),
    .rty_rank           (rty_ch3_rank),
    .rty_bank           (rty_ch3_bank),
    .rty_row            (rty_ch3_row),
    .rty_ready          (rty_ch3_ready),
    .ret_valid          (ret_ch3_valid),
    .ret_tag            (ret_ch3_tag),
    .ret_status         (ret_ch3_status),
    .ret_data           (ret_ch3_data),
    .ret_cor_valid      (ret_ch3_cor_valid),
    .ret_cor_tag        (ret_ch3_cor_tag),
    .ret_cor_verdict    (ret_ch3_cor_verdict),
    .ret_cor_device     (ret_ch3_cor_device),
    .ret_cor_data       (ret_ch3_cor_data),
    .err_valid          (err_valid[3]),
    .err_kind           (err_kind[3]),
    .err_sub            (err_sub[3]),
    .err_rank           (err_rank[3]),
    .err_bank           (err_bank[3]),
    .err_row            (err_row[3]),
    .err_device         (err_device[3]),
    .mrk_valid          (mrk_valid[3]),
    .mrk_ready          (mrk_ready[3]),
    .mrk_write          (mrk_write[3]),
    .mrk_index          (mrk_index[3]),
    .mrk_wdata          (mrk_wdata[3]),
    .mrk_rvalid         (mrk_rvalid[3]),
    .mrk_rdata          (mrk_rdata[3])
  );

  ckd_part u_part4 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (chain[4]),
    .scan_out           (chain[5]),
    .dfi_rddata_a       (dfi_ch4_rddata_a),
    .dfi_rddata_valid_a (dfi_ch4_rddata_valid_a),
    .dfi_rddata_b       (dfi_ch4_rddata_b),
    .dfi_rddata_valid_b (dfi_ch4_rddata_valid_b),
    .rdi_valid          (rdi_ch4_valid),
    .rdi_sub            (rdi_ch4_sub),
    .rdi_tag            (rdi_ch4_tag),
    .rdi_rank           (rdi_ch4_rank),
    .rdi_bank           (rdi_ch4_bank),
    .rdi_row            (rdi_ch4_row),
    .rdi_retry          (rdi_ch4_retry),
    .rdi_ready          (rdi_ch4_ready),
    .rdi_retry_ready    (rdi_ch4_retry_ready),
    .rty_valid          (rty_ch4_valid),
    .rty_sub            (rty_ch4_sub),
    .rty_tag            (rty_ch4_tag),
    .rty_rank           (rty_ch4_rank),
    .rty_bank           (rty_ch4_bank),
    .rty_row            (rty_ch4_row),
    .rty_ready          (rty_ch4_ready),
    .ret_valid          (ret_ch4_valid),
    .ret_tag            (ret_ch4_tag),
    .ret_status         (ret_ch4_status),
    .ret_data           (ret_ch4_data),
    .ret_cor_valid      (ret_ch4_cor_valid),
    .ret_cor_tag        (ret_ch4_cor_tag),
    .ret_cor_verdict    (ret_ch4_cor_verdict),
    .ret_cor_device     (ret_ch4_cor_device),
    .ret_cor_data       (ret_ch4_cor_data),
    .err_valid          (err_valid[4]),
    .err_kind           (err_kind[4]),
    .err_sub            (err_sub[4]),
    .err_rank           (err_rank[4]),
    .err_bank           (err_bank[4]),
    .err_row            (err_row[4]),
    .err_device         (err_device[4]),
    .mrk_valid          (mrk_valid[4]),
    .mrk_ready          (mrk_ready[4]),
    .mrk_write          (mrk_write[4]),
    .mrk_index          (mrk_index[4]),
    .mrk_wdata          (mrk_wdata[4]),
    .mrk_rvalid         (mrk_rvalid[4]),
    .mrk_rdata          (mrk_rdata[4])
  );

  ckd_part u_part5 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (chain[5]),
    .scan_out           (chain[6]),
    .dfi_rddata_a       (dfi_ch5_rddata_a),
    .dfi_rddata_valid_a (dfi_ch5_rddata_valid_a),
    .dfi_rddata_b       (dfi_ch5_rddata_b),
    .dfi_rddata_valid_b (dfi_ch5_rddata_valid_b),
    .rdi_valid          (rdi_ch5_valid),
    .rdi_sub            (rdi_ch5_sub),
    .rdi_tag            (rdi_ch5_tag),
    .rdi_rank           (rdi_ch5_rank),
    .rdi_bank           (rdi_ch5_bank),
    .rdi_row            (rdi_ch5_row),
    .rdi_retry          (rdi_ch5_retry),
    .rdi_ready          (rdi_ch5_ready),
    .rdi_retry_ready    (rdi_ch5_retry_ready),
    .rty_valid          (rty_ch5_valid),
    .rty_sub            (rty_ch5_sub),
    .rty_tag            (rty_ch5_tag),
    .rty_rank           (rty_ch5_rank),
    .rty_bank           (rty_ch5_bank),
    .rty_row            (rty_ch5_row),
    .rty_ready          (rty_ch5_ready),
    .ret_valid          (ret_ch5_valid),
    .ret_tag            (ret_ch5_tag),
    .ret_status         (ret_ch5_status),
    .ret_data           (ret_ch5_data),
    .ret_cor_valid      (ret_ch5_cor_valid),
    .ret_cor_tag        (ret_ch5_cor_tag),
    .ret_cor_verdict    (ret_ch5_cor_verdict),
    .ret_cor_device     (ret_ch5_cor_device),
    .ret_cor_data       (ret_ch5_cor_data),
    .err_valid          (err_valid[5]),
    .err_kind           (err_kind[5]),
    .err_sub            (err_sub[5]),
    .err_rank           (err_rank[5]),
    .err_bank           (err_bank[5]),
    .err_row            (err_row[5]),
    .err_device         (err_device[5]),
    .mrk_valid          (mrk_valid[5]),
    .mrk_ready          (mrk_ready[5]),
    .mrk_write          (mrk_write[5]),
    .mrk_index          (mrk_index[5]),
    .mrk_wdata          (mrk_wdata[5]),
    .mrk_rvalid         (mrk_rvalid[5]),
    .mrk_rdata          (mrk_rdata[5])
  );

  ckd_part u_part6 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (chain[6]),
    .scan_out           (chain[7]),
    .dfi_rddata_a       (dfi_ch6_rddata_a),
    .dfi_rddata_valid_a (dfi_ch6_rddata_valid_a),
    .dfi_rddata_b       (dfi_ch6_rddata_b),
    .dfi_rddata_valid_b (dfi_ch6_rddata_valid_b),
    .rdi_valid          (rdi_ch6_valid),
    .rdi_sub            (rdi_ch6_sub),
    .rdi_tag            (rdi_ch6_tag),
    .rdi_rank           (rdi_ch6_rank),
    .rdi_bank           (rdi_ch6_bank),
    .rdi_row            (rdi_ch6_row),
    .rdi_retry          (rdi_ch6_retry),
    .rdi_ready          (rdi_ch6_ready),
    .rdi_retry_ready    (rdi_ch6_retry_ready),
    .rty_valid          (rty_ch6_valid),
    .rty_sub            (rty_ch6_sub),
    .rty_tag            (rty_ch6_tag),
    .rty_rank           (rty_ch6_rank),
    .rty_bank           (rty_ch6_bank),
    .rty_row            (rty_ch6_row),
    .rty_ready          (rty_ch6_ready),
    .ret_valid          (ret_ch6_valid),
    .ret_tag            (ret_ch6_tag),
    .ret_status         (ret_ch6_status),
    .ret_data           (ret_ch6_data),
    .ret_cor_valid      (ret_ch6_cor_valid),
    .ret_cor_tag        (ret_ch6_cor_tag),
    .ret_cor_verdict    (ret_ch6_cor_verdict),
    .ret_cor_device     (ret_ch6_cor_device),
    .ret_cor_data       (ret_ch6_cor_data),
    .err_valid          (err_valid[6]),
    .err_kind           (err_kind[6]),
    .err_sub            (err_sub[6]),
    .err_rank           (err_rank[6]),
    .err_bank           (err_bank[6]),
    .err_row            (err_row[6]),
    .err_device         (err_device[6]),
    .mrk_valid          (mrk_valid[6]),
    .mrk_ready          (mrk_ready[6]),
    .mrk_write          (mrk_write[6]),
    .mrk_index          (mrk_index[6]),
    .mrk_wdata          (mrk_wdata[6]),
    .mrk_rvalid         (mrk_rvalid[6]),
    .mrk_rdata          (mrk_rdata[6])
  );

  ckd_part u_part7 (
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_sync_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (chain[7]),
    .scan_out           (chain[8]),
    .dfi_rddata_a       (dfi_ch7_rddata_a),
    .dfi_rddata_valid_a (dfi_ch7_rddata_valid_a),
    .dfi_rddata_b       (dfi_ch7_rddata_b),
    .dfi_rddata_valid_b (dfi_ch7_rddata_valid_b),
    .rdi_valid          (rdi_ch7_valid),
    .rdi_sub            (rdi_ch7_sub),
    .rdi_tag            (rdi_ch7_tag),
    .rdi_rank           (rdi_ch7_rank),
    .rdi_bank           (rdi_ch7_bank),
    .rdi_row            (rdi_ch7_row),
    .rdi_retry          (rdi_ch7_retry),
    .rdi_ready          (rdi_ch7_ready),
    .rdi_retry_ready    (rdi_ch7_retry_ready),
    .rty_valid          (rty_ch7_valid),
    .rty_sub            (rty_ch7_sub),
    .rty_tag            (rty_ch7_tag),
    .rty_rank           (rty_ch7_rank),
    .rty_bank           (rty_ch7_bank),
    .rty_row            (rty_ch7_row),
    .rty_ready          (rty_ch7_ready),
    .ret_valid          (ret_ch7_valid),
    .ret_tag            (ret_ch7_tag),
    .ret_status         (ret_ch7_status),
    .ret_data           (ret_ch7_data),
    .ret_cor_valid      (ret_ch7_cor_valid),
    .ret_cor_tag        (ret_ch7_cor_tag),
    .ret_cor_verdict    (ret_ch7_cor_verdict),
    .ret_cor_device     (ret_ch7_cor_device),
    .ret_cor_data       (ret_ch7_cor_data),
    .err_valid          (err_valid[7]),
    .err_kind           (err_kind[7]),
    .err_sub            (err_sub[7]),
    .err_rank           (err_rank[7]),
    .err_bank           (err_bank[7]),
    .err_row            (err_row[7]),
    .err_device         (err_device[7]),
    .mrk_valid          (mrk_valid[7]),
    .mrk_ready          (mrk_ready[7]),
    .mrk_write          (mrk_write[7]),
    .mrk_index          (mrk_index[7]),
    .mrk_wdata          (mrk_wdata[7]),
    .mrk_rvalid         (mrk_rvalid[7]),
    .mrk_rdata          (mrk_rdata[7])
  );

  // error reports, registered once with their kind and rank decoded
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_report
    logic                    gated_clk;
    logic [1:0]              kind;
    logic                    sub;
    logic [RANK_WIDTH-1:0]   rank;
    logic [BANK_WIDTH-1:0]   bank;
    logic [ROW_WIDTH-1:0]    row;
    logic [DEVICE_WIDTH-1:0] device;

    always_ff @(posedge clk_core) begin
      if (!rst_core_sync_n) begin
        kind_select[ch] <= 4'd0;
        count_select[ch] <= 8'd0;
      end else begin
        for (int k = 0; k < 4; k++) begin
          kind_select[ch][k] <= err_valid[ch] & (err_kind[ch] == 2'(k));
        end
        for (int s = 0; s < 8; s++) begin
          count_select[ch][s] <= err_valid[ch] & (err_kind[ch] == KIND_CORRECTED) & ({err_sub[ch], err_rank[ch]} == 3'(s));
        end
      end
    end

    ckd_clock_gate u_gate (
      .clk       (clk_core),
      .enable    (err_valid[ch]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      kind <= err_kind[ch];
      sub <= err_sub[ch];
      rank <= err_rank[ch];
      bank <= err_bank[ch];
      row <= err_row[ch];
      device <= err_device[ch];
    end

    assign report_kind[ch] = kind;
    assign report_sub[ch] = sub;
    assign report_rank[ch] = rank;
    assign report_bank[ch] = bank;
    assign report_row[ch] = row;
    assign report_device[ch] = device;
  end

  // apb slave and crossing
  ckd_apb u_apb (
    .pclk        (pclk),
    .rst_n       (rst_apb_n),
    .scan_en     (scan_en),
    .apb_psel    (apb_psel),
    .apb_paddr   (apb_paddr),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .cross_start (cross_start),
    .cross_done  (cross_done),
    .cross_error (cross_error),
    .cross_rdata (cross_rdata),
    .core_ready  (core_ready_sync)
  );

  ckd_cdc u_cdc (
    .pclk            (pclk),
    .rst_apb_n       (rst_apb_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_sync_n),
    .scan_en         (scan_en),
    .start           (cross_start),
    .start_addr      (apb_paddr),
    .start_wdata     (apb_pwdata),
    .start_strobe    (apb_pstrb),
    .start_write     (apb_pwrite),
    .done            (cross_done),
    .error           (cross_error),
    .done_rdata      (cross_rdata),
    .core_ready_sync (core_ready_sync),
    .access_valid    (access_valid),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_strobe   (access_strobe),
    .access_write    (access_write),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // core registers
  ckd_registers u_registers (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .access_valid  (access_valid),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_strobe (access_strobe),
    .access_write  (access_write),
    .access_done   (access_done),
    .access_rdata  (access_rdata),
    .mark_enable   (mark_enable),
    .threshold     (threshold),
    .leak_interval (leak_interval),
    .map_start     (map_start),
    .map_index     (map_index),
    .map_done      (map_done),
    .map_rdata     (mrk_rdata),
    .read_load     (read_load),
    .rank_word     (rank_word),
    .error_word    (error_word),
    .log_word      (log_word),
    .log_pop       (log_pop),
    .log_overflow  (log_overflow),
    .lost_count    (lost_count),
    .lost_mark     (lost_mark)
  );

  ckd_rank_counters u_rank_counters (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .mark_enable   (mark_enable),
    .threshold     (threshold),
    .leak_interval (leak_interval),
    .count_select  (count_select),
    .report_sub    (report_sub),
    .report_rank   (report_rank),
    .report_row    (report_row),
    .report_device (report_device),
    .read_load     (read_load),
    .read_index    (access_addr[7:2]),
    .read_word     (rank_word),
    .mark_valid    (mark_valid),
    .mark_index    (mark_index),
    .mark_device   (mark_device)
  );

  ckd_report u_report (
    .clk           (clk_core),
    .rst_n         (rst_core_sync_n),
    .scan_en       (scan_en),
    .kind_select   (kind_select),
    .report_kind   (report_kind),
    .report_sub    (report_sub),
    .report_rank   (report_rank),
    .report_bank   (report_bank),
    .report_row    (report_row),
    .report_device (report_device),
    .read_load     (read_load),
    .read_index    (access_addr[6:2]),
    .count_word    (error_word),
    .log_word      (log_word),
    .log_pop       (log_pop),
    .log_overflow  (log_overflow)
  );

  // erasure map ports
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_map
    ckd_mark_arbiter u_mark_arbiter (
      .clk         (clk_core),
      .rst_n       (rst_core_sync_n),
      .scan_en     (scan_en),
      .mark_valid  (mark_valid[ch]),
      .mark_index  (mark_index[ch]),
      .mark_device (mark_device[ch]),
      .map_start   (map_start[ch]),
      .map_write   (access_write),
      .map_index   (map_index),
      .map_wdata   (access_wdata),
      .map_strobe  (access_strobe),
      .map_done    (map_done[ch]),
      .mrk_valid   (mrk_valid[ch]),
      .mrk_ready   (mrk_ready[ch]),
      .mrk_write   (mrk_write[ch]),
      .mrk_index   (mrk_index[ch]),
      .mrk_wdata   (mrk_wdata[ch]),
      .mrk_rvalid  (mrk_rvalid[ch]),
      .mrk_rdata   (mrk_rdata[ch]),
      .lost_count  (lost_count[ch]),
      .lost_mark   (lost_mark[ch])
    );
  end

endmodule
