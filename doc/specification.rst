Putian-BSM specification
========================

Putian-BSM is the background-scan and digital-quality monitor of the receiver
chip. While the main path plays one station, this block demodulates the FM IBOC
signal on the scan tuner and reports what it finds to the host and to the audio
blend. It is one flat level, ``bsm``, with top module ``bsm_top``, built on
sky130hd with ten SRAM macros. What is seen at the ports is specified in the
interface section. This section covers the architecture, the clocking, the
memories and the floorplan, and the unit sections give each unit's behaviour.

.. toctree::
   :maxdepth: 1

   interface
   units/clocking
   units/mixer
   units/fft
   units/tracker
   units/quality
   units/pids
   units/host
   units/implementation
   units/checks
   design_review
   verification
   integration

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
     - Mode
   * - ``core_clk``
     - chip PLL, shared with the host stream
     - 11.997
     - 0.36
     - 0.05
     - func
   * - ``tuner_clk``
     - forwarded by the scan tuner, stops up to 5 ms per retune
     - 83.984
     - 2.52
     - 0.05
     - func
   * - ``audio_clk``
     - audio PLL, stops when the audio path resets or changes rate
     - 88.577
     - 2.658
     - 0.05
     - func
   * - ``scan_clk``
     - tester
     - 40.0
     - 1.2
     - 0.05
     - shift

The core clock is 112 times the sample rate of 744,187.5 Hz, and the tuner
clock is 16 times it, so a sample arrives every 16 tuner clocks and every 112
core cycles. In ``shift`` mode, ``scan_mode`` and ``scan_en`` are 1, a test
clock mux at the root of each domain selects ``scan_clk``, and only
``scan_clk`` is defined. In ``func`` both are 0. Setup is signed off at ss
1.60 V 100 C with 5% OCV, hold at ss and ff.

Data flow
---------

An OFDM symbol is 2,160 samples, a 112-sample guard and a 2,048-sample window,
or 241,920 core cycles. Samples pass through these units in order:

.. list-table::
   :header-rows: 1
   :widths: 18 10 52 20

   * - Unit (``bsm_``)
     - Domain
     - Job
     - Planned cells
   * - ``tuner_rx``
     - tuner
     - Deserializes I and Q and writes whole samples into the sample FIFO.
     - 600
   * - ``sample_fifo``, ``tuner_monitor``, ``front_end``, ``clock_reset``
     - core
     - 8 x 32 Gray-pointer FIFO, tuner clock monitor, source selection, counters and CRC-32, clock muxes and reset synchronizers.
     - 600
   * - ``mixer``
     - core
     - 32-bit NCO and iterative CORDIC (two micro-rotations a cycle), the symbol sample counter and correction schedule, twiddle fill after core reset.
     - 2,000
   * - ``input_ring``
     - core
     - Writes samples into the four ring banks and starts the FFT when a window is complete.
     - 600
   * - ``fft``
     - core
     - Radix-2 DIF, 2,048 points, one butterfly a cycle, four 16 x 16 multipliers, banked in-place store.
     - 9,000
   * - ``tracker``
     - core
     - Differential correlation of the reference subcarriers, frequency and timing loops, lock, block sync, system control word.
     - 7,500
   * - ``quality``
     - core
     - Pilot-derived Cd/No, blend flag with hysteresis, quality word per symbol.
     - 2,000
   * - ``pids``
     - core
     - Differential QPSK demapping to 3-bit soft bits, deinterleaving in registers, depuncturing.
     - 3,500
   * - ``viterbi``, ``crc12``
     - core
     - 64-state tail-biting Viterbi decoder with ``ACS_UNITS`` add-compare-select units, CRC-12.
     - 7,000
   * - ``host_rx``, ``config``, ``host_tx``
     - core
     - Packet parser, register file and readback, sample injection, result arbitration and packetizer.
     - 4,500
   * - ``blend_fifo``, ``blend_out``
     - core, audio
     - 8 x 16 Gray-pointer FIFO with holding register, audio-side output register.
     - 700

