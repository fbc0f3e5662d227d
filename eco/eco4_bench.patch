diff --git a/tb/bsm_tb.sv b/tb/bsm_tb.sv
index 4b9a82f..8da9162 100644
--- a/tb/bsm_tb.sv
+++ b/tb/bsm_tb.sv
@@ -1964,7 +1964,56 @@ module bsm_tb;
       tuner_start_edge = asserted_edges + TUNER_FIRST_EDGE_SHORT_PULSE;
   endtask
 
+  // A 5 ns tuner_rst_n pulse cuts a word, with the clock stopped 4 to 9 core cycles before it
+  // (case A) or stopping after 0, 1 or 2 more rising edges (cases B0 to B2). The pin falls 1 ns after
+  // a core edge, so the core end never sees the pulse, and the hold that follows must not count the
+  // word.
+  task automatic tuner_pulse_at_stop(input int variant, inout logic [31:0] partial_words);
+    string what;
+    int cut_bit;
+    logic [31:0] partial;
+    cut_bit = random_range(RANDOM_TEST, 3, 13);
+    if (variant == 0)
+      what = $sformatf("5 ns tuner_rst_n pulse during a stop after bit %0d (A)", cut_bit);
+    else
+      what = $sformatf("5 ns tuner_rst_n pulse after bit %0d, stop after %0d more rising edges (B%0d)", cut_bit,
+                       variant - 1, variant - 1);
+    wait_tuner_phase(cut_bit);
+
+    // Pulse and stop
+    if (variant == 0) begin
+      // The pulse discards the word, so the serializer gives it up before the stop can count it.
+      tuner_abandon(1'b0);
+      @(negedge tuner_clk);
+      stop_tuner_clock();
+      wait_cycles(random_range(RANDOM_TEST, 4, 9));
+      #1.0;
+      tuner_reset_pulse(5.0);
+    end else begin
+      wait_cycles(random_range(RANDOM_TEST, 1, 4));
+      #1.0;
+      tuner_reset_pulse(5.0);
+      repeat (variant - 1)
+        @(posedge tuner_clk);
+      if (tuner_clk)
+        @(negedge tuner_clk);
+      stop_tuner_clock();
+    end
+    tuner_stops++;
+    wait_cycles(random_range(RANDOM_TEST, 60, 150));
+
+    // Restart, no word for 40 edges
+    start_tuner_clock();
+    tuner_start_edge = tuner_edges + 40;
+    wait_tuner_words(2);
+    read_reg(REG_PARTIAL_WORDS, partial);
+    check(partial == partial_words,
+          $sformatf("%s: PARTIAL_WORDS rose by %0d, expected 0", what, int'(partial - partial_words)));
+    partial_words = partial;
+  endtask
+
   task automatic test_reset_tuner();
+    logic [31:0] partial_words;
     tuner_enable = 1'b1;
     host_gap_percent = 10;
     host_ready_percent = 80;
@@ -2018,6 +2067,12 @@ module bsm_tb;
     note("tuner_rst_n asserted during a clock stop and released after the restart");
     wait_tuner_words(8);
 
+    read_reg(REG_PARTIAL_WORDS, partial_words);
+    check_value(partial_words, tuner_partials, "PARTIAL_WORDS before the pulses at a stop");
+    for (int variant = 0; variant < 4; variant++)
+      tuner_pulse_at_stop(variant, partial_words);
+    note("5 ns tuner_rst_n pulses around a clock stop in cases A, B0, B1 and B2");
+
     check_tuner_counters("reset_tuner");
     check_config("configuration after the tuner resets");
     expect_reg(REG_STATUS, 32'h13, "STATUS after the tuner resets");
diff --git a/tests/unit/cdc/cdc_tb.sv b/tests/unit/cdc/cdc_tb.sv
index 68051fb..6cddf53 100644
--- a/tests/unit/cdc/cdc_tb.sv
+++ b/tests/unit/cdc/cdc_tb.sv
@@ -621,18 +621,14 @@ module cdc_tb;
   // one that saw the hold high, so a partial_word pulse must be seen at age 4 and at no other.
   int   hold_age = -1;
   logic hold_last = 1'b0;
-  logic busy_last = 1'b0;
-  logic hold_found_busy = 1'b0;  // core end busy at the edge that raised the hold
 
   always @(posedge core_clk) begin
     if (tuner_hold === 1'b1 && hold_last !== 1'b1) begin
       hold_age = 0;
-      hold_found_busy = busy_last;
     end else if (hold_age >= 0) begin
       hold_age++;
     end
     hold_last = tuner_hold;
-    busy_last = sample_busy;
     if (core_reset_n === 1'b1 && partial_word !== 1'b0 && hold_age != 4) begin
       fail($sformatf("partial_word %b %0d core cycles after the hold rose, expected 4", partial_word, hold_age));
     end
@@ -992,16 +988,23 @@ module cdc_tb;
              stop_bit, quarters / 4.0, gap_phase, hold_text, gap_writes, gap_deliveries, pulses);
   endtask
 
-  // TUNER RESET BEFORE THE HOLD
-  // The clock stops in mid-word and tuner_rst_n falls between two core edges, the given number of
-  // cycles after the last tuner edge. The word is counted only if the core end was not yet busy at
-  // the edge that raised the hold. The bench reads that from sample_busy, because the latency of the
-  // pin's synchronizer is not specified to the cycle.
-  int first_counted_cycles = -1;
-
-  task automatic reset_before_hold(input int cycles);
+  // TUNER RESET AROUND THE HOLD
+  // The clock stops in mid-word and tuner_rst_n falls in half-cycle steps from 0.25 to 10.75 cycles
+  // after the first core edge 14 cycles past the last tuner edge, always a quarter cycle off a core
+  // edge. The hold rises 19 to 21 cycles after the last tuner edge, so the falls land before the
+  // hold, before the second core edge after it, and later. The bound checked is that the cut word is
+  // counted exactly when tuner_rst_n fell after the second core edge that follows the hold's rise.
+  real first_counted_offset = 100.0;
+  real last_uncounted_offset = -100.0;
+  int  falls_before_hold = 0;
+  int  falls_in_window = 0;
+  int  falls_after_window = 0;
+
+  task automatic reset_around_hold(input int step);
     int          holds_before;
     logic [15:0] partial_before;
+    realtime     fall_time;
+    real         offset;
     int          lost;
     logic [15:0] counted;
 
@@ -1011,33 +1014,176 @@ module cdc_tb;
     partial_before = partial_count;
     stop_counts_partial = 1'b0;
     stop_tuner(2000.0);
-    #(tuner_edge_time + cycles * CORE_PERIOD - $realtime);
+    #(tuner_edge_time + 14 * CORE_PERIOD - $realtime);
     @(posedge core_clk);
-    #(CORE_PERIOD / 2.0);
+    #((0.25 + 0.5 * step) * CORE_PERIOD);
+    fall_time = $realtime;
     tuner_rst_n = 1'b0;
     tuner_blocked = 1'b1;
-    log_event($sformatf("tuner_rst_n after %0d cycles", cycles));
+    log_event($sformatf("tuner_rst_n %0.2f cycles after the last edge", (fall_time - tuner_edge_time) / CORE_PERIOD));
     core_wait(40);
     tuner_rst_n = 1'b1;
     tuner_blocked = 1'b0;
     wait (!tuner_stopped);
     stop_counts_partial = 1'b1;
 
-    lost = (stop_cut_word && !hold_found_busy) ? 1 : 0;
+    // Judged from the hold edge
+    offset = (fall_time - hold_rise_time) / CORE_PERIOD;
+    lost = (stop_cut_word && offset > 2.0) ? 1 : 0;
     if (lost != 0) begin
       partial_expected++;
       log_event("partial");
     end
     counted = partial_count - partial_before;
     if (hold_rises != holds_before + 1 || counted != 16'(lost)) begin
-      fail($sformatf("tuner_rst_n %0d cycles after the last edge: %0d holds, PARTIAL_WORDS rose by %0d, expected 1 hold and %0d",
-                     cycles, hold_rises - holds_before, counted, lost));
+      fail($sformatf("tuner_rst_n %0.2f cycles after the hold rose: %0d holds, PARTIAL_WORDS rose by %0d, expected 1 hold and %0d",
+                     offset, hold_rises - holds_before, counted, lost));
+    end
+
+    if (offset < 0.0) begin
+      falls_before_hold++;
+    end else if (offset < 2.0) begin
+      falls_in_window++;
+    end else begin
+      falls_after_window++;
     end
-    if (lost != 0 && first_counted_cycles < 0) begin
-      first_counted_cycles = cycles;
+    if (stop_cut_word && counted != 0 && offset < first_counted_offset) begin
+      first_counted_offset = offset;
+    end
+    if (stop_cut_word && counted == 0 && offset > last_uncounted_offset) begin
+      last_uncounted_offset = offset;
     end
   endtask
 
+  // TUNER RESET PULSE IN MID-WORD
+  // A tuner_rst_n pulse cuts a word while the clock is already stopped (case A), or while it runs,
+  // and the clock then stops after 0, 1 or 2 more rising edges (cases B0, B1, B2), so the
+  // deserializer takes no edge out of reset before the hold. The pin falls 1 ns after a core edge,
+  // so a pulse of at most 10.9 ns ends before the next core edge and the core end never sees it. A
+  // 100 ns pulse reaches the core end. Either way the word is lost and counted nowhere.
+  string       pulse_cases [4] = '{"A", "B0", "B1", "B2"};
+  logic [31:0] pulse_sample = '0;
+  bit          pulse_watch = 1'b0;
+  int          pulse_deliveries = 0;
+
+  always @(posedge core_clk) begin
+    if (pulse_watch && fe_valid && fe_ready && core_reset_n && fe_data == pulse_sample) begin
+      pulse_deliveries++;
+    end
+  end
+
+  // At least 3 ns from the nearest rising edge of a running tuner clock
+  function automatic bit clear_of_tuner_edges(input realtime moment);
+    real phase;
+    phase = (moment - tuner_edge_time) / TUNER_PERIOD;
+    phase = phase - $floor(phase);
+    return phase * TUNER_PERIOD >= 3.0 && (1.0 - phase) * TUNER_PERIOD >= 3.0;
+  endfunction
+
+  // 1 ns after a core edge, with both ends of the pulse clear of tuner edges
+  task automatic wait_pulse_slot(input realtime width);
+    bit found;
+    repeat ($urandom_range(5)) @(posedge core_clk);
+    do begin
+      @(posedge core_clk);
+      found = clear_of_tuner_edges($realtime + 1.0) && clear_of_tuner_edges($realtime + 1.0 + width);
+    end while (!found);
+    #1.0;
+  endtask
+
+  task automatic pulse_case(input int variant, input realtime width);
+    int          words_before;
+    int          cut_bit;
+    int          low_cycles;
+    int          stop_delay;
+    int          holds_before;
+    int          pulses_before;
+    logic [15:0] partial_before;
+    logic [31:0] accepted_before;
+    logic [15:0] counted;
+    logic [31:0] accepted;
+    string       name;
+    string       problems;
+
+    // One whole word, then quiet
+    words_before = words_completed;
+    traffic = 1'b1;
+    wait (words_completed > words_before);
+    traffic = 1'b0;
+    wait (expected_samples.size() == 0 && !fe_valid);
+    core_wait(4);
+    holds_before = hold_rises;
+    pulses_before = partial_pulses;
+    partial_before = partial_count;
+    accepted_before = accepted_count;
+    pulse_deliveries = 0;
+
+    // One word, cut by the pulse
+    cut_bit = $urandom_range(2, variant == 0 ? 14 : 13);
+    low_cycles = $urandom_range(60, 160);
+    stop_delay = 0;
+    traffic = 1'b1;
+    wait (in_word && bits_captured == 1);
+    traffic = 1'b0;
+    pulse_sample = {word_i, word_q};
+    pulse_watch = 1'b1;
+    wait (bits_captured == cut_bit);
+    stop_counts_partial = 1'b0;
+    tuner_stop_time = low_cycles * CORE_PERIOD - TUNER_PERIOD / 2.0;
+    if (variant == 0) begin
+      tuner_stop_request = 1'b1;
+      stop_delay = $urandom_range(4, 9);
+      #(tuner_edge_time + TUNER_PERIOD / 2.0 + (stop_delay - 1) * CORE_PERIOD - $realtime);
+      @(posedge core_clk);
+      #1.0;
+    end else begin
+      wait_pulse_slot(width);
+    end
+    tuner_rst_n = 1'b0;
+    abandon_word();
+    log_event($sformatf("tuner_rst_n width %0.3f case %s", width, pulse_cases[variant]));
+    #(width);
+    tuner_rst_n = 1'b1;
+
+    // Stop, then 40 edges without a word
+    if (variant > 0) begin
+      repeat (variant - 1) @(posedge tuner_clk);
+      tuner_stop_request = 1'b1;
+    end
+    wait (tuner_stopped);
+    stop_counts_partial = 1'b1;
+    wait (!tuner_stopped);
+    repeat (40) @(posedge tuner_clk);
+    core_wait(10);
+    pulse_watch = 1'b0;
+
+    // Counted nowhere
+    counted = partial_count - partial_before;
+    accepted = accepted_count - accepted_before;
+    problems = "";
+    if (hold_rises != holds_before + 1) begin
+      problems = {problems, $sformatf(" %0d holds, expected 1;", hold_rises - holds_before)};
+    end
+    if (counted != 16'd0) begin
+      problems = {problems, $sformatf(" PARTIAL_WORDS rose by %0d, expected 0;", counted)};
+    end
+    if (partial_pulses != pulses_before) begin
+      problems = {problems, $sformatf(" partial_word pulsed %0d times, expected 0;", partial_pulses - pulses_before)};
+    end
+    if (accepted != 32'd0 || pulse_deliveries != 0) begin
+      problems = {problems, $sformatf(" SAMPLES_ACCEPTED rose by %0d and the cut word %08x was delivered %0d times, expected 0;",
+                                      accepted, pulse_sample, pulse_deliveries)};
+    end
+    name = $sformatf("%s tuner_rst_n pulse of %0.1f ns in case %s after bit %0d", width < 11.0 ? "short" : "long", width,
+                     pulse_cases[variant], cut_bit);
+    if (problems != "") begin
+      fail({name, ":", problems});
+    end
+    $display("FIGURE tuner_pulse %s width %0.1f bit %0d %s low %0d partial %0d accepted %0d", pulse_cases[variant], width,
+             cut_bit, variant == 0 ? $sformatf("cycles_after_stop %0d", stop_delay) : "running", low_cycles, counted, accepted);
+    traffic = 1'b1;
+  endtask
+
   // SHORT RESTART
   // The clock stops in mid-word, returns for the given number of edges and stops again. The first
   // word that the driver may send after a restart is captured at edge 4, so a second hold after
@@ -1150,10 +1296,26 @@ module cdc_tb;
           wait (!tuner_stopped);
         end
         long_stalls = 1'b0;
-        for (int cycles = 10; cycles <= 24; cycles++) begin
-          reset_before_hold(cycles);
+        for (int step = 0; step <= 21; step++) begin
+          reset_around_hold(step);
+        end
+        $display("FIGURE reset_around_hold_last_uncounted %0.2f", last_uncounted_offset);
+        $display("FIGURE reset_around_hold_first_counted %0.2f", first_counted_offset);
+        $display("FIGURE reset_around_hold_falls %0d before, %0d in the window, %0d after", falls_before_hold,
+                 falls_in_window, falls_after_window);
+        if (falls_before_hold == 0 || falls_in_window < 2 || falls_after_window == 0) begin
+          fail("the tuner_rst_n sweep missed one side of the window after the hold");
+        end
+      end
+      "tuner_pulse": begin
+        repeat (2) begin
+          foreach (pulse_cases[variant]) begin
+            pulse_case(variant, 5.0);
+            pulse_case(variant, 2.0 + $urandom_range(89) / 10.0);
+            pulse_case(variant, 2.0 + $urandom_range(89) / 10.0);
+            pulse_case(variant, 100.0);
+          end
         end
-        $display("FIGURE reset_before_hold_first_counted %0d", first_counted_cycles);
       end
       "audio_reset": begin
         repeat (10) begin
diff --git a/tests/unit/cdc/run.sh b/tests/unit/cdc/run.sh
index d9269e6..e935ad7 100755
--- a/tests/unit/cdc/run.sh
+++ b/tests/unit/cdc/run.sh
@@ -23,7 +23,7 @@ $cells/sky130_fd_sc_hd.v
 LIST
 
 status=0
-for test in figures stops tuner_reset audio_reset core_reset source gap_sweep; do
+for test in figures stops tuner_reset tuner_pulse audio_reset core_reset source gap_sweep; do
   log="$out/$test.log"
   tools/simulate -f "$out/files.f" --top cdc_tb --seed "$seed" +test=$test > "$log" 2>&1
   simulated=$?
