diff --git a/tb/bsm_tb.sv b/tb/bsm_tb.sv
index a28ca06..c69d22d 100644
--- a/tb/bsm_tb.sv
+++ b/tb/bsm_tb.sv
@@ -1785,12 +1785,54 @@ module bsm_tb;
     tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_RESTART;
   endtask
 
+  // Stop in mid-word, restart for only a few edges and stop again. No bit can be captured before
+  // edge 4 of a restart, so the second stop must find no word to count, although the deserializer
+  // was still held in reset with the first stop's word open.
+  task automatic tuner_short_restart(input int phase, input int edges, inout logic [31:0] partial_words);
+    string what;
+    int partials_before;
+    logic [31:0] partial;
+    what = $sformatf("%0d-edge restart after a stop at bit %0d", edges, phase);
+    partials_before = tuner_partials;
+
+    // First stop
+    wait_tuner_phase(phase);
+    #20.0;
+    stop_tuner_clock();
+    wait_cycles(TUNER_RESTART_STOP);
+    check(tuner_partials == partials_before + 1, {what, ": the serializer gave up no word at the first stop"});
+    read_reg(REG_PARTIAL_WORDS, partial);
+    check(partial - partial_words == 1,
+          $sformatf("%s: PARTIAL_WORDS rose by %0d at the first stop, expected 1", what, int'(partial - partial_words)));
+    partial_words = partial;
+
+    // Short restart and second stop
+    #(core_period * 0.4);
+    start_tuner_clock();
+    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_RESTART;
+    repeat (edges) @(posedge tuner_clk);
+    stop_tuner_clock();
+    wait_cycles(TUNER_RESTART_STOP);
+    check(tuner_partials == partials_before + 1, {what, ": the serializer gave up a word at the second stop"});
+    read_reg(REG_PARTIAL_WORDS, partial);
+    check(partial == partial_words,
+          $sformatf("%s: PARTIAL_WORDS rose by %0d at the second stop, expected 0", what, int'(partial - partial_words)));
+    partial_words = partial;
+
+    // Normal restart
+    #(core_period * 0.4);
+    start_tuner_clock();
+    tuner_start_edge = tuner_edges + TUNER_FIRST_EDGE_RESTART;
+    wait_tuner_words(2);
+  endtask
+
   task automatic test_clock_stop();
     int first_cycle;
     int first_posted;
     int first_delivered;
     logic [31:0] overwrites;
     logic [31:0] dropped;
+    logic [31:0] partial_words;
     tuner_enable = 1'b1;
     host_gap_percent = 20;
     host_ready_percent = 70;
@@ -1832,6 +1874,16 @@ module bsm_tb;
     note($sformatf("%0d tuner_clk stops (%0d in mid-word) and %0d audio_clk stops in %0d core cycles",
                    tuner_stops, tuner_mid_word_stops, audio_stops, int'(cycle) - first_cycle));
     check(int'(cycle) - first_cycle <= 50000, "the stops took more than 50,000 core cycles");
+
+    // Short restarts
+    first_cycle = int'(cycle);
+    read_reg(REG_PARTIAL_WORDS, partial_words);
+    check_value(partial_words, tuner_partials, "PARTIAL_WORDS before the short restarts");
+    for (int edges = 1; edges <= 3; edges++)
+      tuner_short_restart(1 + 7 * (edges - 1), edges, partial_words);
+    note($sformatf("3 stops in mid-word with restarts of 1, 2 and 3 tuner edges in %0d core cycles",
+                   int'(cycle) - first_cycle));
+
     fill_sample_fifo(8);
     check_tuner_counters("clock_stop");
     wait_blend_quiet();
diff --git a/tests/unit/cdc/cdc_tb.sv b/tests/unit/cdc/cdc_tb.sv
index 0f8e848..4cca8cb 100644
--- a/tests/unit/cdc/cdc_tb.sv
+++ b/tests/unit/cdc/cdc_tb.sv
@@ -259,6 +259,8 @@ module cdc_tb;
   realtime     tuner_stop_time = 0.0;
   bit          tuner_stopped = 1'b0;
   int          partial_expected = 0;
+  bit          stop_counts_partial = 1'b1;   // a word cut by a stop is expected as partial
+  bit          stop_cut_word = 1'b0;
   logic [31:0] expected_samples [$];
   int          words_completed = 0;
   realtime     tuner_edge_time = 0.0;
@@ -358,7 +360,8 @@ module cdc_tb;
       if (tuner_stop_request) begin
         tuner_stop_request = 1'b0;
         tuner_stopped = 1'b1;
-        if (in_word && bits_captured > 0) begin
+        stop_cut_word = in_word && bits_captured > 0;
+        if (stop_cut_word && stop_counts_partial) begin
           partial_expected++;
           log_event("partial");
         end
@@ -611,6 +614,28 @@ module cdc_tb;
     end
   end
 
+  // PARTIAL WORD TIMING
+  // Both signals are sampled at the same core edges, and hold_age counts the edges since the first
+  // one that saw the hold high, so a partial_word pulse must be seen at age 4 and at no other.
+  int   hold_age = -1;
+  logic hold_last = 1'b0;
+  logic busy_last = 1'b0;
+  logic hold_found_busy = 1'b0;  // core end busy at the edge that raised the hold
+
+  always @(posedge core_clk) begin
+    if (tuner_hold === 1'b1 && hold_last !== 1'b1) begin
+      hold_age = 0;
+      hold_found_busy = busy_last;
+    end else if (hold_age >= 0) begin
+      hold_age++;
+    end
+    hold_last = tuner_hold;
+    busy_last = sample_busy;
+    if (core_reset_n === 1'b1 && partial_word !== 1'b0 && hold_age != 4) begin
+      fail($sformatf("partial_word %b %0d core cycles after the hold rose, expected 4", partial_word, hold_age));
+    end
+  end
+
   // HELPERS
   task automatic core_wait(input int cycles);
     repeat (cycles) @(posedge core_clk);
@@ -965,6 +990,80 @@ module cdc_tb;
              stop_bit, quarters / 4.0, gap_phase, hold_text, gap_writes, gap_deliveries, pulses);
   endtask
 
+  // TUNER RESET BEFORE THE HOLD
+  // The clock stops in mid-word and tuner_rst_n falls between two core edges, the given number of
+  // cycles after the last tuner edge. The word is counted only if the core end was not yet busy at
+  // the edge that raised the hold. The bench reads that from sample_busy, because the latency of the
+  // pin's synchronizer is not specified to the cycle.
+  int first_counted_cycles = -1;
+
+  task automatic reset_before_hold(input int cycles);
+    int          holds_before;
+    logic [15:0] partial_before;
+    int          lost;
+    logic [15:0] counted;
+
+    wait (stall_cycles == 0 && !stall_blocking);
+    wait_mid_word();
+    holds_before = hold_rises;
+    partial_before = partial_count;
+    stop_counts_partial = 1'b0;
+    stop_tuner(2000.0);
+    #(tuner_edge_time + cycles * CORE_PERIOD - $realtime);
+    @(posedge core_clk);
+    #(CORE_PERIOD / 2.0);
+    tuner_rst_n = 1'b0;
+    tuner_blocked = 1'b1;
+    log_event($sformatf("tuner_rst_n after %0d cycles", cycles));
+    core_wait(40);
+    tuner_rst_n = 1'b1;
+    tuner_blocked = 1'b0;
+    wait (!tuner_stopped);
+    stop_counts_partial = 1'b1;
+
+    lost = (stop_cut_word && !hold_found_busy) ? 1 : 0;
+    if (lost != 0) begin
+      partial_expected++;
+      log_event("partial");
+    end
+    counted = partial_count - partial_before;
+    if (hold_rises != holds_before + 1 || counted != 16'(lost)) begin
+      fail($sformatf("tuner_rst_n %0d cycles after the last edge: %0d holds, PARTIAL_WORDS rose by %0d, expected 1 hold and %0d",
+                     cycles, hold_rises - holds_before, counted, lost));
+    end
+    if (lost != 0 && first_counted_cycles < 0) begin
+      first_counted_cycles = cycles;
+    end
+  endtask
+
+  // SHORT RESTART
+  // The clock stops in mid-word, returns for the given number of edges and stops again. The first
+  // word that the driver may send after a restart is captured at edge 4, so a second hold after
+  // fewer edges must count nothing.
+  task automatic short_restart(input int edges);
+    int          stop_edges;
+    int          expected_before;
+    logic [15:0] partial_before;
+    logic [15:0] counted;
+
+    wait (stall_cycles == 0 && !stall_blocking);
+    wait_mid_word();
+    expected_before = partial_expected;
+    partial_before = partial_count;
+    stop_tuner(1000.0);
+    stop_edges = tuner_edges;
+    wait (tuner_edges == stop_edges + edges);
+    stop_tuner(1000.0);
+    wait (!tuner_stopped);
+    core_wait(10);
+
+    counted = partial_count - partial_before;
+    if (counted != 16'(partial_expected - expected_before)) begin
+      fail($sformatf("restart of %0d edges between two stops: PARTIAL_WORDS rose by %0d, expected %0d",
+                     edges, counted, partial_expected - expected_before));
+    end
+  endtask
+
   // FINAL CHECKS
   task automatic finish_run();
     long_stalls = 1'b0;
@@ -1027,6 +1126,10 @@ module cdc_tb;
           repeat (40) tuner_stop_once(2000.0);
           repeat (40) audio_stop_once(4000.0);
         join
+        long_stalls = 1'b0;
+        for (int edges = 1; edges <= 4; edges++) begin
+          short_restart(edges);
+        end
       end
       "tuner_reset": begin
         long_stalls = 1'b1;
@@ -1044,6 +1147,11 @@ module cdc_tb;
           tuner_rst_n = 1'b1;
           wait (!tuner_stopped);
         end
+        long_stalls = 1'b0;
+        for (int cycles = 10; cycles <= 24; cycles++) begin
+          reset_before_hold(cycles);
+        end
+        $display("FIGURE reset_before_hold_first_counted %0d", first_counted_cycles);
       end
       "audio_reset": begin
         repeat (10) begin
