`timescale 1ns/1ps

module tb_mixer;

  localparam real PERIOD = 11.997;
  localparam int  MAX_SAMPLES = 40000;
  localparam int  MAX_SEGMENTS = 8;
  localparam int  SLOTS = 16;
  localparam int  WATCHDOG = 1500000;

  // DUT
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fe_valid = 1'b0;
  logic        fe_ready;
  logic [31:0] fe_data = '0;
  logic        mix_valid;
  logic [31:0] mix_data;
  logic        mix_first;
  logic        mix_last;
  logic [31:0] nco_offset = '0;
  logic        acq_restart = 1'b0;
  logic        corr_valid = 1'b0;
  logic [31:0] corr_freq = '0;
  logic [1:0]  corr_slip = '0;
  logic        fft_started = 1'b0;
  logic        twiddle_ready;
  logic        fill_en;
  logic [7:0]  fill_addr;
  logic [31:0] fill_data;

  always #(PERIOD / 2.0) core_clk = ~core_clk;

  bsm_mixer dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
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
    .fill_en       (fill_en),
    .fill_addr     (fill_addr),
    .fill_data     (fill_data)
  );

  // VECTORS
  logic [31:0] samples [MAX_SAMPLES];
  logic [31:0] events [MAX_SAMPLES];
  logic [33:0] expected [MAX_SAMPLES];
  logic [63:0] corrections [MAX_SEGMENTS * SLOTS];
  logic [31:0] offsets [MAX_SEGMENTS];
  logic [31:0] twiddle [256];
  int          sample_count;
  int          segment_count;

  // SHARED STATE
  int cycle = 0;
  int errors = 0;
  int segment = -1;
  int presented = 0;          // sample the driver offers
  int taken = 0;              // samples the mixer has accepted
  int restart_target = 0;     // first sample of the segment being started
  int accept_cycle [MAX_SAMPLES];

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > WATCHDOG) begin
      $error("watchdog: %0d of %0d samples offered", presented, sample_count);
      $finish;
    end
  end

  // FILL CHECK
  int fill_next = 0;
  int release_cycle = 0;
  int fill_cycles = 0;
  int fills_seen = 0;
  logic ready_before = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_next <= 0;
      release_cycle <= cycle + 1;
      ready_before <= 1'b0;
      if (twiddle_ready || fill_en || mix_valid) begin
        errors++;
        $error("outputs active in reset");
      end
    end else begin
      ready_before <= twiddle_ready;
      if (fill_en) begin
        if (twiddle_ready || (fill_addr != 8'(fill_next)) || (fill_data != twiddle[fill_next])) begin
          errors++;
          $error("fill %0d: address %0d data %08h, expected %08h", fill_next, fill_addr, fill_data, twiddle[fill_next]);
        end
        fill_next <= fill_next + 1;
      end
      if (!twiddle_ready && (fe_ready || mix_valid)) begin
        errors++;
        $error("sample path active during the twiddle fill");
      end
      if (twiddle_ready && !ready_before) begin
        fills_seen++;
        fill_cycles = cycle - release_cycle;
        if (fill_next != 256) begin
          errors++;
          $error("twiddle_ready after %0d entries", fill_next);
        end
      end
    end
  end

  // FFT AND TRACKER
  // A window's FFT starts a few cycles after its last sample leaves the mixer,
  // and its correction follows by the delay that the vectors give the symbol.
  int symbols_out = 0;
  int fft_time [SLOTS];
  int corr_time [SLOTS];
  int next_fft = 0;
  int next_corr = 0;
  int corrections_sent = 0;
  int fft_segment = 0;
  logic [63:0] slot;

  always @(posedge core_clk) begin
    fft_started <= 1'b0;
    corr_valid <= 1'b0;
    if (!core_rst_n || acq_restart) begin
      symbols_out <= 0;
      next_fft <= 0;
      next_corr <= 0;
      corrections_sent <= 0;
      fft_segment <= segment;
    end else begin
      if (mix_valid && mix_last && (symbols_out < SLOTS)) begin
        slot = corrections[fft_segment * SLOTS + symbols_out];
        fft_time[symbols_out] = cycle + int'(slot[47:36]);
        corr_time[symbols_out] = fft_time[symbols_out] + int'(slot[63:48]);
        if ((symbols_out > 0) && (corr_time[symbols_out] <= corr_time[symbols_out - 1])) begin
          corr_time[symbols_out] = corr_time[symbols_out - 1] + 1;
        end
        symbols_out <= symbols_out + 1;
      end
      if ((next_fft < symbols_out) && (fft_time[next_fft] <= cycle)) begin
        fft_started <= 1'b1;
        next_fft <= next_fft + 1;
      end
      if ((next_corr < next_fft) && (corr_time[next_corr] <= cycle)) begin
        slot = corrections[fft_segment * SLOTS + next_corr];
        corr_valid <= 1'b1;
        corr_freq <= slot[31:0];
        corr_slip <= slot[33:32];
        next_corr <= next_corr + 1;
        corrections_sent <= corrections_sent + 1;
      end
    end
  end

  // INPUT CHECK
  // Index 0 of symbol m (m >= 2) may only be taken once the correction of
  // symbol m - 2 has reached the mixer.
  int symbols_in = 0;
  int wait_run = 0;
  int longest_wait = 0;
  int stall_cycles = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n || acq_restart) begin
      symbols_in = 0;
    end
    if (core_rst_n && fe_valid && fe_ready) begin
      accept_cycle[taken] <= cycle;
      if (expected[taken][33]) begin
        if ((symbols_in >= 2) && (corrections_sent < symbols_in - 1)) begin
          errors++;
          $error("sample %0d: symbol %0d began before correction %0d arrived", taken, symbols_in, symbols_in - 2);
        end
        symbols_in++;
      end
      taken++;
    end
    if (core_rst_n && twiddle_ready && fe_valid && !fe_ready && expected[taken][33]) begin
      wait_run <= wait_run + 1;
      if (wait_run >= 8) begin
        stall_cycles++;
      end
      if (wait_run + 1 > longest_wait) begin
        longest_wait <= wait_run + 1;
      end
    end else begin
      wait_run <= 0;
    end
  end

  // OUTPUT CHECK
  int expect_next = 0;
  int outputs = 0;
  int last_output = -100;
  int closest = 1000;
  int latency_min = 1000;
  int latency_max = 0;
  int flushed = 0;

  always @(posedge core_clk) begin
    if (mix_valid) begin
      if ({mix_first, mix_last, mix_data} != expected[expect_next]) begin
        errors++;
        $error("sample %0d: first %0b last %0b data %08h, expected first %0b last %0b data %08h",
               expect_next, mix_first, mix_last, mix_data,
               expected[expect_next][33], expected[expect_next][32], expected[expect_next][31:0]);
      end
      if (cycle - last_output < closest) begin
        closest = cycle - last_output;
      end
      if (cycle - accept_cycle[expect_next] < latency_min) begin
        latency_min = cycle - accept_cycle[expect_next];
      end
      if (cycle - accept_cycle[expect_next] > latency_max) begin
        latency_max = cycle - accept_cycle[expect_next];
      end
      if ((events[expect_next][7:0] != 8'd0) && (cycle - accept_cycle[expect_next] != 10)) begin
        errors++;
        $error("sample %0d: first of its segment after %0d cycles", expect_next, cycle - accept_cycle[expect_next]);
      end
      last_output = cycle;
      outputs++;
      expect_next++;
    end
    if (!core_rst_n || acq_restart) begin
      flushed += restart_target - expect_next;
      expect_next = restart_target;
    end
  end

  // DRIVER
  // Inputs change at the falling edge, so that both simulators see them
  // settled at the rising edge whatever order they run processes in.
  task automatic offer(input int number);
    presented = number;
    fe_valid = 1'b1;
    fe_data = samples[number];
    acq_restart = (events[number][7:0] == 8'd2);
    #1;
    while (!fe_ready) begin
      @(negedge core_clk);
      acq_restart = 1'b0;
      #1;
    end
    @(negedge core_clk);
    fe_valid = 1'b0;
    acq_restart = 1'b0;
  endtask

  task automatic begin_segment(input int number);
    logic [7:0] start;
    start = events[number][7:0];
    segment = segment + 1;
    restart_target = number;
    nco_offset = offsets[segment];
    if (start == 8'd1) begin
      core_rst_n = 1'b0;
      repeat (3) @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (100) @(negedge core_clk);
      acq_restart = 1'b1;
      @(negedge core_clk);
      acq_restart = 1'b0;
      while (!twiddle_ready) begin
        @(negedge core_clk);
      end
    end else begin
      // Time the restart from an output while the input is busy: two cycles
      // later the rotator runs with an empty holding register, six cycles
      // later it is in its last step and seven cycles later it hands over.
      while (!mix_valid) begin
        @(negedge core_clk);
      end
      repeat ((start == 8'd2) ? 2 : (start == 8'd3) ? 7 : 6) @(negedge core_clk);
      if (start != 8'd2) begin
        acq_restart = 1'b1;
        @(negedge core_clk);
        acq_restart = 1'b0;
      end
    end
  endtask

  string folder;
  int    pause;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/mixer/unit/vectors";
    end
    if (!$value$plusargs("samples=%d", sample_count) || !$value$plusargs("segments=%d", segment_count)) begin
      $fatal(1, "give +samples=N and +segments=N");
    end
    $readmemh({folder, "/samples.hex"}, samples, 0, sample_count - 1);
    $readmemh({folder, "/events.hex"}, events, 0, sample_count - 1);
    $readmemh({folder, "/expected.hex"}, expected, 0, sample_count - 1);
    $readmemh({folder, "/corrections.hex"}, corrections, 0, segment_count * SLOTS - 1);
    $readmemh({folder, "/offsets.hex"}, offsets, 0, segment_count - 1);
    $readmemh({folder, "/twiddle.hex"}, twiddle);

    @(negedge core_clk);
    for (int number = 0; number < sample_count; number++) begin
      if (events[number][7:0] != 8'd0) begin
        begin_segment(number);
      end
      pause = int'(events[number][31:8]) + $urandom_range(0, 3);
      repeat (pause) @(negedge core_clk);
      offer(number);
    end
    repeat (40) @(negedge core_clk);

    if (expect_next != sample_count) begin
      errors++;
      $error("%0d of %0d samples checked", expect_next, sample_count);
    end
    if (fills_seen != 2) begin
      errors++;
      $error("%0d twiddle fills seen, expected 2", fills_seen);
    end
    if ((closest < 8) || (latency_min != 10) || (latency_max > 16) || (stall_cycles == 0)) begin
      errors++;
      $error("closest outputs %0d cycles, latency %0d to %0d, stall %0d cycles", closest, latency_min, latency_max, stall_cycles);
    end
    $display("FIGURE mixer_outputs %0d", outputs);
    $display("FIGURE mixer_flushed %0d", flushed);
    $display("FIGURE mixer_closest_outputs %0d", closest);
    $display("FIGURE mixer_latency_min %0d", latency_min);
    $display("FIGURE mixer_latency_max %0d", latency_max);
    $display("FIGURE mixer_fill_cycles %0d", fill_cycles);
    $display("FIGURE mixer_stall_cycles %0d", stall_cycles);
    $display("FIGURE mixer_longest_wait %0d", longest_wait);
    $display("FIGURE mixer_cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
