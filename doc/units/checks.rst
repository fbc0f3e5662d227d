Scan and unknown-state checks
=============================

The block carries 16 scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by location after a first global placement, and every register
outside the pure datapath has an asynchronous reset. The sign-off command
neither traces the chains nor runs a four-state simulation, so two short
checks of our own cover them. Both run in the simulator with the PDK's cell
models and the SRAM macros' behavioural models, both read from the PDK at run
time. Output goes to ``build/dft/``.

Scan shift check
----------------

The scan check simulates a stitched gate-level netlist in shift mode. It holds
``scan_mode`` and ``scan_en`` at 1, keeps the functional clocks low and the
three reset pins released (in ``scan_mode`` the reset synchronizers pass the
pins straight through), and clocks ``scan_clk`` at 40 ns. Every shift drives
all 16 ``scan_in`` bits 10 ns after the rising edge and samples ``scan_out``
5 ns later, before the falling edge. With that sampling point a
falling-edge flop at the end of a chain counts as one shift like any other
flop, and a lockup latch counts as none, so a chain's length in shifts equals
the number of flops on it.

The run has three phases.

#. Flush. ``N + 1`` zeros are shifted into every chain, where ``N`` is the
   number of scan flops in the netlist, so that no chain can still hold its
   unknown start state. A single 1 follows, and the number of shifts until it
   appears at each ``scan_out`` is that chain's length, which the log reports.
#. Patterns. Each chain then gets four blocks of ``L + 8`` bits, where ``L`` is
   the longest chain: a walking 1, a walking 0, a ``0011`` run and random bits.
   The position of the walking bit and the phase of the ``0011`` run differ
   from chain to chain, and the random bits are drawn per chain, so no two
   chains carry the same stream.
#. Compare. From its own length on, every sample of each ``scan_out`` must
   equal the bit shifted into the same chain that many shifts earlier. The
   flush zeros are compared too. Finally, the chain lengths must add up to the
   number of scan flops in the netlist (cells ``sky130_fd_sc_hd__sdf*``), so
   that a flop left out of every chain, or a chain cut short before its end,
   is found.

A failure names the chain and the kind of fault:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Message
     - Typical cause
   * - ``chain C is broken: scan_out is unknown after N shifts of 0``
     - An open scan input, a flop whose reset or clock is not held in shift
       mode, or two drivers on one chain net.
   * - ``chain C is broken: the 1 did not reach scan_out``
     - A chain stuck at 0, or ``scan_out`` not connected to the chain.
   * - ``chain C holds no flop: scan_out follows scan_in``
     - An unstitched chain. The RTL gates ``scan_in`` straight to ``scan_out``.
   * - ``chain C is inverted``
     - An odd number of inversions between ``scan_in`` and ``scan_out``.
       The check still measures the length and compares the complement, so
       an inversion is told apart from a break.
   * - ``chain C is shorted: its scan_out shows the pattern of chain D``
     - Part of chain ``C`` takes its scan data from chain ``D``.
   * - ``chain C is broken: K of M shifts differ, first at shift S``
     - Any other difference, such as a flop that does not hold or a
       shift-through race.
   * - ``the chains shift through A flops, but the netlist holds B``
     - Flops that lie on no chain, or a chain whose ``scan_out`` is taken from
       the middle.

Flops and latches use the PDK models' unit delay (``UNIT_DELAY`` of 1 ns),
while clock buffers, clock muxes and clock gates switch in zero time. Shifting
therefore never races through the clock tree in simulation, whatever its depth.

Running it
~~~~~~~~~~

``tests/scan/run.sh NETLIST`` runs the check on a stitched netlist and exits
non-zero on any failure. The log is ``build/dft/scan_NAME/sim.log``.

