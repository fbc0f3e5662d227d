Implementation
==============

The block is laid out flat on sky130hd, with ten SRAM macros in two rows in the
south half and the logic around them. The flow runs in stages, each of which
reads the database of the stage before and writes its own (``build/bsm/STAGE.odb``
and a DEF of the same name), so that a changed stage can be rerun alone:

.. list-table::
   :header-rows: 1
   :widths: 18 24 58

   * - Stage
     - Script
     - Work
   * - synthesis
     - ``tools/synth.tcl``
     - Slow-corner mapping, registers kept by name and polarity
   * - floorplan
     - ``flow/floorplan.tcl``
     - Outline, rows, macros, keep-outs, pins, clock muxes, taps
   * - pdn
     - ``flow/pdn.tcl``
     - Power grid and macro connections
   * - scan
     - ``flow/scan.tcl``
     - Every flop swapped for its scan twin
   * - stitch
     - ``flow/scan.tcl``
     - First global placement, chains stitched by location
   * - place
     - ``flow/place.tcl``
     - Port buffers, timing-driven global placement, repair, legalization
   * - cts_trial
     - ``flow/cts_trial.tcl``
     - Core clock tree by script, tuner and audio trees, and the clock report
       at ss, tt and ff (``flow/clock_report.tcl``)

The SRAM views that the flow reads are copies of the kit's, made by
``flow/sram_views.py`` in ``build/bsm/views``. The Liberty copy drops the
kit's 0.04 ns slew limit on address and mask inputs, which no cell meets at ss
and which stops the repair, and the constraints hold these pins to 0.75 ns
instead. The LEF copy gives every input ``ANTENNAGATEAREA 0.06``, so that
antenna repair protects the nets into the macros.

Floorplan
---------

Outline
~~~~~~~

Utilization counts standard cells and macros over the core. Up to release
1.1 the core was sized from the synthesized netlist at 46% and 1.5 times as
wide as it is tall, then rounded to whole sites (0.46 um) and rows (2.72 um).
Release 1.2's clock gates add enough area that 46% now gives 6,795.00 sites,
one more than release 1.1 and a die over the area goal, so the floorplan holds
release 1.1's core of 6,794 sites by 766 rows and reports the utilization that
results, 46.01%. For the release 1.2 netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Standard cells after synthesis
     - 0.338 mm2 (33,066 cells)
   * - Macros, 8 x 683.10 x 416.54 um and 2 x 479.78 x 397.50 um
     - 2.658 mm2
   * - Core at 46%
     - 6.51 mm2, 3125.24 x 2083.52 um
   * - Margin to the die
     - 10.12 um (22 sites) east and west, 10.88 um (4 rows) north and south
   * - Die
     - 3145.48 x 2105.28 um

The figures follow the netlist, so they move a little with every synthesis.
Scan flops, port buffers and repair bring the placed utilization to about 48%.

Rows and bands
~~~~~~~~~~~~~~

From south to north, in core coordinates:

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Band
     - Height (um)
     - Content
   * - South band
     - 132.3
     - ``core_clk`` pin and its mux, the tree's roots, clock gates, reset synchronizers, port buffers
   * - Ring row
     - 416.5
     - ``u_ring_bank0`` to ``3``
   * - Channel
     - 252.8
     - Ring port 0 registers, store port 1 registers, the FFT's operand path, mixer, host logic; tuner domain and sample FIFO at the west end, audio domain and blend FIFO at the east end
   * - Store row
     - 416.5
     - ``u_store_bank0`` to ``3``
   * - Corridor
     - 223.5
     - Store port 0 registers, the butterfly, tracker, quality, PIDS decoder
   * - RAM row and above
     - 641.9
     - Twiddle and survivor RAMs, the rest of the tracker and the PIDS decoder

Each macro's top edge lies 0.8 um above a multiple of 6.9 um in die
coordinates, where the router reaches the SRAM pins cleanly, so the bands
start a little above their nominal heights. The ring row's top edge is at
559.7 um, the store row's at 1229.0 um and the RAMs' at 1850.0 um.

The south band holds little logic, and all the horizontal traffic between the
FFT, the mixer and the ring runs through the channel, so the channel got 50 um
of the south band's former 180 um. The store row stays where it was.

Macro positions
~~~~~~~~~~~~~~~

