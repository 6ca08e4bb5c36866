module ckd_registers
  import ckd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               access_valid,
  input  logic [11:0]                        access_addr,
  input  logic [31:0]                        access_wdata,
  input  logic [3:0]                         access_strobe,
  input  logic                               access_write,
  output logic                               access_done,
  output logic [31:0]                        access_rdata,

  output logic                               mark_enable,
  output logic [7:0]                         threshold,
  output logic [23:0]                        leak_interval,

  output logic [CHANNELS-1:0]                map_start,
  output logic [MAP_INDEX_WIDTH-1:0]         map_index,
  input  logic [CHANNELS-1:0]                map_done,
  input  logic [CHANNELS-1:0][31:0]          map_rdata,

  output logic                               read_load,
  input  logic [31:0]                        rank_word,
  input  logic [15:0]                        error_word,
  input  logic [31:0]                        log_word,
  output logic                               log_pop,
  input  logic [15:0]                        log_overflow,

  input  logic [CHANNELS-1:0][7:0]           lost_count,
  input  logic [CHANNELS-1:0][11:0]          lost_mark
);

  logic [2:0]  map_channel;
  logic        step;
  logic        map_wait;
  logic        aligned;
  logic        is_control;
  logic        is_threshold;
  logic        is_leak;
  logic        is_select;
  logic        is_map;
  logic        is_rank;
  logic        is_error;
  logic        is_log;
  logic        is_overflow;
  logic        is_lost_count;
  logic        is_lost_mark;
  logic [2:0]  lost_channel;
  logic [31:0] lost_rdata;
  logic        write_step;
  logic        map_finish;
  logic [31:0] register_rdata;
  logic        gated_clk;

  // address decode
  assign aligned = (access_addr[1:0] == 2'd0);
  assign is_control = aligned & (access_addr[11:2] == 10'h002);
  assign is_threshold = aligned & (access_addr[11:2] == 10'h003);
  assign is_leak = aligned & (access_addr[11:2] == 10'h004);
  assign is_select = aligned & (access_addr[11:2] == 10'h008);
  assign is_map = aligned & (access_addr[11:2] == 10'h009);
  assign is_rank = aligned & (access_addr[11:8] == 4'h1);
  assign is_error = aligned & (access_addr[11:7] == 5'b00100);
  assign is_log = aligned & (access_addr[11:2] == 10'h0C0);
  assign is_overflow = aligned & (access_addr[11:2] == 10'h0C1);
  assign is_lost_count = aligned & (access_addr[11:5] == 7'h02);
  assign is_lost_mark = aligned & (access_addr[11:5] == 7'h03);
  assign lost_channel = access_addr[4:2];

  // the read words of the counters and the log are registered in their units
  assign read_load = access_valid;

  // sequence
  assign write_step = step & access_write;
  assign map_finish = map_wait & map_done[map_channel];
  assign log_pop = step & is_log & ~access_write & log_word[31];

  always_comb begin
    map_start = '0;
    map_start[map_channel] = step & is_map;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= 1'b0;
      map_wait <= 1'b0;
      access_done <= 1'b0;
    end else begin
      step <= access_valid;
      map_wait <= (map_wait & ~map_finish) | (step & is_map);
      access_done <= (step & ~is_map) | map_finish;
    end
  end

  // control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_enable <= 1'b1;
      threshold <= 8'd4;
      leak_interval <= 24'd0;
      map_channel <= 3'd0;
      map_index <= '0;
    end else if (write_step) begin
      if (is_control & access_strobe[0]) begin
        mark_enable <= access_wdata[0];
      end
      if (is_threshold & access_strobe[0]) begin
        threshold <= access_wdata[7:0];
      end
      if (is_leak & access_strobe[0]) begin
        leak_interval[7:0] <= access_wdata[7:0];
      end
      if (is_leak & access_strobe[1]) begin
        leak_interval[15:8] <= access_wdata[15:8];
      end
      if (is_leak & access_strobe[2]) begin
        leak_interval[23:16] <= access_wdata[23:16];
      end
      if (is_select & access_strobe[0]) begin
        map_index <= access_wdata[7:0];
      end
      if (is_select & access_strobe[1]) begin
        map_channel <= access_wdata[10:8];
      end
    end
  end

  // read data
  always_comb begin
    register_rdata = 32'd0;
    if (is_control) begin
      register_rdata[0] = mark_enable;
    end
    if (is_threshold) begin
      register_rdata[7:0] = threshold;
    end
    if (is_leak) begin
      register_rdata[23:0] = leak_interval;
    end
    if (is_select) begin
      register_rdata[10:0] = {map_channel, map_index};
    end
    if (is_rank) begin
      register_rdata = rank_word;
    end
    if (is_error) begin
      register_rdata[15:0] = error_word;
    end
    if (is_log) begin
      register_rdata = log_word;
    end
    if (is_overflow) begin
      register_rdata[15:0] = log_overflow;
    end
    register_rdata = register_rdata | lost_rdata;
  end

  // lost marks, from release 1.1
  always_comb begin
    lost_rdata = 32'd0;
    if (is_lost_count) begin
      lost_rdata[7:0] = lost_count[lost_channel];
    end
    if (is_lost_mark) begin
      lost_rdata[15:8] = lost_mark[lost_channel][11:4];
      lost_rdata[3:0] = lost_mark[lost_channel][3:0];
    end
  end

  ckd_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (step | map_finish),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (map_finish) begin
      access_rdata <= map_rdata[map_channel];
    end else begin
      access_rdata <= register_rdata;
    end
  end

endmodule
