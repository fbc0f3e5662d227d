First whole sign-off run
========================

The first routed layout was rebuilt from a clean checkout of commit 2796580
with ``make signoff``, which synthesizes, lays out, streams the GDS, writes the
hand-off views and then runs the sign-off command, our scan and four-state
checks on the final netlist, and the clock report at three corners. The run
took 28 minutes on four threads.

Verdict
-------

::

   SIGNOFF FAIL bsm (not signed off): 17 passed; failed: mutants, gatesim,
   equiv, rtl, structure, crossings, power, ir, drc, parasitics, clocks,
   electrical, record; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Class
     - Failing items
   * - Netlist read
     - ``rtl``, ``equiv``, ``structure``, ``crossings``, ``gatesim`` (final), ``power``, ``ir`` stopped with ``Cannot add cell \clock_core_hub_0 because a signal with the same name was already created``, and ``parasitics`` found 509 nets without parasitics, all of them clock nets of the designed tree.
   * - Electrical
     - ``capacitance``: 48 ``dout0`` pins of ``u_store_bank0`` and ``u_store_bank3`` drive up to 70.06 fF against 27.56 fF at ss. ``slew``: 2 pins at 0.7535 ns against 0.75 ns.
   * - Clocks
     - ``port_skew/shift/ss_100C_1v60/scan_clk``: 1.586 ns against 1.2 ns; ``u_clock_reset.u_reset_tuner_monitor.second_n`` is clocked at 3.55 ns against a mean of 1.97 ns.
   * - DRC
     - One ``npc.2`` marker at (1570.98, 651.31).
   * - Mutants
     - 25 of 30 with the bench of that commit (the bench was extended afterwards and catches 30 of 30, see the coverage record).
   * - Record
     - ``runs/signoff.csv`` had no row yet.

Passed: lock, design, size, placement, coverage, antenna, grid, routing (0
router violations), lvs, bench, macros, corners, slack, constrained, sdc,
exceptions, goals. The clock nets had no parasitics in this run, so the slack
figures below leave out their wire delay and are optimistic for paths that
start or end far down the tree.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss 1.60 V 100 C
     - 0.400
     - 0.461
   * - func, tt 1.80 V 25 C
     - 1.135
     - 0.194
   * - func, ff 1.95 V -40 C
     - 1.400
     - 0.076
   * - shift, ss
     - 2.995
     - 0.461
   * - shift, tt
     - 4.463
     - 0.199
   * - shift, ff
     - 5.015
     - 0.104

TNS was 0 in every mode and corner. Recovery and removal, worst slack over
every asynchronous reset pin of each domain, from ``flow/reset_timing.tcl`` on
the same database with our own extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Domain
     - Pins
     - Recovery ss (ns)
     - Removal ss (ns)
     - Recovery ff (ns)
     - Removal ff (ns)
   * - ``core_clk``
     - 1,413
     - 2.489
     - 0.641
     - 4.799
     - 0.189
   * - ``tuner_clk``
     - 24
     - 2.900
     - 0.586
     - 4.904
     - 0.164
   * - ``audio_clk``
     - 36
     - 2.070
     - 0.521
     - 4.665
     - 0.156

Clock tree after routing
------------------------

From ``flow/clock_report.tcl`` on the extracted final layout:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` min / mean / max (ns)
     - skew (ns)
     - slowest pin (ns)
     - ``tuner_clk`` max / skew (ns)
   * - ss
     - 2.114 / 2.437 / 2.868
     - 0.754
     - 0.275
     - 2.245 / 0.022
   * - tt
     - 1.193 / 1.377 / 1.670
     - 0.477
     - 0.186
     - 1.230 / 0.011
   * - ff
     - 0.799 / 0.932 / 1.121
     - 0.322
     - 0.126
     - 0.822 / 0.008

Insertion stays within 3.0 ns at every corner, but the routed skew at ss
(0.754 ns) is over the 0.6 ns limit, and the clock-pin slew at tt (0.186 ns)
is over sign-off's 150 ps. The trial tree had estimated 0.34 ns of skew; the
difference comes from trunks routed on met2.

Other figures: die 3145.48 x 2105.28 um (6.622 mm2), core 3125.24 x 2083.52
um, 44,999 placed cells, cell area 0.468 mm2, macro area 2.658 mm2,
utilization 48.6%, wire 2.85 m. Our scan check found 16 chains holding all
7,508 scan flops and passed, and the four-state check passed on the final
netlist.

Diagnosis and what follows
--------------------------

- The designed tree gave each buffer and the net it drives one name. OpenROAD
  accepts that, but the netlist reader behind eight checks refuses a cell and
  a wire of one name. The tree's nets now take a ``_clock`` suffix.
- The outer store banks' port 0 outputs lie under corners that the floorplan
  left without rows, to keep every ``core_clk`` sink within 2.2 mm of the
  clock pin. Their capture registers stand up to 400 um away. The second
  layout pass gives those pins rows and buffers.
- Routed skew and slew come from clock trunks on met2. The second pass routes
  the tree above the leaves on met3 and met4.
- The shift-mode port skew comes from the tuner domain's tree, which in scan
  shift hangs behind the tuner clock mux and arrives 1.6 ns after the mean.
- The ``npc.2`` marker sits beside the core clock mux, where a tie cell abuts
  another cell.