Every macro has pins on all four edges, so none is placed flush with the core
edge. The outer banks stand 15 um in from the core edge, one site over the
14 um that the floorplan check asks for. Nearly all the traffic between the
channel and the main band crosses the central gap of each row, so the west
gap is held near the 60 um minimum, the east gap, which carries the PIDS
results and the blend path, is 100 um, and the central gap takes the rest:

    3125.24 - 2 x 15 - 4 x 683.10 - 61 - 100 = 201.8 um

The sums are rounded to the 0.46 um site, which gives the gaps below.

.. list-table::
   :header-rows: 1
   :widths: 30 18 18 12 22

   * - Macro
     - x (um)
     - y (um)
     - Orient.
     - Facing
   * - ``u_ring_bank0``, ``1``
     - 25.30, 769.12
     - 143.16
     - R180
     - port 0 north, clocks east
   * - ``u_ring_bank2``, ``3``
     - 1654.16, 2437.08
     - 143.16
     - MX
     - port 0 north, clocks west
   * - ``u_store_bank0``, ``1``
     - 25.30, 769.12
     - 812.46
     - R180
     - port 1 south, clocks east
   * - ``u_store_bank2``, ``3``
     - 1654.16, 2437.08
     - 812.46
     - MX
     - port 1 south, clocks west
   * - ``u_twiddle_ram``
     - 1333.08
     - 1452.50
     - R0
     - centred on the store row
   * - ``u_survivor_ram``
     - 1912.68
     - 1452.50
     - R0
     - 100 um east of the twiddle RAM

The positions are the lower left corners in die coordinates, and the gaps come
out at 60.7, 201.9 and 99.8 um. The script finds each macro by the name of its
wrapper instance, wherever it sits in the hierarchy, and stops if one is
missing. The twiddle and survivor RAMs stand 223.5 um above the store row.
Their port 0 faces south, like port 0 of the store banks, so the corridor
between them holds the logic of both.

Keep-outs
~~~~~~~~~

- Rows are cut 5 um around every macro (the halo), and row pieces narrower
  than 14 um are dropped, since they would get no tap. No row stands beside
  the outer edge of an outer bank.
- Soft placement blockages fill the six gaps between banks, each half from
  its own mouth and 30 um out into the band beside it, so that the gaps carry
  wires only.
- A soft blockage 160 um wide and 50 um deep at the ``core_clk`` pin keeps
  room for the clock tree's root, hubs and trunks.
- The main band's rows are cut back to 2.2 mm (Manhattan distance) from the
  ``core_clk`` pin, less 10 um for a cell's width, which keeps its sinks
  within the reach that the insertion budget below assumes. The rows of a
  40 um strip along the store row keep the full width, for the port 0
  registers of the outer store banks.

Placement regions
~~~~~~~~~~~~~~~~~

Regions keep some cells in place until the clock tree is built, and the tree
stage removes them. A region admits no other cell, so every region is drawn
where nothing else needs to stand.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Region
     - Box
     - Cells
   * - ``store_port0_N``
     - 30 um strip along the top of store bank N, outside the halo
     - ``u_fft.write_wdata[N]``, ``write_addr[N]``, ``bin_capture[N]``
   * - ``store_port1_N``
     - 30 um strip along the bottom of store bank N
     - ``u_fft.read_capture[N]``, ``read_addr[N]``
   * - ``ring_port0_N``
     - 30 um strip along the top of ring bank N
     - ``u_input_ring.bank_capture[N]``, ``bank_addr[N]``
   * - ``pids``
     - main band east of the twiddle RAM, above the port strip
     - the PIDS decoder's registers and the gates that connect mostly to them

- Left to the placer, the port registers of the outer banks gathered near the
  centre, 300 to 1,000 um from their pins. Port 0 of ``u_store_bank0`` and
  ``3`` then drove up to 75 fF against the macro's 27.56 fF, and the pin nets
  of all four banks ran along the channel and the corridor. Beside their
  pins, the pin nets are a few micrometres long and the shared buses run
  once along the row.
- The register strip above the outer store banks lies beyond the 2.2 mm reach.
  Those registers (84 flops, 2.20 to 2.40 mm from the pin) are clocked at
  2.44 to 2.63 ns at ss, within the routed tree's range.
- Left free, the PIDS decoder went whole to the main band in one placement
  and split across the store row in others, and the 300 nets of its Viterbi
  decoder then filled the east gap. The floorplan finds its gates in six
  rounds outward from the named registers of every unit, giving each gate the
  unit that most of its neighbours belong to (nets of more than 30 pins
  aside).
