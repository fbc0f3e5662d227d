Release 1.1
===========

Release 1.1 of ``bsm`` is commit fbdee36: release 1.0 with ECO 1
(``THRESHOLDS`` resets to 0x0100_0000, ``runs/eco1.rst``). It was built from a
clean checkout of that commit with ``make signoff SIGNOFF_FLAGS="--release -j
8"``: the flow to the release 1.0 GDS, ECO 1 on that database, the hand-off
views from the ECO's layout, the sign-off command with its release bars at
both levels, and every check of our own on both layouts. The make target ended with exit 0 after
about 72 minutes.

The build folder of the clean checkout was a copy of the cache of the first
release 1.1 run (below), and make reused every stage whose inputs were
unchanged, so both layouts are those of that run. The first run had rebuilt
ECO 1 from the release 1.0 database, the patched sources and their synthesis
and the hand-off views, and the ECO's DEF came out byte for byte equal to that
of the ECO's record run. The sign-off command ran with eight jobs in place of
four, which changes only its run time.

Verdicts
--------

.. code-block:: text

   == sign-off of bsm
   PASS  record       17 of 17 items passed
   SIGNOFF PASS bsm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS VPWR: 14.2 mV, 0.787% of 1.8 V (at most 3.0%)
   PASS VGND: 13.2 mV, 0.732% of 1.8 V (at most 3.0%)
   scan flops in the netlist 7508, on the chains 7508; xcheck: passed
   clockstop: passed (RTL); clockstop: passed (final.v)
   clock_report: 11 passed, 0 failed (ss, tt, ff); reset_timing: 6 passed, 0 failed (ss, ff)
   pin_map: the pin map in doc/integration.rst matches build/bsm/final.def
   == sign-off of bsm_eco1
   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS bsm_eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS VPWR: 14.2 mV, 0.787% of 1.8 V (at most 3.0%)
   PASS VGND: 13.2 mV, 0.732% of 1.8 V (at most 3.0%)
   scan flops in the netlist 7508, on the chains 7508; xcheck: passed
   clockstop: passed (patched RTL); clockstop: passed (ECO's final.v)
   clock_report: 11 passed, 0 failed (ss, tt, ff); reset_timing: 6 passed, 0 failed (ss, ff)
   pin_map: the pin map in doc/integration.rst matches build/bsm/eco1/final.def
   == floorplan, constraints and hand-off views of release 1.1
   check_outline: 2 passed, 0 failed
   check_crossings: 135 passed, 0 failed
   compare: every port within 0.015 ns through the parent and 0.002 ns under the stand-alone constraints
   handoff selftest: the check passes the views and fails each faulty copy

Both record checks compared 15 main figures with ``runs/signoff.csv``, the
rows of ``bsm`` from the third whole run and those of ``bsm_eco1`` from the
ECO's record run, and every one matched.

First run
---------

The first release 1.1 run, from a clean checkout of aa7a5d7 with four jobs,
gave SIGNOFF PASS with the release bars at both levels (``bsm`` 30 passed,
``bsm_eco1`` 31 passed, record 17 of 17 at each), and every own check passed
but one. The crossing check failed to start:

.. code-block:: text

   FAIL cannot compare: signoff/bsm.toml has no [[mode]]
   check_crossings: 0 passed, 1 failed

The modes and crossings had moved to ``signoff/bsm_common.toml``, which both
configurations include, and the check read only the top file. It now adds the
included files up as the sign-off command does (fbdee36), and its selftest
writes a copy of both files. Because make exited 1, the run above was made
again from the fixed commit.

Figures
-------

Every figure of release 1.1 equals release 1.0's to the digits given
(``runs/release_1.0.rst``, ``runs/eco1.rst``).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Figure
     - Release 1.1 (ECO 1 layout)
   * - Setup WNS, func ss / tt / ff (ns)
     - 0.401 / 1.136 / 1.398, TNS 0
   * - Setup WNS, shift ss / tt / ff (ns)
     - 3.040 / 4.417 / 4.987, TNS 0
   * - Hold WNS, func ss / tt / ff (ns)
     - 0.528 / 0.257 / 0.140
   * - Hold WNS, shift ss / tt / ff (ns)
     - 0.557 / 0.257 / 0.142
   * - ``core_clk``, ``tuner_clk``, ``audio_clk`` insertion and skew at ss (ns)
     - 2.639 / 0.341, 1.619 / 0.016, 1.892 / 0.012
   * - Recovery and removal, ss and ff
     - as release 1.0, on 1,413, 24 and 36 pins
   * - ECO against release 1.0
     - 1 cell resized, 0 added, removed or moved, 6 nets rerouted
   * - Static drop, VPWR / VGND (estimate)
     - 14.2 mV (0.787%) / 13.2 mV (0.732%)
   * - Power on the workload at tt (estimate)
     - 136.8 mW
   * - DRC, LVS, router, antenna
     - 0 markers, clean, 0, 0
   * - Coverage; mutants of the default draw
     - 98.4% lines, 98.2% branches; 29 of 30 and 19 of 20

What stays open
---------------

The README lists what stays open. Release 1.1 adds the weaknesses of the ECO
bench (``doc/verification.rst``, ECO 1 bench). The mutant draws of seeds 2, 3
and 4 stay below the all-logic bar; their answers came after this release, in
tests and proofs that change no design file.
