Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. A second round of cases
was worked through the plan later, again by reading only. Each row gives the
failing case, its severity, the fix now in the specification and the test or
run that covers it. Bench runs are named as in the verification section.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tuner or audio reset cleared one FIFO end at once and the other two cycles later through a plain synchronizer of the pin. With both pointers at 5 the core could compute a fill of 11 and read entry 5 again, or miss a 5 ns pulse.
     - serious
     - The reset request that clears one end also clears the other, and each end is released by two flops of its own domain. The second round (R10) tightens the order of the clears.
     - Bench runs ``reset_tuner`` and ``reset_audio``: short pulses in mid-traffic, checked by sample count, CRC-32 and blend words against the model.
   * - R2
     - The clock monitor's toggle flop was reset by ``tuner_rst_n``, so a reset pulse silenced it, the hold came after the domain had left reset, and the first sample was lost.
     - serious
     - The toggle flop is reset only by the core reset, through its own release. Separate restart figures are given for a clock restart, a ``tuner_rst_n`` release and a core reset.
     - Bench run ``reset_tuner``: ``tuner_rst_n`` alone with the clock running and during a stop, each sending a sample at the first edge allowed.
   * - R3
     - ``audio_rst_n`` lost queued blend words without counting them, and the plan gave two rules for a word posted during an audio reset.
     - serious
     - One rule: delivered once and in order, overwrites counted, words posted during the reset request dropped and counted, a reset discards the queue without counting it word by word.
     - Bench run ``reset_audio`` with three forced words queued, and the full-FIFO case.
   * - R4
     - At 64 ACS units a trellis step makes 64 decision bits a cycle against one 32-bit RAM write port.
     - serious
     - At 64 units only, the second decision word of each step goes to a register buffer (128 words since R13), and traceback reads both.
     - Decoder-level runs at 8, 16, 32 and 64 units against the model, measuring cycles per step.
   * - R5
     - With the macro rows in the north the farthest SRAM capture registers lay 3.15 mm from the clock pin, and insertion came to 3.2 ns against 3.0 ns.
     - serious
     - Macro rows in the south half beside the clock pin, no sink beyond 2.2 mm, no clock gate on macro branches, paper budget 2.8 ns with the derate.
     - Trial clock tree on the trial placement, insertion and skew at ss from the project's own script, and the same on every routed run.
   * - R6
     - No bench run could reach block sync and a PIDS frame within the time allowed (8 million cycles at the live sample rate).
     - serious
     - The host can inject samples ahead of the mixer, flow-controlled by ``host_in_ready``.
     - Bench run ``workload``: block sync and one frame from 33 injected symbols, with its cycle count and run time.
   * - R7
     - A one-octant twiddle table needs 257 entries, and cos 0 = 1.0 has no Q1.15 code.
     - minor
     - The table holds k = 1 to 256; k = 0 and k = 512 are butterflies without a multiply.
     - FFT unit tests against the model with tones on bins that use k = 256 and k = 768, and random input.
   * - R8
     - The partial-word counter had no crossing behind it.
     - minor
     - The word-in-progress flag, stable while the clock is stopped, is sampled by the core behind the clock-missing detection.
     - Bench run ``clock_stop``, stopping the clock in mid-word.
   * - R9
     - The hold could discard whole samples still queued in the FIFO, and the ring's write wait was unbounded.
     - minor
     - The core reads every whole sample the FIFO shows before the hold, and a sample waits at most 8 cycles for the ring.
     - Bench run ``clock_stop`` with a stop while the FFT's first stage reads the ring.

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R10
     - A tuner or audio reset cleared both FIFO ends asynchronously while the far domain ran. The core could see its read pointer clear before an edge and the synchronized write pointer after it (0 against 5), and take a stale word, with only some of its flops updated. Zero-delay simulation clears both together and passes.
     - serious
     - The core learns of the request through two flops, stops FIFO access and clears its own end synchronously. Only then a core flop clears the far pointer, and the far domain stays in reset until that clear is released through its own two flops.
     - Bench runs ``reset_tuner`` and ``reset_audio``; an assertion in both FIFOs that a running reader never sees a fill above 8 (``read_fill_bounded``), which fails on the old clearing order in the unit bench's fault case.
   * - R11
     - A core reset in the middle of an injection packet left the host holding payload words, which the parser then took as headers, writing configuration and misframing later packets. Results cut short did the same to the host.
     - serious
     - After a core reset the parser discards input until 256 consecutive zero words, and the output sends such a run before its first packet. A payload has at most 255 words and a header is never zero.
     - Bench run ``reset_core``: core reset after half an ``INJECT`` packet whose payload resembles register writes, configuration read back unchanged.
   * - R12
     - A retune left station A's samples, lock, loops, quality history and half-collected PIDS frame in the core, so results after the clock stop mixed two stations.
     - serious
     - Once the FIFO has drained and the hold asserts, acquisition restarts: lock, loops, quality filter, hysteresis and PIDS state clear, loss of lock is reported, and the next FFT waits for a full new window.
     - Bench run ``retune``.
   * - R13
     - The plan decoded 80 bits plus 6 tail bits at rate 1/3, but the broadcast sends PIDS tail-biting and punctured to rate 2/5 (200 coded bits). The model and the injected signal came from the same plan, so every test passed.
     - serious
     - 200 soft bits are depunctured to 240 and 80 tail-biting steps are decoded with 48 wrap-around steps, 128 steps in all. The 64-unit buffer of R4 grows to 128 words. The puncture pattern and interleaver are this design's own choice, because the standard was not available to check them against.
     - Decoder unit runs at every ACS setting, and the ``workload`` run's PIDS frame.
   * - R14
     - A core reset alone cleared the audio output register asynchronously while ``audio_clk`` ran, so the blend could capture a torn quality word marked valid. STA times only clocked changes.
     - serious
     - For a core reset alone, the request reaches the audio domain through two flops and clears the audio FIFO end and ``blend_valid`` synchronously, leaving ``blend_quality``. The core's FIFO end waits in reset for the audio end's acknowledge.
     - Bench run ``reset_core``: ``blend_quality`` unchanged and no word with ``blend_valid`` other than whole posted ones.
   * - R15
     - Tracker corrections landed about 101 samples after a live window but about 1,408 samples after an injected one, inside the next window, so the injected workload tested a different loop from the live one.
     - serious
     - Corrections from symbol n apply at sample index 0 of symbol n+2, in both cases, and the mixer holds its input at index 0 while a correction is still outstanding.
     - Bench run ``workload``; mixer unit run with the stall rule.

