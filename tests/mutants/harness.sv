// Proof tops that join a module to the one that reads its changed output, and the mutated modules they swap in.

// RESET SYNCHRONIZER, FIRST FLOP NOT RESET
module proof_reset_sync_first_kept (
  input  logic clk,
  input  logic scan_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_n;
  logic second_n;

  always_ff @(posedge clk) begin
    first_n <= 1'b1;
  end

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      second_n <= 1'b0;
    end else begin
      second_n <= first_n;
    end
  end

  assign rst_out_n = scan_mode ? rst_in_n : second_n;

endmodule

// CLOCKS, RESETS AND BLEND PATH
// The blend write reset reaches nothing but the blend FIFO, so the clock and reset logic with the
// FIFO and the blend output register show every output that the write end's synchronizer can
// change.
module proof_blend_write (
  input  logic        core_clk,
  input  logic        tuner_clk,
  input  logic        audio_clk,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        core_rst_n,
  input  logic        tuner_rst_n,
  input  logic        audio_rst_n,
  input  logic        tuner_hold,
  input  logic        sample_empty,
  input  logic        qual_post,
  input  logic [15:0] qual_word,
  output logic        core_reset_n,
  output logic        sample_clear,
  output logic        blend_open,
  output logic        blend_clear,
  output logic        tuner_rx_reset_n,
  output logic        tuner_fifo_reset_n,
  output logic        tuner_monitor_reset_n,
  output logic        audio_reset_n,
  output logic        audio_fifo_reset_n,
  output logic        blend_stop,
  output logic [15:0] overwrite_count,
  output logic [15:0] drop_count,
  output logic [15:0] blend_quality,
  output logic        blend_valid
);

  logic core_clk_root;
  logic tuner_clk_root;
  logic audio_clk_root;
  logic blend_write_reset_n;
  logic read_valid;
  logic [15:0] read_data;

  bsm_clock_reset u_clock_reset (
    .core_clk              (core_clk),
    .tuner_clk             (tuner_clk),
    .audio_clk             (audio_clk),
    .scan_clk              (scan_clk),
    .scan_mode             (scan_mode),
    .core_rst_n            (core_rst_n),
    .tuner_rst_n           (tuner_rst_n),
    .audio_rst_n           (audio_rst_n),
    .core_clk_root         (core_clk_root),
    .tuner_clk_root        (tuner_clk_root),
    .audio_clk_root        (audio_clk_root),
    .core_reset_n          (core_reset_n),
    .tuner_hold            (tuner_hold),
    .sample_empty          (sample_empty),
    .sample_clear          (sample_clear),
    .blend_write_reset_n   (blend_write_reset_n),
    .blend_open            (blend_open),
    .blend_clear           (blend_clear),
    .tuner_rx_reset_n      (tuner_rx_reset_n),
    .tuner_fifo_reset_n    (tuner_fifo_reset_n),
    .tuner_monitor_reset_n (tuner_monitor_reset_n),
    .audio_reset_n         (audio_reset_n),
    .audio_fifo_reset_n    (audio_fifo_reset_n),
    .blend_stop            (blend_stop)
  );

  bsm_blend_fifo u_blend_fifo (
    .write_clk       (core_clk_root),
    .write_rst_n     (blend_write_reset_n),
    .core_rst_n      (core_reset_n),
    .write_open      (blend_open),
    .write_clear     (blend_clear),
    .qual_post       (qual_post),
    .qual_word       (qual_word),
    .overwrite_count (overwrite_count),
    .drop_count      (drop_count),
    .read_clk        (audio_clk_root),
    .read_rst_n      (audio_fifo_reset_n),
    .read_stop       (blend_stop),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  bsm_blend_out u_blend_out (
    .clk           (audio_clk_root),
    .rst_n         (audio_reset_n),
    .word_valid    (read_valid),
    .word          (read_data),
    .blend_quality (blend_quality),
    .blend_valid   (blend_valid)
  );

endmodule
