diff --git a/doc/interface.rst b/doc/interface.rst
index 384ecb0..f7ad3d1 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -260,7 +260,7 @@ their maximum.
    * - 0x0000
      - ``ID``
      - RO
-     - 0x4253_4D03. Bits 7:0 are the revision, 0x02 from release 1.5 and 0x03 from release 1.6.
+     - 0x4253_4D04. Bits 7:0 are the revision, 0x02 from release 1.5, 0x03 from release 1.6 and 0x04 from release 1.7.
    * - 0x0001
      - ``STATUS``
      - RO
diff --git a/doc/specification.rst b/doc/specification.rst
index 852cd7b..ca0fbd2 100644
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -181,6 +181,12 @@ revision to 0x03, so ``ID`` reads 0x4253_4D03, and counts ``PARTIAL_WORDS``
 from a flag that the deserializer's reset does not clear, four cycles after
 the hold rises (Clocks, resets and crossings, Tuner clock monitor).
 
+Release 1.7 is ECO 4 on the routed layout of release 1.6. It raises the
+revision to 0x04, so ``ID`` reads 0x4253_4D04, and clears that flag also
+through a two-flop release of ``tuner_rst_n`` in the tuner domain, so that a
+word that ``tuner_rst_n`` has discarded is not counted (Clocks, resets and
+crossings, Tuner clock monitor).
+
 Loss of lock
 ~~~~~~~~~~~~
 
diff --git a/doc/units/clocking.rst b/doc/units/clocking.rst
index 5953a08..4a968d6 100644
--- a/doc/units/clocking.rst
+++ b/doc/units/clocking.rst
@@ -92,8 +92,9 @@ MSB first, 16 bits a word. ``tuner_sync`` is high on the first bit of a word.
   edge that captures the 16th. It is the word-in-progress flag.
 - ``word_open`` follows ``word_active`` while the deserializer is out of
   reset. When a reset clears ``word_active``, ``word_open`` keeps the value it
-  had until the clear of the sample FIFO's write end resets it. It therefore
-  shows whether the reset found a word started and not yet written.
+  had until the clear of the sample FIFO's write end or ``tuner_rst_n`` resets
+  it. It therefore shows whether the hold's reset found a word started and not
+  yet written.
 - While the deserializer is in reset every bit is ignored.
 
 The two 15-bit shift registers shift at every edge and have no reset. Only the
@@ -221,13 +222,18 @@ a change is seen every 6 to 8 cycles while the clock runs.
   different gates.
 - A hold that rises while the core end is already busy, after ``tuner_rst_n``
   or before an earlier drain has ended, finds the deserializer in reset and
-  counts nothing. A ``tuner_rst_n`` that falls in the last three or so core
-  cycles before the hold rises has not reached the core end yet, so the hold
-  then counts the word that the pin's reset discarded.
-- A ``tuner_rst_n`` pulse too short for ``u_sync_tuner_reset`` to see resets
-  the deserializer but never starts a clear, so ``word_open`` keeps the word
-  that the pulse dropped until the deserializer runs again, two tuner edges
-  after the pulse. A clock stop before then counts that word.
+  counts nothing.
+- ``tuner_rst_n`` clears ``word_open`` at once through its own synchronizer
+  (``u_reset_tuner_open``), however short the pulse and whether or not the
+  core end sees it. A word that the pin's reset has discarded is therefore
+  never counted, and a hold that comes after it counts nothing. The core
+  reset clears ``word_open`` through the write end's clear, and every other
+  reset of the deserializer is the hold's or comes from a busy core end,
+  whose clear also resets ``word_open``.
+- A ``tuner_rst_n`` that falls after the hold has risen but before the second
+  core edge after it clears ``word_open`` before the synchronizer's first flop
+  takes it, so the word that the hold's reset discarded is then not counted.
+  From the second core edge on, ``tuner_rst_n`` no longer changes the count.
 - The hold resets the deserializer at once. The sample FIFO core end then
   drains and clears the FIFO (next section), and ``acq_restart`` pulses for one
   cycle once the FIFO shows empty. Every whole sample is read before the
