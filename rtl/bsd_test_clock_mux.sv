// Static clock multiplexer that hands a domain to the scan clock in test mode.
module bsd_test_clock_mux (
  input  logic clk,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_mode;

  // test_mode is static, so the select needs no glitch protection
  INVx1_ASAP7_75t_R u_mode_inv (
    .Y (functional_mode),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_clock_select (
    .Y  (clk_out),
    .A1 (clk),
    .A2 (functional_mode),
    .B1 (clk_scan),
    .B2 (test_mode)
  );

endmodule
