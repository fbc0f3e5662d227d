Closure pass
============

The second whole sign-off run (``signoff_2.rst``, a038edd) ended SIGNOFF OPEN
with two ``npc.2`` DRC markers and no run record, and three margins were thin:
the shift port skew of ``scan_clk``, the slowest clock pin at tt and the
global route, which put 5 gcell edges into the reserve. This pass removes the
markers and two of the margins at their cause, turns the project's clock,
reset and outline reports into checks, and adds the run record. Layout
figures below come from ``make route`` in a scratch build of the flow at each
step and from ``signoff run signoff/bsm.toml --only clocks,drc,slack,electrical``
on the layout of 0e0621c, unless a line names another run.

npc.2 markers
-------------

Both markers lay where an ``and2_0`` abutted a cell on its west side
(``o21ai_0`` at (901.68, 1290.90), ``buf_1`` at (1651.02, 1285.33)). The NPC
shape of ``and2_0`` steps down 0.16 um inside its west edge, so a neighbour
whose NPC reaches higher at the shared edge leaves a notch narrower than the
rule's 0.27 um. We abutted every pair of the 217 masters in the netlist, in
both row orientations, and ran the 0.27 um space check on the merged NPC: 22
pairs fail, 14 of them with ``and2_0`` on the east and the rest with
``conb_1``, which was already padded, though not at the trial tree's
legalization.

- ``and2_0`` is left out of synthesis and repair (``set_dont_use``).
- The tie cell's padding of one site on each side is set in ``read_stage``,
  so that it holds at every legalization.

.. code-block:: text

   before  FAIL drc  rule/npc.2: 2 markers (pending)
   after   drc 3 of 4 items passed; the fourth was the stale pending row
           "nothing fails under the pending row bsm:drc:rule/npc.2"

Shift port skew of scan_clk
---------------------------

In ``shift`` the sign-off check holds the 32 registers at the scan ports to
1.2 ns of the mean arrival (3% of 40 ns). The worst was
``u_sample_fifo.storage[0][25]`` at 3.76 ns against a mean of 2.588 ns. The
placer had drawn the 310 tuner-domain registers, the sample FIFO's storage
among them, 2.4 mm east of the tuner pins, after the FIFO's read side, while
the tuner clock mux stands beside ``tuner_clk`` at the west edge. The tuner
tree therefore ran across the die (2.5 ns in ``func``), and in ``shift``
``scan_clk`` first ran from the south edge to that mux (1.98 ns at the mux's
output). Stitching the chains differently would not help, because every
tuner-domain register was that late.

The floorplan now has a region of 300 x 170 um at the west end of the
channel, beside the tuner pins, for the tuner domain's registers and the
tuner receiver's gates. The FIFO's read side belongs to ``core_clk`` and
stays free. In a first try its 45 registers, about 2.2 mm from the
``core_clk`` pin, went into the region as well, and the extracted
``core_clk`` arrivals then reached 3.62 ns before rebalancing, against
2.73 ns with the read side left free.

Clock-pin slew at tt
--------------------

The slowest clock pin at tt was 138 ps against 150 ps (the leaves of the PIDS
decoder's gated branches, whose trunks run about 2 mm and reach them with
0.5 ns edges). Three changes were tried and dropped, each judged on the
routed tree:

- Leaves of at most 0.06 and 0.085 pF (clkinv_8, clkinv_16) and 40 sinks, in
  place of 0.07, 0.10 and 48: 20% more leaves, heavier trunks and slow delay
  cells; routed ``core_clk`` at ss 3.871 ns with 1.118 ns of skew, and 131
  slew misses on the tree.
- Trunk wires at twice the width and spacing: the extracted arrivals spread
  from 2.29 to 3.38 ns before rebalancing, detailed routing took six times as
  long, and 71 gcell edges overflowed after the clock changes.
- Gated-branch trunks of at most 0.4 pF in place of 0.55: extracted arrivals
  from 2.23 to 3.36 ns and 8 gcell edges over after global routing.

The tree was left as it was. On the tuner-region layout the slowest pin is
144.5 ps (``u_pids.soft_buffer[134][0]``), which passes with 5.5 ps to spare,
short of the 20 ps aimed at.

Global route
------------

With the tuner domain out of the east channel the tightest area stays under
the twiddle RAM, but global routing put no gcell edge into the reserve in
any round, where the rebuild of 3e483a1 put 5 after global routing and 4
after each repair round.

SRAM input slew
---------------

The run-time Liberty copies of the SRAMs now give 0.3 ns to every data and
control input group of both ports, in place of the kit's 0.04 ns on address
and mask (and none on the others), so repair holds the port registers' nets to
it. The worst of the 566 pins after routing was 0.224 ns at ss. Sign-off still
holds address and mask to the constraints' 0.75 ns under
``[[timing.macro_pin]]``, whose reason now gives the figure.

The early run's max_delays_ns
-----------------------------

