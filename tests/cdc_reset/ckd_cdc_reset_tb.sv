`timescale 1ns/1ps

// Directed run of ckd_top at its ports: a core reset that meets an APB access
// to a core register, swept across the access. The interface, sections Reset
// and clear and Register file, gives the rules that each access is judged by.
// STATUS bit 0 falls at the second pclk edge after the third clk_core edge that
// samples rst_core_n low: edge S below, found from the ports. Then:
//   - an access whose setup phase ends after S finds STATUS at 0 and ends at
//     once, at the next pclk edge, with apb_pslverr high ("refused");
//   - an access whose setup phase ends at S or before and that has not ended
//     by the edge after S was still crossing when STATUS fell: it ends two or
//     three pclk cycles after S, with apb_pslverr high ("crossing");
//   - an access that ends by the edge after S was finished by the core domain
//     before the reset: it ends without error, and a read returns the
//     register's value ("finished").
// The offsets sweep the reset's fall across the access, one clk_core cycle in
// about two trials. The run prints one line a trial, fails on any broken rule,
// and fails unless each of the three outcomes was seen at least five times.

module ckd_cdc_reset_tb;

  localparam int CHANNELS = 8;
  localparam int HALF_WIDTH = 320;
  localparam int LINE_WIDTH = 512;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDRESS_MAP_DATA = 12'h024;
  localparam int ACCESS_LIMIT = 60;
  localparam int RESET_CYCLES = 20;
  // offsets of the reset's fall from the pclk edge that ends the setup phase
  localparam real OFFSET_FIRST = -28.0;
  localparam real OFFSET_LAST = 26.0;
  localparam real OFFSET_STEP = 0.5;
  // each outcome must be seen at least this often
  localparam int OUTCOME_MINIMUM = 5;

  // clocks, resets and test inputs
  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic rst_core_n = 1'b0;
  logic presetn = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  // channel ports: inputs idle, outputs unused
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

  // 900 MHz and 100 MHz; the two clocks drift against each other from trial to trial
  initial forever begin
    #0.555 clk_core = 1'b1;
    #0.556 clk_core = 1'b0;
  end

  initial begin
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  int errors = 0;

  task automatic fail(string message);
    errors++;
    $error("cdc reset: %s (%0.3f ns)", message, $realtime);
  endtask

  // the STATUS fall at the ports: the pclk edge S, the second after the third
  // clk_core edge that samples rst_core_n low; an edge at the same instant as
  // that clk_core edge does not count
  int   pclk_edge = 0;
  int   low_edges = 0;
  real  third_low = -1.0;
  int   after_third = 0;
  int   status_fall_edge = -1;

  always @(posedge clk_core) begin
    if (rst_core_n === 1'b0) begin
      low_edges++;
      if (low_edges == 3) begin
        third_low = $realtime;
        after_third = 0;
      end
    end else begin
      low_edges = 0;
    end
  end

  // the APB transfer seen at the ports: the edge that ends the setup phase and
  // the edge at which the transfer ends, with the values sampled there
  int          setup_edge = -1;
  int          end_edge = -1;
  logic [31:0] end_rdata;
  logic        end_pslverr;

  // one block counts the pclk edges and reads the ports, so that every count
  // is taken at the same point of the edge in any simulator
  always @(posedge pclk) begin
    pclk_edge++;
    if (third_low >= 0.0 && $realtime > third_low && after_third < 2) begin
      after_third++;
      if (after_third == 2)
        status_fall_edge = pclk_edge;
    end
    if (apb_psel === 1'b1 && apb_penable === 1'b0)
      setup_edge = pclk_edge;
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && end_edge < 0) begin
      end_edge = pclk_edge;
      end_rdata = apb_prdata;
      end_pslverr = apb_pslverr;
    end
  end

  // one APB transfer, driven at the falling edges of pclk; returns 0 when it never ended
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] rdata, output logic pslverr, output bit ended);
    end_edge = -1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(negedge pclk);
    apb_penable = 1'b1;
    ended = 0;
    for (int count = 0; count < ACCESS_LIMIT; count++) begin
      @(negedge pclk);
      if (end_edge >= 0) begin
        ended = 1;
        break;
      end
    end
    rdata = end_rdata;
    pslverr = end_pslverr;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_pstrb = 4'h0;
    @(negedge pclk);
  endtask

  task automatic apb_expect(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    logic pslverr;
    bit ended;
    apb_transfer(write, address, data, rdata, pslverr, ended);
    if (!ended)
      fail($sformatf("%s never ended", what));
    else if (pslverr !== 1'b0)
      fail($sformatf("%s ended with pslverr %b", what, pslverr));
    else if (!write && rdata !== expected)
      fail($sformatf("%s reads %h, expected %h", what, rdata, expected));
  endtask

  // STATUS reads until bit 0 is 1
  task automatic wait_ready(input int trial);
    logic [31:0] rdata;
    logic pslverr;
    bit ended;
    for (int count = 0; count < 200; count++) begin
      apb_transfer(0, ADDRESS_STATUS, '0, rdata, pslverr, ended);
      if (ended && pslverr === 1'b0 && rdata === 32'd1)
        return;
    end
    fail($sformatf("trial %0d: STATUS never read 1 after the core reset", trial));
  endtask

  int outcome_finished = 0;
  int outcome_crossing = 0;
  int outcome_refused = 0;

  initial begin
    int trials;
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

    // both resets with the clocks running
    repeat (16) @(negedge clk_core);
    rst_core_n = 1'b1;
    presetn = 1'b1;
    @(negedge pclk);

    trials = $rtoi((OFFSET_LAST - OFFSET_FIRST) / OFFSET_STEP) + 1;
    for (int trial = 0; trial < trials; trial++) begin
      automatic real offset = OFFSET_FIRST + trial * OFFSET_STEP;
      automatic int kind = trial % 3;
      automatic logic [7:0] value = 8'h10 + 8'(trial);
      automatic bit write = kind == 1;
      automatic logic [11:0] address = kind == 2 ? ADDRESS_MAP_DATA : ADDRESS_THRESHOLD;
      automatic logic [31:0] expected = kind == 2 ? 32'd0 : {24'd0, value};
      logic [31:0] rdata;
      logic pslverr;
      bit ended;
      int setup;
      int fall;
      string verdict;

      // the core domain out of its clear, THRESHOLD at its reset value, then a known value
      wait_ready(trial);
      apb_expect(0, ADDRESS_THRESHOLD, '0, 32'd4, $sformatf("trial %0d: THRESHOLD after the clear", trial));
      apb_expect(1, ADDRESS_THRESHOLD, {24'd0, value}, '0, $sformatf("trial %0d: THRESHOLD write", trial));
      @(negedge pclk);

      // the access under test, with rst_core_n falling at the first falling
      // clk_core edge after the offset from the edge that ends the setup phase
      third_low = -1.0;
      status_fall_edge = -1;
      // the reset's timer starts three pclk cycles before the setup phase, so that
      // the offset can also place the fall before it
      fork
        begin
          #(35.0 + offset);
          @(negedge clk_core);
          rst_core_n = 1'b0;
          repeat (RESET_CYCLES) @(negedge clk_core);
          rst_core_n = 1'b1;
        end
      join_none
      repeat (3) @(negedge pclk);
      apb_transfer(write, address, {24'd0, ~value}, rdata, pslverr, ended);
      wait fork;
      setup = setup_edge;
      fall = status_fall_edge;

      if (!ended) begin
        fail($sformatf("trial %0d: the access never ended", trial));
        continue;
      end
      if (fall < 0) begin
        fail($sformatf("trial %0d: no STATUS fall found at the ports", trial));
        continue;
      end

      if (fall < setup) begin
        // STATUS already 0 in the setup phase: refused at once
        verdict = "refused";
        outcome_refused++;
        if (pslverr !== 1'b1 || end_edge != setup + 1)
          fail($sformatf("trial %0d: access with STATUS 0 ended %0d edges after its setup phase, pslverr %b; expected 1 edge, pslverr 1",
                         trial, end_edge - setup, pslverr));
      end else if (end_edge <= fall + 1) begin
        // the core domain finished it before STATUS fell
        verdict = "finished";
        outcome_finished++;
        if (pslverr !== 1'b0)
          fail($sformatf("trial %0d: access finished before STATUS fell, but pslverr %b", trial, pslverr));
        else if (!write && rdata !== expected)
          fail($sformatf("trial %0d: access finished before STATUS fell reads %h, expected %h", trial, rdata, expected));
      end else begin
        // still crossing when STATUS fell
        verdict = "crossing";
        outcome_crossing++;
        if (pslverr !== 1'b1)
          fail($sformatf("trial %0d: access still crossing when STATUS fell ended without pslverr, %0d edges after the fall",
                         trial, end_edge - fall));
        if (end_edge - fall < 2 || end_edge - fall > 3)
          fail($sformatf("trial %0d: access still crossing when STATUS fell ended %0d edges after the fall, expected 2 or 3",
                         trial, end_edge - fall));
      end
      $display("TRIAL %0d offset %0.1f ns %s %h: setup edge %0d, STATUS fall at %0d, end at %0d, pslverr %b, %s",
               trial, offset, write ? "write" : "read", address, setup, fall - setup, end_edge - setup, pslverr, verdict);
    end

    if (outcome_finished < OUTCOME_MINIMUM || outcome_crossing < OUTCOME_MINIMUM || outcome_refused < OUTCOME_MINIMUM)
      fail($sformatf("outcomes seen: finished %0d, crossing %0d, refused %0d; each needs %0d",
                     outcome_finished, outcome_crossing, outcome_refused, OUTCOME_MINIMUM));
    $display("SUMMARY trials=%0d finished=%0d crossing=%0d refused=%0d errors=%0d",
             trials, outcome_finished, outcome_crossing, outcome_refused, errors);
    if (errors == 0)
      $display("CDC RESET PASS");
    else
      $display("CDC RESET FAIL");
    $finish;
  end

endmodule