Release 1.2
-----------

The power revision was reviewed by reading its plan against the requirements
and the kit's SRAM and cell views, before the RTL changed. R5's rule of no
clock gate on a macro branch is replaced by P2: the port gates sit in the
root slot, where they add no stage.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The macro's wordline enable is its select flop AND the inverted clock, and the select flop loads ``csb`` only at a rising edge. A port clock gated off right after a selected edge stops low with the flop set, so the last row stays open with precharge off. The last butterfly of each FFT reads address 511 of banks 0 and 3 through port B, and port A writes that address about eight cycles later. A tied-off unused port would keep its power-up state for the life of the chip. No simulation model or timing check shows either.
     - serious
     - Each port's gate is enabled by its select in this cycle or the cycle before, so one edge with the select off closes every burst. An unused port B runs on its macro's port A gated clock with its select held off.
     - ``tests/unit/sram`` (closing edge after every burst, unused port clock, closed gates in scan), and ``tests/sramclock`` over the macro pins in a gate-level run of the workload on the final netlist. Both are seen failing on a wrapper without the closing edge.
   * - P2
     - A gate in a leaf's place sees the inverted clock and would clock its macro on the falling edge. A gate added below the root adds a stage of 0.32 to 0.43 ns at ss to a branch that balances at 2.64 ns. The outer store banks' port B pins lie about 2.33 mm from the clock pin.
     - serious
     - Every port gate sits in the root slot beside the test clock mux with its own hub, trunk and leaf, so every sink stays four cells below the mux.
     - The clock report on the trial tree and on every routed run (insertion and skew at every corner, and the edge that reaches each macro pin), seen failing on a layout with a gate behind an inverter.
   * - P3
     - The floorplan sizes the core from the netlist at 46% and rounds to whole sites. The new gates and flops round release 1.1's 6,793.85 sites up to 6,795, a die over the area goal.
     - serious
     - The core is held at release 1.1's 6,794 sites by 766 rows. The starting utilization is reported.
     - The outline check and the sign-off command's die area goal on the release 1.2 layout.
   * - P4
     - The CORDIC takes a vector every 8 cycles and the workload sends a sample every 8.1, so a gate on it saves nothing there. A gate on the tracker's loop registers enabled by the symbol window alone would lose the clear of an acquisition restart that comes outside the window.
     - minor
     - The CORDIC stays ungated, and each gated group is enabled by its whole load condition, synchronous clears included.
     - The specification's table of gated groups with their enable terms and duty, and the held bench's restart and retune runs on the RTL and both netlists.
   * - P5
     - The 110 mW figure is a target of this revision, not of the requirements.
     - minor, not adopted
     - It stands as a goal in the project's sign-off configuration, not among the limits.
     - The sign-off command's goal check.

