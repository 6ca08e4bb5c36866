module ckd_capture
  import ckd_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              active,

  input  logic [DFI_WIDTH-1:0]              dfi_rddata_a,
  input  logic                              dfi_rddata_valid_a,
  input  logic [DFI_WIDTH-1:0]              dfi_rddata_b,
  input  logic                              dfi_rddata_valid_b,

  output logic [SUBS-1:0][DFI_WIDTH-1:0]    word,
  output logic [SUBS-1:0]                   word_valid,
  output logic [SUBS-1:0]                   word_second,
  output logic [SUBS-1:0]                   word_bank,
  output logic [SUBS-1:0]                   syndrome_valid,
  output logic [SUBS-1:0]                   syndrome_second,

  output logic [SUBS-1:0]                   start,
  output logic [SUBS-1:0]                   finish,
  output logic [SUBS-1:0]                   framing,

  output logic [LINE_WIDTH-1:0]             line
);

  logic [SUBS-1:0][DFI_WIDTH-1:0] pin_data;
  logic [SUBS-1:0]                pin_valid;

  assign pin_data[0] = dfi_rddata_a;
  assign pin_data[1] = dfi_rddata_b;
  assign pin_valid[0] = dfi_rddata_valid_a;
  assign pin_valid[1] = dfi_rddata_valid_b;

  logic [SUBS-1:0][HALF_LINE_WIDTH-1:0] word_line;
  logic [SUBS-1:0][HALF_LINE_WIDTH-1:0] hold;

  for (genvar sub = 0; sub < SUBS; sub++) begin : g_sub
    logic                       input_clk;
    logic                       hold_clk;
    logic [DFI_WIDTH-1:0]       input_word;
    logic [HALF_LINE_WIDTH-1:0] hold_line;

    // input registers at the south edge
    ckd_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (pin_valid[sub] && active),
      .scan_en   (scan_en),
      .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
      input_word <= pin_data[sub];
    end

    assign word[sub] = input_word;

    // a valid cycle after an idle cycle or a second half opens a burst
    logic pin_live;

    assign pin_live = pin_valid[sub] && active;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        word_valid[sub] <= 1'b0;
        start[sub] <= 1'b0;
        word_second[sub] <= 1'b0;
        framing[sub] <= 1'b0;
        finish[sub] <= 1'b0;
        word_bank[sub] <= 1'b0;
        syndrome_valid[sub] <= 1'b0;
        syndrome_second[sub] <= 1'b0;
      end else begin
        word_valid[sub] <= pin_live;
        start[sub] <= pin_live && !start[sub];
        word_second[sub] <= pin_live && start[sub];
        framing[sub] <= !pin_live && start[sub];
        finish[sub] <= start[sub];
        if (pin_live && !start[sub]) begin
          word_bank[sub] <= !word_bank[sub];
        end
        syndrome_valid[sub] <= word_valid[sub];
        syndrome_second[sub] <= word_second[sub];
      end
    end

    // data devices of the eight beats
    for (genvar beat = 0; beat < BEATS_PER_HALF; beat++) begin : g_beat
      assign word_line[sub][beat*BEAT_DATA_WIDTH +: BEAT_DATA_WIDTH] =
        word[sub][beat*BEAT_WIDTH +: BEAT_DATA_WIDTH];
    end

    // first half held for the speculative line
    ckd_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (start[sub]),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_line <= word_line[sub];
    end

    assign hold[sub] = hold_line;
  end

  // subchannel B's second half waits here when both finish together
  logic                       wait_clk;
  logic                       waiting;
  logic [HALF_LINE_WIDTH-1:0] wait_line;

  ckd_clock_gate u_wait_gate (
    .clk       (clk),
    .enable    (finish[0] && finish[1]),
    .scan_en   (scan_en),
    .gated_clk (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_line <= word_line[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else begin
      waiting <= finish[0] && finish[1];
    end
  end

  // speculative line toward the north return register
  always_comb begin
    if (finish[0]) begin
      line = {word_line[0], hold[0]};
    end else if (waiting) begin
      line = {wait_line, hold[1]};
    end else begin
      line = {word_line[1], hold[1]};
    end
  end

endmodule
