Release 1.6
===========

Release 1.6 of ``bsm`` is commit 680df0e: release 1.5 with ECO 3, made on
ECO 2's final database in the metal layers alone (``runs/eco3.rst``).
``PARTIAL_WORDS`` counts a word when the hold's reset finds it started and not
yet written, and ``ID`` reads 0x4253_4D03. The function, model, document and
bench changes are the patches in ``eco/``, which make applies to a copy after
ECO 2's.

``bsm``'s figures are release 1.4's record. ``bsm_eco3``'s were recorded in a
sign-off run of its own with ``--record`` on the build of commit b362794 and
are committed in 680df0e. The release run came from a clean clone checked out
at 680df0e, with an empty build folder: ``make signoff SIGNOFF_FLAGS="--release
-j 8"`` built release 1.4 from the RTL, signed it off with our own checks,
built ECO 2 and ECO 3 on it, signed off release 1.6 with the ECO's own checks,
and took 61.7 minutes. Every own check of both passed. The clean build's final
DEFs of release 1.4, ECO 2 and ECO 3 equal, byte for byte, those of the builds
that recorded the figures.

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of 680df0e in
19 minutes 11 seconds, while the release run shared the machine.

Verdicts
--------

Release run, ``bsm``:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 20 s
   PASS  crossings    13 of 13 items passed, 111 s
   PASS  antenna      1 of 1 items passed, 223 s
   PASS  placement    4 of 4 items passed, 232 s
   PASS  bench        18 of 18 items passed, 253 s
   PASS  grid         7 of 7 items passed, 278 s
   PASS  parasitics   3 of 3 items passed, 331 s
   PASS  electrical   19 of 19 items passed, 332 s
   PASS  corners      12 of 12 items passed, 334 s
   PASS  slack        39 of 39 items passed, 335 s
   PASS  routing      6 of 6 items passed, 367 s
   PASS  coverage     5 of 5 items passed, 369 s
   PASS  macros       11 of 11 items passed, 678 s
   PASS  exceptions   3 of 3 items passed, 774 s
   PASS  constrained  19 of 19 items passed, 774 s
   PASS  clocks       16 of 16 items passed, 774 s
   PASS  sdc          25 of 25 items passed, 774 s
   PASS  lvs          11 of 11 items passed, 884 s
   PASS  equiv        6 of 6 items passed, 983 s
   PASS  gatesim      24 of 24 items passed, 1024 s
   PASS  power        5 of 5 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1168 s
   PASS  ir           2 of 2 items passed, 1170 s
   PASS  rtl          7 of 7 items passed, 1263 s
   PASS  mutants      2 of 2 items passed, 1296 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bsm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release run, ``bsm_eco3``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 7 s
   PASS  structure    6 of 6 items passed, 20 s
   PASS  crossings    13 of 13 items passed, 134 s
   PASS  grid         7 of 7 items passed, 143 s
   PASS  antenna      1 of 1 items passed, 177 s
   PASS  bench        18 of 18 items passed, 191 s
   PASS  placement    4 of 4 items passed, 234 s
   PASS  frozen       9 of 9 items passed, 311 s
   PASS  macros       11 of 11 items passed, 414 s
   PASS  routing      6 of 6 items passed, 416 s
   PASS  parasitics   3 of 3 items passed, 468 s
   PASS  electrical   19 of 19 items passed, 469 s
   PASS  corners      12 of 12 items passed, 469 s
   PASS  slack        39 of 39 items passed, 469 s
   PASS  coverage     5 of 5 items passed, 479 s
   PASS  lvs          11 of 11 items passed, 829 s
   PASS  clocks       16 of 16 items passed, 835 s
   PASS  constrained  19 of 19 items passed, 835 s
   PASS  sdc          25 of 25 items passed, 835 s
   PASS  exceptions   3 of 3 items passed, 835 s
   PASS  gatesim      24 of 24 items passed, 1074 s
   PASS  equiv        6 of 6 items passed, 1113 s
   PASS  power        5 of 5 items passed, 1164 s
   PASS  ir           2 of 2 items passed, 1236 s
   PASS  rtl          7 of 7 items passed, 1312 s
   PASS  drc          3 of 3 items passed, 1332 s
   PASS  mutants      2 of 2 items passed, 1436 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bsm_eco3: 31 passed; not applicable: rebuilt, levels, faults

Own checks of the ECO 3 layout in the same run: the IR drop per rail (VPWR
10.4 mV, estimates), the scan flush through both ECOs' spares (7,532 of 7,532
scan flops on the chains), the four-state run of the patched RTL and of the
ECO netlist, the clocking unit bench of the patched copy with the gap sweep
failing on release 1.5's RTL and seven faults caught, the top-level bench on
the copy, the clock report at ss, tt and ff (13 passed each, the four stages
rising), recovery and removal at the five new flops' reset pins (16 passed at
ss and at ff), the spare check in ECO mode, the pin map, and the hand-off
check of ECO 3's views. All passed.
