Release 1.7
===========

Release 1.7 of ``bsm`` is commit ebab13a: release 1.6 with ECO 4, made on
ECO 3's final database in the metal layers alone (``runs/eco4.rst``).
``tuner_rst_n`` clears the deserializer's open-word flag through a two-flop
release of its own, so ``PARTIAL_WORDS`` never counts a word that the pin
discarded, and ``ID`` reads 0x4253_4D04. The function, model, document and
bench changes are the patches in ``eco/``, which make applies to a copy after
ECO 3's.

``bsm``'s figures are release 1.4's record. ``bsm_eco4``'s were recorded in a
sign-off run of its own with ``--record`` on the build of commit bbd88bb and
are committed in ebab13a. The release run came from a clean clone checked out
at ebab13a, with an empty build folder: ``make signoff
SIGNOFF_FLAGS="--release -j 8"`` built release 1.4 from the RTL, signed it
off with our own checks, built ECO 2, ECO 3 and ECO 4 on it, signed off release 1.7 with the
ECO's own checks, and took 124 minutes 6 seconds with CI sharing the machine
for its first 46 minutes. Every own check of both passed. The clean build's
final DEFs of release 1.4, ECO 2, ECO 3 and ECO 4 equal, byte for byte, those
of the builds that recorded the figures.

The clone of the release run stood where no copy of the specification's lock
was beside it, so its lock check is not applicable in both verdicts below. On
a clone of ebab13a beside the lock, ``signoff run ... --only lock`` passed for
``bsm`` (3 of 3) and ``bsm_eco4`` (2 of 2).

CI (``.ci/run`` with an empty ``HOME``) passed on a clean clone of ebab13a in
46 minutes 10 seconds, while the release run shared the machine.

Verdicts
--------

Release run, ``bsm``:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    6 of 6 items passed, 50 s
   PASS  crossings    13 of 13 items passed, 394 s
   PASS  antenna      1 of 1 items passed, 486 s
   PASS  grid         7 of 7 items passed, 835 s
   PASS  electrical   19 of 19 items passed, 868 s
   PASS  parasitics   3 of 3 items passed, 868 s
   PASS  slack        39 of 39 items passed, 882 s
   PASS  corners      12 of 12 items passed, 953 s
   PASS  routing      6 of 6 items passed, 1067 s
   PASS  bench        18 of 18 items passed, 1258 s
   PASS  placement    4 of 4 items passed, 1321 s
   PASS  coverage     5 of 5 items passed, 1467 s
   PASS  exceptions   3 of 3 items passed, 1600 s
   PASS  constrained  19 of 19 items passed, 1601 s
   PASS  clocks       16 of 16 items passed, 1601 s
   PASS  sdc          25 of 25 items passed, 1601 s
   PASS  macros       11 of 11 items passed, 1741 s
   PASS  lvs          11 of 11 items passed, 2114 s
   PASS  gatesim      24 of 24 items passed, 2131 s
   PASS  equiv        6 of 6 items passed, 2342 s
   PASS  power        5 of 5 items passed, 2506 s
   PASS  rtl          7 of 7 items passed, 2550 s
   PASS  ir           2 of 2 items passed, 2592 s
   PASS  mutants      2 of 2 items passed, 2765 s
   PASS  drc          3 of 3 items passed, 2958 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bsm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Own checks of release 1.4's layout in the same run: the IR drop per rail
(VPWR 10.4 mV, VGND 9.8 mV, estimates), the scan flush (7,526 scan flops),
the four-state run of the netlist, the clock stop runs on the RTL and the
netlist, the clock report at ss, tt and ff (13 passed each), recovery and
removal at ss and ff (6 passed each), the pin map, the spare check, the
outline check, the crossing check against ``signoff/bsm_eco4.toml`` (151
passed) and the hand-off check with its selftest. All passed.

Release run, ``bsm_eco4``:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 11 s
   PASS  structure    6 of 6 items passed, 32 s
   PASS  grid         7 of 7 items passed, 322 s
   PASS  placement    4 of 4 items passed, 372 s
   PASS  crossings    13 of 13 items passed, 442 s
   PASS  bench        18 of 18 items passed, 506 s
   PASS  frozen       9 of 9 items passed, 586 s
   PASS  antenna      1 of 1 items passed, 629 s
   PASS  parasitics   3 of 3 items passed, 829 s
   PASS  electrical   19 of 19 items passed, 829 s
   PASS  corners      12 of 12 items passed, 834 s
   PASS  slack        39 of 39 items passed, 834 s
   PASS  coverage     5 of 5 items passed, 835 s
   PASS  routing      6 of 6 items passed, 837 s
   PASS  power        5 of 5 items passed, 1364 s
   PASS  macros       11 of 11 items passed, 1492 s
   PASS  lvs          11 of 11 items passed, 1502 s
   PASS  clocks       16 of 16 items passed, 1648 s
   PASS  constrained  19 of 19 items passed, 1648 s
   PASS  exceptions   3 of 3 items passed, 1648 s
   PASS  sdc          25 of 25 items passed, 1649 s
   PASS  ir           2 of 2 items passed, 1746 s
   PASS  equiv        6 of 6 items passed, 1894 s
   PASS  gatesim      24 of 24 items passed, 1974 s
   PASS  rtl          7 of 7 items passed, 2176 s
   PASS  drc          3 of 3 items passed, 2462 s
   PASS  mutants      2 of 2 items passed, 2584 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bsm_eco4: 30 passed; not applicable: lock, rebuilt, levels, faults

Own checks of the ECO 4 layout in the same run: the IR drop per rail (VPWR
10.4 mV, VGND 9.8 mV, estimates), the scan flush through every ECO's spares
(7,534 of 7,534 scan flops on the chains), the four-state run of the patched
RTL and of the ECO netlist, the clocking unit bench of the patched copy with
the new tests failing on release 1.6's RTL and five faults caught, the
top-level bench on the copy (12 runs, 63.4 s), the clock report at ss, tt and
ff (13 passed each, the spare pair 0.724 ns from first to second at ss),
recovery and removal at ``word_open``'s new reset (+79.093 and +1.006 ns at
ss, +80.688 and +0.286 ns at ff), the spare check in ECO mode, the pin map,
and the hand-off check of ECO 4's views. All passed.
