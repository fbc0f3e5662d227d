Release 1.5
===========

Release 1.5 of ``bsm`` is commit 321e89f: release 1.4 with ECO 2, made on
release 1.4's final database in the metal layers alone (``runs/eco2.rst``).
``STATUS`` bit 5 is ``lock_lost``, ``CONTROL`` bit 9 is ``clear_lock_lost``
and ``ID`` reads 0x4253_4D02. The function, model, document and bench
changes are the patches in ``eco/``, which make applies to a copy.

``bsm``'s figures are release 1.4's record; ``bsm_eco2``'s were recorded in a
sign-off run of its own with ``--record`` on the build of commit bd1e35d,
whose inputs of the ECO 321e89f keeps (23 minutes), and are committed in
6d57a65. The release run came from a clean clone checked out at 321e89f,
with an empty build folder: ``make signoff SIGNOFF_FLAGS="--release -j 8"``
built release 1.4 from the RTL, signed it off with our own checks, built
ECO 2 on its final database, signed that off with the ECO's own checks, and
took 49.3 minutes. Every own check of both passed. The clean build's final
DEFs of release 1.4 and of ECO 2 equal, byte for byte, those of the builds
that recorded the figures.

A first release run, from a clean clone of 6d57a65, signed off ``bsm`` and
stopped before ``bsm_eco2``: in a clean build ECO 2's parasitics were
extracted before its database was written, and the hand-off views refuse
parasitics older than the database. b9c9a97 orders the two.

Verdicts
--------

Release run, ``bsm``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    13 of 13 items passed
   PASS  placement    4 of 4 items passed
   PASS  routing      6 of 6 items passed
   PASS  coverage     5 of 5 items passed
   PASS  antenna      1 of 1 items passed
   PASS  bench        18 of 18 items passed
   PASS  macros       11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        39 of 39 items passed
   PASS  equiv        6 of 6 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          25 of 25 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS bsm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release run, ``bsm_eco2``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    13 of 13 items passed
   PASS  antenna      1 of 1 items passed
   PASS  placement    4 of 4 items passed
   PASS  frozen       9 of 9 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  corners      12 of 12 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          25 of 25 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  routing      6 of 6 items passed
   PASS  macros       11 of 11 items passed
   PASS  bench        18 of 18 items passed
   PASS  lvs          11 of 11 items passed
   PASS  power        5 of 5 items passed
   PASS  coverage     5 of 5 items passed
   PASS  ir           2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed
   SIGNOFF PASS bsm_eco2: 31 passed; not applicable: rebuilt, levels, faults

Own checks of the ECO layout in the same run: the IR drop per rail (VPWR
10.4 mV, VGND 9.8 mV, estimates), the scan flush through the new flop (7,527
of 7,527 scan flops on the chains), the four-state run of the patched RTL and
of the ECO netlist, the clock report at ss, tt and ff (13 passed each, the
new sink ``spare_6_sdfrtp_2`` rising at 2.633, 1.502 and 1.024 ns), recovery
and removal at its reset pin (+8.555 and +2.020 ns at ss, +10.569 and +0.677
ns at ff), the spare check in ECO mode (7 used, 1,026 left), the pin map,
and the hand-off check of ECO 2's views. All passed.
