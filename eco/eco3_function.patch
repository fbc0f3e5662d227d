diff --git a/doc/interface.rst b/doc/interface.rst
index b375d63..384ecb0 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -260,7 +260,7 @@ their maximum.
    * - 0x0000
      - ``ID``
      - RO
-     - 0x4253_4D02. Bits 7:0 are the revision, 0x02 from release 1.5.
+     - 0x4253_4D03. Bits 7:0 are the revision, 0x02 from release 1.5 and 0x03 from release 1.6.
    * - 0x0001
      - ``STATUS``
      - RO
diff --git a/doc/specification.rst b/doc/specification.rst
index 848471b..852cd7b 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -176,6 +176,11 @@ regained between two reads, and a restart to re-arm a flag would cost the lock
 and block sync. ``STATUS`` bits 7:6 stay reserved and read 0, and ``CONTROL``
 still reads back bits 2:0 only.
 
+Release 1.6 is ECO 3 on the routed layout of release 1.5. It raises the
+revision to 0x03, so ``ID`` reads 0x4253_4D03, and counts ``PARTIAL_WORDS``
+from a flag that the deserializer's reset does not clear, four cycles after
+the hold rises (Clocks, resets and crossings, Tuner clock monitor).
+
 Loss of lock
 ~~~~~~~~~~~~
 
diff --git a/doc/units/clocking.rst b/doc/units/clocking.rst
index f0fa26d..5953a08 100644
--- a/doc/units/clocking.rst
+++ b/doc/units/clocking.rst
@@ -90,6 +90,10 @@ MSB first, 16 bits a word. ``tuner_sync`` is high on the first bit of a word.
   captured before a clock stop is therefore delivered exactly once.
 - ``word_active`` is high from the edge that captures the first bit to the
   edge that captures the 16th. It is the word-in-progress flag.
+- ``word_open`` follows ``word_active`` while the deserializer is out of
+  reset. When a reset clears ``word_active``, ``word_open`` keeps the value it
+  had until the clear of the sample FIFO's write end resets it. It therefore
+  shows whether the reset found a word started and not yet written.
 - While the deserializer is in reset every bit is ignored.
 
 The two 15-bit shift registers shift at every edge and have no reset. Only the
@@ -199,11 +203,31 @@ a change is seen every 6 to 8 cycles while the clock runs.
   may still be waiting for its own release, which can take up to 21 core
   cycles, and counting quiet cycles would raise a false hold.
 - Once armed, 16 core cycles without a change mean that the clock is missing.
-  The monitor raises ``hold`` in the next cycle and, in the same cycle, pulses
-  ``partial_word`` if the synchronized word-in-progress flag
-  (``u_sync_word_active``) is high. The flag has been static for more than 16
-  cycles by then. The hold rises 19 to 21 core cycles after the last tuner
-  edge.
+  The monitor raises ``hold`` in the next cycle, 19 to 21 core cycles after
+  the last tuner edge. An edge in the last two or three of those cycles is
+  still in the synchronizer, so the hold can rise just after the clock has
+  returned, when that edge may already have written its word.
+- ``partial_word`` pulses four cycles after the hold rises if ``word_open``,
+  through ``u_sync_word_active``, is high. The flag is taken as the
+  synchronizer's first flop held it two cycles after the hold rose. The hold's
+  reset reaches the deserializer well within the first of those cycles (6 ns
+  bound), after which ``word_open`` no longer changes, and the write end is
+  cleared in the fourth cycle at the earliest. A word is therefore counted
+  exactly when the hold's reset finds it started and not yet written into
+  the FIFO, and a word that the FIFO took is delivered and not counted. Only
+  a 16th edge within a few gate delays of the moment the reset clears
+  ``word_active`` can be both written and counted, or neither, because the
+  FIFO's pointer and ``word_open`` then take the change at that edge through
+  different gates.
+- A hold that rises while the core end is already busy, after ``tuner_rst_n``
+  or before an earlier drain has ended, finds the deserializer in reset and
+  counts nothing. A ``tuner_rst_n`` that falls in the last three or so core
+  cycles before the hold rises has not reached the core end yet, so the hold
+  then counts the word that the pin's reset discarded.
+- A ``tuner_rst_n`` pulse too short for ``u_sync_tuner_reset`` to see resets
+  the deserializer but never starts a clear, so ``word_open`` keeps the word
+  that the pulse dropped until the deserializer runs again, two tuner edges
+  after the pulse. A clock stop before then counts that word.
 - The hold resets the deserializer at once. The sample FIFO core end then
   drains and clears the FIFO (next section), and ``acq_restart`` pulses for one
   cycle once the FIFO shows empty. Every whole sample is read before the