``make -f tests/scan/Makefile selftest`` proves the check itself. It writes a
small stitched netlist (``tests/scan/make_netlist.py``) with the ports of
``bsm_top``: 16 chains of 1 to 8 flops, 64 scan flops in all, with the three
test clock muxes, a clock gate with its test enable, a reset synchronizer with
its scan bypass, a buffered ``scan_en``, a chain that crosses from the core
into the tuner domain through a ``sky130_fd_sc_hd__dlxtn`` lockup latch and a
chain that ends on a falling-edge flop. The check must pass on it and fail on
each of three faulty copies that ``tests/scan/scan_fault.py`` makes by
rewiring one flop's scan input (cut, inverted, or taken from another chain).

A single fault is reproduced with ``make -f tests/scan/Makefile fault``, which
cuts chain 9 of the small netlist. ``NETLIST``, ``KIND`` (``cut``, ``invert``
or ``short``), ``INSTANCE`` and ``TO`` apply it to another netlist. Instance
names are written as they stand in the netlist, so the flattened names of the
design are easier to pass to ``tests/scan/scan_fault.py`` directly, because
make would take their ``$`` for a variable.

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

- Timing. Shift timing, hold across lockup latches and the ``scan_en`` tree
  are left to static timing in the ``shift`` mode. A lockup latch that is
  missing between two domains does not show in a zero-skew simulation.
- Capture. ``scan_en`` stays at 1, so the functional paths in test mode and
  the SRAM macros (whose selects are held high in ``scan_mode``) are not
  exercised. Fault coverage needs ATPG, which we do not run.
- Chain order. The check does not compare the order of flops with the
  placement, and it does not know which flops the stitcher means to leave
  out. It requires every ``sdf*`` cell to be on a chain.
- An even number of inversions along a chain is invisible, as it is to a
  tester.

Unknown-state check
-------------------

The unknown-state check runs ``bsm_top`` in the simulator in four states,
from the RTL of ``design.json`` or from a gate-level netlist. The simulator
starts every register at X, and the SRAM contents are unknown too. All three
functional clocks run at their own periods (``core_clk`` 11.997 ns,
``tuner_clk`` 83.984 ns, ``audio_clk`` 88.577 ns) with unrelated phases,
``scan_mode`` and ``scan_en`` are 0, and ``scan_in`` carries a constant
nonzero value. The tuner pins carry random 16-bit words framed by
``tuner_sync``, with bits changing 20 ns after the rising edge.

From 1 ns after the three resets are first asserted until the end of the run,
the outputs are sampled at the falling edge of their own clock:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Output
     - Sampled at
     - Must be
   * - ``host_in_ready``, ``host_out_valid``
     - ``core_clk`` fall
     - known in every cycle
   * - ``host_out_data``
     - ``core_clk`` fall
     - known while ``host_out_valid`` is 1
   * - ``scan_out``
     - ``core_clk`` fall
     - known and 0 in every cycle
   * - ``blend_valid``
     - ``audio_clk`` fall
     - known in every cycle
   * - ``blend_quality``
     - ``audio_clk`` fall
     - known while ``blend_valid`` is 1

The sequence applies all three resets together and then each reset alone, with traffic
before and after:

#. All three resets asserted together and released one after the other.
   After 3,000 core cycles, which covers the twiddle fill of about 2,050
   cycles, the host sends 264 zero words for the resynchronization run,
   writes ``NCO_OFFSET`` and ``BLEND_FORCE`` (force, value 1), reads
   addresses 0x0000 to 0x0005 and 0x0010 to 0x0017, and writes
   ``BLEND_FORCE`` again (force, value 0).
#. ``tuner_rst_n`` alone for 2.5 tuner periods, then ``audio_rst_n`` alone for
   1.5 audio periods, 600 core cycles apart.
#. A ``BLEND_FORCE`` write and then ``core_rst_n`` alone for 3.4 core
   periods. After 3,000 more cycles the host session of step 1 is repeated.
#. ``audio_rst_n`` alone for 0.3 audio periods, shorter than one audio cycle,
   and the host session once more.

Every ``READ_DATA`` payload must be fully known. Beyond that, the check asks
for a few facts that show that the run reached the logic it is meant to cover:
``ID`` reads 0x4253_4D01, ``NCO_OFFSET`` reads back the written value,
``STATUS.ready`` is 1, ``SAMPLES_ACCEPTED`` is not 0, and both blend words of
each session reach ``blend_valid``. A ``READ`` that gets no reply within
3,000 cycles fails, and a watchdog ends a run at 40,000 core cycles.

