Verification
============

The top-level testbench, ``tb/bsm_tb.sv``, drives ``bsm_top`` at its ports
only and checks what comes out against the interface section and the reference
model. It was written from the specification, not from the RTL. Each unit also
has its own testbench, described in its unit section. The top-level bench
adds what only the whole block shows: the three clock domains running at their
own periods, resets and clock stops in mid-traffic, scan mode, and the receiver
chain from injected samples to decoded results.

Testbench
---------

The bench is one module with these parts.

- Clocks. ``core_clk`` runs at ``+period_ns`` (11.997 ns by default),
  ``tuner_clk`` at 83.984 ns and ``audio_clk`` at 88.577 ns, at unrelated
  phases. ``scan_mode`` and ``scan_en`` stay at 0 except in the scan mode
  run, and ``scan_in`` carries random bits in every run. A clock that is
  stopped finishes its current half period and then holds its level, so a
  stop lands at a random phase of the word and of the core clock.
- Scan mode. While ``scan_mode`` is 1 the bench holds ``core_clk``,
  ``tuner_clk`` and ``audio_clk`` low at the pins and runs ``scan_clk`` as a
  copy of its own core clock at 40 ns. The host driver, the tuner serializer
  and the monitors then follow ``scan_clk``, which clocks every domain.
- Tuner serializer. It sends 32-bit sample words from
  ``tests/cases/tuner_samples.hex``, I and Q MSB first with ``tuner_sync`` on
  the MSB. Each of the three pins changes at its own random time 6 ns to 38 ns
  after the rising edge. A clock stop or a reset gives up the word in
  progress, and the next word's first bit is sent for the edge that the
  clocking section gives as the first one captured (edge 4 after a clock
  restart, a ``tuner_rst_n`` release or a ``core_rst_n`` release, and edge 6
  after the assertion of a short ``tuner_rst_n`` pulse if that is later). The
  bench keeps its own list of the whole words sent and counts a partial word
  when a clock stop comes after 1 to 15 bits of a word.
- Host input driver. Packets go into a queue and are offered word by word,
  with random idle cycles between words. A word stays on the port until it is
  taken, also across a core reset. After a core reset the host finishes the
  packet on the port, drops the packets behind it and sends 256 zero words.
- Host output monitor. ``host_out_ready`` is random. After every core reset
  the monitor expects at least 256 zero words before the first header. It
  decodes the packets, checks each header's length and reserved bits, and
  sorts the payloads by type. It checks that valid and data hold while a word
  is stalled, and that ``host_in_ready`` and ``host_out_valid`` are low
  during core reset. After every core reset release ``host_in_ready`` must
  stay low for two ``core_clk`` edges, the reset synchronizer's, and in scan
  mode it must rise by the second edge. A packet cut by a core reset is
  counted and dropped.
- Blend monitor. Every ``audio_clk`` cycle with ``blend_valid`` high is one
  delivered word. ``blend_quality`` may change only together with
  ``blend_valid`` or through ``audio_rst_n``, which finds a torn word.
  ``blend_valid`` must be low during audio reset.
- Unknown outputs. From the first reset on, every output is checked at every
  falling edge of ``core_clk`` (host ports, ``scan_out``) and ``audio_clk``
  (blend ports). ``scan_out`` must be 0 outside scan mode. In scan mode it
  is checked only during the shift of the scan mode run, because the
  stitched chains end there. The first unknown value of
  each output is reported and all are counted. This check only bites in a
  four-state simulator.
- SRAM pins. The project's own SRAM models check the clock and select pins
  of every macro port in every run (see Pin checks in the bench).
- Watchdog. A run that is still going after 20 ms of simulated time fails.

The bench drives its core-domain inputs 1 ns after the rising edge of
``core_clk`` and samples outputs at the falling edge, so no result depends on
the order in which a simulator runs processes at one edge. Resets are asserted
2 ns after a ``core_clk`` edge, except the tuner and audio resets of the reset
runs, which come at random phase. Random choices come from a small xorshift
generator per stream, seeded by ``+seed``, so every simulator sees the same
stimulus. At the end of a run the bench stops its clocks, prints what it
checked and its error count, and prints ``BENCH PASS`` or ``BENCH FAIL`` as
the last line.

Reference model and cases
-------------------------

``tests/gen_cases.py`` runs the reference model and writes the stimulus and
the expected results into ``tests/cases/``, which the bench reads with
``$readmemh``. Two modules of the model package serve only this purpose.

- ``bsm.signal`` is the transmitter. It builds OFDM symbols of 2,160 samples
  (112 of cyclic prefix and 2,048 by inverse FFT). The 22 reference
  subcarriers carry the control word, one bit per symbol, differentially BPSK
  coded with the tracker model's phases. The four PIDS subcarriers carry the
  frame from the PIDS model's transmitter. The other subcarriers of both
  primary sidebands carry random QPSK. Symbol 0 is the differential
  reference, so symbols 1 to 32 hold block 0. The signal can be shifted in
  frequency, delayed by a fraction of a sample per symbol, and given white
  noise. The PIDS subcarriers can be sent weaker than the rest, symbol by
  symbol, and chosen references of a symbol can be sent with the wrong sign.
  The signal is scaled so that the largest I or Q value is half of full
  scale, and the scaling is checked against clipping.
- ``bsm.top`` is the receiver chain. It passes accepted samples through the
  mixer, keeps the 2,048-sample window, runs the FFT with the twiddle table
  that the mixer's CORDIC computes, and hands the broadcast bins to the
  tracker, the quality unit and the PIDS decoder. It applies each correction
  at index 0 of the symbol two later, as the mixer does. It returns the result
  packets as the enables of ``CONTROL`` let them through, the blend words and,
  for every ``QUALITY`` report, the index of the last sample of its window.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Case
     - Content
   * - ``workload``
     - 65 symbols (blocks 0 and 1) and 64 samples of the next, then 8 symbols of noise alone, +20 Hz offset against ``NCO_OFFSET`` 0, 20 dB SNR, a delay that drifts from -0.8 samples by 1.6 samples every 33 symbols (slips after symbols 8, 17, 34 and 51, and 68 in the noise), ``THRESHOLDS`` 0x007C_0070. Block 0: control word 0xE240_0C4C (block 0, service mode 1, sideband extension 2), PIDS data 0x1_2345_6789_ABCD_EF0 with a good CRC. Block 1: control word 0xE242_0C67, whose check bit 0 is inverted, PIDS data 0xF_EDCB_A987_6543_210F with CRC bit 0 inverted, sent on PIDS subcarriers at 0.07 of the reference amplitude (21 of the 200 coded bits demap wrong), and symbol 45 with the ten upper references 375 to 546 inverted. Lock at symbol 4, block sync at symbol 32, symbols 45 and 46 bad while locked, the block 1 word reported and missed at symbol 64 with block sync kept, both frames decoded as sent. Loss of lock at symbol 72, which ends block sync in the same symbol.
   * - ``retune_a``
     - Station A: 5 symbols, -25 Hz against ``NCO_OFFSET`` -30 Hz, 15 dB SNR, ``CONTROL`` 0x1 (neither ``EVENT`` nor ``QUALITY`` packets). Lock at symbol 4, and the loss of lock that the restart after it reports once events are enabled.
   * - ``retune_b``
     - Station B: 5 symbols at -40 Hz and 25 dB SNR, then 8 symbols of noise alone, ``CONTROL`` 0x7. Lock at symbol 4 and loss of lock after 8 bad symbols.
   * - ``tuner_samples``
     - 4,096 words of a noisy signal at -140 Hz for the live tuner runs.
   * - ``sample_crc``
     - The model's CRC-32 after each of the first 16 tuner words. The bench checks its own CRC function against it before every run.

Each case has five files: ``_meta`` (sample and symbol counts, the
configuration to write and the values to expect, among them the two blocks'
control words and frames as sent), ``_samples``, ``_results`` (the expected
packets, with those of a closing restart after them), ``_reports`` (the window
end of each report) and ``_blend``. Every file starts with a comment line
naming the generator. The workload's samples take 1.4 MB.

Runs
----

A run is chosen by plusargs. Times are for Verilator 5.046 on one core,
measured by ``tests/bench/run.sh`` on a shared machine, where they vary by
about 30% with its load.

