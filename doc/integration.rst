Putian-BSM integration notes
============================

The block is delivered hard: one flat macro, ``bsm_top``, of 3145.48 x
2105.28 um on sky130hd. It holds ten SRAM macros, three functional clock
domains and a scan clock, and it has two modes, ``func`` and ``shift``. Signals
are routed inside it on met1 to met4, and its supply grid ends in met5 straps
that are also its supply pins. The parent receives the netlist, the DEF, the
GDS, a LEF abstract, Liberty and SPEF for ss, tt and ff, a hand-off SDC for
each mode and the crossing list below.

Each figure here names the run that made it. Figures that involve the SRAM
macros rest on their typical-only Liberty views and are estimates, and this
applies to all power and IR-drop figures.

Release 1.7
-----------

Release 1.7 is release 1.6 with ECO 4, made in the metal layers alone: mcon,
met1 to met4 and their vias changed, and every base layer, via4 and met5 are
release 1.6's (``runs/eco4.rst``). For integration:

- ``ID`` reads 0x4253_4D04.
- ``PARTIAL_WORDS`` no longer counts a word that ``tuner_rst_n`` discarded,
  also after a pulse too short for the core to see. Release 1.6 counted it
  when the tuner clock stopped within two tuner edges of such a pulse, or when
  a longer pulse fell in the last three or so core cycles before the hold. A
  ``tuner_rst_n`` that falls less than two core cycles after the hold now
  keeps the hold's word from being counted.
- ``tuner_rst_n`` reaches two more flops, the release of ``word_open`` in the
  tuner domain, on ``spare_40_sdfrtp_0`` and ``spare_40_sdfrtp_1`` beside
  the pin's input buffer. A parent that keeps the pin inactive during shift,
  as the shift constraints assume, needs nothing more. The crossing table
  below lists their bounds by instance.
- Those flops take ``tuner_clk`` through a spare buffer on the net that feeds
  the deserializer's leaf and join the scan chain after ``word_open``, so one
  chain is two flops longer. They shift with the nearest copy of ``scan_en``.
- The hand-off LEF's size and its 131 pins equal release 1.6's. Through the
  Liberty models every port check moved by 23 ps or less at ss, tt and ff in
  both modes, the most ``tuner_sync`` hold at ss, whose deserializer leaf is
  fed by a net with one load more. The worst port slacks are 0.885, 0.403 and
  0.226 ns in func and 0.966, 0.463 and 0.277 ns in shift (release 1.6: the
  same, with 0.965 ns at ss in shift), by ``tests/handoff/compare_releases.py``
  on the views of the two layouts.

Release 1.6
-----------

Release 1.6 is release 1.5 with ECO 3, made in the metal layers alone: mcon,
met1 to met4 and their vias changed, and every base layer, via4 and met5 are
release 1.5's (``runs/eco3.rst``). For integration:

- ``ID`` reads 0x4253_4D03.
- ``PARTIAL_WORDS`` counts a word when the hold's reset finds it started and
  not yet written into the sample FIFO. A word that the FIFO took is
  delivered and no longer also counted. Up to release 1.5 a word whose 16th
  bit came one or two core cycles before the hold rose was both.
- The crossing of the word flag now starts at ``spare_4_sdfrtp_0``, the flop
  of ``u_tuner_rx.word_open`` (crossing table below).
- The hand-off LEF's size and its 131 pins equal release 1.5's. Through the
  Liberty models every port check moved by 24 ps or less at ss, tt and ff in
  both modes, the most ``tuner_sync`` hold, whose deserializer leaf has one
  sink more. The worst port slacks are 0.885, 0.403 and 0.226 ns in func and
  0.965, 0.463 and 0.277 ns in shift, as in release 1.5
  (``tests/handoff/compare_releases.py`` on the views of the two layouts).
- Two scan chains are longer: one by ``word_open``, after
  ``u_tuner_rx.word_active``, and one by the four stages of the judgement,
  after ``u_tuner_monitor.partial_word``.

Release 1.5
-----------

Release 1.5 is release 1.4 with ECO 2, made in the metal layers alone: mcon,
met1 to met4 and their vias changed, and every base layer, via4 and met5 are
release 1.4's (``runs/eco2.rst``). For integration:

- ``ID`` reads 0x4253_4D02.
- ``STATUS`` bit 5 is ``lock_lost``. It is set in the cycle after the tracker
  loses lock without a restart and held until core reset, an acquisition
  restart or a clear. Bits 7:6 stay reserved and read 0.
- ``CONTROL`` bit 9 is ``clear_lock_lost``: a write with it set clears
  ``lock_lost`` and keeps lock and block sync. It reads 0. A write to
  ``CONTROL`` also writes bits 2:0, so a host that clears the bit sends the
  current values of those bits with it. A clear in the symbol that lost the
  lock is overridden, and a loss in the cycle of a clear sets the bit.
- The hand-off LEF's size and its 131 pins equal release 1.4's. Through the
  Liberty models every port check moved by 2 ps or less at ss, tt and ff in
  both modes. The worst port slacks are 0.885, 0.403 and 0.226 ns in func
  and 0.965, 0.463 and 0.277 ns in shift (``tests/handoff/compare_releases.py``
  on the views of the two layouts).
- One scan chain is one flop longer: the ``lock_lost`` flop stands between
  ``u_config.reg_rd_data[5]`` and ``u_config.taken_image[39]``.

