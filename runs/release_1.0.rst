Release 1.0
===========

Release 1.0 of ``bsm`` is commit 94e8ff5, tagged ``v1.0``. It was built from a
clean checkout of that commit with ``make signoff SIGNOFF_FLAGS=--release``:
the flow from synthesis to GDS, the hand-off views, the sign-off command with
its release bars, and every check of our own, the four-state clock stop runs
on the RTL and the routed netlist among them. The make target ended with exit
0 after about 67 minutes on four threads.

Verdict
-------

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bsm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's 15 main figures with ``runs/signoff.csv``
(from the third whole run and the renewed bench and power figures), and each
matched. The layout is the one of the third whole run, since the flow and its
inputs did not change: the same setup and hold slack, cell area, wire length
and clock figures to the last digit.

.. code-block:: text

   scan: passed                       (16 chains, 7,508 scan flops, final.v)
   xcheck: passed                     (no unknown output, final.v)
   clockstop: passed                  (RTL, seeds 1 and 2)
   clockstop: passed                  (final.v, seeds 1 and 2)
   clock_report: 11 passed, 0 failed  (ss, tt and ff)
   reset_timing: 6 passed, 0 failed   (ss and ff)
   check_outline: 2 passed, 0 failed
   check_crossings: 135 passed, 0 failed
   pin_map: the pin map in doc/integration.rst matches build/bsm/final.def
   compare: every port within 0.015 ns through the parent and 0.002 ns under the stand-alone constraints
   handoff selftest: the check passes the views and fails each faulty copy
   PASS VPWR: 14.2 mV, 0.787% of 1.8 V (at most 3.0%)
   PASS VGND: 13.2 mV, 0.732% of 1.8 V (at most 3.0%)

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release run
   * - Setup WNS, func ss / tt / ff (ns)
     - 0.401 / 1.136 / 1.398, TNS 0
   * - Setup WNS, shift ss / tt / ff (ns)
     - 3.040 / 4.417 / 4.987, TNS 0
   * - Hold WNS, func ss / tt / ff (ns)
     - 0.528 / 0.257 / 0.140
   * - Hold WNS, shift ss / tt / ff (ns)
     - 0.557 / 0.257 / 0.142
   * - ``core_clk`` insertion and skew, ss / tt / ff (ns)
     - 2.639 / 0.341, 1.491 / 0.223, 1.024 / 0.173
   * - ``tuner_clk`` insertion and skew, ss / tt / ff (ns)
     - 1.619 / 0.016, 0.895 / 0.013, 0.601 / 0.011
   * - ``audio_clk`` insertion and skew, ss / tt / ff (ns)
     - 1.892 / 0.012, 1.036 / 0.008, 0.689 / 0.005
   * - Synchronizer first to second, worst; Gray spread, worst (ss)
     - 0.756 ns; 0.896 ns
   * - Recovery, ss (core / tuner / audio, ns)
     - 2.320 / 1.674 / 2.281 (1,413 / 24 / 36 pins)
   * - Removal, ss
     - 0.732 / 0.541 / 0.680
   * - Recovery, ff
     - 4.875 / 4.441 / 4.748
   * - Removal, ff
     - 0.206 / 0.163 / 0.204
   * - ``scan_clk`` port skew in shift, ss
     - 0.817 ns (limit 1.2)
   * - Slowest clock pin at tt
     - 144.5 ps (limit 150)
   * - Static drop, VPWR / VGND (estimate)
     - 14.2 mV (0.787%) / 13.2 mV (0.732%)
   * - Power on the workload at tt (estimate)
     - 136.8 mW
   * - DRC, LVS, router, antenna
     - 0 markers, clean, 0, 0
   * - Cells, utilization, die
     - 33,054 after synthesis, 44,297 placed, 48.6%; 3145.48 x 2105.28 um
   * - Coverage; mutants
     - 98.4% lines, 98.2% branches; 29 of 30 and 19 of 20
   * - Clock stop, four states, RTL and routed netlist
     - 40 stops of each clock per seed, restarts 0.02 to 12.00 ns after ``core_clk``, no lost or duplicated word, no unknown output

Hand-off views
--------------

``build/bsm/handoff/`` holds ``bsm_top.v``, ``bsm_top.def``, ``bsm_top.gds``,
``bsm_top.lef``, SPEF for ss, tt and ff, a Liberty model for each mode and
corner and a stand-alone SDC for each mode and corner. Read in a fresh parent
session, the models and the LEF gave every port's slack within 10.6 ps of the
routed block's own (``scan_out`` setup at ss), and the stand-alone SDCs on the
handed-off netlist within 0.5 ps.

.. list-table:: Worst port slack, block and parent, ss (ns)
   :header-rows: 1

   * - Mode, ports
     - Setup, block / parent
     - Hold, block / parent
   * - func, tuner inputs
     - 40.352 / 40.352
     - 4.940 / 4.940
   * - func, host inputs
     - 2.338 / 2.339
     - 0.620 / 0.620
   * - func, host outputs
     - 4.447 / 4.445
     - 1.007 / 1.008
   * - func, blend outputs
     - 42.954 / 42.951
     - 1.351 / 1.352
   * - shift, scan inputs
     - 25.333 / 25.333
     - 0.794 / 0.794
   * - shift, scan outputs
     - 24.615 / 24.607
     - 2.056 / 2.055

What stays open
---------------

The slowest clock pin at tt has 5.5 ps to spare where 20 ps was aimed at, the
mutant draw leaves two survivors that change no output and other draws leave
more, the PIDS puncture pattern, interleaver and bit mapping are not checked
against the broadcast standard, and every power, drop and SRAM timing figure
rests on the typical-only SRAM views. The README lists them.