.. list-table::
   :header-rows: 1
   :widths: 20 54 10 8 8

   * - Run
     - Checks
     - Review items
     - Core cycles
     - Time (s)
   * - ``+test=workload``
     - 73 symbols injected through ``INJECT`` packets as fast as the block takes them, with the tuner sending live words and every clock at its own period. Every ``EVENT``, ``CONTROL_WORD``, ``PIDS`` and ``QUALITY`` packet and every blend word equal to the model, both control words and both frames as sent (the second with the CRC flagged bad), ``STATUS.locked`` and ``block_sync``, no result dropped. A ``CONTROL`` write of its own value between two ``INJECT`` packets in symbol 20, which must not restart acquisition. The output is held for 14,000 cycles from before the results of symbol 32, so the PIDS frame waits in its source behind the ``EVENT`` and ``CONTROL_WORD`` packets. The noise after block 1 ends the lock in block sync: the last event is a loss of lock, no block-sync-lost event comes, and ``STATUS.locked`` and ``block_sync`` read 0. Prints ``FIGURE fft_cycles``.
     - R6, R13, R15
     - 1,277,719
     - 23.8 to 28.1
   * - ``+test=clock_stop +seed=1``, ``+seed=2``
     - Live tuner words, 40 ``tuner_clk`` stops (40 to 300 core cycles, most in mid-word) and 40 ``audio_clk`` stops within 50,000 core cycles, forced blend words posted at random and in bursts into a stopped blend. Then eight ``core_clk`` stops that fill the sample FIFO (see Sample FIFO fill). ``SAMPLES_ACCEPTED``, ``SAMPLES_DROPPED``, ``PARTIAL_WORDS`` and ``SAMPLE_CRC`` against the bench's own list of words sent, blend words delivered once and in order with ``BLEND_OVERWRITES`` making up the rest, configuration read back unchanged during and after the stops, no unknown output.
     - R2, R8
     - 34,374, 34,310
     - 0.6
   * - ``+test=ring_stop``
     - A full live window of 2,160 samples after a restart, then a ``tuner_clk`` stop just after a word completes, while the FFT's first stage holds the ring port. Counters and CRC, and no report from the abandoned window.
     - R9
     - 245,609
     - 4.0
   * - ``+test=reset_core``
     - Core reset after 100 words of an ``INJECT`` packet whose payload looks like ``WRITE`` and ``READ`` packets, while a ``READ_DATA`` packet is cut short and three blend words wait behind a stopped ``audio_clk``. A host word on the port in the first cycle after the reset, the zero runs in both directions, every register back at its reset value, ``BAD_PACKETS`` 0, the queued blend words delivered whole and in order or discarded, ``blend_quality`` unchanged, the first tuner word at edge 4 counted. A second core reset inside a ``WRITE`` packet while a blend word crosses to the audio side, with a longer zero run from the host. Two more core resets during a ``tuner_clk`` stop, at tuner edge counts of both parities: no hold while the clock stays stopped (``STATUS`` 0x13), because the monitor arms only at its first toggle, and the counters after the clock returns.
     - R11, R14
     - 20,614
     - 0.3
   * - ``+test=reset_tuner +seed=1``, ``+seed=2``
     - ``tuner_rst_n`` alone: a 5 ns pulse in mid-word, a 5 ns pulse just after the edge that completes a word, 7 tuner cycles with the clock running, asserted and released during a stop, and asserted during a stop and released after the restart. Each time the next word is sent at the first edge allowed. Counters and CRC against the words sent, configuration and ``STATUS`` unchanged.
     - R1, R2, R10
     - 8,720, 8,654
     - 0.2
   * - ``+test=reset_audio``
     - ``audio_rst_n`` with three forced words queued: ``blend_valid`` and ``blend_quality`` clear at once, ``STATUS.audio_ready`` low, posts during the reset counted in ``BLEND_DROPPED``, posts back to back across the release giving a delivered suffix and counted drops. Twelve posts into a stopped blend: the eight queued words and the newest held word delivered, three overwrites counted. ``audio_rst_n`` with a full FIFO and the clock stopped: nothing stale delivered, the next post delivered once. ``audio_rst_n`` again 18 to 24 cycles after a release, while the core end reopens: the post between the two resets dropped and counted, later posts delivered once.
     - R1, R3, R10
     - 5,036
     - 0.1
   * - ``+test=host``
     - Reset value of every register and of unlisted addresses, read-write registers written and read back in one stream, ``restart`` reading 0, writes to read-only and unlisted addresses ignored, a zero-length ``READ``, unknown types 4 to 15 counted with payloads that look like packets, ``INJECT`` with ``source`` clear, a 255-word ``WRITE``, the ``READ`` stall with the output held (``host_in_ready`` low, later packets not taken, the ``READ_DATA`` showing the values of its place in the stream), 30 ``READ`` packets under back-pressure on both streams, forced blend words.
     -
     - 6,000
     - 0.1
   * - ``+test=retune``
     - Station A injected until lock with both result kinds disabled: no packet, ``RESULTS_DROPPED`` unchanged. ``CONTROL`` then enables events without changing ``source``: no event and still locked 300 cycles later. A ``tuner_clk`` stop: a loss-of-lock event within a few cycles of the hold, ``STATUS.tuner_clock`` and ``locked`` low. Station B is injected while the clock is still stopped (3,000 samples must be taken before it returns) and must give the model's results from a fresh start, with the output held across two reports (``RESULTS_DROPPED`` counted, the reports received in order) and a loss of lock after 8 noise symbols. Then the host's restart command and the threshold station (Threshold reset bench).
     - R12
     - 513,348
     - 10.1 to 11.8
   * - ``+test=scan_mode``
     - Scan entry with one ``core_clk`` edge in a core reset cut into the twiddle fill, then a shift of 700 bits with every ``scan_out`` returning its ``scan_in`` stream and no macro clock edge. Then ``scan_mode`` 1 and ``scan_en`` 0 with ``scan_clk`` at 40 ns and the functional clocks stopped. The three resets released together: ``host_in_ready`` by the second edge, every register at its reset value. Registers written and read back, 25 tuner words with the counters and CRC, blend words delivered in order, ``audio_rst_n`` alone clearing the blend output at once and dropping and counting a post, ``STATUS`` 0x13.
     -
     - 4,909
     - 0.2

All twelve runs take 42.6 s together in Verilator with this build on a
machine with a load of about 4, where the runs of the previous revision took
39.4 s and its 65-symbol workload 21.9 s to 24.9 s. The workload's time in the
table is from the same machine. The sign-off command's own bench check
reported 44 s at a load of about 6.

The run list holds ``+test=restart_order`` as well. It writes ``CONTROL``
with ``restart`` set right behind an ``INJECT`` packet and then injects 2,159
samples. Packets take effect in stream order, so these samples are the first
of the new acquisition and must not yet end a symbol, and one more sample
must give the first ``QUALITY`` report. It runs 101,404 core cycles in 1.4 s.

Coverage and mutants
--------------------

The sign-off command measures coverage and mutants over the runs of the list
together:

.. code-block:: sh

   signoff run signoff/bsm.toml --only coverage --out build/signoff/coverage -j 4
   signoff run signoff/bsm.toml --only mutants --out build/signoff/mutants -j 8

The figures below are for the release 1.2 RTL (commit 82d8e23) with the held
bench, from a run with eight jobs; those of the RTL of commit ``2796580`` are
given beside them.

.. list-table::
   :header-rows: 1

   * - Measure
     - Release 1.2
     - Commit 2796580
     - Bar
   * - Lines
     - 98.5% (1,860 of 1,889)
     - 98.4% (1,835 of 1,864)
     - 90%
   * - Branches
     - 98.2% (922 of 939)
     - 98.2% (909 of 926)
     - 90%
   * - Mutants, all modules
     - 28 of 30 caught (survivors 17 and 28, see SRAM port clocks)
     - 30 of 30 caught
     - 26 of 30
   * - Mutants, control logic
     - 20 of 20 caught
     - 20 of 20 caught
     - 14 of 20

The mutants check took 337 s to 372 s with ``-j 8`` and 519 s with ``-j 4``
on the shared machine. The draw replaces a mutant that a proof finds without
effect, so runs can draw slightly different sets.

Two exclusions in ``signoff/bsm.toml`` take out code that no input reaches.

- ``bsm_viterbi``, the ``default`` item of the decoder's mode case. ``mode``
  is a three-bit enum of five states, and reset and every case item load a
  named state, so codes 5 to 7 never occur.
- ``bsm_tracker``, the wait for late bin data (``else`` of ``bin_ready``).
  Inside ``bsm_top`` the FFT answers every bin read after exactly
  ``BIN_READ_LATENCY`` cycles, because its read pipeline never stalls and the
  tracker reads only between ``fft_done`` and ``post_done``, while the FFT
  stays in its post state. The tracker's unit bench drives a slower port.

These branches are reachable but stay uncovered:

- ``RESULTS_DROPPED`` and the tracker's symbol count at saturation, which take
  2^32 dropped results and 2^28 symbols.
- Block sync lost (event 4), which needs two bad control words after block
  sync, that is 97 symbols, 1.7 million core cycles.
- The FIFO full in the sample FIFO's tuner end, and the core end's drain
  finding the FIFO not yet empty. The core takes a sample within a few cycles
  of its arrival, and at the specified tuner rate a word arrives every 112
  core cycles.
- In the mixer, a sample taken in the very cycle of a restart, a correction
  arriving in the cycle of the symbol start that applies the previous one, and
  the table output's saturation, which a sample reaches only when its
  magnitude exceeds 39,797 and the NCO turns it onto the positive Q axis.
- Saturation in the FFT butterfly (a difference of exactly +32,768), in the
  tracker's turned bin and in the quality unit's code, a negative noise
  estimate, the divider's answer for a zero numerator over a denominator at or
  below 0, and a timing window that closes while the tracker is not locked.

Survivors
~~~~~~~~~

We ran the draws of seeds 2, 3 and 4 with ``-j 4``, two at a time, on the
bench of release 1.0, and all four draws on this revision. The default draw
was not rerun on the release bench, whose three earlier runs of it gave 29
and 19 each time. Each mutants check took 900 s to 1,220 s. A survivor is
answered by a test or by a proof that it changes no output of its module, or
it stays open with its reason.

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 64

   * - Draw
     - All logic, of 30 (bar 26), before and after
     - Control, of 20 (bar 14), before and after
     - Survivors after this revision and their answers
   * - default
     - 29, 29
     - 19, 19
     - 7 and 112 proved by ``fft_write_addr`` and ``tracker_block_pos``.
   * - ``--seed 2``
     - 25, 25 (miss)
     - 18, 18
     - 13 proved by ``viterbi_decoder_gate``. 5 and 25 argued, not proved.
       24 (scan out), 28 (scan mode only), 95 (long counter) and 101 (live
       symbol after a core reset) open.
   * - ``--seed 3``
     - 22, 23 (miss)
     - 16, 16
     - 28 caught by ``+test=scan_mode``. 99 proved by ``host_tx_issue``. 3
       argued, not proved. 6, 21 and 104 (decoder), 10 (live symbol after a
       core reset), 13 (divider), 18 (scan out), 22 (sample FIFO full), 90
       (reset in one cycle) and 105 (two control words held) open.
   * - ``--seed 4``
     - 22, 24 (miss)
     - 19, 19
     - 28 caught by ``+test=scan_mode``. 7 proved by
       ``tuner_monitor_quiet_count``. 21 argued, not proved. 8 (divider), 12
       and 91 (decoder), 19 (scan out) and 25 (sample FIFO full) open.

The draws of seeds 2, 3 and 4 stay below the all-logic bar. Mutant 18 of
seed 4 was the quality unit's instant code in the run before, where it
survived, and a register address compare in the run after, where it was
caught.

