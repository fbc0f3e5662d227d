// Add-compare-select of one trellis state, on path metrics that wrap modulo 2^WIDTH.
module bsm_acs #(
  parameter int WIDTH = 9,
  parameter int BRANCH_WIDTH = 5
) (
  input  logic [WIDTH-1:0]        even_metric,     // predecessor 2j
  input  logic [WIDTH-1:0]        odd_metric,      // predecessor 2j+1
  input  logic [BRANCH_WIDTH-1:0] even_branch,
  input  logic [BRANCH_WIDTH-1:0] odd_branch,
  output logic [WIDTH-1:0]        metric,
  output logic                    decision         // 1 takes the odd predecessor
);

  logic [WIDTH-1:0] even_sum;
  logic [WIDTH-1:0] odd_sum;
  logic [WIDTH-1:0] difference;

  assign even_sum = even_metric + WIDTH'(even_branch);
  assign odd_sum = odd_metric + WIDTH'(odd_branch);

  // The two sums differ by less than 2^(WIDTH-1), so the sign of their wrapped
  // difference orders them. A tie keeps the even predecessor.
  assign difference = odd_sum - even_sum;
  assign decision = difference[WIDTH-1];
  assign metric = decision ? odd_sum : even_sum;

endmodule