@@ -269,6 +275,10 @@ ignoring.
      - tuner
      - The sample end cleared flop
      - Write pointer, read-pointer synchronizer and ``word_open``
+   * - ``u_reset_tuner_open``
+     - tuner
+     - ``tuner_rst_n``
+     - ``word_open``, with ``u_reset_tuner_fifo`` (``tuner_open_reset_n``)
    * - ``u_reset_tuner_monitor``
      - tuner
      - ``core_rst_n``
@@ -372,7 +382,7 @@ Resets alone
    * - ``core_rst_n``
      - The core end of both FIFOs, the monitor, the front end and every counter reset. The deserializer is held in reset until the core end has run again, and the sample FIFO restarts empty. The audio domain is not reset. Its stop flop rises two or three ``audio_clk`` edges later, and the audio end can deliver the words it reads up to then (three at most, four if its synchronizer takes a third edge). The rest of the queue and the holding register are discarded without being counted.
    * - ``tuner_rst_n``
-     - The deserializer resets at once and the word in progress is lost without being counted. The core drains and clears the sample FIFO, and every whole sample is delivered. Counters, the CRC and the monitor keep running.
+     - The deserializer and ``word_open`` reset at once and the word in progress is lost without being counted, also by a hold that follows. The core drains and clears the sample FIFO, and every whole sample is delivered. Counters, the CRC and the monitor keep running.
    * - ``audio_rst_n``
      - ``bsm_blend_out`` resets at once (``blend_valid`` low, ``blend_quality`` 0) and the audio end stops reading. The FIFO and the holding register are discarded without being counted, including a word whose ``blend_valid`` cycle the reset cut short. Words posted until the core end reopens are dropped and counted.
    * - Hold
@@ -492,7 +502,7 @@ names.
      - Single flop output
    * - Open-word flag, tuner to core
      - ``u_tuner_monitor.u_sync_word_active.first``
-     - Single flop output, static from the hold's reset until the write end is cleared, judged two cycles after the hold rises
+     - Single flop output. After the hold's reset it changes only when the write end's clear or ``tuner_rst_n`` clears it, and it is judged two cycles after the hold rises
    * - ``tuner_rst_n`` into the core
      - ``u_clock_reset.u_sync_tuner_reset.first``
      - Pin. Starts the sample FIFO drain and clear. A missed short pulse leaves the FIFO consistent
@@ -514,6 +524,9 @@ names.
    * - Sample end cleared, core to tuner
      - ``u_clock_reset.u_reset_tuner_fifo.first_n``
      - Asynchronous assertion, released while the deserializer is in reset
+   * - ``tuner_rst_n`` for ``word_open``
+     - ``u_clock_reset.u_reset_tuner_open.first_n``
+     - Asynchronous assertion, two-flop release in the tuner domain
    * - ``audio_rst_n``
      - ``u_clock_reset.u_reset_audio.first_n``
      - Asynchronous assertion, two-flop release
@@ -578,6 +591,9 @@ are marked with that domain.
    * - ``tuner_rx_reset_n``, ``tuner_fifo_reset_n``, ``tuner_monitor_reset_n``
      - out
      - Tuner domain resets
+   * - ``tuner_open_reset_n``
+     - out
+     - Reset of ``word_open``: ``tuner_fifo_reset_n`` and ``u_reset_tuner_open`` (tuner)
    * - ``audio_reset_n``, ``audio_fifo_reset_n``
      - out
      - Audio domain resets
@@ -605,7 +621,7 @@ are marked with that domain.
      - Sample write at the 16th bit, ``{I, Q}``
    * - ``open_rst_n``
      - in
-     - ``tuner_fifo_reset_n``, for ``word_open``
+     - ``tuner_open_reset_n``, for ``word_open``
    * - ``word_active``
      - out
      - Word in progress
@@ -799,7 +815,9 @@ the CRC, the mixer stream and the blend words.
    * - ``stops``
      - 40 ``tuner_clk`` stops (0.7 to 2.7 us) and 40 ``audio_clk`` stops (up to 4 us) at random phase within about 27,000 core cycles, then four stops in mid-word whose clock returns for 1 to 4 edges before it stops again
    * - ``tuner_reset``
