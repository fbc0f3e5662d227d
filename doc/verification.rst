Verification
============

The top-level testbench, ``tb/bsm_tb.sv``, drives ``bsm_top`` at its ports
only and checks what comes out against the interface section and the reference
model. It was written from the specification, not from the RTL. Each unit also
has its own testbench, described in its unit section. The top-level bench
adds what only the whole block shows: the three clock domains running at their
own periods, resets and clock stops in mid-traffic, and the receiver chain from
injected samples to decoded results.

Testbench
---------

The bench is one module with these parts.

- Clocks. ``core_clk`` runs at ``+period_ns`` (11.997 ns by default),
  ``tuner_clk`` at 83.984 ns and ``audio_clk`` at 88.577 ns, at unrelated
  phases. ``scan_clk``, ``scan_mode``, ``scan_en`` and ``scan_in`` stay at 0.
  A clock that is stopped finishes its current half period and then holds its
  level, so a stop lands at a random phase of the word and of the core clock.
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
  during core reset. A packet cut by a core reset is counted and dropped.
- Blend monitor. Every ``audio_clk`` cycle with ``blend_valid`` high is one
  delivered word. ``blend_quality`` may change only together with
  ``blend_valid`` or through ``audio_rst_n``, which finds a torn word.
  ``blend_valid`` must be low during audio reset.
- Unknown outputs. From the first reset on, every output is checked at every
  falling edge of ``core_clk`` (host ports, ``scan_out``) and ``audio_clk``
  (blend ports). The first unknown value of each output is reported and all
  are counted. This check only bites in a four-state simulator.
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
  noise. It is scaled so that the largest I or Q value is half of full scale,
  and the scaling is checked against clipping.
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
     - 34 symbols, block 0 and the first symbol of block 1, control word 0xE240_0C4C (block 0, service mode 1, sideband extension 2), PIDS data 0x1_2345_6789_ABCD_EF0, +20 Hz offset against ``NCO_OFFSET`` 0, 20 dB SNR, a delay that drifts from -0.8 to +0.8 samples (one shorter symbol after symbol 8, one longer after symbol 17), ``THRESHOLDS`` 0x007C_0070. Lock at symbol 4, block sync at symbol 32, one PIDS frame with a good CRC.
   * - ``retune_a``
     - Station A: 5 symbols, -25 Hz against ``NCO_OFFSET`` -30 Hz, 15 dB SNR, ``CONTROL`` 0x5 (no ``QUALITY`` packets). Lock at symbol 4, and the loss of lock that the restart after it reports.
   * - ``retune_b``
     - Station B: 5 symbols at -40 Hz and 25 dB SNR, then 8 symbols of noise alone, ``CONTROL`` 0x7. Lock at symbol 4 and loss of lock after 8 bad symbols.
   * - ``tuner_samples``
     - 4,096 words of a noisy signal at -140 Hz for the live tuner runs.
   * - ``sample_crc``
     - The model's CRC-32 after each of the first 16 tuner words. The bench checks its own CRC function against it before every run.

Each case has five files: ``_meta`` (sample and symbol counts, the
configuration to write and the values to expect), ``_samples``, ``_results``
(the expected packets, with those of a closing restart after them),
``_reports`` (the window end of each report) and ``_blend``. Every file starts
with a comment line naming the generator. The workload's samples take 660 kB.

Runs
----

A run is chosen by plusargs. Times are for Verilator 5.046 on one core,
measured by ``tests/bench/run.sh`` on a shared machine, where they vary by
about 30% with its load.

