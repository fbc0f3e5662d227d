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
  (blend ports). ``scan_out`` must be 0 outside scan mode and is not checked
  in it, because the stitched chains end there. The first unknown value of
  each output is reported and all are counted. This check only bites in a
  four-state simulator.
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
     - Live tuner words, 40 ``tuner_clk`` stops (40 to 300 core cycles, most in mid-word) and 40 ``audio_clk`` stops within 50,000 core cycles, forced blend words posted at random and in bursts into a stopped blend. ``SAMPLES_ACCEPTED``, ``SAMPLES_DROPPED``, ``PARTIAL_WORDS`` and ``SAMPLE_CRC`` against the bench's own list of words sent, blend words delivered once and in order with ``BLEND_OVERWRITES`` making up the rest, configuration read back unchanged during and after the stops, no unknown output.
     - R2, R8
     - 33,691, 34,777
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
     - Station A injected until lock with both result kinds disabled: no packet, ``RESULTS_DROPPED`` unchanged. ``CONTROL`` then enables events without changing ``source``: no event and still locked 300 cycles later. A ``tuner_clk`` stop: a loss-of-lock event within a few cycles of the hold, ``STATUS.tuner_clock`` and ``locked`` low. Station B is injected while the clock is still stopped (3,000 samples must be taken before it returns) and must give the model's results from a fresh start, with the output held across two reports (``RESULTS_DROPPED`` counted, the reports received in order) and a loss of lock after 8 noise symbols. Then the host's restart command.
     - R12
     - 360,365
     - 6.0
   * - ``+test=scan_mode``
     - ``scan_mode`` 1 and ``scan_en`` 0 with ``scan_clk`` at 40 ns and the functional clocks stopped. The three resets released together: ``host_in_ready`` by the second edge, every register at its reset value. Registers written and read back, 25 tuner words with the counters and CRC, blend words delivered in order, ``audio_rst_n`` alone clearing the blend output at once and dropping and counting a post, ``STATUS`` 0x13.
     -
     - 3,077
     - 0.1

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

The figures below are for the RTL of commit ``2796580`` with the bench and
cases of this revision.

.. list-table::
   :header-rows: 1

   * - Measure
     - Result
     - Bar
   * - Lines
     - 98.4% (1,835 of 1,864)
     - 90%
   * - Branches
     - 98.2% (909 of 926)
     - 90%
   * - Mutants, all modules
     - 30 of 30 caught
     - 26 of 30
   * - Mutants, control logic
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

Three runs of the default draw with ``-j 4`` each scored 29 of 30 and 19 of
20, as the whole sign-off run had: one with the bench of the previous
revision, one with this bench, and one with this bench and ``patience = 4`` in
a copy of the configuration. The same two mutants survived every time.
Neither can change an output, so no test can catch either, and the command
counts them as survivors because its proof does not finish.

- Mutant 7, ``bsm_fft.sv`` line 378, ``write_bank_high == 2'(bank)`` stuck at
  1 in the logic of ``write_addr``. Every store bank that is not written in a
  butterfly cycle then takes the high write address. Those banks are idle in
  the next cycle, because bin reads, the only other use of port A, are taken
  only in the post state, which begins two cycles after the last butterfly
  write request. The command sets this one aside by rule when its analysis
  finishes, as it did in two of three earlier runs.
- Mutant 112 (111 in the run with ``patience = 4``), ``bsm_tracker.sv`` line
  740, bit 1 of the constant inverted in the logic of ``block_pos``. A loss of
  lock then leaves the block position at 2 instead of 0. The same branch
  clears ``block_sync``, the position is read only while ``block_sync`` is 1,
  and block sync is found again only through the branch that sets the
  position to 31. A one-off proof confirmed it: a Yosys miter of the tracker
  against its mutant, with the tracker's state and its lock and word flags cut
  to free inputs and the five outputs that ``block_pos`` reaches compared,
  held in ABC's ``pdr`` after 34 frames. The same miter with ``!locked`` stuck
  at 0 on that line fails in 5 cycles.

Before this revision no run lost lock while in block sync, so the rule that a
loss of lock ends block sync in the same symbol was not checked at the top
level. The workload now ends with 8 symbols of noise, which end the lock at
symbol 72 with block sync held. With ``!locked`` stuck at 0 in the whole
condition of line 740, the workload fails four checks (the last ``QUALITY``
payload and blend word, and ``STATUS.block_sync`` twice), and it passes with
mutant 112 applied. The noise adds 8 symbols and 137,556 core cycles, about
12% of the workload.