We ran the three draws again on the release 1.2 RTL with the held bench
(``signoff run --only mutants --seed N``, seeds 2 and 3 side by side with
``-j 4``, seed 4 with ``-j 8``; 1,266 s, 1,396 s and 624 s). The draw follows
each expression's text, so the port gates and register groups moved part of
it, and the survivors below are new draws as often as old ones. None of them
has been answered by a test or a proof yet.

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 64

   * - Draw
     - All logic, of 30 (bar 26)
     - Control, of 20 (bar 14)
     - Survivors on the release 1.2 RTL
   * - ``--seed 2``
     - 25 (miss)
     - 18
     - 5 (``event_enable`` never reset), 6 (quality ``valid`` held at 1),
       19 (decoder gate test enable held at 1), 25 (scan out 9), 26 (first
       flop of the blend write reset never reset); control 95 (symbol count
       bit 17) and 101 (block event code bit 2)
   * - ``--seed 3``
     - 23 (miss)
     - 15
     - 4 (FFT ``index`` never reset), 7 and 22 (decoder), 13 (divider), 14
       (``~scan_mode`` dropped from ring bank 2's port A gate), 19 (scan out
       14), 23 (sample FIFO full); control 90 (quality ``symbol_pending`` never
       reset), 95 (twiddle port A closing flag held at 1), 99 and 105 (host
       transmit), 104 (CRC abort)
   * - ``--seed 4``
     - 22 (miss)
     - 18
     - 7 (tuner monitor quiet count), 8 (divider), 12 (decoder), 17 (store
       bank 0 port A closing flag never reset), 19 (quality instant code), 21
       and 23 (decoder gate test enable held at 0, at scan out 15 and at the
       FFT datapath gate), 25 (sample FIFO read pointer synchronizer); control
       91 (decoder) and 96 (``~scan_mode`` dropped from store bank 1's port B
       gate)

Four of them touch only the release 1.2 clock gates: 14 of seed 3 and 96 of
seed 4 clock a macro port in scan shift, which the scan run's macro clock
count looks for on a netlist, and 95 of seed 3 and 17 of seed 4 change the
closing edge, which ``tests/unit/sram`` and ``tests/sramclock`` look for.
The pin checks in the bench now catch all four, and the scan mode run's
shift catches the scan out mutants 25 of seed 2, 19 of seed 3 and 21 of
seed 4 (SRAM port clocks, Pin checks in the bench).

The new test is a check of the clock phase in scan mode. Every domain then
runs on the rising edge of ``scan_clk``, so the host and blend outputs read a
quarter period after a falling edge must equal those read a quarter period
after the rising edge before, unless a reset pin moved in between. It fails
at once when the test clock input of the core or the audio clock mux is
inverted (mutant 28 of seeds 3 and 4). It adds 3,070 checks to the scan mode
run and no cycles. On one machine at a load of about 7 the twelve runs took
29.5 s with the release bench and 29.6 s with this one, run by run in turn.

Release 1.2 survivors on the release 1.3 bench
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The bench of release 1.3 holds the pin checks of the SRAM models, the scan
entry of the scan mode run, the sample FIFO fill of the clock stop runs, the
written-state and scan-mode resets of the core reset run and the threshold
station of the retune run (the subsections below). The workload run and its
cases are unchanged. We ran the three draws again on the merged bench
(``signoff run --only mutants --seed N -j 2``, the three side by side, 1,794 s
to 2,252 s), and the default draw on the pin checks alone (``-j 3``, 1,104 s).

.. list-table::
   :header-rows: 1
   :widths: 10 13 13 64

   * - Draw
     - All logic, of 30 (bar 26), release 1.2 bench and now
     - Control, of 20 (bar 14), release 1.2 bench and now
     - Survivors left
   * - default
     - 28, 30
     - 20, 20
     - none
   * - ``--seed 2``
     - 25, 27
     - 18, 18
     - 6, 19, 26; control 95 and 101
   * - ``--seed 3``
     - 23, 26
     - 15, 17
     - 4, 7, 13, 22; control 99, 104 and 105
   * - ``--seed 4``
     - 22, 25 (miss)
     - 18, 19
     - 7, 8, 12, 19, 23; control 91

Each survivor of the release 1.2 draws and its answer:

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Mutant
     - Change
     - Answer
   * - seed 2, 5
     - ``event_enable`` never reset
     - caught by ``reset_core`` (written-state reset)
   * - seed 2, 6
     - quality ``valid`` held at 1
     - open: argued to change no output, because lock needs four measured symbols and ``valid`` rises at the first; the proof over ``bsm_top`` was undecided
   * - seed 2, 19
     - decoder gate test enable held at 1
     - open: it changes only the test-enable pin of a register clock gate, which no port shows in the RTL
   * - seed 2, 25
     - scan out 9
     - caught by ``scan_mode`` (every ``scan_out`` returns its ``scan_in`` stream)
   * - seed 2, 26
     - first flop of the blend write reset synchronizer never reset
     - open: argued to change no output; the harness proof in ``tests/mutants/open.toml`` was undecided after 600 s and 1,500 s
   * - seed 2, control 95 and 101
     - symbol count bit 17; block event code bit 2
     - open: they show after 131,072 and 97 symbols
   * - seed 3, 4
     - FFT ``index`` never reset
     - open: argued as before; a proof of the FFT was undecided after 600 s
   * - seed 3, 7 and 22; seed 4, 12 and control 91
     - decoder
     - caught by the PIDS unit bench at the first wrong decision word; a top-level decode needs 33 symbols, about 9 s of bench time
   * - seed 3, 13
     - divider ``busy`` inverted on start
     - caught by the tracker unit bench (post-processing bound of 470 cycles); at the top the FFT figure moves from 11,837 to 11,857 cycles, inside the 12,000 limit
   * - seed 3, 14; seed 4, control 96
     - ``~scan_mode`` dropped from a port gate
     - caught by ``scan_mode`` (no macro clock edge in scan mode)
   * - seed 3, 19; seed 4, 21
     - scan out 14; decoder gate test enable at scan out 15
     - caught by ``scan_mode``
   * - seed 3, 23; seed 4, 25
     - sample FIFO full compare; read pointer synchronizer
     - caught by ``clock_stop`` (sample FIFO fill)
   * - seed 3, control 90
     - quality ``symbol_pending`` never reset
     - caught by ``reset_core`` (scan-mode reset pulse)
   * - seed 3, control 95; seed 4, 17
     - twiddle port A closing flag held at 1; store bank 0 port A closing flag never reset
     - caught in every run by the SRAM models' pin checks (idle clocking; clocking in reset)
   * - seed 3, control 99
     - host transmit ``issue``
     - proved by ``host_tx_issue`` in ``make mutant-proofs``
   * - seed 3, control 104
     - CRC abort stuck
     - caught by the PIDS unit bench only
   * - seed 3, control 105
     - a second control word over a held one
     - open: it needs two control words 65 symbols apart behind a held output
   * - seed 4, 7
     - tuner monitor quiet count
     - proved by ``tuner_monitor_quiet_count``; the sign-off's draw does not count the proof
   * - seed 4, 8
     - divider saturates also for a denominator of exactly 1
     - open: it changes only a division of 0 by 1, which ends in 1 cycle instead of 11 with the same quotient, as the tracker section allows
   * - seed 4, 19
     - quality ``log_done`` held at 1 at the instant code
     - open: argued to change no output; a proof without the host parser cannot hold, because a free ``force_post`` can hold the report back
   * - seed 4, 23
     - FFT datapath gate test enable held at 0
     - open: test-enable pin only, as seed 2, 19

Proofs
^^^^^^

``make mutant-proofs`` runs ``tests/mutants/run.sh``, which takes the proofs
of ``tests/mutants/proofs.toml`` in turn. An entry there names the module and
its file, the line and text of the mutant's edit and of the fault's, the
registers that the edit feeds, the signals to cut and, where needed, an
invariant. Each proof copies one
RTL file with the edit, reads both versions of the module with Yosys, builds
a miter and decides it in ABC (signal correspondence, a bounded search of 40
cycles, then ``pdr``). It runs from a start of zeros with every input free,
the resets included.

- An SRAM becomes ports. Its address and write data are compared only while
  its port is selected, and both designs read the same free data.
- A flop behind a latch clock gate moves to the gate's clock, with the
  gate's enable as its own. Where a module has more than one clock, each
  clock gets a free tick, which covers every order of their edges.
- Only outputs that the edited registers reach are compared. A cut signal
  becomes a free input, and the script refuses a cut that the edit reaches.
- An invariant of the unedited design, where one is given, is proved on that
  design alone, and the miter then counts a difference only while the
  invariant has held in every cycle so far.

Each proof also runs with a real fault at the same place and must find the
difference. Exit status 0 is equal, 1 is a difference and 2 is undecided,
which includes a missing tool, a failed step and a time-out. The target
passed in 7 min 31 s and 7 min 38 s, of which ``host_tx_issue`` takes about
4.5 minutes:

.. list-table::
   :header-rows: 1

   * - Proof
     - Mutant
     - Fault at the same place
     - Fault found in cycle
   * - ``fft_write_addr``
     - default 7
     - ``write_bank_high == 2'(bank)`` stuck at 0
     - 10
   * - ``tracker_block_pos``
     - default 112
     - ``!locked`` stuck at 0 on line 740
     - 4
   * - ``viterbi_decoder_gate``
     - seed 2, 13
     - decoder clock gate enable stuck at 0
     - 7
   * - ``tuner_monitor_quiet_count``
     - seed 4, 7
     - bit 0 of the quiet count increment inverted
     - 21
   * - ``host_tx_issue``
     - seed 3, 99
     - ``state == IDLE`` stuck at 0 in the issue logic
     - 265

The invariant of ``host_tx_issue`` is ``state != 2'd3``. Given
``state != 2'd1`` instead, which is false, its own proof fails in cycle 279
and the script exits undecided.

For mutant 7 the store banks that a butterfly does not write take the high
write address, but stay idle in the next cycle, because bin reads begin two
cycles after the last butterfly write request. For mutant 112 a loss of lock
leaves the block position at 2, which only block sync reads, and block sync
ends in the same branch. The workload checks that rule at the top level: its
8 symbols of noise end the lock at symbol 72 in block sync, and with
``!locked`` stuck at 0 in line 740 it fails four checks.

