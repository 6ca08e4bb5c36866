`timescale 1ns/1ps

module ckd_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 17;
`else
  localparam int CHAINS = 16;
`endif
  localparam int CORE_CHAINS = 16;
  localparam int SPARE = 64;
  localparam real PERIOD = 10.0;

  logic clk_core = 1'b0;
  logic pclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // shift mode only, every other input left open
`ifdef SCAN_TOP
  ckd_top dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`else
  ckd_part dut (
    .clk_core(clk_core),
    .rst_core_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  // clocks
  initial forever #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  int length [CHAINS];
  bit invert [CHAINS];
  bit expected [CHAINS];
  int cycles [CHAINS];
  bit stream [CHAINS][];
  logic seen [CHAINS][];
  int failures = 0;

  function automatic bit on_pclk(int chain);
    return chain >= CORE_CHAINS;
  endfunction

  // one clock's chains shift together, for the longest of them plus the spare
  task automatic shift(bit pclk_chains);
    int total = SPARE;
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_pclk(chain) == pclk_chains && expected[chain] && length[chain] + SPARE > total)
        total = length[chain] + SPARE;
    for (int chain = 0; chain < CHAINS; chain++)
      if (on_pclk(chain) == pclk_chains) begin
        cycles[chain] = total;
        stream[chain] = new[total + 1];
        seen[chain] = new[total + 1];
        for (int index = 0; index <= total; index++)
          stream[chain][index] = $urandom_range(1);
        scan_in[chain] = stream[chain][0];
      end

    // drive on the falling edge, after sampling what the rising edge shifted out
    for (int cycle = 1; cycle <= total; cycle++) begin
      if (pclk_chains)
        @(negedge pclk);
      else
        @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++)
        if (on_pclk(chain) == pclk_chains) begin
          seen[chain][cycle] = scan_out[chain];
          scan_in[chain] = stream[chain][cycle];
        end
    end
  endtask

  function automatic bit follows(int chain, int delay, bit flip);
    for (int cycle = delay; cycle <= cycles[chain]; cycle++)
      if (seen[chain][cycle] !== (stream[chain][cycle - delay] ^ flip))
        return 0;
    return 1;
  endfunction

  // where the stream really appears, for the failure message
  function automatic string measured(int chain);
    for (int delay = 1; delay + SPARE <= cycles[chain]; delay++)
      for (int flip = 0; flip < 2; flip++)
        if (follows(chain, delay, flip))
          return $sformatf("the stream appears after %0d cycles, %s", delay, flip ? "inverted" : "same");
    return "the stream appears at no delay";
  endfunction

  task automatic check(int chain);
    int wrong = 0;
    int first = -1;
    int unknown = 0;
    if (!expected[chain]) begin
      $error("chain %0d: no planned length, %s", chain, measured(chain));
      failures++;
      return;
    end
    for (int cycle = length[chain]; cycle <= cycles[chain]; cycle++)
      if (seen[chain][cycle] !== (stream[chain][cycle - length[chain]] ^ invert[chain])) begin
        wrong++;
        if (first < 0)
          first = cycle;
      end
    for (int cycle = 1; cycle < length[chain]; cycle++)
      unknown += $isunknown(seen[chain][cycle]);
    if (wrong == 0) begin
      $display("SCAN chain %0d: length %0d, %s, %0d bits after %0d shifts, %0d unknown before, pass", chain,
               length[chain], invert[chain] ? "inverted" : "same", cycles[chain] - length[chain] + 1,
               cycles[chain], unknown);
    end else begin
      $error("chain %0d: length %0d %s expected, %0d of %0d bits wrong, first at shift %0d (%b), %s", chain,
             length[chain], invert[chain] ? "inverted" : "same", wrong, cycles[chain] - length[chain] + 1,
             first, seen[chain][first], measured(chain));
      failures++;
    end
  endtask

  int chains;
  int seed = 1;
  int value;

  initial begin

    // expected lengths and polarities from the chain plan
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (!$value$plusargs("scan_chains=%d", chains) || chains != CHAINS) begin
      $error("the plan gives %0d chains, the testbench has %0d", chains, CHAINS);
      $display("SCAN FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = $value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]);
      if (expected[chain] && $value$plusargs($sformatf("scan_invert_%0d=%%d", chain), value))
        invert[chain] = value[0];
      else
        expected[chain] = 0;
    end

    fork
      shift(0);
      if (CHAINS > CORE_CHAINS)
        shift(1);
    join

    for (int chain = 0; chain < CHAINS; chain++)
      check(chain);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
