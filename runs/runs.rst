Runs
====

One row per run that decided something. Slacks are at ss 1.60 V 100 C for
setup and the worse of ss and ff for hold, in ns, in the func mode unless
noted. Figures that involve the SRAM macros rest on their typical-only views
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 8 8 10 8 19

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area, utilization
   * - First synthesis (``synthesis.rst``)
     - 88f2174
     - synthesis
     - estimate only
     -
     -
     -
     -
     - 32,919 cells
   * - Trial placement
     - def9771
     - placement
     - -0.090
     - -0.167
     -
     -
     -
     - 32,912 cells, 48.2%
   * - Designed tree (``cts_trial.rst``)
     - 89aca6d
     - trial clock tree
     - 0.006
     - 0
     - 0.045
     -
     -
     - insertion 2.45 ns, skew 0.34 ns
   * - First route (``route.rst``)
     - 89aca6d
     - GDS
     - 0.309
     - 0
     - 0.012
     - 0 (full capacity)
     - 0
     - 44,999 cells, 48.6%
   * - First whole sign-off (``signoff_1.rst``)
     - 2796580
     - sign-off
     - 0.400
     - 0
     - 0.076
     - 0
     - 1 (npc.2)
     - 0.468 mm2 cells, 48.6%
   * - Second layout pass (``layout2.rst``)
     - a038edd
     - GDS, partial sign-off
     - 0.406
     - 0
     - 0.147
     - 5 gcell edges into the reserve
     - 0
     - skew 0.342 ns routed at ss
   * - Second whole sign-off (``signoff_2.rst``)
     - a038edd
     - sign-off (OPEN)
     - 0.406
     - 0
     - 0.147
     - 5 gcell edges into the reserve
     - 2 (npc.2)
     - 0.462 mm2 cells, 48.6%
   * - Closure pass (``closure.rst``)
     - 0e0621c
     - GDS, partial sign-off
     - 0.401
     - 0
     - 0.140
     - 0 gcell edges into the reserve
     - 0
     - tuner region, npc.2 cause removed
   * - Third whole sign-off (``signoff_3.rst``)
     - 8d80926
     - sign-off (PASS, recorded)
     - 0.401
     - 0
     - 0.140
     - 0 gcell edges into the reserve
     - 0
     - 0.462 mm2 cells, 48.6%
   * - Release 1.0 (``release_1.0.rst``)
     - 94e8ff5
     - sign-off, ``--release`` (PASS)
     - 0.401
     - 0
     - 0.140
     - 0 gcell edges into the reserve
     - 0
     - 0.462 mm2 cells, 48.6%
   * - ECO 1 (``eco1.rst``)
     - 0d6e847
     - ECO on the routed release 1.0 layout, sign-off ``bsm_eco1`` (PASS, recorded)
     - 0.401
     - 0
     - 0.140
     - incremental, 6 nets
     - 0
     - 1 cell resized, 0 added, removed or moved
   * - Release 1.1 (``release_1.1.rst``)
     - fbdee36
     - sign-off of ``bsm`` and ``bsm_eco1``, ``--release`` (PASS)
     - 0.401
     - 0
     - 0.140
     - incremental, 6 nets
     - 0
     - 0.462 mm2 cells, 48.6%
   * - Release 1.2 layout (``layout_1.2.rst``)
     - d5eed25
     - GDS, partial sign-off (PASS on the parts run)
     - 0.367
     - 0
     - 0.147
     - 14 gcell edges after global routing, 1 after the last repair
     - 0
     - 96.6 mW, insertion 2.983 ns
   * - Release 1.2 record run (``release_1.2.rst``)
     - 3f296de
     - whole sign-off with ``--record`` (PASS)
     - 0.384
     - 0
     - 0.140
     - 1 gcell edge after the last repair
     - 0
     - 0.473 mm2 cells, 48.7%
   * - Release 1.2 pins held, PIDS region widened (``layout_1.2.rst``)
     - 21f2ae7 with a held pin list (not kept)
     - global routing (stopped)
     - 0.404 before routing
     - 0
     - 0.150
     - 307 gcell edges, in the west gap of the ring row
     - not reached
     - PIDS region 46% full, from 68%
   * - Release 1.2 pins set back after placement (``layout_1.2.rst``)
     - 21f2ae7 with a held pin list (not kept)
     - detailed route and one repair round on extracted wires (stopped)
     - 0.359 on global routes
     - 0
     - 0.150
     - 16 gcell edges after global routing, 5 after the tree changes
     - 0 after the first route
     - insertion 3.462 ns after 11 trunk repeaters, 260 limit misses
   * - Release 1.2 pins set back, slow trunks routed again (``layout_1.2.rst``)
     - 21f2ae7 with a held pin list (not kept)
     - routed and filled; own clock report fails
     - 0.354
     - 0
     - 0.146
     - 16 gcell edges after global routing, 2 after the tree changes
     - 0
     - insertion 3.119 ns at ss against 3.0
   * - Release 1.1 pins held, gates at their macros (``layout_1.3.rst``, run 1)
     - 8d20518 with the tree work not kept
     - global route, stopped
     - -1.304 on global routes
     - -29.7
     - 0.150
     - 17 gcell edges after global routing, 7 after repair
     -
     - 2,485 cells in the RAM gap; trial tree 2.562 ns
   * - Soft blockage at the foot of the RAM gap (``layout_1.3.rst``, run 2)
     - as above, not kept
     - routed
     - +0.096 on global routes
     - 0
     - 0.150
     - 0, 1, 1
     -
     - 16 trunk repeaters, arrivals up to 3.235 ns
   * - Survivor RAM mirrored (``layout_1.3.rst``, run 4)
     - fa1caa4
     - global route, routed with trunks on met2
     - +0.393 on global routes
     - 0
     - 0.150
     - 2, 5, 3
     -
     - 18 trunk repeaters, arrivals up to 3.243 ns
   * - Port gates stood in for while their trunks are routed, tree changes at the root slot
     - 1908995
     - routed, filled
     - +0.221 (+0.395 by sign-off)
     - 0
     - 0.126 (sign-off)
     - 1, 2, 1
     - 0 (sign-off)
     - insertion 2.849 ns, skew 0.423 on our own extraction (2.914 and 0.517 on sign-off's); two sign-off slew misses
   * - Leaves beyond 1.6 mm lighter (``layout_1.3.rst``)
     - not kept
     - routed
     - +0.185
     - 0
     - 0.153
     - 1 after global routing
     -
     - insertion 2.977 ns; sign-off clock check passes, 10 slew misses at 0.80 ns
   * - The same, slow trunks repeated from 0.66 ns (``layout_1.3.rst``)
     - not kept
     - routed
     -
     -
     -
     - 1
     -
     - insertion 3.041 ns against 3.0
   * - Route stage on OpenRCX parasitics throughout (``layout_1.3.rst``, ECO)
     - not kept
     - routed
     - +0.369
     - 0
     - 0.157
     - 1
     - 0
     - 17 trunk repeaters, 277 delay cells, three leaf inputs at up to 0.88 ns
   * - ECO on the routed database, sign-off's extraction (``layout_1.3.rst``, ECO)
     - 2327ae6
     - routed, filled
     - +0.395 (sign-off)
     - 0
     - 0.123 (sign-off)
     - 1 gcell edge after global routing and at the end of the route stage, at (2174, 1346) um in the PIDS region (read again from the release 1.3 build's last congestion report), 2 after the first repair round
     - 0
     - insertion 2.914 ns, skew 0.517 on sign-off's parasitics; no slew miss (``release_1.3.rst``)
   * - Spare islands on a lattice over every row (``layout_1.4.rst``, run 1)
     - a6937e7 (earlier script)
     - repair
     - -0.112 (max delay of a reset synchronizer)
     - -0.112
     - 0.150
     - 296 gcell edges after the first repair round, at x = 700 to 800 um, y = 0 to 600 um, in the gap between ring banks 0 and 1
     - not routed
     - 61 islands, 1,101 spare cells
   * - Synchronizer stages together, islands out of the gaps (``layout_1.4.rst``, run 2)
     - a6937e7 (earlier script)
     - routed
     - +0.395
     - 0
     - 0.123
     - 2 gcell edges after global routing, at (718, 504) and (1449, 552) um at the upper mouths of the gaps beside ring banks 0 and 1
     - 0
     - 61 islands
   * - Islands 40 um clear of the gaps, reach aimed at 180 um, unneeded lattice islands dropped (``layout_1.4.rst``, run 3)
     - a6937e7 (before the late-trunk step)
     - routed, filled
     - +0.391
     - 0
     - 0.144
     - 3 gcell edges after global routing, at (718, 504), (718, 511) and (1449, 552) um in the gaps beside ring banks 0 and 1, 8 after the second repair round in the same gaps, 1 at (1642, 1235) at the end of the route stage
     - 0
     - 57 islands, 1,033 spare cells; insertion 2.947 ns, skew 0.542 at ss
   * - Reserve over the rows alone (``layout_1.4.rst``, run 4)
     - not committed
     - global route
     - not timed
     -
     -
     - 129 gcell edges after global routing, on the gaps' edges at x = 711, 1456 and 1649 um
     - not routed
     - dropped
   * - Late-trunk step in the ECO stage (``layout_1.4.rst``, run 5)
     - a6937e7
     - routed, filled
     - +0.392 (sign-off)
     - 0
     - 0.144 (sign-off)
     - as run 3: 3 gcell edges after global routing at (718, 504), (718, 511) and (1449, 552) um, 1 at (1642, 1235) at the end of the route stage
     - 0
     - insertion 2.901 ns, skew 0.496 at ss on sign-off's parasitics; 46,170 placed cells, 48.87% utilization (sign-off)

   * - ECO 2 on release 1.4's final database (``eco2.rst``)
     - 1ea2275
     - routed (20 nets), filled as release 1.4
     - +0.392 (sign-off)
     - 0
     - 0.144 (sign-off)
     - none: the 20 changed nets were routed alone, with every other net held as special wiring
     - 0
     - 0 cells added, removed, resized or moved, 23 nets rerouted; 7 spares used
   * - ECO 3 on ECO 2's final database, every stage on ``partial_word``'s clock leaf, reset and scan enable (``eco3.rst``)
     - not committed
     - routed (25 nets), signed off
     - +0.354 (sign-off)
     - 0
     - 0.115 (sign-off)
     - none: the changed nets were routed alone
     - 0
     - electrical and clocks failed: clock pin slew 181.6 ps at tt at ``spare_5_sdfrtp_0/CLK``, reset pin slew 2.528 ns at ss on the hold buffer that drives ``partial_word``'s reset
   * - ECO 3, each stage on the clock and reset of its nearest register
     - not committed
     - routed (29 nets), signed off
     - +0.392 (sign-off)
     - 0
     - 0.144 (sign-off)
     - none
     - 0
     - electrical failed: 1.282 ns at ss on the last stage's output, 340 um back to the monitor, and 0.923 ns on ``partial_word``'s scan enable, which all stages still shared
   * - ECO 3, scan enable of the nearest register, repeater after the last stage
     - not committed
     - routed (32 nets)
     - +0.392 (sign-off)
     - 0
     - 0.144 (sign-off)
     - none
     - 0
     - electrical failed: 0.784 ns at ss on the first stage's output, about 200 um to island 12
   * - ECO 3, repeaters on the links over 100 um (``eco3.rst``)
     - b362794
     - routed (34 nets), signed off
     - +0.392 (sign-off)
     - 0
     - 0.144 (sign-off)
     - none
     - 0
     - 0 cells added, removed, resized or moved, 35 nets rerouted; 11 spares used
   * - ECO 4 on ECO 3's final database, the synchronizer's flops on ``word_open``'s leaf (``eco4.rst``)
     - not committed
     - routed (15 nets), own clock report
     -
     -
     -
     - none: the changed nets were routed alone
     - 0
     - clock pin slew 198 ps at tt on all 18 pins of the leaf, against 150 ps
   * - ECO 4, a spare buffer beside the leaf buffer, then one beside the flops as well
     - not committed
     - routed, own clock report
     -
     -
     -
     - none
     - 0
     - 183 ps at the flops' clock pins with one buffer; with two, ``tuner_clk`` skew 0.384 ns at ss, the flops late
   * - ECO 4, two spare buffers of island 40 on the ``tuner_clk`` root's net
     - not committed
     - routed, own clock report
     -
     -
     -
     - none
     - 0
     - ``tuner_clk`` skew 0.465 ns at ss, the flops early
   * - ECO 4, one spare buffer of island 40 on the leaf buffer's input net
     - a10ad9e, 1a5fe64
     - routed (17 nets), signed off twice
     - +0.392 (sign-off)
     - 0
     - 0.144 (sign-off)
     - none
     - 0
     - ``tuner_clk`` skew 0.112 ns at ss; the exception check failed on a bound's reason, then electrical at ss on three long links (1.221, 0.846 and 0.821 ns against 0.75)
   * - ECO 4, repeaters on the long links and the nearest ``scan_en`` (``eco4.rst``)
     - bbd88bb
     - routed (21 nets), signed off
     - +0.392 (sign-off)
     - 0
     - 0.144 (sign-off)
     - none
     - 0
     - 0 cells added, removed, resized or moved, 24 nets rerouted; 7 spares and a tie cell used