Open survivors
^^^^^^^^^^^^^^

These are argued to change no output, but our proofs do not decide them:

- Mutant 5 of seed 2 holds ``valid`` at 1 in the blend decision. Lock needs
  four measured symbols after a restart or reset and ``valid`` rises at the
  first, so the decision never sees lock without ``valid``. The argument
  spans the tracker and the quality unit. A proof over ``bsm_top``, with the
  tracker's symbol decisions and the packetizer's other sources cut, was
  stopped undecided after 14 minutes in ``pdr``.
- Mutant 25 of seed 2 leaves the first flop of the blend write end's reset
  synchronizer without reset. The write end is then released one core cycle
  early, while the blend FIFO stays closed for longer.
- Mutant 3 of seed 3 leaves the FFT index without reset. The index is loaded
  at every start and the ring reads it only with ``ring_rd_en``. Within the
  FFT module ``ring_rd_offset`` does change while ``ring_rd_en`` is low, and
  the proof of the whole FFT was undecided after 300 s.
- Mutant 18 of seed 4 in the run before holds ``log_done`` at 1 where the
  quality unit takes its instant code. The code then takes values during the
  normalization, but the last one is the same. The packetizer reads
  ``report_word`` only with ``report_valid``, while within the quality module
  the proof finds ``report_word`` changed in cycle 25 with
  ``report_valid`` low.
- Mutant 21 of seed 4 ties the test pin of the FFT datapath clock gate to 0,
  so the clock is gated in scan mode too. The flops behind it are read only
  under the pipeline's valid flags or an SRAM enable. Its proof was
  undecided after 2,400 s.

These change outputs, but no run within the time budget reaches them:

- Scan out (mutant 24 of seed 2, 18 of seed 3 and 19 of seed 4). In the RTL
  ``scan_out`` is ``scan_in`` gated by ``scan_mode``, a stand-in for the
  chains stitched after placement. The sign-off command also runs the bench
  on the final netlist, where ``scan_out`` is the last flop of a chain, so
  the bench does not check it in scan mode. The scan test checks the chains.
- Mutant 28 of seed 2 selects the survivor RAM in scan mode. No run decodes a
  PIDS frame in scan mode.
- Mutant 95 of seed 2 holds bit 17 of the symbol count, which shows after
  131,072 symbols.
- Mutant 101 of seed 2 and mutant 10 of seed 3 leave ``locked_before`` and
  the quality ``valid`` without reset. Both show in the first symbol after a
  core reset in lock, but a ``CONTROL`` write that selects injection restarts
  acquisition and clears both. A symbol from the live tuner takes 2,160
  words, about 242,000 core cycles, which the time budget of the runs does
  not allow.
- Mutant 90 of seed 3 leaves the quality unit's pending flag without reset,
  which needs a core reset in the one cycle in which the flag is set.
- The decoder (mutants 6, 21 and 104 of seed 3, 12 and 91 of seed 4). Both
  frames of the workload still decode right, the second through 21 wrong bits
  of 200. A case nearer the decoder's limit would be needed.
- The sample FIFO full flag (mutant 22 of seed 3 and 25 of seed 4). The tuner
  end finds the FIFO full only if the core end stops reading for eight words,
  and in the specified conditions the core takes a sample within a few
  cycles.
- Mutant 13 of seed 3 loads the divider's ``busy`` from ``saturate``. A
  division that does not saturate would then never finish, and the mutant
  passes all runs, so no run starts one.
- Mutant 8 of seed 4 lets the divider also saturate for a denominator of
  exactly 1, which differs only with a zero numerator.
- Mutant 105 of seed 3 takes a second control word over a held one. That
  needs two control words, 31 symbols apart, behind a held output.

Sample FIFO, divider and decoder on the release 1.2 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These survivors of the release 1.2 draws sit in the sample FIFO's full flag,
the tuner monitor, the tracker's divider, the decoder and the CRC abort. We
applied each by hand to a copy of the RTL and ran it against the checks named
below. Mutants 23 of seed 3 and 25 of seed 4 were also run from the sign-off's
own mutated netlist of their draw, built with this bench.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Mutant
     - Change
     - Answer
   * - seed 3, 23
     - ``read_gray_tuner[3]`` stuck at 0 in the full compare of the sample FIFO
     - Caught by ``+test=clock_stop``, both seeds (Sample FIFO fill)
   * - seed 4, 25
     - Bit 3 of the read pointer synchronizer in the tuner domain stuck at 1
     - Caught by ``+test=clock_stop``, both seeds
   * - seed 4, 7
     - Bit 3 of the quiet count increment inverted
     - Proved by ``tuner_monitor_quiet_count``, whose mutant is this one. Rerun on this RTL, equal, with its fault found in cycle 21
   * - seed 3, 13
     - The next state of the divider's ``busy`` inverted
     - Caught by the tracker unit bench (symbol time). Open at the top level
   * - seed 4, 8
     - ``denominator <= 0`` read as ``denominator <= 1`` in the divider's saturation
     - Open, only the latency of a division of 0 by 1 changes
   * - seed 3, 7 and 22, seed 4, 12
     - A label bit of butterfly 6 stuck at 1, an odd branch bit of butterfly 3 stuck at 1, and an odd sum bit of butterfly 4 stuck at 0 in the compare
     - Caught by the PIDS unit bench. Open at the top level
   * - seed 4, control 91
     - Decision bit 7 loaded in the wrong cycles of a step, so it holds the decision of state 31
     - Caught by the PIDS unit bench. Open at the top level
   * - seed 3, control 104
     - ``candidate_valid`` never set, so the search keeps no best state and the traceback starts from the state that the last one left
     - Caught by the PIDS unit bench. Open at the top level

Sample FIFO fill
^^^^^^^^^^^^^^^^

At the end of both ``clock_stop`` runs the bench stops ``core_clk`` at the pin
eight times while the tuner goes on sending. Each stop starts 30 core cycles
after a tuner word completes, with the FIFO empty. The FIFO must take the next
eight words and drop the 1 to 3 words after them, and ``core_clk`` returns
just after the last dropped word, which leaves the following word 16 tuner
edges to find room. The bench takes the dropped words out of its list of words
sent, so the counters and the CRC check every word that was kept. Each stop
moves the read pointer by 9 or 10 places, so the eight stops reach both halves
of its 16 values.

The interface never stops ``core_clk``. We stop it because no specified input
keeps the core from reading for eight words (a sample waits at most 8 cycles
for the ring), and only a full FIFO exercises the full flag and the read
pointer that the tuner end compares with. The stops add 1,478 and 1,695 core
cycles and 75 and 77 tuner words to the runs of seeds 1 and 2, and about
0.05 s of CPU time to each (0.52 s against 0.56 s and 0.58 s, mean of five
runs on one core at a machine load of about 8).

Mutant 23 of seed 3 declares the FIFO full too early or too late whenever the
read pointer is in the upper half of its range, and mutant 25 of seed 4 does
the same in the lower half. Both fail both runs, from the hand copy built
without assertions and from the sign-off's mutated netlist:

.. code-block:: text

   clock_stop: SAMPLES_ACCEPTED 248 + SAMPLES_DROPPED 18 and SAMPLE_CRC b9f55d69 do not match the 277 words sent (0 of them may be lost)

A hand copy built with assertions, as ``tests/bench/run.sh`` builds, stops
earlier at the FIFO's own ``read_fill_bounded``.

Divider
^^^^^^^

Mutant 13 of seed 3 inverts the whole next state of ``busy``. The idle divider
then toggles ``busy``, and a division that does not saturate runs its ten
steps on every other cycle. The quotient is the same, but ``done`` comes after
21 cycles instead of 11. The sign-off's log of this mutant in the workload
shows every result equal and ``FIGURE fft_cycles`` 11,857 against 11,837,
well within the 12,000 of the specification. The tracker section gives 470
cycles from ``fft_done`` to ``post_done`` as the worst case for the bench's
bin port, with up to 11 cycles for each division. The tracker unit bench now
fails a symbol that takes longer, in its five cases with a fixed read latency.
On mutant 13 all five fail, for example:

.. code-block:: text

   symbol 8: post_done 490 cycles after fft_done, at most 470

At the top level the bench cannot see ``fft_done``, and only a bound on
``fft_cycles`` at the workload's own figure would catch the 20 cycles. We did
not add such a bound, because the specification does not give one.

Mutant 8 of seed 4 saturates a division of 0 by exactly 1. The quotient is 0
either way, and ``done`` comes after 1 cycle instead of 11, which the tracker
section allows. No check against the specification can tell the two apart,
and the earlier ``done`` is a change at the divider's output, so no proof of
ours applies. The mutant passes the tracker unit bench with the new check.

Decoder and CRC abort
^^^^^^^^^^^^^^^^^^^^^

The PIDS unit bench (``tests/unit/pids``, ``ACS_UNITS`` 16 in Verilator)
fails all five decoder mutants without a change. It compares every decision
word with the model, so mutants 7, 22, 12 and 91 fail at the first step that
they change in its first decode. Mutant 104 decodes the clean and the
correctable blocks right and fails on the frame of the block with too many
errors to correct (46 hard errors):

.. code-block:: text

   decode 1 step 0 decisions e45b27d81ba4d827, model e41b27d81be4d827
   frame cd3c3b986d0788b26045 crc_ok 0, model cd3c3b986d073229736e 0

The sign-off's mutants check runs the top-level bench alone, where a decode
needs lock, block sync and 25 demapped symbols. That is 33 symbols, about
580,000 core cycles at the workload's rate or about 9 s in Verilator, more
than the quarter of the bench's 32.8 s that new runs may add. So the draws
still count these mutants. A run that stops the tuner clock just at the quiet
count would not show mutant 7 of seed 4 either, because the proof shows it
equal, so we did not add one.

Draws after these checks
^^^^^^^^^^^^^^^^^^^^^^^^

We reran the draws of seeds 3 and 4 on this bench, one at a time with
``-j 3`` (1,558 s and 1,156 s). The unit bench checks do not count there.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - Draw
     - All logic, of 30 (bar 26), before and after
     - Control, of 20 (bar 14), before and after
     - Newly caught
   * - ``--seed 3``
     - 23, 24 (miss)
     - 15, 15
     - 23, by ``+test=clock_stop +seed=1``
   * - ``--seed 4``
     - 22, 23 (miss)
     - 18, 18
     - 25, by ``+test=clock_stop +seed=1``

