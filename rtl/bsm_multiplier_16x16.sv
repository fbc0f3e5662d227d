// Signed 16 x 16 multiplier in two pipeline stages.
module bsm_multiplier_16x16 (
  input  logic               clk,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  output logic signed [31:0] product
);

  // The multiplier is split on b's bytes, so that each stage holds one
  // 16 x 8 array or one 32-bit addition at the slow corner.
  logic signed [24:0] partial_low;
  logic signed [23:0] partial_high;

  always_ff @(posedge clk) begin
    partial_low <= a * $signed({1'b0, b[7:0]});
    partial_high <= a * $signed(b[15:8]);
  end

  always_ff @(posedge clk) begin
    product <= 32'(partial_low) + (32'(partial_high) <<< 8);
  end

endmodule