@@ -244,7 +268,7 @@ ignoring.
    * - ``u_reset_tuner_fifo``
      - tuner
      - The sample end cleared flop
-     - Write pointer and read-pointer synchronizer
+     - Write pointer, read-pointer synchronizer and ``word_open``
    * - ``u_reset_tuner_monitor``
      - tuner
      - ``core_rst_n``
@@ -352,7 +376,7 @@ Resets alone
    * - ``audio_rst_n``
      - ``bsm_blend_out`` resets at once (``blend_valid`` low, ``blend_quality`` 0) and the audio end stops reading. The FIFO and the holding register are discarded without being counted, including a word whose ``blend_valid`` cycle the reset cut short. Words posted until the core end reopens are dropped and counted.
    * - Hold
-     - As ``tuner_rst_n``. In addition the word in progress is counted in ``PARTIAL_WORDS``, and ``acq_restart`` follows the drain.
+     - As ``tuner_rst_n``. In addition a word that the hold's reset finds started and not yet written is counted in ``PARTIAL_WORDS``, and ``acq_restart`` follows the drain.
 
 No port accepts a transfer while the logic behind it is in reset:
 ``inject_ready`` is low during core reset, ``blend_valid`` is low during audio
@@ -466,9 +490,9 @@ names.
    * - Monitor toggle, tuner to core
      - ``u_tuner_monitor.u_sync_toggle.first``
      - Single flop output
-   * - Word-in-progress flag, tuner to core
+   * - Open-word flag, tuner to core
      - ``u_tuner_monitor.u_sync_word_active.first``
-     - Single flop output, static while the clock is stopped, read only after 16 quiet cycles
+     - Single flop output, static from the hold's reset until the write end is cleared, judged two cycles after the hold rises
    * - ``tuner_rst_n`` into the core
      - ``u_clock_reset.u_sync_tuner_reset.first``
      - Pin. Starts the sample FIFO drain and clear. A missed short pulse leaves the FIFO consistent
@@ -542,6 +566,9 @@ are marked with that domain.
    * - ``sample_clear``
      - out
      - Sample FIFO core end held clear
+   * - ``sample_busy``
+     - out
+     - Sample FIFO core end draining or clearing
    * - ``blend_write_reset_n``
      - out
      - Reset of the blend write pointer and holding register
@@ -576,9 +603,15 @@ are marked with that domain.
    * - ``write_en``, ``write_data[31:0]``
      - out
      - Sample write at the 16th bit, ``{I, Q}``
+   * - ``open_rst_n``
+     - in
+     - ``tuner_fifo_reset_n``, for ``word_open``
    * - ``word_active``
      - out
      - Word in progress
+   * - ``word_open``
+     - out
+     - Word started and not written, kept through the deserializer's reset
 
 ``bsm_sample_fifo``
 
@@ -626,15 +659,18 @@ are marked with that domain.
    * - ``tuner_clk``, ``tuner_rst_n``
      - in
      - Tuner clock and ``tuner_monitor_reset_n`` (tuner)
-   * - ``word_active``
+   * - ``word_open``
      - in
-     - Word-in-progress flag (tuner)
+     - Open-word flag (tuner)
    * - ``core_clk``, ``core_rst_n``
      - in
      - Core clock and core reset
    * - ``fifo_empty``
      - in
      - Sample FIFO empty as the core sees it
+   * - ``sample_busy``
+     - in
+     - Sample FIFO core end draining or clearing
    * - ``hold``
      - out
      - Tuner clock missing
@@ -761,20 +797,23 @@ the CRC, the mixer stream and the blend words.
    * - ``figures``
      - 60 of each restart event, measuring the edge of the first captured bit and the cycles from the last tuner edge to the hold
    * - ``stops``
