Repair, routing and hand-off
============================

The block is routed flat on met1 to met4 from the database of the clock
tree. Three stages follow the tree:

- ``flow/repair.tcl`` buffers the ports that placement left bare, then repairs
  limits, setup and hold on placement estimates and legalizes.
- ``flow/route.tcl`` routes globally, repairs twice on the global routes,
  protects antennas, adds decap, routes in detail, repairs once more on
  extracted wires with an incremental route, fills the rows and writes
  ``build/bsm/final.def``, ``final.odb``, ``final.v`` and ``bsm_top.lef``.
- ``flow/stream.py`` streams the DEF into ``build/bsm/final.gds`` with the
  kit's cell and SRAM layouts, and draws ``doc/layout.png``.

``flow/views.tcl`` then writes the SPEF and a Liberty timing model for each
corner, one session a corner, and ``make signoff`` runs the whole chain, the
sign-off command and our own checks.

Both modes are timed in every repair: func and shift, each at ss and ff. Hold
is repaired to 0.15 ns on estimates and global routes, and to 0.1 ns on
extracted wires.

Figures below are from the last run, on the latest trial tree, with
44,999 placed cells.

Congestion
----------

With the layer adjustments that served other sky130 blocks (0.45, 0.35, 0.1
and 0.1 on met1 to met4), global routing on the first tree left 13,018
tracks over capacity on 6,273 gcell edges, and setup at ss fell from
+0.43 ns to -1.06 ns through detours. The overflow lay in two places:

- the 120 um corridor between the store row (top edge at 1229 um) and the
  twiddle and survivor RAMs, running east and west between x = 1300 and
  2400 um, and
- the gaps between store banks 1 and 2 and between banks 2 and 3, running
  north and south.

About 690 nets cross the middle of the store row, about 560 of them near
these two gaps, and the placer puts about 5,000 cells into the gaps as well. Units
straddle the row: of the Viterbi decoder's registers, 145 sit in the channel,
179 in the gaps and 516 in the main band, and the tracker and quality units
are split in the same way.

.. list-table:: Global route on the first tree, by adjustment
   :header-rows: 1

   * - met1 / met2 / met3 / met4
     - Tracks over capacity
     - Setup at ss (ns)
   * - 0.45 / 0.35 / 0.10 / 0.10
     - 13,018
     - -1.06
   * - 0.20 on all
     - 6,596
     -
   * - 0.30 / 0.25 / 0.05 / 0.05
     - 4,891
     - -1.54
   * - 0.30 / 0.20 / 0 / 0
     - 3,540
     -
   * - 0.15 / 0.10 / 0 / 0
     - 735
     -
   * - 0.10 / 0.05 / 0 / 0
     - 402
     -
   * - 0 on all
     - 0
     - -0.31

We also tried two floorplans on copies of the flow. Cutting the rows in the
store-row gaps back to 20 um strips beside each bank pushed the cells into
the corridor and raised the overflow to 30,501 tracks. Moving the twiddle
and survivor RAMs 120 um further north still overflowed at full capacity
(725 tracks, at the side pins of store bank 1).

The flow therefore routes with the full capacity of every layer. The global
router then lays met3 and met4 at their least pitch rather than on the
tracks, and the detailed router puts 36.8% of the wire off the tracks,
without violations:

.. code-block:: text

   [WARNING GRT-9013] The tracks can't carry the wires: upper layers are routed off them, ...
   Total          4296032        407901            9.49%             0 /  0 /  0
   [INFO GRT-9011] Tightest area (1490.4, 1324.8) (1518.0, 1352.4) um: 131% of what
   detailed routing can fill; 3.8% of the die is above 100%.
   [INFO DRT-9921] 36.8 % of the wire lies off the tracks of the design.

Some nets still detour in those places. On an earlier tree, one 198 um
connection above the store row was routed with 2,087 um of wire, and
repairs on extracted wires then added buffers whose own nets detoured. That
run ended with 24 slew violations at sign-off. On the current tree the same
flow ends with two pins 4 ps over the 0.75 ns limit at sign-off (three in
our own extraction, up to 0.78 ns). Each new tree moves this by tens of
pins, so the floorplan needs the change under open items below.

Timing
------

.. list-table:: Worst slack (ns), placement and global routes estimated, the rest extracted
   :header-rows: 1

   * - Step
     - Setup ss
     - Hold ss
     - Hold ff
     - Shift hold ff
     - Limit misses
   * - After repair
     - 0.399
     - 0.480
     - 0.150
     - 0.150
     - 48
   * - Global route, before repair
     - -0.431
     - 0.482
     - 0.055
     - 0.055
     - 120
   * - Global route, after two repairs
     - 0.397
     - 0.521
     - 0.150
     - 0.150
     - 76
   * - Detailed route
     - 0.309
     - 0.410
     - 0.012
     - 0.012
     - 79
   * - After the repair on extracted wires
     - 0.312
     - 0.521
     - 0.141
     - 0.141
     - 87
   * - Sign-off, quick run
     - 0.400
     - 0.461
     - 0.076
     - 0.104
     - 50

The limit misses of our own runs count each failing pin once a mode and
corner, the SRAM output pins below among them, and those of sign-off count
the pins at ss. Setup is the func mode at ss, and shift setup has 2.9 ns to
spare. The detailed routes lose about 0.14 ns of hold at ff against the
global ones, so the repair on extracted wires is needed, and it adds about
290 hold buffers.