.. list-table::
   :header-rows: 1
   :widths: 22 50 12 8 8

   * - Run
     - Checks
     - Review items
     - Core cycles
     - Time (s)
   * - ``+test=workload``
     - 34 symbols injected through ``INJECT`` packets as fast as the block takes them, with the tuner sending live words and every clock at its own period. Every ``EVENT``, ``CONTROL_WORD``, ``PIDS`` and ``QUALITY`` packet and every blend word equal to the model, the transmitted control word and PIDS frame decoded with a good CRC, ``STATUS.locked`` and ``block_sync``, no result dropped. Prints ``FIGURE fft_cycles``.
     - R6, R13, R15
     - 603,793
     - 9.6
   * - ``+test=clock_stop +seed=1``, ``+seed=2``
     - Live tuner words, 40 ``tuner_clk`` stops (40 to 300 core cycles, most in mid-word) and 40 ``audio_clk`` stops within 50,000 core cycles, forced blend words posted at random and in bursts into a stopped blend. ``SAMPLES_ACCEPTED``, ``SAMPLES_DROPPED``, ``PARTIAL_WORDS`` and ``SAMPLE_CRC`` against the bench's own list of words sent, blend words delivered once and in order with ``BLEND_OVERWRITES`` making up the rest, configuration read back unchanged during and after the stops, no unknown output.
     - R2, R8
     - 34,776
     - 0.5
   * - ``+test=ring_stop``
     - A full live window of 2,160 samples after a restart, then a ``tuner_clk`` stop just after a word completes, while the FFT's first stage holds the ring port. Counters and CRC, and no report from the abandoned window.
     - R9
     - 245,608
     - 3.8
   * - ``+test=reset_core``
     - Core reset after 100 words of an ``INJECT`` packet whose payload looks like ``WRITE`` and ``READ`` packets, while a ``READ_DATA`` packet is cut short and three blend words wait behind a stopped ``audio_clk``. A host word on the port in the first cycle after the reset, the zero runs in both directions, every register back at its reset value, ``BAD_PACKETS`` 0, the queued blend words delivered whole and in order or discarded, ``blend_quality`` unchanged, the first tuner word at edge 4 counted. A second core reset inside a ``WRITE`` packet while a blend word crosses to the audio side, with a longer zero run from the host.
     - R11, R14
     - 13,355
     - 0.2
   * - ``+test=reset_tuner +seed=1``, ``+seed=2``
     - ``tuner_rst_n`` alone: a 5 ns pulse in mid-word, a 5 ns pulse just after the edge that completes a word, 7 tuner cycles with the clock running, asserted and released during a stop, and asserted during a stop and released after the restart. Each time the next word is sent at the first edge allowed. Counters and CRC against the words sent, configuration and ``STATUS`` unchanged.
     - R1, R2, R10
     - 8,719
     - 0.2
   * - ``+test=reset_audio``
     - ``audio_rst_n`` with three forced words queued: ``blend_valid`` and ``blend_quality`` clear at once, ``STATUS.audio_ready`` low, posts during the reset counted in ``BLEND_DROPPED``, posts back to back across the release giving a delivered suffix and counted drops. Twelve posts into a stopped blend: the eight queued words and the newest held word delivered, three overwrites counted. ``audio_rst_n`` with a full FIFO and the clock stopped: nothing stale delivered, the next post delivered once.
     - R1, R3, R10
     - 4,282
     - 0.1
   * - ``+test=host``
     - Reset value of every register and of unlisted addresses, read-write registers written and read back in one stream, ``restart`` reading 0, writes to read-only and unlisted addresses ignored, a zero-length ``READ``, unknown types 4 to 15 counted with payloads that look like packets, ``INJECT`` with ``source`` clear, a 255-word ``WRITE``, the ``READ`` stall with the output held (``host_in_ready`` low, later packets not taken, the ``READ_DATA`` showing the values of its place in the stream), 30 ``READ`` packets under back-pressure on both streams, forced blend words.
     - 
     - 6,000
     - 0.1
   * - ``+test=retune``
     - Station A injected until lock, then a ``tuner_clk`` stop: a loss-of-lock event within a few cycles of the hold, ``STATUS.tuner_clock`` and ``locked`` low. Station B after the clock returns must give the model's results from a fresh start, with the output held across two reports (``RESULTS_DROPPED`` counted, the reports received in order) and a loss of lock after 8 noise symbols. Then the host's restart command.
     - R12
     - 360,165
     - 5.5

All ten runs take 17 s to 21 s together in Verilator with this build, and 13.4 s
in the sign-off command's own bench check.

Status
------

- Verilator: every run passes on the RTL of this revision, also from random
  and all-ones initial values (``--x-initial unique`` with
  ``+verilator+rand+reset``) once assertions are left out. With assertions
  in, the input ring's ``window_intact`` assertion fails at the first clock
  edge from such a start, because it is not disabled during reset.
- Four-state simulator: every run fails, on ``host_out_data`` alone. It is
  unknown while ``host_out_valid`` is low, from the end of the output's zero
  run on, because the output register loads a word whenever it is free,
  valid or not. Every other check passes.

Figures
-------

``FIGURE fft_cycles`` is taken from port events only. For each symbol of the
workload it counts the core cycles from the ``host_in`` handshake of the last
sample of the symbol's window to the first cycle in which the header of that
symbol's ``QUALITY`` packet is valid. The span holds the mixer, the ring
write, the FFT, the tracker's reads, the quality unit and the packetizer, so
it is an upper bound of the FFT's own cycles. The bench prints the largest of
the 34 values: 11,834 against the specification's 12,000.

The simulator rate was measured on the workload run (603,793 core cycles).

.. list-table::
   :header-rows: 1

   * - Simulator
     - Time
     - Rate
   * - Verilator 5.046, ``tests/bench/run.sh`` build, one thread
     - 6.6 s to 6.9 s of CPU
     - about 90,000 core cycles/s
   * - The four-state simulator (``tools/simulate``), one thread
     - 2.2 s to 2.3 s
     - about 265,000 core cycles/s

Reproducing
-----------

From the project root:

.. code-block:: sh

   python3 tests/gen_cases.py               # rewrites tests/cases/ from the model
   sh tests/bench/run.sh                    # builds into build/bench/ and runs every run
   sh tests/bench/run.sh "+test=reset_core" # one run
   build/bench/obj/bsm_tb +test=host +period_ns=11.997

``run.sh`` takes runs as arguments, each written as its plusargs, and runs all
ten without them. It builds with copies of the PDK's SRAM models in
``build/bench/kit/`` whose ``VERBOSE`` parameter defaults to 0, because the
bench may not override it inside the design and the originals print every
access. The logs are in ``build/bench/``. The file list that it writes,
``build/bench/bench.f``, also runs in the four-state simulator:

.. code-block:: sh

   tools/simulate -f build/bench/bench.f --top bsm_tb +test=host +period_ns=11.997

Not covered
-----------

- Scan shift mode. The scan check of the checks section covers it.
- ``ACS_UNITS`` other than its default, because the bench may not override
  parameters. The decoder's unit runs cover 8 to 64.
- A tuner sample that reaches the mixer in the very cycle of the restart that a
  source change raises. Which cycle that is depends on the phase of the tuner
  word, and the bench does not aim at it.
- ``CONTROL.event_enable`` at 0, a PIDS frame with a bad CRC, block sync lost
  (event 4) and a second control word, which need other signals or 64 more
  symbols. The unit runs cover them.
- Clock stops as long as a real retune (up to 5 ms). The stops here last
  0.5 us to 3.6 us. Past the 16-cycle threshold the monitor does not depend
  on the length of a stop.
- Address wrap at 0xFFFF and the host parser's internal buffer depth, which
  the host unit run covers.
- Live symbols through to a ``QUALITY`` report. The only live window
  (``ring_stop``) is abandoned at its stop by design.
