diff --git a/tests/unit/cdc/cdc_tb.sv b/tests/unit/cdc/cdc_tb.sv
index cfb1de7..ae097b3 100644
--- a/tests/unit/cdc/cdc_tb.sv
+++ b/tests/unit/cdc/cdc_tb.sv
@@ -204,7 +204,12 @@ module cdc_tb;
   always #(CORE_PERIOD / 2.0) core_clk = !core_clk;
 
   int unsigned core_cycles = 0;
-  always @(posedge core_clk) core_cycles++;
+  realtime     core_edge_time = 0.0;
+
+  always @(posedge core_clk) begin
+    core_cycles++;
+    core_edge_time = $realtime;
+  end
 
   // LONG MIXER STALLS
   // A stall beyond the mixer's eight cycles delays the drain that comes
@@ -250,6 +255,21 @@ module cdc_tb;
   int          partial_expected = 0;
   logic [31:0] expected_samples [$];
   int          words_completed = 0;
+  realtime     tuner_edge_time = 0.0;
+
+  // Gap sweep: one word whose clock stays low after a chosen bit
+  bit          gap_armed = 1'b0;
+  bit          gap_word = 1'b0;         // the stretched word is in progress
+  int          gap_bit = 0;
+  realtime     gap_length = 0.0;        // edge to edge across the gap
+  realtime     gap_stop_time = 0.0;
+  real         gap_phase = 0.0;         // stop edge after the core edge, in periods
+  real         idle_phase = -1.0;       // phase for the next edge between words
+  real         idle_lead;
+  bit          gap_hold_seen = 1'b0;
+  bit          gap_captured = 1'b0;
+  bit          gap_done = 1'b0;
+  logic [31:0] gap_sample = '0;
 
   task automatic log_event(input string text);
     $display("EV %0.3f %s", $realtime, text);
@@ -265,10 +285,31 @@ module cdc_tb;
     bits_captured = 0;
   endtask
 
+  // A hold that rose before the last edge has reset the deserializer, so the
+  // word is then lost and counted as partial instead of delivered.
+  task automatic end_gap_word();
+    gap_word = 1'b0;
+    gap_captured = !gap_hold_seen;
+    if (gap_captured) begin
+      words_completed++;
+      log_event($sformatf("tuner %08x", {word_i, word_q}));
+      if (twiddle_ready && !source_host) begin
+        expected_samples.push_back({word_i, word_q});
+      end
+    end else begin
+      partial_expected++;
+      log_event("partial");
+    end
+    abandon_word();
+    gap_done = 1'b1;
+  endtask
+
   task automatic tuner_capture();
     if (in_word && bits_presented > bits_captured) begin
       bits_captured++;
-      if (bits_captured == 16) begin
+      if (bits_captured == 16 && gap_word) begin
+        end_gap_word();
+      end else if (bits_captured == 16) begin
         words_completed++;
         log_event($sformatf("tuner %08x", {word_i, word_q}));
         if (twiddle_ready && !source_host) begin
@@ -325,12 +366,26 @@ module cdc_tb;
       end
       tuner_clk = 1'b1;
       tuner_edges++;
+      tuner_edge_time = $realtime;
       tuner_capture();
       #(TUNER_DATA_DELAY);
       tuner_present();
       #(TUNER_PERIOD / 2.0 - TUNER_DATA_DELAY);
       tuner_clk = 1'b0;
-      #(TUNER_PERIOD / 2.0);
+      if (gap_armed && gap_word && bits_captured == gap_bit) begin
+        gap_armed = 1'b0;
+        gap_stop_time = tuner_edge_time;
+        gap_phase = (tuner_edge_time - core_edge_time) / CORE_PERIOD;
+        gap_phase = gap_phase - $floor(gap_phase);
+        #(gap_length - ($realtime - tuner_edge_time));
+      end else if (idle_phase >= 0.0 && !in_word) begin
+        idle_lead = ($realtime + TUNER_PERIOD / 2.0 - core_edge_time) / CORE_PERIOD;
+        idle_lead = idle_phase - (idle_lead - $floor(idle_lead));
+        #(TUNER_PERIOD / 2.0 + (idle_lead - $floor(idle_lead)) * CORE_PERIOD);
+        idle_phase = -1.0;
+      end else begin
+        #(TUNER_PERIOD / 2.0);
+      end
     end
   end
 
@@ -790,6 +845,120 @@ module cdc_tb;
     end
   endtask
 
