--- a/tb/bsm_tb.sv
+++ b/tb/bsm_tb.sv
@@ -36,14 +36,18 @@
   localparam logic [15:0] REG_RESULTS_DROPPED = 16'h0016;
   localparam logic [15:0] REG_BAD_PACKETS = 16'h0017;
 
-  localparam logic [31:0] ID_VALUE = 32'h4253_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4253_4D02;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0006;
+  localparam logic [31:0] CONTROL_RESTART = 32'h0000_0100;
+  localparam logic [31:0] CONTROL_CLEAR_LOCK_LOST = 32'h0000_0200;
   localparam logic [31:0] THRESHOLDS_RESET = 32'h0100_0000;  // high above every 8-bit code: no flag until written
 
   localparam int STATUS_READY = 0;
   localparam int STATUS_TUNER_CLOCK = 1;
   localparam int STATUS_LOCKED = 2;
   localparam int STATUS_AUDIO_READY = 4;
+  localparam int STATUS_LOCK_LOST = 5;
+  localparam logic [31:0] STATUS_ACQUISITION = 32'h2C;   // locked, block_sync and lock_lost
 
   // PACKET TYPES
   localparam int PACKET_WRITE = 1;
@@ -1103,6 +1107,7 @@
   // A CONTROL write of the value it already holds can go between two INJECT packets. It must not
   // restart acquisition.
   int inject_control_write_at = -1;
+  int inject_clear_write_at = -1;              // the same with clear_lock_lost set
   int inject_thresholds_write_at = -1;         // the case's THRESHOLDS go in here, before sample thresholds_written_sample
   int thresholds_written_sample = -1;
 
@@ -1122,6 +1127,10 @@
         write_reg(REG_CONTROL, config_expected[0]);
         inject_control_write_at = -1;
       end
+      if (inject_clear_write_at >= 0 && sent >= inject_clear_write_at) begin
+        write_reg(REG_CONTROL, config_expected[0] | CONTROL_CLEAR_LOCK_LOST);
+        inject_clear_write_at = -1;
+      end
       if (inject_thresholds_write_at >= 0 && sent >= inject_thresholds_write_at) begin
         write_reg(REG_THRESHOLDS, case_meta[META_THRESHOLDS]);
         config_expected[2] = case_meta[META_THRESHOLDS];
@@ -1304,12 +1313,14 @@
   // RUN: WORKLOAD
   localparam int HELD_REPORT = 32;             // report of the symbol that ends block 0
   localparam int FLAG_RISE_SYMBOL = 28;        // the model's flag rises here, at a code equal to high
+  localparam int CLEAR_WRITE_SYMBOL = 40;      // in block sync, within block 1
 
   task automatic test_workload();
     longint span;
     longint worst;
     logic [31:0] status;
     int held_words;
+    int events;
     load_case("workload");
     tuner_enable = 1'b1;
     host_gap_percent = 0;
@@ -1320,6 +1331,10 @@
     clear_results();
     inject_control_write_at = 20 * SYMBOL_SAMPLES + 1000;
 
+    // clear_lock_lost in block sync must keep lock and block sync, so the model's results hold for
+    // the rest of the case.
+    inject_clear_write_at = CLEAR_WRITE_SYMBOL * SYMBOL_SAMPLES + 1000;
+
     // THRESHOLDS keeps its reset value through the locked symbols 4 to 27, whose flag must stay 0,
     // and is written at the first packet boundary 400 samples after the window of symbol 28 (601
     // samples), between the quality words of symbols 27 and 28. The model's flag is 0 up to symbol
@@ -1375,9 +1390,21 @@
     read_reg(REG_STATUS, status);
     check_value(status & 32'hC, case_meta[META_STATUS] & 32'hC, "STATUS locked and block_sync");
     check_value(status & 32'hC, 32'h0, "STATUS locked and block_sync after the noise");
