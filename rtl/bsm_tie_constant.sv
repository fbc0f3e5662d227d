// Constant bit from a tie cell of its own, so that a metal change can alter it.
module bsm_tie_constant #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic high;
  logic low;

  sky130_fd_sc_hd__conb_1 u_cell (
    .HI (high),
    .LO (low)
  );

  assign value = VALUE ? high : low;

endmodule