+  // GAP SWEEP
+  int      hold_rises = 0;
+  realtime hold_rise_time = 0.0;
+  int      partial_pulses = 0;
+  int      gap_writes = 0;
+  int      gap_deliveries = 0;
+
+  always @(posedge tuner_hold) begin
+    hold_rises++;
+    hold_rise_time = $realtime;
+    if (gap_word) begin
+      gap_hold_seen = 1'b1;
+    end
+  end
+
+  always @(posedge core_clk) begin
+    if (partial_word === 1'b1) begin
+      partial_pulses++;
+    end
+    if (fe_valid && fe_ready && core_reset_n && fe_data == gap_sample) begin
+      gap_deliveries++;
+    end
+  end
+
+  always @(posedge tuner_clk_root) begin
+    if (rx_write_en && !sample_full && rx_write_data == gap_sample) begin
+      gap_writes++;
+    end
+  end
+
+  // Two whole words, then one whose rising edge after stop_bit is followed
+  // by the next only quarters / 4 core periods later, then 40 quiet edges.
+  task automatic gap_case(input int stop_bit, input int quarters);
+    int      holds_before;
+    int      pulses_before;
+    int      words_before;
+    int      pulses;
+    int      lost;
+    string   hold_text;
+    string   problems;
+    logic [15:0] partial_before;
+    logic [15:0] counted;
+
+    // Random phase against the core clock
+    // Both edges of the gap stay 5% of a period clear of the core edges,
+    // where a zero-delay simulation settles a race that silicon resolves
+    // either way. Gaps move in quarters, so the phase is set 0.06 to 0.20
+    // past a quarter, and the tuner clock drifts it by less than 0.01 before
+    // the gap.
+    traffic = 1'b0;
+    wait (!in_word);
+    idle_phase = 0.25 * $urandom_range(3) + 0.06 + $urandom_range(140) / 1000.0;
+    wait (idle_phase < 0.0);
+    traffic = 1'b1;
+    words_before = words_completed;
+    wait (words_completed >= words_before + 2);
+    wait (in_word && bits_captured == 1);
+    traffic = 1'b0;
+
+    // Stretched word
+    gap_sample = {word_i, word_q};
+    gap_bit = stop_bit;
+    gap_length = quarters * CORE_PERIOD / 4.0;
+    gap_hold_seen = tuner_hold;
+    gap_done = 1'b0;
+    gap_writes = 0;
+    gap_deliveries = 0;
+    holds_before = hold_rises;
+    pulses_before = partial_pulses;
+    partial_before = partial_count;
+    gap_word = 1'b1;
+    gap_armed = 1'b1;
+
+    wait (gap_done);
+    repeat (40) @(posedge tuner_clk);
+    core_wait(10);
+
+    // Delivered or counted, not both
+    pulses = partial_pulses - pulses_before;
+    counted = partial_count - partial_before;
+    lost = gap_captured ? 0 : 1;
+    problems = "";
+    if (gap_deliveries != 1 - lost) begin
+      problems = {problems, $sformatf(" word %08x delivered %0d times, expected %0d;", gap_sample, gap_deliveries, 1 - lost)};
+    end
+    if (pulses != lost) begin
+      problems = {problems, $sformatf(" partial_word pulsed %0d times, expected %0d;", pulses, lost)};
+    end
+    if (counted != 16'(lost)) begin
+      problems = {problems, $sformatf(" PARTIAL_WORDS rose by %0d, expected %0d;", counted, lost)};
+    end
+
+    // Stop or not
+    // Up to 15 cycles is never a stop and 23 or more always is.
+    if (quarters <= 60 && hold_rises != holds_before) begin
+      problems = {problems, " hold raised for a gap that is never a stop;"};
+    end
+    if (quarters >= 92 && hold_rises == holds_before) begin
+      problems = {problems, " no hold for a gap that is always a stop;"};
+    end
+    if (problems != "") begin
+      fail($sformatf("gap of %0.2f core cycles after bit %0d:%s", quarters / 4.0, stop_bit, problems));
+    end
+
+    // Whether and when the hold rose
+    if (hold_rises == holds_before) begin
+      hold_text = "none";
+    end else begin
+      hold_text = $sformatf("%s %0.2f", gap_hold_seen ? "mid_word" : "after_word", (hold_rise_time - gap_stop_time) / CORE_PERIOD);
+    end
+    $display("FIGURE gap_bit%0d %0.2f phase %0.2f hold %s written %0d delivered %0d partial %0d",
+             stop_bit, quarters / 4.0, gap_phase, hold_text, gap_writes, gap_deliveries, pulses);
+  endtask
+
   // FINAL CHECKS
   task automatic finish_run();
     long_stalls = 1'b0;
@@ -834,6 +1003,8 @@ module cdc_tb;
   end
 
   // SCENARIOS
+  int gap_stop_bits [2] = '{15, 8};
+
   initial begin
     if (!$value$plusargs("test=%s", test_name)) begin
       test_name = "stops";
@@ -919,6 +1090,16 @@ module cdc_tb;
         end
         injecting = 1'b0;
       end
+      "gap_sweep": begin
+        // 16 to 22 cycles in quarters, bounded by 15, 23 and 24
+        foreach (gap_stop_bits[index]) begin
+          for (int quarters = 60; quarters <= 96; quarters++) begin
+            if (quarters % 4 == 0 || quarters inside {[64:88]}) begin
+              gap_case(gap_stop_bits[index], quarters);
+            end
+          end
+        end
+      end
       default: begin
         fail({"unknown test ", test_name});
       end
diff --git a/tests/unit/cdc/run.sh b/tests/unit/cdc/run.sh
index 22866ca..d9269e6 100755
--- a/tests/unit/cdc/run.sh
+++ b/tests/unit/cdc/run.sh
@@ -23,7 +23,7 @@ $cells/sky130_fd_sc_hd.v
 LIST
 
 status=0
-for test in figures stops tuner_reset audio_reset core_reset source; do
+for test in figures stops tuner_reset audio_reset core_reset source gap_sweep; do
   log="$out/$test.log"
   tools/simulate -f "$out/files.f" --top cdc_tb --seed "$seed" +test=$test > "$log" 2>&1
   simulated=$?
