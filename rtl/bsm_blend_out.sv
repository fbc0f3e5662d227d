// Audio-side output register for the blend quality word.
module bsm_blend_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,
  input  logic [15:0] word,
  output logic [15:0] blend_quality,
  output logic        blend_valid
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      blend_quality <= 16'd0;
      blend_valid <= 1'b0;
    end else begin
      blend_valid <= word_valid;
      if (word_valid) begin
        blend_quality <= word;
      end
    end
  end

endmodule