-     - ``tuner_rst_n`` pulses of 1 to 21 ns and 30 to 430 ns in mid-traffic, pulses during a stop, and a stop in mid-word with ``tuner_rst_n`` falling 10 to 24 core cycles after the last edge
+     - ``tuner_rst_n`` pulses of 1 to 21 ns and 30 to 430 ns in mid-traffic, pulses during a stop, and 22 stops in mid-word with ``tuner_rst_n`` falling in half-cycle steps from 14.25 to 24.75 core cycles after the last edge, before the hold, before the second core edge after it and later
+   * - ``tuner_pulse``
+     - 32 words cut by a ``tuner_rst_n`` pulse that falls 1 ns after a core edge: with the clock already stopped, or running and stopping 0, 1 or 2 rising edges later. Pulses of 5 ns and of 2 to 10.9 ns, which the core end never sees, and of 100 ns. The word must be neither delivered nor counted
    * - ``audio_reset``
      - ``audio_rst_n`` with a full FIFO and holding register, during a stop, short pulses, and in mid-traffic
    * - ``core_reset``
@@ -813,8 +831,10 @@ Besides the data, the testbench checks that a FIFO end is cleared only while
 the logic that moves it is stopped, and that every ``partial_word`` pulse
 comes four cycles after the hold rose. It also checks that the blend output never
 changes between ``audio_clk`` edges while ``audio_rst_n`` is high, and that no
-restart takes longer than its figure. With seeds 100 to 139, all 280 runs
-pass. The runs fail when any of these faults is put back into the RTL:
+restart takes longer than its figure. With seeds 100 to 139, all 320 runs
+pass. In ``tuner_reset`` every seed counts the cut word for falls from 2.25
+cycles after the hold on and not for falls up to 1.75 cycles after it. The
+runs fail when any of these faults is put back into the RTL:
 
 - the tuner reset request clearing the write pointer directly
 - the core reset reaching ``bsm_blend_out``
@@ -831,6 +851,10 @@ pass. The runs fail when any of these faults is put back into the RTL:
 - the partial word judged in another cycle than the fourth, counted while the
   core end is busy, or read from a ``word_open`` that follows ``word_active``
   through the reset or that the write end clear leaves set
+- ``word_open`` cleared without ``tuner_rst_n``, as up to release 1.6
+  (``tuner_pulse`` counts every short pulse's word, and ``tuner_reset`` every
+  fall up to 1.75 cycles after the hold), cleared by the deserializer's reset
+  request or its reset, or cleared by ``tuner_rst_n`` alone
 
 Three guards cannot be seen in a zero-delay simulation, and they rest on the
 reasoning above: the two settle cycles at the start of a drain, which matter
@@ -838,7 +862,9 @@ only when a synchronizer takes a third cycle, the rewrite of the slot under
 the write pointer at every edge, which matters only when a reset races the
 writing edge, and the ``word_active`` term in the enable of ``word_open``,
 which matters only when a tuner edge comes between the reset's arrival and
-``word_active`` clearing.
+``word_active`` clearing. The scan bypass of ``u_reset_tuner_open`` is not seen
+either: in functional mode it passes the synchronizer, and in ``scan_mode`` the
+write end's clear is the pin itself, so the gate still follows the pin.
 
 Size
 ----
diff --git a/doc/units/host.rst b/doc/units/host.rst
index 75cac92..4938c5e 100644
--- a/doc/units/host.rst
+++ b/doc/units/host.rst
@@ -67,7 +67,7 @@ unlisted addresses are ignored, and reads of unlisted addresses return 0.
      - Held in
    * - 0x0000
      - ``ID``
-     - 0x4253_4D03
+     - 0x4253_4D04
      - constant, the revision bits from tie cells
    * - 0x0001
      - ``STATUS``
diff --git a/model/bsm/host.py b/model/bsm/host.py
index 9ed6ca5..274c07f 100644
--- a/model/bsm/host.py
+++ b/model/bsm/host.py
@@ -34,7 +34,7 @@ BLEND_DROPPED = 0x0015
 RESULTS_DROPPED = 0x0016
 BAD_PACKETS = 0x0017
 
