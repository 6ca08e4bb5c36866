module ckd_lane
  import ckd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 scan_en,

  input  logic [BEAT_WIDTH-1:0]                beat_low,
  input  logic [BEAT_WIDTH-1:0]                beat_high,
  input  logic                                 word_valid,
  input  logic                                 word_second,
  input  logic                                 word_bank,
  input  logic                                 syndrome_valid,
  input  logic                                 syndrome_second,

  output logic [1:0]                           clean,
  output logic [1:0][DEVICES-1:0]              location,

  input  logic                                 select_bank,
  input  logic [DEVICES-1:0]                   select_device,
  output logic [1:0][SYMBOL_WIDTH-1:0]         corrected
);

  localparam int RAW_WIDTH = 2 * BEAT_WIDTH;
  localparam int STORE_WIDTH = RAW_WIDTH + SYMBOL_WIDTH;

  function automatic logic [SYMBOL_WIDTH-1:0] times_alpha(input logic [SYMBOL_WIDTH-1:0] value);
    return {value[SYMBOL_WIDTH-2:0], 1'b0} ^ (value[SYMBOL_WIDTH-1] ? GF_POLY_LOW : '0);
  endfunction

  function automatic logic [SYMBOL_WIDTH-1:0] times_alpha_power(input logic [SYMBOL_WIDTH-1:0] value,
                                                                input int power);
    logic [SYMBOL_WIDTH-1:0] product;
    product = value;
    for (int step = 0; step < power; step++) begin
      product = times_alpha(product);
    end
    return product;
  endfunction

  function automatic logic [SYMBOL_WIDTH-1:0] symbol_of(input logic [RAW_WIDTH-1:0] raw, input int device);
    return {raw[BEAT_WIDTH + 4*device +: 4], raw[4*device +: 4]};
  endfunction

  logic [RAW_WIDTH-1:0]    word;
  logic [SYMBOL_WIDTH-1:0] s0_next;
  logic [SYMBOL_WIDTH-1:0] s1_next;

  assign word = {beat_high, beat_low};

  // syndromes
  always_comb begin
    s0_next = '0;
    s1_next = '0;
    for (int device = 0; device < DEVICES; device++) begin
      s0_next ^= symbol_of(word, device);
      s1_next ^= times_alpha_power(symbol_of(word, device), device);
    end
  end

  logic                    syndrome_clk;
  logic [SYMBOL_WIDTH-1:0] s0;
  logic [SYMBOL_WIDTH-1:0] s1;

  ckd_clock_gate u_syndrome_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (syndrome_clk)
  );

  always_ff @(posedge syndrome_clk) begin
    s0 <= s0_next;
    s1 <= s1_next;
  end

  // raw store, two bursts of two codewords each
  logic [1:0][1:0][STORE_WIDTH-1:0] store;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar half = 0; half < 2; half++) begin : g_half
      logic                   store_clk;
      logic [STORE_WIDTH-1:0] stored;

      ckd_clock_gate u_store_gate (
        .clk       (clk),
        .enable    (word_valid && word_second == 1'(half) && word_bank == 1'(bank)),
        .scan_en   (scan_en),
        .gated_clk (store_clk)
      );

      always_ff @(posedge store_clk) begin
        stored <= {s0_next, word};
      end

      assign store[bank][half] = stored;
    end
  end

  // location by comparison
  logic [DEVICES-1:0] match;
  logic               clean_next;

  always_comb begin
    for (int device = 0; device < DEVICES; device++) begin
      match[device] = s0 != '0 && s1 == times_alpha_power(s0, device);
    end
    clean_next = s0 == '0 && s1 == '0;
  end

  for (genvar half = 0; half < 2; half++) begin : g_locate
    always_ff @(posedge clk) begin
      if (syndrome_valid && syndrome_second == 1'(half)) begin
        clean[half] <= clean_next;
        location[half] <= match;
      end
    end
  end

  // corrected symbol of the agreed device
  for (genvar half = 0; half < 2; half++) begin : g_correct
    logic [STORE_WIDTH-1:0]  chosen;
    logic [SYMBOL_WIDTH-1:0] picked;

    assign chosen = store[select_bank][half];

    always_comb begin
      picked = '0;
      for (int device = 0; device < DEVICES; device++) begin
        picked |= select_device[device] ? symbol_of(chosen[RAW_WIDTH-1:0], device) : '0;
      end
    end

    assign corrected[half] = picked ^ (|select_device ? chosen[RAW_WIDTH +: SYMBOL_WIDTH] : '0);
  end

endmodule