Release 1.3
-----------

The plan for release 1.1's pins and a clock tree with margin was reviewed by
reading it against the requirements, release 1.2's tree script, floorplan,
wrappers and run records, and the kit's Liberty and LEF figures. The RTL is
release 1.2's, so every item concerns the flow.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The wrappers clock an unused port B from port A's gate (ring banks 0 to 3, twiddle RAM, survivor RAM). With the gate at its macro, ``clk0`` and ``clk1`` stand at opposite corners, about 1,030 um apart on a 512x32 and 820 um on a 256x32. One ``sdlclkp_4`` driving both sees about 0.22 pF, which gives a 1.0 ns edge at ss against the 0.75 ns limit and about -0.03 ns of hold at ``clk0`` at ff.
     - serious
     - The floorplan clones port A's gate, on the same enable, beside each unused ``clk1``. A ``clk1`` with no row within 100 um would keep a branch of its own from the root slot. The survivor RAM is mirrored, so its ``clk1`` comes within 30 um of the rows and no such branch is left.
     - The clock report's sink table (edge, arrival and slew at every macro pin) at ss, tt and ff on the trial tree and the routed layout, the sign-off's slew and hold figures, and equivalence of the placed and final netlists with the RTL.
   * - Q2
     - A non-inverting ``clkbuf_16`` trunk at 0.5 pF takes about 0.79 ns at ss against 0.46 ns for a ``clkinv_16``, with a 0.75 to 0.82 ns edge before any wire. An outer store ``clk1`` 2.33 mm out would land at 3.14 to 3.29 ns.
     - serious
     - No buffer trunk is used. A free-branch hub whose trunks carry a port gate is a ``clkinv_16`` ahead of the inverting trunks.
     - The trial tree's insertion at ss and the routed clock report.
   * - Q3
     - A hub drives up to five trunks. Made an inverter for one gate, it puts the registers on its other trunks behind three inversions on inverter leaves, clocked half a period late. The clock report traced the edge to the macro pins only.
     - serious
     - Every leaf under an inverting hub is a ``clkbuf_8`` or ``clkbuf_16``. The clock report states the edge at every register, latch and macro clock pin and fails on a sink reached on the wrong edge.
     - The clock report on the trial tree and the routed layout. Its selftest fails a free-branch hub made an inverter over inverter leaves, a gate behind an inverter, a negative-edge register and a register clocked through an AND gate.
   * - Q4
     - Release 1.1, with the trunk set that this release returns to, measured 144.5 ps at a PIDS flop at tt. A ``clkinv_8`` leaf at its 70 fF bound with a 0.45 ns input edge gives about 149 ps, and smaller leaves lifted release 1.0's insertion to 3.871 ns.
     - serious
     - The sign-off's 150 ps stays the limit and 130 ps an aim. A miss of the aim is listed with its figure.
     - The sign-off's clock-pin slew at tt and the clock report's list of the ten slowest clock pins.
   * - Q5
     - The fallback floorplan would tighten the row trim, which leaves the PIDS region about 74% full at 2.15 mm and 82% at 2.1 mm against 68% today. The region already starts at the port strip.
     - serious
     - The row trim stays at 2.2 mm and the PIDS region at 68%. The survivor RAM keeps its place and is mirrored instead, which the trial tree and the global routing overflow at the foot of the RAM gap called for.
     - The floorplan report's region fill, the global routing overflow, and the cell count in the gap between the twiddle and survivor RAMs.
   * - Q6
     - Release 1.2 rose 0.315 ns from its trial tree to the routed layout, so a 2.55 ns trial tree predicts about 2.865 ns routed, over the 2.85 ns target.
     - minor
     - The trial tree aims at 2.53 ns at ss.
     - The trial and routed clock reports.
   * - Q7
     - Found on the routed layout, after Q1 to Q6. The route stage balanced the tree and held its slews on the router's own extraction, which gave the long clock trunks about a tenth less capacitance than sign-off's OpenRCX extraction and no via resistance. Sign-off read 11 far leaf inputs at up to 0.783 ns at ss against 0.75 ns and 37 flops at 154 ps at tt against 150 ps, where our reports read 0.66 ns and 139 ps, and ``core_clk`` insertion on sign-off's parasitics was 2.914 ns at ss where our report had 2.849.
     - serious
     - The final parasitics, our own clock and reset reports and the hand-off SPEF come from an extraction made as sign-off makes it (``flow/extract.tcl``). An ECO stage on the routed database mends each trunk whose far end sees more than 0.74 ns: a repeater in place of the trunk's delay cell, or half its leaves handed to sibling trunks with a leaf within 100 um (``flow/eco.tcl``). The insertion and skew targets stay missed and listed.
     - The sign-off's slew and clock checks, and our clock report at ss, tt and ff on the final parasitics (``runs/layout_1.3.rst``, ECO on the routed database).

