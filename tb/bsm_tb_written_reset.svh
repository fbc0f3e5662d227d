  // RUN: CORE RESET FROM A WRITTEN STATE
  // Each register that a core reset must clear is first moved away from its reset value, so that a
  // register left out of the reset shows in the values read after it. The run then enters scan
  // mode, where the reset pins reach the registers without a synchronizer, and cuts a symbol's
  // result with a reset shorter than one scan_clk cycle.
  localparam int WRITTEN_CONTROL = 32'h1;          // injected samples, reports and events off
  localparam int WRITTEN_BLEND_FORCE = 32'h3;      // forced, value 1

  // A symbol's QUALITY header shows 4 core cycles after the edge that marks the symbol done: the
  // report, the packetizer's holding register, the issue and the output register. A reset pulse in
  // the cycle after that edge must drop the result.
  localparam int SYMBOL_DONE_TO_HEADER = 4;

  logic [31:0] written_samples [$];

  task automatic written_inject(input bit fresh);
    int length;
    if (fresh) begin
      written_samples.delete();
      for (int k = 0; k < SYMBOL_SAMPLES; k++)
        written_samples.push_back(random_next(RANDOM_TEST));
    end
    inject_take_cycle[0] = -1;
    for (int sent = 0; sent < SYMBOL_SAMPLES; sent += length) begin
      length = SYMBOL_SAMPLES - sent > 255 ? 255 : SYMBOL_SAMPLES - sent;
      host_push(header(PACKET_INJECT, length, 0), 1'b0, -1);
      for (int k = 0; k < length; k++)
        host_push(written_samples[sent + k], k == length - 1, sent + k == SYMBOL_SAMPLES - 1 ? 0 : -1);
    end
    host_wait_idle(SYMBOL_SAMPLES * 12 + 4000);
  endtask

  task automatic written_scan_release();
    @(posedge core_clk);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b1;
    tuner_rst_n = 1'b1;
    audio_rst_n = 1'b1;
    check_core_release(1, 2);
    host_flush_after_current();
    host_zero_run(ZERO_RUN);
    wait_ready(400);
  endtask

  task automatic test_reset_written_state();
    logic [31:0] thresholds;
    longint symbol_span;
    longint target;
    int waited;

    // Functional mode: every writable register away from its reset value
    thresholds = random_next(RANDOM_TEST) | 32'h0000_0001;
    write_config(WRITTEN_CONTROL, random_next(RANDOM_TEST) | 32'h8000_0000, thresholds, WRITTEN_BLEND_FORCE);
    check_config("before the core reset from a written state");
    wait_blend_quiet();
    pulse_core_reset(4);
    host_flush_after_current();
    host_zero_run(ZERO_RUN);
    wait_ready(400);
    check_reset_values("core reset from a written state", 1'b1);
    note("core reset from CONTROL 1, BLEND_FORCE 3 and written NCO_OFFSET and THRESHOLDS: reset values read back");

    // Scan mode, entered with the resets asserted and the core clock running. A core reset alone
    // would clear the blend FIFO's write end under a running reader there, so every reset below
    // takes the three pins together.
    tuner_enable = 1'b0;
    @(posedge core_clk);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b0;
    tuner_rst_n = 1'b0;
    audio_rst_n = 1'b0;
    wait_cycles(2);
    tuner_run = 1'b0;
    audio_run = 1'b0;
    @(negedge core_clk);
    core_period = 40.0;
    scan_mode = 1'b1;
    wait_cycles(4);
    written_scan_release();

    // One symbol from a restart, timed from its last sample to its QUALITY header
    host_gap_percent = 0;
    host_ready_percent = 100;
    write_reg(REG_CONTROL, 32'h3);
    clear_results();
    written_inject(1'b1);
    waited = 0;
    while (rx_quality.size() == 0 && waited < 30000) begin
      @(posedge core_clk);
      waited++;
    end
    check(rx_quality.size() == 1, $sformatf("scan mode: %0d QUALITY reports for one injected symbol, expected 1", rx_quality.size()));
    symbol_span = rx_quality.size() > 0 ? rx_quality_cycle[0] - inject_take_cycle[0] : 0;
    @(posedge core_clk);
    #(DRIVE_DELAY + 1.0);
    core_rst_n = 1'b0;
    tuner_rst_n = 1'b0;
    audio_rst_n = 1'b0;
    wait_cycles(2);
    written_scan_release();

    // The same symbol, cut by a reset pulse shorter than a cycle just after it is done
    write_reg(REG_CONTROL, 32'h3);
    clear_results();
    written_inject(1'b0);
    target = inject_take_cycle[0] + symbol_span - SYMBOL_DONE_TO_HEADER;
    do begin
      @(posedge core_clk);
      #(DRIVE_DELAY + 1.0);
    end while (longint'(cycle) < target);
    check(blend_received.size() == 0 && rx_quality.size() == 0, "scan mode: the symbol's result came before the reset pulse");
    core_rst_n = 1'b0;
    tuner_rst_n = 1'b0;
    audio_rst_n = 1'b0;
    #(core_period / 4.0);
    core_rst_n = 1'b1;
    tuner_rst_n = 1'b1;
    audio_rst_n = 1'b1;
    host_flush_after_current();
    host_zero_run(ZERO_RUN);
    wait_ready(400);
    wait_cycles(40);
    read_regs(REG_BLEND_OVERWRITES, 3);
    check_value(read_result[1], 32'd0, "scan mode: BLEND_DROPPED after a reset pulse as a symbol is done");
    check_value(read_result[2], 32'd0, "scan mode: RESULTS_DROPPED after a reset pulse as a symbol is done");
    check(blend_received.size() == 0 && rx_quality.size() == 0,
          $sformatf("scan mode: %0d blend words and %0d QUALITY reports after a reset pulse as the symbol was done",
                    blend_received.size(), rx_quality.size()));
    note($sformatf("scan mode: reset pulse %0d cycles after the last sample, where the QUALITY header came after %0d",
                   target - inject_take_cycle[0], symbol_span));
  endtask
