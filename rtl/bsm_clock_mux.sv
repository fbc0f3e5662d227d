// Test clock mux at the root of a clock domain.
module bsm_clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  // A library cell keeps synthesis from merging the mux into clock logic
  // and gives the constraints a fixed pin to name. The _8 drive takes the
  // heads of the core tree about 0.1 ns sooner at ss than the _4 does.
  sky130_fd_sc_hd__mux2_8 u_cell (
    .A0 (clk_func),
    .A1 (clk_test),
    .S  (select_test),
    .X  (clk_out)
  );

endmodule
