Second layout pass
==================

The first routed layout passed placement, antenna, routing and slack, but
left three faults: 48 store port 0 outputs over their load limit, a routed
``core_clk`` tree with 0.75 ns of skew and 0.186 ns of clock-pin slew at tt,
and a global route that overflowed by 13,018 tracks with the usual layer
adjustments, so that the flow routed at full capacity and off the tracks.
This pass fixes each at its cause. The figures below are from ``make route``
on the current netlist (33,089 cells after synthesis) and from
``signoff run signoff/bsm.toml --only slack,electrical,clocks,placement,routing,antenna``
on its ``build/bsm/final.def``.

Store port 0 loads
------------------

Every per-bank register of the SRAM ports (``u_fft.bin_capture[N]``,
``write_wdata[N]``, ``write_addr[N]``, ``read_capture[N]``, ``read_addr[N]``,
``u_input_ring.bank_capture[N]``, ``bank_addr[N]``) was placed near the centre
of the die, 300 to 1,000 um from its bank. In the first placement
``bin_capture[0]`` stood at x = 966 to 1,070 um, while port 0 of
``u_store_bank0`` has its outputs at x = 193 to 581 um, under the corner that
the 2.2 mm clock reach leaves without rows. The pin nets then ran along the
rows, and ``dout0`` of the outer store banks drove 40 to 75 fF.

The floorplan now keeps a 40 um strip of full-width rows along the top of the
store row and puts the port registers of every bank into a 30 um region
along that port's edge. The 84 registers above the outer store banks stand
2.20 to 2.40 mm from the clock pin and are clocked at 2.44 to 2.63 ns at ss.

.. code-block:: text

   before  fail capacitance/func/ss_100C_1v60: 48 pins over; worst u_fft.u_store_bank0.u_macro/dout0[28]
           70.06 fF (at most 27.56)
   after   pass capacitance/func/ss_100C_1v60 0 pins over; worst u_input_ring.u_ring_bank3.u_macro/dout0[10]
           16.74 fF (at most 27.56)

The two slews 4 ps over the limit were nets that detoured in the crowded
places. They went with the congestion, and the repair on extracted wires now
keeps a slew margin of 25%.

Clock tree
----------

The tree stage set the clock routing layers to met3 and met4, but every later
stage read ``set_layout_rules`` from ``flow/setup.tcl``, which allowed met1
to met4 for clocks. In the first routed layout 8.6 mm of trunk ran on met2,
up to 866 um on one trunk. The latest sinks, those of the Viterbi decoder,
sat behind the trunks with the most met2:

.. code-block:: text

   trunk                   met2 (um)  met3 (um)  met4 (um)  slew at leaves, ss (ns)  latest sink (ns)
   clock_decoder_trunk_6         866        657        492                    1.110             2.868
   clock_decoder_trunk_3         452       1005        485                    0.931             2.716
   clock_demapper_trunk_0        398        758        971                    0.995             2.669

``set_layout_rules`` now routes every clock net above the leaves on met3 and
met4, and the final trunks hold 0.3 mm of met2 out of 223 mm. Three more
changes took the rest of the skew and slew:

- Delay cells from the tree stage that were balanced on estimates left their
  sinks the latest after routing (a leaf with two ``clkbuf_4`` in front came
  at 2.65 ns). ``flow/route.tcl`` now evens the tree out on the extracted
  wires at ss, between the first detailed route and the repair: late delay
  cells get faster cells, early leaves get delay cells, and ``clkinv_8``
  leaves with slow sinks become ``clkinv_16``. A delay cell loads its trunk
  far less than a leaf, which speeds up the other leaves of that trunk, so the
  leaves take three rounds. The step adds about 125 delay cells.
- A delay cell may leave at most 0.45 ns at the input of the cell it feeds.
  The slowest delay cells gave 0.6 ns and more at ss, and the leaves behind
  them had the slowest sinks of the tree.
- Trunks drive at most 0.55 pF and ``clkinv_16`` leaves 0.10 pF (0.6 and
  0.12 before). With the old loads the routed trunks reached 0.75 ns at ss,
  and sign-off's extraction put one trunk 12% above ours, at 0.767 ns.
