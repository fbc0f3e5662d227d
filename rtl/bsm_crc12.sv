// Collects the decoded PIDS frame and checks its CRC-12 (x^12 + x^11 + x^3 + x^2 + x + 1).
module bsm_crc12 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,

  input  logic        bit_valid,                  // frame bit 0 first
  input  logic        bit_value,
  input  logic        bit_last,

  output logic        pids_valid,
  output logic [79:0] pids_frame,
  output logic        pids_crc_ok
);

  // CHECK
  // The bits arrive lowest power first, so the register computes x^-79 F(x)
  // modulo the polynomial: each bit multiplies it by x^-1 and adds the bit.
  // F(x) is a multiple of the polynomial exactly when the register ends at 0.
  // The frame shifts in from the top, so pids_frame holds the whole frame in
  // the cycle of the strobe and keeps it until the next frame's first bit.
  logic [11:0] check;
  logic [11:0] check_next;

  assign check_next = {check[0],
                       check[11] ^ check[0],
                       check[10:4],
                       check[3] ^ check[0],
                       check[2] ^ check[0],
                       check[1] ^ check[0] ^ bit_value};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 12'd0;
      pids_valid <= 1'b0;
      pids_frame <= 80'd0;
      pids_crc_ok <= 1'b0;
    end else begin
      pids_valid <= 1'b0;
      if (abort) begin
        check <= 12'd0;
      end else if (bit_valid) begin
        check <= bit_last ? 12'd0 : check_next;
        pids_frame <= {bit_value, pids_frame[79:1]};
        if (bit_last) begin
          pids_valid <= 1'b1;
          pids_crc_ok <= check_next == 12'd0;
        end
      end
    end
  end

endmodule
