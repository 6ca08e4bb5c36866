`timescale 1ns/1ps

module ckd_tb;

  import ckd_ref_pkg::*;
  import ckd_tb_pkg::*;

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

  // register addresses
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h008;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_LEAK = 12'h010;
  localparam logic [11:0] ADDRESS_MAP_SELECT = 12'h020;
  localparam logic [11:0] ADDRESS_MAP_DATA = 12'h024;
  localparam logic [11:0] ADDRESS_RANK_COUNT = 12'h100;
  localparam logic [11:0] ADDRESS_ERROR_COUNT = 12'h200;
  localparam logic [11:0] ADDRESS_LOG_DATA = 12'h300;
  localparam logic [11:0] ADDRESS_LOG_OVERFLOW = 12'h304;
  localparam logic [11:0] ADDRESS_LOST_COUNT = 12'h040;
  localparam logic [11:0] ADDRESS_LOST_MARK = 12'h060;
  localparam logic [31:0] ID_VALUE = 32'h434B_0001;
  localparam logic [31:0] RANK_MASK = 32'h0FF0_0FF0;
  localparam int APB_TIMEOUT = 200;

  // The end of the clear reaches the pclk side through a synchronizer, so STATUS
  // and pslverr follow it by a few pclk cycles; the bench waits 5 of them.
  localparam int APB_SETTLE = 40;

  // bench state
  localparam string TEST_NAMES [11] = '{"workload", "retry", "core_reset", "apb_reset", "framing", "marks", "test_mode", "write_hazard", "random", "leak", "saturation"};
  bit bench_set_up = 0;
  bit known_test = 0;
  real core_period = 1.25;
  real pclk_period = 10.0;
  string test_name = "";
  int seed = 1;
  ckd_top_model top;
  ckd_channel channels [CHANNELS];
  ckd_random apb_random;
  channel_in_t drive [CHANNELS];
  channel_out_t sample [CHANNELS];
  bit stepping = 0;
  int core_cycle = 0;
  int watchdog_cycles = 60000;
  int log_overflow_base = 0;
  int apb_accesses = 0;
  event step_done;

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.3;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // pclk-domain outputs stay low from the third pclk edge of a presetn
  int presetn_edges = 0;

  always @(posedge pclk)
    if (presetn !== 1'b1)
      presetn_edges <= presetn_edges + 1;
    else
      presetn_edges <= 0;

  always @(negedge pclk)
    if (stepping && presetn !== 1'b1 && presetn_edges >= 3 && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
      fail($sformatf("apb_pready %b apb_pslverr %b while presetn is low", apb_pready, apb_pslverr));

  // one cycle of every channel, between the edges
  always @(negedge clk_core) begin
    core_cycle++;
    bench_cycle = core_cycle;
    if (stepping) begin
      sample_outputs();
      for (int channel = 0; channel < CHANNELS; channel++)
        channels[channel].step(core_cycle, sample[channel], drive[channel]);
      drive_inputs();
    end
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
      finish_bench();
    end
    if (bench_errors > 200)
      finish_bench();
    -> step_done;
  end

  function automatic void sample_outputs();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      sample[channel].rdi_ready = rdi_ready[channel];
      sample[channel].rdi_retry_ready = rdi_retry_ready[channel];
      sample[channel].rty_valid = rty_valid[channel];
      sample[channel].rty_sub = rty_sub[channel];
      sample[channel].rty_tag = rty_tag[channel];
      sample[channel].rty_rank = rty_rank[channel];
      sample[channel].rty_bank = rty_bank[channel];
      sample[channel].rty_row = rty_row[channel];
      sample[channel].ret_valid = ret_valid[channel];
      sample[channel].ret_tag = ret_tag[channel];
      sample[channel].ret_status = ret_status[channel];
      sample[channel].ret_data = ret_data[channel];
      sample[channel].ret_cor_valid = ret_cor_valid[channel];
      sample[channel].ret_cor_tag = ret_cor_tag[channel];
      sample[channel].ret_cor_verdict = ret_cor_verdict[channel];
      sample[channel].ret_cor_device = ret_cor_device[channel];
      sample[channel].ret_cor_data = ret_cor_data[channel];
    end
  endfunction

  function automatic void drive_inputs();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      dfi_rddata_a[channel] = drive[channel].dfi_a;
      dfi_rddata_valid_a[channel] = drive[channel].dfi_valid_a;
      dfi_rddata_b[channel] = drive[channel].dfi_b;
      dfi_rddata_valid_b[channel] = drive[channel].dfi_valid_b;
      rdi_valid[channel] = drive[channel].rdi_valid;
      rdi_sub[channel] = drive[channel].rdi_sub;
      rdi_tag[channel] = drive[channel].rdi_tag;
      rdi_rank[channel] = drive[channel].rdi_rank;
      rdi_bank[channel] = drive[channel].rdi_bank;
      rdi_row[channel] = drive[channel].rdi_row;
      rdi_retry[channel] = drive[channel].rdi_retry;
      rty_ready[channel] = drive[channel].rty_ready;
    end
  endfunction

  function automatic void quiet_inputs();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      drive[channel] = '0;
    end
    drive_inputs();
  endfunction

  task automatic cycles(int count);
    repeat (count) @(step_done);
  endtask

  task automatic finish_bench();
    int reads = 0;
    int reissues = 0;
    int verdict_counts [4] = '{0, 0, 0, 0};
    int framing = 0;
    int dropped = 0;
    int writes = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reads += channels[channel].reads_new;
      reissues += channels[channel].reads_retried;
      for (int verdict = 0; verdict < 4; verdict++)
        verdict_counts[verdict] += channels[channel].verdicts[verdict];
      framing += channels[channel].framing_errors;
      dropped += channels[channel].dropped;
      writes += channels[channel].writes;
    end
    $display("SUMMARY test=%s seed=%0d cycles=%0d reads=%0d reissues=%0d clean=%0d corrected=%0d retry=%0d poison=%0d framing=%0d dropped=%0d writes=%0d apb=%0d errors=%0d",
             test_name, seed, core_cycle, reads, reissues, verdict_counts[0], verdict_counts[1], verdict_counts[2],
             verdict_counts[3], framing, dropped, writes, apb_accesses, bench_errors);
    if (bench_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // core reset seen at the input; the DUT takes it at the next edge
  task automatic core_reset_assert();
    rst_core_n = 1'b0;
    top.core_reset();
    log_overflow_base = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      channels[channel].reset_fall(core_cycle);
  endtask

  task automatic core_reset_release();
    rst_core_n = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      channels[channel].reset_rise_at(core_cycle);
  endtask

  task automatic core_reset_pulse(int length);
    core_reset_assert();
    cycles(length);
    core_reset_release();
  endtask

  function automatic bit all_running();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel].phase != PHASE_RUN)
        return 0;
    return 1;
  endfunction

  task automatic wait_clear();
    int limit = core_cycle + CLEAR_CYCLES + 64;
    while (!all_running()) begin
      if (core_cycle > limit) begin
        fail("the post-reset clear did not end");
        return;
      end
      cycles(1);
    end
  endtask

  function automatic bit all_idle();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (!channels[channel].idle())
        return 0;
    return 1;
  endfunction

  task automatic stop_traffic();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].issue_percent = 0;
      channels[channel].full_rate = 0;
      channels[channel].rty_hold_low = 0;
      channels[channel].rty_ready_percent = 100;
      channels[channel].write_percent = 0;
      channels[channel].half_loss_percent = 0;
    end
  endtask

  task automatic drain(int limit = 4000);
    int end_cycle = core_cycle + limit;
    stop_traffic();
    while (!all_idle()) begin
      if (core_cycle > end_cycle) begin
        for (int channel = 0; channel < CHANNELS; channel++)
          if (!channels[channel].idle())
            fail($sformatf("channel %0d did not drain: %0d and %0d in flight, %0d expected returns, %0d retries",
                           channel, channels[channel].inflight[0].size(), channels[channel].inflight[1].size(),
                           channels[channel].expect_cor.size(),
                           channels[channel].expect_rty[0].size() + channels[channel].expect_rty[1].size()));
        return;
      end
      cycles(1);
    end
    cycles(24);
  endtask

  // APB master; an access begins at a falling edge of pclk
  logic [31:0] apb_rdata;
  bit apb_error;
  bit apb_aborted;
  int apb_waits;
  int apb_start_cycle;
  int apb_end_cycle;
  realtime apb_free_at = -1.0;
  logic [31:0] map_select = '0;
  bit apb_crossed = 0;
  int apb_arrival = -1;

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    bit delayed = $realtime == apb_free_at && apb_crossed && presetn === 1'b1;
    if ($realtime != apb_free_at || presetn !== 1'b1)
      @(negedge pclk);
    while (presetn !== 1'b1)
      @(negedge pclk);
    apb_accesses++;
    apb_aborted = 0;
    apb_error = 0;
    apb_waits = 0;
    apb_start_cycle = core_cycle;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = apb_random.word();
    if (write)
      apb_pwdata = data;
    apb_pstrb = write ? strobe : 4'h0;
    apb_pprot = 3'(apb_random.below(8));
    apb_arrival = -1;
    fork
      begin
        automatic bit map_access = address == ADDRESS_MAP_DATA && stepping && all_running();
        automatic map_access_t kind = !write ? MAP_ACCESS_READ : strobe == 4'hF ? MAP_ACCESS_WRITE :
                                      MAP_ACCESS_PARTIAL;
        automatic int channel = int'(map_select[10:8]);
        automatic bit after_crossing = delayed;
        watch_arrival(after_crossing, map_access, kind, channel);
      end
    join_none
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      #(pclk_period / 2.0 - 1.0);
      if (presetn !== 1'b1) begin
        apb_aborted = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("apb_pready unknown in an access");
      apb_waits++;
      if (apb_waits > APB_TIMEOUT) begin
        fail($sformatf("APB access to %h never ended", address));
        apb_aborted = 1;
        break;
      end
      @(negedge pclk);
    end
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr === 1'b1;
    if (!apb_aborted && apb_pslverr !== 1'b0 && apb_pslverr !== 1'b1)
      fail("apb_pslverr unknown at the end of an access");
    if (apb_aborted) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_free_at = -1.0;
      apb_end_cycle = core_cycle;
      apb_crossed = 0;
      return;
    end
    apb_crossed = address != ADDRESS_ID && address != ADDRESS_STATUS && !apb_error;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_free_at = $realtime;
    apb_end_cycle = core_cycle;
    if (write && address == ADDRESS_MAP_SELECT && !apb_error)
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane])
          map_select[8*lane +: 8] = data[8*lane +: 8];
  endtask

  // An access reaches the core in its cycle A, which begins at the fourth clk_core
  // edge after the pclk edge that ends its setup phase, or one pclk cycle later
  // right behind an access that crossed.
  task automatic watch_arrival(bit after_crossing, bit map_access, map_access_t kind, int channel);
    @(posedge pclk);
    if (after_crossing)
      @(posedge pclk);
    repeat (4)
      @(posedge clk_core);
    apb_arrival = core_cycle + 1;
    if (map_access)
      top.schedule_access(channel, apb_arrival, kind);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_access(0, address, '0, 4'h0);
    data = apb_rdata;
    if (apb_aborted || apb_error)
      fail($sformatf("APB read of %h ended with %s", address, apb_aborted ? "no answer" : "pslverr"));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    apb_access(1, address, data, strobe);
    if (apb_aborted || apb_error)
      fail($sformatf("APB write of %h ended with %s", address, apb_aborted ? "no answer" : "pslverr"));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h", what, data & mask, expected & mask));
  endtask

  // core registers and the model together
  task automatic write_threshold(int value);
    apb_write(ADDRESS_THRESHOLD, 32'(value));
    top.threshold = value;
  endtask

  task automatic write_control(bit marking);
    apb_write(ADDRESS_CONTROL, {31'd0, marking});
    top.marking = marking;
  endtask

  task automatic write_leak(int interval);
    apb_write(ADDRESS_LEAK, 32'(interval));
    top.leak_interval = interval;
    if (interval != 0)
      top.leak_used = 1;
  endtask

  task automatic map_write(int channel, int index, logic [31:0] value);
    apb_write(ADDRESS_MAP_SELECT, {21'd0, 3'(channel), 8'(index)});
    apb_write(ADDRESS_MAP_DATA, value);
    top.map_write(channel, index, value, apb_start_cycle, apb_end_cycle + APB_WRITE_LATENCY);
  endtask

  task automatic map_read(int channel, int index, output logic [31:0] value);
    apb_write(ADDRESS_MAP_SELECT, {21'd0, 3'(channel), 8'(index)});
    apb_read(ADDRESS_MAP_DATA, value);
  endtask

  task automatic map_expect(int channel, int index, logic [31:0] expected, string what);
    logic [31:0] value;
    map_read(channel, index, value);
    if (value !== expected)
      fail($sformatf("%s: map entry %0d of channel %0d reads %h, expected %h", what, index, channel, value,
                     expected));
  endtask

  // ERROR_COUNT words against the model
  task automatic check_error_counts(int channel_low = 0, int channel_high = CHANNELS - 1);
    for (int channel = channel_low; channel <= channel_high; channel++) begin
      for (int kind = 0; kind < 4; kind++) begin
        logic [31:0] data;
        apb_read(ADDRESS_ERROR_COUNT + 12'(16 * channel + 4 * kind), data);
        if (data[31:16] != 0 || data[15:0] < top.error_low[channel][kind] || data[15:0] > top.error_high[channel][kind])
          fail($sformatf("ERROR_COUNT channel %0d kind %0d reads %0d, expected %0d to %0d", channel, kind,
                         data[15:0], top.error_low[channel][kind], top.error_high[channel][kind]));
      end
    end
  endtask

  // RANK_COUNT words; a device is compared only while its count is nonzero
  function automatic bit rank_matches(logic [31:0] data, int counts [2], bit [3:0] devices [2]);
    if ((data & 32'hF000_F000) != 0)
      return 0;
    for (int pair = 0; pair < 2; pair++) begin
      logic [15:0] field = data[16*pair +: 16];
      if (field[11:4] != 8'(counts[pair]))
        return 0;
      if (counts[pair] != 0 && field[3:0] != devices[pair])
        return 0;
    end
    return 1;
  endfunction

  task automatic check_rank_counts(int channel_low = 0, int channel_high = CHANNELS - 1);
    logic [31:0] words [CHANNELS][2][4];
    if (top.leak_used) begin
      $display("NOTE: RANK_COUNT not compared exactly after a nonzero LEAK_INTERVAL");
      return;
    end
    for (int channel = channel_low; channel <= channel_high; channel++)
      for (int sub = 0; sub < 2; sub++)
        for (int rank = 0; rank < 4; rank++)
          apb_read(ADDRESS_RANK_COUNT + 12'(4 * (8 * channel + 4 * sub + rank)), words[channel][sub][rank]);

    if (top.switch_low < 0) begin
      for (int channel = channel_low; channel <= channel_high; channel++)
        for (int sub = 0; sub < 2; sub++)
          for (int rank = 0; rank < 4; rank++) begin
            int counts [2];
            bit [3:0] devices [2];
            for (int pair = 0; pair < 2; pair++) begin
              counts[pair] = top.pair_count[channel][sub][rank][pair];
              devices[pair] = top.pair_device[channel][sub][rank][pair];
            end
            if (!rank_matches(words[channel][sub][rank], counts, devices))
              fail($sformatf("RANK_COUNT channel %0d sub %0d rank %0d reads %h, expected %h", channel, sub, rank,
                             words[channel][sub][rank], top.rank_word(channel, sub, rank)));
          end
      return;
    end

    // THRESHOLD changed under traffic: some single switch cycle must explain every word
    begin
      int counts_all [CHANNELS][2][4][2];
      bit [3:0] devices_all [CHANNELS][2][4][2];
      int found = -1;
      for (int switch_cycle = top.switch_low; switch_cycle <= top.switch_high && found < 0; switch_cycle++) begin
        bit all = 1;
        top.replay(switch_cycle, counts_all, devices_all);
        for (int channel = channel_low; channel <= channel_high; channel++)
          for (int sub = 0; sub < 2; sub++)
            for (int rank = 0; rank < 4; rank++) begin
              int counts [2];
              bit [3:0] devices [2];
              for (int pair = 0; pair < 2; pair++) begin
                counts[pair] = counts_all[channel][sub][rank][pair];
                devices[pair] = devices_all[channel][sub][rank][pair];
              end
              if (!rank_matches(words[channel][sub][rank], counts, devices))
                all = 0;
            end
        if (all)
          found = switch_cycle;
      end
      if (found < 0)
        fail($sformatf("RANK_COUNT words fit no cycle of the THRESHOLD change from %0d to %0d in cycles %0d to %0d",
                       top.switch_before, top.switch_after, top.switch_low, top.switch_high));
      else
        $display("NOTE: THRESHOLD change from %0d to %0d fits cycle %0d of %0d to %0d", top.switch_before,
                 top.switch_after, found, top.switch_low, top.switch_high);
    end
  endtask

  // log: read until empty and match the model's events
  task automatic check_log();
    logic [31:0] entries[$];
    logic [31:0] data;
    ckd_event expected[$];
    bit matched[$];
    int overflow;
    int certain = 0;
    int total;
    int last_strict = -1;

    for (int count = 0; count < 40; count++) begin
      apb_read(ADDRESS_LOG_DATA, data);
      if (!data[31])
        break;
      entries.push_back(data);
    end
    apb_read(ADDRESS_LOG_OVERFLOW, data);
    if (data[31:16] != 0)
      fail($sformatf("LOG_OVERFLOW reads %h, bits 31:16 set", data));
    overflow = int'(data[15:0]) - log_overflow_base;
    log_overflow_base = int'(data[15:0]);

    // events in the order the log takes them
    expected = top.log_events;
    expected.sort() with (item.cycle_low * 8 + item.channel);
    total = expected.size();
    foreach (expected[index]) begin
      matched.push_back(0);
      if (!expected[index].optional)
        certain++;
    end

    foreach (entries[entry]) begin
      int found = -1;
      foreach (expected[index])
        if (found < 0 && !matched[index] && expected[index].log_word() == entries[entry])
          found = index;
      if (found < 0) begin
        fail($sformatf("log entry %h matches no error report", entries[entry]));
        continue;
      end
      matched[found] = 1;
      if (!log_loose(expected, found)) begin
        if (found < last_strict)
          fail($sformatf("log entry %h out of order", entries[entry]));
        last_strict = found;
      end
    end

    // an event is missing only where the log was full or another channel took its cycle
    if (entries.size() < 16)
      foreach (expected[index])
        if (!matched[index] && !expected[index].optional && !log_loose(expected, index))
          fail($sformatf("error report not in the log: %s", expected[index].name()));
    if (entries.size() + overflow < certain || entries.size() + overflow > total)
      fail($sformatf("log holds %0d events and LOG_OVERFLOW grew by %0d, expected %0d to %0d events in all",
                     entries.size(), overflow, certain, total));
    top.log_events.delete();
  endtask

  function automatic bit log_loose(ref ckd_event events[$], input int index);
    ckd_event this_event = events[index];
    if (this_event.optional || this_event.cycle_low != this_event.cycle_high)
      return 1;
    foreach (events[other])
      if (other != index && events[other].channel < this_event.channel &&
          events[other].cycle_low <= this_event.cycle_high && this_event.cycle_low <= events[other].cycle_high)
        return 1;
    return 0;
  endfunction

  // a read returns the word as it stood before its cycle A
  function automatic logic [31:0] lost_word_expected(ckd_mark_queue queue, bit mark_word);
    return mark_word ? queue.mark_at(apb_arrival - 1) : queue.count_at(apb_arrival - 1);
  endfunction

  task automatic check_lost(int channel_low = 0, int channel_high = CHANNELS - 1, string what = "");
    for (int channel = channel_low; channel <= channel_high; channel++) begin
      ckd_mark_queue queue = top.queues[channel];
      logic [31:0] count;
      logic [31:0] mark;
      logic [31:0] count_expected;
      logic [31:0] mark_expected;
      int total;
      apb_read(ADDRESS_LOST_COUNT + 12'(4 * channel), count);
      count_expected = lost_word_expected(queue, 0);
      total = queue.total_at(apb_arrival - 1);
      apb_read(ADDRESS_LOST_MARK + 12'(4 * channel), mark);
      mark_expected = lost_word_expected(queue, 1);
      $display("lost marks: channel %0d model %0d LOST_COUNT %0d LOST_MARK 0x%0h%s", channel, total,
               count, mark, what == "" ? "" : {" (", what, ")"});
      if (count !== count_expected)
        fail($sformatf("LOST_COUNT channel %0d reads %h, the model has %h (%0d marks lost)%s", channel, count,
                       count_expected, total, what == "" ? "" : {", ", what}));
      if (mark !== mark_expected)
        fail($sformatf("LOST_MARK channel %0d reads %h, the model has %h%s", channel, mark, mark_expected,
                       what == "" ? "" : {", ", what}));
    end
  endtask

  task automatic check_reports(int channel_low = 0, int channel_high = CHANNELS - 1);
    check_lost(channel_low, channel_high);
    check_error_counts(channel_low, channel_high);
    check_rank_counts(channel_low, channel_high);
    check_log();
  endtask

  // both resets, clocks running, then the clear
  task automatic start_bench();
    quiet_inputs();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    cycles(12);
    for (int channel = 0; channel < CHANNELS; channel++)
      channels[channel].reset_fall(core_cycle - RESET_GRACE);
    stepping = 1;
    cycles(4);
    presetn = 1'b1;
    core_reset_release();
    wait_clear();
    cycles(APB_SETTLE);
    apb_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    apb_expect(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after the clear");
  endtask

  function automatic void traffic(int channel, int issue, int rank_low = 0, int rank_high = 3, int row_low = 0,
                                  int row_high = 31);
    channels[channel].issue_percent = issue;
    channels[channel].rank_low = rank_low;
    channels[channel].rank_high = rank_high;
    channels[channel].row_low = row_low;
    channels[channel].row_high = row_high;
  endfunction

  function automatic void failing_ranks(int channel);
    for (int sub = 0; sub < 2; sub++)
      for (int rank = 0; rank < 4; rank++)
        channels[channel].set_failing_rank(sub, rank, channels[channel].random.below(DEVICES));
  endfunction

  // run 1: the sustained peak workload
  task automatic test_workload();
    int window = 2000;
    int lowest = -1;
    int figure;
    start_bench();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
      channels[channel].round_trip_low = 16;
      channels[channel].round_trip_high = 16;
      channels[channel].idle_junk = 0;
      failing_ranks(channel);
    end
    cycles(200);

    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].window_low = core_cycle + 1;
      channels[channel].window_high = core_cycle + 1 + window;
      channels[channel].stall_cycles = 0;
    end
    cycles(window + 1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (lowest < 0 || channels[channel].window_verdicts < lowest)
        lowest = channels[channel].window_verdicts;
      if (channels[channel].stall_cycles != 0)
        fail($sformatf("channel %0d lost %0d issue slots in the window", channel, channels[channel].stall_cycles));
    end
    figure = lowest * CODEWORDS * 1000 / window;
    $display("FIGURE codewords_per_kcycle %0d", figure);
    if (figure < 8000)
      fail($sformatf("sustained rate %0d codewords per 1000 cycles, below 8000", figure));

    drain();
    check_reports();
  endtask


  // Scenario reads are taken at base + take with the first half of their burst at
  // base + burst, on every channel at once. A read taken later than its cycle
  // no longer tests its scenario, so that is reported.
  ckd_read scenario_reads[$];
  int scenario_takes[$];

  function automatic ckd_read scenario_read(int channel, int base, int sub, int take, int burst, int row,
                                            int plan_first, int plan_retry = PLAN_CLEAN, int device = 0);
    ckd_read read;
    read = channels[channel].add_read(sub, 0, 1 + channel, row, scenario_reads.size() % 16, plan_first,
                                      plan_retry, device);
    read.not_before = base + take;
    read.burst_at = base + burst;
    scenario_reads.push_back(read);
    scenario_takes.push_back(base + take);
    return read;
  endfunction

  function automatic void scenario_rty(int base, int first, int last, bit value);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int cycle = first; cycle <= last; cycle++)
        channels[channel].rty_script[base + cycle] = value;
  endfunction

  task automatic scenario_end(string name);
    drain();
    foreach (scenario_reads[index])
      if (scenario_reads[index].taken_cycle != scenario_takes[index])
        fail($sformatf("scenario %s: %s taken at cycle %0d, planned %0d", name, scenario_reads[index].name(),
                       scenario_reads[index].taken_cycle, scenario_takes[index]));
    scenario_reads.delete();
    scenario_takes.delete();
  endtask

  function automatic void scenario_start();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].rty_ready_percent = 100;
      channels[channel].reissue_delay_high = 0;
      channels[channel].new_over_retry_percent = 0;
      channels[channel].transient_percent = 0;
      channels[channel].retry_fail_percent = 0;
      channels[channel].retry_stray_percent = 0;
      channels[channel].gap_percent = 0;
      channels[channel].round_trip_low = MIN_ROUND_TRIP;
      channels[channel].round_trip_high = MIN_ROUND_TRIP;
      channels[channel].round_trip_extra[0] = 0;
      channels[channel].round_trip_extra[1] = 0;
      channels[channel].max_pending = 64;
    end
  endfunction

  // S1: rdi_ready held from the verdict of retry until the last failed read is re-issued
  task automatic scenario_hold_off(bit early_take);
    int base = core_cycle + 10;
    scenario_start();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ckd_read waiting;
      void'(scenario_read(channel, base, 0, 0, 12, 5, PLAN_UNCORRECTABLE));
      void'(scenario_read(channel, base, 0, 2, 14, 5, PLAN_UNCORRECTABLE));
      waiting = channels[channel].add_read(0, 0, 5, 5, 0, PLAN_CLEAN);
      waiting.not_before = base + 21;
    end
    scenario_rty(base, 18, 19, 0);
    scenario_rty(base, 20, 20, 1);
    scenario_rty(base, 21, 29, 0);
    if (early_take)
      scenario_rty(base, 19, 19, 1);
    scenario_end("hold-off");
  endtask

  // S2: eighteen failures while rty_ready stays low, or rises one cycle in seven
  task automatic scenario_many_failures(bit pulses);
    int base = core_cycle + 10;
    scenario_start();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < 18; index++)
        void'(scenario_read(channel, base, index % 2, index, 12 + index, 5, PLAN_UNCORRECTABLE,
                            index % 3 == 0 ? PLAN_FAILING : PLAN_CLEAN));
    if (pulses) begin
      for (int cycle = 0; cycle < 260; cycle++)
        scenario_rty(base, cycle, cycle, cycle % 7 == 0);
    end else begin
      scenario_rty(base, 0, 150, 0);
      for (int channel = 0; channel < CHANNELS; channel++)
        channels[channel].rty_ready_percent = 50;
    end
    scenario_end(pulses ? "failures with rty_ready pulses" : "failures with rty_ready low");
  endtask

  // S3 and S4: failures of both subchannels while the retry port is busy
  task automatic scenario_port_busy();
    int base = core_cycle + 10;
    scenario_start();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      void'(scenario_read(channel, base, 1, 0, 13, 5, PLAN_UNCORRECTABLE));
      void'(scenario_read(channel, base, 0, 1, 13, 5, PLAN_UNCORRECTABLE));
      void'(scenario_read(channel, base, 1, 2, 15, 5, PLAN_UNCORRECTABLE));
    end
    scenario_rty(base, 19, 20, 0);
    scenario_rty(base, 21, 21, 1);
    scenario_rty(base, 22, 26, 0);
    scenario_end("two failures of one subchannel");

    base = core_cycle + 10;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      void'(scenario_read(channel, base, 0, 0, 12, 5, PLAN_UNCORRECTABLE));
      void'(scenario_read(channel, base, 1, 1, 13, 5, PLAN_UNCORRECTABLE));
      void'(scenario_read(channel, base, 0, 3, 15, 5, PLAN_UNCORRECTABLE));
    end
    scenario_rty(base, 18, 19, 0);
    scenario_rty(base, 20, 20, 1);
    scenario_rty(base, 21, 25, 0);
    scenario_end("read-back with a new failure");
  endtask

  // S7 and S9: re-issues decoded in erasure mode right at the lookup deadline
  task automatic scenario_lookup(int sweep);
    int base = core_cycle + 10;
    int row = sweep % 2 == 0 ? 2 : 3;
    scenario_start();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ckd_read read;
      read = scenario_read(channel, base, 1, 0, 12, row, PLAN_UNCORRECTABLE, PLAN_DEVICE, 7);
      read.reissue_at = base + 19;
      read.reissue_burst_at = base + 31;
      read = scenario_read(channel, base, 0, 1, 16, row, PLAN_UNCORRECTABLE, PLAN_DEVICE, 7);
      read.reissue_at = base + 23;
      read.reissue_burst_at = base + 35 + sweep;
      void'(scenario_read(channel, base, 1, 14, 27, row + 8, PLAN_CLEAN));
      void'(scenario_read(channel, base, 1, 16, 29, row + 8, PLAN_CLEAN));
    end
    scenario_end("lookup deadline");
  endtask

  // S6: a re-issue writes its entry while the head is read ahead for back-to-back bursts
  task automatic scenario_read_ahead();
    int base = core_cycle + 10;
    scenario_start();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ckd_read read;
      read = scenario_read(channel, base, 0, 0, 12, 5, PLAN_UNCORRECTABLE);
      read.reissue_at = base + 41;
      read.reissue_burst_at = base + 53;
      read = scenario_read(channel, base, 0, 2, 14, 5, PLAN_UNCORRECTABLE, PLAN_FAILING);
      read.reissue_at = base + 43;
      read.reissue_burst_at = base + 55;
      for (int index = 0; index < 6; index++)
        void'(scenario_read(channel, base, 0, 4 + 2 * index, 40 + 2 * index, 5, PLAN_CLEAN));
    end
    scenario_end("read-ahead");

    // bursts exactly 12 cycles after the take, back to back on both subchannels
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
    end
    cycles(200);
    drain();
  endtask

  // failures wait in their table slots while re-issues and the read-ahead keep the
  // table ports busy, so read-backs find slots that the read-ahead passed over
  task automatic scenario_table_busy();
    int base = core_cycle + 10;
    scenario_start();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < 60; index++)
        void'(scenario_read(channel, base, index % 2, index, 70 + index, 6, PLAN_UNCORRECTABLE));
    scenario_rty(base, 0, 100, 0);
    scenario_end("failures behind busy tables");
  endtask

  // Both tables full of failures whose requests are all taken before the first
  // re-issue. Table A takes 63 reads and B 62, the most that rdi_ready admits, so
  // rdi_retry_ready rests on the highest count of taken requests there can be.
  task automatic scenario_many_taken();
    int base = core_cycle + 10;
    scenario_start();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int index = 0; index < 2 * TABLE_DEPTH - 3; index++) begin
        ckd_read read = scenario_read(channel, base, index % 2, index, 130 + index, 7, PLAN_UNCORRECTABLE);
        read.reissue_at = base + 300;
      end
    scenario_end("taken requests at the table depth");
  endtask

  // Re-issued reads look up their entries every cycle from base + 31 to 40 and hold
  // the partition's map port, while corrected reads mark every other cycle from
  // base + 30. Alone, such marks never meet a full queue. A core reset first frees
  // the pairs that earlier devices hold.
  task automatic scenario_lookups_hold_marks();
    int base;
    core_reset_pulse(4);
    wait_clear();
    cycles(APB_SETTLE);
    scenario_start();
    write_threshold(1);
    base = core_cycle + 10;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      for (int index = 0; index < 10; index++) begin
        ckd_read read = scenario_read(channel, base, index % 2, index, 12 + index, 5, PLAN_UNCORRECTABLE);
        read.reissue_at = base + 30 + index;
      end
      for (int index = 0; index < 8; index++)
        void'(scenario_read(channel, base, index % 2, 10 + index, 22 + 2 * index, 10 + index, PLAN_DEVICE,
                            PLAN_CLEAN, (channel + index) % DEVICES));
    end
    scenario_end("lookups hold the map port");
    check_lost(0, CHANNELS - 1, "lookups hold the map port");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (top.queues[channel].lost_total == 0)
        fail($sformatf("bench: no mark lost on channel %0d while lookups hold the map port", channel));
    write_threshold(4);
  endtask

  // run 2: retries
  task automatic test_retry();
    start_bench();

    // first failures and second failures, no marked device
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 45, 0, 3, 0, 7);
      channels[channel].transient_percent = 30;
      channels[channel].retry_fail_percent = 30;
      channels[channel].rty_ready_percent = 70;
      channels[channel].reissue_delay_high = 6;
      channels[channel].new_over_retry_percent = 25;
      channels[channel].round_trip_high = 30;
      channels[channel].gap_percent = 20;
      channels[channel].set_failing_rank(0, 0, channels[channel].random.below(DEVICES));
      channels[channel].set_failing_rank(1, 1, channels[channel].random.below(DEVICES));
    end
    cycles(1200);
    drain();

    // marked devices: re-issues decode in erasure mode
    for (int channel = 0; channel < 4; channel++)
      for (int sub = 0; sub < 2; sub++)
        for (int row = 0; row < 2; row++) begin
          int device = channels[channel].random.below(DEVICES);
          channels[channel].fail_device[sub][2][row] = device;
          map_write(channel, {sub[0], 2'd2, 5'(row)}, {26'd0, 2'b01, 4'(device)});
        end
    cycles(40);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 45, 2, 2, 0, 1);
      channels[channel].transient_percent = 40;
      channels[channel].retry_fail_percent = 0;
      channels[channel].retry_stray_percent = 40;
      channels[channel].rty_ready_percent = 70;
    end
    cycles(1000);

    // many failures while rty_ready stays low
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 60, 0, 3, 0, 7);
      channels[channel].transient_percent = 60;
      channels[channel].retry_stray_percent = 0;
      channels[channel].retry_fail_percent = 20;
      channels[channel].rty_hold_low = 300 + 20 * channel;
    end
    cycles(700);
    drain();

    // both subchannels finish bursts in the same cycle
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
      channels[channel].round_trip_high = MIN_ROUND_TRIP;
      channels[channel].round_trip_extra[0] = 1;
      channels[channel].gap_percent = 0;
      channels[channel].transient_percent = 15;
      channels[channel].retry_fail_percent = 20;
      channels[channel].reissue_delay_high = 0;
      channels[channel].new_over_retry_percent = 0;
    end
    cycles(600);
    drain();

    // scenarios of the protocol models
    scenario_hold_off(0);
    scenario_hold_off(1);
    scenario_many_failures(0);
    scenario_many_failures(1);
    scenario_port_busy();
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int sub = 0; sub < 2; sub++)
        map_write(channel, {sub[0], 2'd0, 5'd2}, 32'h0000_0014);
    for (int sweep = 0; sweep < 3; sweep++)
      scenario_lookup(sweep);
    scenario_read_ahead();
    scenario_table_busy();
    scenario_many_taken();
    scenario_lookups_hold_marks();
    check_reports();
  endtask

  // reset of the core at one offset from the first half of a burst of channel 0
  task automatic reset_at_offset(int offset);
    int target = -1;
    while (target < 0) begin
      foreach (channels[0].dfi_items[0][index]) begin
        dfi_item_t item = channels[0].dfi_items[0][index];
        if (target < 0 && !item.second && item.cycle + offset - 1 > core_cycle)
          target = item.cycle + offset - 1;
      end
      if (target < 0)
        cycles(1);
    end
    cycles(target - core_cycle);
    core_reset_pulse(2 + apb_random.below(14));
  endtask

  // run 3: core reset in mid-traffic
  task automatic test_core_reset();
    int length;
    int predicted;
    bit waiting [CHANNELS];
    start_bench();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 50);
      channels[channel].transient_percent = 15;
      channels[channel].retry_fail_percent = 20;
      channels[channel].rty_ready_percent = 80;
      channels[channel].round_trip_high = 40;
      channels[channel].gap_percent = 10;
      channels[channel].reissue_delay_high = 4;
      channels[channel].set_failing_rank(channel % 2, 0, channels[channel].random.below(DEVICES));
    end
    channels[0].full_rate = 1;
    channels[0].max_pending = 4;

    for (int offset = 0; offset < 8; offset++) begin
      cycles(40 + apb_random.below(40));
      reset_at_offset(offset);
      for (int channel = 0; channel < CHANNELS; channel++)
        waiting[channel] = 0;
      while (!all_running()) begin
        for (int channel = 0; channel < CHANNELS; channel++)
          if (channels[channel].reset_rise >= 0 &&
              channels[channel].pending[0].size() + channels[channel].pending[1].size() > 0)
            waiting[channel] = 1;
        cycles(1);
        if (core_cycle > channels[0].reset_rise + CLEAR_CYCLES + 64) begin
          fail("the post-reset clear did not end");
          break;
        end
      end

      // a read that waits is taken in the first cycle the ready allows
      for (int channel = 0; channel < CHANNELS; channel++)
        if (waiting[channel] && channels[channel].first_take != channels[channel].clear_end)
          fail($sformatf("channel %0d: first read after the clear taken at cycle %0d, ready from %0d", channel,
                         channels[channel].first_take, channels[channel].clear_end));
    end

    // a core reset between a taken retry request and its re-issue
    drain();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ckd_read read = channels[channel].add_read(channel % 2, 1, 2, 3, 4, PLAN_UNCORRECTABLE, PLAN_CLEAN);
      read.reissue_at = core_cycle + 200;
    end
    while (channels[0].retry_queue.size() == 0)
      cycles(1);
    cycles(2);
    core_reset_pulse(4);
    wait_clear();
    cycles(20);

    // DFI data around the end of the clear, whose length is now known
    drain();
    length = channels[0].clear_length;
    core_reset_pulse(6);
    predicted = core_cycle + length;
    channels[1].schedule_item(0, predicted - 1, apb_random.half(), 1, 0);
    channels[2].schedule_item(0, predicted - 1, apb_random.half(), 1, 0);
    channels[2].schedule_item(0, predicted, apb_random.half(), 1, 1);
    channels[3].schedule_item(0, predicted + 1, apb_random.half(), 0, 0);
    channels[3].schedule_item(0, predicted + 2, apb_random.half(), 0, 1);
    channels[4].schedule_item(1, predicted + 3, apb_random.half(), 0, 0);
    channels[5].schedule_item(0, predicted + 3, apb_random.half(), 0, 0);
    channels[5].schedule_item(1, predicted + 3, apb_random.half(), 0, 0);
    void'(channels[6].add_read(0, 1, 1, 1, 1, PLAN_FAILING));
    void'(channels[6].add_read(1, 1, 1, 1, 1, PLAN_UNCORRECTABLE, PLAN_CLEAN));
    wait_clear();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel].clear_end != predicted)
        fail($sformatf("channel %0d: clear ended at cycle %0d, the previous clear predicted %0d", channel,
                       channels[channel].clear_end, predicted));
    if (channels[6].first_take != channels[6].clear_end)
      fail("channel 6: first read after the clear not taken in the first ready cycle");
    cycles(60);
    marks_across_core_reset();

    for (int channel = 0; channel < CHANNELS; channel++)
      traffic(channel, 50);
    cycles(300);
    drain();
    check_reports();
  endtask

  // A core reset in mid-traffic with full mark queues: the marks still queued are
  // dropped, neither counted as lost nor written after the clear.
  task automatic marks_across_core_reset();
    int queued [CHANNELS][$];
    int start;
    scenario_start();
    write_threshold(1);
    for (int channel = 0; channel < 4; channel++) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
      failing_ranks(channel);
    end
    cycles(50);
    check_lost(0, 3, "under traffic before a core reset");
    cycles(apb_random.below(4));
    for (int channel = 0; channel < 4; channel++) begin
      ckd_mark_queue queue = top.queues[channel];
      if (queue.held() < MARK_QUEUE_DEPTH - 1)
        fail($sformatf("bench: %0d marks queued on channel %0d at the core reset", queue.held(), channel));
      if (queue.stage == STAGE_MARK)
        queued[channel].push_back(queue.stage_mark.index);
      foreach (queue.waiting[index])
        queued[channel].push_back(queue.waiting[index].index);
    end
    core_reset_assert();
    stop_traffic();
    cycles(8);

    // an access in the first cycle after rst_core_n rises ends at once
    @(negedge pclk);
    #1.0;
    core_reset_release_async();
    start = core_cycle;
    apb_access(0, ADDRESS_LOST_COUNT, '0, 4'h0);
    if (!apb_error || apb_waits > 3)
      fail($sformatf("read of LOST_COUNT in the first cycle after rst_core_n rose: pslverr %0b after %0d wait states",
                     apb_error, apb_waits));
    while (1) begin
      apb_access(0, ADDRESS_STATUS, '0, 4'h0);
      if (apb_rdata[0] === 1'b1 || core_cycle > start + 2 * CLEAR_CYCLES + 2000)
        break;
    end
    check_lost(0, CHANNELS - 1, "first access after the clear");
    wait_clear();
    for (int channel = 0; channel < 4; channel++)
      foreach (queued[channel][index])
        map_expect(channel, queued[channel][index], 32'd0, "entry of a mark queued at the core reset");

    write_threshold(1);
    for (int channel = 0; channel < 4; channel++) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
    end
    cycles(60);
    drain();
    check_lost(0, CHANNELS - 1, "after the core reset");
    write_threshold(4);
  endtask

  // core-domain access with its outcome and times
  typedef struct {
    int start;
    int finish;
    bit error;
    bit aborted;
    int waits;
    logic [11:0] address;
    bit write;
    logic [31:0] data;
  } access_t;

  task automatic apb_sequence(int count, ref int fails);
    logic [31:0] select_value = '0;
    bit select_known = 0;
    for (int index = 0; index < count; index++) begin
      case (index % 4)
        0: begin
          logic [31:0] value = {21'd0, 11'(apb_random.word())};
          apb_access(1, ADDRESS_MAP_SELECT, value, 4'hF);
          select_known = !apb_aborted && !apb_error;
          select_value = value;
        end
        1: begin
          apb_access(0, ADDRESS_MAP_SELECT, '0, 4'h0);
          if (!apb_aborted && select_known && apb_rdata !== {21'd0, select_value[10:0]}) begin
            fail($sformatf("MAP_SELECT reads %h after writing %h", apb_rdata[10:0], select_value[10:0]));
            fails++;
          end
        end
        2: begin
          apb_access(0, ADDRESS_ID, '0, 4'h0);
          if (!apb_aborted && apb_rdata !== ID_VALUE) begin
            fail($sformatf("ID reads %h", apb_rdata));
            fails++;
          end
        end
        default: begin
          apb_access(0, ADDRESS_THRESHOLD, '0, 4'h0);
          if (!apb_aborted && apb_rdata !== 32'(top.threshold)) begin
            fail($sformatf("THRESHOLD reads %h, expected %0d", apb_rdata, top.threshold));
            fails++;
          end
        end
      endcase
      if (!apb_aborted && apb_error) begin
        fail($sformatf("pslverr on an access to %h with the core running", apb_paddr));
        fails++;
      end
    end
  endtask

  // presetn alone with full mark queues keeps the lost words and the queues
  task automatic marks_across_presetn();
    int fails = 0;
    write_threshold(1);
    for (int channel = 2; channel < CHANNELS; channel += 3) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
    end
    cycles(40);
    for (int pulse = 0; pulse < 2; pulse++) begin
      for (int channel = 2; channel < CHANNELS; channel += 3)
        if (top.queues[channel].held() < MARK_QUEUE_DEPTH - 1)
          fail($sformatf("bench: %0d marks queued on channel %0d at presetn", top.queues[channel].held(), channel));
      fork
        apb_sequence(2, fails);
        pulse_presetn(pclk_period * (2 + pulse), 2 + pulse);
      join
    end
    cycles(20);
    drain();
    check_lost(0, CHANNELS - 1, "across presetn");
    write_threshold(4);
  endtask

  task automatic pulse_presetn(real delay, int length);
    #(delay);
    presetn = 1'b0;
    repeat (length) @(negedge pclk);
    #2.0;
    presetn = 1'b1;
  endtask

  // run 4: APB across each reset alone, and THRESHOLD under traffic
  task automatic test_apb_reset();
    logic [31:0] data;
    int fails = 0;
    int reset_rise;
    int clear_end;
    access_t accesses[$];
    logic [31:0] log_expected[$];
    logic [31:0] log_read[$];
    int aborted_pops = 0;
    logic [11:0] unlisted [12] = '{12'h014, 12'h018, 12'h028, 12'h0FC, 12'h308, 12'h400, 12'hFFC, 12'h00D,
                                   12'h00E, 12'h011, 12'h026, 12'h027};
    logic [11:0] unlisted_log [8] = '{12'h308, 12'h30C, 12'h310, 12'h340, 12'h380, 12'h3FC, 12'h301, 12'h302};
    start_bench();

    // register file
    apb_expect(ADDRESS_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after reset");
    apb_expect(ADDRESS_THRESHOLD, 32'd4, 32'hFFFF_FFFF, "THRESHOLD after reset");
    apb_expect(ADDRESS_LEAK, 32'd0, 32'hFFFF_FFFF, "LEAK_INTERVAL after reset");
    apb_write(ADDRESS_THRESHOLD, 32'h0000_0507, 4'b0010);
    apb_expect(ADDRESS_THRESHOLD, 32'd4, 32'hFFFF_FFFF, "THRESHOLD after a write without its byte strobe");
    apb_write(ADDRESS_LEAK, 32'h0012_3400, 4'b0001);
    apb_expect(ADDRESS_LEAK, 32'd0, 32'hFFFF_FFFF, "LEAK_INTERVAL after a write of a zero byte alone");
    apb_write(ADDRESS_MAP_SELECT, 32'h0000_0312);
    apb_write(ADDRESS_MAP_SELECT, 32'hFFFF_F745, 4'b0001);
    apb_expect(ADDRESS_MAP_SELECT, 32'h0000_0345, 32'hFFFF_FFFF, "MAP_SELECT after a write of byte 0 alone");
    apb_write(ADDRESS_MAP_SELECT, 32'hFFFF_FE45, 4'b0010);
    apb_expect(ADDRESS_MAP_SELECT, 32'h0000_0645, 32'hFFFF_FFFF, "MAP_SELECT after a write of byte 1 alone");
    apb_write(ADDRESS_CONTROL, 32'hFFFF_FFFF);
    apb_expect(ADDRESS_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after a write of all ones");
    foreach (unlisted[index]) begin
      logic [11:0] address = unlisted[index];
      apb_write(address, 32'hFFFF_FFFF);
      apb_expect(address, 32'd0, 32'hFFFF_FFFF, $sformatf("unlisted address %h", address));
    end
    apb_expect(ADDRESS_THRESHOLD, 32'd4, 32'hFFFF_FFFF, "THRESHOLD after writes of unlisted addresses");
    apb_expect(ADDRESS_LEAK, 32'd0, 32'hFFFF_FFFF, "LEAK_INTERVAL after writes of unlisted addresses");
    map_expect(6, 8'h45, 32'd0, "entry after writes of unlisted addresses");
    apb_access(1, ADDRESS_ID, 32'd0, 4'hF);
    apb_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

    // presetn alone across back-to-back accesses, with corrected reports flowing
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 40);
      failing_ranks(channel);
    end
    cycles(100);
    // no access ends while presetn holds the pclk domain in reset
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    apb_psel = 1'b1;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (6) begin
      #(pclk_period / 2.0 - 1.0);
      if (apb_pready !== 1'b0)
        fail("apb_pready high in an access while presetn is low");
      @(negedge pclk);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #2.0;
    presetn = 1'b1;
    apb_free_at = -1.0;
    apb_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in the first access after presetn");

    for (int pulse = 0; pulse < 6; pulse++) begin
      fork
        apb_sequence(16, fails);
        pulse_presetn(pclk_period * (3 + 5 * pulse) + 1.3 * pulse, 2 + pulse % 3);
      join
      apb_sequence(4, fails);
    end
    drain();
    check_reports();
    marks_across_presetn();

    // log pops across presetn: no entry twice, at most the interrupted one lost
    for (int index = 0; index < 10; index++)
      void'(channels[0].add_read(index % 2, 0, 2, index, 0, PLAN_UNCORRECTABLE, PLAN_CLEAN));
    drain();
    foreach (unlisted_log[index])
      apb_expect(unlisted_log[index], 32'd0, 32'hFFFF_FFFF, $sformatf("unlisted address %h", unlisted_log[index]));
    foreach (top.log_events[index])
      log_expected.push_back(top.log_events[index].log_word());
    top.log_events.delete();
    fork
      begin
        for (int index = 0; index < 14; index++) begin
          apb_access(0, ADDRESS_LOG_DATA, '0, 4'h0);
          if (apb_aborted)
            aborted_pops++;
          else if (apb_rdata[31])
            log_read.push_back(apb_rdata);
        end
      end
      pulse_presetn(pclk_period * 9 + 2.7, 3);
    join
    begin
      int position = 0;
      int skipped = 0;
      foreach (log_read[entry]) begin
        while (position < log_expected.size() && log_expected[position] != log_read[entry]) begin
          position++;
          skipped++;
        end
        if (position >= log_expected.size())
          fail($sformatf("log entry %h read twice or out of order across presetn", log_read[entry]));
        position++;
      end
      skipped += log_expected.size() - position;
      if (skipped > aborted_pops)
        fail($sformatf("%0d log entries lost across presetn with %0d accesses ended by it", skipped, aborted_pops));
      if (log_expected.size() != 10)
        fail($sformatf("bench: %0d retry events, expected 10", log_expected.size()));
    end
    apb_read(ADDRESS_LOG_OVERFLOW, data);
    log_overflow_base = int'(data[15:0]);

    // rst_core_n alone across back-to-back accesses
    fork
      begin
        for (int index = 0; index < 60; index++) begin
          access_t access;
          int kind = index % 4;
          access.address = kind == 0 ? ADDRESS_THRESHOLD : kind == 1 ? ADDRESS_MAP_SELECT :
                           kind == 2 ? ADDRESS_ID : ADDRESS_STATUS;
          access.write = kind == 0 && index % 8 == 0;
          apb_access(access.write, access.address, 32'd4, 4'hF);
          access.start = apb_start_cycle;
          access.finish = apb_end_cycle;
          access.error = apb_error;
          access.aborted = apb_aborted;
          access.waits = apb_waits;
          access.data = apb_rdata;
          accesses.push_back(access);
        end
      end
      begin
        cycles(100);
        core_reset_pulse(20);
        reset_rise = core_cycle;
        wait_clear();
        clear_end = channels[0].clear_end;
      end
    join

    // accesses inside reset or clear end at once with pslverr; after it they work
    foreach (accesses[index]) begin
      access_t access = accesses[index];
      bit core_register = access.address != ADDRESS_ID && access.address != ADDRESS_STATUS;
      bit in_reset = access.start > reset_rise - 20 + 40 && access.finish + 16 < clear_end;
      bit past_clear = access.start > clear_end + APB_SETTLE;
      if (access.aborted)
        fail("APB access ended by nothing during the core reset test");
      if (in_reset && core_register && (!access.error || access.waits > 3))
        fail($sformatf("access to %h inside core reset or clear: pslverr %0b after %0d wait states", access.address,
                       access.error, access.waits));
      if ((in_reset || past_clear) && !core_register && access.error)
        fail($sformatf("pslverr on %h during the core reset test", access.address));
      if (past_clear && access.error)
        fail($sformatf("pslverr on %h after the clear", access.address));
      if (access.address == ADDRESS_ID && access.data !== ID_VALUE)
        fail("ID wrong during the core reset test");
      if (access.address == ADDRESS_STATUS && in_reset && access.data[0] !== 1'b0)
        fail("STATUS reads ready during core reset or clear");
      if (access.address == ADDRESS_STATUS && past_clear && access.data[0] !== 1'b1)
        fail("STATUS reads not ready after the clear");
      if (access.address == ADDRESS_THRESHOLD && !access.write && past_clear && access.data[7:0] !== 8'd4)
        fail($sformatf("THRESHOLD reads %0d after the core reset, expected 4", access.data[7:0]));
    end

    // an access in the first cycle after rst_core_n rises, and after the clear
    core_reset_assert();
    cycles(8);
    @(negedge pclk);
    #1.0;
    core_reset_release_async();
    apb_access(1, ADDRESS_THRESHOLD, 32'd7, 4'hF);
    if (!apb_error || apb_waits > 3)
      fail($sformatf("write of THRESHOLD in the first cycle after rst_core_n rose: pslverr %0b after %0d wait states",
                     apb_error, apb_waits));
    while (1) begin
      apb_access(0, ADDRESS_STATUS, '0, 4'h0);
      if (apb_rdata[0] === 1'b1 || core_cycle > reset_rise + 2 * CLEAR_CYCLES + 2000)
        break;
    end
    apb_expect(ADDRESS_THRESHOLD, 32'd4, 32'hFFFF_FFFF, "THRESHOLD in the first access after the clear");
    wait_clear();

    // THRESHOLD changes under traffic
    write_threshold(3);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 60);
      failing_ranks(channel);
      channels[channel].row_high = 3;
    end
    cycles(150);
    top.switch_before = 3;
    top.switch_after = 12;
    apb_write(ADDRESS_THRESHOLD, 32'd12);
    top.switch_low = apb_start_cycle - 8;
    top.switch_high = apb_end_cycle + 8;
    top.threshold = 12;
    cycles(150);
    drain();
    check_reports();
  endtask

  task automatic core_reset_release_async();
    rst_core_n = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++)
      channels[channel].reset_rise_at(core_cycle + 1);
  endtask

  // run 5: framing errors
  task automatic test_framing();
    ckd_read read;
    int base;
    start_bench();

    // a first half and an idle cycle, with a read in flight, on each subchannel
    read = channels[0].add_read(0, 1, 2, 3, 4, PLAN_CLEAN);
    read.lose_half = 1;
    read = channels[0].add_read(1, 1, 2, 3, 4, PLAN_FAILING);
    read.lose_half = 1;

    // a lone first half and a whole burst with no read in flight
    base = core_cycle + 10;
    channels[1].schedule_item(0, base, apb_random.half(), 0, 0);
    channels[1].schedule_item(1, base + 20, apb_random.half(), 0, 0);
    channels[1].schedule_item(1, base + 21, apb_random.half(), 0, 1);
    channels[2].schedule_item(0, base, apb_random.half(), 0, 0);
    channels[2].schedule_item(0, base + 1, apb_random.half(), 0, 1);

    // a lost second half inside a back-to-back stream misframes until the next idle cycle
    read = channels[3].add_read(0, 0, 1, 1, 1, PLAN_CLEAN);
    read.round_trip = 14;
    read = channels[3].add_read(0, 0, 1, 1, 2, PLAN_CLEAN);
    read.round_trip = 14;
    read.lose_half = 1;
    read = channels[3].add_read(0, 0, 1, 1, 3, PLAN_CLEAN);
    read.round_trip = 13;

    // both subchannels lose a second half in the same cycle
    read = channels[4].add_read(0, 2, 1, 1, 1, PLAN_CLEAN);
    read.round_trip = 13;
    read.lose_half = 1;
    read = channels[4].add_read(1, 2, 1, 1, 1, PLAN_CLEAN);
    read.round_trip = 12;
    read.lose_half = 1;
    cycles(60);

    // data with an empty table on every channel and subchannel
    base = core_cycle + 4;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].schedule_item(0, base + channel, apb_random.half(), 0, 0);
      channels[channel].schedule_item(0, base + channel + 1, apb_random.half(), 0, 1);
      channels[channel].schedule_item(1, base + 12 + channel, apb_random.half(), 0, 0);
    end
    cycles(40);
    drain();
    check_reports();

    // random framing errors and gaps, with retries
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 45);
      channels[channel].half_loss_percent = 8;
      channels[channel].gap_percent = 40;
      channels[channel].round_trip_high = 20;
      channels[channel].transient_percent = 15;
      channels[channel].retry_fail_percent = 20;
      channels[channel].set_failing_rank(1, 2, channels[channel].random.below(DEVICES));
    end
    cycles(1000);
    drain();
    check_reports();
  endtask

  // run 6: counters mark devices
  task automatic test_marks();
    int first_device [4];
    int second_device [4];
    logic [31:0] data;
    start_bench();
    write_threshold(3);

    // two partly failed devices of one rank, in different row regions, take both pairs
    for (int channel = 0; channel < 4; channel++) begin
      int sub = channel % 2;
      first_device[channel] = channels[channel].random.below(DEVICES);
      second_device[channel] = (first_device[channel] + 1 + channels[channel].random.below(DEVICES - 1)) % DEVICES;
      channels[channel].fail_device[sub][1][4] = first_device[channel];
      channels[channel].fail_device[sub][1][9] = second_device[channel];
      for (int index = 0; index < 3; index++) begin
        void'(channels[channel].add_read(sub, 1, index, 4, index, PLAN_FAILING));
        void'(channels[channel].add_read(sub, 1, index, 9, index, PLAN_FAILING));
      end
    end

    // a third device finds both pairs taken and is not counted
    channels[4].fail_device[0][0][1] = 2;
    channels[4].fail_device[0][0][2] = 5;
    channels[4].fail_device[0][0][3] = 8;
    for (int index = 0; index < 2; index++) begin
      void'(channels[4].add_read(0, 0, 0, 1, index, PLAN_FAILING));
      void'(channels[4].add_read(0, 0, 0, 2, index, PLAN_FAILING));
    end
    void'(channels[4].add_read(0, 0, 0, 3, 0, PLAN_FAILING));
    drain();
    check_rank_counts(0, 4);
    for (int channel = 0; channel < 4; channel++) begin
      map_expect(channel, {channel[0], 2'd1, 5'd4}, {26'd0, 2'b01, 4'(first_device[channel])}, "mark of the first pair");
      map_expect(channel, {channel[0], 2'd1, 5'd9}, {26'd0, 2'b01, 4'(second_device[channel])}, "mark of the second pair");
    end
    map_expect(4, {1'b0, 2'd0, 5'd1}, 32'd0, "entry below THRESHOLD");

    // re-issues of marked entries decode in erasure mode
    for (int channel = 0; channel < 4; channel++) begin
      int sub = channel % 2;
      void'(channels[channel].add_read(sub, 1, 7, 4, 0, PLAN_UNCORRECTABLE, PLAN_DEVICE, (first_device[channel] + 3) % DEVICES));
      void'(channels[channel].add_read(sub, 1, 7, 4, 1, PLAN_UNCORRECTABLE, PLAN_FAILING));
      void'(channels[channel].add_read(sub, 1, 7, 9, 2, PLAN_UNCORRECTABLE, PLAN_DEVICE, second_device[channel]));
      void'(channels[channel].add_read(sub, 1, 7, 5, 3, PLAN_UNCORRECTABLE, PLAN_DEVICE, (first_device[channel] + 3) % DEVICES));
    end
    drain();
    for (int channel = 0; channel < 4; channel++)
      if (channels[channel].verdicts[VERDICT_POISON] != 1)
        fail($sformatf("channel %0d: %0d poisoned re-issues, expected the one with a stray device", channel,
                       channels[channel].verdicts[VERDICT_POISON]));

    // entries that are not marked, and spare bits stored as written
    map_write(5, {1'b0, 2'd2, 5'd3}, 32'hABCD_E023);
    map_write(5, {1'b0, 2'd2, 5'd4}, 32'h0000_001C);
    map_write(5, {1'b0, 2'd2, 5'd5}, 32'h1234_5817);
    map_expect(5, {1'b0, 2'd2, 5'd3}, 32'hABCD_E023, "entry with state 2");
    map_expect(5, {1'b0, 2'd2, 5'd4}, 32'h0000_001C, "entry with device 12");
    map_expect(5, {1'b0, 2'd2, 5'd5}, 32'h1234_5817, "entry with spare bits");
    cycles(20);
    void'(channels[5].add_read(0, 2, 1, 3, 0, PLAN_UNCORRECTABLE, PLAN_DEVICE, 6));
    void'(channels[5].add_read(0, 2, 1, 4, 0, PLAN_UNCORRECTABLE, PLAN_DEVICE, 6));
    void'(channels[5].add_read(0, 2, 1, 5, 0, PLAN_UNCORRECTABLE, PLAN_DEVICE, 6));
    void'(channels[5].add_read(0, 2, 1, 5, 1, PLAN_UNCORRECTABLE, PLAN_DEVICE, 7));
    drain();
    if (channels[5].verdicts[VERDICT_POISON] != 1 || channels[5].verdicts[VERDICT_CORRECTED] != 3)
      fail($sformatf("channel 5: %0d poison and %0d corrected, expected 1 and 3", channels[5].verdicts[VERDICT_POISON],
                     channels[5].verdicts[VERDICT_CORRECTED]));

    // a write of some bytes of an entry
    map_write(5, {1'b1, 2'd0, 5'd8}, 32'hAABB_CCDD);
    apb_write(ADDRESS_MAP_DATA, 32'h1122_3344, 4'b0101);
    top.map_write(5, {1'b1, 2'd0, 5'd8}, 32'hAA22_CC44, apb_start_cycle, apb_end_cycle + APB_WRITE_LATENCY);
    map_expect(5, {1'b1, 2'd0, 5'd8}, 32'hAA22_CC44, "entry after a write of bytes 0 and 2");

    // marking disabled: a count saturates at 255 and marks nothing
    write_control(0);
    channels[6].fail_device[1][3][6] = 4;
    channels[6].max_pending = 300;
    for (int index = 0; index < 258; index++)
      void'(channels[6].add_read(1, 3, index % 32, 6, index % 16, PLAN_FAILING));
    channels[7].fail_device[0][2][11] = 1;
    channels[7].fail_device[0][2][12] = 2;
    channels[7].max_pending = 300;
    void'(channels[7].add_read(0, 2, 0, 11, 0, PLAN_FAILING));
    for (int index = 0; index < 258; index++)
      void'(channels[7].add_read(0, 2, index % 32, 12, index % 16, PLAN_FAILING));
    drain();
    map_expect(6, {1'b1, 2'd3, 5'd6}, 32'd0, "entry with marking disabled");
    write_control(1);
    write_threshold(0);
    channels[7].fail_device[0][3][7] = 9;
    for (int index = 0; index < 4; index++)
      void'(channels[7].add_read(0, 3, index, 7, 0, PLAN_FAILING));
    drain();
    map_expect(7, {1'b0, 2'd3, 5'd7}, 32'd0, "entry with THRESHOLD 0");
    write_threshold(3);
    check_rank_counts();
    check_error_counts();
    check_log();

    // every counter: both pairs above 127, then all leak to zero
    core_reset_pulse(8);
    wait_clear();
    cycles(APB_SETTLE);
    write_threshold(0);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
      for (int sub = 0; sub < 2; sub++)
        for (int rank = 0; rank < 4; rank++)
          for (int row = 0; row < 32; row++)
            channels[channel].fail_device[sub][rank][row] = row < 16 ? (sub + rank) % DEVICES : (sub + rank + 5) % DEVICES;
    end
    cycles(3200);
    drain();
    check_rank_counts();
    apb_write(ADDRESS_LEAK, 32'h00AB_CDEF);
    apb_expect(ADDRESS_LEAK, 32'h00AB_CDEF, 32'hFFFF_FFFF, "LEAK_INTERVAL after a write of three bytes");
    write_leak(8);
    cycles(8 * 256 + 64);
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int sub = 0; sub < 2; sub++)
        for (int rank = 0; rank < 4; rank++) begin
          apb_read(ADDRESS_RANK_COUNT + 12'(4 * (8 * channel + 4 * sub + rank)), data);
          if ((data & RANK_MASK) != 0)
            fail($sformatf("RANK_COUNT channel %0d sub %0d rank %0d reads %h after 256 leak intervals", channel,
                           sub, rank, data));
        end

    // leak: a count of two leaks to zero
    write_leak(400);
    channels[0].fail_device[0][3][10] = 6;
    for (int index = 0; index < 2; index++)
      void'(channels[0].add_read(0, 3, index, 10, 0, PLAN_FAILING));
    drain();
    apb_read(ADDRESS_RANK_COUNT + 12'(4 * 3), data);
    if (data[11:4] < 8'd1 || data[11:4] > 8'd2 || data[3:0] != 4'd6)
      fail($sformatf("RANK_COUNT before the leak reads %h, expected device 6 with count 1 or 2", data));
    cycles(900);
    apb_read(ADDRESS_RANK_COUNT + 12'(4 * 3), data);
    if (data[11:4] != 8'd0)
      fail($sformatf("RANK_COUNT after two leak intervals reads %h, expected count 0", data));
    check_error_counts();
    map_behind_marks();
  endtask

  // APB map accesses of every channel while each corrected report marks
  task automatic map_behind_marks();
    int index [CHANNELS];
    logic [31:0] value [CHANNELS];
    write_threshold(1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
      channels[channel].row_low = 0;
      channels[channel].row_high = 15;
      index[channel] = {channel[0], 2'(channel / 2), 5'(24 + channel)};
      value[channel] = apb_random.word();
    end
    cycles(60);
    drain();
    check_lost(0, CHANNELS - 1, "full queues");
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
    end
    cycles(40);

    // A report every cycle marks faster than the map port takes marks, so each
    // access meets a full mark queue and must still end, after the marks ahead of it.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      logic [31:0] merged = {value[channel][31:24], ~value[channel][23:8], value[channel][7:0]};
      map_write(channel, index[channel], value[channel]);
      map_expect(channel, index[channel], value[channel], "entry written behind a full mark queue");
      apb_write(ADDRESS_MAP_DATA, ~value[channel], 4'b0110);
      top.map_write(channel, index[channel], merged, apb_start_cycle, apb_end_cycle + APB_WRITE_LATENCY);
      map_expect(channel, index[channel], merged, "entry after a write of bytes 1 and 2 behind a full mark queue");
    end
    drain();
    check_error_counts();
    check_lost(0, CHANNELS - 1, "APB map accesses behind full queues");
    lost_in_access_cycles();
    lost_decode();
  endtask

  task automatic lost_in_access_cycles();
    int hits = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      $display("lost marks in the cycle of an APB map access: channel %0d %0d", channel, top.access_lost[channel]);
      hits += top.access_lost[channel];
    end
    if (hits == 0)
      fail("bench: no mark lost in the cycle of an APB map access");
  endtask

  // The lost words are read only. Addresses one bit away from them, or not word
  // aligned, are not listed and read 0 while the lost words are not.
  task automatic lost_decode();
    logic [11:0] unlisted [14] = '{12'h03C, 12'h080, 12'h0C0, 12'h0E0, 12'h440, 12'h460, 12'h840, 12'h860,
                                   12'h041, 12'h042, 12'h061, 12'h063, 12'h07E, 12'h05D};
    for (int channel = 0; channel < CHANNELS; channel++) begin
      apb_write(ADDRESS_LOST_COUNT + 12'(4 * channel), 32'hFFFF_FFFF);
      apb_write(ADDRESS_LOST_MARK + 12'(4 * channel), 32'h0000_0000);
    end
    foreach (unlisted[index])
      apb_expect(unlisted[index], 32'd0, 32'hFFFF_FFFF, $sformatf("unlisted address %h beside the lost words",
                                                                  unlisted[index]));
    check_lost(0, CHANNELS - 1, "after writes of the lost words");
  endtask

  // run 7: scan shift with clocks running and both resets, then test mode alone
  task automatic test_test_mode();
    int held_index [CHANNELS];
    logic [31:0] held_value [CHANNELS];
    start_bench();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 40);
      channels[channel].transient_percent = 10;
      failing_ranks(channel);
    end
    map_write(0, 17, 32'h0000_0015);
    map_write(3, 200, 32'hFFFF_FFFF);
    cycles(200);
    drain();

    // outputs are not judged in test mode
    stepping = 0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    for (int count = 0; count < 200; count++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        drive[channel].dfi_a = apb_random.half();
        drive[channel].dfi_b = apb_random.half();
        {drive[channel].dfi_valid_a, drive[channel].dfi_valid_b, drive[channel].rdi_valid, drive[channel].rdi_sub,
         drive[channel].rdi_tag, drive[channel].rdi_rank, drive[channel].rdi_bank, drive[channel].rdi_row,
         drive[channel].rdi_retry, drive[channel].rty_ready} = 28'(apb_random.word());
      end
      drive_inputs();
      @(step_done);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;

    // leaving test mode takes both resets
    quiet_inputs();
    rst_core_n = 1'b0;
    presetn = 1'b0;
    top.core_reset();
    log_overflow_base = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].forget();
      channels[channel].reset_fall(core_cycle - RESET_GRACE);
    end
    cycles(12);
    stepping = 1;
    cycles(4);
    presetn = 1'b1;
    core_reset_release();
    wait_clear();
    cycles(APB_SETTLE);
    apb_expect(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after test mode and both resets");
    map_expect(0, 17, 32'd0, "entry written before test mode");
    map_expect(3, 200, 32'd0, "entry written before test mode");
    for (int channel = 0; channel < CHANNELS; channel++)
      map_expect(channel, apb_random.below(MAP_ENTRIES), 32'd0, "entry after test mode");

    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 40);
      channels[channel].transient_percent = 25;
      channels[channel].retry_stray_percent = 30;
    end
    cycles(600);
    drain();
    check_reports();

    // Test mode without scan_en shifts nothing, so the synchronizers keep their
    // values and the bench leaves it without the resets, which would clear the map.
    for (int channel = 0; channel < CHANNELS; channel++) begin
      held_index[channel] = apb_random.below(MAP_ENTRIES);
      held_value[channel] = apb_random.word();
      map_write(channel, held_index[channel], held_value[channel]);
    end
    stepping = 0;
    test_mode = 1'b1;
    cycles(8);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      apb_write(ADDRESS_MAP_SELECT, {21'd0, 3'(channel), 8'(held_index[channel])});
      apb_write(ADDRESS_MAP_DATA, ~held_value[channel]);
    end
    cycles(APB_WRITE_LATENCY);
    test_mode = 1'b0;
    cycles(8);
    stepping = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      map_expect(channel, held_index[channel], held_value[channel], "entry after a write in test mode");

    // the same writes out of test mode
    for (int channel = 0; channel < CHANNELS; channel++)
      map_write(channel, held_index[channel], ~held_value[channel]);
    for (int channel = 0; channel < CHANNELS; channel++)
      map_expect(channel, held_index[channel], ~held_value[channel], "entry after a write out of test mode");
    resets_in_test_mode();
  endtask

  // presetn falls just before the pclk edge that raises apb_pready at the end of a
  // read of CONTROL. Every access starts at the same phase of both clocks, so the
  // read's wait states repeat. Out of test mode the reset is still in its
  // synchronizer at that edge and the read ends.
  task automatic presetn_at_read_end(bit read_ends);
    logic [31:0] data;
    int waits;
    apb_read(ADDRESS_CONTROL, data);
    waits = apb_waits;
    if (waits < 2)
      fail($sformatf("bench: a read of CONTROL ended after %0d wait states", waits));
    if ($realtime != apb_free_at)
      @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = ADDRESS_CONTROL;
    @(negedge pclk);
    apb_penable = 1'b1;
    repeat (waits - 1)
      @(negedge pclk);
    presetn = 1'b0;
    @(posedge pclk);
    #1.0;
    if (read_ends && apb_pready !== 1'b1)
      fail("apb_pready low at the pclk edge after presetn fell, before its synchronizer");
    for (int edge_count = 1; edge_count <= 4; edge_count++) begin
      if (!read_ends && (apb_pready !== 1'b0 || apb_pslverr !== 1'b0))
        fail($sformatf("apb_pready %b apb_pslverr %b after pclk edge %0d with presetn low in test mode",
                       apb_pready, apb_pslverr, edge_count));
      @(posedge pclk);
      #1.0;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    #2.0;
    presetn = 1'b1;
    apb_free_at = -1.0;
  endtask

  // With test_mode high each reset reaches the logic without its synchronizer, so
  // the core's readies fall by the second edge after rst_core_n, the clear ends two
  // or three cycles sooner, and the APB slave holds apb_pready low from the first
  // pclk edge after presetn.
  task automatic resets_in_test_mode();
    int normal_length = channels[0].clear_length;
    logic [31:0] data;
    scenario_start();
    write_threshold(1);
    for (int channel = 1; channel < CHANNELS; channel += 3) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
    end
    cycles(120);
    drain();
    check_lost(0, CHANNELS - 1, "before resets in test mode");
    if (top.queues[1].lost_total == 0 || top.queues[4].lost_total == 0)
      fail("bench: no mark lost before the resets in test mode");
    presetn_at_read_end(1);
    write_threshold(9);
    write_control(0);
    write_leak(5);
    apb_write(ADDRESS_MAP_SELECT, 32'h0000_05A5);
    cycles(30);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (rdi_ready[channel] !== 1'b1)
        fail($sformatf("channel %0d: rdi_ready low before the core reset in test mode", channel));

    test_mode = 1'b1;
    cycles(4);
    core_reset_assert();
    cycles(2);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (rdi_ready[channel] !== 1'b0)
        fail($sformatf("channel %0d: rdi_ready still high two cycles after rst_core_n fell in test mode", channel));
    cycles(6);
    core_reset_release();
    wait_clear();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel].clear_length < normal_length - 3 || channels[channel].clear_length > normal_length - 2)
        fail($sformatf("channel %0d: clear of %0d cycles after rst_core_n in test mode, %0d out of it", channel,
                       channels[channel].clear_length, normal_length));
    cycles(APB_SETTLE);
    apb_expect(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after a core reset in test mode");
    apb_expect(ADDRESS_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after a core reset in test mode");
    apb_expect(ADDRESS_THRESHOLD, 32'd4, 32'hFFFF_FFFF, "THRESHOLD after a core reset in test mode");
    apb_expect(ADDRESS_LEAK, 32'd0, 32'hFFFF_FFFF, "LEAK_INTERVAL after a core reset in test mode");
    apb_expect(ADDRESS_MAP_SELECT, 32'd0, 32'hFFFF_FFFF, "MAP_SELECT after a core reset in test mode");
    apb_expect(ADDRESS_LOG_DATA, 32'd0, 32'hFFFF_FFFF, "LOG_DATA after a core reset in test mode");
    apb_expect(ADDRESS_LOG_OVERFLOW, 32'd0, 32'hFFFF_FFFF, "LOG_OVERFLOW after a core reset in test mode");
    check_lost(0, CHANNELS - 1, "after a core reset in test mode");
    check_error_counts(1, 1);
    check_error_counts(4, 4);
    for (int channel = 1; channel < CHANNELS; channel += 3)
      for (int sub = 0; sub < 2; sub++)
        for (int rank = 0; rank < 4; rank++) begin
          apb_read(ADDRESS_RANK_COUNT + 12'(4 * (8 * channel + 4 * sub + rank)), data);
          if (data !== 32'd0)
            fail($sformatf("RANK_COUNT channel %0d sub %0d rank %0d reads %h after a core reset in test mode",
                           channel, sub, rank, data));
        end

    // presetn alone in test mode: the read of CONTROL does not end, and the core
    // registers keep their values
    write_threshold(6);
    presetn_at_read_end(0);
    apb_expect(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after presetn in test mode");
    apb_expect(ADDRESS_THRESHOLD, 32'd6, 32'hFFFF_FFFF, "THRESHOLD after presetn in test mode");
    check_lost(0, CHANNELS - 1, "after presetn in test mode");
    cycles(8);
    test_mode = 1'b0;
    cycles(8);
    apb_expect(ADDRESS_STATUS, 32'h1, 32'hFFFF_FFFF, "STATUS after test mode");
  endtask

  // run 8: a write waits for the final verdict of every older read of its line
  task automatic test_write_hazard();
    ckd_read first [CHANNELS];
    ckd_read later [CHANNELS];
    line_t old_data [CHANNELS];
    line_t new_data [CHANNELS];
    bit written [CHANNELS];
    int address [CHANNELS];
    int limit;
    start_bench();

    // on every channel: a read fails, a younger read of its line is in flight, and
    // the write to the line waits for both final verdicts
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].rty_hold_low = 100 + 10 * channel;
      first[channel] = channels[channel].add_read(channel % 2, 0, 3, 2, 5, PLAN_UNCORRECTABLE, PLAN_CLEAN);
      void'(channels[channel].add_read(channel % 2, 0, 3, 2, 5, PLAN_CLEAN));
      address[channel] = first[channel].address();
      old_data[channel] = channels[channel].line_data(address[channel]);
      new_data[channel] = apb_random.line();
      written[channel] = 0;
    end
    limit = core_cycle + 500;
    while (core_cycle < limit) begin
      bit all_written = 1;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (!written[channel] && channels[channel].verdicts[VERDICT_RETRY] > 0) begin
          written[channel] = channels[channel].write_line(address[channel], new_data[channel]);
          if (written[channel] && (first[channel].reissue == null || first[channel].reissue.taken_cycle < 0))
            fail($sformatf("bench: channel %0d wrote the line ahead of the re-issue", channel));
        end
        all_written &= written[channel];
      end
      if (all_written)
        break;
      cycles(1);
    end
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (!written[channel])
        fail($sformatf("channel %0d: the write never went ahead", channel));
      else if (first[channel].reissue.data !== old_data[channel])
        fail($sformatf("channel %0d: the re-issued read did not see the line as it stood at its re-issue",
                       channel));
      later[channel] = channels[channel].add_read(channel % 2, 0, 3, 2, 5, PLAN_FAILING);
    end
    drain();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (later[channel].data !== new_data[channel])
        fail($sformatf("channel %0d: a read after the write did not see the written line", channel));

    // writes racing reads on few lines
    for (int channel = 0; channel < CHANNELS; channel++) begin
      traffic(channel, 50, 0, 1, 0, 1);
      channels[channel].bank_high = 1;
      channels[channel].line_high = 1;
      channels[channel].write_percent = 30;
      channels[channel].transient_percent = 20;
      channels[channel].retry_fail_percent = 10;
      channels[channel].rty_ready_percent = 60;
    end
    cycles(800);
    drain();

    // long round trips at full rate fill the in-flight tables
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
      channels[channel].write_percent = 0;
      channels[channel].transient_percent = channel % 2 == 0 ? 2 : 10;
      channels[channel].round_trip_low = 180;
      channels[channel].round_trip_high = 200;
      channels[channel].stall_cycles = 0;
    end
    cycles(500);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channels[channel].stall_cycles == 0)
        fail($sformatf("channel %0d: rdi_ready never fell with the in-flight tables full", channel));
    drain();
    check_reports();
  endtask

  // runs 9 and 10: random mixes
  task automatic test_random();
    int steady = seed % CHANNELS;
    bit apb_stop = 0;
    bit apb_pause = 0;
    bit apb_busy = 0;
    start_bench();

    // every report marks, so that marks meet APB accesses at the arbiters
    write_threshold(1);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      ckd_channel mix = channels[channel];
      mix.issue_percent = mix.random.range(20, 90);
      mix.max_pending = mix.random.range(2, 8);
      mix.round_trip_high = mix.random.range(MIN_ROUND_TRIP, 60);
      mix.gap_percent = mix.random.range(0, 30);
      mix.transient_percent = mix.random.range(0, 30);
      mix.retry_fail_percent = mix.random.range(0, 40);
      mix.retry_stray_percent = mix.random.range(0, 30);
      mix.rty_ready_percent = mix.random.range(40, 100);
      mix.reissue_delay_high = mix.random.range(0, 8);
      mix.new_over_retry_percent = mix.random.range(0, 30);
      mix.write_percent = mix.random.range(0, 20);
      mix.half_loss_percent = mix.random.range(0, 3);
      mix.row_high = mix.random.range(0, 23);
      mix.line_high = mix.random.range(0, 15);
      mix.partial_percent = 50;
      for (int sub = 0; sub < 2; sub++)
        for (int rank = 0; rank < 4; rank++)
          if (mix.random.percent(50))
            mix.set_failing_rank(sub, rank, mix.random.below(DEVICES));
    end

    // full rate with random round trips: no issue slot is lost while rdi_ready is high
    channels[steady].full_rate = 1;
    channels[steady].max_pending = 4;
    channels[steady].round_trip_high = 40;
    channels[steady].gap_percent = 0;
    channels[steady].transient_percent = 0;
    channels[steady].half_loss_percent = 0;
    channels[steady].stall_cycles = 0;

    fork
      begin
        for (int phase = 0; phase < 6; phase++) begin
          cycles(500);
          for (int channel = 0; channel < CHANNELS; channel++)
            if (channel != steady) begin
              if (channels[channel].random.percent(30))
                channels[channel].rty_hold_low = channels[channel].random.range(20, 200);
            end
          if (seed % 2 == 0 && phase == 2) begin
            int issue [CHANNELS];
            bit full [CHANNELS];
            apb_pause = 1;
            while (apb_busy)
              cycles(1);
            core_reset_pulse(5 + apb_random.below(20));
            wait_clear();

            // THRESHOLD is back at 4; no report may fall inside its rewrite
            for (int channel = 0; channel < CHANNELS; channel++) begin
              issue[channel] = channels[channel].issue_percent;
              full[channel] = channels[channel].full_rate;
              channels[channel].issue_percent = 0;
              channels[channel].full_rate = 0;
            end
            while (!all_idle())
              cycles(1);
            cycles(APB_SETTLE);
            write_threshold(1);
            for (int channel = 0; channel < CHANNELS; channel++) begin
              channels[channel].issue_percent = issue[channel];
              channels[channel].full_rate = full[channel];
            end
            apb_pause = 0;
          end
        end
        apb_stop = 1;
      end

      // map entries beside the traffic's rows, written and read back under traffic
      while (!apb_stop) begin
        if (apb_pause) begin
          cycles(1);
        end else begin
          int channel;
          int index;
          logic [31:0] value;
          channel = apb_random.below(CHANNELS);
          index = apb_random.below(64);
          index = {index[5], index[4:3], 5'(24 + index[2:0])};
          value = apb_random.word();
          apb_busy = 1;
          map_write(channel, index, value);
          map_expect(channel, index, value, "entry beside the traffic");
          apb_busy = 0;
          cycles(apb_random.below(40));
        end
      end
    join
    if (channels[steady].stall_cycles != 0)
      fail($sformatf("channel %0d lost %0d issue slots at full rate with random round trips", steady,
                     channels[steady].stall_cycles));
    drain();
    check_reports();
  endtask

  // run 11: a count-up and a leak step of one counter in the same cycle
  task automatic test_leak();
    int base;
    int device_first [CHANNELS][2];
    int device_second [CHANNELS][2];
    int marked_sub [CHANNELS];
    start_bench();
    write_threshold(4);
    write_leak(2);
    scenario_start();

    // A and B finish their bursts together, so their reports reach the counters a
    // cycle apart, one on the leak step and one between. Each rank sees its first
    // device, the first again, then its second, four times over. Only where a
    // counting pair skips the step does the first device reach THRESHOLD (4), and
    // the second never does.
    base = core_cycle + 10;
    for (int channel = 0; channel < CHANNELS; channel++)
      for (int sub = 0; sub < 2; sub++) begin
        device_first[channel][sub] = channels[channel].random.below(DEVICES);
        device_second[channel][sub] = (device_first[channel][sub] + 1 +
                                       channels[channel].random.below(DEVICES - 1)) % DEVICES;
        channels[channel].fail_device[sub][0][4] = device_first[channel][sub];
        channels[channel].fail_device[sub][0][9] = device_second[channel][sub];
      end
    for (int index = 0; index < 12; index++)
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int sub = 0; sub < 2; sub++)
          void'(scenario_read(channel, base + channel, sub, 2 * index + sub, 14 + 2 * index,
                              index % 3 == 2 ? 9 : 4, PLAN_FAILING));
    scenario_end("count-up beside a leak step");

    // one subchannel of each channel marks, and which one follows the channel's offset
    for (int channel = 0; channel < CHANNELS; channel++) begin
      marked_sub[channel] = -1;
      for (int sub = 0; sub < 2; sub++) begin
        logic [31:0] first_entry;
        logic [31:0] second_entry;
        map_read(channel, {sub[0], 2'd0, 5'd4}, first_entry);
        map_read(channel, {sub[0], 2'd0, 5'd9}, second_entry);
        if (second_entry !== 32'd0)
          fail($sformatf("channel %0d sub %0d: second device marked (%h), its pair skipped a leak step", channel,
                         sub, second_entry));
        if (first_entry === {26'd0, 2'b01, 4'(device_first[channel][sub])}) begin
          if (marked_sub[channel] >= 0)
            fail($sformatf("channel %0d: both subchannels marked their first device, no leak step took a count",
                           channel));
          marked_sub[channel] = sub;
        end else if (first_entry !== 32'd0) begin
          fail($sformatf("channel %0d sub %0d: entry of the first device reads %h", channel, sub, first_entry));
        end
      end
      if (marked_sub[channel] < 0)
        fail($sformatf("channel %0d: neither subchannel marked its first device, a leak step took a counting pair",
                       channel));
      else if (marked_sub[0] >= 0 && marked_sub[channel] != (marked_sub[0] ^ (channel % 2)))
        fail($sformatf("channel %0d marked on sub %0d and channel 0 on sub %0d, one cycle apart", channel,
                       marked_sub[channel], marked_sub[0]));
    end
    check_reports();
    marks_on_leak_steps();
  endtask

  // With LEAK_INTERVAL 1 every cycle is a leak step, so every lost mark meets one
  task automatic marks_on_leak_steps();
    logic [31:0] data;
    int hits = 0;
    write_threshold(1);
    write_leak(1);
    top.leak_step_interval = 1;
    for (int channel = 3; channel < CHANNELS; channel += 3) begin
      channels[channel].full_rate = 1;
      channels[channel].max_pending = 4;
      failing_ranks(channel);
    end
    cycles(80);
    drain();
    check_lost(0, CHANNELS - 1, "lost on leak steps");
    for (int channel = 3; channel < CHANNELS; channel += 3) begin
      $display("lost marks on leak steps: channel %0d %0d", channel, top.leak_lost[channel]);
      hits += top.leak_lost[channel];
      for (int sub = 0; sub < 2; sub++)
        for (int rank = 0; rank < 4; rank++) begin
          apb_read(ADDRESS_RANK_COUNT + 12'(4 * (8 * channel + 4 * sub + rank)), data);
          if ((data & RANK_MASK) != 0)
            fail($sformatf("RANK_COUNT channel %0d sub %0d rank %0d reads %h with THRESHOLD 1 and leak steps",
                           channel, sub, rank, data));
        end
    end
    if (hits == 0)
      fail("bench: no mark lost on a leak step");
  endtask

  // back-to-back bursts on both subchannels of every channel, with no read in flight
  logic [HALF_WIDTH-1:0] stream_half;

  task automatic dropped_stream(int bursts);
    int start = core_cycle + 2;
    for (int burst = 0; burst < bursts; burst++) begin
      for (int channel = 0; channel < CHANNELS; channel++)
        for (int sub = 0; sub < 2; sub++) begin
          channels[channel].schedule_item(sub, start + 2 * burst, stream_half, 0, 0);
          channels[channel].schedule_item(sub, start + 2 * burst + 1, ~stream_half, 0, 1);
        end
      cycles(2);
    end
    drain();
  endtask

  task automatic overflow_expect(int events, string what);
    int expected = events - 16 > 65535 ? 65535 : events - 16;
    apb_expect(ADDRESS_LOG_OVERFLOW, 32'(expected), 32'hFFFF_FFFF, what);
  endtask

  // run 12: ERROR_COUNT and LOG_OVERFLOW saturate at 16 bits
  task automatic test_saturation();
    localparam int BURSTS_FIRST = 250;
    localparam int BURSTS_BELOW = 32764;
    localparam int BURSTS_ABOVE = 32772;
    localparam int CHUNK = 4096;
    logic [31:0] expected_log[$];
    logic [31:0] data;
    int last_cycle = -1;
    start_bench();
    stream_half = apb_random.half();

    // every channel has an event each cycle, so the log holds 16 of channel 0's
    dropped_stream(BURSTS_FIRST);
    top.log_events.sort() with (item.cycle_low * 8 + item.channel);
    foreach (top.log_events[index])
      if (expected_log.size() < 16 && top.log_events[index].cycle_low != last_cycle) begin
        expected_log.push_back(top.log_events[index].log_word());
        last_cycle = top.log_events[index].cycle_low;
      end
    top.log_events.delete();
    if (expected_log.size() != 16)
      fail($sformatf("bench: %0d events for the log, expected 16", expected_log.size()));
    check_error_counts();
    overflow_expect(CHANNELS * 2 * BURSTS_FIRST, "LOG_OVERFLOW below saturation");

    // just below saturation, then past it
    for (int done = BURSTS_FIRST; done < BURSTS_BELOW; done += CHUNK) begin
      dropped_stream(BURSTS_BELOW - done < CHUNK ? BURSTS_BELOW - done : CHUNK);
      top.log_events.delete();
    end
    check_error_counts();
    overflow_expect(CHANNELS * 2 * BURSTS_BELOW, "LOG_OVERFLOW past saturation");
    dropped_stream(BURSTS_ABOVE - BURSTS_BELOW);
    top.log_events.delete();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (top.error_low[channel][KIND_DROPPED] != 65535)
        fail($sformatf("bench: channel %0d model count %0d, expected saturation", channel,
                       top.error_low[channel][KIND_DROPPED]));
    check_error_counts();
    overflow_expect(CHANNELS * 2 * BURSTS_ABOVE, "LOG_OVERFLOW after more events");

    // the log still holds the first 16 events, in order
    foreach (expected_log[index]) begin
      apb_read(ADDRESS_LOG_DATA, data);
      if (data !== expected_log[index])
        fail($sformatf("log entry %0d reads %h, expected %h", index, data, expected_log[index]));
    end
    apb_expect(ADDRESS_LOG_DATA, 32'd0, 32'hFFFF_FFFF, "LOG_DATA after 16 reads");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    bench_errors = 0;
    top = new();
    apb_random = new(64'(seed) * 64'h2545_F491_4F6C_DD1D);
    for (int channel = 0; channel < CHANNELS; channel++)
      channels[channel] = new(channel, 64'(seed) * 64'h9E37_79B9 + 64'(channel), top);
    quiet_inputs();

    known_test = 0;
    foreach (TEST_NAMES[index])
      if (test_name == TEST_NAMES[index])
        known_test = 1;
    if (!known_test) begin
      fail($sformatf("unknown test %s", test_name));
      finish_bench();
    end
    bench_set_up = 1;
  end

  // each test runs in a process of its own, so that the simulator's compiled code for the bench is split among
  // the tests and not held in one function
  initial begin
    wait (bench_set_up);
    if (test_name == "workload") begin
      watchdog_cycles = 12000;
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "retry") begin
      watchdog_cycles = 20000;
      test_retry();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "core_reset") begin
      watchdog_cycles = 20000;
      test_core_reset();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "apb_reset") begin
      watchdog_cycles = 30000;
      test_apb_reset();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "framing") begin
      watchdog_cycles = 20000;
      test_framing();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "marks") begin
      watchdog_cycles = 45000;
      test_marks();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "test_mode") begin
      watchdog_cycles = 25000;
      test_test_mode();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "write_hazard") begin
      watchdog_cycles = 12000;
      test_write_hazard();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "random") begin
      watchdog_cycles = 20000;
      test_random();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "leak") begin
      watchdog_cycles = 12000;
      test_leak();
      finish_bench();
    end
  end

  initial begin
    wait (bench_set_up);
    if (test_name == "saturation") begin
      watchdog_cycles = 90000;
      test_saturation();
      finish_bench();
    end
  end
endmodule
