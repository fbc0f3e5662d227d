// Iterative CORDIC rotator, two micro-rotations per cycle, one vector every 8 cycles.
module bsm_cordic #(
  parameter int TAG_WIDTH = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic signed [17:0]   in_x,         // rotator bits 19:2, bits 1:0 start at 0
  input  logic signed [17:0]   in_y,
  input  logic        [21:0]   in_angle,     // turns, 2^-22
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic signed [17:0]   out_x,
  output logic signed [17:0]   out_y,
  output logic [TAG_WIDTH-1:0] out_tag
);

  // QUADRANT PRE-ROTATION
  logic        [1:0]  quadrant;
  logic signed [17:0] neg_x;
  logic signed [17:0] neg_y;
  logic signed [17:0] rot_x;
  logic signed [17:0] rot_y;

  assign quadrant = in_angle[21:20] + {1'b0, in_angle[19]};
  assign neg_x = -in_x;
  assign neg_y = -in_y;

  always_comb begin
    case (quadrant)
      2'd0: begin
        rot_x = in_x;
        rot_y = in_y;
      end
      2'd1: begin
        rot_x = neg_y;
        rot_y = in_x;
      end
      2'd2: begin
        rot_x = neg_x;
        rot_y = neg_y;
      end
      default: begin
        rot_x = in_y;
        rot_y = neg_x;
      end
    endcase
  end

  // HOLDING REGISTER
  logic                 hold_valid;
  logic signed [17:0]   hold_x;
  logic signed [17:0]   hold_y;
  logic        [19:0]   hold_z;
  logic [TAG_WIDTH-1:0] hold_tag;
  logic                 accept;

  assign in_ready = !hold_valid;
  assign accept = in_valid && in_ready;

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_x <= rot_x;
      hold_y <= rot_y;
      hold_z <= in_angle[19:0];
      hold_tag <= in_tag;
    end
  end

  // ITERATION CONTROL
  logic       running;
  logic [2:0] step;
  logic       first_step;   // running and step 0, kept as a flop for the operand select
  logic       last_step;
  logic       hold_valid_next;
  logic       start;

  assign last_step = running && (step == 3'd7);
  assign hold_valid_next = accept || (hold_valid && !first_step && !flush);
  assign start = hold_valid_next && (flush || !running || last_step);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      running <= 1'b0;
      first_step <= 1'b0;
      step <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      hold_valid <= hold_valid_next;
      first_step <= start;
      out_valid <= last_step && !flush;
      if (start) begin
        running <= 1'b1;
        step <= 3'd0;
      end else if (flush || last_step) begin
        running <= 1'b0;
        step <= 3'd0;
      end else if (running) begin
        step <= step + 3'd1;
      end
    end
  end

  // ARCTANGENT TABLE
  // Entry 0 is 45 degrees, 2^19, which wraps to -2^19 in 20 bits. The angle
  // arithmetic is modulo 2^20 and every true result fits, so the wrap is harmless.
  logic [19:0] atan_even;
  logic [19:0] atan_odd;

  always_comb begin
    case (step)
      3'd0: begin
        atan_even = 20'd524288;
        atan_odd = 20'd309505;
      end
      3'd1: begin
        atan_even = 20'd163534;
        atan_odd = 20'd83012;
      end
      3'd2: begin
        atan_even = 20'd41667;
        atan_odd = 20'd20854;
      end
      3'd3: begin
        atan_even = 20'd10430;
        atan_odd = 20'd5215;
      end
      3'd4: begin
        atan_even = 20'd2608;
        atan_odd = 20'd1304;
      end
      3'd5: begin
        atan_even = 20'd652;
        atan_odd = 20'd326;
      end
      3'd6: begin
        atan_even = 20'd163;
        atan_odd = 20'd81;
      end
      default: begin
        atan_even = 20'd41;
        atan_odd = 20'd20;
      end
    endcase
  end

  // MICRO-ROTATIONS
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic        [19:0] z;
  logic [TAG_WIDTH-1:0] tag;
  logic signed [19:0] src_x;
  logic signed [19:0] src_y;
  logic        [19:0] src_z;
  logic        [3:0]  shift_even;
  logic        [3:0]  shift_odd;
  logic signed [19:0] even_dx;
  logic signed [19:0] even_dy;
  logic signed [19:0] even_x;
  logic signed [19:0] even_y;
  logic        [19:0] even_z;
  logic signed [19:0] odd_dx;
  logic signed [19:0] odd_dy;
  logic signed [19:0] odd_x;
  logic signed [19:0] odd_y;
  logic        [19:0] odd_z;

  assign src_x = first_step ? {hold_x, 2'b00} : x;
  assign src_y = first_step ? {hold_y, 2'b00} : y;
  assign src_z = first_step ? hold_z : z;
  assign shift_even = {step, 1'b0};
  assign shift_odd = {step, 1'b1};

  assign even_dx = src_y >>> shift_even;
  assign even_dy = src_x >>> shift_even;
  assign even_x = src_z[19] ? src_x + even_dx : src_x - even_dx;
  assign even_y = src_z[19] ? src_y - even_dy : src_y + even_dy;
  assign even_z = src_z[19] ? src_z + atan_even : src_z - atan_even;

  assign odd_dx = even_y >>> shift_odd;
  assign odd_dy = even_x >>> shift_odd;
  assign odd_x = even_z[19] ? even_x + odd_dx : even_x - odd_dx;
  assign odd_y = even_z[19] ? even_y - odd_dy : even_y + odd_dy;
  assign odd_z = even_z[19] ? even_z + atan_odd : even_z - atan_odd;

  always_ff @(posedge clk) begin
    if (running) begin
      x <= odd_x;
      y <= odd_y;
      z <= odd_z;
    end
    if (first_step) begin
      tag <= hold_tag;
    end
  end

  assign out_x = x[19:2];
  assign out_y = y[19:2];
  assign out_tag = tag;

endmodule