The FFT reads the ring in its first stage and writes the store, then works in
place in the store for stages 2 to 11. With one butterfly a cycle, 11 x 1,024 =
11,264 cycles plus the drain between stages must stay within 12,000 cycles,
which leaves the rest of the symbol to the tracker, the quality unit and the
PIDS decoder. Their reads of the store finish long before the next window is
complete, so none of them competes with the butterfly.

Tracker corrections apply at one sample index for live and injected samples
alike: the frequency word and timing slip computed from symbol n take effect at
sample index 0 of symbol n+2. Live, the correction is ready about 13,000 cycles
after the window ends, far ahead of that sample. With injection the mixer holds
its input at index 0 until the correction it waits for has arrived, so the loop
is the same one.

Acquisition restarts after core reset, after a tuner clock stop (once the FIFO
has drained and the hold asserts), on a change of the sample source and on the
host's restart command. A restart clears lock, the loops, the quality filter
and hysteresis and the collected PIDS symbols, reports loss of lock if the
block was locked, and makes the next FFT wait for a full new window.

The blend flag stays 0 from a core reset until the host writes
``THRESHOLDS``. That register resets to 0x0100_0000, which puts the high
threshold above every 8-bit Cd/No code, and an acquisition restart leaves it
as it is. Release 1.0 reset it to 0, so that a chip whose blend ran before its
firmware had set the thresholds could blend to digital audio on a weak
station. Release 1.1 changed only this reset value, by ECO 1 on the routed
release 1.0 layout (one register turned from a reset to a set flop), and
release 1.2 carries it in the RTL.

Memories
--------

Every SRAM sits behind a wrapper, ``bsm_sram_512x32`` or ``bsm_sram_256x32``,
which ties unused pins, holds the chip selects high in scan mode and gates
each port's clock.

.. list-table::
   :header-rows: 1
   :widths: 16 30 14 40

   * - Memory
     - Macro
     - Instances
     - Use
   * - input ring
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ``u_ring_bank0`` to ``3``
     - 2,048 samples, port 0 only. A new sample waits in a register for a free bank cycle, at most 8 cycles.
   * - transform store
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ``u_store_bank0`` to ``3``
     - 2,048 bins in place. Port 1 reads for the butterfly, port 0 writes and post-FFT reads. Both operands of every butterfly lie in banks of different address parity.
   * - twiddle table
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``u_twiddle_ram``
     - cos and sin of k x 2 pi / 2048 for k = 1 to 256, filled by the mixer's CORDIC after every core reset.
   * - survivor RAM
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``u_survivor_ram``
     - 64 decisions a trellis step, two words a step, 128 steps.

Port clocks
~~~~~~~~~~~

From release 1.2 each used port has its own clock gate (``bsm_clock_gate``,
``u_clock_gate_port_a`` and ``u_clock_gate_port_b``), enabled by the port's
select in this cycle or in the cycle before and by ``~scan_mode``. A port is
therefore clocked in every cycle in which it is selected and once more after
each burst. That closing edge loads the deselected ``csb`` into the macro's
own select flop. The macro drives its wordline enable from that flop and the
inverted clock, so a clock stopped low after a selected edge would hold the
last row open with precharge off until the next edge. Port B of the ring
banks, the twiddle RAM and the survivor RAM is never used. It runs on its
macro's port A gated clock with its select held off, so its select flop is
cleared at every port A edge, and no macro clock pin is tied. The gates'
test enable is tied off, so scan shift never clocks an array. The selects
come from registers beside each macro and reset to off, and the flags of the
cycle before reset to on, so every port is clocked with its select off
throughout a core reset. That closes a port that a reset cut short in a burst
and clears whatever the macro powered up with. Scan mode must therefore be
entered with ``core_rst_n`` asserted and at least one ``core_clk`` edge after
it. A port selected when scan mode rises without a reset keeps its select
flop set until scan mode ends.