Running it
~~~~~~~~~~

``tests/xcheck/run.sh`` runs the RTL, ``tests/xcheck/run.sh NETLIST`` a
gate-level netlist (with unit-delay flops as in the scan check, and the scan
inputs held as above), and the log is ``build/dft/xcheck*/sim.log``.
``make -f tests/xcheck/Makefile selftest`` runs the RTL and then the
deliberate fault, which must fail. The fault alone is
``make -f tests/xcheck/Makefile fault``: it copies ``rtl/`` to
``build/dft/lost_reset/``, applies ``tests/xcheck/lost_reset.patch`` (which
takes the reset off ``queue_count`` in ``bsm_host_tx``) and runs the check on
the copy.

What it does not cover
~~~~~~~~~~~~~~~~~~~~~~

- RTL simulation is optimistic about X. An ``if`` on an unknown condition
  takes its ``else`` branch, so an unknown control register can hide behind a
  known output. The gate-level run does not have this weakness (the cell
  models are pessimistic instead), so a netlist should be run whenever one
  exists.
- Outputs are sampled once a cycle at the falling edge. A glitch to X
  between samples, or an unknown output while a clock is stopped, is not seen.
- Tuner and audio clock stops, sample injection, back-pressure on
  ``host_out_ready`` and scan mode are not part of the run. The top-level
  testbench covers clock stops and injection, in two states under Verilator.
- Internal registers that never reach an output in the run, such as most of
  the FFT, tracker and PIDS state, may stay unknown without a failure. The run
  is too short to complete a symbol.

Results
-------

The RTL runs were made on commit f0461b2, with the file list of
``design.json``. The netlist runs used two databases of the flow built from
the same RTL, each written out as Verilog: the placed design with its chains
stitched, and the same design after the trial clock tree. Both hold 7,475 scan
flops and no lockup latch, because the stitcher keeps every chain within one
domain.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Run
     - Result
     - Figures
   * - Scan, small netlist
     - pass
     - 16 chains of 1 to 8 flops, 64 of 64 flops on chains, 147 shifts
   * - Scan, small netlist, chain 9 cut
     - fail, as meant
     - ``chain 9 is broken: scan_out is unknown after 64 shifts of 0``
   * - Scan, small netlist, chain 9 inverted
     - fail, as meant
     - ``chain 9 is inverted``, 8 shifts
   * - Scan, small netlist, chain 9 fed from chain 6
     - fail, as meant
     - ``chain 9 is shorted: its scan_out shows the pattern of chain 6``
   * - Scan, placed netlist
     - pass
     - chains 0 to 13 of 497 to 516 flops, chain 14 (audio) 36, chain 15
       (tuner) 310, as the stitcher reported them; 7,475 of 7,475 flops on
       chains, 10,606 shifts in 3.3 s
   * - Scan, netlist with the trial clock tree
     - pass
     - the same lengths, 5.4 s
   * - Scan, placed netlist, one flop of chain 7 cut or inverted
     - fail, as meant
     - ``chain 7 is broken: scan_out is unknown after 7475 shifts of 0`` and
       ``chain 7 is inverted: scan_out shows the complement of scan_in 509
       shifts later``
   * - Unknown state, RTL
     - pass
     - 8,763 core cycles, 6 ``READ_DATA`` packets, 6 blend words, 0 unknown
       samples, 0.4 s
   * - Unknown state, RTL without the ``queue_count`` reset
     - fail, as meant
     - ``host_out_valid is unknown`` from 156 ns on, the first ``READ``
       never answered
   * - Unknown state, placed netlist
     - pass
     - the same ``READ_DATA`` words as the RTL run (``SAMPLE_CRC`` 0xED40A584
       after power-on), 0 unknown samples, 0.9 s
   * - Unknown state, netlist with the trial clock tree
     - pass
     - the same words, 0 unknown samples, 3.0 s
