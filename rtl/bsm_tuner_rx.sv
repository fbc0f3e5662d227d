// Tuner deserializer for the serial I and Q lines.
module bsm_tuner_rx (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        tuner_i,
  input  logic        tuner_q,
  input  logic        tuner_sync,
  output logic        write_en,
  output logic [31:0] write_data,
  output logic        word_active
);

  logic [14:0] shift_i;
  logic [14:0] shift_q;
  logic [3:0]  bit_count;

  // SHIFT REGISTERS
  // They shift at every edge, in reset or not, so that the word written at
  // the sixteenth bit never depends on a reset that races that edge.
  always_ff @(posedge clk) begin
    shift_i <= {shift_i[13:0], tuner_i};
    shift_q <= {shift_q[13:0], tuner_q};
  end

  assign write_data = {shift_i, tuner_i, shift_q, tuner_q};

  // WORD FRAMING
  assign write_en = word_active && (bit_count == 4'd15) && !tuner_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_active <= 1'b0;
      bit_count <= 4'd0;
    end else if (tuner_sync) begin
      word_active <= 1'b1;
      bit_count <= 4'd1;
    end else if (write_en) begin
      word_active <= 1'b0;
      bit_count <= 4'd0;
    end else if (word_active) begin
      bit_count <= bit_count + 4'd1;
    end
  end

endmodule
