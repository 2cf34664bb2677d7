// Clock root select between the functional clock and the scan clock.
module cgp_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic func_n;
  logic test_n;

  // Two NAND stages in place of a mux cell: the kit's mux2_4 takes 0.62 ns at
  // ss, and the final NAND drives the first trunk segment itself.
  sky130_fd_sc_hd__clkinv_1 u_mode (
    .A (test_mode),
    .Y (test_mode_n)
  );

  sky130_fd_sc_hd__nand2_4 u_func (
    .A (clk_func),
    .B (test_mode_n),
    .Y (func_n)
  );

  sky130_fd_sc_hd__nand2_4 u_test (
    .A (clk_test),
    .B (test_mode),
    .Y (test_n)
  );

  sky130_fd_sc_hd__nand2_8 u_cell (
    .A (func_n),
    .B (test_n),
    .Y (clk_out)
  );

endmodule