+    check(status[STATUS_LOCK_LOST], "STATUS.lock_lost not set after the noise ended the lock");
     expect_reg(REG_RESULTS_DROPPED, 32'd0, "RESULTS_DROPPED");
     expect_reg(REG_BAD_PACKETS, 32'd0, "BAD_PACKETS");
 
+    // No symbol follows the noise, so the loss is still the tracker's last update. A restart there
+    // clears lock_lost all the same, and with nothing locked it sends no event.
+    events = rx_event.size();
+    write_regs(REG_CONTROL, '{config_expected[0] | CONTROL_RESTART});
+    host_wait_idle(100);
+    wait_cycles(40);
+    read_regs(REG_STATUS, 2);
+    check_value(read_result[0] & STATUS_ACQUISITION, 32'h0, "STATUS locked, block_sync and lock_lost after a restart at the last loss");
+    check_value(read_result[1], config_expected[0], "CONTROL after the restart at the last loss");
+    check(rx_event.size() == events, "a restart with nothing locked gave an event");
+
     worst = 0;
     for (int r = 0; r < rx_quality_cycle.size() && r < int'(case_meta[META_REPORTS]); r++) begin
       span = rx_quality_cycle[r] - inject_take_cycle[case_reports[r]];
@@ -1390,6 +1417,198 @@
     $display("FIGURE cycles %0d", cycle);
   endtask
 
+  // LOCK LOST
+  // A symbol sent again right behind itself is good, since it correlates fully with its copy, and a
+  // silent symbol is never good (M = 0). So four copies of the last symbol relock, and eight silent
+  // symbols lose a lock. A loss stays the tracker's last update until the next symbol is done.
+  localparam int RELOCK_SYMBOLS = 4;
+  localparam int LOSS_SYMBOLS = 8;
+  localparam int SLIP_MARGIN = 64;                   // samples after the last symbol, for a window made longer by slips
+  localparam int EVENT_LIMIT = 30000;                // core cycles from the last sample to its event
+
+  function automatic logic [31:0] event_word(input int code, input int symbol);
+    return {4'(code), 28'(symbol)};
+  endfunction
+
+  // STATUS with ready, tuner_clock and audio_ready set
+  function automatic logic [31:0] running_status(input bit locked, input bit lock_lost);
+    return 32'h13 | (32'(locked) << STATUS_LOCKED) | (32'(lock_lost) << STATUS_LOCK_LOST);
+  endfunction
+
+  // Sends symbol `symbol` of the loaded case `count` times, or silent symbols, and `extra` samples
+  // more of the same
+  task automatic inject_symbols(input int symbol, input int count, input bit silent, input int extra = 0);
+    int total;
+    int length;
+    total = count * SYMBOL_SAMPLES + extra;
+    for (int sent = 0; sent < total; sent += length) begin
+      length = total - sent > 255 ? 255 : total - sent;
+      host_push(header(PACKET_INJECT, length, 0), 1'b0, -1);
+      for (int k = 0; k < length; k++)
+        host_push(silent ? 32'd0 : case_samples[symbol * SYMBOL_SAMPLES + (sent + k) % SYMBOL_SAMPLES], k == length - 1, -1);
+    end
+  endtask
+
+  task automatic expect_events(input logic [31:0] expected [$], input int limit, input string what);
+    int waited;
+    waited = 0;
+    while (rx_event.size() < expected.size() && waited < limit) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    compare_list(rx_event, expected, what);
+  endtask
+
+  task automatic read_status_control(input string what);
+    read_regs(REG_STATUS, 2);
+    check_value(read_result[1], config_expected[0], {what, ": CONTROL (clear_lock_lost and restart read 0)"});
+  endtask
+
+  // The reset is asserted while a READ_DATA packet is held on the output and two blend words are on
+  // their way. A READ of STATUS waits on the input port as the pin is released just after a
+  // core_clk edge, so it is taken at the next edge.
+  task automatic reset_domain_alone(input bit audio, output logic [31:0] status);
+    int waited;
+    longint taken;
+    host_push(header(PACKET_READ, 24, REG_ID), 1'b1, -1);
+    waited = 0;
+    while (rx_state != RX_PAYLOAD && waited < 200) begin
+      @(posedge core_clk);
+      waited++;
+    end
+    rx_force_ready_low = 1'b1;
+    post_blend_value(1'b1);
+    post_blend_value(1'b0);
+    host_wait_idle(200);
+    @(posedge core_clk);
+    #(DRIVE_DELAY + 1.0);
+    check(rx_state == RX_PAYLOAD, "no READ_DATA on the output as the reset asserts");
+    if (audio)
+      audio_rst_n = 1'b0;
+    else
+      tuner_rst_n = 1'b0;
+    wait_cycles(random_range(RANDOM_TEST, 3, 12));
+    #(DRIVE_DELAY / 2.0);
+    host_push(header(PACKET_READ, 1, REG_STATUS), 1'b1, -1);
+    #(DRIVE_DELAY);
+    if (audio)
+      audio_rst_n = 1'b1;
+    else
+      tuner_rst_n = 1'b1;
+    taken = host_words_taken;
+    @(posedge core_clk);
+    #(DRIVE_DELAY + 0.5);
+    check(host_words_taken == taken + 1, $sformatf("the STATUS READ was not taken at the first core_clk edge after the %s reset",
+                                                    audio ? "audio" : "tuner"));
+    rx_force_ready_low = 1'b0;
+    take_read_data(REG_ID, 24);
+    check_value(read_result[0], ID_VALUE, "ID read as the reset asserted");
+    take_read_data(REG_STATUS, 1);
+    status = read_result[0];
+  endtask
+
+  // Station B ends with the loss of lock of its last symbol, 12, a noise symbol. Four copies of it
+  // relock at symbol 16. After a clear, seven silent symbols and a copy lose the lock at 24, and four
+  // more copies relock at 28. Only INJECT packets go in from that loss to the poll after the relock,
+  // because a register access would also clock a lock_lost flop on the register file's gated clock.
+  task automatic retune_lock_lost();
+    logic [31:0] expected [$];
+    logic [31:0] status;
+    int last;
+    int symbol;
+    int gap_percent;
+    gap_percent = host_gap_percent;
+    host_gap_percent = 0;
+    symbol = int'(case_meta[META_SYMBOLS]);
+    last = symbol - 1;
+
+    // Clears while the loss is the last update
+    read_status_control("after the loss of station B");
+    check_value(read_result[0], running_status(1'b0, 1'b1), "STATUS after the loss of station B");
+    write_regs(REG_CONTROL, '{config_expected[0] | CONTROL_CLEAR_LOCK_LOST});
+    read_status_control("after a clear at the loss");
+    check_value(read_result[0], running_status(1'b0, 1'b1), "STATUS after a clear while the loss is the last update");
+
+    // Relock
+    clear_results();
+    inject_symbols(last, RELOCK_SYMBOLS, 1'b0);
+    host_wait_idle(RELOCK_SYMBOLS * SYMBOL_SAMPLES * 12 + 40000);
+    expected.push_back(event_word(EVENT_LOCK, symbol + RELOCK_SYMBOLS - 1));
+    expect_events(expected, EVENT_LIMIT, "relock after station B");
+    symbol += RELOCK_SYMBOLS;
+    read_reg(REG_STATUS, status);
+    check_value(status, running_status(1'b1, 1'b1), "STATUS after the relock");
+
+    // Tuner and audio resets alone leave lock_lost as it is. audio_ready is left out, since the
+    // core end of the blend FIFO opens two core cycles after the release.
+    reset_domain_alone(1'b0, status);
+    check_value(status, running_status(1'b1, 1'b1),
+                "STATUS at the first core cycle after a tuner reset alone");
+    reset_domain_alone(1'b1, status);
+    check_value(status & ~32'h10, running_status(1'b1, 1'b1) & ~32'h10, "STATUS at the first core cycle after an audio reset alone");
+    write_regs(REG_BLEND_FORCE, '{32'd0});
+    config_expected[3] = 32'd0;
+
+    // A clear while locked clears the bit and leaves the acquisition running
+    write_regs(REG_CONTROL, '{config_expected[0] | CONTROL_CLEAR_LOCK_LOST});
+    read_status_control("after a clear while locked");
+    check_value(read_result[0], running_status(1'b1, 1'b0), "STATUS after a clear while locked");
+
+    // Second loss and relock, then the first poll
+    inject_symbols(0, LOSS_SYMBOLS - 1, 1'b1);
+    inject_symbols(last, RELOCK_SYMBOLS + 1, 1'b0, SLIP_MARGIN);
+    host_wait_idle((LOSS_SYMBOLS + RELOCK_SYMBOLS) * SYMBOL_SAMPLES * 12 + 40000);
+    expected.push_back(event_word(EVENT_LOSS_OF_LOCK, symbol + LOSS_SYMBOLS - 1));
+    expected.push_back(event_word(EVENT_LOCK, symbol + LOSS_SYMBOLS + RELOCK_SYMBOLS - 1));
+    expect_events(expected, EVENT_LIMIT, "clear, second loss and relock");
+    symbol += LOSS_SYMBOLS + RELOCK_SYMBOLS;
+    read_reg(REG_STATUS, status);
+    check_value(status, running_status(1'b1, 1'b1),
+                "STATUS at the first poll after a second loss and relock");
+
+    // The restart of a tuner clock stop clears the bit
+    clear_results();
+    stop_tuner_clock();
+    expected.delete();
+    expected.push_back(event_word(EVENT_LOSS_OF_LOCK, symbol));
+    expect_events(expected, 2000, "restart at a tuner clock stop with lock_lost set");
+    read_reg(REG_STATUS, status);
+    check_value(status, running_status(1'b0, 1'b0) & ~32'h2, "STATUS at the first read after the restart of a tuner clock stop");
+    start_tuner_clock();
+    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_RESTART;
+    host_gap_percent = gap_percent;
+  endtask
+
+  // The threshold station ends locked at its symbol 7, so eight silent symbols lose the lock at
+  // symbol 15. A clear as soon as the loss event shows is overridden, and a core reset in the
+  // middle of an INJECT packet clears the bit.
+  task automatic threshold_lock_lost();
+    logic [31:0] expected [$];
+    logic [31:0] status;
+    longint taken_target;
+    clear_results();
+    inject_symbols(0, LOSS_SYMBOLS, 1'b1, SLIP_MARGIN);
+    host_wait_idle(LOSS_SYMBOLS * SYMBOL_SAMPLES * 12 + 40000);
+    expected.push_back(event_word(EVENT_LOSS_OF_LOCK, int'(case_meta[META_SYMBOLS]) + LOSS_SYMBOLS - 1));
+    expect_events(expected, EVENT_LIMIT, "loss after the threshold station");
+    write_regs(REG_CONTROL, '{config_expected[0] | CONTROL_CLEAR_LOCK_LOST});
+    read_status_control("after a clear at the loss event");
+    check_value(read_result[0], running_status(1'b0, 1'b1), "STATUS after a clear at the loss event");
+
+    host_push(header(PACKET_INJECT, 200, 0), 1'b0, -1);
+    for (int k = 0; k < 200; k++)
+      host_push(random_next(RANDOM_TEST), k == 199, -1);
+    taken_target = host_words_taken + 100;
+    while (host_words_taken < taken_target)
+      @(posedge core_clk);
+    pulse_core_reset(4);
+    host_flush_after_current();
+    host_zero_run(ZERO_RUN);
+    read_reg(REG_STATUS, status);
+    check_value(status & STATUS_ACQUISITION, 32'h0, "STATUS locked, block_sync and lock_lost at the first read after a core reset");
+    wait_ready(400);
+  endtask
+
   // RUN: RETUNE
   localparam int INJECT_BEFORE_RESTART = 3000;  // station B samples taken before tuner_clk returns
 
@@ -1450,6 +1669,7 @@
     check(has_event(EVENT_LOSS_OF_LOCK), "no loss-of-lock event at the tuner clock stop");
     read_reg(REG_STATUS, status);
     check(!status[STATUS_TUNER_CLOCK] && !status[STATUS_LOCKED], $sformatf("STATUS %08h during the tuner clock stop", status));
+    check(!status[STATUS_LOCK_LOST], "STATUS.lock_lost set by the restart that ended the lock of station A");
     note($sformatf("tuner clock stopped after lock: loss-of-lock event after %0d cycles", waited));
     check_config("after the restart at the tuner clock stop");
     wait_cycles(300);
@@ -1489,6 +1709,7 @@
     run_case("station B after the retune", 30000, 1'b1);
     check_blend_flags(SYMBOL_MAX, case_meta[META_THRESHOLDS], "station B");
     case_flags_held = 1'b0;
+    retune_lock_lost();
 
     // Host restart command, with nothing locked
     clear_results();
@@ -1501,10 +1722,12 @@
     check_value(status, 32'h7, "CONTROL after restart (restart reads 0)");
     check_config("after the host's restart");
     run_threshold_station();
+    threshold_lock_lost();
 
     // A restart leaves a written THRESHOLDS as it is too
     write_regs(REG_THRESHOLDS, '{case_meta[META_THRESHOLDS]});
     write_regs(REG_CONTROL, '{32'h0000_0107});
+    config_expected[0] = 32'h7;
     config_expected[2] = case_meta[META_THRESHOLDS];
     check_config("after a restart behind a THRESHOLDS write");
     $display("FIGURE cycles %0d", cycle);
@@ -2061,7 +2284,7 @@
 
     // Read-write registers, written and read back in one stream
     for (int round = 0; round < 4; round++) begin
-      write_config({23'd0, 1'(round == 2), 5'd0, 2'(random_range(RANDOM_TEST, 0, 3)), 1'b0},
+      write_config({22'd0, 1'(round == 1), 1'(round == 2), 5'd0, 2'(random_range(RANDOM_TEST, 0, 3)), 1'b0},
                    random_next(RANDOM_TEST), random_next(RANDOM_TEST), {30'd0, 2'(random_range(RANDOM_TEST, 0, 3))});
       check_config($sformatf("read-write round %0d", round));
     end
@@ -2070,7 +2293,7 @@
     config_expected[1] = 32'hFFFF_FFFF;
     config_expected[2] = 32'h8000_0001;
     check_config("all-ones NCO_OFFSET");
-    note("read-write registers written and read back, restart reads 0");
+    note("read-write registers written and read back, restart and clear_lock_lost read 0");
 
     // Writes to read-only and unlisted registers are ignored
     values.delete();
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -7,7 +7,7 @@
   localparam real AUDIO_PERIOD = 88.577;
   localparam int ZERO_RUN = 256;
   localparam int REPLY_LIMIT = 3000;       // core cycles
-  localparam logic [31:0] ID_VALUE = 32'h4253_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h4253_4D02;
   localparam logic [31:0] NCO_VALUE = 32'h0123_4567;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
