Release 1.3 layout
==================

Release 1.3 keeps release 1.2's RTL and takes back release 1.1's pins. Every
signal pin is set from ``flow/pins.txt``, which ``flow/pin_table.py``
generated from the routed DEF of the release 1.1 build (commit fbdee36), as
a database shape from the floorplan on. The pin placer is no longer used, and
each port buffer stands beside its pin. The fourteen SRAM port gates left the
root slot: each stands beside the macro clock pin that it drives and hangs on
a trunk of the free branch in the place of a leaf, and port A's gate is cloned
beside each unused ``clk1`` (six clones). The outline, the core of 6,794
sites by 766 rows, the supply straps, the scan chains and the places of all
ten macros are release 1.1's. The survivor RAM is mirrored in its place.

Every run below was made at four threads unless it says otherwise.

Runs that decided the layout
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Run
     - Seen
     - Kept or dropped
   * - 1: pins held from the floorplan on, gates at their macros, release 1.1's floorplan
     - trial tree 2.562 ns at ss, skew 0.306. Global routing 17 gcell edges over, 7 after repair; setup -1.304 ns on global routes, from two-pin nets of 100 to 135 um that detoured by about 2 mm through the foot of the gap between the twiddle and survivor RAMs (0.32 to 0.43 pF each). 2,485 cells in that gap after placement (release 1.1: 2,095, release 1.2: 2,499, counted the same way)
     - pins and gates kept
   * - 2: soft blockage over the lowest 100 um of the RAM gap and 30 um below it
     - global routing 0, 1 and 1 edges over, setup +0.096 ns on global routes, 2,015 cells in the gap. Trial tree 2.601 ns, because the PIDS cells moved further out. Routed: 16 repeaters on slow trunks, extracted arrivals up to 3.235 ns
     - dropped
   * - 3: survivor RAM 40 um further east
     - 2, 3 and 71 gcell edges over
     - dropped
   * - 4: survivor RAM mirrored in its place
     - its ``clk1`` comes within 30 um of the rows, so its clone stands beside it and no branch of its own is left; its port pins leave the foot of the gap. Global routing 2, 5 and 3 edges over, setup +0.393 ns on global routes, 2,181 cells in the gap. Trial tree 2.564 ns, skew 0.366
     - kept
   * - 4 with the soft blockage of run 2 as well
     - trial tree 2.679 ns
     - dropped
   * - Gated branches' hubs at three trunks instead of five
     - trial tree 2.596 ns against 2.562 (the symbol gate drove six hubs)
     - dropped
   * - Route of run 4
     - 18 repeaters on slow trunks, arrivals up to 3.243 ns. The trunks that carry a port gate ran up to 1.6 mm on met2. A global route of the same database with the gates' clock pins taken off their trunks put 255 um of all trunk wire on met2, against 6,631 um with them: the router keeps a clock net to met3 and met4 only while it reaches no register clock pin, and a gate's clock pin counts as one
     - cause found
   * - Gated trunks' guides moved from met2 to met4 before the detailed route; detailed route without timing
     - the detailed router took no notice: 15 repeaters, arrivals up to 3.218 ns. Without timing the decoder trunk that the router had put on met2 still ran 717 um there
     - dropped
   * - A clock inverter in front of each gate, so that no trunk reaches a gate
     - trial tree 2.695 ns: the inverter and the gate take 0.13 ns more than the gate alone
     - dropped
   * - A buffer stands in for each gate's clock pin while its trunk is routed, and the gate takes its place again afterwards
     - with the stand-ins kept through the first detailed route: 2 repeaters, arrivals 2.403 to 2.963 ns. Leaves grown and delay cells put in front of leaves after routing touched most trunks, and the router took a trunk that it routed again in an incremental session onto met2 (the survivor RAM's ``clk1`` trunk, 1.8 mm, 3.462 ns)
     - stand-ins kept
   * - After routing, changes to the tree only at the root slot: delay cells in front of trunks, made faster or taken out; no leaf grown
     - insertion 2.944 ns at ss, skew 0.443, setup +0.159 ns (six threads). The latest were macro pins behind delay cells that the trial tree had put in front of their gates
     - kept
   * - No trial delay cell in front of a gate or a trunk that carries one
     - the routed trunks differed, two gated trunks ran 400 to 600 um on met2 in every variant of the gates' return, 4 repeaters, arrivals up to 3.36 to 3.45 ns
     - dropped for the trunks, kept for the gates
   * - A slow trunk routed again on its own, with its gates stood in for, before any repeater
     - one slow trunk, fast after one round; no repeater. Insertion 2.850 ns at ss, skew 0.522, setup +0.221 ns, hold +0.153 ns
     - kept
   * - A delay cell behind a port gate whose macro pins come 0.2 ns before the latest, kept to within 0.02 ns of it
     - 15 such cells; one macro pin came out the latest at 2.934 ns, skew 0.509
     - margin widened to 0.12 ns
   * - The same with the delay cells behind the gates kept 0.12 ns behind the latest (commit 1908995)
     - insertion 2.849 ns at ss, 1.577 at tt, 1.072 at ff, skew 0.423 ns, setup +0.221 ns, hold +0.153 ns, no limit miss in our own extraction. A second clean build gave the same DEF byte for byte. The sign-off run with ``--record`` failed two checks: 11 leaf inputs of the PIDS soft buffer branch at 0.783 ns at ss against 0.75 (our own extraction: 0.66), and 37 flops of one soft buffer leaf at 154 ps at tt against 150 (ours: 139 ps)
     - dropped: sign-off's extraction puts the far PIDS trunks 15 to 19% above ours
   * - Leaves more than 1.6 mm from the mux at 0.08 pF and 36 sinks at most, against 0.10 pF and 48
     - trial tree 2.564 to 2.68 ns; routed insertion 2.977 ns at ss, skew 0.398 ns, slowest flop 134 ps at tt by our report. Sign-off's clock check passes; its slew check fails 10 leaf inputs of the demapper branch at 0.80 ns, where ours are 0.70 ns
     - leaves kept
   * - Every hub an inverter and every leaf a buffer, which loads the trunks a fifth as much
     - trial tree 3.07 to 3.12 ns: the gates drove inverting hubs, and 54 to 70 buffer leaves had to be made larger
     - dropped
   * - Trunks more than 1.6 mm out held 0.05 or 0.08 pF under the trunk limit
     - 277 and 295 trunk cells, 56 gcell edges over capacity after global routing
     - dropped
   * - Slow trunks rerouted and repeated from 0.66 ns on, with the leaves of the row above
     - four trunks routed again, three repeaters; insertion 3.041 ns at ss against 3.0, and our own trunk ends still up to 0.661 ns
     - dropped
   * - The same from 0.62 ns on
     - arrivals foreseen up to 3.219 ns
     - dropped

The routed layout of commit 1908995 (the row with the 0.12 ns margin) is the
route stage's output in release 1.3. Its record run gave 27 passed, with two
slew checks of the far PIDS branch failed. Sign-off's extraction put those
trunk ends 14 to 19% above our own, so a bound of our own that would hold
them (0.64 ns) needed repeaters or lighter trunks, and each of the three
attempts above that went that way either lifted the insertion past 2.85 ns
or the 3.0 ns limit or overflowed global routing. The section below found the
cause and mends those trunks by ECO.

ECO on the routed database
--------------------------

The record run of the layout above failed two of sign-off's slew checks
where our own reports had passed. The cause was the extraction, not the
tree. The route stage extracts with the router's own engine, and sign-off
with OpenROAD's OpenRCX and the kit's cut resistances, both from the same
rules file. On the trunk that fed the three slowest leaves
(``clock_soft_buffer_trunk_6``, 1.85 mm from the root slot to its leaves,
2.70 mm of routed wire) the router's extraction gave 0.443 pF and 713 ohm,
862 ohm with the cut resistances set, where OpenRCX gave 0.488 pF and
871 ohm, exactly sign-off's figures. With sign-off's parasitics our clock
report read ``core_clk`` insertion 2.914 ns at ss (the twiddle RAM's
``clk1``) and skew 0.517 ns, where the router's extraction had given 2.849
and 0.423 ns: the release 1.3 targets of 2.85 and 0.448 ns at ss were not met
on that layout either, and the figures above that rest on our own extraction
read long trunks light.

``flow/extract.tcl`` now extracts in OpenROAD as sign-off does, and a new
stage, ``flow/eco.tcl``, takes the routed database, finds each trunk whose
far end sees more than 0.74 ns at ss on those parasitics, mends it, routes
the changed nets, repairs hold once and writes the final views with those
parasitics. Every run below started from the same routed database and was
judged with the same extraction and our own clock report; each took about
two minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Run
     - Seen
     - Kept or dropped
   * - A clkbuf_16 halfway along the decoder trunks 2 and 3 and the soft buffer trunk 6, delay cells kept
     - the soft buffer leaves fell under 0.70 ns, but the decoder leaves still saw 0.75 to 0.77 ns behind their repeaters (92 vias on the second half), and the decoder sinks came 0.29 to 0.37 ns later: insertion 3.130 ns
     - dropped
   * - Soft buffer trunk 6 without its delay cell and with a repeater; the decoder's far leaves made clkinv_8
     - soft buffer sinks 0.04 ns earlier than before; the decoder flops behind clkinv_8 saw 172 ps at tt
     - repeater in place of the delay cell kept
   * - Each decoder trunk split in two, a clone beside it taking two leaves
     - the rerouted trunk with two leaves came back at 0.465 pF, more than it had with four, and its leaves saw 0.748 ns
     - dropped
   * - Decoder trunks routed again under a spacing rule of three times the minimum on met3 and met4
     - 3.3 kohm against 0.7 kohm, insertion 3.716 ns
     - dropped
   * - Decoder trunks 2 and 3 moved halfway to their leaves
     - their leaves fell under 0.70 ns, but the hub's two long wires made every decoder sink 0.19 to 0.35 ns later: insertion 3.037 ns
     - dropped
   * - The same with a second hub for the two moved trunks
     - insertion 3.004 ns: each moved trunk still drove 0.47 pF over 1.5 mm of routed wire
     - dropped
   * - Decoder trunks routed again under a length bound of their pin spread
     - 1.35 ns at the far leaves
     - dropped
   * - Decoder trunks taken off their hub onto the gate's output, with a repeater near their leaves
     - the gate's extra load made every decoder sink later: insertion 3.333 ns
     - dropped
   * - Half the leaves of each slow decoder trunk handed to the sibling trunk with the nearest leaf, wires kept
     - the two trunks fell from 0.767 and 0.760 to 0.625 ns and their own sinks came 0.12 ns earlier; a sibling that took a leaf 141 um from its own came to 0.749 ns
     - kept, with a reach of 100 um
   * - Slow from 0.73 ns: two more delayed trunks (0.738 and 0.734 ns) repeated
     - each repeater loads its hub with a trunk's input in place of a delay cell's, and every other soft buffer trunk came 0.07 to 0.14 ns later: insertion 2.963 ns. A soft buffer leaf handed to a delayed sibling became the latest sink at 3.015 ns
     - threshold 0.74 ns kept; delayed siblings take no leaf
   * - Soft buffer trunk 6 moved halfway to its leaves, its delay cell kept to drive the first half
     - the ``clkbuf_8`` delay cell on 0.9 mm of wire made the trunk's sinks 0.38 ns later (3.211 ns)
     - dropped
   * - After the ECO, a balance step: a trunk whose sinks came after 2.84 ns and that had two delay cells in front lost the one next to it, and the repeated soft buffer trunk got a hub of its own (not committed)
     - the ECO session's timing read the sinks about 0.06 ns later than the clock report, so 46 trunks lost a delay cell; the soft buffer hub's net, rerouted after losing a pin, came back slower. Insertion 2.980 ns, skew 0.704 ns
     - dropped
   * - The whole route stage on OpenRCX parasitics instead of the ECO
     - five of six slow trunks still slow after two rounds of rerouting, 17 repeaters and 277 delay cells, foreseen arrivals 2.911 to 3.314 ns, three leaf inputs still over (0.88 ns)
     - dropped
   * - ECO stage as committed (``flow/eco.tcl``)
     - four slow trunks: soft buffer trunk 6 repeated in place of its delay cell, four leaves of the decoder trunks 2 and 3 and the soft buffer trunk 2 handed to siblings; no trunk end over 0.74 ns. Insertion 2.914 ns at ss (unchanged), 1.613 at tt, 1.098 at ff, skew 0.517, 0.273 and 0.206 ns; slowest clock pin at tt 143 ps; hold at ff -0.020 ns after the clock changes, +0.123 ns after one round of hold repair; setup +0.395 ns
     - kept

Sign-off's clock, slew and slack checks passed on the ECO's layout
(``--only clocks,electrical,slack``). The insertion and skew targets of
2.85 and 0.448 ns at ss stay missed, by 0.064 and 0.069 ns, on sign-off's
parasitics: the latest sink is the twiddle RAM's ``clk1`` behind its gate's
clone, and the earliest the FFT's ``bin_read_delay`` registers near the root
slot. The ECO itself costs the soft buffer branch about 0.07 ns: its
repeated trunk hangs on its hub with a ``clkinv_16`` input where a delay
cell's stood, and the branch's latest sinks went from 2.825 to 2.900 ns. The
twiddle RAM's branch and two others over 2.85 ns have two delay cells in
front of their trunks, of which one could go, but the soft buffer trunk at
2.900 ns has none; the insertion target would need the tree balanced again
on sign-off's parasitics, which the whole-route run above shows the route
stage cannot yet do.

Before and after
----------------

Figures of release 1.3 are from the record run of its final layout, after
the ECO (``record``), and from our own checks on it, whose clock figures use
parasitics extracted as sign-off extracts them. The clock figures of releases
1.1 and 1.2 came from the router's own extraction of their time, which reads
long trunks about a tenth light (release 1.3's routed layout read 2.849 ns
there and 2.914 ns on sign-off's parasitics); they were not measured again.
Power and IR figures rest on the typical-only SRAM views and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1
     - Release 1.2
     - Release 1.3
   * - Signal pins away from release 1.1's places
     - 0
     - 88, up to 311 um
     - 0
   * - ``core_clk`` insertion at ss / tt / ff (ns)
     - 2.639 / 1.491 / 1.024
     - 2.983 / 1.633 / 1.086
     - 2.914 / 1.613 / 1.098
   * - ``core_clk`` skew at ss / tt / ff (ns)
     - 0.341 at ss
     - 0.448 at ss
     - 0.517 / 0.273 / 0.206
   * - Trial tree at ss: insertion, skew (ns)
     - not recorded
     - 2.668, 0.319
     - 2.564, 0.366
   * - ``tuner_clk``, ``audio_clk`` insertion at ss (ns)
     - not recorded
     - 1.670, 2.093
     - 1.626, 2.180
   * - Slowest clock pin at tt (sign-off)
     - 144.5 ps
     - 144.9 ps
     - 142.9 ps (limit 150; 154.1 ps before the ECO)
   * - Slowest clock cell input at ss (limit 0.75 ns)
     - under the limit (sign-off passed), figure not recorded
     - under the limit (sign-off passed), figure not recorded
     - 0.733 ns (0.783 ns by sign-off before the ECO)
   * - Setup func ss / tt / ff (ns)
     - +0.401 / +1.136 / +1.398
     - +0.384 / +1.129 / +1.393
     - +0.395 / +1.134 / +1.396
   * - Setup shift ss / tt / ff (ns)
     - +3.040 / +4.417 / +4.987
     - +3.266 at ss
     - +2.822 / +4.319 / +4.926
   * - Hold worst (ff); func ss, tt (ns)
     - +0.140; +0.528, +0.257
     - +0.140; +0.506, +0.247
     - +0.123; +0.514, +0.243
   * - Power on the workload at tt (mW)
     - 136.8
     - 96.6
     - 95.7
   * - of it macros (SRAM views), clock network, registers, logic (mW)
     - 89.5 (43.5), 18.6, 18.9, 9.8
     - 61.2 (15.2), 13.4, 11.7, 10.3
     - 61.2 (15.2), 12.8, 11.7, 10.0
   * - By unit: FFT, input ring, PIDS, tracker, quality, host registers (mW)
     - 48.8, 39.5, 6.9, 5.8, 0.9, 1.1
     - 40.2, 23.3, 3.7, 0.3, 0.04, 0.14
     - 40.2, 23.3, 3.7, 0.3, 0.04, 0.14
   * - Static IR drop VPWR / VGND (mV)
     - 14.2 / 13.2
     - 9.9 / 9.2
     - 9.8 / 9.2
   * - Global routing: gcell edges over after routing, repair rounds
     - not recorded
     - 14, 12, 4
     - 1, 2, 1
   * - Cells in the gap between the twiddle and survivor RAMs, placed and on global routes (our count, non-filler cells inside the RAMs' height)
     - 2,095, 2,222
     - 2,499, 2,555
     - 2,181, 2,254
   * - Cells after synthesis, placed
     - 33,559 (ECO synthesis), not recorded
     - 33,056, 45,501
     - 33,056, 44,945
   * - Utilization at the start, routed
     - 46%, not recorded
     - 46.01%, 48.7%
     - 46.01%, 48.7%

Not checked: the trial tree of release 1.1 and its global routing overflow,
which its records do not give, and the sign-off figures of the rejected
runs, which had only our own reports except where a row names sign-off.
