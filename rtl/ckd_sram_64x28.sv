module ckd_sram_64x28 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [5:0]  addr,
  input  logic [27:0] wdata,
  output logic [27:0] rdata
);

  logic enable_safe;
  logic write_safe;

  // scan shift and test mode never touch the array
  assign enable_safe = enable & ~scan_en & ~test_mode;
  assign write_safe = write & ~scan_en & ~test_mode;

  fakeram7_64x28 u_ram (
    .clk     (clk),
    .ce_in   (enable_safe),
    .we_in   (write_safe),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
