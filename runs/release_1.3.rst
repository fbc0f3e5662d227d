Release 1.3
===========

Release 1.3 of ``bsm`` is commit ae4a8e7. It keeps release 1.2's RTL
and takes back release 1.1's pins, its clock tree hangs the SRAM port gates
on trunks at their macros, and an ECO stage on the routed database mends the
far trunks that sign-off's extraction found slow (``runs/layout_1.3.rst``).
Its layout is that of commit 2327ae6, which added the ECO stage; the later
commits up to ae4a8e7 change records, documents and ``tb/pending``,
none of them a stage's input.

A first record run, on a clean build of commit 5e1931b without the ECO
stage, gave SIGNOFF FAIL with 27 passed: 11 clock leaf inputs at up to
0.783 ns at ss against 0.75 ns, and 37 flops at 154.11 ps at tt against
150 ps. The cause was the route stage's extraction, which read those trunks
light. With the ECO stage, the figures were recorded in a whole sign-off run
with ``--record`` (``make signoff SIGNOFF_FLAGS="--record -j 8"``, 40 minutes
with our own checks) on the build of 2327ae6, and ``runs/signoff.csv`` is
committed in ae4a8e7. The release run came from a clean checkout of
2327ae6 with an empty build folder: ``make eco gds handoff`` built the layout
and the hand-off views from scratch, the checkout was brought to
ae4a8e7, and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` reused
every layout stage. It made the hand-off views again from the same database,
because the views' copy of the SPEF kept its source's date and looked older
than its inputs (mended after the release, in 32fd58a). The release run took
28.5 minutes with our own checks, all of which passed. The clean build gave the same final DEF, byte for byte, as the
build that recorded the figures. Its routed DEF, the ECO stage's input, was
the same as that of another build of the route stage alone, on which
sign-off's slew check (``--only clocks,electrical``) gave the first record
run's 11 pins at 0.7833 ns again.

Verdicts
--------

Release run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  antenna      1 of 1 items passed
   PASS  crossings    13 of 13 items passed
   PASS  bench        18 of 18 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        39 of 39 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          25 of 25 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  coverage     5 of 5 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   figures: bench_fft_cycles=11837 bench_cycles=1.2777e+06 synth_cells=33056 die_area_um2=6.6221e+06 core_area_um2=6.5115e+06 cell_area_um2=4.6732e+05 wire_length_um=3.0029e+06 power_mw=95.661 period_ns=11.997 setup_slack_ns=0.39505 hold_slack_ns=0.12299
   SIGNOFF PASS bsm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Record run on the same layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS bsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=95.661 period_ns=11.997 setup_slack_ns=0.39505 hold_slack_ns=0.12299 synth_cells=33056

Our own checks on the layout, in the same runs: IR per rail (VPWR 9.8 mV,
VGND 9.2 mV), the scan flush (7,526 flops on 16 chains, no macro clock rising
in shift), the four-state run, the clock stop runs on the RTL and the final
netlist, the SRAM clock check on the final netlist, the clock report at ss,
tt and ff (13 of 13 each), recovery and removal at ss and ff (6 of 6 each),
the pin map, the outline, the crossing check (135 of 135) and the hand-off
check with its selftest.

The release targets of ``core_clk`` insertion (2.85 ns) and skew (0.448 ns)
at ss are missed, at 2.914 and 0.517 ns on sign-off's parasitics, and the
130 ps aimed at for clock pins at 142.9 ps; the three are listed in
``tb/pending`` and are none of the sign-off command's checks.

Before and after
----------------

The whole table against releases 1.1 and 1.2 is in ``runs/layout_1.3.rst``.
The clock figures of releases 1.1 and 1.2 come from the router's own
extraction of their time; release 1.3's from sign-off's kind. In short:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Signal pins away from release 1.1's places
     - 0
     - 88
     - 0
   * - ``core_clk`` insertion at ss (ns), skew
     - 2.639, 0.341
     - 2.983, 0.448
     - 2.914, 0.517
   * - Slowest clock pin at tt (sign-off)
     - 144.5 ps
     - 144.9 ps
     - 142.9 ps
   * - Setup func ss, hold worst (ns)
     - +0.401, +0.140
     - +0.384, +0.140
     - +0.395, +0.123
   * - Power on the workload at tt (estimate)
     - 136.8 mW
     - 96.6 mW
     - 95.7 mW
   * - IR drop VPWR / VGND (estimates)
     - 14.2 / 13.2 mV
     - 9.9 / 9.2 mV
     - 9.8 / 9.2 mV