- The two flops of every synchronizer now share a leaf. On separate leaves
  the skew between them took hold buffers and left 0.07 ns of the 1.8 ns bound.

Double width and spacing on the trunks was tried and not kept. The trunks on
met3 and met4 met every limit without it, and it cost routing room: on the
trunks and hubs of a trial tree it raised the global-route overflow at the
usual adjustments from 599 to 2,407 tracks, and on the 123 trunks of the
final tree, at the flow's adjustments, from 5 to 17 gcell edges.

Congestion
----------

The nets in the overflowing places of the first layout were the units' own:
38% within the FFT, 25% within the PIDS decoder, 13% within the tracker and 6%
clock trunks. The placer had split these units across the store row, and
everything sat in a column about 1 mm wide at the centre of the die while the
west and east thirds of the channel and the main band stayed empty:

- about 580 nets crossed the middle of the store row, 318 of them inside the
  PIDS decoder, whose Viterbi path metrics stood partly in the channel, partly
  in the east gap and partly in the main band;
- about 5,000 cells stood in the gaps between banks;
- the per-bank port registers ran their pin nets along the corridor under the
  twiddle and survivor RAMs (241 FFT nets crossed its centre line).

Each floorplan change was judged at global route on three placement seeds,
because the placer's answer moved by a factor of four between seeds:

.. list-table:: Overflow after the tree stage, placement seeds 1 to 3 (tracks)
   :header-rows: 1
   :widths: 52 20 28

   * - Floorplan
     - Adjustments
     - Overflow
   * - First layout
     - usual
     - 20,476 / 22,831 / 22,078
   * - Port strips and regions
     - usual
     - 18,183 (seed 1)
   * - and a central gap of 172 um, outer gaps 80 um
     - usual
     - 13,498 / 12,153 / 5,725
   * - and the RAMs 100 um higher
     - usual
     - 7,936 / 4,602 / 9,396
   * - and soft blockages filling the gaps
     - usual
     - 1,714 / 1,193 / 4,477
   * - and blockages 30 um out of the gaps, gaps 60 / 172 / 100 um
     - usual
     - 1,661 / 1,389 / 1,481
   * - and a 130 um south band with a 250 um channel
     - usual
     - 690 / 587 / 837
   * - Final gaps, on the netlist after a new synthesis
     - 0.2 / 0.2 / 0 / 0
     - 5,032 / 1,592 / 49
   * - and the PIDS region
     - 0.2 / 0.2 / 0 / 0
     - 38 / 103 / 201

The usual adjustments are 0.45, 0.35, 0.1 and 0.1 on met1 to met4.

What the final floorplan does:

- The central gap of each row is 201.9 um, the west gap 60.7 um and the east
  gap 99.8 um (110.8 um each before), with the outer banks 15 um from the
  core edge.
- The south band is 132 um and the channel 253 um (181 and 204 before). The
  store row stays where it was.
- The twiddle and survivor RAMs stand 223.5 um above the store row (120 um
  before), so the corridor holds the store port 0 registers, the butterfly,
  the tracker, the quality unit and the PIDS decoder.
- Soft blockages fill the six gaps, from each mouth to the middle and 30 um
  out into the bands.
- The PIDS decoder has a region east of the twiddle RAM, with its registers
  and the 6,270 gates that connect mostly to them.

Tried and dropped:

- Regions (fences) for the tracker, the quality unit and the PIDS decoder
  together in the main band gave 36,642 to 40,430 tracks. A region admits no
  other cell, and the buffers that placement adds were moved up to 774 um
  out of it.
- Placement blockages with a density cap are treated as hard by the
  legalizer and fail ``check_placement`` on the taps below them.
- Soft blockages over the RAM gap or above the RAMs pushed the logic into the
  corridor: 6,195 to 21,178 tracks.
- Trunks of at most 0.5 pF: 89 trunks on the free branch in place of 68, and
  32 gcell edges into the reserve at the flow's adjustments.

The flow now routes with 10% of met1 and met2 kept back and met3 and met4 at
full capacity, and every wire stays on the tracks (``-keep_to_tracks``). The
usual adjustments still overflow, mostly on met1 in the tracker and PIDS
logic under the RAMs.