Release 1.4
-----------

The plan for spare cells, tie-cell constants and a second ECO in metal alone
was reviewed by reading it against the requirements, release 1.3's register
file, tracker, floorplan and tree scripts, and the kit's cell views. Four
faults were serious and four minor.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 27 24

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - A ``lock_lost`` flop behind ``u_clock_gate_registers`` sees an edge only when a register access opens the gate. A ``CONTROL`` restart pulse and a tuner restart come with no access, so the flop would never clear, and a loss of lock that falls between accesses would never set it.
     - serious
     - The flop sits in the free-running ``posedge clk`` process of the register file, beside ``reg_rd_data`` and ``acq_restart``, and takes its clock from a free-branch leaf.
     - The ECO bench checks of a loss with no register access and of restarts with no access after them, and equivalence of the ECO layout with the patched RTL.
   * - V2
     - Cleared only by a restart or core reset, the bit reports the first loss of an acquisition. A second loss and relock between two polls reads the same word, and a restart to re-arm it costs relock (5 symbols or more) and block sync (33 to 65 symbols).
     - serious
     - ``CONTROL`` bit 9 (``clear_lock_lost``, write 1, reads 0) clears the bit and keeps lock. A loss in the cycle of a clear sets it.
     - The ECO bench checks of two losses and relocks with a clear between them and of clears inside a loss's window, which the loss overrides. A loss in the very cycle of a clear shows at no port, because the loss lasts until the next symbol update, and rests on equivalence of the ECO layout with the patched RTL.
   * - V3
     - ``reg_rd_data[5]`` carries other registers' data, and release 1.3's ``STATUS`` bit 5 is a folded constant. An OR term in an ECO would need an exact ``reg_rd_addr == 1`` decode, which no net of the netlist need hold. Rebuilding it from spares takes about 26 more nets.
     - serious
     - ``STATUS`` bits 7:5 come from tie cells in release 1.4, as the revision bits do, so the ECO moves bit 5's input from its tie cell to the flop. The ECO's rerouted-net goal is 30.
     - The ``nets_rerouted`` goal of the ECO sign-off, and equivalence of release 1.4's netlist with release 1.3's RTL.
   * - V4
     - The rows above the port strip are trimmed to x = 653 to 2,492 um, and the port 0 registers of store bank 0 stand at x = 178 to 592 um (bank 3 mirrored). On a plain grid about 30 registers per outer bank lie beyond 200 um of every island.
     - serious
     - Islands are added in the last full-width row above the port strip wherever a register is out of reach. The reach is measured for every register, port registers included.
     - The spare check on the final DEF (count and reach), seen failing on a removed island and on a register out of reach.
   * - V5
     - A spare NOR2 or flop drives about 25 to 58 fF within 0.75 ns at ss, against about 170 fF a millimetre of wire. The tracker and the register file lie more than a millimetre apart.
     - minor
     - A spare ``buf_4`` stands at the tracker end of the set net and about every 0.8 mm along it. Each island carries two ``buf_4``.
     - The sign-off's electrical check of the ECO layout.
   * - V6
     - The stock tree builder of ``tuner_clk`` and ``audio_clk`` stops on a dont_touch flop.
     - minor
     - Spare gates are dont_touch and spare flops are not. The final DEF count protects the flops.
     - The spare check on the final DEF.
   * - V7
     - The frozen table held base layers, ports, pins, pin order and outline. These hold cells, places, fill and the boundary, but neither the power grid nor the clock tree.
     - minor
     - The ECO sign-off also holds layers met5 and via4 and the clock tree, with the new sink and the new scan connection listed as exceptions with their reason.
     - The frozen check of the ECO sign-off.
   * - V8
     - An open spare output or an unused tie output has no mcon on its li1 pin, so a new connection adds mcon, which the base-layer check does not see.
     - minor
     - The mask set of a metal revision is mcon and every layer above it. li1 and below stay as drawn, which the base-layer check holds through the cells.
     - The frozen check of the ECO sign-off, and the ECO's run record, which lists the layers changed.