-ID_VALUE = 0x42534D03
+ID_VALUE = 0x42534D04
 CONTROL_RESET = 0x00000006
 CONTROL_WRITABLE = 0x00000007
 CONTROL_RESTART = 0x00000100
diff --git a/rtl/bsm_clock_reset.sv b/rtl/bsm_clock_reset.sv
index fdf6069..60f4d5e 100644
--- a/rtl/bsm_clock_reset.sv
+++ b/rtl/bsm_clock_reset.sv
@@ -28,6 +28,7 @@ module bsm_clock_reset (
   // TUNER DOMAIN
   output logic tuner_rx_reset_n,
   output logic tuner_fifo_reset_n,
+  output logic tuner_open_reset_n,     // word_open: FIFO write end clear or tuner_rst_n
   output logic tuner_monitor_reset_n,
 
   // AUDIO DOMAIN
@@ -93,6 +94,19 @@ module bsm_clock_reset (
     .rst_out_n (tuner_fifo_reset_n)
   );
 
+  // The deserializer's open-word flag is cleared by the write end's clear and by tuner_rst_n alone, so
+  // that it never keeps a word that the pin's reset has discarded, even a pulse that the core misses.
+  logic tuner_pin_reset_n;
+
+  bsm_reset_sync u_reset_tuner_open (
+    .clk       (tuner_clk_root),
+    .scan_mode (scan_mode),
+    .rst_in_n  (tuner_rst_n),
+    .rst_out_n (tuner_pin_reset_n)
+  );
+
+  assign tuner_open_reset_n = tuner_fifo_reset_n & tuner_pin_reset_n;
+
   bsm_reset_sync u_reset_tuner_monitor (
     .clk       (tuner_clk_root),
     .scan_mode (scan_mode),
diff --git a/rtl/bsm_config.sv b/rtl/bsm_config.sv
index b91f3bf..f0abd83 100644
--- a/rtl/bsm_config.sv
+++ b/rtl/bsm_config.sv
@@ -67,7 +67,7 @@ module bsm_config #(
   localparam logic [15:0] ADDR_BAD_PACKETS      = 16'h0017;
 
   localparam logic [23:0] ID_PREFIX = 24'h4253_4d;
-  localparam logic [7:0]  REVISION  = 8'h03;
+  localparam logic [7:0]  REVISION  = 8'h04;
 
   // CLOCK GATE
   // The writable registers and the read images run only in write and read
diff --git a/rtl/bsm_top.sv b/rtl/bsm_top.sv
index a0a3653..7c45151 100644
--- a/rtl/bsm_top.sv
+++ b/rtl/bsm_top.sv
@@ -52,6 +52,7 @@ module bsm_top #(
   logic blend_clear;
   logic tuner_rx_reset_n;
   logic tuner_fifo_reset_n;
+  logic tuner_open_reset_n;
   logic tuner_monitor_reset_n;
   logic audio_reset_n;
   logic audio_fifo_reset_n;
@@ -79,6 +80,7 @@ module bsm_top #(
     .blend_clear           (blend_clear),
     .tuner_rx_reset_n      (tuner_rx_reset_n),
     .tuner_fifo_reset_n    (tuner_fifo_reset_n),
+    .tuner_open_reset_n    (tuner_open_reset_n),
     .tuner_monitor_reset_n (tuner_monitor_reset_n),
     .audio_reset_n         (audio_reset_n),
     .audio_fifo_reset_n    (audio_fifo_reset_n),
@@ -97,7 +99,7 @@ module bsm_top #(
   bsm_tuner_rx u_tuner_rx (
     .clk         (tuner_clk_root),
     .rst_n       (tuner_rx_reset_n),
-    .open_rst_n  (tuner_fifo_reset_n),
+    .open_rst_n  (tuner_open_reset_n),
     .tuner_i     (tuner_i),
     .tuner_q     (tuner_q),
     .tuner_sync  (tuner_sync),
diff --git a/rtl/bsm_tuner_rx.sv b/rtl/bsm_tuner_rx.sv
index 9f946c6..b642c84 100644
--- a/rtl/bsm_tuner_rx.sv
+++ b/rtl/bsm_tuner_rx.sv
@@ -2,7 +2,7 @@
 module bsm_tuner_rx (
   input  logic        clk,
   input  logic        rst_n,
-  input  logic        open_rst_n,       // write end clear of the sample FIFO
+  input  logic        open_rst_n,       // write end clear of the sample FIFO, or tuner_rst_n
   input  logic        tuner_i,
   input  logic        tuner_q,
   input  logic        tuner_sync,
@@ -50,7 +50,8 @@ module bsm_tuner_rx (
   // WORD OPEN
   // A copy of word_active that the deserializer's reset does not clear. It follows word_active until
   // the reset has cleared it and then holds, so that it still shows, after the hold, whether the reset
-  // found a word that had not been written. Only the clear of the FIFO's write end resets it.
+  // found a word that had not been written. Only the clear of the FIFO's write end and tuner_rst_n
+  // reset it, so a word that the pin has discarded is never shown as open.
   always_ff @(posedge clk or negedge open_rst_n) begin
     if (!open_rst_n) begin
       word_open <= 1'b0;
diff --git a/tb/bsm_tb.sv b/tb/bsm_tb.sv
index 28c8402..8da9162 100644
--- a/tb/bsm_tb.sv
+++ b/tb/bsm_tb.sv
@@ -36,7 +36,7 @@ module bsm_tb;
   localparam logic [15:0] REG_RESULTS_DROPPED = 16'h0016;
   localparam logic [15:0] REG_BAD_PACKETS = 16'h0017;
 
-  localparam logic [31:0] ID_VALUE = 32'h4253_4D03;
+  localparam logic [31:0] ID_VALUE = 32'h4253_4D04;
   localparam logic [31:0] CONTROL_RESET = 32'h0000_0006;
   localparam logic [31:0] CONTROL_RESTART = 32'h0000_0100;
   localparam logic [31:0] CONTROL_CLEAR_LOCK_LOST = 32'h0000_0200;
diff --git a/tests/unit/cdc/cdc_tb.sv b/tests/unit/cdc/cdc_tb.sv
index e950c6e..6cddf53 100644
--- a/tests/unit/cdc/cdc_tb.sv
+++ b/tests/unit/cdc/cdc_tb.sv
@@ -51,6 +51,7 @@ module cdc_tb;
   logic        blend_clear;
   logic        tuner_rx_reset_n;
   logic        tuner_fifo_reset_n;
+  logic        tuner_open_reset_n;
   logic        tuner_monitor_reset_n;
   logic        audio_reset_n;
   logic        audio_fifo_reset_n;
@@ -99,6 +100,7 @@ module cdc_tb;
     .blend_clear           (blend_clear),
     .tuner_rx_reset_n      (tuner_rx_reset_n),
     .tuner_fifo_reset_n    (tuner_fifo_reset_n),
+    .tuner_open_reset_n    (tuner_open_reset_n),
     .tuner_monitor_reset_n (tuner_monitor_reset_n),
     .audio_reset_n         (audio_reset_n),
     .audio_fifo_reset_n    (audio_fifo_reset_n),
@@ -108,7 +110,7 @@ module cdc_tb;
   bsm_tuner_rx u_tuner_rx (
     .clk         (tuner_clk_root),
     .rst_n       (tuner_rx_reset_n),
-    .open_rst_n  (tuner_fifo_reset_n),
+    .open_rst_n  (tuner_open_reset_n),
     .tuner_i     (tuner_i),
     .tuner_q     (tuner_q),
     .tuner_sync  (tuner_sync),
diff --git a/tests/xcheck/xcheck_tb.sv b/tests/xcheck/xcheck_tb.sv
index 9471146..5c0f8ce 100644
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -7,7 +7,7 @@ module xcheck_tb;
   localparam real AUDIO_PERIOD = 88.577;
   localparam int ZERO_RUN = 256;
   localparam int REPLY_LIMIT = 3000;       // core cycles
-  localparam logic [31:0] ID_VALUE = 32'h4253_4D03;
+  localparam logic [31:0] ID_VALUE = 32'h4253_4D04;
   localparam logic [31:0] NCO_VALUE = 32'h0123_4567;
 
   localparam logic [15:0] ADDR_ID = 16'h0000;