Release 1.4
-----------

Release 1.4 is release 1.3 with spare cells and with the ``ID`` revision and
the reserved ``STATUS`` bits drawn in tie cells, so that a later change can be
made in metal alone. The function, the register values, the outline, the
pins, the grid and the macros are release 1.3's. For integration:

- The hand-off LEF's size and pins equal release 1.3's (131 pins, none with
  another shape or place).
- The port timing moved because the placement moved: single ports by up to
  1.37 ns at ss (``blend_valid`` setup, -1.371; ``host_out_data[9]`` setup,
  +1.319) and ``scan_in[4]`` by up to 0.95 ns in shift. The worst port slack
  is 0.886 ns in func at ss (release 1.3: 0.819), 0.402 ns at tt (0.365) and
  0.226 ns at ff (0.209); in shift 0.964, 0.462 and 0.277 ns (0.935, 0.485 and
  0.295). Every port stays within 15 ps through the parent and 2 ps under the
  stand-alone constraints.
- ``core_clk`` insertion is 2.901 ns at ss, 1.621 ns at tt and 1.077 ns at ff,
  with skew 0.496, 0.288 and 0.186 ns, by our own clock report on the final
  layout with sign-off's kind of parasitics.
- Power on the workload at tt is 95.6 mW, an estimate on the typical-only
  SRAM views. The spare cells' leakage is negligible (5.5 nW at tt).

Release 1.3
-----------

Release 1.3 has release 1.2's RTL, function and power measures, and release
1.1's boundary again. For integration:

- Every signal pin has release 1.1's layer, shape and place, and the hand-off
  LEF's pin shapes equal release 1.1's (``tests/handoff/compare_releases.py``
  on the two releases' views: 131 pins, none with another shape or place).
  The pin map below is that of releases 1.0, 1.1 and 1.3. A parent that took
  release 1.2's LEF goes back to release 1.1's.
- The outline, the supply pins and straps, the scan chains and the places of
  the ten macros are release 1.1's. The survivor RAM is mirrored in its
  place, which a parent does not see.
- ``core_clk`` insertion at the registers and macro pins is 2.914 ns at ss,
  1.613 ns at tt and 1.098 ns at ff, with skew 0.517, 0.273 and 0.206 ns, by
  our own clock report on the final layout with parasitics extracted as
  sign-off extracts them. Release 1.2's figures (2.983, 1.633 and 1.086 ns,
  skew 0.448 ns at ss) came from the router's own extraction, which read the
  long trunks about a tenth light, and were not measured again. The ECO on
  the routed database moved four leaves and put one repeater on the clock
  tree; a parent sees none of it at the pins.
- The hand-off SPEF is now that extraction, the one sign-off uses, and the
  Liberty models are timed on it.