- The scan step rebuilds every flop, which drops it from its region, so each
  later stage puts the registers back by name (``fill_regions`` in
  ``flow/setup.tcl``). Buffers that placement adds join no region and stand
  outside.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Ports
     - Edge
     - Place
   * - ``core_clk``, ``core_rst_n``
     - south
     - middle of the edge (met2)
   * - ``scan_*``
     - south
     - within 160 um of the middle
   * - ``host_in_*``
     - south
     - west half, 200 um clear of the middle and the corner
   * - ``host_out_*``
     - south
     - east half, 200 um clear of the middle and the corner
   * - ``tuner_*``
     - west
     - the channel's height, 20 um clear of the rows (met3)
   * - ``audio_*``, ``blend_*``
     - east
     - the channel's height, 20 um clear of the rows (met3)

Every clock pin drives a ``clkbuf_8`` port buffer beside it, and each test
clock mux stands next to its functional clock pin, both fixed before
placement, so that the tree starts at the pin. The five ``core_clk`` clock
gates are fixed beside the core mux in the same way, because each heads its
own branch of the tree.

Power grid
~~~~~~~~~~

The cells' rails are met1 (0.48 um), tied to met4 straps running north and
south (1.6 um wide, 40.48 um apart) and met5 straps running east and west
(1.6 um wide, 40.8 um apart). The met5 straps are the block's supply pins
``VPWR`` and ``VGND``. The SRAMs bring ``vccd1`` and ``vssd1`` up on met4
along their two side edges, and the met5 straps that cross a macro connect to
them, so every macro has about ten connections a supply. The core grid keeps
5 um away from the macros on met4. Signals are routed on met1 to met4 only.

Scan
----

After the floorplan every flop is replaced by its scan twin (``dfrtp`` by
``sdfrtp`` and so on, at the same drive). Synthesis is kept from using scan,
enable and latch cells itself, so that every register has a twin. ``scan_en``
drives every scan enable, and the repair builds its buffer tree.

After a first global placement the flops are stitched into 16 chains, from
``scan_in[i]`` to the gate ``u_scan_out_gate[i]`` in the RTL, which holds
``scan_out[i]`` low outside scan mode. Chains are shared out among the clock
domains in proportion to their flops, one at least each, so that no chain
crosses domains and no lockup latch is needed. Within a domain, the chains
take strips of the die from west to east, and each strip is walked in rows of
40 um, alternating direction. The two flops of a synchronizer stay together
in a chain, first stage first, so that no chain ends on a first stage and a
first stage feeds its second stage alone.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0 to 13
     - core
     - 497 to 516
   * - 14
     - audio
     - 36
   * - 15
     - tuner
     - 310

The chains and their order are written to ``build/bsm/scan_chains.txt``.

Clock tree
----------

Insertion budget
~~~~~~~~~~~~~~~~

``core_clk`` has to reach every sink within 3.0 ns at ss, and the farthest
sink lies 2.2 mm from the pin. The plan's budget for that sink, from the ss
Liberty:

.. list-table::
   :header-rows: 1

   * - Stage
     - ns
   * - Port buffer and wire to the mux
     - 0.2
   * - Test clock mux (``mux2_8``)
     - 0.3
   * - Trunk, ``clkbuf_16`` every 400 to 600 um
     - 1.3
   * - Clock gate (``sdlclkp_4``)
     - 0.35
   * - Leaves
     - 0.5
   * - Total, and with the 5% late derate
     - 2.65, 2.8

Core tree
~~~~~~~~~

The stock tree builder splits in twos. On this block it went eight to nine
levels deep below the mux and up to fourteen behind the clock gates, and its
latest sink came 5.4 ns after the clock at ss, so ``flow/cts_trial.tcl`` builds
the core tree by script in four levels below the test clock mux. Every cell
above the leaves stands beside the mux, and the only long wires are those of
the trunks.

.. list-table::
   :header-rows: 1
   :widths: 11 20 16 35 9 9

   * - Level
     - Cell
     - Place
     - Drives
     - Free
     - Gated
   * - Root
     - ``clkbuf_16``, or the clock gate
     - beside the mux
     - the hubs of its branch
     - 1
     - 24
   * - Hub
     - ``clkbuf_16``
     - beside the mux
     - at most 5 trunks
     - 8
     - 37
   * - Trunk
     - ``clkinv_16``
     - beside the mux
     - its own wire on met3 and met4 to at most 12 leaves, 0.55 pF at most
     - 39
     - 103
   * - Leaf
     - ``clkinv_8`` up to 0.07 pF, ``clkinv_16`` up to 0.10 pF
     - centre of its sinks
     - at most 48 sinks within 200 um (width plus height)
     - 193
     - 324