The early run reported ``max_delays_ns = 7.8`` although no bound exceeds
6 ns. We changed the synchronizer pair's bound in a scratch copy of the
constraints and ran the early run again: at 1.7 ns the figure read 7.7, and
at 6.0 ns it read 6. The figure follows the sum of the distinct
``set_max_delay`` values (6.0 and 1.8 ns), a record of what the exceptions
cover, and not the longest bound. The ``sdc`` check holds every bound to the locked 6 ns, and
passes. The constraints were left as they are.

Own checks
----------

``flow/clock_report.tcl`` and ``flow/reset_timing.tcl`` now judge their
figures and exit non-zero on a miss, and ``flow/check_outline.tcl`` holds the
floorplan to 46% and 1.5:1 (limits in ``flow/check_limits.tcl``). A routed
database without its own parasitics fails. ``make signoff`` runs them at ss,
tt and ff (resets at ss and ff), and ``make selftests`` shows each failing on
a tighter limit, a moved sink, renamed synchronizers, missing or stale
parasitics and a shortened core. ``flow/ir_rails.py`` gives the drop of each
rail from the sign-off run's voltage files.

Removal at ff against sign-off
------------------------------

On the release 1.0 layout the reset check reads 0.163 ns for the worst removal
slack at ff, and sign-off's release run reads 0.158 ns. Both find it in the
tuner domain, on the sample FIFO's write pointer reset from
``u_reset_tuner_fifo``. The two time the same pins with the same ff library,
the constraints' 5% derate and propagated clocks with pessimism removal, and
no SRAM lies on these paths. They differ in the parasitics. The check reads
the router's extraction from the route step, and sign-off extracts the layout
again with the open extractor. The two extractions disagree net by net
(``clknet_0__00644_``, the root of the tuner tree, has 44.9 fF in ours and
51.3 fF in sign-off's), which moves the launch clock, the capture clock and
the reset fan-out by a few picoseconds each. Giving our extraction sign-off's
via resistances moved the slack by less than 0.5 ps, so the capacitance
accounts for the rest.

We ran the check on the release layout with sign-off's parasitics in place of
ours (``CHECK_SPEF``), and it gave sign-off's figures:

.. code-block:: text

   sign-off  removal/func/ff_n40C_1v95 | 0.15819 ns ... to u_sample_fifo.write_gray[1]$_DFFE_PP0P_/RESET_B
   ours      PASS reset_removal tuner_clk, 24 pins at ff: 0.163 ns (u_sample_fifo.write_gray[3]$_DFFE_PP0P_/RESET_B)
   ours with sign-off's parasitics
             PASS reset_removal tuner_clk, 24 pins at ff: 0.158 ns (u_sample_fifo.write_gray[1]$_DFFE_PP0P_/RESET_B)

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Worst removal, tuner domain
     - Check, router's extraction
     - Check, sign-off's extraction
     - Sign-off
   * - ss
     - 0.541 ns
     - 0.527 ns
     - 0.528 ns
   * - ff
     - 0.163 ns
     - 0.158 ns
     - 0.158 ns

The check was left as it is, since it times the same extraction as every
stage of the flow. The recovery column of the check also holds the 6 ns bound
on the assertion into the reset synchronizers. At ss the tuner figure,
1.674 ns, is that bound, and the release of the same synchronizer has
2.073 ns, where sign-off reports 2.112 ns. The tt corner was not run by the
check, and sign-off was not run again.

Equivalence of the placed netlist
---------------------------------

``make equiv-place`` proves the placed netlist (scan flops and placement
buffers in) equal to the RTL with ``scan_en`` and ``scan_mode`` held at 0:
EQUIVALENT, 668 compare points and 7,513 registers paired, none left open or
to simulation (36 s, 3e483a1). Its selftest swaps D and SCD on one scan flop
and requires the checker to find the difference.

Stage reuse
-----------

Each stage now depends on digests of its sources under ``build/bsm/hashes``,
which are rewritten only when a source's content changes, so a new checkout
with the build link reuses the stages whose inputs are unchanged.

Before and after
----------------

The first column is the second whole run (a038edd), the second the third
whole run (``signoff_3.rst``, 8d80926).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Before
     - After
   * - Verdict
     - SIGNOFF OPEN (drc, record)
     - SIGNOFF PASS
   * - DRC markers
     - 2 (npc.2)
     - 0
   * - ``scan_clk`` port skew in shift at ss (limit 1.2 ns)
     - 1.172 ns
     - 0.817 ns
   * - Slowest clock pin at tt (limit 150 ps)
     - 138.4 ps
     - 144.5 ps
   * - Gcell edges into the reserve, global route and repair rounds
     - 5, 4, 4
     - 0, 0, 0
   * - ``tuner_clk`` insertion at ss
     - 2.638 ns
     - 1.619 ns
   * - ``core_clk`` insertion and skew at ss
     - 2.741 / 0.342 ns
     - 2.639 / 0.341 ns
   * - Worst SRAM input slew at ss
     - 0.75 ns allowed, not reported
     - 0.224 ns, held to 0.3 ns
   * - Setup at ss, hold at ff, func
     - 0.406, 0.147 ns
     - 0.401, 0.140 ns
   * - Static drop, VPWR / VGND
     - 14.6 mV, one figure for both
     - 14.2 / 13.2 mV
