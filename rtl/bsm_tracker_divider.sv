// Restoring divider that gives numerator / denominator to 10 fractional bits, saturating at 1.0.
module bsm_tracker_divider (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  input  logic               start,
  input  logic        [40:0] numerator,
  input  logic signed [40:0] denominator,
  output logic               done,
  output logic        [10:0] quotient
);

  localparam logic [10:0] ONE = 11'd1024;

  logic               busy;
  logic        [3:0]  count;
  logic        [40:0] remainder;
  logic signed [40:0] divisor;
  logic signed [41:0] difference;
  logic               saturate;

  assign saturate = (denominator <= 0) || ({1'b0, numerator} >= {1'b0, denominator});
  assign difference = $signed({remainder, 1'b0}) - 42'(divisor);

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= !saturate;
        count <= 4'd0;
        done <= saturate;
      end else if (busy) begin
        count <= count + 4'd1;
        if (count == 4'd9) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // DATAPATH
  logic datapath_clk;

  bsm_clock_gate u_clock_gate_divider (
    .clk         (clk),
    .enable      (start | busy),
    .test_enable (scan_mode),
    .gated_clk   (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    if (start) begin
      remainder <= numerator;
      divisor <= denominator;
      if (!saturate) begin
        quotient <= 11'd0;
      end else if (numerator == 41'd0) begin
        quotient <= 11'd0;
      end else begin
        quotient <= ONE;
      end
    end else if (busy) begin
      if (!difference[41]) begin
        remainder <= difference[40:0];
        quotient <= {quotient[9:0], 1'b1};
      end else begin
        remainder <= {remainder[39:0], 1'b0};
        quotient <= {quotient[9:0], 1'b0};
      end
    end
  end

endmodule