Both ``clock_stop`` runs also pass in the four-state simulator on the RTL and
on the synthesized netlist of the release 1.2 RTL, with the same counters as in
Verilator. The macro clock monitor of ``tests/sramclock`` passes them too, so
no core clock stop cuts an SRAM burst.

Release 1.2 draws: resets, quality unit and host output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This part answers the survivors of the release 1.2 draws that leave a
register without reset, touch the quality unit or the block event, or hold
the host output.

The bench already has twelve runs, the most that the sign-off command
accepts, so the new checks continue the ``+test=reset_core`` run after its
own (``tb/bsm_tb_written_reset.svh``). We did not start the registers from
random values. The sign-off command gives every run its own start value
(all ones in the mutant check, random values and all ones on the netlists),
and a ``+verilator+rand+reset+2`` entry in ``design.json`` would override it
for that run, because the simulator takes the last such argument. A random
start would also reach a register without reset only where its start value
differs from the reset value, so the run resets from a written state
instead, which reaches the same faults on every start.

- Core reset from a written state. ``CONTROL`` 0x1 (injected samples,
  reports and events off), random ``NCO_OFFSET`` and ``THRESHOLDS`` and
  ``BLEND_FORCE`` 0x3 are written and read back, then a core reset follows
  and every register must read its reset value. The earlier core resets of
  the run all came from ``CONTROL`` with ``event_enable`` set and
  ``BLEND_FORCE`` 0.
- Reset pulse as a symbol is done. The run enters scan mode with the three
  resets asserted, where the reset pins reach the registers without the
  synchronizers. It injects one symbol of 2,160 random samples after a
  restart and times its ``QUALITY`` header from the last sample (11,785
  cycles). After a reset it injects the same symbol again and pulses the
  three resets for 10 ns, inside one ``scan_clk`` cycle, 4 cycles before the
  header would come. That is the cycle after the quality unit marks the
  symbol done. No ``QUALITY`` report and no blend word may follow, and
  ``BLEND_DROPPED`` and ``RESULTS_DROPPED`` must read 0.

Notes on the scan mode part:

- Every reset there takes the three pins together. In scan mode a core reset
  alone clears the blend FIFO's write end under a running reader, which the
  FIFO's ``read_fill_bounded`` assertion stops.
- The span is measured in scan mode. In functional mode the same symbol's
  header came 6 cycles later (11,791), so a span taken there missed the
  cycle.
- The SRAM macros get no clock in scan mode, so the symbol is transformed
  from whatever their outputs hold. In Verilator that is a fixed two-state
  value and both passes see the same data. In the four-state simulator
  (``tools/simulate -f build/bench/bench.f --top bsm_tb +test=reset_core``)
  it is unknown, the quality unit's normalizer never ends, and the run
  fails with ``scan mode: 0 QUALITY reports for one injected symbol``. The
  rest of the run passes there.
- The offset of 4 cycles from the pending flag to the header (report,
  packetizer holding register, issue, output register) is taken from the
  RTL. A deeper packetizer would move the pulse off the cycle without any
  check failing on the design, so the figure must follow such a change.

The draw of seed 2 on this bench (``signoff run signoff/bsm.toml --only
mutants --seed 2 -j 3``, 1,451 s) catches 26 of 30 (bar 26) and 18 of 20
control mutants, where the held bench caught 25 and 18. Mutant 5 now fails
the ``reset_core`` run, and the survivors are 6, 19, 25 and 26 and control
95 and 101. The draw of seed 3 (``-j 2``, 2,330 s) catches 23 of 30, as
before, and 16 of 20 control mutants, one more than the held bench: control
90 fails ``reset_core``. Its survivors are 4, 7, 13, 14, 19, 22 and 23 and
control 95, 99, 104 and 105. The draw of seed 4 was not rerun.

``make mutant-proofs`` passes with the ``files`` key added (5 proofs and
their faults, 10 of 10), ``host_tx_issue`` among them. In a build with
``--x-initial unique`` the extended ``reset_core`` run passes from a random
start (``+verilator+rand+reset+2 +verilator+seed+3``). From all ones, and
from the random start of seed 11, the RTL assertions ``window_intact`` and
``bin_port_latency`` fire at the first core edge (6 ns), before the reset
has acted, and the ``host`` run stops there too, so that is not due to the
new part. The sign-off command's mutant build has no assertions.

The run grew from 20,613 to 87,772 core cycles. With ``tests/bench/run.sh``
the twelve runs took 43.5 s before (load about 5, ``reset_core`` 0.27 s) and
47.2 s after (load about 8, ``reset_core`` 2.50 s). The sign-off command's
own check (``--only design,bench``) passes on this bench and reports 41 s
for the runs in all, with its note that more than 40 s slows the netlist
and mutant checks.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Draw, mutant
     - Change
     - Answer
   * - seed 2, 5
     - ``event_enable`` never reset
     - Caught by the core reset from a written state. On an RTL copy with
       the flop's reset removed: ``core reset from a written state: CONTROL
       is 00000002, expected 00000006``.
   * - seed 3, control 90
     - quality ``symbol_pending`` never reset
     - Caught by the reset pulse in scan mode. On an RTL copy with the
       flag's reset removed: ``BLEND_DROPPED ... is 00000001, expected
       00000000`` and one ``QUALITY`` report after the pulse.
   * - seed 3, control 99
     - ``state == IDLE`` stuck at 1 in the packetizer's issue
     - Proved by ``host_tx_issue``, whose edit is this mutant (line 64). It
       passes on the release 1.2 RTL. The draw keeps 99 as a survivor,
       because its own proof gives up after about a minute.
   * - seed 2, 26
     - first flop of the blend write reset synchronizer never reset
     - Open, argued: the write end leaves reset one core cycle early. In
       functional mode its reset needs both reset pins low, which also holds
       ``blend_open`` and ``blend_clear`` low through the core reset and
       clears the read end. In the early cycle no word is posted or
       published, and the read pointer synchronizer takes the read pointer,
       which is 0, so every register but the synchronizer's own flops holds
       the design's value. In scan mode the synchronizer is bypassed. The proof
       ``blend_write_reset_first`` of ``tests/mutants/open.toml`` takes the
       clock and reset logic, the blend FIFO and the blend output register
       together and swaps in the mutated synchronizer. It was undecided after
       600 s, and again after 1,500 s (``python3 tests/mutants/prove.py blend_write_reset_first
       --table tests/mutants/open.toml``). A proof entry may name further
       sources with ``files``, here the proof tops of
       ``tests/mutants/harness.sv``.
   * - seed 4, 19
     - ``log_done`` stuck at 1 where the instant code is taken
     - Open, argued: the code takes the normalizer's passing values, and its
       last one is the design's. The packetizer reads the report only with
       ``report_valid``, one cycle after the symbol is done, and a
       ``BLEND_FORCE`` post delays that by one cycle at most, because the
       host parser cannot post in two cycles running. Passing values exist
       only while the next symbol's code is normalized, at least five cycles
       later and in practice thousands. A proof over the quality unit and
       the packetizer alone cannot hold, because with ``force_post`` free a
       report can wait that long, and one with the host parser and the
       register file too was not tried.
   * - seed 2, 6
     - quality ``valid`` held at 1 in the blend decision
     - Open, argued as mutant 5 of seed 2 above: lock needs four measured
       symbols and ``valid`` rises at the first.
   * - seed 3, 4
     - FFT ``index`` never reset
     - Open, argued as mutant 3 of seed 3 above.
   * - seed 2, control 95
     - ``symbol_count`` bit 17 stuck at 0
     - Open: shows after 131,072 symbols.
   * - seed 2, control 101
     - ``block_event_code`` bit 2 stuck at 0
     - Open: only the block-sync-lost event (code 4) sets bit 2, which
       needs two missed control words after block sync, 97 symbols or about
       1.7 million core cycles.
   * - seed 3, control 105
     - ``scch_full`` stuck at 0
     - Open: two control words behind a held output, 65 symbols or about
       1.1 million core cycles.

SRAM port clocks
----------------

The port clock gates of the SRAM wrappers (design review, P1) are checked by
two benches of their own and, from this revision, in every run of the
top-level bench. The kit's SRAM model shows no open row, so a wrapper without
the closing edge passes a bench that looks only at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - What it does
     - Seen failing on
   * - ``tests/unit/sram``
     - Both wrappers, with and without a used port B, under random bursts of 1 to 20 cycles and gaps of 0 to 20, resets cut into bursts, and scan entries in reset with random enables and shift activity. At the macro pins: an edge in every selected cycle, a closing edge with ``csb`` high after every burst and every reset, ``clk1`` equal to ``clk0`` and ``csb1`` high for an unused port B, no macro clock edge in scan mode, no unknown clock or select after reset, and read data against a reference memory. Seed 1: 24,502 cycles, 7,488 closing edges, 0 errors, about 1 s.
     - eight faults in ``faults/``, among them the enable without the cycle before, an unused port B clock tied to 0 and the flags of the cycle before reset to 0 (``fault.sh``)
   * - ``tests/sramclock``
     - A monitor bound into both macro models, in the bench's workload on the RTL or a netlist: every rising edge with ``csb`` low must be followed within 1.5 core periods by another, the last edge before every stop and before every reset release must load ``csb`` high, and no clock or select is unknown after reset. On the RTL: 8.7 million edges, 3.4 million closing edges, 400,404 stops, 0 errors, 30 s to 40 s. ``make signoff`` runs it on the final netlist.
     - a store wrapper whose port B drops the closing edge, a small RAM with its pins crossed, and the flags of the cycle before reset to 0 (``selftest.sh``)

With the held bench, the sign-off draw on the release 1.2 RTL caught 28 of
30 mutants (bar 26) and 20 of 20 control mutants. Its two survivors, 17
(``a_select_last`` inverted in a store wrapper) and 28 (the twiddle RAM's
``a_select_last`` stuck at 0), drop the closing edge. Both are caught by the
two checks above and now by the bench itself.

