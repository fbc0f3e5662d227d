Release 1.4 layout
==================

Release 1.4 is release 1.3 with spare cell islands and eleven register bits
drawn in tie cells. The RTL change (commit 3ac742f) adds eleven ``conb_1``
cells and the read logic behind them, so synthesis gives 33,106 cells where
release 1.3 gave 33,089, and the placer's answer moved everywhere. The
floorplan, the pins, the macros, the grid and the tree scripts are release
1.3's. Every run below was made at four threads.

Runs that decided the layout
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Run
     - Seen
     - Kept or dropped
   * - 1: islands on a 170 um lattice over every row, more beside any register out of reach
     - 61 islands. Setup at the repair stage -0.112 ns at ss: the first stage of the audio FIFO reset synchronizer stood 966 um from its second, drawn to the ``core_rst_n`` pin (max delay missed). Global routing 296 gcell edges over after the first repair round, in the gap between ring banks 0 and 1, where lattice islands stood
     - dropped
   * - 2: a first synchronizer stage drawn away from its second is put beside it before legalization; islands clear of the gaps' soft blockages
     - repair stage +0.286 ns at ss. Global routing 2 edges over, at (718, 504) and (1449, 552) um, beside islands at the upper mouths of the gaps between ring banks 0 and 1 and 1 and 2
     - kept
   * - 3: islands 40 um clear of every gap, reach aimed at 180 um, lattice islands that no register needs dropped
     - 57 islands, 1,033 cells, worst reach 187 um at placement. Global routing 3 edges over after global routing, at (718, 504), (718, 511) and (1449, 552), 6 and 8 after the two repair rounds, in the same two gaps but with no island near. The wires there are repair buffer chains of the host read path, lined up along the gaps' edges, and ``core_clk`` trunks from the root slot. Routed: ``core_clk`` insertion 2.947 ns at ss on sign-off's parasitics, skew 0.542; the latest sink is the twiddle RAM's ``clk1`` behind two delay cells
     - kept
   * - 4: met1 and met2 reserve over the rows alone, none in the gaps
     - 129 gcell edges over after global routing, all on the gaps' edges (x = 711, 1456 and 1649 um): with more room inside, the router crowded the wires into the gaps and then met the reserve where they turn out
     - dropped
   * - 5: ECO stage swaps the delay cell nearest the trunk of the latest sinks from a clock buffer to a plain buffer of the same drive
     - ``clock_core_trunk_38_delay_1`` became a ``buf_8``: the twiddle RAM's ``clk1`` 2.947 to 2.901 ns, insertion 2.901 ns and skew 0.496 ns at ss, setup +0.391 ns, hold +0.144 ns at ff
     - kept

Spares
------

The place stage (``flow/spares.tcl``) put 57 islands after global placement:
43 on the 170 um lattice, 14 added where registers stayed out of reach, and
11 lattice islands dropped that no register needed. Four islands, the two
nearest the register file and the two nearest the host output, hold the mix
twice. The check of the final DEF (``flow/check_spares.py``) reads:

.. code-block:: text

   check_spares: build/bsm/final.def, 57 islands (53 single, 4 double), 1033 spare cells, 7556 registers, worst reach 188.1 um
   check_spares: 0 failures

- 1,033 spare cells are 2.24% of the 46,180 placed instances (fill, tap and
  decap cells left out). They take 11,052 um2, 0.17% of the core: sign-off's
  placed utilization is 48.87% with them and 48.70% without. The starting
  utilization of the floorplan is 46.015%, as in release 1.3.
- The spares' leakage at tt is 5.5 nW of the 0.161 mW of leakage on the
  workload, 0.003%, by the power breakdown (``flow/power_breakdown.py``) of
  the record run. Their tied inputs never switch.

Release 1.3 against release 1.4
-------------------------------

Sign-off figures are from the runs named in ``runs/runs.rst``, clock figures
from our own report on sign-off's kind of parasitics. Figures through the SRAM
macros are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.3
     - Release 1.4
     - Target or limit
   * - Setup WNS at ss, func
     - +0.395 ns
     - +0.392 ns
     - 0
   * - Hold WNS at ff
     - +0.123 ns
     - +0.144 ns
     - 0
   * - ``core_clk`` insertion at ss
     - 2.914 ns
     - 2.901 ns
     - 2.93 ns (limit 3.0)
   * - ``core_clk`` skew at ss
     - 0.517 ns
     - 0.496 ns
     - 0.53 ns (limit 0.6)
   * - Slowest clock pin at tt
     - 142.9 ps
     - 142.4 ps
     - 150 ps (130 aimed at)
   * - Power on the workload at tt
     - 95.661 mW
     - 95.591 mW
     - 110 mW
   * - IR drop VPWR, VGND
     - 9.8, 9.2 mV
     - 10.4, 9.8 mV
     - 3% (54 mV)
   * - Placed cells
     - 44,945
     - 46,170
     - about 38,000 planned
   * - Placed utilization
     - 48.66%
     - 48.87%
     -
   * - Global routing, gcell edges over the adjusted capacity
     - 1
     - 3
     - none
   * - Router violations, DRC, LVS
     - 0, 0, clean
     - 0, 0, clean
     - clean
