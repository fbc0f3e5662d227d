Release 1.2
===========

Release 1.2 of ``bsm`` is commit f060ee3, the power revision of release 1.1:
every used SRAM port and five idle register groups run on their own clock
gates, and ECO 1 is part of the RTL. Its layout is that of commit 3f296de;
the later commits up to f060ee3 change documents, records, tests and one make
rule that does not touch a stage's inputs.

The figures were recorded first, in a whole sign-off run with ``--record`` on
a clean checkout of 3f296de whose build folder started empty (``make
signoff`` there stopped at its own first step, because a release run may not
record). That run gave SIGNOFF PASS, 29 passed, and its ``runs/signoff.csv``
is committed in f060ee3. The release run then came from a second clean
checkout of 3f296de with an empty build folder: ``make gds handoff`` built the
layout and the hand-off views from scratch, the checkout was brought to
f060ee3, and ``make signoff SIGNOFF_FLAGS="--release -j 8"`` reused every
stage, whose inputs had not changed. The two clean builds gave the same DEF,
byte for byte.

Verdicts
--------

.. code-block:: text

   == sign-off of bsm
   PASS  goals        3 of 3 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS bsm: 30 passed; not applicable: frozen, rebuilt, levels, faults
   == own checks of the routed layout
   PASS VPWR: 9.9 mV, 0.549% of 1.8 V (at most 3.0%), at clock_core_trunk_36 (1566.7600, 29.9200), 297932 pins
   PASS VGND: 9.2 mV, 0.510% of 1.8 V (at most 3.0%), at clock_core_trunk_17 (1561.2400, 32.6400), 297932 pins
   scan flops in the netlist 7526, on the chains 7526
   macro clock pins: 10 macros, 0 rising edges
   xcheck: passed
   clockstop: passed (RTL); clockstop: passed (final.v)
   sramclock: PASS in 118 s (exit 0, BENCH PASS, 20 of 20 port lines, 0 ports short or with errors, 0 error lines)
   clock_report: 12 passed, 0 failed (ss, tt, ff); reset_timing: 6 passed, 0 failed (ss, ff)
   pin_map: the pin map in doc/integration.rst matches build/bsm/final.def
   check_outline: 2 passed, 0 failed
   check_crossings: 135 passed, 0 failed
   compare: every port within 0.015 ns through the parent and 0.002 ns under the stand-alone constraints
   handoff selftest: the check passes the views and fails each faulty copy

``make signoff`` exited 0 after 41 minutes 33 seconds. The power breakdown
of the run (``flow/power_breakdown.py``) reconciled with the sign-off's
96.621 mW.

Record run:

.. code-block:: text

   SIGNOFF PASS bsm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: power_mw=96.621 setup_slack_ns=0.38438 hold_slack_ns=0.14023 synth_cells=33056
   PASS  goals        3 of 3 items passed (power_mw at most 110, die area, FFT cycles)

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Power on the workload at tt (estimate)
     - 136.8 mW
     - 96.6 mW
   * - of it macros (SRAM views)
     - 89.5 mW (43.5)
     - 61.2 mW (15.2)
   * - of it clock network, registers, logic
     - 18.6, 18.9, 9.8 mW
     - 13.4, 11.7, 10.3 mW
   * - By unit: FFT, input ring, PIDS, tracker, quality, host registers (``u_config``)
     - 48.8, 39.5, 6.9, 5.8, 0.9, 1.1 mW
     - 40.2, 23.3, 3.7, 0.3, 0.04, 0.14 mW
   * - Live estimate (our own scaling)
     - 121 mW
     - 65 mW
   * - Setup func ss / tt / ff
     - +0.401 / +1.136 / +1.398 ns
     - +0.384 / +1.129 / +1.393 ns
   * - Setup shift ss / tt / ff
     - +3.040 / +4.417 / +4.987 ns
     - +3.266 / +4.570 / +5.087 ns
   * - Hold func ss / tt / ff
     - +0.528 / +0.257 / +0.140 ns
     - +0.506 / +0.247 / +0.140 ns
   * - Hold shift ss / tt / ff
     - +0.557 / +0.257 / +0.142 ns
     - +0.566 / +0.270 / +0.140 ns
   * - ``core_clk`` insertion ss / tt / ff, skew at ss
     - 2.639 / 1.491 / 1.024 ns, 0.341 ns
     - 2.983 / 1.633 / 1.086 ns, 0.448 ns
   * - ``tuner_clk``, ``audio_clk`` insertion at ss
     - 1.619, 1.892 ns
     - 1.670, 2.093 ns
   * - Slowest clock pin at tt (sign-off)
     - 144.5 ps
     - 144.9 ps
   * - Static IR drop VPWR, VGND (estimate)
     - 14.2, 13.2 mV
     - 9.9, 9.2 mV
   * - Cells after synthesis, placed
     - 33,054, 44,297
     - 33,056, 45,501
   * - Starting utilization, routed utilization
     - 46.0%, 48.6%
     - 46.01%, 48.7%
   * - Signal pins moved
     - none (against release 1.0)
     - 88 of 129
   * - CI (``make ci``, clean clone)
     - 26 min
     - 19 min 27 s

The insertion and skew figures come from our clock report, the rest from the
sign-off command; the power by unit from ``flow/power_breakdown.py`` on the
sign-off run's instance list. Release 1.1's figures are those of its records.

Not met or not checked
----------------------

- The pins are not held at release 1.1's places. Six layouts that held them
  missed (``runs/layout_1.2.rst``), and the item is listed in ``tb/pending``.
- The slowest clock pin at tt is 144.9 ps, over the 130 ps aimed at, and is
  listed in ``tb/pending``.
- ``core_clk`` insertion at ss has 17 ps to spare.