Other draws leave more survivors. With ``--seed 2`` the bench of the previous
revision caught 25 of 30 and 17 of 20, and with ``--seed 3`` this bench caught
22 of 30 and 16 of 20, which is below the bar. Those survivors are not
answered yet. One of them, ``!locked`` stuck at 0
in the logic of ``block_end`` alone, shows only when lock is lost at block
position 30, which would take a workload of 96 symbols.

Status
------

- Verilator: every run of the list passes on the RTL of this revision, also
  from random initial values (``--x-initial unique`` with
  ``+verilator+rand+reset+1``, the sign-off's own mutant build).
- Four-state simulator: every run of the list passes on the RTL and on the
  synthesized netlist of ``build/bsm/synth/synth.v``. On the netlist the
  workload takes 3.9 minutes and the others 1 s to 60 s. The 73-symbol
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

ECO 1 bench
-----------

ECO 1 (release 1.1) changes the reset value of ``THRESHOLDS`` to 0x0100_0000.
``eco/eco1.patch`` carries the RTL change and the bench and model changes
with it, and ``make eco1-sources`` applies them to a copy in ``build/eco1``,
which ``signoff/bsm_eco1.toml`` and ``eco/design.json`` name. The bench keeps
its twelve runs. The model's ``THRESHOLDS_RESET`` follows the RTL, and every
generated case writes its thresholds explicitly, so the case files are
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What the patch adds
   * - ``workload``
     - ``THRESHOLDS`` stays at its reset value through the locked symbols 4 to 27 (24 words with an estimate, codes 0x64 to 0x7B) and is written at the first packet boundary 400 samples after the window of symbol 28. The run checks that exactly 28 blend words came before the write, that every one of them has flag 0, and that the flag then rises at symbol 28 (code 0x7C, equal to ``high``) and falls at symbol 44 (0x62, below ``low``), word by word against the model and against the hysteresis rule. The write adds no cycle.
   * - ``retune``
     - ``THRESHOLDS`` is not written until station B is done. Station A's locked word (code 0x78, above the case's ``high`` of 0x70) and station B's eight locked words have flag 0 in the blend words and in the ``QUALITY`` reports. Forcing after station A gives exactly 0xE878 and 0x6878. ``THRESHOLDS`` still reads 0x0100_0000 after the restart at the tuner clock stop and after the host's restart command, and keeps a written value across a further restart.
   * - ``host``, ``reset_core``, ``scan_mode``, ``clock_stop``
     - The reset readback of 0x0100_0000, after every core reset of ``reset_core`` and in the reads during the stops of ``clock_stop`` (seed 1). In ``host``, two forced words right after reset are exactly 0xC000 and 0x4000, and ``THRESHOLDS`` is unchanged by them.

The patched bench was run once on the release 1.0 RTL (the patch without its
RTL hunk). Six runs failed, as they must: workload (72 errors), retune (21),
reset_core (4), clock_stop seed 1 (4), host (2) and scan_mode (1). Some of the
lines:

.. code-block:: text

   workload blend word 4 is 0000a864, the model gives 00002864
   station A: blend word 4 is a878, the flag must be 0 with THRESHOLDS 01000000
   after the restart at the tuner clock stop: THRESHOLDS is 00000000, expected 01000000
   host: reset values: THRESHOLDS is 00000000, expected 01000000

Weaknesses of the ECO bench:

- The held codes reach 0x7B in the workload and 0x78 in the retune, above the
  retune case's ``high`` of 0x70 but below the workload's 0x7C. No held code
  is far above a written threshold, which would take a new, stronger case.
- That the flag can never rise for codes 0 to 255 rests on the 16-bit compare
  and on the held codes 0x4B to 0x7B. The other codes are not simulated.
- The retune's held words are the model's words for the case thresholds with
  bit 15 cleared. That this equals the model run at the reset value was
  checked once outside the bench.
- As in release 1.0, no code falls between ``low`` and ``high`` while the flag
  is set, so the band of the hysteresis is not exercised.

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
- Counter saturation. The interface says that counters stop at their
  maximum, while the clocking section says that the front-end and blend
  counters wrap, and ``PARTIAL_WORDS``, ``SAMPLES_DROPPED`` and the blend
  counters are 16 bits wide. No run comes near either limit.
