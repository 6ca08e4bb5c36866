module ckd_rank_counters
  import ckd_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  input  logic                                    mark_enable,
  input  logic [7:0]                              threshold,
  input  logic [23:0]                             leak_interval,

  input  logic [CHANNELS-1:0][7:0]                count_select,
  input  logic [CHANNELS-1:0]                     report_sub,
  input  logic [CHANNELS-1:0][RANK_WIDTH-1:0]     report_rank,
  input  logic [CHANNELS-1:0][ROW_WIDTH-1:0]      report_row,
  input  logic [CHANNELS-1:0][DEVICE_WIDTH-1:0]   report_device,

  input  logic                                    read_load,
  input  logic [5:0]                              read_index,
  output logic [31:0]                             read_word,

  output logic [CHANNELS-1:0]                     mark_valid,
  output logic [CHANNELS-1:0][MAP_INDEX_WIDTH-1:0] mark_index,
  output logic [CHANNELS-1:0][DEVICE_WIDTH-1:0]   mark_device
);

  localparam int SLOTS = 8;
  localparam int COUNTERS = CHANNELS * SLOTS;

  logic        mark_on;
  logic [7:0]  threshold_last;
  logic        leak_on;
  logic [23:0] leak_last;
  logic [23:0] leak_count;
  logic        leak_tick;

  logic [23:0]               value [COUNTERS];
  logic [CHANNELS-1:0]       up0;
  logic [CHANNELS-1:0]       up1;
  logic [CHANNELS-1:0][7:0]  new_count;

  logic [23:0] read_value;
  logic        read_clk;

  // settings, registered once
  always_ff @(posedge clk) begin
    mark_on <= mark_enable & (threshold != 8'd0);
    threshold_last <= threshold - 8'd1;
    leak_on <= (leak_interval != 24'd0);
    leak_last <= leak_interval - 24'd1;
  end

  // leak timer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      leak_count <= 24'd0;
      leak_tick <= 1'b0;
    end else if (!leak_on) begin
      leak_count <= 24'd0;
      leak_tick <= 1'b0;
    end else if (leak_count >= leak_last) begin
      leak_count <= 24'd0;
      leak_tick <= 1'b1;
    end else begin
      leak_count <= leak_count + 24'd1;
      leak_tick <= 1'b0;
    end
  end

  // update of the reported rank, one a channel a cycle
  for (genvar ch = 0; ch < CHANNELS; ch++) begin : g_channel
    logic        counting;
    logic [23:0] current;
    logic [3:0]  device0;
    logic [7:0]  count0;
    logic [3:0]  device1;
    logic [7:0]  count1;
    logic        zero0;
    logic        zero1;
    logic        hit0;
    logic        hit1;
    logic [7:0]  increment0;
    logic [7:0]  increment1;
    logic        reach0;
    logic        reach1;

    assign counting = |count_select[ch];

    always_comb begin
      current = 24'd0;
      for (int s = 0; s < SLOTS; s++) begin
        current = current | (value[ch * SLOTS + s] & {24{count_select[ch][s]}});
      end
    end

    assign {count1, device1, count0, device0} = current;

    assign zero0 = (count0 == 8'd0);
    assign zero1 = (count1 == 8'd0);
    assign hit0 = ~zero0 & (device0 == report_device[ch]);
    assign hit1 = ~zero1 & (device1 == report_device[ch]);

    // a matching pair counts, else the first free pair takes the device
    assign up0[ch] = hit0 | (~hit1 & zero0);
    assign up1[ch] = ~up0[ch] & (hit1 | zero1);

    assign increment0 = (count0 == 8'hFF) ? count0 : count0 + 8'd1;
    assign increment1 = (count1 == 8'hFF) ? count1 : count1 + 8'd1;
    assign reach0 = mark_on & (count0 >= threshold_last);
    assign reach1 = mark_on & (count1 >= threshold_last);

    always_comb begin
      if (up0[ch]) begin
        new_count[ch] = reach0 ? 8'd0 : increment0;
      end else begin
        new_count[ch] = reach1 ? 8'd0 : increment1;
      end
    end

    // marks
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mark_valid[ch] <= 1'b0;
      end else begin
        mark_valid[ch] <= counting & ((up0[ch] & reach0) | (up1[ch] & reach1));
      end
    end

    always_ff @(posedge clk) begin
      if (counting) begin
        mark_index[ch] <= {report_sub[ch], report_rank[ch], report_row[ch]};
        mark_device[ch] <= report_device[ch];
      end
    end
  end

  // counter bank
  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    localparam int CH = i / SLOTS;
    localparam int S = i % SLOTS;

    logic       gated_clk;
    logic [3:0] device0;
    logic [7:0] count0;
    logic [3:0] device1;
    logic [7:0] count1;

    ckd_clock_gate u_gate (
      .clk       (clk),
      .enable    (~rst_n | leak_tick | count_select[CH][S]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    // a count that counts up skips the leak step of the same cycle
    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        device0 <= 4'd0;
        count0 <= 8'd0;
        device1 <= 4'd0;
        count1 <= 8'd0;
      end else begin
        if (count_select[CH][S] & up0[CH]) begin
          device0 <= report_device[CH];
          count0 <= new_count[CH];
        end else if (leak_tick & (count0 != 8'd0)) begin
          count0 <= count0 - 8'd1;
        end
        if (count_select[CH][S] & up1[CH]) begin
          device1 <= report_device[CH];
          count1 <= new_count[CH];
        end else if (leak_tick & (count1 != 8'd0)) begin
          count1 <= count1 - 8'd1;
        end
      end
    end

    assign value[i] = {count1, device1, count0, device0};
  end

  // read port
  ckd_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_load),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_value <= value[read_index];
  end

  assign read_word = {4'd0, read_value[23:16], read_value[15:12], 4'd0, read_value[11:4], read_value[3:0]};

endmodule
