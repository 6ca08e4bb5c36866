module ckd_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        apb_psel,
  input  logic [11:0] apb_paddr,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  output logic        cross_start,
  input  logic        cross_done,
  input  logic        cross_error,
  input  logic [31:0] cross_rdata,
  input  logic        core_ready
);

  localparam logic [31:0] ID_VALUE = 32'h434B_0001;

  logic        waiting;
  logic        opening;
  logic        local_access;
  logic        refused;
  logic [31:0] local_rdata;
  logic        load_rdata;
  logic [31:0] next_rdata;
  logic        gated_pclk;

  // an access opens in its setup phase, or in its access phase when the
  // setup phase fell in the last cycles of the synchronized reset
  assign opening = apb_psel & ~waiting & ~apb_pready;
  assign local_access = (apb_paddr[11:3] == 9'd0) & (apb_paddr[1:0] == 2'd0);
  assign local_rdata = apb_paddr[2] ? {31'd0, core_ready} : ID_VALUE;
  assign refused = opening & ~local_access & ~core_ready;
  assign cross_start = opening & ~local_access & core_ready;

  // access phase
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      waiting <= (waiting & ~cross_done) | cross_start;
      apb_pready <= (opening & local_access) | refused | cross_done;
      apb_pslverr <= refused | (cross_done & cross_error);
    end
  end

  // read data
  assign load_rdata = (opening & local_access) | refused | cross_done;
  assign next_rdata = cross_done ? (cross_rdata & {32{~cross_error}}) : (local_rdata & {32{local_access}});

  ckd_clock_gate u_rdata_gate (
    .clk       (pclk),
    .enable    (load_rdata),
    .scan_en   (scan_en),
    .gated_clk (gated_pclk)
  );

  always_ff @(posedge gated_pclk) begin
    apb_prdata <= next_rdata;
  end

endmodule