The figures are those of the release 1.2 netlist, which has 24 clock gates:
the five of release 1.1, the five of the register groups and the fourteen of
the SRAM ports (Memories, in the specification). The balancing below adds 242
delay cells at the tree stage and about 240 after routing.

- The test clock mux drives the root and the ten gates of register branches,
  and a copy of it on the same inputs (``clock_core_mux_1``, made by the tree
  script) drives the fourteen SRAM port gates. With all 25 loads the one mux
  drove 0.17 pF with 0.45 ns edges at ss, and the gates behind it took
  0.15 ns longer. The gates stand beside the muxes from the floorplan on, so
  that the placer keeps their enable logic near them. A gate takes the place
  of the root on its branch, so gated and free sinks are all four cells below
  a mux, and no branch waits for the gate's delay. A gate behind an odd
  number of inverters would clock its sinks on the falling edge, and the
  clock report traces the edge that reaches every macro clock pin.
- Groups are formed by halving the points across their longer side until the
  count, the span and the estimated load fit. The load counts the pins and the
  wire, 0.1 fF per um of width plus height and 0.11 fF per um of the square
  root of pins times area, plus 0.2 fF per um from the mux to the group for a
  trunk. These terms were fitted to the estimates of a first tree's nets.
- The two flops of every synchronizer form one point and so share a leaf. On
  two leaves, the skew between them took hold buffers that left 0.07 ns of
  the pair's 1.8 ns bound.
- Trunk and leaf are inverters, two to a path. At ss a ``clkinv_16`` drives
  0.5 pF in 0.43 ns, where a ``clkbuf_16`` needs 0.77 ns.
- A trunk drives at most 0.55 pF and a ``clkinv_16`` leaf 0.10 pF. With
  0.6 pF and 0.12 pF, the routed trunks reached the 0.75 ns slew limit at ss
  and the sinks of the heaviest leaves 0.15 ns at tt.
- Every clock net above the leaves is routed on met3 and met4 only, at every
  stage (``set_layout_rules`` in ``flow/setup.tcl``). The first routed tree
  had the range at the tree stage alone, and trunks that ran up to 870 um on
  met2 came 0.8 ns late.
- Macro clock pins are sinks like the flops, at 6.9 fF each. Up to release 1.1
  macro branches carried no gate. From release 1.2 each SRAM port's gate heads
  its own branch, and an unused port B shares its macro's port A branch. The
  survivor RAM's ``clk1`` lies 2.64 mm from the clock pin
  and the outer store banks' ``clk1`` 2.33 mm, beyond the 2.2 mm reach,
  because of the way those macros are turned. No row reaches the survivor
  RAM's ``clk1``, so its leaf stands far from it.

The tuner and audio domains are small and lie beside their pins, and the stock
builder serves them.

Balancing
~~~~~~~~~

Branches that end near the mux run early, and the script evens them out on
the estimated arrivals at ss:

- A leaf whose sinks see more than 0.18 ns of slew becomes a ``clkinv_16``.
- A trunk whose sinks all run more than 0.2 ns early gets a delay cell in
  front of it, beside the mux, the slowest that keeps its sinks behind the
  latest. Leaves then get the same, in two rounds, because a delay cell loads
  its parent less than the inverter it feeds and so speeds up its siblings.
- A delay cell may leave at most 0.45 ns of slew at the input of the cell it
  feeds, about what a trunk gives. The slowest delay cells give 0.6 ns and
  more at ss, and the leaves behind them gave their sinks the slowest edges
  of the tree.
- No cell is made smaller to slow it down. In a trial, trunks made smaller for
  skew raised the router's estimate of the latest sink by 0.13 ns.
- The tree's cells and nets are then set ``dont_touch``, so that later repair
  keeps the balance.

After routing
~~~~~~~~~~~~~

The routed trunks do not all grow alike, so ``flow/route.tcl`` evens the tree
out once more on the extracted wires at ss, between the first detailed route
and the repair on extracted wires. Each change is judged on placement
estimates, corrected pin by pin by the difference between extraction and
estimate before any change.