-     - 40 ``tuner_clk`` stops (0.7 to 2.7 us) and 40 ``audio_clk`` stops (up to 4 us) at random phase within about 27,000 core cycles
+     - 40 ``tuner_clk`` stops (0.7 to 2.7 us) and 40 ``audio_clk`` stops (up to 4 us) at random phase within about 27,000 core cycles, then four stops in mid-word whose clock returns for 1 to 4 edges before it stops again
    * - ``tuner_reset``
-     - ``tuner_rst_n`` pulses of 1 to 21 ns and 30 to 430 ns in mid-traffic, and pulses during a stop
+     - ``tuner_rst_n`` pulses of 1 to 21 ns and 30 to 430 ns in mid-traffic, pulses during a stop, and a stop in mid-word with ``tuner_rst_n`` falling 10 to 24 core cycles after the last edge
    * - ``audio_reset``
      - ``audio_rst_n`` with a full FIFO and holding register, during a stop, short pulses, and in mid-traffic
    * - ``core_reset``
      - Core reset alone in mid-traffic and while the audio end is stopped with words queued
    * - ``source``
      - Source changes, injection, and ``twiddle_ready`` falling and rising
+   * - ``gap_sweep``
+     - One word whose last edge comes 15 to 24 core cycles after the one before, in quarters of a cycle from 16 to 22, at random phase, after its 15th bit and again after its 8th. The word must be delivered once and not counted, or, where the hold came first, counted once and not delivered
 
 Besides the data, the testbench checks that a FIFO end is cleared only while
-the logic that moves it is stopped. It also checks that the blend output never
+the logic that moves it is stopped, and that every ``partial_word`` pulse
+comes four cycles after the hold rose. It also checks that the blend output never
 changes between ``audio_clk`` edges while ``audio_rst_n`` is high, and that no
-restart takes longer than its figure. With seeds 100 to 139, all 240 runs
+restart takes longer than its figure. With seeds 100 to 139, all 280 runs
 pass. The runs fail when any of these faults is put back into the RTL:
 
 - the tuner reset request clearing the write pointer directly
@@ -786,12 +825,20 @@ pass. The runs fail when any of these faults is put back into the RTL:
 - a monitor that counts before its first toggle
 - the deserializer released while the sample end is busy
 - a missing partial-word or overwrite count, or the CRC bits in the wrong order
-
-Two guards cannot be seen in a zero-delay simulation, and they rest on the
+- the partial word judged from ``word_active`` as the hold rises, as up to
+  release 1.5 (the gap sweep finds a word delivered and counted at gaps of
+  17.25 to 19.75 cycles after the 15th bit)
+- the partial word judged in another cycle than the fourth, counted while the
+  core end is busy, or read from a ``word_open`` that follows ``word_active``
+  through the reset or that the write end clear leaves set
+
+Three guards cannot be seen in a zero-delay simulation, and they rest on the
 reasoning above: the two settle cycles at the start of a drain, which matter
-only when a synchronizer takes a third cycle, and the rewrite of the slot
-under the write pointer at every edge, which matters only when a reset races
-the writing edge.
+only when a synchronizer takes a third cycle, the rewrite of the slot under
+the write pointer at every edge, which matters only when a reset races the
+writing edge, and the ``word_active`` term in the enable of ``word_open``,
+which matters only when a tuner edge comes between the reset's arrival and
+``word_active`` clearing.
 
 Size
 ----
diff --git a/doc/units/host.rst b/doc/units/host.rst
index a3d3a66..75cac92 100644
--- a/doc/units/host.rst
+++ b/doc/units/host.rst
@@ -67,7 +67,7 @@ unlisted addresses are ignored, and reads of unlisted addresses return 0.
      - Held in
    * - 0x0000
      - ``ID``
-     - 0x4253_4D02
+     - 0x4253_4D03
      - constant, the revision bits from tie cells
    * - 0x0001
      - ``STATUS``
diff --git a/model/bsm/host.py b/model/bsm/host.py
index fc879fd..9ed6ca5 100644
--- a/model/bsm/host.py
+++ b/model/bsm/host.py
@@ -34,7 +34,7 @@ BLEND_DROPPED = 0x0015
 RESULTS_DROPPED = 0x0016
 BAD_PACKETS = 0x0017
 
-ID_VALUE = 0x42534D02
+ID_VALUE = 0x42534D03
 CONTROL_RESET = 0x00000006
 CONTROL_WRITABLE = 0x00000007
 CONTROL_RESTART = 0x00000100