.. list-table::
   :header-rows: 1
   :widths: 26 10 22 20 22

   * - Macro
     - Port
     - User
     - Gate
     - Select duty on the workload
   * - ``u_ring_bank0`` to ``3``
     - A
     - input ring, sample writes and FFT loads
     - ``u_clock_gate_port_a``
     - 6.0%
   * - ``u_ring_bank0`` to ``3``
     - B
     - unused
     - port A's
     - 0
   * - ``u_store_bank0`` to ``3``
     - A
     - FFT butterfly writes and bin reads
     - ``u_clock_gate_port_a``
     - 32.2%
   * - ``u_store_bank0`` to ``3``
     - B
     - FFT butterfly reads
     - ``u_clock_gate_port_b``
     - 29.3%
   * - ``u_twiddle_ram``
     - A
     - twiddle fill and FFT reads
     - ``u_clock_gate_port_a``
     - 46.8%
   * - ``u_twiddle_ram``
     - B
     - unused
     - port A's
     - 0
   * - ``u_survivor_ram``
     - A
     - Viterbi decisions and traceback
     - ``u_clock_gate_port_a``
     - 0.06%
   * - ``u_survivor_ram``
     - B
     - unused
     - port A's
     - 0

The duties are those of the selects in release 1.1's sign-off run on the
workload (1,277,719 core cycles, 73 symbols).

Timing
~~~~~~

The macros register their inputs on the rising edge and give read data about
0.4 ns after the following falling edge. Each read is therefore captured by a
register beside the macro's output pins on the next rising edge, which leaves
about 6 ns for the read. The Liberty views of these macros exist for the
typical corner only, so every timing figure that involves them is an estimate,
and a 10% derate is applied to them at every corner.

Sizes and margins
-----------------

We derive the outline from the requirements' 46% starting utilization, counted
as standard cells plus macros over the core area, as the sign-off command
counts it.

- Macro area: eight 683.1 x 416.54 um macros (2.276 mm2) and two 479.78 x
  397.5 um macros (0.381 mm2), 2.658 mm2 in all.
- Cell area: about 0.5 mm2 for 38,000 cells at the plan. With 3.16 mm2 of
  cells and macros, 46% gives a core of about 6.9 mm2, or 3.2 mm by 2.14 mm at
  1.5:1, wider than tall. The synthesized netlist's own area sets the final
  figure (implementation section).
- A row of four 512 x 32 macros with 60 um gaps is 2,912 um wide, which leaves
  about 150 um on each side of a 3.2 mm core.
- From south to north: a 180 um band for the clock root, resets and host
  boundary registers, the ring row (417 um), a 200 um channel for the ring and
  store access registers and the butterfly, the store row (417 um) and the
  main band (about 930 um) with the twiddle and survivor RAMs and the tracker,
  quality, PIDS and host logic.

Clock tree and insertion budget
-------------------------------

``core_clk`` must reach every flop and all ten macros within 3.0 ns at every
corner, so the slow corner binds. No ``core_clk`` sink may lie more than
2.2 mm from the clock pin by Manhattan distance. The budget for such a sink at
ss is 0.2 ns for the port buffer, 0.3 ns for the test clock mux, about 1.3 ns
for a trunk of large buffers every 400 to 600 um on met3 and met4, 0.35 ns for
a clock gate and 0.5 ns for the leaves: 2.65 ns, or 2.8 ns with the 5% derate.
Up to release 1.1 the macro branches carried no clock gate. In release 1.2
each SRAM port gate stood in the root slot beside the test clock mux and drove
its own hub, trunk and leaf. From release 1.3 each port gate stands beside the
macro clock pin that it drives and hangs on a trunk of the free branch in the
place of a leaf, so it drives one pin over a few tens of micrometres and takes
its enable from the port registers beside it. An unused port B gets a clone of
port A's gate, on the same enable, beside its ``clk1``. The survivor RAM is
mirrored, so that its ``clk1`` lies within 30 um of the rows.

A gate must see the clock at its true polarity. A free-branch hub whose trunks
carry a gate is therefore a ``clkinv_16`` ahead of the inverting trunks, and
every leaf under it is a ``clkbuf_8`` or ``clkbuf_16``. Every sink, the gate
counted as a leaf, stays four cells below the mux: root buffer, hub, trunk and
leaf on the free branch, gate, hub, trunk and leaf on a gated one. The clock
report checks the edge at every register and macro clock pin. The register
group gates and the PIDS gates stay in the root slot.

