ECO 1: blend flag low until THRESHOLDS is written
=================================================

``THRESHOLDS`` reset to 0 in release 1.0. With both thresholds at 0 the blend
flag rose at the first locked symbol with a Cd/No estimate, whatever the code,
and stayed up until the host wrote the register, so a chip whose blend ran
before its firmware had set the thresholds could blend on a weak station. ECO
1 makes the reset value 0x0100_0000. The flag is set at ``code >= high``, the
code has 8 bits, and ``high`` is 256, so it can never rise before the first
write. ``low`` stays 0, and only bit 24 of the register differs from release
1.0, which changes one register.

The change was made as an ECO on the routed release 1.0 database. The release
1.0 RTL, constraints and flow scripts are unchanged, and ``make`` still
rebuilds that database.

Change
------

``eco/eco1.patch`` sets ``THRESHOLDS_RESET`` in a copy of ``bsm_config``, with
the bench and model changes (``doc/verification.rst``, ECO 1 bench). The
patched RTL is synthesized for equivalence alone (``make eco1-synth``): it
gives 33,559 cells, and exactly one register, ``u_config.threshold_high[8]``,
maps to a set flop where release 1.0 has a reset flop.

``flow/eco1.tcl`` works on ``build/bsm/final.odb``:

- The register is found by the net it drives. In the layout it is a
  ``sdfrtp_1``, and it becomes a ``sdfstp_1``, the set flop of the same drive
  with the same scan pins. Its ``RESET_B`` net goes to ``SET_B``.
- The set flop is 12.42 um wide, two sites more than the reset flop. The west
  neighbour is logic and the east one a ``fill_4``, which is removed. With
  every other cell locked the legalizer kept the register at its origin
  (976.58, 652.80 um), and the fill step put a ``fill_2`` in the rest of the
  gap.
- The six nets of the register (D ``_03133_``, Q, ``SET_B`` ``net8462``,
  ``SCD`` ``u_config.taken_image[65]``, ``SCE`` ``net649`` and the clock leaf
  ``clock_core_leaf_67_clock``) lose their wires and are routed again after
  an incremental global route. The detailed router had 0 violations after its
  first pass, and the antenna check found none.
- The stage writes the DEF, the netlist and the database, extracts ss, tt and
  ff, and takes 39 s on four threads.

We chose the master change over inverters around the reset flop. Inverters
would need three cells (on D, on Q and on the scan input, to keep the chain's
polarity), three new nets and room for them beside the register, and the
register's value would be inverted inside the layout. The master change adds
no cell and no net.

Frozen figures against the goals
--------------------------------

``signoff/bsm_eco1.toml`` starts from release 1.0's routed DEF and keeps
ports, netlist, logic, clock tree, placement, pins, pin order and outline,
except the changed register. The goals were set from the plan before the first
run. The sign-off command does not count fill cells.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - Goal
     - ECO 1
   * - ``cells_added``
     - 0
     - 0
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_resized``
     - at most 1
     - 1
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - at most 6
     - 6

Timing before and after
-----------------------

Sign-off slack in ns, release 1.0 from its release run and ECO 1 from the
ECO's first whole run (``signoff run signoff/bsm_eco1.toml --record`` on
commit 0d6e847, SIGNOFF PASS, 30 checks passed). TNS is 0 everywhere. The
paths through the changed register have ample slack in both layouts (hold into
``u_config.taken_image[97]`` at ff +0.254 before and +0.291 ns after, in the
flow's own timing), so no figure moved.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24

   * - Mode, corner
     - Release 1.0, setup / hold
     - ECO 1, setup / hold
   * - func ss
     - +0.401 / +0.528
     - +0.401 / +0.528
   * - func tt
     - +1.136 / +0.257
     - +1.136 / +0.257
   * - func ff
     - +1.398 / +0.140
     - +1.398 / +0.140
   * - shift ss
     - +3.040 / +0.557
     - +3.040 / +0.557
   * - shift tt
     - +4.417 / +0.257
     - +4.417 / +0.257
   * - shift ff
     - +4.987 / +0.142
     - +4.987 / +0.142

Our own clock and reset checks on the ECO layout gave the release 1.0 reports
line for line (insertion, skew, synchronizer delay, Gray spread, recovery and
removal at every corner they run).

Layout checks
-------------

The same run passed every layout check on the ECO's GDS and database: DRC 0,
LVS clean, 0 router violations, antenna 0, the grid and placement checks. It
proved the ECO's netlist equal to the resynthesized patched RTL (equiv, with
``scan_en`` at 0) and matched it to the patched RTL (rtl, with 208 of 23,161
compare points on random cycles, as in release 1.0). Its bench passed on the
patched RTL and, in gatesim, on the patched synthesis and the ECO's netlist.

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  goals        7 of 7 items passed
   PASS  drc          DRC 0
   PASS  lvs          11 of 11 items passed
   figures: ... power_mw=136.8 setup_slack_ns=0.40071 hold_slack_ns=0.14015 ...
   SIGNOFF PASS bsm_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - ECO 1
   * - Power on the workload at tt (estimate)
     - 136.799 mW
     - 136.799 mW
   * - Static drop, VPWR (estimate)
     - 14.2 mV (0.787%)
     - 14.2 mV (0.787%)
   * - Clock slew, worst at tt
     - 144.5 ps
     - 144.5 ps
   * - ``scan_clk`` port skew, ss
     - 0.817 ns
     - 0.817 ns
   * - Mutants, all logic and control (default draw)
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 98.4%, 98.2%
     - 98.4%, 98.2%

Our own checks on the ECO's layout passed: the scan shift through all 16
chains (7,508 scan flops, the set flop among them), the four-state run with
no unknown output, the 40-stop clock stop runs on the patched RTL and the
ECO's netlist (seeds 1 and 2), the clock report at ss, tt and ff and the reset
check at ss and ff. The hand-off views of release 1.1 came from the ECO's
database, and the parent comparison put every port within 0.0102 ns of the
block (ss, shift, ``scan_out``).

Not run or not checked:

- The ECO was judged on one pass of the stage. No second attempt was needed,
  so no alternative placement of the set flop was tried.
- The power and drop figures rest on the typical-only SRAM views, as in
  release 1.0.