.. code-block:: text

   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (1421.4, 1338.6) (1449.0, 1366.2) um: 120% of what detailed routing
   can fill; 2.2% of the die is above 100%.
   [INFO DRT-9921] 0.1 % of the wire lies off the tracks of the design.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - First layout
     - This pass
   * - Global-route overflow, 0.45 / 0.35 / 0.1 / 0.1 (tracks)
     - 13,018
     - 3,533
   * - Global route of the flow
     - full capacity, off the tracks
     - 0.1 / 0.1 / 0 / 0, on the tracks, 5 edges one track into the reserve
   * - Die above what detailed routing can fill
     - 3.8%
     - 2.2%
   * - Wire off the tracks
     - 36.8%
     - 0.1%
   * - Setup at ss on global routes, before repair (ns)
     - -0.431
     - -0.007
   * - Router violations
     - 0
     - 0
   * - ``core_clk`` at ss, min / mean / max (ns)
     - 2.114 / 2.437 / 2.868
     - 2.398 / 2.593 / 2.741
   * - ``core_clk`` skew at ss, tt, ff (ns)
     - 0.754, 0.477, 0.322
     - 0.342, 0.230, 0.170
   * - Slowest clock pin at tt, ours / sign-off's (ps)
     - 186 / not run
     - 136 / 138
   * - Capacitance misses at ss
     - 48
     - 0
   * - Slew misses at ss
     - 2
     - 0
   * - Setup at ss, hold at ff, func (ns)
     - 0.400, 0.076
     - 0.406, 0.147
   * - Placed cells, cell area, utilization
     - 44,999, 0.468 mm2, 48.6%
     - 44,204, 0.462 mm2, 48.6%
   * - Wire, vias
     - 2.85 m, 420,649
     - 2.89 m, 417,889

Sign-off
--------

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   19 of 21 items passed
           fail pending/capacitance/*: nothing fails under the pending row bsm:electrical:capacitance/*: remove the row
           fail pending/slew/*: nothing fails under the pending row bsm:electrical:slew/*: remove the row
   PASS  slack        42 of 42 items passed
   PASS  routing      6 of 6 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/port_skew/shift/*: nothing fails under the pending row bsm:clocks:port_skew/shift/*: remove the row

Every measured item passes. The three failures are rows of ``signoff/pending``
whose faults are gone.

.. list-table:: Worst slack from sign-off (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, ss
     - 0.406
     - 0.484
   * - func, tt
     - 1.139
     - 0.243
   * - func, ff
     - 1.399
     - 0.147
   * - shift, ss
     - 3.969
     - 0.520
   * - shift, tt
     - 4.924
     - 0.278
   * - shift, ff
     - 5.309
     - 0.150

.. list-table:: Routed clocks from ``flow/clock_report.tcl`` (ns)
   :header-rows: 1

   * - Corner
     - ``core_clk`` max / skew
     - ``tuner_clk`` max / skew
     - ``audio_clk`` max / skew
   * - ss
     - 2.741 / 0.342
     - 2.638 / 0.013
     - 1.358 / 0.008
   * - tt
     - 1.543 / 0.230
     - 1.456 / 0.014
     - 0.752 / 0.005
   * - ff
     - 1.050 / 0.170
     - 0.965 / 0.012
     - 0.501 / 0.004

Open and unchecked
------------------

- ``flow/check_floorplan.py`` fails its reach rule on the 84 store port 0
  registers above the outer banks, which stand 2.20 to 2.40 mm from the clock
  pin by design. The rule needs to exempt them or to bound insertion instead.
- The usual adjustments still overflow by 3,533 tracks, on met1 in the densest
  logic of the corridor. The placement density (0.55) is the next lever.
- The placer's arrangement still moves with the netlist: one rerun of
  synthesis turned 38 tracks of overflow into 941 gcell edges until the PIDS
  region was added. The flow stops when more than 20 edges end in the reserve.
- Margins that are thin: the shift-mode port skew of ``scan_clk``
  (1.172 ns against 1.2 ns) and the slowest clock pin at tt (138 ps against
  150 ps).
- Not run here: drc (the ``npc.2`` marker beside the core clock mux), lvs,
  grid, power, ir, equivalence of the routed netlist and the other checks of
  a whole sign-off run; nor the scan flush and the four-state check on the new
  netlist.
