Third whole sign-off run
========================

After the closure pass (``closure.rst``) the block was rebuilt from a clean
checkout of commit 8d80926 with ``make signoff SIGNOFF_FLAGS=--record``: the
flow from synthesis to GDS, the hand-off views, the sign-off command with
``--record`` and every check of our own. The flow took about 10 minutes and
the sign-off command 54 minutes, on four threads. The sign-off command wrote
``runs/signoff.csv``.

Verdict
-------

::

   SIGNOFF PASS bsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``record`` is not applicable in a run that writes the record. Every check of
our own passed but one: the pin map in the integration notes still held the
pins of the earlier layout, which moved with the new netlist, and was
regenerated from this run's DEF afterwards (``flow/pin_map.py --update``).

.. code-block:: text

   scan: build/bsm/final.v, 7508 scan flops ... scan: passed
   xcheck: passed
   clockstop: passed   (RTL and final.v, seeds 1 and 2, 40 stops of each clock)
   clock_report: 11 passed, 0 failed   (ss, tt, ff)
   reset_timing: 6 passed, 0 failed    (ss, ff)
   check_outline: 2 passed, 0 failed
   check_crossings: 135 passed, 0 failed
   compare: every port within 0.015 ns through the parent and 0.002 ns under the stand-alone constraints
   handoff selftest: the check passes the views and fails each faulty copy
   pin_map: FAIL the pin map in doc/integration.rst differs from build/bsm/final.def

Timing
------

.. list-table:: Worst slack from sign-off (ns); TNS was 0 everywhere
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss 1.60 V 100 C
     - 0.401
     - 0.528
   * - func, tt 1.80 V 25 C
     - 1.136
     - 0.257
   * - func, ff 1.95 V -40 C
     - 1.398
     - 0.140
   * - shift, ss
     - 3.040
     - 0.557
   * - shift, tt
     - 4.417
     - 0.257
   * - shift, ff
     - 4.987
     - 0.142

.. list-table:: Routed clocks, our own check on the extracted layout (ns)
   :header-rows: 1

   * - Corner
     - ``core_clk`` max / skew
     - ``tuner_clk`` max / skew
     - ``audio_clk`` max / skew
     - Synchronizer, worst
     - Gray spread, worst
   * - ss
     - 2.639 / 0.341
     - 1.619 / 0.016
     - 1.892 / 0.012
     - 0.756
     - 0.896
   * - tt
     - 1.491 / 0.223
     - 0.895 / 0.013
     - 1.036 / 0.008
     - 0.368
     - 0.448
   * - ff
     - 1.024 / 0.173
     - 0.601 / 0.011
     - 0.689 / 0.005
     - 0.231
     - 0.294

.. list-table:: Recovery and removal, worst slack over the asynchronous reset pins (ns)
   :header-rows: 1

   * - Domain
     - Pins
     - Recovery ss
     - Removal ss
     - Recovery ff
     - Removal ff
   * - ``core_clk``
     - 1,413
     - 2.320
     - 0.732
     - 4.875
     - 0.206
   * - ``tuner_clk``
     - 24
     - 1.674
     - 0.541
     - 4.441
     - 0.163
   * - ``audio_clk``
     - 36
     - 2.281
     - 0.680
     - 4.748
     - 0.204

Sign-off's clock check: ``scan_clk`` port skew in shift 0.817 ns at ss
(limit 1.2), slowest clock pin at tt 144.5 ps (limit 150), ``core_clk`` port
skew in func 0.181 ns (limit 0.5).

Layout and power
----------------

- DRC 0 markers (236 KLayout rules; the SRAMs are the kit's black boxes and
  density was not checked), LVS clean (297,741 instances, 46,017 nets, 131
  ports), router violations 0, antenna 0.
- 44,297 placed cells, 462,300 um2 of cells, 48.6% of the core; die
  3145.48 x 2105.28 um (6,622,116 um2 against the goal of 6,622,200).
- Power on the workload at tt 136.8 mW, 89.5 mW of it in the macros. Static
  drop VPWR 14.2 mV (0.786%), VGND 13.2 mV (0.732%). These figures rest on
  the typical-only SRAM views and are estimates.

Function
--------

Bench 18 of 18, coverage 98.4% of lines and 98.2% of branches, rtl, gatesim
and equivalence passed. The mutant draw of this run caught 29 of 30 and 19 of
20, above the bars of 85% and 70% but short of every mutant.
