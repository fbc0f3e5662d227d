// Reset synchronizer, asserted at once and released by two flops.
module bsm_reset_sync (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      first_n <= 1'b0;
      second_n <= 1'b0;
    end else begin
      first_n <= 1'b1;
      second_n <= first_n;
    end
  end

  // scan_mode is constant in functional mode, so this mux never glitches
  assign rst_out_n = scan_mode ? rst_in_n : second_n;

endmodule