After routing, an ECO stage extracts the layout as sign-off does and mends
each trunk whose far end sees more than 0.74 ns at ss, 0.01 ns inside the
0.75 ns limit. A trunk with a delay cell in front loses it, and a
``clkbuf_16`` halfway along its wire drives its leaves; that sink is then
five cells below the mux. A trunk without one hands half of its leaves, each
to a sibling trunk of the same branch that has a leaf within 100 um, is not
slow itself and has no delay cell in front. In release 1.3 that was one
repeater and four leaves handed on.

``tuner_clk`` and ``audio_clk`` have small domains beside their pins and must
stay within 3.5 ns. Skew must stay within 0.6 ns in every domain. The project's own script measures insertion, skew, the
synchronizer distance (1.8 ns) and the spread of each Gray pointer's bits
(6 ns).

Power
-----

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, and
the macros connect from met5 to their met4 supply pins. Signal routing uses met1
to met4 only. The static IR drop must stay within 3% of the supply on each rail
with 5 mW for each 512 x 32 macro and 3 mW for each 256 x 32 macro (46 mW of
macros in all), fed from the block's met5 supply pins.

Power on the workload
~~~~~~~~~~~~~~~~~~~~~

The sign-off figure is the power at tt of the final netlist on the bench's
workload run, 73 symbols in 1,277,719 core cycles, plus the fixed 5 mW and
3 mW of each macro. The workload injects its symbols back to back through the
host, about 17,500 core cycles a symbol, where the live tuner gives one every
241,920. The FFT and the store are busy about two thirds of that run and about
5% of live operation, so the figure is a busy case.

Release 1.1 drew 136.8 mW there. ``flow/power_breakdown.py`` splits the
sign-off run's instance power list by kind and by unit. Synthesized logic
keeps no hierarchy in its names, so the units' rows hold their macros, clock
gates and registers, and the logic is one row.

.. list-table:: Release 1.1 on the workload at tt, by kind
   :header-rows: 1
   :widths: 50 16 16

   * - Kind
     - Cells
     - mW
   * - Macros, fixed (specification)
     - 10
     - 46.0
   * - Macro clock pins and access (SRAM views)
     - 10
     - 43.5
   * - Clock network (tree, gates, muxes, port buffers)
     - 982
     - 18.6
   * - Registers
     - 7,508
     - 18.9
   * - Logic, repair buffers and physical cells
     - 289,241
     - 9.8
   * - Total
     -
     - 136.8

.. list-table:: Release 1.1 on the workload at tt, by unit (macros with their fixed power)
   :header-rows: 1
   :widths: 30 14 14 14 14

   * - Unit
     - Macros
     - Clock gates
     - Registers
     - Total mW
   * - ``u_fft``
     - 44.8
     - 0.02
     - 4.0
     - 48.8
   * - ``u_input_ring``
     - 38.5
     - 0
     - 1.0
     - 39.5
   * - ``u_pids``
     - 6.2
     - 0.01
     - 0.6
     - 6.9
   * - ``u_tracker``
     - 0
     - 0
     - 5.8
     - 5.8
   * - ``u_host_tx``, ``u_mixer``, ``u_config``, ``u_quality``, ``u_host_rx``
     - 0
     - 0
     - 5.7
     - 5.7
   * - Other units
     - 0
     - 0.03
     - 1.8
     - 1.8
   * - Clock network outside the units
     -
     -
     -
     - 18.6
   * - Logic and buffers
     -
     -
     -
     - 9.8

The SRAM views charge 13.8 pJ (512 x 32) or 9.6 pJ (256 x 32) on every edge
of a port's clock pin, selected or not: 2.30 mW and 1.60 mW for a port clocked
in every cycle. Every port was, including the six B ports that nothing uses.
The ports' select duty on the workload was ring A 6.0%, store A 32.2%, store B
29.3%, twiddle A 46.8% and survivor A 0.06%.

Release 1.2 takes two measures, each with its expected saving on the
workload:

- SRAM port clocks gated (Memories), each port clocked in its selected cycles
  and one more: about 17 mW from the ring, 13 mW from the store, 2 mW from the
  twiddle RAM and 3 mW from the survivor RAM, 35 mW in all.