- A ``clkinv_8`` leaf whose sinks see more than 0.2 ns of slew (about
  0.135 ns at tt) becomes a ``clkinv_16``, unless its trunk already gives
  0.6 ns at its input.
- Before that, a leaf or delay cell that sees more than 0.7 ns at the end of
  its trunk's wire gets a ``clkbuf_16`` halfway along the wire, and the
  changed wires are routed and extracted again. Most trunk ends see 0.5 to
  0.66 ns.
- A delay cell whose sinks now come after the latest sink of the free
  branches gets a faster cell, or goes. A leaf is free when no delay cell
  stands in front of it or of its trunk.
- A leaf whose sinks all come more than 0.2 ns before the latest gets a delay
  cell in front, by the rule above, in three rounds. A leaf that is its
  trunk's only load, as on the SRAM port branches, is delayed in front of the
  trunk, beside the mux, so that its long wire is not routed again.

The tree cells then go through the incremental global route and the detailed
route like any other change. The wires above the leaves that run more than
400 um are held to met3 and met4 and routed ahead of the signals, through a
hook of the router (``tools/``). Without it, the router put up to 1.4 mm of a
trunk on met2 in the crowded middle channel, where its far end saw 1.0 ns
against the 0.75 ns limit.

Measured tree
~~~~~~~~~~~~~

Late arrivals with the 5% derate, over every register and macro clock pin
(``build/bsm/final_clocks_CORNER.txt``, extracted wires of the final layout):

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Skew (ns)
     - Slew (ns)
   * - ss
     - ``core_clk``
     - 7,182
     - 2.40
     - 2.59
     - 2.74
     - 0.34
     - 0.21
   * - ss
     - ``tuner_clk``
     - 310
     - 2.63
     - 2.63
     - 2.64
     - 0.01
     - 0.12
   * - ss
     - ``audio_clk``
     - 36
     - 1.35
     - 1.36
     - 1.36
     - 0.01
     - 0.08
   * - tt
     - ``core_clk``
     - 7,182
     - 1.31
     - 1.44
     - 1.54
     - 0.23
     - 0.14
   * - tt
     - ``tuner_clk``
     - 310
     - 1.44
     - 1.45
     - 1.46
     - 0.01
     - 0.07
   * - tt
     - ``audio_clk``
     - 36
     - 0.75
     - 0.75
     - 0.75
     - 0.01
     - 0.05
   * - ff
     - ``core_clk``
     - 7,182
     - 0.88
     - 0.97
     - 1.05
     - 0.17
     - 0.10
   * - ff
     - ``tuner_clk``
     - 310
     - 0.95
     - 0.96
     - 0.97
     - 0.01
     - 0.05
   * - ff
     - ``audio_clk``
     - 36
     - 0.50
     - 0.50
     - 0.50
     - 0.00
     - 0.04

On placement estimates the tree stage gives 2.28 to 2.63 ns at ss, 0.35 ns of
skew. At ss every synchronizer's first-to-second delay leaves at least 0.40 ns
of its 1.8 ns bound, and the bits of each Gray pointer arrive within 1.52 ns
of each other against 6 ns. Sign-off measures the slowest clock pin at
138 ps at tt.

Constraints
-----------

There are two modes, each with its own file: ``constraints/bsm_func.sdc`` and
``constraints/bsm_shift.sdc``. Both are read flat and name only ports, library
cells, and cells and pins found by their instance names. Each file sets, in
this order: clocks, the mode's case analysis, derates, the boundary (driving
cell ``sky130_fd_sc_hd__buf_4`` on every input, 20 fF on every output, a 0.75 ns
transition limit), port delays by interface, and the exceptions.

.. list-table::
   :header-rows: 1
   :widths: 14 20 18 18 30

   * - Mode
     - Clock
     - Period (ns)
     - Uncertainty (ns)
     - Case analysis
   * - func
     - ``core_clk``
     - 11.997
     - 0.36 setup, 0.05 hold
     - ``scan_mode`` 0, ``scan_en`` 0, ``scan_in`` 0
   * - func
     - ``tuner_clk``
     - 83.984
     - 2.52, 0.05
     -
   * - func
     - ``audio_clk``
     - 88.577
     - 2.658, 0.05
     -
   * - shift
     - ``scan_clk``
     - 40.0
     - 1.2, 0.05
     - ``scan_mode`` 1, ``scan_en`` 1, resets 1, functional inputs 0