The first sign-off run failed hold in shift mode by 1.0 ns (31 endpoints,
scan_in[15] to the tuner chain and the Gray pointer synchronizers), because
the repairs then timed func mode alone. ``flow/modes.tcl`` now reads both
modes as scenes. The same run also found the slews of the ``scan_mode`` and
``scan_en`` trees over the limit. The timer skips those slews because case
analysis holds the trees constant in both modes, so the repairs lift that
case analysis while they fix the limits. Placement leaves the 16 scan_in and
16 scan_out ports without a buffer (17 failed at that run, the others had
hold buffers), and hold repair had put a delay cell straight on
``host_in_data[7]``. The repair stage now buffers every bare port beside its
pin and keeps the port nets as they are.

Routing and antennas
--------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Global route wire, usage, overflow
     - 3.80 m, 9.5%, none
   * - Detailed route, first pass
     - 9,823 violations, none after five optimization passes (84 s)
   * - Detailed route after the repair on extracted wires
     - 633 violations, then none
   * - Wire, vias
     - 2.85 m (met1 0.93, met2 0.82, met3 0.73, met4 0.36), 420,649
   * - Antennas on global routes
     - 226 nets: 93 diodes, 23 repeaters, 12 load gates
   * - Antennas cured by the router
     - 549 nets with 517 jumpers and 54 diodes, then 11 more after the repair
   * - Antenna violations at the end
     - none (our check and sign-off's)
   * - Decap, fill
     - 5,140 decap cells (200 pF), 208,574 fill cells

Sign-off's antenna check once found the clock net of ``u_ring_bank1``'s
``clk1`` at a ratio of 4,349 against 400 on met4, where our check passed
it. That check gives a macro pin on met4 no credit for the driver's
diffusion, so ``flow/route.tcl`` puts a diode beside each of the 20 SRAM
clock pins before global routing. The check passes since.

Area
----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Die, core
     - 3145.48 x 2105.28 um, 3125.24 x 2083.52 um
   * - Placed cells, their area
     - 44,999, 0.468 mm2
   * - Macros
     - 2.658 mm2
   * - Utilization (cells, taps and macros over the core)
     - 48.6%

GDS and views
-------------

``build/bsm/final.gds`` holds the DEF's wiring with the kit's cell and SRAM
layouts from the PDK. The first stream drew the SRAMs as their LEF
abstracts, because the SRAM LEFs have no FOREIGN statement. The stream now
reads every LEF macro as an empty cell, fills it from the GDS and stops on
any cell that is left empty. The two SRAM layouts share ten bit-cell
names, and the second SRAM's copies are renamed with a ``$1`` suffix, so
that neither layout can change the other. The 231 pin shapes of the ports are copied from datatype 16
to the drawn metal.

.. list-table:: Hand-off views in ``build/bsm``
   :header-rows: 1

   * - File
     - Content
   * - ``final.v``
     - Netlist, without supply pins
   * - ``bsm_top.lef``
     - Abstract, occupied layers blocked
   * - ``bsm_top_CORNER.lib``
     - Timing model of func mode at ss, tt and ff, one session each, from
       the constraints without the driving cell
   * - ``bsm_top_CORNER.spef``
     - Parasitics with the maximum, nominal and minimum RC rules
   * - ``bsm_func.sdc``, ``bsm_shift.sdc``
     - The constraints of both modes

Sign-off and checks run
-----------------------

``signoff run signoff/bsm.toml --only slack,electrical,placement,routing,antenna``
on ``build/bsm/final.def``:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - placement
     - PASS, 4 of 4
   * - antenna
     - PASS
   * - slack
     - PASS, 42 of 42
   * - routing
     - PASS, 6 of 6, no router violation
   * - electrical
     - FAIL, 11 of 19: output load of SRAM pins, and two slews at ss

.. code-block:: text

   fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew19121/A 0.7535 ns (at most 0.75),
   ANTENNA_21/DIODE 0.7534 ns (at most 0.75)
   fail capacitance/func/ss_100C_1v60: 48 pins over; worst u_fft.u_store_bank0.u_macro/dout0[28]
   70.06 fF (at most 27.56), u_fft.u_store_bank0.u_macro/dout0[29] 65.25 fF (at most 27.56)

The scan flush (``tests/scan/run.sh``) and the four-state check
(``tests/xcheck/run.sh``) pass on ``build/bsm/final.v``. The clock report
on the routed layout gives, for ``core_clk``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
     - Slew at sinks (ns)
   * - ss
     - 2.437
     - 2.868
     - 0.754
     - 0.275
   * - tt
     - 1.377
     - 1.670
     - 0.477
     - 0.186
   * - ff
     - 0.932
     - 1.121
     - 0.322
     - 0.126

Open items
----------

- The output load of ``dout0`` on ``u_store_bank0`` (25 pins) and
  ``u_store_bank3`` (24 pins) is 40 to 75 fF against the SRAM's 27.56 fF.
  These pins face north under the corners that the 2.2 mm clock reach
  leaves without rows, so the first cell can sit up to 400 um away. The floorplan
  must give them rows or move the banks, because repair cannot place a
  buffer there.
- The congestion has no margin. Keeping the units out of the store-row
  gaps (fences or region guides for the PIDS, tracker and quality units in
  the main band) or wider central gaps should come first. A flow with the
  usual adjustments is the test.
- On routed wires, ``core_clk`` skews 0.75 ns at ss against 0.33 ns on the
  tree's estimate, and its slew at typical is 0.186 ns, over sign-off's
  150 ps. The clock check will fail on it.
- Not run here: drc, lvs, grid, power, ir, clocks, equivalence of the
  routed netlist and the rest of the full sign-off. The GDS has not been
  through the decks. ``make signoff`` runs all of them.
- Repair rebuilds cones of logic (456 on the first repair), which makes the
  equivalence check of the routed netlist slower. It is untried on this
  netlist.
- ``signoff/bsm.toml`` feeds VPWR and VGND at both ends of each met5 strap
  (51 a net). The coordinates follow this die. The east ends move whenever
  synthesis changes the core width, so the list must be written again then.