- Idle register groups gated (table below), 2,134 flops with duties under 3%:
  about 13 mW of register and leaf clock power, by the release 1.1 cost of
  about 3.9 uW a free-running flop and 2.4 uW of its tree.

The plan expected about 104.5 mW from the port clocks alone. The goal of
release 1.2 is at most 110 mW on the workload at tt, set in the sign-off
configuration before the first layout run. Release 1.2 draws 96.6 mW there
(record run of its release, ``runs/release_1.2.rst``).

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 18 22 26 24 10

   * - Group
     - Gate
     - Registers (flops)
     - Enable
     - Workload duty
   * - Reference history
     - ``u_tracker.u_clock_gate_history``
     - ``history``, 26 x 32 (832)
     - ``(state == BINS) && bin_done``
     - 0.15%
   * - Tracker symbol registers
     - ``u_tracker.u_clock_gate_symbol``
     - operands, multiplier, sums, correlations, decisions, lock, frequency and timing loops, block sync, events (688)
     - ``state != IDLE``, ``fft_done``, ``acq_restart``, the four cycles after it (``restart_drain``), ``!frequency_seeded``
     - 2.6%
   * - Divider
     - ``u_tracker.u_divider.u_clock_gate_divider``
     - ``remainder``, ``divisor``, ``quotient`` (93)
     - ``start``, ``busy``
     - 0.06%
   * - Quality estimate
     - ``u_quality.u_clock_gate_estimate``
     - symbol inputs, ``previous_energy``, ``noise``, ``signal_filter``, ``noise_filter``, normalizer, codes and posted state (250)
     - ``state != IDLE``, ``bc_symbol_end``, ``acq_restart``, ``!rst_n``
     - 0.22%
   * - Host registers
     - ``u_config.u_clock_gate_registers``
     - writable registers, ``taken_image``, ``active_image`` (271)
     - ``reg_wr_en``, ``read_request``, ``read_start``, ``!rst_n``
     - 0.0065%

Each enable is the group's whole load condition, synchronous clears included.
The tracker's loop registers clear on an acquisition restart, which can come
outside a symbol window, so ``acq_restart`` and the four cycles after it are
terms of the symbol gate. The CORDIC takes a vector every 8 cycles against a
sample every 8.1 on the workload, so it stays ungated, as do groups under
about 16 flops. Every gate's test enable is ``scan_mode``. The duties were
counted in a simulation of the workload on the RTL.

Scaled to live operation, release 1.1 draws about 121 mW: leakage, the fixed
macro power and everything on a free-running clock are kept, and the rest is
scaled by 17,500 / 241,920. This is an estimate from our own script, not a
sign-off figure.

Spare cells and metal changes
-----------------------------

From release 1.4 the block can take a late fix in the metal layers alone, so
that a chip revision keeps its base masks. The kit's cells end at li1 and the
router reaches their pins through mcon, so the mask set of a metal revision is
mcon and every layer above it. li1 and everything below stay as drawn.

The ``ID`` revision field and the reserved ``STATUS`` bits 7:5 each come from
a ``conb_1`` tie cell of their own, behind the wrapper ``bsm_tie_constant``.
The read path of each of these bits therefore has a real input, and a metal
change can move a bit to the other output of its cell or to another net,
without an address decode of its own.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Bit
     - Tie cell
     - Output used
   * - ``ID`` bit 0
     - ``u_config.g_revision[0].u_tie.u_cell``
     - ``HI``
   * - ``ID`` bit k, k = 1 to 7
     - ``u_config.g_revision[k].u_tie.u_cell``
     - ``LO``
   * - ``STATUS`` bit 5 + k, k = 0 to 2
     - ``u_config.g_status_reserved[k].u_tie.u_cell``
     - ``LO``

Spare cells stand in islands, named ``spare_<island>_<cell>``. An island holds
two ``sdfrtp_1`` and one ``sdfstp_1`` (the scan flops of the chains), one each
of ``nand2_1``, ``nor2_1``, ``and2_1``, ``or2_1``, ``inv_2``, ``a21oi_1``,
``o21ai_1``, ``mux2_1`` and ``xor2_1``, two ``buf_4``, a ``dlygate4sd3_1``
for hold, a ``diode_2`` and the ``conb_1`` that ties it: 17 cells. The two
islands nearest the register file and the two nearest the host output hold
twice the mix, with one tie cell.

