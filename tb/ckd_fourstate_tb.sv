`timescale 1ns/1ps

module ckd_fourstate_tb;

  import ckd_ref_pkg::*;

  localparam int CHANNELS = 8;
  localparam int CLEAR_CYCLES = 256;

  // clocks, resets and test inputs
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // channel ports
  logic [HALF_WIDTH-1:0] dfi_rddata_a [CHANNELS];
  logic                  dfi_rddata_valid_a [CHANNELS];
  logic [HALF_WIDTH-1:0] dfi_rddata_b [CHANNELS];
  logic                  dfi_rddata_valid_b [CHANNELS];
  logic                  rdi_valid [CHANNELS];
  logic                  rdi_sub [CHANNELS];
  logic [9:0]            rdi_tag [CHANNELS];
  logic [1:0]            rdi_rank [CHANNELS];
  logic [4:0]            rdi_bank [CHANNELS];
  logic [4:0]            rdi_row [CHANNELS];
  logic                  rdi_retry [CHANNELS];
  logic                  rdi_ready [CHANNELS];
  logic                  rdi_retry_ready [CHANNELS];
  logic                  rty_valid [CHANNELS];
  logic                  rty_sub [CHANNELS];
  logic [9:0]            rty_tag [CHANNELS];
  logic [1:0]            rty_rank [CHANNELS];
  logic [4:0]            rty_bank [CHANNELS];
  logic [4:0]            rty_row [CHANNELS];
  logic                  rty_ready [CHANNELS];
  logic                  ret_valid [CHANNELS];
  logic [9:0]            ret_tag [CHANNELS];
  logic [1:0]            ret_status [CHANNELS];
  logic [LINE_WIDTH-1:0] ret_data [CHANNELS];
  logic                  ret_cor_valid [CHANNELS];
  logic [9:0]            ret_cor_tag [CHANNELS];
  logic [1:0]            ret_cor_verdict [CHANNELS];
  logic [3:0]            ret_cor_device [CHANNELS];
  logic [63:0]           ret_cor_data [CHANNELS];

  // APB
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0]  apb_pstrb = '0;
  logic [2:0]  apb_pprot = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  ckd_top dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),

    .dfi_ch0_rddata_a(dfi_rddata_a[0]),
    .dfi_ch0_rddata_valid_a(dfi_rddata_valid_a[0]),
    .dfi_ch0_rddata_b(dfi_rddata_b[0]),
    .dfi_ch0_rddata_valid_b(dfi_rddata_valid_b[0]),
    .rdi_ch0_valid(rdi_valid[0]),
    .rdi_ch0_sub(rdi_sub[0]),
    .rdi_ch0_tag(rdi_tag[0]),
    .rdi_ch0_rank(rdi_rank[0]),
    .rdi_ch0_bank(rdi_bank[0]),
    .rdi_ch0_row(rdi_row[0]),
    .rdi_ch0_retry(rdi_retry[0]),
    .rdi_ch0_ready(rdi_ready[0]),
    .rdi_ch0_retry_ready(rdi_retry_ready[0]),
    .rty_ch0_valid(rty_valid[0]),
    .rty_ch0_sub(rty_sub[0]),
    .rty_ch0_tag(rty_tag[0]),
    .rty_ch0_rank(rty_rank[0]),
    .rty_ch0_bank(rty_bank[0]),
    .rty_ch0_row(rty_row[0]),
    .rty_ch0_ready(rty_ready[0]),
    .ret_ch0_valid(ret_valid[0]),
    .ret_ch0_tag(ret_tag[0]),
    .ret_ch0_status(ret_status[0]),
    .ret_ch0_data(ret_data[0]),
    .ret_ch0_cor_valid(ret_cor_valid[0]),
    .ret_ch0_cor_tag(ret_cor_tag[0]),
    .ret_ch0_cor_verdict(ret_cor_verdict[0]),
    .ret_ch0_cor_device(ret_cor_device[0]),
    .ret_ch0_cor_data(ret_cor_data[0]),

    .dfi_ch1_rddata_a(dfi_rddata_a[1]),
    .dfi_ch1_rddata_valid_a(dfi_rddata_valid_a[1]),
    .dfi_ch1_rddata_b(dfi_rddata_b[1]),
    .dfi_ch1_rddata_valid_b(dfi_rddata_valid_b[1]),
    .rdi_ch1_valid(rdi_valid[1]),
    .rdi_ch1_sub(rdi_sub[1]),
    .rdi_ch1_tag(rdi_tag[1]),
    .rdi_ch1_rank(rdi_rank[1]),
    .rdi_ch1_bank(rdi_bank[1]),
    .rdi_ch1_row(rdi_row[1]),
    .rdi_ch1_retry(rdi_retry[1]),
    .rdi_ch1_ready(rdi_ready[1]),
    .rdi_ch1_retry_ready(rdi_retry_ready[1]),
    .rty_ch1_valid(rty_valid[1]),
    .rty_ch1_sub(rty_sub[1]),
    .rty_ch1_tag(rty_tag[1]),
    .rty_ch1_rank(rty_rank[1]),
    .rty_ch1_bank(rty_bank[1]),
    .rty_ch1_row(rty_row[1]),
    .rty_ch1_ready(rty_ready[1]),
    .ret_ch1_valid(ret_valid[1]),
    .ret_ch1_tag(ret_tag[1]),
    .ret_ch1_status(ret_status[1]),
    .ret_ch1_data(ret_data[1]),
    .ret_ch1_cor_valid(ret_cor_valid[1]),
    .ret_ch1_cor_tag(ret_cor_tag[1]),
    .ret_ch1_cor_verdict(ret_cor_verdict[1]),
    .ret_ch1_cor_device(ret_cor_device[1]),
    .ret_ch1_cor_data(ret_cor_data[1]),

    .dfi_ch2_rddata_a(dfi_rddata_a[2]),
    .dfi_ch2_rddata_valid_a(dfi_rddata_valid_a[2]),
    .dfi_ch2_rddata_b(dfi_rddata_b[2]),
    .dfi_ch2_rddata_valid_b(dfi_rddata_valid_b[2]),
    .rdi_ch2_valid(rdi_valid[2]),
    .rdi_ch2_sub(rdi_sub[2]),
    .rdi_ch2_tag(rdi_tag[2]),
    .rdi_ch2_rank(rdi_rank[2]),
    .rdi_ch2_bank(rdi_bank[2]),
    .rdi_ch2_row(rdi_row[2]),
    .rdi_ch2_retry(rdi_retry[2]),
    .rdi_ch2_ready(rdi_ready[2]),
    .rdi_ch2_retry_ready(rdi_retry_ready[2]),
    .rty_ch2_valid(rty_valid[2]),
    .rty_ch2_sub(rty_sub[2]),
    .rty_ch2_tag(rty_tag[2]),
    .rty_ch2_rank(rty_rank[2]),
    .rty_ch2_bank(rty_bank[2]),
    .rty_ch2_row(rty_row[2]),
    .rty_ch2_ready(rty_ready[2]),
    .ret_ch2_valid(ret_valid[2]),
    .ret_ch2_tag(ret_tag[2]),
    .ret_ch2_status(ret_status[2]),
    .ret_ch2_data(ret_data[2]),
    .ret_ch2_cor_valid(ret_cor_valid[2]),
    .ret_ch2_cor_tag(ret_cor_tag[2]),
    .ret_ch2_cor_verdict(ret_cor_verdict[2]),
    .ret_ch2_cor_device(ret_cor_device[2]),
    .ret_ch2_cor_data(ret_cor_data[2]),

    .dfi_ch3_rddata_a(dfi_rddata_a[3]),
    .dfi_ch3_rddata_valid_a(dfi_rddata_valid_a[3]),
    .dfi_ch3_rddata_b(dfi_rddata_b[3]),
    .dfi_ch3_rddata_valid_b(dfi_rddata_valid_b[3]),
    .rdi_ch3_valid(rdi_valid[3]),
    .rdi_ch3_sub(rdi_sub[3]),
    .rdi_ch3_tag(rdi_tag[3]),
    .rdi_ch3_rank(rdi_rank[3]),
    .rdi_ch3_bank(rdi_bank[3]),
    .rdi_ch3_row(rdi_row[3]),
    .rdi_ch3_retry(rdi_retry[3]),
    .rdi_ch3_ready(rdi_ready[3]),
    .rdi_ch3_retry_ready(rdi_retry_ready[3]),
    .rty_ch3_valid(rty_valid[3]),
    .rty_ch3_sub(rty_sub[3]),
    .rty_ch3_tag(rty_tag[3]),
    .rty_ch3_rank(rty_rank[3]),
    .rty_ch3_bank(rty_bank[3]),
    .rty_ch3_row(rty_row[3]),
    .rty_ch3_ready(rty_ready[3]),
    .ret_ch3_valid(ret_valid[3]),
    .ret_ch3_tag(ret_tag[3]),
    .ret_ch3_status(ret_status[3]),
    .ret_ch3_data(ret_data[3]),
    .ret_ch3_cor_valid(ret_cor_valid[3]),
    .ret_ch3_cor_tag(ret_cor_tag[3]),
    .ret_ch3_cor_verdict(ret_cor_verdict[3]),
    .ret_ch3_cor_device(ret_cor_device[3]),
    .ret_ch3_cor_data(ret_cor_data[3]),

    .dfi_ch4_rddata_a(dfi_rddata_a[4]),
    .dfi_ch4_rddata_valid_a(dfi_rddata_valid_a[4]),
    .dfi_ch4_rddata_b(dfi_rddata_b[4]),
    .dfi_ch4_rddata_valid_b(dfi_rddata_valid_b[4]),
    .rdi_ch4_valid(rdi_valid[4]),
    .rdi_ch4_sub(rdi_sub[4]),
    .rdi_ch4_tag(rdi_tag[4]),
    .rdi_ch4_rank(rdi_rank[4]),
    .rdi_ch4_bank(rdi_bank[4]),
    .rdi_ch4_row(rdi_row[4]),
    .rdi_ch4_retry(rdi_retry[4]),
    .rdi_ch4_ready(rdi_ready[4]),
    .rdi_ch4_retry_ready(rdi_retry_ready[4]),
    .rty_ch4_valid(rty_valid[4]),
    .rty_ch4_sub(rty_sub[4]),
    .rty_ch4_tag(rty_tag[4]),
    .rty_ch4_rank(rty_rank[4]),
    .rty_ch4_bank(rty_bank[4]),
    .rty_ch4_row(rty_row[4]),
    .rty_ch4_ready(rty_ready[4]),
    .ret_ch4_valid(ret_valid[4]),
    .ret_ch4_tag(ret_tag[4]),
    .ret_ch4_status(ret_status[4]),
    .ret_ch4_data(ret_data[4]),
    .ret_ch4_cor_valid(ret_cor_valid[4]),
    .ret_ch4_cor_tag(ret_cor_tag[4]),
    .ret_ch4_cor_verdict(ret_cor_verdict[4]),
    .ret_ch4_cor_device(ret_cor_device[4]),
    .ret_ch4_cor_data(ret_cor_data[4]),

    .dfi_ch5_rddata_a(dfi_rddata_a[5]),
    .dfi_ch5_rddata_valid_a(dfi_rddata_valid_a[5]),
    .dfi_ch5_rddata_b(dfi_rddata_b[5]),
    .dfi_ch5_rddata_valid_b(dfi_rddata_valid_b[5]),
    .rdi_ch5_valid(rdi_valid[5]),
    .rdi_ch5_sub(rdi_sub[5]),
    .rdi_ch5_tag(rdi_tag[5]),
    .rdi_ch5_rank(rdi_rank[5]),
    .rdi_ch5_bank(rdi_bank[5]),
    .rdi_ch5_row(rdi_row[5]),
    .rdi_ch5_retry(rdi_retry[5]),
    .rdi_ch5_ready(rdi_ready[5]),
    .rdi_ch5_retry_ready(rdi_retry_ready[5]),
    .rty_ch5_valid(rty_valid[5]),
    .rty_ch5_sub(rty_sub[5]),
    .rty_ch5_tag(rty_tag[5]),
    .rty_ch5_rank(rty_rank[5]),
    .rty_ch5_bank(rty_bank[5]),
    .rty_ch5_row(rty_row[5]),
    .rty_ch5_ready(rty_ready[5]),
    .ret_ch5_valid(ret_valid[5]),
    .ret_ch5_tag(ret_tag[5]),
    .ret_ch5_status(ret_status[5]),
    .ret_ch5_data(ret_data[5]),
    .ret_ch5_cor_valid(ret_cor_valid[5]),
    .ret_ch5_cor_tag(ret_cor_tag[5]),
    .ret_ch5_cor_verdict(ret_cor_verdict[5]),
    .ret_ch5_cor_device(ret_cor_device[5]),
    .ret_ch5_cor_data(ret_cor_data[5]),

    .dfi_ch6_rddata_a(dfi_rddata_a[6]),
    .dfi_ch6_rddata_valid_a(dfi_rddata_valid_a[6]),
    .dfi_ch6_rddata_b(dfi_rddata_b[6]),
    .dfi_ch6_rddata_valid_b(dfi_rddata_valid_b[6]),
    .rdi_ch6_valid(rdi_valid[6]),
    .rdi_ch6_sub(rdi_sub[6]),
    .rdi_ch6_tag(rdi_tag[6]),
    .rdi_ch6_rank(rdi_rank[6]),
    .rdi_ch6_bank(rdi_bank[6]),
    .rdi_ch6_row(rdi_row[6]),
    .rdi_ch6_retry(rdi_retry[6]),
    .rdi_ch6_ready(rdi_ready[6]),
    .rdi_ch6_retry_ready(rdi_retry_ready[6]),
    .rty_ch6_valid(rty_valid[6]),
    .rty_ch6_sub(rty_sub[6]),
    .rty_ch6_tag(rty_tag[6]),
    .rty_ch6_rank(rty_rank[6]),
    .rty_ch6_bank(rty_bank[6]),
    .rty_ch6_row(rty_row[6]),
    .rty_ch6_ready(rty_ready[6]),
    .ret_ch6_valid(ret_valid[6]),
    .ret_ch6_tag(ret_tag[6]),
    .ret_ch6_status(ret_status[6]),
    .ret_ch6_data(ret_data[6]),
    .ret_ch6_cor_valid(ret_cor_valid[6]),
    .ret_ch6_cor_tag(ret_cor_tag[6]),
    .ret_ch6_cor_verdict(ret_cor_verdict[6]),
    .ret_ch6_cor_device(ret_cor_device[6]),
    .ret_ch6_cor_data(ret_cor_data[6]),

    .dfi_ch7_rddata_a(dfi_rddata_a[7]),
    .dfi_ch7_rddata_valid_a(dfi_rddata_valid_a[7]),
    .dfi_ch7_rddata_b(dfi_rddata_b[7]),
    .dfi_ch7_rddata_valid_b(dfi_rddata_valid_b[7]),
    .rdi_ch7_valid(rdi_valid[7]),
    .rdi_ch7_sub(rdi_sub[7]),
    .rdi_ch7_tag(rdi_tag[7]),
    .rdi_ch7_rank(rdi_rank[7]),
    .rdi_ch7_bank(rdi_bank[7]),
    .rdi_ch7_row(rdi_row[7]),
    .rdi_ch7_retry(rdi_retry[7]),
    .rdi_ch7_ready(rdi_ready[7]),
    .rdi_ch7_retry_ready(rdi_retry_ready[7]),
    .rty_ch7_valid(rty_valid[7]),
    .rty_ch7_sub(rty_sub[7]),
    .rty_ch7_tag(rty_tag[7]),
    .rty_ch7_rank(rty_rank[7]),
    .rty_ch7_bank(rty_bank[7]),
    .rty_ch7_row(rty_row[7]),
    .rty_ch7_ready(rty_ready[7]),
    .ret_ch7_valid(ret_valid[7]),
    .ret_ch7_tag(ret_tag[7]),
    .ret_ch7_status(ret_status[7]),
    .ret_ch7_data(ret_data[7]),
    .ret_ch7_cor_valid(ret_cor_valid[7]),
    .ret_ch7_cor_tag(ret_cor_tag[7]),
    .ret_ch7_cor_verdict(ret_cor_verdict[7]),
    .ret_ch7_cor_device(ret_cor_device[7]),
    .ret_ch7_cor_data(ret_cor_data[7]),

    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  int errors = 0;
  bit checking = 0;
  int cycle = 0;

  // clocks
  initial forever #0.625 clk_core = ~clk_core;

  initial begin
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  task automatic report(string message);
    errors++;
    if (errors <= 20)
      $error("cycle %0d: %s", cycle, message);
  endtask

  // control outputs of every channel, after the clear
  always @(negedge clk_core) begin
    cycle++;
    if (checking)
      for (int channel = 0; channel < CHANNELS; channel++)
        if ($isunknown({rdi_ready[channel], rdi_retry_ready[channel], rty_valid[channel], ret_valid[channel],
                        ret_cor_valid[channel]}))
          report($sformatf("channel %0d: control output unknown: rdi_ready %b rdi_retry_ready %b rty_valid %b ret_valid %b ret_cor_valid %b",
                           channel, rdi_ready[channel], rdi_retry_ready[channel], rty_valid[channel],
                           ret_valid[channel], ret_cor_valid[channel]));
  end

  always @(negedge pclk)
    if (checking && $isunknown({apb_pready, apb_pslverr}))
      report($sformatf("APB control output unknown: apb_pready %b apb_pslverr %b", apb_pready, apb_pslverr));

  task automatic wait_for(ref logic signal [CHANNELS], input int channel, input int limit, input string what);
    for (int count = 0; count < limit; count++) begin
      if (signal[channel] === 1'b1)
        return;
      @(negedge clk_core);
    end
    report($sformatf("no %s within %0d cycles", what, limit));
  endtask

  task automatic send_burst(burst_t burst);
    dfi_rddata_valid_a[0] = 1'b1;
    dfi_rddata_a[0] = burst[HALF_WIDTH-1:0];
    @(negedge clk_core);
    dfi_rddata_a[0] = burst[BURST_WIDTH-1:HALF_WIDTH];
    @(negedge clk_core);
    dfi_rddata_valid_a[0] = 1'b0;
  endtask

  initial begin
    line_t line;
    burst_t clean;
    burst_t failing;

    // one line, and the same with errors on devices 2 and 7
    line = {16{32'h5A3C_9617}};
    clean = encode_line(line);
    failing = burst_with_symbol(clean, 0, 2, burst_symbol(clean, 0, 2) ^ 8'h41);
    failing = burst_with_symbol(failing, 5, 7, burst_symbol(failing, 5, 7) ^ 8'h9C);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      dfi_rddata_a[channel] = '0;
      dfi_rddata_valid_a[channel] = 1'b0;
      dfi_rddata_b[channel] = '0;
      dfi_rddata_valid_b[channel] = 1'b0;
      rdi_valid[channel] = 1'b0;
      rdi_sub[channel] = 1'b0;
      rdi_tag[channel] = '0;
      rdi_rank[channel] = '0;
      rdi_bank[channel] = '0;
      rdi_row[channel] = '0;
      rdi_retry[channel] = 1'b0;
      rty_ready[channel] = 1'b0;
    end

    // both resets with the clocks running, then the clear
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    wait_for(rdi_ready, 0, CLEAR_CYCLES + 64, "end of the clear");
    checking = 1;

    // a read whose first attempt fails, then its re-issue, before any map write
    rdi_valid[0] = 1'b1;
    rdi_tag[0] = 10'd5;
    rdi_rank[0] = 2'd1;
    rdi_row[0] = 5'd3;
    @(negedge clk_core);
    rdi_valid[0] = 1'b0;
    repeat (12) @(negedge clk_core);
    send_burst(failing);
    wait_for(ret_cor_valid, 0, 8, "verdict of the first attempt");
    if (ret_cor_verdict[0] !== 2'd2)
      report($sformatf("first attempt verdict %b, expected retry", ret_cor_verdict[0]));
    wait_for(rty_valid, 0, 8, "retry request");
    rty_ready[0] = 1'b1;
    @(negedge clk_core);
    rty_ready[0] = 1'b0;
    wait_for(rdi_retry_ready, 0, 8, "rdi_retry_ready");
    rdi_valid[0] = 1'b1;
    rdi_retry[0] = 1'b1;
    @(negedge clk_core);
    rdi_valid[0] = 1'b0;
    rdi_retry[0] = 1'b0;
    repeat (12) @(negedge clk_core);
    send_burst(clean);
    wait_for(ret_cor_valid, 0, 8, "verdict of the re-issue");
    if ($isunknown({ret_cor_verdict[0], ret_cor_device[0]}) || ret_cor_verdict[0] !== 2'd0)
      report($sformatf("re-issue verdict %b device %b, expected clean", ret_cor_verdict[0], ret_cor_device[0]));

    // one APB read of STATUS
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = 12'h004;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int count = 0; count < 20 && apb_pready !== 1'b1; count++)
      @(negedge pclk);
    if (apb_pready !== 1'b1 || apb_prdata[0] !== 1'b1)
      report($sformatf("STATUS read: pready %b data %h", apb_pready, apb_prdata));
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;

    repeat (64) @(negedge clk_core);
    if (errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL: %0d unknown or wrong samples", errors);
    $finish;
  end

endmodule
