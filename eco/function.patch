--- a/rtl/bsm_tracker.sv
+++ b/rtl/bsm_tracker.sv
@@ -41,7 +41,10 @@
   output logic [3:0]  event_code,
   output logic [27:0] event_data,
   output logic        scch_valid,
-  output logic [31:0] scch_word
+  output logic [31:0] scch_word,
+
+  // REGISTERS
+  output logic        lock_loss
 );
 
   localparam int SLOTS = 26;
@@ -854,6 +857,7 @@
   assign bc_signal = corr_real[35:0];
   assign bc_energy = energy;
   assign scch_word = control_shift;
+  assign lock_loss = locked_before && !locked;
 
   // Strobes clear in idle and stay on the free-running clock.
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/bsm_config.sv
+++ b/rtl/bsm_config.sv
@@ -23,6 +23,7 @@
   input  logic        locked,
   input  logic        block_sync,
   input  logic        audio_ready,
+  input  logic        lock_loss,       // lock fell without a restart, until the next symbol's update
 
   // COUNTERS
   input  logic [31:0] samples_accepted,
@@ -66,7 +67,7 @@
   localparam logic [15:0] ADDR_BAD_PACKETS      = 16'h0017;
 
   localparam logic [23:0] ID_PREFIX = 24'h4253_4d;
-  localparam logic [7:0]  REVISION  = 8'h01;
+  localparam logic [7:0]  REVISION  = 8'h02;
 
   // CLOCK GATE
   // The writable registers and the read images run only in write and read
@@ -125,14 +126,24 @@
     end
   end
 
-  // PULSES
+  // PULSES AND LOSS OF LOCK
+  // lock_lost runs on the free clock, because neither a loss nor a restart opens the register gate.
+  // lock_loss stays high until the tracker's next update, so a clear by CONTROL bit 9 in that time
+  // is overridden. A restart always wins, because it ends the acquisition that lost the lock.
+  logic clear_lock_lost;
+  logic lock_lost;
+
+  assign clear_lock_lost = write_control & reg_wr_data[9];
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       acq_restart <= 1'b0;
       force_post <= 1'b0;
+      lock_lost <= 1'b0;
     end else begin
       acq_restart <= (write_control & (source_change | reg_wr_data[8])) | tuner_restart;
       force_post <= write_blend_force & reg_wr_data[0];
+      lock_lost <= ~acq_restart & (lock_loss | (lock_lost & ~clear_lock_lost));
     end
   end
 
@@ -183,9 +194,10 @@
   end
 
   // READBACK
+  // lock_lost takes the place of the tie output of STATUS bit 5, whose cell stays in place unread.
   logic [31:0] status_word;
 