Pin checks in the bench
~~~~~~~~~~~~~~~~~~~~~~~

The bench runs with our own models of the two SRAM macros,
``tb/models/bsm_sram_models.v``. They keep the timing of the kit's model
(inputs registered at the rising edge, data unknown 1 ns later, a read 3 ns
after the falling edge) and check the clock and select pins of each port. The
bench gives them the core reset, scan mode and core period through the
package ``bsm_sram_pins``, adds their errors to its own and prints one
``macro pins`` line per run. ``signoff/bsm.toml`` names the same file as the
model of both macros, so the sign-off's bench, gate-level and mutant runs
check the pins too. The sign-off does not accept a bench that binds into the
design, which is why the checks sit in the models and not in a bound monitor.
``tests/sramclock`` and ``tests/clockstop`` build the bench with the same
models, and ``tests/sramclock`` keeps its own monitor as the check on the
final netlist.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Rule at each port
     - Checked
   * - An edge that loads ``csb`` low is followed by another within 1.5 core periods, and the last edge before a core reset release and before the end of the run loads ``csb`` high.
     - every edge and release
   * - Outside scan mode, a port is clocked at every ``core_clk`` rise of a core reset.
     - every release
   * - Otherwise a port is clocked only with ``csb`` low and once after each burst. The reset synchronizer keeps the ports in reset for two edges after the pin is released, and the flag of the cycle before adds a third, so three edges after a release are allowed. A port whose ``csb`` never falls in a run is not held to this rule (port B of the ring banks, the twiddle RAM and the survivor RAM, and RAMs that the run leaves idle).
     - end of the run
   * - No edge while ``scan_mode`` is 1, and no unknown ``csb`` at an edge.
     - every edge

The checks start at the second ``core_clk`` rise of the power-up reset,
because the bench holds ``core_rst_n`` low from time 0 and the gates' latches
hold an unknown enable through the first high phase. In the workload they see
8.7 million edges and 3.4 million closing edges.

The scan mode run now enters scan mode as the interface gives it. After the
power-up reset the core reset is released, which starts the twiddle fill, and
asserted again 100 to 1,500 cycles later. Exactly one ``core_clk`` edge
passes in that reset, and ``scan_mode`` rises at the next falling edge. With
every reset released and ``scan_en`` high, the bench then shifts 700 bits of
random ``scan_in``. Each ``scan_out`` bit must return its ``scan_in`` stream at
one delay for the whole shift: 0 in the RTL, where ``scan_out`` is ``scan_in``
gated by ``scan_mode``, and up to 600 shifts for a stitched netlist, whose
chains return it after 36 to 519 shifts (below). The resets are asserted before ``scan_en``
falls, because in a netlist the shift leaves every flop at a random value,
and the functional traffic in scan mode follows as before. The host output
monitor pauses while ``scan_en`` is 1. The run now takes 4,909 core cycles
instead of 3,077. The list already holds twelve runs, the most that the
sign-off takes, so the entry and the shift are part of this run and not a run
of their own.

The checks and the longer scan run add about 6% to the bench's time. In six
passes of the twelve runs, each run side by side with the same pass of the
previous revision's bench on the shared machine (load 3 to 8), the previous
bench took 43.1 s on average and this one 45.6 s, single pairs ranging from
2% faster to 17% slower.

We ran the bench on the final netlist of the release 1.2 sign-off run (the
run recorded at commit d755737) in Verilator, built as the sign-off's gate
runs build it, but with these models. The scan mode run passes from two
random starts, and the chains return ``scan_in`` after 519, 512, 512, 512,
513, 519, 512, 512, 512, 512, 512, 512, 512, 509, 36 and 310 shifts (chains
0 to 15). The host, ``reset_core``, ``retune`` and workload runs pass on it
from one random start each, with the same edge counts as on the RTL plus 20
edges of the first reset cycle. These netlist runs used the models of commit
1c29469, which apply the same rules as the ones now in the file. The scan
mode run (two starts) and ``reset_core`` were repeated with the models of
commit 8cb3f9e and pass. In the four-state simulator the scan mode, host and
``reset_core`` runs pass on the RTL with these models, the scan entry with no
unknown pin, and ``tests/sramclock/selftest.sh`` and the ``tests/clockstop``
selftest pass with them as well. The other runs were not repeated there.

We saw each check fail on mutants applied by hand to a copy of the RTL,
built with random initial values as in the sign-off's mutant runs. The copy
without a mutant passes all twelve runs.

.. list-table::
   :header-rows: 1
   :widths: 12 34 14 40

   * - Mutant
     - Change
     - Runs failed
     - First error
   * - default, 17
     - store bank 0, ``a_select_last`` inverted
     - all 12
     - ``u_store_bank0 ... (port 0): core_rst_n released while the last edge (6.0 ns) loaded csb low``, then ``clock rose at 0 of the 10 core_clk rises of the core reset released now``
   * - default, 28
     - twiddle RAM, ``a_select_last`` stuck at 0
     - all 12
     - ``u_twiddle_ram ... (port 0): core_rst_n released while the last edge (6.0 ns) loaded csb low``
   * - seed 4, 17
     - store bank 0, ``a_select_last`` never reset
     - all 12
     - ``u_store_bank0 ... (port 0): clock rose at 0 of the 10 core_clk rises of the core reset released now``
   * - seed 3, 95
     - twiddle RAM, ``a_select_last`` stuck at 1 in the port A gate enable
     - all 12
     - ``u_twiddle_ram ... (port 0): clock rose in 604425 idle cycles, the first at 186.0 ns`` (workload)
   * - seed 3, 14
     - ring bank 2, ``~scan_mode`` stuck at 1 in the port A gate enable
     - scan mode
     - ``u_ring_bank2 ... clock rose in scan mode``, at both ports
   * - seed 4, 96
     - store bank 1, ``~scan_mode`` stuck at 1 in the port B gate enable
     - scan mode
     - ``u_store_bank1 ... (port 1): clock rose in scan mode``
   * - seed 2, 25
     - ``scan_chain_tail[9]`` stuck at 1
     - scan mode
     - ``scan_out[9] does not return scan_in[9] at any delay up to 600 shifts``
   * - seed 3, 19
     - ``scan_chain_tail[14]`` stuck at 0
     - scan mode
     - the same for bit 14
   * - seed 4, 21
     - ``scan_mode`` stuck at 0 at the A pin of ``u_scan_out_gate[15]``
     - scan mode
     - the same for bit 15
   * - seed 2, 19
     - decoder clock gate, test enable stuck at 1
     - none
     -
   * - seed 4, 23
     - FFT datapath clock gate, test enable stuck at 0
     - none
     -

Past the power-up release the closing rule alone finds both default mutants
in the workload: 399,168 stops of store bank 0 port A 24.0 ns after an edge
that loaded ``csb`` low, and 74,866 of the twiddle RAM 96.0 ns after one.

The sign-off's own draw (``signoff run signoff/bsm.toml --only mutants -j
3``, default seed) on commit 8cb3f9e catches 30 of 30 mutants and 20 of 20
control mutants in 1,104 s. It records 17 and 28 as caught by ``host``, with
the errors of the table above. The same draw on commit 1c29469, the first
version of the models, gave the same figures.

Mutants 19 of seed 2 and 23 of seed 4 stay survivors. They change only when
a register clock gate passes the clock: the decoder's gate also outside scan
mode while the decoder is idle, and the FFT datapath's gate no longer in scan
mode while the FFT is idle. No run shows either at a port, and the RTL has no
chains through those flops. They show at the gate's test pin, where the bench
may not look, and in the chains of a netlist built from the mutant, which we
did not build.

Release 1.4 checks
------------------

Release 1.4 keeps release 1.3's bench and cases unchanged. Its own checks:

- ``make equiv-1.3`` proves the synthesized netlist of release 1.4 equal to
  release 1.3's RTL, taken from git at commit ae4a8e7, so the eleven tie cells
  give exactly the constants that release 1.3 folds into its read logic. Its
  selftest moves the load of revision bit 1 to the other output of its tie
  cell, and the proof must not pass.
- ``flow/check_spares.py`` counts every island's cells and ties on a DEF and
  measures the reach of every register to the nearest island centre. Its bad
  inputs (``tests/spares/run.sh``) are an island removed, a register moved
  out of reach and a spare input untied, each of which must fail, and the
  same in ECO mode. It runs on the placed DEF in CI and on the final DEF in
  ``make signoff``.
- The scan flush and the floorplan check leave the spare flops out by name.
  The clock report and the unconstrained-endpoint check see no spare flop,
  because a tied clock pin carries no clock.
- On release 1.4's RTL the sign-off's default draw catches 29 of 30 and 20 of
  20. The survivor is the FFT write address mutant (``write_bank_high ==
  2'(bank)`` stuck at 1), which ``fft_write_addr`` of ``make mutant-proofs``
  proves to change no output. The sign-off's own proof of it was undecided
  within its time.

ECO 2 checks
------------

ECO 2's bench changes stand in ``eco/bench.patch`` and apply, with the
function, to a copy of the tree. They were written from the patched
specification. The twelve runs stay, and two of them carry the new checks,
with stimulus at the ports only:

- ``workload``: a ``CONTROL`` clear during block sync at symbol 40, after
  which the model's results must still match (the clear keeps lock and block
  sync), ``lock_lost`` set after the final loss, and a ``CONTROL`` restart
  inside that loss's window that clears it without an event.
