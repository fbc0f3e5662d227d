Release 1.2 layout
==================

Release 1.2 adds 24 clock gates in all to the root slot: the fourteen SRAM
port gates and the five register group gates join the five of release 1.1.
The floorplan, pins, macro placement and grid are release 1.1's, and the core
is held at 6,794 sites by 766 rows (46% would give 6,795.00 sites). The
starting utilization is 0.46013. Every run below was made at four threads
from the floorplan on, and the flow repeats exactly at that count.

The runs that decided the layout, in order:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Run
     - Seen
     - Kept or dropped
   * - SRAM port gates on the release 1.1 tree
     - setup +0.134 ns at ss, three slew misses. The survivor RAM's trunk ran 1.83 mm, 1.43 mm of it on met2 through the middle channel, and its far end saw 1.0 ns at ss. ``clk0`` came at 3.369 ns against 3.0.
     - the tree, with the port branches named after their memories
   * - Trunks of the SRAM branches halfway to their leaves
     - trunk cells fell into the row gaps, the PIDS and store port trunks lost met4 there (0.92 ns), and the rebalancing added 503 delay cells; 25 slew misses
     - dropped
   * - Slow trunk wires routed again at twice the width
     - extracted arrivals up to 3.40 ns, 174 slew misses
     - dropped
   * - Register group gates added
     - 26 gcell edges over capacity after global routing. 1,901 cells stood in the 100 um gap between the twiddle and survivor RAMs (1,471 in release 1.1), and two-pin nets of 60 um spread detoured by 2 mm at its foot; setup -0.19 ns on global routes
     - the gates
   * - Soft blockage over that gap
     - the cells moved under the survivor RAM, and the first repair on global routes put 396 gcell edges over capacity
     - dropped
   * - Routability-driven placement, and a placement density of 0.50
     - 142 gcell edges over after global routing; trunk ends up to 0.9 ns and arrivals up to 3.42 ns
     - dropped
   * - Second test clock mux for the SRAM port gates
     - the one mux had driven 25 clock pins and 0.17 pF with 0.45 ns edges at ss, and each gate behind it took 0.6 ns
     - kept
   * - Clock wires over 400 um held to met3 and met4 and routed first (route hook), delayed trunks no longer counted as free when the tree is evened out
     - trunk ends at 0.50 to 0.66 ns after the first detailed route; the latest sink from 3.24 to 2.98 ns
     - kept
   * - Repeaters on trunk ends over 0.6 ns
     - 22 repeaters and 66 gcell edges over capacity
     - kept at 0.7 ns, where none was needed
   * - A leaf that is its trunk's only load delayed at the root; up to three repair rounds on extracted wires, with the nets still over a limit routed again under a length bound
     - the survivor RAM's trunk is no longer routed again. Slew misses 8, 1, 0 after the three rounds
     - kept

After the first whole-flow run of the release candidate the pin map check
found 88 of the 129 signal pins moved along their edges, because the pin
placer follows the netlist. Four runs then held the pins at release 1.1's
places, written from its DEF. The first three held them from the floorplan
on, and the fourth placed the cells against the pin placer's pins and then
set the pins back, each with its port buffer beside it:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Run
     - Seen
     - Kept or dropped
   * - Pins held at release 1.1's places
     - 8 gcell edges over after global routing, 55 and 63 after the two repair rounds, at the foot of the gap between the twiddle and survivor RAMs and along the middle channel; the first detailed route left four shorts, and the extraction refused the layout
     - dropped
   * - The same with a soft blockage over the foot of that gap
     - 25 gcell edges over; 18 trunk repeaters, arrivals up to 3.34 ns and 250 slew misses after the first repair on extracted wires
     - dropped
   * - Pins held, and the PIDS region widened west to 50 um east of the centre line
     - The region had held 96,100 um2 of cells in 140,500 um2 of rows (68%, in release 1.1 too), so the placer raised its density to 0.69 and packed the gap between the twiddle and survivor RAMs. Widened, the region filled to 46% at the design's 0.55. The host receive logic then straddled the ring row, and global routing put 307 gcell edges over capacity in the 61 um west gap of that row.
     - dropped
   * - Cells placed against the placer's pins, then the pins set back and 64 port buffers moved beside them
     - The trial tree and placement equalled the release layout's (``core_clk`` 2.668 ns, skew 0.319 ns, setup +0.097 ns). Global routing put 16, 13 and 14 gcell edges over, setup +0.359 ns, and the first detailed route was clean. But four trunks then gave 11 of their loads over 0.7 ns at ss: the router ran 628 um of the PIDS decoder's trunk 3 on met2 (0.79 ns), and detoured demapper trunks to 2.5 to 2.7 mm (0.71 to 0.73 ns). With a repeater before each of those loads the extracted arrivals reached 3.462 ns, the rebalanced tree took 700 delay cells, and 260 limit misses followed.
     - dropped