- The port timing that a parent reads through the Liberty models moved again,
  because the pins and the registers behind them moved. Against release 1.2
  single ports moved by up to 1.31 ns at ss (``tuner_sync`` setup, +1.306;
  ``host_out_data[1]`` setup, -1.224) and ``scan_out[11]`` by up to 1.21 ns
  in shift. The worst port slack is 0.819 ns in func at ss (release 1.2:
  0.828), 0.365 ns at tt (0.411) and 0.209 ns at ff (0.233); in shift 0.935,
  0.485 and 0.295 ns (1.012, 0.515 and 0.303). Against release 1.1, whose pins
  are the same, single ports moved by up to 2.52 ns at ss (``tuner_sync``
  setup, +2.523; ``host_out_data[9]`` setup, -1.637), because the registers
  behind them moved and the views' parasitics now come from sign-off's kind
  of extraction; the worst port slacks were 0.620, 0.264 and 0.128 ns in
  func and 0.918, 0.441 and 0.256 ns in shift, so every one grew. The hand-off
  check passes: every port within 15 ps through the parent and 2 ps under
  the stand-alone constraints (``tests/handoff/compare_releases.py`` on the
  views of clean builds of each release's commit).
- Power on the workload at tt is 95.7 mW (release 1.2: 96.6 mW), an estimate
  on the typical-only SRAM views.
- Scan entry is as in release 1.2.

Release 1.2
-----------

Release 1.2 is the power revision of release 1.1. The function, the
outline, the macro placement, the grid and the scan chains are release 1.1's.
Inside, every used SRAM port and five idle register groups run on their own
clock gates, which bring the power on the workload at tt from 136.8 mW to
96.6 mW, an estimate (specification, Power). For integration:

- The outline, the supply pins and every pin's edge and layer are unchanged,
  and so are ``core_clk``, ``core_rst_n`` and the ``host_out_*`` pins. 88 of
  the 129 signal pins moved along their edge, within the regions of the pin
  plan: the tuner pins by up to 20 um, the audio and blend pins by up to
  106 um, ``host_in_*`` by up to 195 um and the scan pins by up to 311 um
  (``scan_mode``). Six layouts that held every pin at its release 1.1 place
  missed: three overflowed global routing, and the best of the others routed
  clean with ``core_clk`` insertion 3.119 ns against 3.0
  (``runs/layout_1.2.rst``). Release 1.2 therefore keeps the pins that the
  pin placer gives, and a parent of release 1.2 takes its own LEF and pin
  map.
- The port timing that a parent reads through the Liberty models moved by
  up to 1.26 ns on single ports (``host_out_data`` at ss), because the pins
  and the registers behind them moved, and the worst port slack of every mode
  and corner grew: func 0.620 to 0.828 ns at ss, 0.264 to 0.411 ns at tt and
  0.128 to 0.233 ns at ff; shift 0.918 to 1.012, 0.441 to 0.515 and 0.256 to
  0.303 ns (``tests/handoff/compare_releases.py`` on the two releases' views
  and hand-off check tables). The hand-off check passes: every port within
  15 ps through the parent and 2 ps under the stand-alone constraints.
- Scan mode must be entered with ``core_rst_n`` asserted and at least one
  ``core_clk`` edge in that reset, so that every SRAM port has been clocked
  with its select off (interface, ``scan_mode``).

Release 1.1
-----------

Release 1.1 is release 1.0 with ECO 1: ``THRESHOLDS`` resets to 0x0100_0000
instead of 0, so the blend flag (quality word bit 15, ``blend_quality[15]``)
stays 0 from a core reset until the host writes ``THRESHOLDS``. A parent that
read the flag right after reset in release 1.0 saw it rise at the first locked
symbol with an estimate. Firmware that writes ``THRESHOLDS`` before relying on
the flag sees no difference.

In the layout, one register (``u_config.threshold_high[8]``) became a set flop
of the same drive in its place, and only its six nets were routed again. For
integration:

- Pins, the LEF abstract, the pin map and the outline are unchanged. The
  hand-off LEF, the SDCs and every timing arc of the Liberty models are equal
  to release 1.0's; only the models' area grows by 2.5 um2.
- Port timing, insertion and skew at ss, tt and ff are those of release 1.0 to
  the digits given here.
- Sign-off gave the same power on the workload (136.8 mW at tt, an estimate)
  and the same static drop (VPWR 14.2 mV, VGND 13.2 mV) as for release 1.0,
  and the same setup and hold slack in both modes at ss, tt and ff
  (``runs/eco1.rst``).

The views below are those of release 1.3 (``make handoff``).

Pins
----

Tuner pins are on the west edge at the height of the channel between the two
macro rows, the host stream, core clock, core reset and scan pins are on the
south edge, and the audio and blend pins are on the east edge, opposite the
tuner. South pins are met2 stubs 0.14 um wide, and west and east pins are met3
stubs 0.30 um high, each reaching 0.49 um (met2) or 0.80 um (met3) into the
outline from the die edge. Coordinates are the centres of the pin shapes in um
from the lower left corner of the die.

The bits of a bus are not placed in index order, so a row gives bit 0, the
last bit and the stretch of edge that the bus covers. The hand-off LEF gives
the position of each bit.

The table is generated by ``flow/pin_map.py`` from the final DEF of the
release 1.3 layout with ``python3 flow/pin_map.py build/bsm/final.def --update
doc/integration.rst``, and equals that of release 1.1's layout. With
``--check`` in place of ``--update`` it compares the table with a DEF.

.. list-table:: Pins of the 3145.48 x 2105.28 um outline
   :header-rows: 1
   :name: pin-map
   :widths: 26 7 8 7 17 17 18

   * - Port
     - Dir
     - Edge
     - Layer
     - Pin or bit 0 (x, y)
     - Last bit (x, y)
     - Extent along the edge (um)
   * - ``tuner_clk``
     - in
     - west
     - met3
     - 0.40, 601.46
     -
     -
   * - ``tuner_sync``
     - in
     - west
     - met3
     - 0.40, 621.86
     -
     -
   * - ``tuner_rst_n``
     - in
     - west
     - met3
     - 0.40, 625.94
     -
     -
   * - ``tuner_q``
     - in
     - west
     - met3
     - 0.40, 687.14
     -
     -
   * - ``tuner_i``
     - in
     - west
     - met3
     - 0.40, 707.54
     -
     -
   * - ``host_in_data[0..31]``
     - in
     - south
     - met2
     - 700.35, 0.24
     - 791.43, 0.24
     - 675.51 to 841.11, bits out of order
   * - ``host_in_valid``
     - in
     - south
     - met2
     - 845.25, 0.24
     -
     -
   * - ``host_in_ready``
     - out
     - south
     - met2
     - 849.39, 0.24
     -
     -
   * - ``scan_clk``
     - in
     - south
     - met2
     - 1416.57, 0.24
     -
     -
   * - ``scan_en``
     - in
     - south
     - met2
     - 1420.71, 0.24
     -
     -
   * - ``scan_out[0..15]``
     - out
     - south
     - met2
     - 1536.63, 0.24
     - 1615.29, 0.24
     - 1507.65 to 1635.99, bits out of order
   * - ``scan_in[0..15]``
     - in
     - south
     - met2
     - 1553.19, 0.24
     - 1586.31, 0.24
     - 1540.77 to 1602.87, bits out of order
   * - ``core_clk``
     - in
     - south
     - met2
     - 1572.97, 0.24
     -
     -
   * - ``core_rst_n``
     - in
     - south
     - met2
     - 1577.57, 0.24
     -
     -
   * - ``scan_mode``
     - in
     - south
     - met2
     - 1731.21, 0.24
     -
     -
   * - ``host_out_data[0..31]``
     - out
     - south
     - met2
     - 1776.75, 0.24
     - 1876.11, 0.24
     - 1776.75 to 1905.09, bits out of order
   * - ``host_out_ready``
     - in
     - south
     - met2
     - 1909.23, 0.24
     -
     -
   * - ``host_out_valid``
     - out
     - south
     - met2
     - 1913.37, 0.24
     -
     -
   * - ``blend_valid``
     - out
     - east
     - met3
     - 3145.08, 585.14
     -
     -
   * - ``blend_quality[0..15]``
     - out
     - east
     - met3
     - 3145.08, 613.70
     - 3145.08, 597.38
     - 589.22 to 658.58, bits out of order
   * - ``audio_clk``
     - in
     - east
     - met3
     - 3145.08, 601.46
     -
     -
   * - ``audio_rst_n``
     - in
     - east
     - met3
     - 3145.08, 609.62
     -
     -
   * - ``VGND``
     - inout
     - 51 straps
     - met5
     - y 31.28
     - y 2071.28
     - x 10.12 to 3135.36, pitch 40.80
   * - ``VPWR``
     - inout
     - 51 straps
     - met5
     - y 51.68
     - y 2091.68
     - x 10.12 to 3135.36, pitch 40.80

Port timing
-----------

Each input is driven by a ``sky130_fd_sc_hd__buf_4`` and each output drives
20 fF, with a transition limit of 0.75 ns. The delays below are what the
parent must meet at the pins. Host and blend delays are measured from the
mean arrival of the clock at the block's registers, not from the pin,
so they already allow for the block's insertion delay. The hand-off SDC of
each mode carries these budgets in a form that a parent's timer reads
without the sign-off helper that the block's constraints source.

.. list-table::
   :header-rows: 1
   :widths: 12 30 8 20 15 15

   * - Interface
     - Ports
     - Mode
     - Reference
     - Input delay, min to max (ns)
     - Output delay, min to max (ns)
   * - Tuner
     - ``tuner_i``, ``tuner_q``, ``tuner_sync``
     - func
     - ``tuner_clk`` at the pin
     - 6.0 to 38.0
     -
   * - Host input
     - ``host_in_data[31:0]``, ``host_in_valid``, ``host_out_ready``
     - func
     - ``core_clk``, mean arrival
     - 0.0 to 4.8
     -
   * - Host output
     - ``host_out_data[31:0]``, ``host_out_valid``, ``host_in_ready``
     - func
     - ``core_clk``, mean arrival
     -
     - 0.0 to 4.8
   * - Blend
     - ``blend_quality[15:0]``, ``blend_valid``
     - func
     - ``audio_clk``, mean arrival
     -
     - 0.0 to 40.0
   * - Scan
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - shift
     - ``scan_clk``, mean arrival
     - 0.0 to 10.0
     - 0.0 to 10.0

- The tuner window is taken at our pins. The tuner drives data 6 ns to 38 ns
  after its clock edge, so the parent must route ``tuner_clk`` and the
  three data lines with matched delay, or narrow the window by the skew
  between them.
- An output delay of 4.8 ns means that the parent's logic from our output pin
  to its register may take 4.8 ns including setup. An input may arrive up to
  4.8 ns after the clock edge and must not change before it.
- ``core_rst_n``, ``tuner_rst_n`` and ``audio_rst_n`` are asynchronous in
  ``func`` and have no input delay. Inside the block their paths are bounded
  like the crossings (``reset_ports`` below). In ``shift`` they are held at 1.
- ``scan_mode`` and ``scan_en`` are static: 0 in ``func`` and 1 in ``shift``.
- In ``shift`` the functional inputs are held at 0, and the functional outputs
  toggle with the chains. Their 6 ns bound (``functional_outputs``) only keeps
  the paths timed, and the parent must ignore these outputs during test.

The whole sign-off run of commit 8d80926 (``runs/signoff_3.rst``) met these
budgets in both modes at ss, tt and ff. Over all paths the worst setup slack
was 0.401 ns (func, ss) and the worst hold slack 0.140 ns (func, ff). Neither
path passes through an SRAM macro, and the slacks of paths that do are
estimates. In the same run the hand-off views, timed in a test parent, gave
the slack of every port within 0.015 ns of the routed block's, at all three
corners in both modes.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 58

   * - Clock
     - Period (ns)
     - Mode
     - Source and rule
   * - ``core_clk``
     - 11.997
     - func
     - Chip PLL, shared with the host stream. Runs without stopping in ``func``.
   * - ``tuner_clk``
     - 83.984
     - func
     - Forwarded by the scan tuner with its data. Stops at every retune, for up to 5 ms.
   * - ``audio_clk``
     - 88.577
     - func
     - Audio PLL. Stops whenever the audio path resets or changes rate.
   * - ``scan_clk``
     - 40.0
     - shift
     - Tester. Clocks all three domains through the test clock muxes.

Insertion delay
~~~~~~~~~~~~~~~

Insertion is measured from the clock pin to each register and macro clock
pin on the extracted layout, with the 5% late derate, in the whole sign-off
run of commit 8d80926 (``runs/signoff_3.rst``):

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 24 24

   * - Corner
     - ``core_clk`` min / mean / max (ns)
     - ``core_clk`` skew (ns)
     - ``tuner_clk`` max / skew (ns)
     - ``audio_clk`` max / skew (ns)
   * - ss
     - 2.298 / 2.484 / 2.639
     - 0.341
     - 1.619 / 0.016
     - 1.892 / 0.012
   * - tt
     - 1.268 / 1.390 / 1.491
     - 0.223
     - 0.895 / 0.013
     - 1.036 / 0.008
   * - ff
     - 0.851 / 0.942 / 1.024
     - 0.173
     - 0.601 / 0.011
     - 0.689 / 0.005

The tuner domain's registers are placed in a region at the west end of the
channel, beside the tuner pins and the tuner clock mux, so the ``tuner_clk``
tree stays short.

The specification limits insertion to 3.0 ns for ``core_clk`` and 3.5 ns for
the other two at all corners, and skew to 0.6 ns in each domain.

What the parent balances
~~~~~~~~~~~~~~~~~~~~~~~~

The main demodulator and the host fabric share single-cycle paths with this
block on ``core_clk``, and they are built for an insertion of 3.0 ns inside
it. Our registers and macros see the clock 2.298 ns to 2.639 ns after the pin
at ss. The host budgets above count from the mean arrival at our registers,
so the parent must make that mean arrival coincide with the clock at the
fabric's registers. Our pin is then reached earlier than the fabric's
registers by our mean insertion at each corner: 2.484 ns at ss, 1.390 ns at
tt and 0.942 ns at ff. These are also the late arrivals at the registers from
which the hand-off SDCs count the host budgets. The parent's tree can balance
our pin as a sink with these insertion delays.

A parent tree that allows the full 3.0 ns at ss instead clocks our registers
0.52 ns early on average and 0.70 ns early at the earliest register. That
time comes off the setup budget of the host inputs and off the hold margin
of the host outputs, so the parent must then add it to the path to our pin.

- ``tuner_clk`` is not balanced against anything. Only its skew against the
  tuner data lines matters (see Port timing).
- ``audio_clk`` is balanced like ``core_clk`` but against the blend's
  registers, with the 40 ns budget of the blend output. Our mean insertion is
  1.884 ns at ss, 1.032 ns at tt and 0.686 ns at ff, within 8 ps of the
  maximum in the table, because the skew is at most 12 ps.
- ``scan_clk`` reaches the registers through the trees of the three domains.
  Its mean arrival is taken over all 7,508 registers that it clocks in
  ``shift``, midway between the early and late arrival of each, and the scan
  budgets count from it (see Scan). The 32 registers at the scan ports see
  the clock within 0.817 ns of that mean at ss, against the 1.2 ns limit
  (release 1.0 run).

Resets and clock stops
----------------------

Each domain has its own reset pin. A reset is asserted asynchronously, needs
no running clock to take effect, and is released by two flops of that
domain, so a release takes effect at the second or third edge of that
domain's clock after the pin rises. Any pulse on a reset pin is a reset, so
the parent must drive the pins without glitches. No port accepts a transfer
while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 12 16 36 36

   * - Domain
     - Reset pin
     - Other resets of the domain
     - Clock stop
   * - core
     - ``core_rst_n``
     - none
     - ``core_clk`` does not stop in ``func``.
   * - tuner
     - ``tuner_rst_n``
     - ``core_rst_n``, and the core while it drains and clears its end of the sample FIFO, which it does after each ``tuner_rst_n`` and each clock stop
     - At any time and phase, for up to 5 ms per retune. A word in progress is discarded and counted, and every whole sample is delivered once.
   * - audio
     - ``audio_rst_n``
     - none. ``core_rst_n`` closes the core end of the blend FIFO but leaves ``blend_valid`` and ``blend_quality`` alone.
     - At any time and phase. Words wait in the 8-word FIFO and its holding register, and nothing is lost beyond the overwrites that ``BLEND_OVERWRITES`` counts.

Power-up
~~~~~~~~

At power-up the parent asserts all three resets, with ``core_rst_n`` and
``audio_rst_n`` low at the same time. The overlap resets the write pointer and
holding register of the blend FIFO together with its audio end, and only
``audio_rst_n`` resets ``blend_valid`` and ``blend_quality``. The overlap needs
no minimum length, because these flops are reset asynchronously.

Release order
~~~~~~~~~~~~~

The three resets may be released in any order and at any phase of the
clocks. Each FIFO end stays closed until the domains on both sides are out of
reset, and the deserializer waits for the core to open its end of the sample
FIFO. The top-level testbench releases ``audio_rst_n``, then ``tuner_rst_n``,
then ``core_rst_n`` at power-up, and resets each domain alone in mid-traffic.

- After ``core_rst_n`` rises, ``host_in_ready`` rises 3 to 16 core cycles
  later, as the testbench checks. The host must then send a run of at least
  256 zero words before its first packet, and the block sends 256 zero words
  before its first packet (the interface section of the specification).
  ``STATUS.ready`` rises at the 2,053rd core edge after ``core_rst_n`` rises,
  or the 2,054th when the reset synchronizer takes a third edge, once the
  twiddle table is filled. Tuner samples that arrive before then are dropped
  and counted.
- After ``tuner_rst_n`` rises, the tuner may send the ``tuner_sync`` bit of
  its first word at the fourth ``tuner_clk`` edge. The clocking section of the
  specification gives this edge for a clock restart, a ``tuner_rst_n`` release
  and a core reset. ``tuner_rst_n`` may be asserted and released while
  ``tuner_clk`` is stopped.
- After ``audio_rst_n`` rises with ``audio_clk`` running, the blend FIFO
  reopens within 50 core cycles. Words posted before then are dropped and
  counted in ``BLEND_DROPPED``. ``STATUS.audio_ready`` shows that the audio
  end of the blend FIFO is out of reset.

Clock stops
~~~~~~~~~~~

A clock must stop and restart cleanly, without runt pulses, because each
functional clock passes through a plain multiplexer to its domain.

- The core finds ``tuner_clk`` missing after 16 quiet core cycles and holds
  the tuner domain in reset 19 to 21 core cycles after the last tuner edge.
  A gap of up to 15 core cycles is not taken for a stop. After a stop of 40
  core cycles or more, the first word may start at the fourth edge.
- A stopped ``audio_clk`` simply pauses the audio end. ``blend_valid`` is a
  strobe of one ``audio_clk`` cycle per word, so delivery resumes at the next
  edges.
- ``scan_mode`` may change only while the clocks are stopped, because the
  test clock muxes are not glitch-free. After a test the parent resets all
  three domains.

Power
-----

The block has one supply pair, ``VPWR`` and ``VGND``. Its grid has three
layers:

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 16 38

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - met1
     - horizontal
     - 0.48
     - row height, 2.72
     - Cell rails, alternately ``VPWR`` and ``VGND``
   * - met4
     - vertical
     - 1.6
     - 40.48
     - Straps from the rails to met5, kept 5 um from the macros
   * - met5
     - horizontal
     - 1.6
     - 40.8
     - Straps across the whole core, joined to the SRAMs' met4 supply pins where they cross a macro. These are the block's supply pins.

``VGND`` and ``VPWR`` straps alternate at 20.4 um, 51 of each (pin map
above). They run from x = 10.12 um to x = 3135.36 um, the edges of the core,
so they stop 10.12 um short of each side of the outline.

Where the parent connects
~~~~~~~~~~~~~~~~~~~~~~~~~

The parent's met5 straps must meet ours end to end, in line with them, at the
west and east ends of each strap. Sky130 has no layer above met5, so no
parent strap can cross the block and drop onto ours. The IR-drop analysis
feeds each strap at both ends (x = 10.92 um and x = 3134.56 um), so the
figures below hold only when the parent supplies all straps from both
sides.

The straps end 10.12 um inside the outline, so the parent's straps run into
the outline to meet them. The hand-off LEF (``flow/handoff_lef.tcl``)
therefore obstructs li1 and met1 to met4 over the whole outline and leaves
met5 open, with the 51 straps of each rail as its supply pins. The abstract
that the router writes beside the layout obstructs met5 as well and is not
handed off.

Power and drop
~~~~~~~~~~~~~~

The figures below are from the workload of the top-level testbench at tt
1.80 V, in release 1.2's record run on the layout of commit 3f296de
(``runs/release_1.2.rst``). They rest on the typical-only SRAM views and are
estimates. The workload runs its symbols back to back and is a busy case;
scaled to the live symbol rate by our own script, the block draws about
65 mW.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Value
     - Share of 1.80 V
   * - Power through ``VPWR`` and back through ``VGND``
     - 96.6 mW (53.7 mA), 136.8 mW in release 1.1
     -
   * - of which the SRAM macros, with the specification's 5 mW and 3 mW per macro
     - 61.2 mW
     -
   * - of which the clock trees
     - 13.4 mW
     -
   * - of which leakage
     - 0.16 mW
     -
   * - Static IR drop inside the block, ``VPWR``
     - 9.9 mV
     - 0.549%
   * - Static IR drop inside the block, ``VGND``
     - 9.2 mV
     - 0.510%
   * - Limit per rail, block and parent together
     - 54 mV
     - 3%
   * - Left to the parent on ``VPWR``, from its supply to the ends of our straps
     - 44.1 mV
     - 2.45%
   * - Left to the parent on ``VGND``, from its supply to the ends of our straps
     - 44.8 mV
     - 2.49%

On both rails the worst point lies at the ``core_clk`` trunk buffers near the
middle of the south edge, the farthest from the strap ends. The drops of the
block and the parent add, so the parent's drop on each rail must stay within
the share left to it on that rail.

Scan
----

The block has 16 scan chains, chain ``i`` from ``scan_in[i]`` to
``scan_out[i]``. Each chain lies in one clock domain, so there are no lockup
latches, and no chain ends on the first flop of a synchronizer. The lengths
below are from the whole sign-off run of commit 8d80926
(``runs/signoff_3.rst``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0
     - core
     - 518
   * - 1 to 4, 8 to 12
     - core
     - 511
   * - 5
     - core
     - 512
   * - 6
     - core
     - 513
   * - 7
     - core
     - 516
   * - 13
     - core
     - 504
   * - 14
     - audio
     - 36
   * - 15
     - tuner
     - 310

The 7,508 scan flops take 518 shifts to load, 20.72 us at 25 MHz.

``scan_mode`` at 1 selects ``scan_clk`` for all three domains, passes the
reset pins straight through the reset synchronizers, enables all clock gates
and stops the tuner monitor's hold. ``scan_out`` is 0 while ``scan_mode`` is 0.
While it shifts, the tester must hold:

- ``scan_mode`` and ``scan_en`` at 1,
- ``core_rst_n``, ``tuner_rst_n`` and ``audio_rst_n`` at 1,
- ``host_in_data``, ``host_in_valid``, ``host_out_ready``, ``tuner_i``,
  ``tuner_q`` and ``tuner_sync`` at 0,
- ``core_clk``, ``tuner_clk`` and ``audio_clk`` low.

The tester changes ``scan_in`` 0 ns to 10 ns after the ``scan_clk`` edge at
the registers, and ``scan_out`` is valid from 30 ns after that edge until the
next one. The edge at the registers is the mean arrival of ``scan_clk`` over
all its registers, for setup and hold alike. The hand-off SDCs add that mean
to each scan budget, so their delays count from the edge at our
``scan_clk`` pin:

.. list-table::
   :header-rows: 1
   :widths: 10 18 18 27 27

   * - Corner
     - Mean arrival, hand-off (ns)
     - Mean arrival, sign-off (ns)
     - ``scan_in`` delay at the pin, min to max (ns)
     - ``scan_out`` delay at the pin, min to max (ns)
   * - ss
     - 2.483
     - 2.487
     - 2.483 to 12.483
     - -2.483 to 7.517
   * - tt
     - 1.389
     - 1.403
     - 1.389 to 11.389
     - -1.389 to 8.611
   * - ff
     - 0.940
     - 0.953
     - 0.940 to 10.940
     - -0.940 to 9.060

The hand-off figures come from the hand-off views rebuilt on the release 1.0
layout, timed with the parasitics that are handed off. Sign-off's figures are
from the release 1.0 run, which extracts the layout again with the open
extractor and finds the clock arrivals up to 14 ps later. With sign-off's
parasitics our timer gives its figures to 2 ps. The block's own constraints
count the scan budgets from the register nearest the mean, late for setup and
early for hold, so the block was signed off with up to 0.125 ns (ss) more
margin at the scan ports than the hand-off SDCs show.

Shift is the only test mode of the block, and capture cycles (``scan_en`` at
0 with ``scan_mode`` at 1) are not timed by its constraints.

Routing over the block
----------------------

The parent routes no signal over the block, on any layer. The abstract
obstructs li1 and met1 to met4 over the whole outline, because the block
routes its signals and clock trees on met1 to met4 and its grid on met1, met4
and met5. On met5 the only parent metal over the block is the supply straps
that join ours end to end. The gaps between our met5 straps must stay empty, because
the clock trunks run on met3 and met4 below them and the block's extraction
and timing saw no wire above.

Clock domain crossings
----------------------

Every crossing is a Gray-pointer FIFO, data held stable behind a synchronized
qualifier, a two-flop synchronizer or a reset synchronizer. No configuration
register sits in the tuner or audio domain. The three functional clocks are
not put into clock groups, because a clock group would remove the bounds
below, and a parent that times the block flat must not group them either.
Each crossing path is bounded by ``set_max_delay -ignore_clock_latency``,
measured from the launching register to the capturing pin without the clock
trees, and the release of each reset is timed as recovery and removal in
its domain.

The first table lists each crossing as the sign-off configuration declares
it, with the names of the registers, pins and ports that start it. The second
lists all exceptions of the constraints of both modes, named by the variable
that holds its objects. ``flow/check_crossings.py`` compares both tables with
the sign-off configuration and the constraints and fails on any difference.

.. list-table:: Crossings
   :header-rows: 1
   :name: crossings
   :widths: 13 10 11 8 20 14 24

   * - Crossing
     - Domains
     - Scheme
     - Modes
     - Sources
     - Bound (ns)
     - Reason
   * - Sample FIFO write pointer
     - tuner to core
     - ``synchroniser``
     - func, shift
     - ``u_sample_fifo.write_gray``
     - ``sync_inputs`` 6.0, ``sync_second`` 1.8
     - Gray code, so one bit changes per sample. Two core flops take it.
   * - Sample FIFO read pointer
     - core to tuner
     - ``synchroniser``
     - func, shift
     - ``u_sample_fifo.read_gray``
     - ``sync_inputs`` 6.0, ``sync_second`` 1.8
     - Gray code, taken by two tuner flops.
   * - Sample FIFO words
     - tuner to core
     - ``qualified``
     - func, shift
     - ``u_sample_fifo.storage*``
     - ``sample_words`` 6.0
     - A word is written at the tuner edge that advances the write pointer. The core reads it only after the pointer has passed two core flops, and it does not change until the read pointer frees its slot.
   * - Blend FIFO write pointer
     - core to audio
     - ``synchroniser``
     - func, shift
     - ``u_blend_fifo.write_gray``
     - ``sync_inputs`` 6.0, ``sync_second`` 1.8
     - Gray code, taken by two audio flops.
   * - Blend FIFO read pointer
     - audio to core
     - ``synchroniser``
     - func, shift
     - ``u_blend_fifo.read_gray``
     - ``sync_inputs`` 6.0, ``sync_second`` 1.8
     - Gray code, taken by two core flops.
   * - Blend FIFO words
     - core to audio
     - ``qualified``
     - func, shift
     - ``u_blend_fifo.storage*``
     - ``blend_words`` 6.0
     - A word is written at the same core edge as the write pointer that publishes it. The audio end reads it only after the pointer has passed two audio flops, and it does not change until the read pointer frees its slot.
   * - Tuner monitor toggle
     - tuner to core
     - ``synchroniser``
     - func, shift
     - ``u_tuner_monitor.toggle``
     - ``sync_inputs`` 6.0, ``sync_second`` 1.8
     - Changes at every tuner edge. Two core flops watch it, and 16 quiet core cycles mean a stopped clock.
   * - Open-word flag
     - tuner to core
     - ``synchroniser``
     - func, shift
     - ``spare_4_sdfrtp_0``, the flop of u_tuner_rx.word_open since release 1.6
     - ``sync_inputs`` 6.0, ``sync_second`` 1.8
     - After the hold's reset it changes only when the write end's clear or ``tuner_rst_n`` clears it, both levels that the two core flops resolve. The monitor judges it as its first flop took it two cycles after the hold rose.
   * - Blend FIFO handshake
     - core to audio, audio to core
     - ``synchroniser``
     - func, shift
     - ``u_clock_reset.blend_release``, ``u_clock_reset.blend_stop``
     - ``sync_inputs`` 6.0, ``sync_second`` 1.8
     - Request and acknowledge around an audio reset, each a level held until the other side answers.
   * - Tuner and audio reset pins into the core
     - pins to core
     - ``synchroniser``
     - func, shift
     - ``tuner_rst_n``, ``audio_rst_n`` into ``u_clock_reset.u_sync_tuner_reset.*``, ``u_clock_reset.u_sync_audio_reset.*``
     - ``reset_ports`` 6.0, ``sync_inputs`` 6.0, ``sync_second`` 1.8
     - The core drains and clears its end of each FIFO on the synchronized level. A pulse too short to be seen leaves both ends consistent.
   * - Reset synchronizers
     - pins and core to all three domains
     - ``reset``
     - func
     - ``core_rst_n``, ``tuner_rst_n``, ``audio_rst_n``, ``u_tuner_monitor.hold``, ``u_clock_reset.sample_busy``, ``u_clock_reset.sample_cleared``, ``u_clock_reset.blend_cleared``
     - ``reset_ports`` 6.0, ``reset_sync_clears`` 6.0, ``sync_second`` 1.8, ``pin_release_clears`` 6.0, ``pin_release_second`` 1.8
     - Reset pins and reset requests assert the reset synchronizers of each domain at once, and two flops of that domain release them. In ``shift`` the synchronizers pass the pins through. Since release 1.7 the release of ``tuner_rst_n`` for ``u_tuner_rx.word_open`` stands on ``spare_40_sdfrtp_0`` and ``spare_40_sdfrtp_1``, whose bounds are named by instance.

.. list-table:: Exceptions
   :header-rows: 1
   :name: crossing-exceptions
   :widths: 20 8 10 10 52

   * - Name
     - Mode
     - Bound (ns)
     - Hold
     - Paths
   * - ``reset_ports``
     - func
     - 6.0
     - removed
     - From ``core_rst_n``, ``tuner_rst_n``, ``audio_rst_n``
   * - ``sync_inputs``
     - func
     - 6.0
     - removed
     - To the D pins of ``*u_sync_*.first*``
   * - ``reset_sync_clears``
     - func
     - 6.0
     - removed
     - To ``*u_reset_*.first_n*/RESET_B``, ``*u_reset_*.second_n*/RESET_B``
   * - ``sync_second``
     - func
     - 1.8
     - kept
     - From ``*u_sync_*.first*``, ``*u_reset_*.first_n*`` to the D pins of ``*u_sync_*.second*``, ``*u_reset_*.second_n*``
   * - ``pin_release_clears``
     - func
     - 6.0
     - removed
     - To ``spare_40_sdfrtp_0/RESET_B``, ``spare_40_sdfrtp_1/RESET_B``
   * - ``pin_release_second``
     - func
     - 1.8
     - kept
     - From ``spare_40_sdfrtp_0`` to ``spare_40_sdfrtp_1/D``
   * - ``sample_words``
     - func
     - 6.0
     - removed
     - From ``*u_sample_fifo.storage*`` to ``core_clk`` registers
   * - ``blend_words``
     - func
     - 6.0
     - removed
     - From ``*u_blend_fifo.storage*`` to ``audio_clk`` registers
   * - ``functional_outputs``
     - shift
     - 6.0
     - removed
     - To ``host_out_data*``, ``host_out_valid``, ``host_in_ready``, ``blend_quality*``, ``blend_valid``

The 6 ns bound keeps the bits of each Gray pointer within 6 ns of each
other, and the 1.8 ns bound keeps the second flop of each synchronizer next
to the first. The ``functional_outputs`` bound ends at ports and belongs to no
crossing. Sign-off's crossing check passed on this list in the whole sign-off
run of commit 8d80926. On the same layout the block's own clock and reset
checks found a widest spread of 0.896 ns between the bits of a Gray pointer
and a slowest synchronizer pair of 0.756 ns, both at ss. The least slack that
the reset check reports under recovery was 1.674 ns (tuner, ss). It belongs
to the 6 ns bound on the assertion into the tuner receiver's reset
synchronizer, which the check counts with recovery, and the release of that
synchronizer had 2.073 ns. The worst removal slack was 0.163 ns (tuner, ff),
where sign-off reads 0.158 ns on the same sample FIFO pins (release 1.0
run). The difference lies in the parasitics alone, because sign-off times
its own extraction of the layout and our check the router's. Read with
sign-off's parasitics, our check gives 0.158 ns as well.
