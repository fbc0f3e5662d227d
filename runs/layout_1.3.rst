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

The release layout is that of commit 1908995 (the row with the 0.12 ns
margin). Its record run gave 27 passed, with two slew checks of the far PIDS
branch failed, and these stay listed in ``tb/pending``. Sign-off's
extraction put those trunk ends 14 to 19% above our own, so a bound of our
own that would hold them (0.64 ns) needs repeaters or lighter trunks, and
each of the three attempts above that went that way either lifted the
insertion past 2.85 ns or the 3.0 ns limit or overflowed global routing.

Before and after
----------------

Figures of release 1.3 are from the record run of its layout (``record``)
and from our own checks on it. Power and IR figures rest on the typical-only
SRAM views and are estimates.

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
     - 2.849 / 1.577 / 1.072
   * - ``core_clk`` skew at ss / tt / ff (ns)
     - 0.341 at ss
     - 0.448 at ss
     - 0.423 / 0.240 / 0.183
   * - Trial tree at ss: insertion, skew (ns)
     - not recorded
     - 2.668, 0.319
     - 2.564, 0.366
   * - ``tuner_clk``, ``audio_clk`` insertion at ss (ns)
     - not recorded
     - 1.670, 2.093
     - 1.628, 2.084
   * - Slowest clock pin at tt (sign-off)
     - 144.5 ps
     - 144.9 ps
     - 154.1 ps (limit 150)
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
     - +0.126; +0.534, +0.262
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
     - 33,056, 44,940
   * - Utilization at the start, routed
     - 46%, not recorded
     - 46.01%, 48.7%
     - 46.01%, 48.7%

Not checked: the trial tree of release 1.1 and its global routing overflow,
which its records do not give, and the sign-off figures of the rejected
runs, which had only our own reports except where a row names sign-off.
