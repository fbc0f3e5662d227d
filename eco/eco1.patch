diff --git a/model/bsm/host.py b/model/bsm/host.py
index 5b008a0..6928f6c 100644
--- a/model/bsm/host.py
+++ b/model/bsm/host.py
@@ -39,7 +39,8 @@ CONTROL_RESET = 0x00000006
 CONTROL_WRITABLE = 0x00000007
 CONTROL_RESTART = 0x00000100
 BLEND_FORCE_WRITABLE = 0x00000003
-THRESHOLDS_RESET = 0x00000000
+# high 0x100 lies above every 8-bit Cd/No code, so the blend flag stays 0 until THRESHOLDS is written
+THRESHOLDS_RESET = 0x01000000
 
 STATUS_READY = 1 << 0
 STATUS_TUNER_CLOCK = 1 << 1
diff --git a/rtl/bsm_config.sv b/rtl/bsm_config.sv
index c9cd6c5..2f64ccf 100644
--- a/rtl/bsm_config.sv
+++ b/rtl/bsm_config.sv
@@ -1,6 +1,8 @@
 // Host register file, readback and acquisition restart.
 module bsm_config #(
-  parameter logic [31:0] THRESHOLDS_RESET = 32'd0
+  // The high threshold resets above every 8-bit Cd/No code, so that the
+  // blend flag stays low until the host writes THRESHOLDS.
+  parameter logic [31:0] THRESHOLDS_RESET = 32'h0100_0000
 ) (
   input  logic        clk,
   input  logic        rst_n,
diff --git a/tb/bsm_tb.sv b/tb/bsm_tb.sv
index efa9a28..46eb718 100644
--- a/tb/bsm_tb.sv
+++ b/tb/bsm_tb.sv
@@ -38,7 +38,7 @@ module bsm_tb;
 
   localparam logic [31:0] ID_VALUE = 32'h4253_4D01;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0006;
-  localparam logic [31:0] THRESHOLDS_RESET = 32'h0000_0000;
+  localparam logic [31:0] THRESHOLDS_RESET = 32'h0100_0000;  // high above every 8-bit code: no flag until written
 
   localparam int STATUS_READY = 0;
   localparam int STATUS_TUNER_CLOCK = 1;
@@ -1004,6 +1004,17 @@ module bsm_tb;
       blend_posted_value.push_back(blend_force[1]);
   endtask
 
+  // The configuration with THRESHOLDS left at its reset value. NCO_OFFSET and BLEND_FORCE go in
+  // packets of their own, so the stream is as long as that of write_config.
+  task automatic write_config_keep_thresholds(input logic [31:0] control, input logic [31:0] nco);
+    write_regs(REG_NCO_OFFSET, '{nco});
+    write_regs(REG_BLEND_FORCE, '{32'd0});
+    write_regs(REG_CONTROL, '{control});
+    config_expected[0] = control & 32'h7;
+    config_expected[1] = nco;
+    config_expected[3] = 32'd0;
+  endtask
+
   task automatic check_config(input string what);
     read_regs(REG_CONTROL, 4);
     check_value(read_result[0], config_expected[0], {what, ": CONTROL"});
@@ -1074,6 +1085,8 @@ module bsm_tb;
   // A CONTROL write of the value it already holds can go between two INJECT packets. It must not
   // restart acquisition.
   int inject_control_write_at = -1;
+  int inject_thresholds_write_at = -1;         // the case's THRESHOLDS go in here, before sample thresholds_written_sample
+  int thresholds_written_sample = -1;
 
   task automatic inject_case();
     int total;
@@ -1091,6 +1104,12 @@ module bsm_tb;
         write_reg(REG_CONTROL, config_expected[0]);
         inject_control_write_at = -1;
       end
+      if (inject_thresholds_write_at >= 0 && sent >= inject_thresholds_write_at) begin
+        write_reg(REG_THRESHOLDS, case_meta[META_THRESHOLDS]);
+        config_expected[2] = case_meta[META_THRESHOLDS];
+        thresholds_written_sample = sent;
+        inject_thresholds_write_at = -1;
+      end
     end
   endtask
 
@@ -1157,6 +1176,45 @@ module bsm_tb;
     end
   endtask
 
+  // With THRESHOLDS at its reset value the flag of every unforced word is 0. The flag feeds nothing
+  // else, so the words are the model's for the case thresholds with bit 15 cleared.
+  bit case_flags_held = 1'b0;
+
+  function automatic logic [31:0] held_flag(input logic [31:0] word);
+    return case_flags_held && !word[14] ? word & ~32'h8000 : word;
+  endfunction
+
+  // The release 1.0 hysteresis on the delivered words: the flag of an unforced word rises at
+  // code >= high, falls at code < low and is 0 unless locked with an estimate. The first `written`
+  // words were made with THRESHOLDS at its reset value, and those locked with an estimate are
+  // counted as held.
+  task automatic check_blend_flags(input int written, input logic [31:0] thresholds, input string what);
+    logic [31:0] in_force;
+    logic [15:0] word;
+    bit flag;
+    int held;
+    int above;
+    flag = 1'b0;
+    held = 0;
+    above = 0;
+    foreach (blend_received[k]) begin
+      word = blend_received[k];
+      in_force = k < written ? THRESHOLDS_RESET : thresholds;
+      if (word[14])
+        continue;
+      flag = word[13] && word[11] && word[7:0] >= (flag ? in_force[15:0] : in_force[31:16]);
+      check(word[BLEND_FLAG_BIT] == flag, $sformatf("%s: blend word %0d is %04h, the flag must be %0d with THRESHOLDS %08h",
+                                                   what, k, word, flag, in_force));
+      if (k < written && word[13] && word[11]) begin
+        held++;
+        above += word[7:0] >= thresholds[31:16] ? 1 : 0;
+      end
+    end
+    check(held > 0, {what, ": no locked word with an estimate before THRESHOLDS was written"});
+    note($sformatf("%s: %0d locked words with an estimate held at flag 0 by the reset THRESHOLDS, %0d of them at code >= %02h",
+                   what, held, above, thresholds[31:16]));
+  endtask
+
   task automatic compare_results(input string what);
     logic [31:0] blend_actual [$];
     logic [31:0] blend_expected [$];
@@ -1167,7 +1225,7 @@ module bsm_tb;
     foreach (blend_received[k])
       blend_actual.push_back({16'd0, blend_received[k]});
     for (int k = 0; k < int'(case_meta[META_BLEND_WORDS]); k++)
-      blend_expected.push_back(case_blend[k]);
+      blend_expected.push_back(held_flag(case_blend[k]));
     compare_list(blend_actual, blend_expected, {what, " blend"});
     note($sformatf("%s: %0d events, %0d control words, %0d PIDS frames, %0d quality reports, %0d blend words compared with the model",
                    what, rx_event.size(), rx_control.size(), rx_pids.size() / 3, rx_quality.size(), blend_received.size()));
@@ -1185,6 +1243,8 @@ module bsm_tb;
     expected_pids.delete();
     expected_quality.delete();
     split_expected(0, int'(case_meta[META_RESULT_WORDS]));
+    foreach (expected_quality[k])
+      expected_quality[k] = held_flag(expected_quality[k]);
     read_reg(REG_RESULTS_DROPPED, dropped_before);
     inject_case();
     host_wait_idle(int'(case_meta[META_SAMPLES]) * 12 + 40000);
@@ -1225,21 +1285,39 @@ module bsm_tb;
 
   // RUN: WORKLOAD
   localparam int HELD_REPORT = 32;             // report of the symbol that ends block 0
+  localparam int FLAG_RISE_SYMBOL = 28;        // the model's flag rises here, at a code equal to high
 
   task automatic test_workload();
     longint span;
     longint worst;
     logic [31:0] status;
+    int held_words;
     load_case("workload");
     tuner_enable = 1'b1;
     host_gap_percent = 0;
     host_ready_percent = 95;
     reset_all();
     wait_ready(400);
-    write_config(case_meta[META_CONTROL], case_meta[META_NCO_OFFSET], case_meta[META_THRESHOLDS], 32'd0);
+    write_config_keep_thresholds(case_meta[META_CONTROL], case_meta[META_NCO_OFFSET]);
     clear_results();
     inject_control_write_at = 20 * SYMBOL_SAMPLES + 1000;
 
+    // THRESHOLDS keeps its reset value through the locked symbols 4 to 27, whose flag must stay 0,
+    // and is written at the first packet boundary 400 samples after the window of symbol 28 (601
+    // samples), between the quality words of symbols 27 and 28. The model's flag is 0 up to symbol
+    // 27, so its words stand as they are.
+    inject_thresholds_write_at = (FLAG_RISE_SYMBOL + 1) * SYMBOL_SAMPLES + 400;
+    thresholds_written_sample = -1;
+    held_words = -1;
+    fork
+      begin
+        wait (thresholds_written_sample >= 0);
+        while (inject_take_cycle[thresholds_written_sample] < 0)
+          @(posedge core_clk);
+        held_words = blend_received.size();
+      end
+    join_none
+
     // The output is held from before the results of block 0 until long after its PIDS frame, so
     // that the frame waits in its source behind the EVENT and CONTROL_WORD packets.
     fork
@@ -1253,6 +1331,9 @@ module bsm_tb;
       end
     join_none
     run_case("workload", 60000);
+    check(held_words == FLAG_RISE_SYMBOL, $sformatf("%0d blend words delivered before the THRESHOLDS write, expected %0d",
+                                                    held_words, FLAG_RISE_SYMBOL));
+    check_blend_flags(held_words, case_meta[META_THRESHOLDS], "workload");
 
     check(has_event(EVENT_LOCK) && has_event(EVENT_BLOCK_SYNC), "no lock or block sync event");
     check(expected_control.size() > 0 && rx_control.size() > 0 && rx_control[0] == case_meta[META_CONTROL_WORD],
@@ -1296,6 +1377,7 @@ module bsm_tb;
 
   task automatic test_retune();
     logic [31:0] status;
+    logic [15:0] locked_word;
     int waited;
     tuner_enable = 1'b0;
     host_gap_percent = 5;
@@ -1303,11 +1385,14 @@ module bsm_tb;
     reset_all();
     wait_ready(400);
 
-    // Station A with both result kinds disabled: no packet, nothing counted
+    // Station A with both result kinds disabled: no packet, nothing counted. THRESHOLDS is not
+    // written in this run until station B is done, so the flag of every locked word stays 0.
     load_case("retune_a");
-    write_config(case_meta[META_CONTROL], case_meta[META_NCO_OFFSET], case_meta[META_THRESHOLDS], 32'd0);
+    write_config_keep_thresholds(case_meta[META_CONTROL], case_meta[META_NCO_OFFSET]);
     clear_results();
+    case_flags_held = 1'b1;
     run_case("station A", 30000);
+    check_blend_flags(SYMBOL_MAX, case_meta[META_THRESHOLDS], "station A");
     read_reg(REG_STATUS, status);
     check(status[STATUS_LOCKED], "station A: STATUS.locked not set");
 
@@ -1319,6 +1404,19 @@ module bsm_tb;
     read_reg(REG_STATUS, status);
     check(status[STATUS_LOCKED], "STATUS.locked cleared by a CONTROL write that keeps the source");
 
+    // BLEND_FORCE at the reset THRESHOLDS forces the flag of the locked state as before
+    locked_word = 16'(held_flag(case_blend[case_meta[META_BLEND_WORDS] - 1]));
+    post_blend_value(1'b1);
+    post_blend_value(1'b0);
+    write_regs(REG_BLEND_FORCE, '{32'd0});
+    config_expected[3] = 32'd0;
+    host_wait_idle(200);
+    wait_blend_quiet();
+    check(blend_received.size() >= 2 && blend_received[blend_received.size() - 2] === {2'b11, locked_word[13:0]}
+          && blend_received[blend_received.size() - 1] === {2'b01, locked_word[13:0]},
+          $sformatf("forced blend words after the locked word %04h of station A are not %04h and %04h", locked_word,
+                    {2'b11, locked_word[13:0]}, {2'b01, locked_word[13:0]}));
+
     // tuner clock stop after lock
     clear_results();
     expected_event.delete();
@@ -1335,6 +1433,7 @@ module bsm_tb;
     read_reg(REG_STATUS, status);
     check(!status[STATUS_TUNER_CLOCK] && !status[STATUS_LOCKED], $sformatf("STATUS %08h during the tuner clock stop", status));
     note($sformatf("tuner clock stopped after lock: loss-of-lock event after %0d cycles", waited));
+    check_config("after the restart at the tuner clock stop");
     wait_cycles(300);
 
     // Station B with every result enabled, the output held from before the report of symbol 1
@@ -1343,6 +1442,7 @@ module bsm_tb;
     // clock returning in symbol 1 must not disturb it.
     load_case("retune_b");
     write_regs(REG_CONTROL, '{case_meta[META_CONTROL]});
+    config_expected[0] = case_meta[META_CONTROL];
     clear_results();
     fork
       begin
@@ -1369,6 +1469,8 @@ module bsm_tb;
       end
     join_none
     run_case("station B after the retune", 30000, 1'b1);
+    check_blend_flags(SYMBOL_MAX, case_meta[META_THRESHOLDS], "station B");
+    case_flags_held = 1'b0;
 
     // Host restart command, with nothing locked
     clear_results();
@@ -1379,6 +1481,13 @@ module bsm_tb;
     compare_list(rx_event, expected_event, "events at the host's restart");
     read_reg(REG_CONTROL, status);
     check_value(status, 32'h7, "CONTROL after restart (restart reads 0)");
+    check_config("after the host's restart");
+
+    // A restart leaves a written THRESHOLDS as it is too
+    write_regs(REG_THRESHOLDS, '{case_meta[META_THRESHOLDS]});
+    write_regs(REG_CONTROL, '{32'h0000_0107});
+    config_expected[2] = case_meta[META_THRESHOLDS];
+    check_config("after a restart behind a THRESHOLDS write");
     $display("FIGURE cycles %0d", cycle);
   endtask
 
@@ -1889,6 +1998,17 @@ module bsm_tb;
       check_value(read_result[k], 32'd0, $sformatf("unlisted address %04h", 16'hFFF0 + k));
     note("reset value of every register, unlisted addresses read 0");
 
+    // BLEND_FORCE with THRESHOLDS at its reset value: the flag follows the value, and forcing
+    // leaves THRESHOLDS as it is
+    post_blend_value(1'b1);
+    post_blend_value(1'b0);
+    write_regs(REG_BLEND_FORCE, '{32'd0});
+    config_expected[3] = 32'd0;
+    check_config("BLEND_FORCE at the reset THRESHOLDS");
+    wait_blend_quiet();
+    check(blend_received.size() == 2 && blend_received[0] === 16'hC000 && blend_received[1] === 16'h4000,
+          "forced blend words after reset are not C000 and 4000");
+
     // Read-write registers, written and read back in one stream
     for (int round = 0; round < 4; round++) begin
       write_config({23'd0, 1'(round == 2), 5'd0, 2'(random_range(RANDOM_TEST, 0, 3)), 1'b0},
