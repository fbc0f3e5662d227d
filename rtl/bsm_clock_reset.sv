// Clock muxes, reset synchronizers and the reset handshakes of the FIFO ends.
module bsm_clock_reset (
  // CLOCK AND RESET PINS
  input  logic core_clk,
  input  logic tuner_clk,
  input  logic audio_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic tuner_rst_n,
  input  logic audio_rst_n,

  // DOMAIN CLOCKS
  output logic core_clk_root,
  output logic tuner_clk_root,
  output logic audio_clk_root,

  // CORE DOMAIN
  output logic core_reset_n,
  input  logic tuner_hold,             // tuner clock missing
  input  logic sample_empty,           // sample FIFO as the core sees it
  output logic sample_clear,           // sample FIFO core end held clear
  output logic blend_write_reset_n,
  output logic blend_open,             // blend FIFO core end takes words
  output logic blend_clear,            // blend FIFO core end held clear

  // TUNER DOMAIN
  output logic tuner_rx_reset_n,
  output logic tuner_fifo_reset_n,
  output logic tuner_monitor_reset_n,

  // AUDIO DOMAIN
  output logic audio_reset_n,
  output logic audio_fifo_reset_n,
  output logic blend_stop              // audio end stopped, also the acknowledge
);

  localparam logic [1:0] SETTLE_CYCLES = 2'd2;
  localparam logic [1:0] CLEAR_CYCLES = 2'd3;

  // CLOCK MUXES
  bsm_clock_mux u_mux_core (
    .clk_func    (core_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (core_clk_root)
  );

  bsm_clock_mux u_mux_tuner (
    .clk_func    (tuner_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (tuner_clk_root)
  );

  bsm_clock_mux u_mux_audio (
    .clk_func    (audio_clk),
    .clk_test    (scan_clk),
    .select_test (scan_mode),
    .clk_out     (audio_clk_root)
  );

  // CORE RESET
  bsm_reset_sync u_reset_core (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (core_reset_n)
  );

  // TUNER RESET REQUEST
  logic sample_busy;
  logic sample_cleared;
  logic tuner_rx_reset_in_n;
  logic tuner_fifo_reset_in_n;

  // The deserializer stays in reset while the core end is busy, so that it
  // is released only after the write pointer clear has been released.
  assign tuner_rx_reset_in_n = scan_mode ? tuner_rst_n : (tuner_rst_n & core_rst_n & !tuner_hold & !sample_busy);
  assign tuner_fifo_reset_in_n = scan_mode ? tuner_rst_n : !sample_cleared;

  bsm_reset_sync u_reset_tuner_rx (
    .clk       (tuner_clk_root),
    .scan_mode (scan_mode),
    .rst_in_n  (tuner_rx_reset_in_n),
    .rst_out_n (tuner_rx_reset_n)
  );

  bsm_reset_sync u_reset_tuner_fifo (
    .clk       (tuner_clk_root),
    .scan_mode (scan_mode),
    .rst_in_n  (tuner_fifo_reset_in_n),
    .rst_out_n (tuner_fifo_reset_n)
  );

  bsm_reset_sync u_reset_tuner_monitor (
    .clk       (tuner_clk_root),
    .scan_mode (scan_mode),
    .rst_in_n  (core_rst_n),
    .rst_out_n (tuner_monitor_reset_n)
  );

  // SAMPLE FIFO CORE END
  logic tuner_pin_released;
  logic sample_request;
  logic [1:0] sample_count;

  bsm_sync2 u_sync_tuner_reset (
    .clk   (core_clk_root),
    .rst_n (core_reset_n),
    .d     (tuner_rst_n),
    .q     (tuner_pin_released)
  );

  assign sample_request = !tuner_pin_released | tuner_hold;

  // Run, drain (busy), clear (busy and cleared). The drain waits for write
  // pointer changes still in the synchronizer, then for the front end to
  // read what the frozen pointer shows. The clear lasts long enough for the
  // synchronizer to show the cleared pointer, except after core reset,
  // which has reset that synchronizer already.
  always_ff @(posedge core_clk_root or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sample_busy <= 1'b1;
      sample_cleared <= 1'b1;
      sample_count <= 2'd0;
    end else if (!sample_busy) begin
      if (sample_request) begin
        sample_busy <= 1'b1;
        sample_count <= SETTLE_CYCLES;
      end
    end else if (sample_count != 2'd0) begin
      sample_count <= sample_count - 2'd1;
    end else if (!sample_cleared) begin
      if (sample_empty) begin
        sample_cleared <= 1'b1;
        sample_count <= CLEAR_CYCLES;
      end
    end else if (!sample_request) begin
      sample_busy <= 1'b0;
      sample_cleared <= 1'b0;
    end
  end

  assign sample_clear = sample_cleared;

  // BLEND FIFO CORE END
  logic audio_pin_released;
  logic blend_acknowledge;
  logic blend_release;
  logic blend_cleared;
  logic [1:0] blend_count;
  logic blend_write_reset_in_n;

  // Both ends of the blend FIFO are cleared at once only when both domains
  // are in reset, because then neither end is moving.
  assign blend_write_reset_in_n = scan_mode ? core_rst_n : (core_rst_n | audio_rst_n);

  bsm_reset_sync u_reset_blend_write (
    .clk       (core_clk_root),
    .scan_mode (scan_mode),
    .rst_in_n  (blend_write_reset_in_n),
    .rst_out_n (blend_write_reset_n)
  );

  bsm_sync2 u_sync_audio_reset (
    .clk   (core_clk_root),
    .rst_n (core_reset_n),
    .d     (audio_rst_n),
    .q     (audio_pin_released)
  );

  bsm_sync2 u_sync_blend_stop (
    .clk   (core_clk_root),
    .rst_n (core_reset_n),
    .d     (blend_stop),
    .q     (blend_acknowledge)
  );

  // Open, wait for the audio end to stop, clear, then reopen once the
  // audio end runs again. Core reset enters the wait, not the clear, so that
  // a running audio end never sees the write pointer jump.
  always_ff @(posedge core_clk_root or negedge core_reset_n) begin
    if (!core_reset_n) begin
      blend_open <= 1'b0;
      blend_release <= 1'b0;
      blend_cleared <= 1'b0;
      blend_count <= CLEAR_CYCLES;
    end else if (blend_open) begin
      if (!audio_pin_released || blend_acknowledge) begin
        blend_open <= 1'b0;
        blend_release <= 1'b0;
      end
    end else if (blend_cleared) begin
      if (blend_count != 2'd0) begin
        blend_count <= blend_count - 2'd1;
      end else if (audio_pin_released) begin
        blend_cleared <= 1'b0;
        blend_release <= 1'b1;
      end
    end else if (!blend_release) begin
      if (blend_acknowledge) begin
        blend_cleared <= 1'b1;
        blend_count <= CLEAR_CYCLES;
      end
    end else if (!audio_pin_released) begin
      blend_release <= 1'b0;
    end else if (!blend_acknowledge) begin
      blend_open <= 1'b1;
    end
  end

  assign blend_clear = blend_cleared;

  // AUDIO RESETS
  logic audio_fifo_reset_in_n;
  logic blend_release_audio;

  assign audio_fifo_reset_in_n = scan_mode ? audio_rst_n : (!blend_cleared & (core_rst_n | audio_rst_n));

  bsm_reset_sync u_reset_audio (
    .clk       (audio_clk_root),
    .scan_mode (scan_mode),
    .rst_in_n  (audio_rst_n),
    .rst_out_n (audio_reset_n)
  );

  bsm_reset_sync u_reset_audio_fifo (
    .clk       (audio_clk_root),
    .scan_mode (scan_mode),
    .rst_in_n  (audio_fifo_reset_in_n),
    .rst_out_n (audio_fifo_reset_n)
  );

  // AUDIO END STOP
  bsm_sync2 u_sync_blend_release (
    .clk   (audio_clk_root),
    .rst_n (audio_reset_n),
    .d     (blend_release),
    .q     (blend_release_audio)
  );

  always_ff @(posedge audio_clk_root or negedge audio_reset_n) begin
    if (!audio_reset_n) begin
      blend_stop <= 1'b1;
    end else begin
      blend_stop <= !blend_release_audio;
    end
  end

endmodule