Cells and nets are derated by 5% early and late, and the SRAMs by 10%, because
they have a typical view only.

.. list-table:: Port delays
   :header-rows: 1
   :widths: 30 12 18 40

   * - Ports
     - Mode
     - Delay (ns)
     - Reference
   * - ``tuner_i``, ``tuner_q``, ``tuner_sync``
     - func
     - 6.0 to 38.0
     - ``tuner_clk`` at the pin
   * - ``host_in_*``, ``host_out_ready``, ``host_out_*``, ``host_in_ready``
     - func
     - 0.0 to 4.8
     - mean arrival of ``core_clk`` at the registers
   * - ``blend_quality``, ``blend_valid``
     - func
     - 0.0 to 40.0
     - mean arrival of ``audio_clk``
   * - ``scan_in``, ``scan_out``
     - shift
     - 0.0 to 10.0
     - mean arrival of ``scan_clk``

The mean arrival comes from the sign-off helper, which gives the plain clock
before the tree is built and a reference pin after it. The flow therefore reads
the constraints again once the tree stands, with ``::clock_tree_built`` set.

Exceptions
~~~~~~~~~~

The three functional clocks are asynchronous, but they are not put in clock
groups and no false path is set between them: in OpenSTA either removes the
bound of a ``set_max_delay`` on the same path, which a trial showed. Each
crossing is instead bounded by ``set_max_delay -ignore_clock_latency`` with
``set_false_path -hold``, and a crossing that no exception covers is timed as
a synchronous path and shows up.

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Paths
     - Bound (ns)
     - Reason
   * - From ``core_rst_n``, ``tuner_rst_n``, ``audio_rst_n``
     - 6.0
     - Asynchronous pins that reach only reset synchronizers and the pins' own data synchronizers
   * - To the first flop (``first``) of every ``bsm_sync2`` instance
     - 6.0
     - Gray pointer bits, the monitor's toggle and word flag, the blend handshake; bits of a pointer arrive within one bound of each other
   * - To the clear pins of every ``bsm_reset_sync`` flop (``u_reset_*``)
     - 6.0
     - Reset requests assert these asynchronously, from pins and from core flops
   * - From sample FIFO words to ``core_clk``, from blend FIFO words to ``audio_clk``
     - 6.0
     - Words are written a cycle before the synchronized pointer lets the reader take them
   * - First to second flop of every synchronizer
     - 1.8
     - The second flop stands next to the first, leaving a metastable value nearly the whole period
   * - To the functional outputs, shift mode
     - 6.0
     - They follow the chains' flops but carry no scan data

The hold check is removed on the 6 ns paths only. The 1.8 ns bound replaces the
period on a path within one domain and keeps its hold check. The assertion of
a reset through a synchronizer's clear pin is not timed (the timer's clear arcs
are off), while its release is timed from the synchronizer's clock as recovery
and removal.

Checks
------

Three checks hold the placed design to these rules:

- ``flow/check_place.tcl`` runs in the router, once a mode. It fails on a query
  of the constraints that finds nothing, on an endpoint that neither mode
  times, on a macro that is not fixed, lies outside the core, off the 5 nm grid
  or over another macro (or on a macro count other than ten), and on a supply
  pin that is unconnected or a grid that is not whole.
- ``flow/check_floorplan.py`` reads the placed DEF, the floorplan DEF and the
  chain list. It checks the starting utilization (46% within 1 point), the
  placed utilization (at most 60%), the aspect ratio, macro orientation, gaps
  and edge distances, the ring row below the store row and the twiddle RAM
  above its centre, cells in halos, the soft blockages, the 2.2 mm reach of
  ``core_clk`` flops, the side of every pin, the 16 chains from ``scan_in`` to
  ``scan_out`` (one domain each, not ending on a first stage, every scan flop
  on a chain) and the routing layers, and the supply pins on met5.
  ``tests/flow/run.sh`` runs it on ``tests/flow/misplaced_macros.def``, a
  floorplan with a flipped store bank, two RAMs 40 um apart and a tuner pin
  on the south edge, which it must reject. The store port 0 registers of the
  outer banks stand beyond the 2.2 mm reach by design (see Placement
  regions), and the reach rule still counts them (84 flops).
- Sign-off's early run judges the constraints and taps on the placed DEF.