- Every spare input is on its island's tie net (``LO``). Flops are held in
  reset or set, with clock, data, scan data and scan enable low, so that no
  spare node is unknown in a four-state simulation and none toggles. Outputs
  are open.
- Islands are placed after global placement on a checkerboard lattice of
  170 um over the standard-cell rows, clear of the port register strips and
  of the gaps between banks with 40 um round them. Wherever a register stays
  more than 180 um (Manhattan) from an island centre, an island is added at
  the row point that brings most registers into reach. The outer store banks'
  port registers are reached from the last full-width row above the port
  strip. Lattice islands that no register needs are dropped. The limit is
  200 um, for every register, port registers included.
- Islands are placed fixed once legal and are kept through every later step.
  Spare gates are dont_touch. Spare flops are not, because a dont_touch flop
  stops the tree builder of ``tuner_clk`` and ``audio_clk``, and a check of
  the final DEF counts every island's cells, their ties and the reach.
- Spare flops are no clock sink and on no scan chain. The scan flush and the
  floorplan check leave them out by name. The clock report and the
  unconstrained-endpoint check never see them, because a tied clock pin
  carries no clock.
- The floorplan's starting utilization stays 46.01%, since the spares come
  after it.

RTL freeze
----------

The RTL is frozen at commit 29ce65f, the last commit that changed ``rtl/``.
Later RTL changes need a reason from a report, a review or a failing test, and
are recorded with it. At the freeze, synthesis at ss gives 33,089 cells
(7,508 registers) with 337,387 um2 of standard cells and 2,657,733 um2 of
macros. At 46% utilization the floorplan then sets a core of 3125.24 x
2083.52 um (6.5115 mm2) and a die of 3145.48 x 2105.28 um (6.6221 mm2), with
10.12 um east and west and 10.88 um north and south between core and die.

Release 1.4's RTL (commit 3ac742f) adds the eleven tie cells. Synthesis at ss
then gives 33,106 cells (7,526 registers, counted as synthesis counts them)
with 338,518 um2 of standard cells, and the floorplan keeps the same core at a
starting utilization of 46.015%.

Releases 1.2 and 1.4 change the RTL for these reasons:

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - Change
     - Files
     - Reason
   * - ``THRESHOLDS`` resets to 0x0100_0000
     - ``rtl/bsm_config.sv``, ``model/bsm/host.py``, ``tb/bsm_tb.sv``
     - ECO 1 of release 1.1, folded into the RTL unchanged, so that the blend flag stays 0 until the host writes the thresholds
   * - A clock gate for each used SRAM port, enabled by its select this cycle or the cycle before, unused B ports on port A's clock
     - ``rtl/bsm_sram_512x32.sv``, ``rtl/bsm_sram_256x32.sv``, ``rtl/bsm_fft.sv``, ``rtl/bsm_input_ring.sv``, ``rtl/bsm_viterbi.sv``
     - Release 1.1's power report: 43.2 mW of the 136.8 mW came from SRAM clock pins that ran in every cycle (Power)
   * - Clock gates for five idle register groups in the tracker, its divider, the quality unit and the host registers
     - ``rtl/bsm_tracker.sv``, ``rtl/bsm_tracker_divider.sv``, ``rtl/bsm_quality.sv``, ``rtl/bsm_config.sv``, ``rtl/bsm_top.sv``
     - Release 1.1's power report: 2,134 flops with workload duties under 3% on the free-running clock (Power)
   * - ``ID`` bits 7:0 and ``STATUS`` bits 7:5 from a tie cell each, behind ``bsm_tie_constant``, values unchanged
     - ``rtl/bsm_tie_constant.sv``, ``rtl/bsm_config.sv``, ``design.json``
     - Release 1.4: a metal change must be able to alter the revision and give a reserved ``STATUS`` bit a source (Spare cells and metal changes)
