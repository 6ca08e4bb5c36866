module ckd_report
  import ckd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic [CHANNELS-1:0][3:0]                kind_select,
  input  logic [CHANNELS-1:0][1:0]                report_kind,
  input  logic [CHANNELS-1:0]                     report_sub,
  input  logic [CHANNELS-1:0][RANK_WIDTH-1:0]     report_rank,
  input  logic [CHANNELS-1:0][BANK_WIDTH-1:0]     report_bank,
  input  logic [CHANNELS-1:0][ROW_WIDTH-1:0]      report_row,
  input  logic [CHANNELS-1:0][DEVICE_WIDTH-1:0]   report_device,

  input  logic                                    read_load,
  input  logic [4:0]                              read_index,
  output logic [15:0]                             count_word,
  output logic [31:0]                             log_word,
  input  logic                                    log_pop,
  output logic [15:0]                             log_overflow
);

  localparam int KINDS = 4;
  localparam int LOG_DEPTH = 16;
  localparam int ENTRY_WIDTH = 22;

  logic [15:0] count_value [CHANNELS * KINDS];

  logic [CHANNELS-1:0]    loggable;
  logic                   any_loggable;
  logic [2:0]             first;
  logic [ENTRY_WIDTH-1:0] entry;
  logic [4:0]             write_pointer;
  logic [4:0]             read_pointer;
  logic                   empty;
  logic                   full;
  logic                   push;
  logic [3:0]             events;
  logic [3:0]             missed;
  logic [16:0]            overflow_sum;
  logic [ENTRY_WIDTH-1:0] log_entry [LOG_DEPTH];
  logic [ENTRY_WIDTH-1:0] head;
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   read_clk;

  // error counts, one incrementer a channel
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    logic [15:0] current;
    logic [15:0] increment;

    always_comb begin
      current = 16'd0;
      for (int k = 0; k < KINDS; k++) begin
        current = current | (count_value[ch * KINDS + k] & {16{kind_select[ch][k]}});
      end
    end

    assign increment = (current == 16'hFFFF) ? current : current + 16'd1;

    for (genvar k = 0; k < KINDS; k++) begin : g_kind
      logic        gated_clk;
      logic [15:0] count;

      ckd_clock_gate u_gate (
        .clk       (clk),
        .enable    (~rst_n | kind_select[ch][k]),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          count <= 16'd0;
        end else begin
          count <= increment;
        end
      end

      assign count_value[ch * KINDS + k] = count;
    end
  end

  // log intake, lowest channel first
  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      loggable[ch] = |kind_select[ch][3:1];
    end
  end

  assign any_loggable = |loggable;

  always_comb begin
    first = 3'd0;
    for (int ch = CHANNELS - 1; ch >= 0; ch--) begin
      if (loggable[ch]) begin
        first = 3'(ch);
      end
    end
  end

  assign entry = {report_kind[first], first, report_sub[first], report_rank[first], report_bank[first],
                  report_row[first], report_device[first]};

  assign empty = (write_pointer == read_pointer);
  assign full = (write_pointer[3:0] == read_pointer[3:0]) & (write_pointer[4] != read_pointer[4]);
  assign push = any_loggable & ~full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 5'd1;
      end
      if (log_pop & ~empty) begin
        read_pointer <= read_pointer + 5'd1;
      end
    end
  end

  for (genvar e = 0; e < LOG_DEPTH; e++) begin : g_entry
    logic                   gated_clk;
    logic [ENTRY_WIDTH-1:0] stored;

    ckd_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (write_pointer[3:0] == 4'(e))),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored <= entry;
    end

    assign log_entry[e] = stored;
  end

  // events not logged, added a cycle later
  always_comb begin
    events = 4'd0;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      events = events + 4'(loggable[ch]);
    end
  end

  assign overflow_sum = {1'b0, log_overflow} + {13'd0, missed};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      missed <= 4'd0;
      log_overflow <= 16'd0;
    end else begin
      missed <= events - 4'(push);
      log_overflow <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
    end
  end

  // read port
  assign head = log_entry[read_pointer[3:0]];

  ckd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    count_word <= count_value[read_index];
    head_valid <= ~empty;
    head_entry <= head & {ENTRY_WIDTH{~empty}};
  end

  assign log_word = {head_valid, 1'b0, head_entry[21:20], 1'b0, head_entry[19:17], head_entry[16],
                     head_entry[15:14], head_entry[13:9], 3'd0, head_entry[8:4], 4'd0, head_entry[3:0]};

endmodule