- ``retune``: the restart that ends station A's lock does not set the bit; a
  clear inside station B's loss window is overridden; relock with the bit
  kept; a tuner reset and an audio reset alone, each with a ``STATUS`` read
  at the first core edge after the pin releases, keep it; a clear while
  locked clears it and keeps lock; a second loss and relock with only
  ``INJECT`` packets between them and the next poll (a flop on the register
  file's gated clock misses it); a tuner clock stop restart clears it; a loss
  after the threshold station, a clear at its event that is overridden, and a
  core reset in mid-packet that clears it.
- ``host`` reads ``ID`` 0x4253_4D02 and ``CONTROL`` bit 9 as 0, and the
  four-state bench of the copy expects the new ``ID``.

``tests/eco2/run.sh`` runs every run and the four-state run on the patched
copy, then applies each of 16 faults to a scratch copy and requires the
named run to fail with the named error: 24 expectations, all met in about 55
minutes (one Verilator build a fault). ``tests/eco2/run.sh --four-state
NETLIST`` runs the copy's four-state bench on its RTL and on a netlist, as
the ECO sign-off does.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Fault
     - Caught by
     - What it changes
   * - ``no_set``
     - workload, retune
     - the tracker's loss input tied to 0
   * - ``clear_restarts``
     - workload, retune
     - bit 9 also restarts acquisition
   * - ``loss_over_restart``
     - workload
     - a loss wins over a restart
   * - ``restart_not_clearing``
     - retune
     - a tuner clock stop restart leaves the bit
   * - ``restart_fall_sets``
     - retune
     - the fall of lock at a restart sets the bit
   * - ``loss_edge_only``
     - retune
     - the bit is set for the first cycle of the loss only
   * - ``cleared_by_relock``
     - retune
     - a relock clears the bit
   * - ``tuner_reset_clears``, ``audio_reset_clears``
     - retune
     - a tuner or audio reset clears the bit
   * - ``host_held_by_tuner_reset``
     - retune
     - the host waits out a tuner reset
   * - ``clear_missing``
     - retune
     - bit 9 does nothing
   * - ``gated_clock``
     - retune
     - the flop on the register file's gated clock
   * - ``loss_after_nine``
     - retune
     - the tracker loses lock after nine bad symbols
   * - ``lost_reset``
     - retune
     - no core reset on the flop
   * - ``clear_read_back``
     - host, retune
     - bit 9 reads back as written
   * - ``old_revision``
     - host, retune, four-state
     - ``ID`` 0x4253_4D01

Not seen at the ports: a clear that wins over a loss in the same cycle. The
loss condition lasts until the tracker's next symbol update, so a clear that
wins is overridden one cycle later, and the two designs differ only for a
clear in the window's last cycle, which no port event times. Equivalence of
the ECO layout with the patched RTL covers it there. A clear just after the
window closes is not tested either. The runs of the patched bench take about
48 to 50 s in all, against about 42 s before, which is over the 40 s at which
the sign-off notes that gate-level and mutant runs get slow.

ECO 3 checks
------------

ECO 3's test changes stand in three patches that apply after ECO 2's, with
the function between them:

- ``eco/eco3_sweep.patch`` adds ``gap_sweep`` to the clocking unit bench,
  written from the rule that a word is delivered or counted as partial, never
  both. One word's last edge comes 15 to 24 core cycles after the one before,
  in quarters of a cycle from 16 to 22 and at random phase, after its 15th bit
  and again after its 8th. Where the 16th edge came before the hold, the word
  must be delivered once with its data and not counted; where the hold came
  first, counted once and not delivered. On release 1.5's RTL it fails at
  17.25 to 19.75 cycles after the 15th bit, the word written, delivered and
  counted (seeds 100 to 139, every seed failing from 18.00 to 19.00).
- ``eco/eco3_bench.patch`` adds a check, in every run of the clocking unit
  bench, that each ``partial_word`` pulse comes four core cycles after the
  hold rose, four stops in mid-word whose clock returns for 1 to 4 edges
  before the next stop (``stops``), and ``tuner_rst_n`` falling 10 to 24 core
  cycles after the last edge of a stop in mid-word (``tuner_reset``), where
  the word counts only if the core end was not yet busy when the hold rose.
  In the top-level bench's ``clock_stop`` runs, after the 40 random stops,
  the clock stops in mid-word at bit 1, 8 and 15, returns for 1, 2 and 3
  edges and stops again. ``PARTIAL_WORDS`` is read after every stop and must
  rise by one at the first and not at the second, and the final counters
  stay exact. This adds about 1,350 core cycles to each run.
- The function patch changes the ``ID`` that the top-level and four-state
  benches expect to 0x4253_4D03.

``tests/eco3/run.sh`` runs the clocking unit bench and the top-level and
four-state benches on the patched copy, runs the unit bench with the sweep on
release 1.5's RTL, where it must fail by a double count, and applies six
faults to the mend, each of which must fail the unit bench with its own error,
and a seventh, ``open_reset_unwired`` (the word flag's clear tied off in
``bsm_top``), which only the top-level ``clock_stop`` run can see. ``--unit``
runs the unit parts alone, in CI. The whole script took 3.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Fault
     - What it changes, and what finds it
   * - ``judged_late``, ``judged_early``
     - the judgement a cycle later (the hold's term inverted) or a cycle earlier; the four-cycle check
   * - ``busy_ignored``
     - a hold counts while the core end is busy; ``tuner_rst_n`` before the hold
   * - ``flag_ignored``
     - every hold counts a word; the gap sweep
   * - ``open_cleared_by_reset``
     - ``word_open`` follows ``word_active`` through the reset; the gap sweep
   * - ``open_frozen_in_reset``
     - ``word_open`` changes only while ``word_active`` is high; short restarts between two stops

The ``word_active``
term of ``word_open``'s enable cannot be seen in a zero-delay simulation: the
reset clears ``word_active`` in the same step, so an enable of ``rst_n``
alone behaves alike, and a formal comparison of the two deserializers found
them equal. It matters only for a tuner edge between the reset's arrival at
``word_open`` and ``word_active`` clearing.

ECO 3 counted a word that ``tuner_rst_n`` had discarded: a pulse of about
5 ns in mid-word, which ``u_sync_tuner_reset`` misses, followed by a clock
stop within two tuner edges, or a longer pulse that fell in the last three or
so core cycles before the hold. The pulse reset the deserializer but started
no clear, so ``word_open`` kept the word. ECO 4 mends it (next section).

ECO 4 checks
------------

ECO 4's test changes stand in ``eco/eco4_bench.patch``, which applies after
ECO 3's patches and before ECO 4's function, and were written from the
patched clocking section, Tuner clock monitor:

- ``tuner_pulse``, a new run of the clocking unit bench, cuts 32 words with a
  ``tuner_rst_n`` pulse that falls 1 ns after a core edge. The clock is
  already stopped, 4 to 9 core cycles before the pulse (case A), or runs and
  stops after 0, 1 or 2 more rising edges (B0 to B2). Each case gets a 5 ns
  pulse, two of 2 to 10.9 ns, which end before the next core edge, and one of
  100 ns, twice. The clock stays low 60 to 160 core cycles, and no word comes
  for 40 edges after it returns. Each cut word must leave one hold, no
  ``partial_word`` pulse, ``PARTIAL_WORDS`` and ``SAMPLES_ACCEPTED``
  unchanged and the word not delivered.
- ``tuner_reset`` now lets ``tuner_rst_n`` fall in half-cycle steps, a quarter
  cycle off a core edge, from 14.25 to 24.75 core cycles after the last edge
  of a stop in mid-word, and judges each fall from the hold's rising edge:
  the word counts only if the pin fell after the second core edge that
  follows the hold. The run fails unless falls land before the hold, inside
  that window and after it.
- The top-level ``reset_tuner`` runs add a 5 ns pulse in each of cases A and
  B0 to B2 and read ``PARTIAL_WORDS`` through the host after each.
- The function patch changes the ``ID`` that the top-level and four-state
  benches expect to 0x4253_4D04.

On release 1.6's RTL the unit bench fails in every short pulse of every case
(6 of 6 each, ``PARTIAL_WORDS rose by 1, expected 0``), passes every long
pulse, and in ``tuner_reset`` counts falls from 2.75 cycles before the hold
to 1.75 after it. The top-level ``reset_tuner`` runs failed all four cases on
release 1.6's RTL with seeds 1 and 2. On ECO 4's RTL all 320 unit runs pass on
seeds 100 to 139, every seed finding the first counted fall at 2.25 cycles
after the hold and the last uncounted at 1.75.

``tests/eco4/run.sh`` runs the unit bench and the top-level and four-state
benches on the patched copy, the unit bench with the new tests on release
1.6's RTL, which must fail as above, and five faults of the mend. ``--unit``
runs the unit parts alone, in CI.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Fault
     - What it changes, and what finds it
   * - ``open_without_pin``
     - ``word_open`` cleared by the write end's clear alone, as in release 1.6; ``tuner_pulse``
   * - ``open_from_request``
     - the synchronizer fed from the deserializer's reset request; the gap sweep, ``stops``, ``tuner_reset``
   * - ``open_cleared_by_rx_reset``
     - ``word_open`` also cleared by the deserializer's reset; as the one before, with the same errors
   * - ``open_without_clear``
     - ``word_open`` cleared by ``tuner_rst_n`` alone; short restarts between two stops
   * - ``open_reset_unwired``
     - ``bsm_top`` gives ``word_open`` the write end's clear in the place of the new reset; the top-level ``reset_tuner`` run alone

The scan bypass of ``u_reset_tuner_open`` is not seen by any bench: tied off
in a faulty copy, the unit bench and the top-level ``scan_mode`` and
``reset_tuner`` runs still pass, because in ``scan_mode`` the write end's
clear is the pin itself. In the layout the bypass keeps the chain's data off
``word_open``'s reset during shift, which the scan flush may see; no faulty
layout was tried. A release through the pin alone, without the two flops, is a
matter of recovery and removal, which a zero-delay simulation cannot show. The
top-level case is thin: one 5 ns pulse per case and seed, with no random
widths and no long pulses.

Status
------

- Verilator: every run of the list passes on the RTL of this revision, also
  from random initial values (``--x-initial unique`` with
  ``+verilator+rand+reset+1``, the sign-off's own mutant build).
- Four-state simulator: every run of the list passes on the RTL and on the
  synthesized netlist of ``build/bsm/synth/synth.v``, except the scan mode
  part of ``reset_core`` (Release 1.2 draws: resets, quality unit and host
  output), which fails on the RTL and was not run on the netlist. On the
  netlist the workload takes 3.9 minutes and the others 1 s to 60 s. The 73-symbol
  workload has so far run on the RTL alone, where it passes in 9.0 s.
- ``+test=restart_order`` failed on the RTL before commit 29ce65f: the last
  sample of the ``INJECT`` packet before the restart command still waited in
  the front end and became index 0 of the new acquisition. The front end now
  drops a sample that waits at a restart, and the run passes in Verilator.

Figures
-------

``FIGURE fft_cycles`` is taken from port events only. For each symbol of the
workload it counts the core cycles from the ``host_in`` handshake of the last
sample of the symbol's window to the first cycle in which the header of that
symbol's ``QUALITY`` packet is valid. The span holds the mixer, the ring
write, the FFT, the tracker's reads, the quality unit and the packetizer, so
it is an upper bound of the FFT's own cycles. The bench prints the largest of
the values, leaving out symbol 32, whose report the bench holds on purpose:
11,837 against the specification's 12,000.

The simulator rate was measured on the 65-symbol workload run (1,140,163 core cycles).

.. list-table::
   :header-rows: 1

   * - Simulator
     - Time
     - Rate
   * - Verilator 5.046, ``tests/bench/run.sh`` build, one thread
     - 14.7 s to 18.2 s
     - about 62,000 to 77,000 core cycles/s
   * - The four-state simulator (``tools/simulate``), one thread
     - 6.5 s, with its compile
     - about 175,000 core cycles/s

Reproducing
-----------

From the project root:

.. code-block:: sh

   python3 tests/gen_cases.py               # rewrites tests/cases/ from the model
   sh tests/bench/run.sh                    # builds into build/bench/ and runs every run
   sh tests/bench/run.sh "+test=reset_core" # one run
   build/bench/obj/bsm_tb +test=host +period_ns=11.997

``run.sh`` takes runs as arguments, each written as its plusargs, and runs the
whole list without them. It builds with copies of the PDK's SRAM models in
``build/bench/kit/`` whose ``VERBOSE`` parameter defaults to 0, because the
bench may not override it inside the design and the originals print every
access. The logs are in ``build/bench/``. The file list that it writes,
``build/bench/bench.f``, also runs in the four-state simulator:

.. code-block:: sh

   tools/simulate -f build/bench/bench.f --top bsm_tb +test=host +period_ns=11.997

Threshold reset bench
---------------------

The reset value of ``THRESHOLDS`` is 0x0100_0000 (ECO 1 of release 1.1,
carried in the RTL from release 1.2). Release 1.2 held the release 1.1
bench unchanged. Release 1.3 extends four of its twelve runs and keeps the
workload run and its cases as they were (Release 1.2 survivors on the
release 1.3 bench). The model's
``THRESHOLDS_RESET`` follows the RTL, and every generated case writes its
thresholds explicitly.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks of the reset value
   * - ``workload``
     - ``THRESHOLDS`` stays at its reset value through the locked symbols 4 to 27 (24 words with an estimate, codes 0x64 to 0x7B) and is written at the first packet boundary 400 samples after the window of symbol 28. The run checks that exactly 28 blend words came before the write, that every one of them has flag 0, and that the flag then rises at symbol 28 (code 0x7C, equal to ``high``) and falls at symbol 44 (0x62, below ``low``), word by word against the model and against the hysteresis rule. The write adds no cycle.
   * - ``retune``
     - ``THRESHOLDS`` is not written until station B is done. Station A's locked word (code 0x78, above the case's ``high`` of 0x70) and station B's eight locked words have flag 0 in the blend words and in the ``QUALITY`` reports. Forcing after station A gives exactly 0xE878 and 0x6878. ``THRESHOLDS`` still reads 0x0100_0000 after the restart at the tuner clock stop and after the host's restart command, and keeps a written value across a further restart.
   * - ``host``, ``reset_core``, ``scan_mode``, ``clock_stop``
     - The reset readback of 0x0100_0000, after every core reset of ``reset_core`` and in the reads during the stops of ``clock_stop`` (seed 1). In ``host``, two forced words right after reset are exactly 0xC000 and 0x4000, and ``THRESHOLDS`` is unchanged by them.

In release 1.1 this bench was run once on the release 1.0 RTL, without the
new reset value. Six runs failed, as they must: workload (72 errors), retune (21),
reset_core (4), clock_stop seed 1 (4), host (2) and scan_mode (1). Some of the
lines:

.. code-block:: text

   workload blend word 4 is 0000a864, the model gives 00002864
   station A: blend word 4 is a878, the flag must be 0 with THRESHOLDS 01000000
   after the restart at the tuner clock stop: THRESHOLDS is 00000000, expected 01000000
   host: reset values: THRESHOLDS is 00000000, expected 01000000

Threshold station
~~~~~~~~~~~~~~~~~

The retune run ends with a third acquisition, after the host's restart
command and with ``THRESHOLDS`` still at its reset value. Its case,
``threshold``, sends the 22 references alone at a constant state with
``NCO_OFFSET`` 0, so every symbol repeats the one before, the noise estimate
is exactly 0 and the filtered code is 0xFF from the first estimate on. From
symbol 6 two references drop to 0.6 of their amplitude, and from symbol 7 a
third. ``THRESHOLDS`` is written to 0x00A0_008F at the first packet boundary at
least 1,800 samples into the window of symbol 5 (sample 1,950). That is
about 3,000 cycles after the word of symbol 4 and 1,700 before the window
ends, and the bench checks that exactly five blend words came before the
write took effect. The model takes the same write between symbols 4 and 5,
and every blend word and ``QUALITY`` report is compared with it. The flags
are also checked against the hysteresis rule, as in the other two runs.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 8 54

   * - Symbol
     - Code
     - ``THRESHOLDS``
     - Flag
     - Shows
   * - 0 to 3
     - 0, 0xFF
     - 0x0100_0000
     - 0
     - No estimate, then not locked
   * - 4
     - 0xFF
     - 0x0100_0000
     - 0
     - The reset value holds the flag at the top of the code range, in the first locked symbol
   * - 5
     - 0xFF
     - 0x00A0_008F
     - 1
     - Set 95 codes above a written ``high``
   * - 6
     - 0x8F
     - 0x00A0_008F
     - 1
     - Held in the band, at ``low``
   * - 7
     - 0x8D
     - 0x00A0_008F
     - 0
     - Cleared below the band

``tests/gen_cases.py`` stops if the model's codes, lock or flags leave this
pattern. The case adds 152,353 core cycles to the retune run (360,995 to
513,348) and none to the workload. On one core at a load of 5 to 10, with
the two builds run by run in turn, the retune run took 7.0 s to 8.3 s with
the held bench and 10.1 s to 11.8 s with the station, and the whole list
44.8 s and 47.7 s against 53.4 s and 49.7 s. The longer retune run also
passes in the four-state simulator on the RTL, in 17 s.

We also ran the mutant draw of seed 4 on this bench (``-j 2``, 1,951 s). It
catches 22 of 30 and 18 of 20 with the same survivors as before, so the
station answers none of them.

We built the bench on four faulty copies of one RTL file each and ran the
whole list on them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Faulty copy
     - Runs that fail
     - Threshold station
   * - ``bsm_quality.sv``, the set flag compared with ``high`` instead of ``low``
     - retune only
     - Word 6 has flag 0 (3 errors)
   * - ``bsm_quality.sv``, ``>`` instead of ``>=`` against ``low``
     - retune only
     - Word 6 has flag 0 (3 errors)
   * - ``bsm_config.sv``, ``THRESHOLDS`` reset to 0x00FF_0000
     - retune, host, reset_core, scan_mode, clock_stop seed 1
     - Word 4 has flag 1 (3 errors)
   * - ``bsm_config.sv``, the release 1.0 reset value 0
     - as above and workload
     - Word 4 has flag 1 (3 errors)

On the first two copies every check outside the threshold station passes,
because no code of the other cases falls into the band while the flag is
set, so the held bench passes them. On the reset value 0x00FF_0000 the flag
checks of the workload and of stations A and B pass too, and besides the
station only the readback of the reset value fails. The station's lines on
that copy:

.. code-block:: text

   threshold station QUALITY word 4 is ff01a8ff, the model gives ff0128ff
   threshold station blend word 4 is 0000a8ff, the model gives 000028ff
   threshold station: blend word 4 is a8ff, the flag must be 0 with THRESHOLDS 01000000

These weaknesses remain:

- The codes held at the reset value are 0x4B to 0x7B and 0xFF. The compare is
  monotonic in the code, so 0xFF is the deciding case, but the codes between
  0x7C and 0xFE are not simulated at the reset value.
- The band is entered from above, at ``low``, and left downwards. No code
  enters it from below or leaves it upwards with written thresholds. With
  the reset value every held code lies inside the band (``low`` 0,
  ``high`` 0x100) with the flag at 0.
- The retune's station A and B words are the model's words for the case
  thresholds with bit 15 cleared. That this equals the model run at the reset
  value was checked once outside the bench. The threshold station's words
  come from the model run at the reset value.

Not covered
-----------

- Scan shift itself (``scan_en`` 1). The scan check of the checks section
  covers it. A ``tuner_rst_n`` in mid-traffic in scan mode is not run either:
  there the pin clears the FIFO's write side without the drain handshake, so
  a stale entry can be read, which scan mode does not need to prevent.
- ``ACS_UNITS`` other than its default, because the bench may not override
  parameters. The decoder's unit runs cover 8 to 64.
- A tuner sample that reaches the mixer in the very cycle of the restart that a
  source change raises. Which cycle that is depends on the phase of the tuner
  word, and the bench does not aim at it.
- Block sync lost (event 4) and a third control word, which need 97 symbols.
  The tracker's unit runs cover them.
- Clock stops as long as a real retune (up to 5 ms). The stops here last
  0.5 us to 3.6 us. Past the 16-cycle threshold the monitor does not depend
  on the length of a stop.
- Address wrap at 0xFFFF and the host parser's internal buffer depth, which
  the host unit run covers.
- Live symbols through to a ``QUALITY`` report. The only live window
  (``ring_stop``) is abandoned at its stop by design.
- Counters at their limit. No run comes near the 16-bit or 32-bit limit at
  which a counter wraps or, for ``BAD_PACKETS`` and ``RESULTS_DROPPED``, stops
  (interface, Registers).
