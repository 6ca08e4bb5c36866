module ckd_reset_bypass (
  input  logic test_mode,
  input  logic rst_in_n,
  input  logic rst_sync_n,
  output logic rst_out_n
);

  logic test_mode_n;

  // kit cells rather than a mux, whose consensus term keeps an arc from the raw
  // reset that case analysis on test_mode cannot block
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (rst_sync_n),
    .Y  (rst_out_n)
  );

endmodule
