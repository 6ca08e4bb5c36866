module ckd_erasure
  import ckd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       rst_pin_n,
  input  logic                       scan_en,
  input  logic                       test_mode,

  output logic                       active,
  output logic                       active_next,

  input  logic                       lookup_valid,
  input  logic [MAP_INDEX_WIDTH-1:0] lookup_index,
  output logic                       lookup_marked,
  output logic [DEVICE_WIDTH-1:0]    lookup_device,

  input  logic                       mrk_valid,
  output logic                       mrk_ready,
  input  logic                       mrk_write,
  input  logic [MAP_INDEX_WIDTH-1:0] mrk_index,
  input  logic [MAP_DATA_WIDTH-1:0]  mrk_wdata,
  output logic                       mrk_rvalid,
  output logic [MAP_DATA_WIDTH-1:0]  mrk_rdata
);

  // clear after reset, one entry a cycle
  logic                       clearing;
  logic [MAP_INDEX_WIDTH-1:0] clear_index;
  logic                       clear_last;

  assign clear_last = clearing && clear_index == MAP_INDEX_WIDTH'(MAP_DEPTH - 1);
  assign active_next = rst_pin_n && (active || clear_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= '0;
      active <= 1'b0;
    end else begin
      if (clearing) begin
        clear_index <= clear_index + 1'b1;
      end
      if (clear_last) begin
        clearing <= 1'b0;
      end
      active <= active_next;
    end
  end

  // access from the top, held until the port is free
  logic                       mrk_take;
  logic                       access_pending;
  logic                       access_write;
  logic [MAP_INDEX_WIDTH-1:0] access_index;
  logic [MAP_DATA_WIDTH-1:0]  access_wdata;
  logic                       access_clk;
  logic                       access_now;

  assign mrk_take = mrk_valid && mrk_ready;

  ckd_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (mrk_take),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= mrk_write;
    access_index <= mrk_index;
    access_wdata <= mrk_wdata;
  end

  // the lookup of a re-issued read has a fixed slot, so it goes first
  assign access_now = access_pending && !lookup_valid && !clearing;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
      mrk_ready <= 1'b0;
    end else begin
      access_pending <= mrk_take || (access_pending && !access_now);
      mrk_ready <= active_next && !mrk_take && !(access_pending && !access_now);
    end
  end

  // map port
  logic                       ram_enable;
  logic                       ram_write;
  logic [MAP_INDEX_WIDTH-1:0] ram_addr;
  logic [MAP_DATA_WIDTH-1:0]  ram_wdata;
  logic [MAP_DATA_WIDTH-1:0]  ram_rdata;

  always_comb begin
    ram_enable = 1'b1;
    ram_write = 1'b0;
    ram_addr = lookup_index;
    ram_wdata = '0;
    if (clearing) begin
      ram_enable = rst_n;
      ram_write = 1'b1;
      ram_addr = clear_index;
    end else if (lookup_valid) begin
      ram_addr = lookup_index;
    end else if (access_now) begin
      ram_write = access_write;
      ram_addr = access_index;
      ram_wdata = access_wdata;
    end else begin
      ram_enable = 1'b0;
    end
  end

  ckd_sram_256x32 u_map (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .enable    (ram_enable),
    .write     (ram_write),
    .addr      (ram_addr),
    .wdata     (ram_wdata),
    .rdata     (ram_rdata)
  );

  // a write still waiting for the port is passed to a lookup of its entry
  logic                      forward;
  logic [MAP_DATA_WIDTH-1:0] forward_data;
  logic [MAP_DATA_WIDTH-1:0] lookup_data;

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      forward <= access_pending && access_write && access_index == lookup_index;
      forward_data <= access_wdata;
    end
  end

  assign lookup_data = forward ? forward_data : ram_rdata;
  assign lookup_device = lookup_data[MAP_DEVICE +: DEVICE_WIDTH];
  assign lookup_marked = lookup_data[MAP_STATE +: 2] == MAP_STATE_MARKED
                         && lookup_device < DEVICE_WIDTH'(DEVICES);

  // read answers, in order
  logic read_pending;
  logic rdata_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      mrk_rvalid <= 1'b0;
    end else begin
      read_pending <= access_now && !access_write;
      mrk_rvalid <= read_pending && rst_pin_n;
    end
  end

  ckd_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (read_pending && rst_pin_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    mrk_rdata <= ram_rdata;
  end

endmodule
