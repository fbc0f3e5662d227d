`timescale 1ns/1ps

module cdc_tb;

  localparam realtime CORE_PERIOD = 11.997;
  localparam realtime TUNER_PERIOD = 83.984;
  localparam realtime AUDIO_PERIOD = 88.577;
  localparam realtime TUNER_DATA_DELAY = 20.0;

  // Restart figures from the specification, in tuner edges. Edge 1 is the
  // first rising edge after the event.
  localparam int RESTART_EDGE = 4;         // after a clock restart
  localparam int TUNER_RESET_EDGE = 4;     // after a tuner_rst_n release
  localparam int TUNER_ASSERT_EDGE = 6;    // after a tuner_rst_n assertion
  localparam int CORE_RESET_EDGE = 4;      // after a core_rst_n release

  // PINS AND UNIT SIGNALS
  logic        core_clk = 1'b0;
  logic        tuner_clk = 1'b0;
  logic        audio_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        tuner_rst_n = 1'b0;
  logic        audio_rst_n = 1'b0;
  logic        tuner_i = 1'b0;
  logic        tuner_q = 1'b0;
  logic        tuner_sync = 1'b0;
  logic        source_host = 1'b0;
  logic        twiddle_ready = 1'b0;
  logic        inject_valid = 1'b0;
  logic [31:0] inject_data = '0;
  logic        inject_ready;
  logic        fe_valid;
  logic        fe_ready = 1'b1;
  logic [31:0] fe_data;
  logic        qual_post = 1'b0;
  logic [15:0] qual_word = '0;
  logic [15:0] blend_quality;
  logic        blend_valid;

  logic        core_clk_root;
  logic        tuner_clk_root;
  logic        audio_clk_root;
  logic        core_reset_n;
  logic        tuner_hold;
  logic        sample_empty;
  logic        sample_clear;
  logic        blend_write_reset_n;
  logic        blend_open;
  logic        blend_clear;
  logic        tuner_rx_reset_n;
  logic        tuner_fifo_reset_n;
  logic        tuner_monitor_reset_n;
  logic        audio_reset_n;
  logic        audio_fifo_reset_n;
  logic        blend_stop;
  logic        rx_write_en;
  logic [31:0] rx_write_data;
  logic        rx_word_active;
  logic        sample_full;
  logic        fifo_read;
  logic        fifo_valid;
  logic [31:0] fifo_data;
  logic        acq_restart;
  logic        front_end_busy;
  logic        partial_word;
  logic [31:0] accepted_count;
  logic [15:0] partial_count;
  logic [15:0] dropped_count;
  logic [31:0] tuner_crc;
  logic [15:0] overwrite_count;
  logic [15:0] drop_count;
  logic        blend_read_valid;
  logic [15:0] blend_read_data;

  // UNITS UNDER TEST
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

  bsm_tuner_rx u_tuner_rx (
    .clk         (tuner_clk_root),
    .rst_n       (tuner_rx_reset_n),
    .tuner_i     (tuner_i),
    .tuner_q     (tuner_q),
    .tuner_sync  (tuner_sync),
    .write_en    (rx_write_en),
    .write_data  (rx_write_data),
    .word_active (rx_word_active)
  );

  bsm_sample_fifo u_sample_fifo (
    .write_clk   (tuner_clk_root),
    .write_rst_n (tuner_fifo_reset_n),
    .write_en    (rx_write_en),
    .write_data  (rx_write_data),
    .write_full  (sample_full),
    .read_clk    (core_clk_root),
    .read_rst_n  (core_reset_n),
    .read_clear  (sample_clear),
    .read_en     (fifo_read),
    .read_empty  (sample_empty),
    .read_valid  (fifo_valid),
    .read_data   (fifo_data)
  );

  bsm_tuner_monitor u_tuner_monitor (
    .tuner_clk    (tuner_clk_root),
    .tuner_rst_n  (tuner_monitor_reset_n),
    .word_active  (rx_word_active),
    .core_clk     (core_clk_root),
    .core_rst_n   (core_reset_n),
    .fifo_empty   (sample_empty & !front_end_busy),
    .hold         (tuner_hold),
    .acq_restart  (acq_restart),
    .partial_word (partial_word)
  );

  bsm_front_end u_front_end (
    .clk            (core_clk_root),
    .rst_n          (core_reset_n),
    .source_host    (source_host),
    .acq_restart    (acq_restart),
    .twiddle_ready  (twiddle_ready),
    .partial_word   (partial_word),
    .fifo_empty     (sample_empty),
    .fifo_read      (fifo_read),
    .fifo_valid     (fifo_valid),
    .fifo_data      (fifo_data),
    .inject_valid   (inject_valid),
    .inject_ready   (inject_ready),
    .inject_data    (inject_data),
    .fe_valid       (fe_valid),
    .fe_ready       (fe_ready),
    .fe_data        (fe_data),
    .busy           (front_end_busy),
    .accepted_count (accepted_count),
    .partial_count  (partial_count),
    .dropped_count  (dropped_count),
    .tuner_crc      (tuner_crc)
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

  // RUN CONTROL
  string   test_name;
  int      errors = 0;
  int      seed = 1;

  task automatic fail(input string message);
    errors++;
    $error("%0t %s", $realtime, message);
  endtask

  // CORE CLOCK
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  int unsigned core_cycles = 0;
  always @(posedge core_clk) core_cycles++;

  // LONG MIXER STALLS
  // A stall beyond the mixer's eight cycles delays the drain that comes
  // before a FIFO clear, and with it the restart. After a reset or a stop
  // inside such a stall the driver waits for the stall to end instead of
  // trusting the restart figures.
  bit long_stalls = 1'b0;
  int stall_cycles = 0;
  bit stall_blocking = 1'b0;
  int stall_events = 0;
  int unsigned ready_edge = 0;
  int unsigned tuner_edges = 0;

  task automatic block_for_stall();
    if (stall_cycles > 0 && !stall_blocking) begin
      stall_blocking = 1'b1;
      stall_events++;
      fork
        begin
          wait (stall_cycles == 0);
          repeat (40) @(posedge core_clk);
          if (ready_edge < tuner_edges + TUNER_RESET_EDGE) begin
            ready_edge = tuner_edges + TUNER_RESET_EDGE;
          end
          stall_blocking = 1'b0;
        end
      join_none
    end
  endtask

  // TUNER CLOCK AND DRIVER
  bit          tuner_blocked = 1'b1;   // reset asserted: start no word
  bit          traffic = 1'b0;
  bit          probe = 1'b0;           // present a sync bit in every slot
  bit          in_word = 1'b0;
  int          bits_presented = 0;
  int          bits_captured = 0;
  logic [15:0] word_i;
  logic [15:0] word_q;
  bit          tuner_stop_request = 1'b0;
  realtime     tuner_stop_time = 0.0;
  bit          tuner_stopped = 1'b0;
  int          partial_expected = 0;
  logic [31:0] expected_samples [$];
  int          words_completed = 0;

  task automatic log_event(input string text);
    $display("EV %0.3f %s", $realtime, text);
  endtask

  task automatic log_event_at(input realtime time_ns, input string text);
    $display("EV %0.3f %s", time_ns, text);
  endtask

  task automatic abandon_word();
    in_word = 1'b0;
    bits_presented = 0;
    bits_captured = 0;
  endtask

  task automatic tuner_capture();
    if (in_word && bits_presented > bits_captured) begin
      bits_captured++;
      if (bits_captured == 16) begin
        words_completed++;
        log_event($sformatf("tuner %08x", {word_i, word_q}));
        if (twiddle_ready && !source_host) begin
          expected_samples.push_back({word_i, word_q});
        end
        abandon_word();
      end
    end
  endtask

  task automatic tuner_present();
    if (in_word) begin
      tuner_sync = 1'b0;
      tuner_i = word_i[15 - bits_presented];
      tuner_q = word_q[15 - bits_presented];
      bits_presented++;
    end else if (probe) begin
      tuner_sync = 1'b1;
      tuner_i = 1'($urandom);
      tuner_q = 1'($urandom);
    end else if (traffic && !tuner_blocked && !stall_blocking && tuner_edges + 1 >= ready_edge) begin
      in_word = 1'b1;
      word_i = 16'($urandom);
      word_q = 16'($urandom);
      bits_presented = 1;
      bits_captured = 0;
      tuner_sync = 1'b1;
      tuner_i = word_i[15];
      tuner_q = word_q[15];
    end else begin
      tuner_sync = 1'b0;
      tuner_i = 1'($urandom);
      tuner_q = 1'($urandom);
    end
  endtask

  initial begin : tuner_driver
    #(TUNER_PERIOD * 0.37);
    forever begin
      if (tuner_stop_request) begin
        tuner_stop_request = 1'b0;
        tuner_stopped = 1'b1;
        if (in_word && bits_captured > 0) begin
          partial_expected++;
          log_event("partial");
        end
        abandon_word();
        block_for_stall();
        #(tuner_stop_time);
        tuner_stopped = 1'b0;
        if (ready_edge < tuner_edges + RESTART_EDGE) begin
          ready_edge = tuner_edges + RESTART_EDGE;
        end
      end
      tuner_clk = 1'b1;
      tuner_edges++;
      tuner_capture();
      #(TUNER_DATA_DELAY);
      tuner_present();
      #(TUNER_PERIOD / 2.0 - TUNER_DATA_DELAY);
      tuner_clk = 1'b0;
      #(TUNER_PERIOD / 2.0);
    end
  end

  // Wait for the tuner clock to stop after its current cycle.
  task automatic stop_tuner(input realtime duration);
    tuner_stop_time = duration;
    tuner_stop_request = 1'b1;
    wait (tuner_stopped);
  endtask

  // AUDIO CLOCK
  bit      audio_stop_request = 1'b0;
  realtime audio_stop_time = 0.0;
  bit      audio_stopped = 1'b0;
  int      audio_stops = 0;

  realtime next_audio_edge = AUDIO_PERIOD * 0.61;

  initial begin : audio_clock
    #(AUDIO_PERIOD * 0.61);
    forever begin
      audio_clk = 1'b1;
      #(AUDIO_PERIOD / 2.0);
      audio_clk = 1'b0;
      next_audio_edge = $realtime + AUDIO_PERIOD / 2.0;
      if (audio_stop_request) begin
        audio_stop_request = 1'b0;
        audio_stopped = 1'b1;
        audio_stops++;
        next_audio_edge = next_audio_edge + audio_stop_time;
        #(audio_stop_time);
        audio_stopped = 1'b0;
      end
      #(AUDIO_PERIOD / 2.0);
    end
  end

  task automatic stop_audio(input realtime duration);
    audio_stop_time = duration;
    audio_stop_request = 1'b1;
    wait (audio_stopped);
  endtask

  // MIXER STAND-IN
  // Takes a sample within eight cycles, like the mixer's CORDIC.
  int fe_wait = 0;
  int samples_seen = 0;

  always @(posedge core_clk) begin
    if (fe_valid && fe_ready && core_reset_n) begin
      samples_seen++;
      log_event($sformatf("fe %08x", fe_data));
      if (expected_samples.size() == 0) begin
        fail($sformatf("sample %08x delivered but none expected", fe_data));
      end else begin
        if (fe_data !== expected_samples[0]) begin
          fail($sformatf("sample %08x delivered, %08x expected", fe_data, expected_samples[0]));
        end
        void'(expected_samples.pop_front());
      end
    end
    if (fe_valid && !fe_ready) begin
      fe_wait++;
    end else begin
      fe_wait = 0;
    end
    // Long stalls are outside the mixer's contract. They let samples queue
    // up so that the drains before a hold or a FIFO clear have work to do.
    if (long_stalls && stall_cycles == 0 && $urandom_range(2999) == 0) begin
      stall_cycles = $urandom_range(200, 600);
    end
    if (stall_cycles > 0) begin
      stall_cycles--;
      fe_ready <= 1'b0;
    end else begin
      fe_ready <= (fe_wait >= 6) || ($urandom_range(3) != 0);
    end
  end

  // HOST INJECTION STAND-IN
  bit injecting = 1'b0;

  // A sample still waiting in the front end when acquisition restarts is
  // dropped, and a sample taken in that cycle replaces it.
  always @(posedge core_clk) begin
    if (acq_restart && u_front_end.output_valid) begin
      void'(expected_samples.pop_back());
      log_event("stale");
    end
    if (inject_valid && inject_ready) begin
      log_event($sformatf("inject %08x", inject_data));
      if (source_host && twiddle_ready) begin
        expected_samples.push_back(inject_data);
      end
    end
    if (!inject_valid || inject_ready) begin
      inject_valid <= injecting && ($urandom_range(3) == 0);
      inject_data <= $urandom;
    end
  end

  // QUALITY STAND-IN AND BLEND EVENTS
  bit   posting = 1'b0;
  int   post_gap_max = 120;
  int   post_countdown = 10;
  int   burst = 0;
  logic open_last = 1'b0;
  logic clear_last = 1'b0;
  int   words_posted = 0;
  bit   flood = 1'b0;        // post every cycle until the core end reopens
  int   flood_tail = 0;
  realtime last_read_edge = -1000.0;
  bit   read_window;

  always @(posedge audio_clk) begin
    if (blend_read_valid) begin
      last_read_edge = $realtime;
    end
  end

  always @(posedge core_clk) begin
    if (core_reset_n && open_last !== blend_open) begin
      log_event(blend_open ? "open" : "close");
    end
    if (core_reset_n && blend_clear && !clear_last) begin
      log_event("discard");
    end
    open_last = blend_open;
    clear_last = blend_clear;
    if (qual_post && core_reset_n) begin
      words_posted++;
      log_event($sformatf("post %04x", qual_word));
    end
    qual_post <= 1'b0;
    // The core learns of a freed slot two or three cycles after the audio
    // read, so a post inside that window may still find the FIFO full.
    // Posts keep out of the window, where the outcome is not specified.
    read_window = ($realtime - last_read_edge) < 4.0 * CORE_PERIOD || (next_audio_edge - $realtime) < CORE_PERIOD + 1.0;
    if (flood && core_reset_n) begin
      qual_post <= 1'b1;
      qual_word <= 16'($urandom);
      if (blend_open) begin
        flood_tail++;
      end
      if (flood_tail == 3) begin
        flood = 1'b0;
      end
    end else if (posting && core_reset_n && !read_window) begin
      if (burst > 0) begin
        burst--;
        qual_post <= 1'b1;
        qual_word <= 16'($urandom);
      end else if (post_countdown == 0) begin
        qual_post <= 1'b1;
        qual_word <= 16'($urandom);
        post_countdown = $urandom_range(post_gap_max);
      end else begin
        post_countdown--;
      end
    end
  end

  // BLEND OUTPUT CHECKS
  logic [15:0] quality_last = '0;
  bit          audio_reset_seen = 1'b1;
  int          words_delivered = 0;
  realtime     audio_edge_time = 0.0;

  always @(posedge audio_clk) audio_edge_time = $realtime;

  always @(negedge audio_rst_n) audio_reset_seen = 1'b1;

  always @(negedge audio_clk) begin
    if (audio_rst_n) begin
      if ($isunknown({blend_valid, blend_quality})) begin
        fail("blend output unknown");
      end
      if (blend_valid) begin
        words_delivered++;
        // Logged at the edge that read the word, which may come before a
        // core event already logged.
        log_event_at(audio_edge_time, $sformatf("read %04x", blend_quality));
      end else if (blend_quality !== quality_last && !audio_reset_seen) begin
        fail($sformatf("blend_quality changed to %04x without blend_valid", blend_quality));
      end
      quality_last = blend_quality;
      audio_reset_seen = 1'b0;
    end
  end

  // The output must not move while the audio domain runs and no word is
  // delivered, whatever the core does.
  always @(blend_quality or blend_valid) begin
    if (audio_rst_n && !audio_reset_seen && audio_clk === 1'b0 && $realtime > 0) begin
      fail("blend output changed between audio edges");
    end
  end

  // HANDSHAKE CHECKS
  // A FIFO end is cleared only while the logic that moves it is stopped.
  always @(negedge audio_fifo_reset_n) begin
    if (audio_reset_n && !blend_stop) begin
      fail("audio FIFO end cleared while the audio end runs");
    end
  end

  always @(negedge tuner_fifo_reset_n) begin
    if (tuner_rx_reset_n) begin
      fail("tuner write pointer cleared while the deserializer runs");
    end
  end

  // SAMPLE FIFO CHECKS
  always @(posedge tuner_clk_root) begin
    if (rx_write_en && sample_full) begin
      fail("sample FIFO full at a write");
    end
  end

  // HELPERS
  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Wait until the driver is in the middle of a word.
  task automatic wait_mid_word();
    wait (in_word && bits_captured >= 5 && bits_captured <= 10);
  endtask

  // A random time inside a tuner period, at least 3 ns from either edge.
  task automatic wait_off_edge();
    @(posedge tuner_clk);
    #(3.0 + ($urandom_range(1000) / 1000.0) * (TUNER_PERIOD - 6.0));
  endtask

  task automatic set_twiddle(input logic ready);
    wait_mid_word();
    @(posedge core_clk);
    #1.0;
    twiddle_ready = ready;
    log_event($sformatf("twiddle_ready %0d", ready));
  endtask

  // Change the source between tuner samples, with no sample in flight. A
  // sample still waiting for the mixer is dropped by the change.
  task automatic set_source(input logic host);
    wait_mid_word();
    @(posedge core_clk);
    #1.0;
    if (fe_valid) begin
      void'(expected_samples.pop_back());
      log_event("stale");
    end
    source_host = host;
    log_event($sformatf("source %0d", host));
  endtask

  task automatic start_all();
    core_rst_n = 1'b0;
    tuner_rst_n = 1'b0;
    audio_rst_n = 1'b0;
    tuner_blocked = 1'b1;
    log_event("core_reset");
    #(100.0 + $urandom_range(50));
    tuner_rst_n = 1'b1;
    #($urandom_range(40));
    audio_rst_n = 1'b1;
    #($urandom_range(40));
    core_rst_n = 1'b1;
    ready_edge = tuner_edges + CORE_RESET_EDGE;
    tuner_blocked = 1'b0;
    traffic = 1'b1;
    posting = 1'b1;
    core_wait(200);
    set_twiddle(1'b1);
  endtask

  task automatic tuner_stop_once(input realtime max_stop);
    realtime duration;
    core_wait($urandom_range(200, 600));
    duration = 720.0 + ($urandom_range(1000) / 1000.0) * max_stop;
    // Stop at a random bit of the stream, word or gap.
    repeat ($urandom_range(15)) @(posedge tuner_clk);
    stop_tuner(duration);
    wait (!tuner_stopped);
  endtask

  task automatic audio_stop_once(input realtime max_stop);
    realtime duration;
    core_wait($urandom_range(200, 800));
    duration = ($urandom_range(1000) / 1000.0) * max_stop;
    if ($urandom_range(3) == 0) begin
      burst = $urandom_range(4, 14);
    end
    stop_audio(duration);
    wait (!audio_stopped);
  endtask

  task automatic tuner_reset_pulse(input realtime width);
    wait_off_edge();
    tuner_rst_n = 1'b0;
    tuner_blocked = 1'b1;
    abandon_word();
    block_for_stall();
    ready_edge = tuner_edges + TUNER_ASSERT_EDGE;
    log_event($sformatf("tuner_rst_n width %0.3f", width));
    #(width);
    tuner_rst_n = 1'b1;
    tuner_blocked = 1'b0;
    if (ready_edge < tuner_edges + TUNER_RESET_EDGE) begin
      ready_edge = tuner_edges + TUNER_RESET_EDGE;
    end
  endtask

  // Posts from the first cycle after a reset, so that both the dropped
  // posts and the first accepted one are checked.
  task automatic start_flood();
    flood_tail = 0;
    flood = 1'b1;
  endtask

  int close_latency_max = 0;
  int reopen_latency_max = 0;

  task automatic audio_reset_pulse(input realtime width);
    int unsigned start_cycle;
    int stops_before;
    #($urandom_range(1000) / 1000.0 * AUDIO_PERIOD);
    audio_rst_n = 1'b0;
    log_event($sformatf("audio_rst_n width %0.3f", width));
    start_cycle = core_cycles;
    fork
      begin
        wait (!blend_open);
        if (core_cycles - start_cycle > close_latency_max) begin
          close_latency_max = core_cycles - start_cycle;
        end
      end
    join_none
    #(width);
    audio_rst_n = 1'b1;
    start_flood();
    start_cycle = core_cycles;
    stops_before = audio_stopped ? -1 : audio_stops;
    fork
      begin
        wait (!blend_open);
        wait (blend_open);
        if (!audio_stopped && audio_stops == stops_before && core_cycles - start_cycle > reopen_latency_max) begin
          reopen_latency_max = core_cycles - start_cycle;
        end
      end
    join_none
  endtask

  // Core reset alone, once every completed sample has reached the mixer.
  task automatic core_reset_pulse(input realtime width);
    wait (in_word && bits_captured >= 4 && bits_captured <= 9 && expected_samples.size() == 0 && !fe_valid);
    #($urandom_range(1000) / 1000.0 * 50.0);
    core_rst_n = 1'b0;
    tuner_blocked = 1'b1;
    abandon_word();
    twiddle_ready = 1'b0;
    log_event("core_reset");
    #(width);
    core_rst_n = 1'b1;
    start_flood();
    tuner_blocked = 1'b0;
    ready_edge = tuner_edges + CORE_RESET_EDGE;
    core_wait($urandom_range(100, 400));
    set_twiddle(1'b1);
  endtask

  // FIGURES
  // Measures the tuner edge at which a sync bit is captured again.
  int figure_edge;

  task automatic probe_edge(input int unsigned event_edges, output int edge_index);
    probe = 1'b1;
    wait (rx_word_active === 1'b1);
    edge_index = tuner_edges - event_edges;
    probe = 1'b0;
  endtask

  task automatic measure_figures();
    int restart_min = 1000;
    int restart_max = 0;
    int release_min = 1000;
    int release_max = 0;
    int short_min = 1000;
    int short_max = 0;
    int core_min = 1000;
    int core_max = 0;
    int hold_min = 1000;
    int hold_max = 0;
    int unsigned event_edges;
    realtime last_edge;
    traffic = 1'b0;
    wait (!in_word);
    repeat (60) begin
      core_wait($urandom_range(30, 60));
      stop_tuner(720.0 + $urandom_range(1000));
      event_edges = tuner_edges;
      last_edge = $realtime - TUNER_PERIOD;
      wait (tuner_hold === 1'b1);
      figure_edge = int'(($realtime - last_edge) / CORE_PERIOD);
      hold_min = (figure_edge < hold_min) ? figure_edge : hold_min;
      hold_max = (figure_edge > hold_max) ? figure_edge : hold_max;
      wait (!tuner_stopped);
      probe_edge(event_edges, figure_edge);
      restart_min = (figure_edge < restart_min) ? figure_edge : restart_min;
      restart_max = (figure_edge > restart_max) ? figure_edge : restart_max;

      core_wait($urandom_range(30, 60));
      wait_off_edge();
      tuner_rst_n = 1'b0;
      #(200.0 + $urandom_range(300));
      tuner_rst_n = 1'b1;
      event_edges = tuner_edges;
      probe_edge(event_edges, figure_edge);
      release_min = (figure_edge < release_min) ? figure_edge : release_min;
      release_max = (figure_edge > release_max) ? figure_edge : release_max;

      core_wait($urandom_range(30, 60));
      wait_off_edge();
      event_edges = tuner_edges;
      tuner_rst_n = 1'b0;
      #(1.0 + $urandom_range(30));
      tuner_rst_n = 1'b1;
      probe_edge(event_edges, figure_edge);
      short_min = (figure_edge < short_min) ? figure_edge : short_min;
      short_max = (figure_edge > short_max) ? figure_edge : short_max;

      core_wait($urandom_range(30, 60));
      #($urandom_range(1000) / 100.0);
      core_rst_n = 1'b0;
      log_event("core_reset");
      #(30.0 + $urandom_range(100));
      core_rst_n = 1'b1;
      event_edges = tuner_edges;
      probe_edge(event_edges, figure_edge);
      core_min = (figure_edge < core_min) ? figure_edge : core_min;
      core_max = (figure_edge > core_max) ? figure_edge : core_max;
    end
    $display("FIGURE hold_cycles_min %0d", hold_min);
    $display("FIGURE hold_cycles_max %0d", hold_max);
    $display("FIGURE restart_edge_min %0d", restart_min);
    $display("FIGURE restart_edge_max %0d", restart_max);
    $display("FIGURE tuner_release_edge_min %0d", release_min);
    $display("FIGURE tuner_release_edge_max %0d", release_max);
    $display("FIGURE tuner_short_pulse_assert_edge_min %0d", short_min);
    $display("FIGURE tuner_short_pulse_assert_edge_max %0d", short_max);
    $display("FIGURE core_release_edge_min %0d", core_min);
    $display("FIGURE core_release_edge_max %0d", core_max);
    if (restart_max > RESTART_EDGE || release_max > TUNER_RESET_EDGE || short_max > TUNER_ASSERT_EDGE || core_max > CORE_RESET_EDGE) begin
      fail("a restart took longer than the specification's figure");
    end
  endtask

  // FINAL CHECKS
  task automatic finish_run();
    long_stalls = 1'b0;
    wait (stall_cycles == 0 && !stall_blocking);
    traffic = 1'b0;
    posting = 1'b0;
    wait (!in_word);
    core_wait(100);
    if (expected_samples.size() != 0) begin
      fail($sformatf("%0d samples never delivered", expected_samples.size()));
    end
    $display("FINAL fe accepted=%0d partial=%0d dropped=%0d crc=%08x", accepted_count, partial_count, dropped_count, tuner_crc);
    $display("FINAL blend overwrites=%0d drops=%0d", overwrite_count, drop_count);
    $display("FIGURE core_cycles %0d", core_cycles);
    $display("FIGURE words_completed %0d", words_completed);
    $display("FIGURE samples_delivered %0d", samples_seen);
    $display("FIGURE blend_posted %0d", words_posted);
    $display("FIGURE blend_delivered %0d", words_delivered);
    $display("FIGURE events_in_long_stalls %0d", stall_events);
    $display("FIGURE blend_close_cycles_max %0d", close_latency_max);
    $display("FIGURE blend_reopen_cycles_max %0d", reopen_latency_max);
    if (close_latency_max > 4) begin
      fail("blend FIFO took more than four cycles to close");
    end
    if (partial_count != 16'(partial_expected)) begin
      fail($sformatf("partial words %0d, expected %0d", partial_count, partial_expected));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    #(3_000_000.0);
    fail("watchdog");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // SCENARIOS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "stops";
    end
    $display("TEST %s", test_name);
    start_all();
    case (test_name)
      "figures": begin
        measure_figures();
      end
      "stops": begin
        long_stalls = 1'b1;
        fork
          repeat (40) tuner_stop_once(2000.0);
          repeat (40) audio_stop_once(4000.0);
        join
      end
      "tuner_reset": begin
        long_stalls = 1'b1;
        repeat (12) begin
          core_wait($urandom_range(150, 400));
          tuner_reset_pulse(1.0 + $urandom_range(20));
          core_wait($urandom_range(150, 400));
          tuner_reset_pulse(30.0 + $urandom_range(400));
          core_wait($urandom_range(150, 400));
          repeat ($urandom_range(15)) @(posedge tuner_clk);
          stop_tuner(1500.0 + $urandom_range(1500));
          #(200.0 + $urandom_range(500));
          tuner_rst_n = 1'b0;
          #(1.0 + $urandom_range(100));
          tuner_rst_n = 1'b1;
          wait (!tuner_stopped);
        end
      end
      "audio_reset": begin
        repeat (10) begin
          core_wait($urandom_range(200, 500));
          burst = $urandom_range(10, 14);
          stop_audio(3000.0 + $urandom_range(2000));
          #(1000.0 + $urandom_range(1000));
          audio_reset_pulse(1.0 + $urandom_range(300));
          wait (!audio_stopped);
          core_wait($urandom_range(100, 300));
          audio_reset_pulse(1.0 + $urandom_range(30));
          core_wait($urandom_range(100, 300));
          burst = $urandom_range(3, 6);
          core_wait($urandom_range(1, 4));
          audio_reset_pulse(200.0 + $urandom_range(1000));
        end
      end
      "core_reset": begin
        repeat (8) begin
          core_wait($urandom_range(200, 500));
          core_reset_pulse(20.0 + $urandom_range(200));
          core_wait($urandom_range(300, 600));
          burst = $urandom_range(10, 14);
          fork
            stop_audio(2000.0 + $urandom_range(2000));
            begin
              core_wait(40);
              core_reset_pulse(20.0 + $urandom_range(200));
            end
          join
          wait (!audio_stopped);
        end
      end
      "source": begin
        injecting = 1'b1;
        repeat (6) begin
          core_wait($urandom_range(300, 800));
          set_source(1'b1);
          core_wait($urandom_range(300, 800));
          set_twiddle(1'b0);
          core_wait($urandom_range(50, 200));
          set_twiddle(1'b1);
          tuner_stop_once(1000.0);
          core_wait($urandom_range(300, 800));
          set_source(1'b0);
          core_wait($urandom_range(100, 300));
          set_twiddle(1'b0);
          core_wait($urandom_range(100, 300));
          set_twiddle(1'b1);
        end
        injecting = 1'b0;
      end
      default: begin
        fail({"unknown test ", test_name});
      end
    endcase
    finish_run();
  end

endmodule
