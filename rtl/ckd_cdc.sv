module ckd_cdc (
  input  logic        pclk,
  input  logic        rst_apb_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [11:0] start_addr,
  input  logic [31:0] start_wdata,
  input  logic [3:0]  start_strobe,
  input  logic        start_write,
  output logic        done,
  output logic        error,
  output logic [31:0] done_rdata,
  output logic        core_ready_sync,

  output logic        access_valid,
  output logic [11:0] access_addr,
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strobe,
  output logic        access_write,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  // 264 cycles cover the partition's 256-cycle map clear, its pin register of
  // the reset and its registered readies, with a few cycles for its clear pipeline
  localparam int CLEAR_CYCLES = 264;

  logic        pending;
  logic        request;
  logic        acknowledge_sync;
  logic        finish;
  logic        abort;
  logic        gated_pclk;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [3:0]  held_strobe;
  logic        held_write;

  logic        request_sync;
  logic        busy;
  logic        abandoned;
  logic        acknowledge;
  logic        accept;
  logic        gated_core_clk;
  logic [8:0]  clear_count;
  logic        core_ready;

  // pclk side
  ckd_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  ckd_sync u_ready_sync (
    .clk (pclk),
    .d   (core_ready),
    .q   (core_ready_sync)
  );

  // a new request waits until the previous acknowledge has fallen
  assign finish = request & acknowledge_sync;
  assign abort = (pending | request) & ~core_ready_sync & ~finish;
  assign done = finish | abort;
  assign error = abort;
  assign done_rdata = access_rdata;

  always_ff @(posedge pclk) begin
    if (!rst_apb_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else begin
      pending <= (start | pending) & acknowledge_sync & core_ready_sync;
      request <= (start | pending | request) & ~acknowledge_sync & core_ready_sync;
    end
  end

  // held request
  ckd_clock_gate u_held_gate (
    .clk       (pclk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (gated_pclk)
  );

  always_ff @(posedge gated_pclk) begin
    held_addr <= start_addr;
    held_wdata <= start_wdata;
    held_strobe <= start_strobe;
    held_write <= start_write;
  end

  // core side
  ckd_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  // the request level doubles as the pclk side's reset state: a request that
  // falls before its answer was reset away, so its answer is dropped
  assign accept = request_sync & ~busy & ~acknowledge & core_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      busy <= 1'b0;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= accept;
      if (accept) begin
        busy <= 1'b1;
        abandoned <= 1'b0;
      end else if (busy & access_done) begin
        busy <= 1'b0;
        acknowledge <= request_sync & ~abandoned;
      end else begin
        if (busy & ~request_sync) begin
          abandoned <= 1'b1;
        end
        if (acknowledge & ~request_sync) begin
          acknowledge <= 1'b0;
        end
      end
    end
  end

  // captured request
  ckd_clock_gate u_access_gate (
    .clk       (clk_core),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (gated_core_clk)
  );

  always_ff @(posedge gated_core_clk) begin
    access_addr <= held_addr;
    access_wdata <= held_wdata;
    access_strobe <= held_strobe;
    access_write <= held_write;
  end

  // post-reset clear
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      clear_count <= 9'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      clear_count <= clear_count + 9'd1;
      core_ready <= (clear_count == 9'(CLEAR_CYCLES - 1));
    end
  end

endmodule
