module ckd_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // plain flops: the kit's scan flops have no asynchronous reset, so the
  // reset is taken as a level and every control register resets synchronously
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // test mode hands the reset straight to the logic
  ckd_reset_bypass u_bypass (
    .test_mode  (test_mode),
    .rst_in_n   (rst_in_n),
    .rst_sync_n (stage2),
    .rst_out_n  (rst_out_n)
  );

endmodule
