// Background-scan and digital-quality monitor, top level.
module bsm_top #(
  parameter int ACS_UNITS = 32
) (
  // CORE
  input  logic        core_clk,
  input  logic        core_rst_n,

  // TUNER
  input  logic        tuner_clk,
  input  logic        tuner_rst_n,
  input  logic        tuner_i,
  input  logic        tuner_q,
  input  logic        tuner_sync,

  // HOST INPUT STREAM
  input  logic [31:0] host_in_data,
  input  logic        host_in_valid,
  output logic        host_in_ready,

  // HOST OUTPUT STREAM
  output logic [31:0] host_out_data,
  output logic        host_out_valid,
  input  logic        host_out_ready,

  // BLEND
  input  logic        audio_clk,
  input  logic        audio_rst_n,
  output logic [15:0] blend_quality,
  output logic        blend_valid,

  // SCAN
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // CLOCKS AND RESETS
  logic core_clk_root;
  logic tuner_clk_root;
  logic audio_clk_root;
  logic core_reset_n;
  logic tuner_hold;
  logic sample_empty;
  logic front_end_busy;
  logic sample_clear;
  logic blend_write_reset_n;
  logic blend_open;
  logic blend_clear;
  logic tuner_rx_reset_n;
  logic tuner_fifo_reset_n;
  logic tuner_monitor_reset_n;
  logic audio_reset_n;
  logic audio_fifo_reset_n;
  logic blend_stop;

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

  // TUNER DESERIALIZER AND SAMPLE FIFO
  logic        tuner_write_en;
  logic [31:0] tuner_write_data;
  logic        tuner_word_active;
  logic        sample_fifo_full;
  logic        sample_read;
  logic        sample_valid;
  logic [31:0] sample_data;

  bsm_tuner_rx u_tuner_rx (
    .clk         (tuner_clk_root),
    .rst_n       (tuner_rx_reset_n),
    .tuner_i     (tuner_i),
    .tuner_q     (tuner_q),
    .tuner_sync  (tuner_sync),
    .write_en    (tuner_write_en),
    .write_data  (tuner_write_data),
    .word_active (tuner_word_active)
  );

  bsm_sample_fifo u_sample_fifo (
    .write_clk   (tuner_clk_root),
    .write_rst_n (tuner_fifo_reset_n),
    .write_en    (tuner_write_en),
    .write_data  (tuner_write_data),
    .write_full  (sample_fifo_full),
    .read_clk    (core_clk_root),
    .read_rst_n  (core_reset_n),
    .read_clear  (sample_clear),
    .read_en     (sample_read),
    .read_empty  (sample_empty),
    .read_valid  (sample_valid),
    .read_data   (sample_data)
  );

  // TUNER CLOCK MONITOR
  logic tuner_restart;
  logic acq_restart;
  logic partial_word;

  bsm_tuner_monitor u_tuner_monitor (
    .tuner_clk    (tuner_clk_root),
    .tuner_rst_n  (tuner_monitor_reset_n),
    .word_active  (tuner_word_active),
    .core_clk     (core_clk_root),
    .core_rst_n   (core_reset_n),
    .fifo_empty   (sample_empty & !front_end_busy),
    .hold         (tuner_hold),
    .acq_restart  (tuner_restart),
    .partial_word (partial_word)
  );

  // HOST INPUT
  logic        reg_wr_en;
  logic [15:0] reg_wr_addr;
  logic [31:0] reg_wr_data;
  logic        read_request;
  logic [15:0] read_addr;
  logic [7:0]  read_length;
  logic        read_free;
  logic        read_start;
  logic        inject_valid;
  logic        inject_ready;
  logic [31:0] inject_data;
  logic [31:0] bad_packets;
  logic        source;

  bsm_host_rx u_host_rx (
    .clk           (core_clk_root),
    .rst_n         (core_reset_n),
    .host_in_data  (host_in_data),
    .host_in_valid (host_in_valid),
    .host_in_ready (host_in_ready),
    .reg_wr_en     (reg_wr_en),
    .reg_wr_addr   (reg_wr_addr),
    .reg_wr_data   (reg_wr_data),
    .source        (source),
    .read_request  (read_request),
    .read_addr     (read_addr),
    .read_length   (read_length),
    .read_free     (read_free),
    .inject_valid  (inject_valid),
    .inject_ready  (inject_ready),
    .inject_data   (inject_data),
    .bad_packets   (bad_packets)
  );

  // FRONT END
  logic        twiddle_ready;
  logic        fe_valid;
  logic        fe_ready;
  logic [31:0] fe_data;
  logic [31:0] samples_accepted;
  logic [15:0] partial_count;
  logic [15:0] dropped_count;
  logic [31:0] sample_crc;

  bsm_front_end u_front_end (
    .clk            (core_clk_root),
    .rst_n          (core_reset_n),
    .source_host    (source),
    .acq_restart    (acq_restart),
    .twiddle_ready  (twiddle_ready),
    .partial_word   (partial_word),
    .fifo_empty     (sample_empty),
    .fifo_read      (sample_read),
    .fifo_valid     (sample_valid),
    .fifo_data      (sample_data),
    .inject_valid   (inject_valid),
    .inject_ready   (inject_ready),
    .inject_data    (inject_data),
    .fe_valid       (fe_valid),
    .fe_ready       (fe_ready),
    .fe_data        (fe_data),
    .busy           (front_end_busy),
    .accepted_count (samples_accepted),
    .partial_count  (partial_count),
    .dropped_count  (dropped_count),
    .tuner_crc      (sample_crc)
  );

  // MIXER
  logic        mix_valid;
  logic [31:0] mix_data;
  logic        mix_first;
  logic        mix_last;
  logic [31:0] nco_offset;
  logic        corr_valid;
  logic [31:0] corr_freq;
  logic [1:0]  corr_slip;
  logic        fft_started;
  logic        twiddle_fill_en;
  logic [7:0]  twiddle_fill_addr;
  logic [31:0] twiddle_fill_data;

  bsm_mixer u_mixer (
    .core_clk      (core_clk_root),
    .core_rst_n    (core_reset_n),
    .fe_valid      (fe_valid),
    .fe_ready      (fe_ready),
    .fe_data       (fe_data),
    .mix_valid     (mix_valid),
    .mix_data      (mix_data),
    .mix_first     (mix_first),
    .mix_last      (mix_last),
    .nco_offset    (nco_offset),
    .acq_restart   (acq_restart),
    .corr_valid    (corr_valid),
    .corr_freq     (corr_freq),
    .corr_slip     (corr_slip),
    .fft_started   (fft_started),
    .twiddle_ready (twiddle_ready),
    .fill_en       (twiddle_fill_en),
    .fill_addr     (twiddle_fill_addr),
    .fill_data     (twiddle_fill_data)
  );

  // INPUT RING
  logic        fft_ready;
  logic        fft_start;
  logic        ring_rd_en;
  logic [9:0]  ring_rd_offset;
  logic [31:0] ring_rd_low;
  logic [31:0] ring_rd_high;

  bsm_input_ring u_input_ring (
    .clk            (core_clk_root),
    .rst_n          (core_reset_n),
    .scan_mode      (scan_mode),
    .acq_restart    (acq_restart),
    .mix_valid      (mix_valid),
    .mix_data       (mix_data),
    .mix_last       (mix_last),
    .fft_ready      (fft_ready),
    .fft_start      (fft_start),
    .ring_rd_en     (ring_rd_en),
    .ring_rd_offset (ring_rd_offset),
    .ring_rd_low    (ring_rd_low),
    .ring_rd_high   (ring_rd_high)
  );

  // FFT
  logic        fft_done;
  logic        bin_rd_en;
  logic [10:0] bin_rd_index;
  logic        bin_rd_valid;
  logic [31:0] bin_rd_data;
  logic        post_done;

  bsm_fft u_fft (
    .clk               (core_clk_root),
    .rst_n             (core_reset_n),
    .scan_mode         (scan_mode),
    .acq_restart       (acq_restart),
    .fft_ready         (fft_ready),
    .fft_start         (fft_start),
    .ring_rd_en        (ring_rd_en),
    .ring_rd_offset    (ring_rd_offset),
    .ring_rd_low       (ring_rd_low),
    .ring_rd_high      (ring_rd_high),
    .fft_started       (fft_started),
    .twiddle_ready     (twiddle_ready),
    .twiddle_fill_en   (twiddle_fill_en),
    .twiddle_fill_addr (twiddle_fill_addr),
    .twiddle_fill_data (twiddle_fill_data),
    .fft_done          (fft_done),
    .bin_rd_en         (bin_rd_en),
    .bin_rd_index      (bin_rd_index),
    .bin_rd_valid      (bin_rd_valid),
    .bin_rd_data       (bin_rd_data),
    .post_done         (post_done)
  );

  // TRACKER
  logic        bc_valid;
  logic [10:0] bc_index;
  logic [31:0] bc_data;
  logic [31:0] bc_prev_data;
  logic        bc_symbol_end;
  logic        bc_locked;
  logic        bc_block_sync;
  logic [4:0]  bc_block_pos;
  logic        bc_bit;
  logic [35:0] bc_signal;
  logic [35:0] bc_energy;
  logic        event_valid;
  logic [3:0]  event_code;
  logic [27:0] event_data;
  logic        scch_valid;
  logic [31:0] scch_word;

  bsm_tracker #(
    .BIN_READ_LATENCY (4)
  ) u_tracker (
    .clk           (core_clk_root),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .acq_restart   (acq_restart),
    .nco_offset    (nco_offset),
    .fft_done      (fft_done),
    .bin_rd_en     (bin_rd_en),
    .bin_rd_index  (bin_rd_index),
    .bin_rd_valid  (bin_rd_valid),
    .bin_rd_data   (bin_rd_data),
    .post_done     (post_done),
    .bc_valid      (bc_valid),
    .bc_index      (bc_index),
    .bc_data       (bc_data),
    .bc_prev_data  (bc_prev_data),
    .bc_symbol_end (bc_symbol_end),
    .bc_locked     (bc_locked),
    .bc_block_sync (bc_block_sync),
    .bc_block_pos  (bc_block_pos),
    .bc_bit        (bc_bit),
    .bc_signal     (bc_signal),
    .bc_energy     (bc_energy),
    .corr_valid    (corr_valid),
    .corr_freq     (corr_freq),
    .corr_slip     (corr_slip),
    .event_valid   (event_valid),
    .event_code    (event_code),
    .event_data    (event_data),
    .scch_valid    (scch_valid),
    .scch_word     (scch_word)
  );

  // QUALITY
  logic        report_valid;
  logic [31:0] report_word;
  logic        qual_post;
  logic [15:0] qual_word;
  logic [15:0] threshold_high;
  logic [15:0] threshold_low;
  logic        force_enable;
  logic        force_value;
  logic        force_post;

  bsm_quality u_quality (
    .clk            (core_clk_root),
    .rst_n          (core_reset_n),
    .scan_mode      (scan_mode),
    .acq_restart    (acq_restart),
    .bc_symbol_end  (bc_symbol_end),
    .bc_locked      (bc_locked),
    .bc_block_sync  (bc_block_sync),
    .bc_block_pos   (bc_block_pos),
    .bc_bit         (bc_bit),
    .bc_signal      (bc_signal),
    .bc_energy      (bc_energy),
    .threshold_high (threshold_high),
    .threshold_low  (threshold_low),
    .force_enable   (force_enable),
    .force_value    (force_value),
    .force_post     (force_post),
    .qual_post      (qual_post),
    .qual_word      (qual_word),
    .report_valid   (report_valid),
    .report_word    (report_word)
  );

  // PIDS
  logic        pids_valid;
  logic [79:0] pids_frame;
  logic        pids_crc_ok;

  bsm_pids #(
    .ACS_UNITS (ACS_UNITS)
  ) u_pids (
    .clk           (core_clk_root),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .acq_restart   (acq_restart),
    .bc_valid      (bc_valid),
    .bc_index      (bc_index),
    .bc_data       (bc_data),
    .bc_prev_data  (bc_prev_data),
    .bc_symbol_end (bc_symbol_end),
    .bc_locked     (bc_locked),
    .bc_block_sync (bc_block_sync),
    .bc_block_pos  (bc_block_pos),
    .pids_valid    (pids_valid),
    .pids_frame    (pids_frame),
    .pids_crc_ok   (pids_crc_ok)
  );

  // BLEND
  logic [15:0] blend_overwrites;
  logic [15:0] blend_dropped;
  logic        blend_read_valid;
  logic [15:0] blend_read_data;

  bsm_blend_fifo u_blend_fifo (
    .write_clk       (core_clk_root),
    .write_rst_n     (blend_write_reset_n),
    .core_rst_n      (core_reset_n),
    .write_open      (blend_open),
    .write_clear     (blend_clear),
    .qual_post       (qual_post),
    .qual_word       (qual_word),
    .overwrite_count (blend_overwrites),
    .drop_count      (blend_dropped),
    .read_clk        (audio_clk_root),
    .read_rst_n      (audio_fifo_reset_n),
    .read_stop       (blend_stop),
    .read_valid      (blend_read_valid),
    .read_data       (blend_read_data)
  );

  bsm_blend_out u_blend_out (
    .clk           (audio_clk_root),
    .rst_n         (audio_reset_n),
    .word_valid    (blend_read_valid),
    .word          (blend_read_data),
    .blend_quality (blend_quality),
    .blend_valid   (blend_valid)
  );

  // REGISTERS
  logic [15:0] reg_rd_addr;
  logic [31:0] reg_rd_data;
  logic        report_enable;
  logic        event_enable;
  logic [31:0] results_dropped;

  bsm_config u_config (
    .clk              (core_clk_root),
    .rst_n            (core_reset_n),
    .scan_mode        (scan_mode),
    .reg_wr_en        (reg_wr_en),
    .reg_wr_addr      (reg_wr_addr),
    .reg_wr_data      (reg_wr_data),
    .reg_rd_addr      (reg_rd_addr),
    .reg_rd_data      (reg_rd_data),
    .read_request     (read_request),
    .read_start       (read_start),
    .twiddle_ready    (twiddle_ready),
    .tuner_clock      (!tuner_hold),
    .locked           (bc_locked),
    .block_sync       (bc_block_sync),
    .audio_ready      (blend_open),
    .samples_accepted (samples_accepted),
    .partial_words    ({16'd0, partial_count}),
    .samples_dropped  ({16'd0, dropped_count}),
    .sample_crc       (sample_crc),
    .blend_overwrites ({16'd0, blend_overwrites}),
    .blend_dropped    ({16'd0, blend_dropped}),
    .results_dropped  (results_dropped),
    .bad_packets      (bad_packets),
    .tuner_restart    (tuner_restart),
    .acq_restart      (acq_restart),
    .source           (source),
    .report_enable    (report_enable),
    .event_enable     (event_enable),
    .nco_offset       (nco_offset),
    .threshold_high   (threshold_high),
    .threshold_low    (threshold_low),
    .force_enable     (force_enable),
    .force_value      (force_value),
    .force_post       (force_post)
  );

  // HOST OUTPUT
  bsm_host_tx u_host_tx (
    .clk             (core_clk_root),
    .rst_n           (core_reset_n),
    .host_out_data   (host_out_data),
    .host_out_valid  (host_out_valid),
    .host_out_ready  (host_out_ready),
    .read_request    (read_request),
    .read_addr       (read_addr),
    .read_length     (read_length),
    .read_free       (read_free),
    .read_start      (read_start),
    .reg_rd_addr     (reg_rd_addr),
    .reg_rd_data     (reg_rd_data),
    .event_enable    (event_enable),
    .report_enable   (report_enable),
    .event_valid     (event_valid),
    .event_code      (event_code),
    .event_data      (event_data),
    .scch_valid      (scch_valid),
    .scch_word       (scch_word),
    .pids_valid      (pids_valid),
    .pids_frame      (pids_frame),
    .pids_crc_ok     (pids_crc_ok),
    .report_valid    (report_valid),
    .report_word     (report_word),
    .results_dropped (results_dropped)
  );

  // SCAN OUTPUTS
  // The chains are stitched after placement, which moves each gate's B pin
  // from scan_chain_tail to the last flop of its chain. Library cells keep
  // the gates as sixteen distinct instances for the stitch to find.
  logic [15:0] scan_chain_tail;

  assign scan_chain_tail = scan_in;

  sky130_fd_sc_hd__and2_1 u_scan_out_gate [15:0] (
    .A (scan_mode),
    .B (scan_chain_tail),
    .X (scan_out)
  );

endmodule
