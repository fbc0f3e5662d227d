Release 1.4
===========

Release 1.4 of ``bsm`` is commit 089de9a. It is release 1.3 with 57 islands
of spare cells placed after global placement and with the ``ID`` revision
and ``STATUS`` bits 7:5 drawn in tie cells (RTL of commit 3ac742f), so that
a later change can be made in the metal layers alone
(``runs/layout_1.4.rst``). Its synthesized netlist is proven equal to release
1.3's RTL (``make equiv-1.3``).

The figures were recorded in a sign-off run with ``--record`` on the build
of commit e2e7784, whose layout inputs 089de9a keeps (29 minutes), and
``runs/signoff.csv`` is committed in 089de9a. The release run came from a
clean clone checked out at 089de9a, with an empty build folder:
``make signoff SIGNOFF_FLAGS="--release -j 8"`` built every stage from the
RTL, signed off and ran our own checks in 35.7 minutes. Every own check
passed. The clean build gave the same routed and final DEF, byte for byte,
as the build that recorded the figures. A first try with ``--release
--record`` together was refused by the sign-off command, which wants the
record written in a run of its own.

Verdicts
--------

Release run:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    13 of 13 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        39 of 39 items passed
   PASS  bench        18 of 18 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  coverage     5 of 5 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          25 of 25 items passed
   PASS  lvs          11 of 11 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  power        5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS bsm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Own checks of the same run, in the order of ``make signoff``: the IR drop per
rail (VPWR 10.4 mV, VGND 9.8 mV, estimates), the scan flush of the final
netlist, the four-state run of the RTL and the final netlist, the clock stop
runs on the RTL and the final netlist, the SRAM port closing checks on the
final netlist (20 of 20 ports), the power breakdown, the clock report at ss,
tt and ff (13 passed each), the reset timing at ss and ff (6 passed each),
the pin map, the spare check (57 islands, 1,033 cells, worst reach 188.1 um),
the outline, the crossing list, and the hand-off check with its selftest.
All passed.

Not run again for this release: the draws of other mutant seeds and the
bench's unit runs, which CI runs.
