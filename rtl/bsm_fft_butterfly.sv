// Scaled radix-2 butterfly, top = (low + high) / 2 and bottom = W (low - high) / 2, four register stages deep.
module bsm_fft_butterfly (
  input  logic        clk,
  input  logic [31:0] operand_low,
  input  logic [31:0] operand_high,
  input  logic [15:0] coef_cos,
  input  logic [15:0] coef_sin,
  input  logic [1:0]  mode,                 // 0 multiply, 1 W = 1, 2 W = -j
  output logic [31:0] result_top,
  output logic [31:0] result_bottom
);

  localparam logic [1:0] MODE_ONE = 2'd1;
  localparam logic [1:0] MODE_MINUS_J = 2'd2;

  // SUM AND DIFFERENCE
  logic [31:0]        top_s;
  logic signed [15:0] diff_re_s;
  logic signed [15:0] diff_im_s;
  logic signed [15:0] cos_s;
  logic signed [15:0] sin_s;
  logic [1:0]         mode_s;

  always_ff @(posedge clk) begin
    top_s <= {halve_sum(operand_low[31:16], operand_high[31:16]), halve_sum(operand_low[15:0], operand_high[15:0])};
    diff_re_s <= halve_difference(operand_low[31:16], operand_high[31:16]);
    diff_im_s <= halve_difference(operand_low[15:0], operand_high[15:0]);
    cos_s <= coef_cos;
    sin_s <= coef_sin;
    mode_s <= mode;
  end

  // PRODUCTS
  // The difference never reaches -32768, so every product fits 31 bits.
  logic signed [30:0] product_rc;
  logic signed [30:0] product_is;
  logic signed [30:0] product_ic;
  logic signed [30:0] product_rs;
  logic [31:0]        top_p;
  logic signed [15:0] diff_re_p;
  logic signed [15:0] diff_im_p;
  logic [1:0]         mode_p;

  always_ff @(posedge clk) begin
    product_rc <= 31'(diff_re_s * cos_s);
    product_is <= 31'(diff_im_s * sin_s);
    product_ic <= 31'(diff_im_s * cos_s);
    product_rs <= 31'(diff_re_s * sin_s);
    top_p <= top_s;
    diff_re_p <= diff_re_s;
    diff_im_p <= diff_im_s;
    mode_p <= mode_s;
  end

  // PRODUCT SUMS
  logic signed [17:0] acc_re;                // bits 31 to 14 of the sum
  logic signed [17:0] acc_im;
  logic [31:0]        top_a;
  logic signed [15:0] diff_re_a;
  logic signed [15:0] diff_im_a;
  logic [1:0]         mode_a;

  always_ff @(posedge clk) begin
    acc_re <= 18'((32'(product_rc) + 32'(product_is)) >>> 14);
    acc_im <= 18'((32'(product_ic) - 32'(product_rs)) >>> 14);
    top_a <= top_p;
    diff_re_a <= diff_re_p;
    diff_im_a <= diff_im_p;
    mode_a <= mode_p;
  end

  // ROUNDING AND SATURATION
  logic signed [15:0] bottom_re;
  logic signed [15:0] bottom_im;

  always_comb begin
    if (mode_a == MODE_ONE) begin
      bottom_re = diff_re_a;
      bottom_im = diff_im_a;
    end else if (mode_a == MODE_MINUS_J) begin
      bottom_re = diff_im_a;
      bottom_im = -diff_re_a;
    end else begin
      bottom_re = round_product(acc_re);
      bottom_im = round_product(acc_im);
    end
  end

  always_ff @(posedge clk) begin
    result_top <= top_a;
    result_bottom <= {bottom_re, bottom_im};
  end

  // ARITHMETIC
  // Both halvings add one first, which rounds half up. The sum cannot leave 16 bits,
  // and the difference only reaches +32768, which is saturated.
  function automatic logic [15:0] halve_sum(input logic [15:0] low, input logic [15:0] high);
    return {low[15], low[15:1]} + {high[15], high[15:1]} + {15'd0, low[0] | high[0]};
  endfunction

  function automatic logic [15:0] halve_difference(input logic [15:0] low, input logic [15:0] high);
    logic [16:0] total;
    total = {{2{low[15]}}, low[15:1]} - {{2{high[15]}}, high[15:1]} + {16'd0, low[0] & ~high[0]};
    return (total[16:15] == 2'b01) ? 16'h7FFF : total[15:0];
  endfunction

  // Product sum in units of 2^-16, rounded half up to Q1.15 and saturated.
  function automatic logic [15:0] round_product(input logic [17:0] value);
    logic [17:0] rounded;
    rounded = {value[17], value[17:1]} + {17'd0, value[0]};
    if (rounded[17:15] == 3'b000 || rounded[17:15] == 3'b111) begin
      return rounded[15:0];
    end else if (rounded[17]) begin
      return 16'h8000;
    end else begin
      return 16'h7FFF;
    end
  endfunction

endmodule