diff --git a/rtl/bsm_clock_reset.sv b/rtl/bsm_clock_reset.sv
index dc48378..fdf6069 100644
--- a/rtl/bsm_clock_reset.sv
+++ b/rtl/bsm_clock_reset.sv
@@ -20,6 +20,7 @@ module bsm_clock_reset (
   input  logic tuner_hold,             // tuner clock missing
   input  logic sample_empty,           // sample FIFO as the core sees it
   output logic sample_clear,           // sample FIFO core end held clear
+  output logic sample_busy,            // sample FIFO core end draining or clearing
   output logic blend_write_reset_n,
   output logic blend_open,             // blend FIFO core end takes words
   output logic blend_clear,            // blend FIFO core end held clear
@@ -69,7 +70,6 @@ module bsm_clock_reset (
   );
 
   // TUNER RESET REQUEST
-  logic sample_busy;
   logic sample_cleared;
   logic tuner_rx_reset_in_n;
   logic tuner_fifo_reset_in_n;
diff --git a/rtl/bsm_config.sv b/rtl/bsm_config.sv
index 81c4763..b91f3bf 100644
--- a/rtl/bsm_config.sv
+++ b/rtl/bsm_config.sv
@@ -67,7 +67,7 @@ module bsm_config #(
   localparam logic [15:0] ADDR_BAD_PACKETS      = 16'h0017;
 
   localparam logic [23:0] ID_PREFIX = 24'h4253_4d;
-  localparam logic [7:0]  REVISION  = 8'h02;
+  localparam logic [7:0]  REVISION  = 8'h03;
 
   // CLOCK GATE
   // The writable registers and the read images run only in write and read
diff --git a/rtl/bsm_top.sv b/rtl/bsm_top.sv
index 94168a8..a0a3653 100644
--- a/rtl/bsm_top.sv
+++ b/rtl/bsm_top.sv
@@ -46,6 +46,7 @@ module bsm_top #(
   logic sample_empty;
   logic front_end_busy;
   logic sample_clear;
+  logic sample_busy;
   logic blend_write_reset_n;
   logic blend_open;
   logic blend_clear;
@@ -72,6 +73,7 @@ module bsm_top #(
     .tuner_hold            (tuner_hold),
     .sample_empty          (sample_empty),
     .sample_clear          (sample_clear),
+    .sample_busy           (sample_busy),
     .blend_write_reset_n   (blend_write_reset_n),
     .blend_open            (blend_open),
     .blend_clear           (blend_clear),
@@ -86,7 +88,7 @@ module bsm_top #(
   // TUNER DESERIALIZER AND SAMPLE FIFO
   logic        tuner_write_en;
   logic [31:0] tuner_write_data;
-  logic        tuner_word_active;
+  logic        tuner_word_open;
   logic        sample_fifo_full;
   logic        sample_read;
   logic        sample_valid;
@@ -95,12 +97,14 @@ module bsm_top #(
   bsm_tuner_rx u_tuner_rx (
     .clk         (tuner_clk_root),
     .rst_n       (tuner_rx_reset_n),
+    .open_rst_n  (tuner_fifo_reset_n),
     .tuner_i     (tuner_i),
     .tuner_q     (tuner_q),
     .tuner_sync  (tuner_sync),
     .write_en    (tuner_write_en),
     .write_data  (tuner_write_data),
-    .word_active (tuner_word_active)
+    .word_active (),
+    .word_open   (tuner_word_open)
   );
 
   bsm_sample_fifo u_sample_fifo (
@@ -126,10 +130,11 @@ module bsm_top #(
   bsm_tuner_monitor u_tuner_monitor (
     .tuner_clk    (tuner_clk_root),
     .tuner_rst_n  (tuner_monitor_reset_n),
-    .word_active  (tuner_word_active),
+    .word_open    (tuner_word_open),
     .core_clk     (core_clk_root),
     .core_rst_n   (core_reset_n),
     .fifo_empty   (sample_empty & !front_end_busy),
+    .sample_busy  (sample_busy),
     .hold         (tuner_hold),
     .acq_restart  (tuner_restart),
     .partial_word (partial_word)
diff --git a/rtl/bsm_tuner_monitor.sv b/rtl/bsm_tuner_monitor.sv
index d0f7632..69664f6 100644
--- a/rtl/bsm_tuner_monitor.sv
+++ b/rtl/bsm_tuner_monitor.sv
@@ -3,12 +3,13 @@ module bsm_tuner_monitor (
   // TUNER DOMAIN
   input  logic tuner_clk,
   input  logic tuner_rst_n,      // core reset released in the tuner domain
-  input  logic word_active,
+  input  logic word_open,
 
   // CORE DOMAIN
   input  logic core_clk,
   input  logic core_rst_n,
   input  logic fifo_empty,
+  input  logic sample_busy,      // sample FIFO core end draining or clearing
   output logic hold,
   output logic acq_restart,
   output logic partial_word
@@ -67,22 +68,22 @@ module bsm_tuner_monitor (
   end
 
   // WORD IN PROGRESS
-  // The flag is static once the clock has stopped, and it is read only
-  // after sixteen quiet cycles, long after the synchronizer has settled.
-  logic word_active_core;
+  // word_open is static from the moment the hold's reset reaches the deserializer until the clear of
+  // the FIFO's write end, at least four cycles after the hold rises. The instance keeps the name it
+  // has in the layout.
+  logic word_open_core;
 
   bsm_sync2 u_sync_word_active (
     .clk   (core_clk),
     .rst_n (core_rst_n),
-    .d     (word_active),
-    .q     (word_active_core)
+    .d     (word_open),
+    .q     (word_open_core)
   );
 
   // HOLD
-  // The hold is raised as soon as the clock is found missing, so that a
-  // clock that returns during a slow drain cannot finish the partial word
-  // with new bits. Whole samples are still delivered, because the sample
-  // FIFO core end drains before it clears. acq_restart waits for that drain.
+  // The hold is raised as soon as the clock is found missing, so that a clock that returns during a
+  // slow drain cannot finish the partial word with new bits. Whole samples are still delivered,
+  // because the sample FIFO core end drains before it clears. acq_restart waits for that drain.
   logic draining;
 
   always_ff @(posedge core_clk or negedge core_rst_n) begin
@@ -90,14 +91,11 @@ module bsm_tuner_monitor (
       hold <= 1'b0;
       draining <= 1'b0;
       acq_restart <= 1'b0;
-      partial_word <= 1'b0;
     end else begin
-      partial_word <= 1'b0;
       acq_restart <= 1'b0;
       if (missing && !hold) begin
         hold <= 1'b1;
         draining <= 1'b1;
-        partial_word <= word_active_core;
       end else if (toggle_seen) begin
         hold <= 1'b0;
       end
@@ -108,4 +106,21 @@ module bsm_tuner_monitor (
     end
   end
 
+  // PARTIAL WORD
+  // A hold that rises while the core end is already busy finds the deserializer in reset and discards
+  // nothing. Otherwise the flag is judged as the synchronizer's first flop took it two cycles after
+  // the hold rose, long after the hold's reset has reached the deserializer, and before the write end
+  // can be cleared in the fourth cycle.
+  logic [3:0] raised;     // the hold rose 1 to 4 cycles ago
+
+  always_ff @(posedge core_clk or negedge core_rst_n) begin
+    if (!core_rst_n) begin
+      raised <= 4'd0;
+      partial_word <= 1'b0;
+    end else begin
+      raised <= {raised[2:0], missing && !hold && !sample_busy};
+      partial_word <= raised[3] && word_open_core;
+    end
+  end
+
 endmodule
diff --git a/rtl/bsm_tuner_rx.sv b/rtl/bsm_tuner_rx.sv
index 9da4222..9f946c6 100644
--- a/rtl/bsm_tuner_rx.sv
+++ b/rtl/bsm_tuner_rx.sv
@@ -2,12 +2,14 @@
 module bsm_tuner_rx (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        open_rst_n,       // write end clear of the sample FIFO
   input  logic        tuner_i,
   input  logic        tuner_q,
   input  logic        tuner_sync,
   output logic        write_en,
   output logic [31:0] write_data,
-  output logic        word_active
+  output logic        word_active,
+  output logic        word_open
 );
 
   logic [14:0] shift_i;
@@ -25,7 +27,10 @@ module bsm_tuner_rx (
   assign write_data = {shift_i, tuner_i, shift_q, tuner_q};
 
   // WORD FRAMING
+  logic word_active_next;
+
   assign write_en = word_active && (bit_count == 4'd15) && !tuner_sync;
+  assign word_active_next = tuner_sync || (word_active && !write_en);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -42,4 +47,16 @@ module bsm_tuner_rx (
     end
   end
 
+  // WORD OPEN
+  // A copy of word_active that the deserializer's reset does not clear. It follows word_active until
+  // the reset has cleared it and then holds, so that it still shows, after the hold, whether the reset
+  // found a word that had not been written. Only the clear of the FIFO's write end resets it.
+  always_ff @(posedge clk or negedge open_rst_n) begin
+    if (!open_rst_n) begin
+      word_open <= 1'b0;
+    end else if (rst_n || word_active) begin
+      word_open <= word_active_next;
+    end
+  end
+
 endmodule
diff --git a/tb/bsm_tb.sv b/tb/bsm_tb.sv
index 2d63deb..a28ca06 100644
--- a/tb/bsm_tb.sv
+++ b/tb/bsm_tb.sv
@@ -36,7 +36,7 @@ module bsm_tb;
   localparam logic [15:0] REG_RESULTS_DROPPED = 16'h0016;
   localparam logic [15:0] REG_BAD_PACKETS = 16'h0017;
 
-  localparam logic [31:0] ID_VALUE = 32'h4253_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h4253_4D03;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0006;
   localparam logic [31:0] CONTROL_RESTART = 32'h0000_0100;
   localparam logic [31:0] CONTROL_CLEAR_LOCK_LOST = 32'h0000_0200;
diff --git a/tests/unit/cdc/cdc_tb.sv b/tests/unit/cdc/cdc_tb.sv
index ae097b3..0f8e848 100644
--- a/tests/unit/cdc/cdc_tb.sv
+++ b/tests/unit/cdc/cdc_tb.sv
@@ -58,6 +58,8 @@ module cdc_tb;
   logic        rx_write_en;
   logic [31:0] rx_write_data;
   logic        rx_word_active;
+  logic        rx_word_open;
+  logic        sample_busy;
   logic        sample_full;
   logic        fifo_read;
   logic        fifo_valid;
@@ -91,6 +93,7 @@ module cdc_tb;
     .tuner_hold            (tuner_hold),
     .sample_empty          (sample_empty),
     .sample_clear          (sample_clear),
+    .sample_busy           (sample_busy),
     .blend_write_reset_n   (blend_write_reset_n),
     .blend_open            (blend_open),
     .blend_clear           (blend_clear),
@@ -105,12 +108,14 @@ module cdc_tb;
   bsm_tuner_rx u_tuner_rx (
     .clk         (tuner_clk_root),
     .rst_n       (tuner_rx_reset_n),
+    .open_rst_n  (tuner_fifo_reset_n),
     .tuner_i     (tuner_i),
     .tuner_q     (tuner_q),
     .tuner_sync  (tuner_sync),
     .write_en    (rx_write_en),
     .write_data  (rx_write_data),
-    .word_active (rx_word_active)
+    .word_active (rx_word_active),
+    .word_open   (rx_word_open)
   );
 
   bsm_sample_fifo u_sample_fifo (
@@ -131,10 +136,11 @@ module cdc_tb;
   bsm_tuner_monitor u_tuner_monitor (
     .tuner_clk    (tuner_clk_root),
     .tuner_rst_n  (tuner_monitor_reset_n),
-    .word_active  (rx_word_active),
+    .word_open    (rx_word_open),
     .core_clk     (core_clk_root),
     .core_rst_n   (core_reset_n),
     .fifo_empty   (sample_empty & !front_end_busy),
+    .sample_busy  (sample_busy),
     .hold         (tuner_hold),
     .acq_restart  (acq_restart),
     .partial_word (partial_word)
diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
index 138d94a..9471146 100644
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -7,7 +7,7 @@ module xcheck_tb;
   localparam real AUDIO_PERIOD = 88.577;
   localparam int ZERO_RUN = 256;
   localparam int REPLY_LIMIT = 3000;       // core cycles
-  localparam logic [31:0] ID_VALUE = 32'h4253_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h4253_4D03;
   localparam logic [31:0] NCO_VALUE = 32'h0123_4567;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