-  assign status_word = {24'd0, status_reserved, audio_ready, block_sync, locked, tuner_clock, twiddle_ready};
+  assign status_word = {24'd0, status_reserved[2:1], lock_lost, audio_ready, block_sync, locked, tuner_clock, twiddle_ready};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/bsm_top.sv
+++ b/rtl/bsm_top.sv
@@ -313,6 +313,7 @@
   logic [27:0] event_data;
   logic        scch_valid;
   logic [31:0] scch_word;
+  logic        lock_loss;
 
   bsm_tracker #(
     .BIN_READ_LATENCY (4)
@@ -346,7 +347,8 @@
     .event_code    (event_code),
     .event_data    (event_data),
     .scch_valid    (scch_valid),
-    .scch_word     (scch_word)
+    .scch_word     (scch_word),
+    .lock_loss     (lock_loss)
   );
 
   // QUALITY
@@ -463,6 +465,7 @@
     .locked           (bc_locked),
     .block_sync       (bc_block_sync),
     .audio_ready      (blend_open),
+    .lock_loss        (lock_loss),
     .samples_accepted (samples_accepted),
     .partial_words    ({16'd0, partial_count}),
     .samples_dropped  ({16'd0, dropped_count}),
--- a/model/bsm/tracker.py
+++ b/model/bsm/tracker.py
@@ -204,6 +204,7 @@
         self.history = None
         self.symbol_count = 0
         self.locked = False
+        self.lock_loss = False     # lock fell at the last update, without a restart
         self.good_run = 0
         self.bad_count = 0
         self.slip_last = SLIP_NONE
@@ -347,6 +348,7 @@
             result.scch = word
             event = (EVENT_BLOCK_SYNC, self.symbol_count)
 
+        self.lock_loss = locked_before and not self.locked
         result.locked = self.locked
         result.block_sync = self.block_sync
         result.block_pos = self.block_pos if self.block_sync else 0
--- a/model/bsm/host.py
+++ b/model/bsm/host.py
@@ -34,10 +34,11 @@
 RESULTS_DROPPED = 0x0016
 BAD_PACKETS = 0x0017
 
-ID_VALUE = 0x42534D01
+ID_VALUE = 0x42534D02
 CONTROL_RESET = 0x00000006
 CONTROL_WRITABLE = 0x00000007
 CONTROL_RESTART = 0x00000100
+CONTROL_CLEAR_LOCK_LOST = 0x00000200
 BLEND_FORCE_WRITABLE = 0x00000003
 # high 0x100 lies above every 8-bit Cd/No code, so the blend flag stays 0 until THRESHOLDS is written
 THRESHOLDS_RESET = 0x01000000
@@ -47,6 +48,7 @@
 STATUS_LOCKED = 1 << 2
 STATUS_BLOCK_SYNC = 1 << 3
 STATUS_AUDIO_READY = 1 << 4
+STATUS_LOCK_LOST = 1 << 5
 
 READ_WRITE = (CONTROL, NCO_OFFSET, THRESHOLDS, BLEND_FORCE)
 COUNTERS = (SAMPLES_ACCEPTED, PARTIAL_WORDS, SAMPLES_DROPPED, SAMPLE_CRC,
@@ -136,12 +138,15 @@
         return (self.control >> 2) & 1
 
     def write(self, address, data):
-        """Apply one write and return the pulses it raises in the next cycle."""
+        """Apply one write and return what it raises: acq_restart and force_post pulse in the
+        next cycle, and clear_lock_lost acts at the write's own edge."""
         data &= MASK32
         pulses = []
         if address == CONTROL:
             if (data & 1) != self.source or data & CONTROL_RESTART:
                 pulses.append("acq_restart")
+            if data & CONTROL_CLEAR_LOCK_LOST:
+                pulses.append("clear_lock_lost")
             self.control = data & CONTROL_WRITABLE
         elif address == NCO_OFFSET:
             self.nco_offset = data
--- a/model/bsm/top.py
+++ b/model/bsm/top.py
@@ -32,6 +32,7 @@
         self.blend = []            # quality words posted to the blend
         self.report_samples = []   # accepted-sample index of the window end of each QUALITY report
         self.symbols = []          # per symbol: the tracker's result, the quality report, a decoded frame
+        self.lock_lost = False     # STATUS.lock_lost
 
     def _result(self, kind, payload):
         enabled = self.report_enable if kind == host.QUALITY else self.event_enable
@@ -54,6 +55,7 @@
         spectrum = fft.transform(list(self.window), self.table)
         bins = {index: (int(spectrum[index][0]), int(spectrum[index][1])) for index in tracker.BROADCAST_BINS}
         result = self.tracker.symbol(bins)
+        self.lock_lost = self.lock_lost or self.tracker.lock_loss
         self.mixer.correct(result.corr_freq, result.corr_slip)
 
         words = {index: data for index, data, _ in result.broadcast}
@@ -80,11 +82,16 @@
         event = self.tracker.restart(self.nco_offset)
         if event is not None:
             self._result(host.EVENT, [host.event_word(*event)])
+        self.lock_lost = False
         self.mixer.restart(self.nco_offset)
         self.quality.restart()
         self.pids.restart()
         self.window.clear()
 
+    def clear_lock_lost(self):
+        """CONTROL bit 9: the bit stays set while the loss is still the tracker's last update."""
+        self.lock_lost = self.tracker.lock_loss
+
     def packet_words(self, start=0):
         words = []
         for kind, payload in self.packets[start:]:
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -158,6 +158,85 @@
 release 1.0 layout (one register turned from a reset to a set flop), and
 release 1.2 carries it in the RTL.
 
+Registers
+---------
+
+The register map is in the interface section and the register file in the
+host unit section. From release 1.4 the revision field of ``ID`` (bits 7:0)
+and the reserved ``STATUS`` bits 7:5 come from tie cells of their own
+(``bsm_tie_constant``), so that a change in the metal layers alone can give
+any of these bits another value or another source.
+
+Release 1.5 is ECO 2 on the routed layout of release 1.4. It raises the
+revision to 0x02, so ``ID`` reads 0x4253_4D02, and adds a sticky loss-of-lock
+bit, ``STATUS.lock_lost`` (bit 5), with its clear, ``CONTROL.clear_lock_lost``
+(bit 9). ``STATUS.locked`` shows the lock only at the time of the read. With
+events disabled, a host that polls ``STATUS`` would miss a loss that is
+regained between two reads, and a restart to re-arm a flag would cost the lock
+and block sync. ``STATUS`` bits 7:6 stay reserved and read 0, and ``CONTROL``
+still reads back bits 2:0 only.
+
+Loss of lock
+~~~~~~~~~~~~
+
+A loss of lock is a fall of the tracker's ``locked`` register that no restart
+caused. The tracker judges lock once a symbol, in its ``UPDATE`` state, and in
+the same state loads ``locked_before`` with the value that ``locked`` had
+before the update. An update that loses the lock therefore leaves
+``locked_before`` at 1 and ``locked`` at 0. The tracker's output
+``lock_loss`` (``locked_before`` and not ``locked``) stays 1 from that update
+until the next symbol's update. That is one symbol (241,920 cycles) with the
+tuner, and with injected samples as long as the next symbol takes to arrive. A
+restart clears both registers at the same edge. It ends ``lock_loss`` at once,
+and a lock that a restart ends never raises it.
+
+``lock_lost`` is a flop of ``bsm_config`` on the free-running core clock,
+beside ``acq_restart``, because the register clock gate opens only for
+register accesses and neither a loss nor a restart is one. Core reset clears
+it asynchronously. At every other rising edge it takes the value of the first
+row whose condition held in the cycle before the edge:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 64 36
+
+   * - Condition in the cycle before the edge
+     - ``lock_lost`` after the edge
+   * - ``acq_restart`` (the cycle after a ``CONTROL`` write that restarts, or the tuner monitor's restart)
+     - 0
+   * - ``lock_loss``
+     - 1
+   * - A ``CONTROL`` write with bit 9 set
+     - 0
+   * - None of these
+     - unchanged
+
+At the ports this gives the following behaviour.
+
+- The bit is set at the first edge after the update that lost the lock, three
+  edges before ``STATUS.locked`` falls and the tracker raises its
+  loss-of-lock event. A host that receives the event or reads ``locked`` at 0
+  after a loss therefore reads ``lock_lost`` at 1, unless a restart came in
+  between.
+- A clear acts at the edge at which its write is sampled (``reg_wr_en``), so
+  a ``READ`` of ``STATUS`` later in the stream reads 0 unless the bit has been
+  set again. The write also writes ``CONTROL`` bits 2:0, so the host sends
+  their current values with bit 9 (0x0000_0206 at the reset enables with the
+  tuner as source). A different ``source`` would restart acquisition.
+- A clear while ``lock_loss`` is 1 is overridden and the bit stays set, and a
+  loss in the cycle of a clear sets it. The window runs from the update that
+  lost the lock to the next symbol's update. That symbol's ``QUALITY`` report
+  comes after its update, so a clear sent once the report has arrived holds.
+- A restart clears the bit at the end of its cycle even while ``lock_loss`` is
+  1, because it ends the acquisition that lost the lock. A host that answers
+  a loss with a restart or a retune within the same symbol therefore finds
+  the bit at 0 afterwards.
+- A fall of ``locked`` that a restart causes does not set the bit. The restart
+  reports it as a loss-of-lock event instead (tracker section).
+
+In the RTL, ``lock_lost`` takes the place of the tie output in the ``STATUS``
+read path, and bit 5's tie cell stays in place with its output unread.
+
 Memories
 --------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -260,15 +260,15 @@
    * - 0x0000
      - ``ID``
      - RO
-     - 0x4253_4D01
+     - 0x4253_4D02. Bits 7:0 are the revision, 0x02 from release 1.5.
    * - 0x0001
      - ``STATUS``
      - RO
-     - 0 ``ready`` (twiddle table filled), 1 ``tuner_clock`` (no hold, so 1 from core reset until the tuner clock has run and then been missing for 16 core cycles), 2 ``locked``, 3 ``block_sync``, 4 ``audio_ready`` (the audio end of the blend FIFO is out of reset)
+     - 0 ``ready`` (twiddle table filled), 1 ``tuner_clock`` (no hold, so 1 from core reset until the tuner clock has run and then been missing for 16 core cycles), 2 ``locked``, 3 ``block_sync``, 4 ``audio_ready`` (the audio end of the blend FIFO is out of reset), 5 ``lock_lost`` (the lock fell since the last restart or clear, set and clear rules in the specification, section Registers), 7:6 reserved, read 0
    * - 0x0002
      - ``CONTROL``
      - RW
-     - 0 ``source`` (0 tuner, 1 injected samples), 1 ``report_enable`` (``QUALITY`` packets), 2 ``event_enable`` (``EVENT``, ``CONTROL_WORD`` and ``PIDS`` packets), 8 ``restart`` (write 1 to restart acquisition, reads 0). Reset value 0x0000_0006.
+     - 0 ``source`` (0 tuner, 1 injected samples), 1 ``report_enable`` (``QUALITY`` packets), 2 ``event_enable`` (``EVENT``, ``CONTROL_WORD`` and ``PIDS`` packets), 8 ``restart`` (write 1 to restart acquisition, reads 0), 9 ``clear_lock_lost`` (write 1 to clear ``STATUS.lock_lost`` without a restart, reads 0). Reset value 0x0000_0006.
    * - 0x0003
      - ``NCO_OFFSET``
      - RW
--- a/doc/units/host.rst
+++ b/doc/units/host.rst
@@ -67,16 +67,16 @@
      - Held in
    * - 0x0000
      - ``ID``
-     - 0x4253_4D01
-     - constant
+     - 0x4253_4D02
+     - constant, the revision bits from tie cells
    * - 0x0001
      - ``STATUS``
      -
-     - live inputs: ``twiddle_ready``, not ``tuner_hold``, the tracker's ``bc_locked`` and ``bc_block_sync``, ``blend_open``
+     - live inputs: ``twiddle_ready``, not ``tuner_hold``, the tracker's ``bc_locked`` and ``bc_block_sync``, ``blend_open``. Bit 5 ``lock_lost`` is a flop of ``bsm_config``
    * - 0x0002
      - ``CONTROL``
      - 0x0000_0006
-     - ``bsm_config``, bits 2:0 stored, bit 8 acts and reads 0
+     - ``bsm_config``, bits 2:0 stored, bits 8 and 9 act and read 0
    * - 0x0003
      - ``NCO_OFFSET``
      - 0
@@ -117,7 +117,10 @@
 A write to ``CONTROL`` that changes ``source`` or has bit 8 set raises
 ``acq_restart`` for one cycle, in the cycle after ``reg_wr_en``. The tuner
 monitor's restart pulse after a clock stop is passed on in the same way,
-whatever the source. A write to ``BLEND_FORCE`` with bit 0 set raises
+whatever the source. A write to ``CONTROL`` with bit 9 set clears
+``lock_lost`` at the write's own edge, unless the tracker's ``lock_loss`` sets
+it at that edge (specification, section Registers). A write to
+``BLEND_FORCE`` with bit 0 set raises
 ``force_post`` for one cycle, also in the cycle after the write, when
 ``force_enable`` and ``force_value`` already show the new bits.
 
@@ -288,6 +291,9 @@
    * - ``twiddle_ready``, ``tuner_clock``, ``locked``, ``block_sync``, ``audio_ready``
      - in
      - ``STATUS`` bits 0 to 4
+   * - ``lock_loss``
+     - in
+     - The tracker's lock fell without a restart, until its next update. Sets ``STATUS.lock_lost``
    * - ``samples_accepted``, ``partial_words``, ``samples_dropped``, ``sample_crc``, ``blend_overwrites``, ``blend_dropped``, ``results_dropped``, ``bad_packets`` (32 bits each)
      - in
      - Counters at 0x0010 to 0x0017
--- a/doc/units/tracker.rst
+++ b/doc/units/tracker.rst
@@ -78,6 +78,9 @@
    * - ``scch_valid``, ``scch_word[31:0]``
      - out
      - The control word at the end of each block while in block sync, and at the symbol where block sync is found.
+   * - ``lock_loss``
+     - out
+     - ``locked_before`` and not ``locked``: 1 from the update that loses the lock until the next symbol's update or a restart. Sets ``STATUS.lock_lost`` in the register file.
 
 ``BIN_READ_LATENCY`` is 4 by default, as the FFT's bin read port gives. The
 tracker waits for ``bin_rd_valid`` in the expected cycle, so a later answer
