Second whole sign-off run
=========================

After the second layout pass (``layout2.rst``) and the renaming of the tree's
nets, the block was rebuilt from a clean checkout of commit a038edd with
``make signoff``. The whole run, flow and checks together, took about 40
minutes on four threads. A run on the earlier snapshot a438f84 had passed the
same checks but for 8 clock-leaf slews and the stale pending rows.

Verdict
-------

::

   SIGNOFF OPEN bsm (not signed off): 28 passed; open: drc, record;
   not applicable: frozen, rebuilt, levels, faults

Every check passed but two, both on the pending list:

- ``drc``: two ``npc.2`` markers, at (1651.02, 1285.33) and (901.68, 1290.90),
  in the rows along the top of the store row. The kit's macros are black boxes
  and density was not checked.
- ``record``: ``runs/signoff.csv`` has no row, because no whole run has yet
  been made with ``--record``.

Our own checks in the same ``make signoff`` passed: the scan flush found 16
chains holding all 7,508 scan flops, the four-state check found no unknown
output on the final netlist, and the clock report ran at three corners.

Timing
------

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup WNS (ns)
     - Hold WNS (ns)
   * - func, ss 1.60 V 100 C
     - 0.406
     - 0.484
   * - func, tt 1.80 V 25 C
     - 1.139
     - 0.243
   * - func, ff 1.95 V -40 C
     - 1.399
     - 0.147
   * - shift, ss
     - 3.969
     - 0.520
   * - shift, tt
     - 4.924
     - 0.278
   * - shift, ff
     - 5.309
     - 0.150

TNS was 0 everywhere. Recovery and removal, worst slack over every
asynchronous reset pin of each domain (``flow/reset_timing.tcl`` on the same
database):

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
     - 1.859
     - 0.610
     - 4.574
     - 0.201
   * - ``tuner_clk``
     - 24
     - 2.077
     - 0.532
     - 4.627
     - 0.164
   * - ``audio_clk``
     - 36
     - 1.454
     - 0.494
     - 4.450
     - 0.149

Clock trees
-----------

From ``flow/clock_report.tcl`` on the extracted final layout, over every
register and macro clock pin:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` min / mean / max (ns)
     - skew (ns)
     - ``tuner_clk`` max / skew (ns)
     - ``audio_clk`` max / skew (ns)
   * - ss
     - 2.398 / 2.593 / 2.741
     - 0.342
     - 2.638 / 0.013
     - 1.358 / 0.008
   * - tt
     - 1.313 / 1.443 / 1.543
     - 0.230
     - 1.456 / 0.014
     - 0.752 / 0.005
   * - ff
     - 0.879 / 0.974 / 1.050
     - 0.170
     - 0.965 / 0.012
     - 0.501 / 0.004

The slowest clock pin at tt is 138 ps (limit 150 ps), and the shift-mode port
skew of ``scan_clk`` is 1.172 ns (limit 1.2 ns). Both pass with little margin.

Power, drop and layout
----------------------

- Power on the workload: 138.1 mW, of which 89.5 mW are the macros (the
  specification's 5 mW and 3 mW per macro on top of their Liberty), clock
  19.8 mW, leakage 0.16 mW. The SRAM figures rest on their typical views and
  are estimates.
- Static IR drop: 14.6 mV, 0.81% of the supply, against 3% on each rail.
- Die 3145.48 x 2105.28 um (6.622 mm2), core 3125.24 x 2083.52 um, 44,204
  placed cells, cell area 0.462 mm2, macro area 2.658 mm2, utilization 48.6%,
  2.89 m of signal wire, 0 router violations, LVS clean.
- The bench, coverage (98.4% of lines, 98.2% of branches) and mutants (29 of
  30 over all modules, 19 of 20 in control logic) passed within the run.

What follows
------------

- The ``npc.2`` markers come from cells that abut in the new rows above the
  store row. Padding the cells that carry the npc layer before each
  legalization, as the kit's known fault with tie cells suggests, is the next
  fix, followed by a run with ``--record``.
- Shift-mode port skew and the clock-pin slew pass with 28 ps and 12 ps to
  spare, and the global route still puts 5 gcell edges into its reserve, so
  small changes of the netlist can move them.