Four more runs worked on the clock tree. The first two started from the
fourth run's placement, with the pins held:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Run
     - Seen
     - Kept or dropped
   * - Slow trunk wires routed again first, bound to their span, up to three rounds, and repeaters only after that
     - Two rounds left no trunk end over 0.7 ns and no repeater. The latest sinks without a delay cell, under the tracker symbol branch's trunk 12, came at 3.058 ns, so the tree was evened out to that, and a delay cell in front of a twiddle RAM leaf, placed on estimates, ended at 3.119 ns against 3.0. All else passed: setup +0.354 ns at ss, hold +0.146 ns at ff, skew 0.598 ns, no limit or router violation.
     - dropped
   * - The same with the SRAM port gates on two copies of the test clock mux and the register group gates on a third, at most seven clock pins a mux
     - The trial tree reached 2.649 ns (2.668 before) and global routing put no gcell edge over, but setup missed by 0.277 ns on global routes and the flow stopped. On the pin placer's pins the same tree needed a repeater and reached 3.224 ns before it was evened out.
     - dropped

The other two ran on the release layout's placement and pins, to see
whether the trunks could be kept short from the start:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Run
     - Seen
     - Kept or dropped
   * - Each clock wire over 400 um bound from the start to its span plus a tenth, the spread of its loads and 50 um
     - 25 trunk repeaters, where the release layout needed none
     - dropped
   * - Those wires drawn 0.38 um wide on met3 and 0.62 um on met4, inside one track pitch, from the start
     - the router moved 450 to 1,100 um of the slowest trunks onto met2, and their ends saw up to 1.39 ns; at 0.36 and 0.60 um, 25 trunks ended over 0.7 ns
     - dropped

The first runs wrote the pins as ``place_pin`` commands, which round a pin's
size to even nanometres. Each south pin (485 nm high in release 1.1) then
reached 3 nm below the die edge, and the fourth run's first route marked 210
off-grid violations at them. Set as shapes in the database instead, the
pins of the placed DEF equalled release 1.1's exactly.

Holding the pins moves the placement, and even a placement held close moves
the routed trunks. The latest branches of this tree, to the PIDS region, the
tracker's far registers and the twiddle and store RAMs, all lie within about
0.1 ns of the 3.0 ns limit at ss, and which of them is the latest changes
with each route: the release layout has 17 ps to spare, and the runs above
ended 0.06 to 0.46 ns over. A tree with margin needs shorter ways to those
branches, which this floorplan, with the clock pin on the south edge and
these 2.0 to 2.5 mm trunks, does not give.
Release 1.2 keeps the placed pins, and the integration notes give the new pin
map. Holding the pins stays open (``tb/pending``).

Final layout (``make gds``, commit d5eed25 with the tools of 863d325):

.. code-block:: text

   route: 14 gcell edges over the adjusted capacity after global routing
   clock tree: 0 repeaters on slow trunk wires
   clock tree: 10 delay cells faster, 3 removed, 241 added; foreseen arrivals 2.651 to 2.976 ns
   route: 0 limit violations after the repair on extracted wires, round 3
   route: 0 router violations, 0 antenna violations

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (own reports, ss unless noted)
     - Release 1.1
     - Release 1.2
   * - Setup, func ss / ff
     - +0.401 / +1.398 ns
     - +0.367 / +1.390 ns
   * - Hold, func ss / ff
     - +0.528 / +0.140 ns
     - +0.498 / +0.147 ns
   * - ``core_clk`` insertion, skew
     - 2.639 ns, 0.341 ns
     - 2.983 ns, 0.448 ns
   * - Slowest clock pin at tt
     - 144.5 ps
     - 141 ps (own report), 144.9 ps (sign-off)
   * - Slew and load misses
     - 0
     - 0

The insertion has 17 ps to spare against 3.0 ns. The latest sinks are those
of the PIDS decoder and the survivor RAM, whose trunks run the farthest, and
the rebalancing lifts the rest to within 0.2 ns of them. The clock-pin slew at
tt stays above the 130 ps aimed at: the slowest pin is on the FFT store port
branch, whose trunks end at 0.66 ns, and the leaves behind trunks slower than
0.5 ns are not made larger, because a larger leaf loads its trunk past the
0.75 ns limit.

Cloning the PIDS gates was not tried, because it cannot shorten the wires
that set this slew. Each gate of this tree stands in the root slot, and its
gated net runs a few microns to the hubs beside it. The long wires are the
trunks, and the farthest already drive one or two leaves each: at ss the
store port trunks 0 to 3 each drive one leaf 2.3 to 2.5 mm away and end at
0.45 to 0.56 ns, and the tracker symbol trunks 11 to 14 drive two leaves 2.0
to 2.1 mm away and end at 0.50 to 0.55 ns (own query on the routed release
layout). A clone in
the root slot would start another trunk of the same length. What shortens
them was tried above: repeaters lifted the insertion past 3.0 ns, and wider
wires drove the router onto met2. The slowest pins at tt stay listed (``tb/pending``).
