PIDS decoder
============

The PIDS decoder recovers the 80-bit station information frame that each 32-symbol block
carries on the four PIDS subcarriers (bins 357, 358, 1690 and 1691). It listens to the
tracker's bin broadcast, demaps each symbol's differentially coded QPSK to eight 3-bit soft
values, keeps the last 25 symbols of them and, at the end of block position 31, decodes the
frame with a 64-state tail-biting Viterbi decoder and checks its CRC. Three units share the
work:

- ``bsm_pids`` captures the bins, demaps them, holds the soft buffer and wires it to the
  decoder in code order (deinterleaving and depuncturing). It instantiates the other two.
- ``bsm_viterbi`` runs the trellis with ``ACS_UNITS`` add-compare-select units
  (``bsm_acs``), stores the decisions in the survivor RAM (``u_viterbi.u_survivor_ram``)
  and traces back.
- ``bsm_crc12`` collects the decoded bits, checks the CRC-12 and strobes the frame out.

The puncture pattern, the interleaver and the QPSK bit mapping below are this design's own
choice. They were not checked against the broadcast standard, which was not available, so
the decoder may need a new wiring table (and the model a new transmitter) before it decodes
an off-air signal. Everything else in the unit is independent of that choice.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - ``core_clk`` and the synchronized core reset (asynchronous assertion).
   * - ``scan_mode``
     - in
     - Passed to the survivor RAM wrapper.
   * - ``acq_restart``
     - in
     - One-cycle pulse. Clears the collected symbols and stops a demap or decode in progress.
   * - ``bc_valid``, ``bc_index[10:0]``, ``bc_data[31:0]``
     - in
     - Bin broadcast. ``bc_data`` is ``{re[31:16], im[15:0]}``. Only the four PIDS bins are
       taken, the reference bins are ignored.
   * - ``bc_prev_data[31:0]``
     - in
     - With ``bc_valid``: the same bin of the previous symbol as the tracker holds it, turned
       after a timing slip, in the format of ``bc_data``.
   * - ``bc_symbol_end``, ``bc_locked``, ``bc_block_sync``, ``bc_block_pos[4:0]``
     - in
     - End of a symbol's broadcast. The three flags are read in the cycle of the pulse only.
   * - ``pids_valid``
     - out
     - One-cycle strobe per decoded frame. Registered.
   * - ``pids_frame[79:0]``
     - out
     - The frame. Valid in the cycle of ``pids_valid``. It holds until the next decode's
       first bit shifts in. Registered.
   * - ``pids_crc_ok``
     - out
     - 1 when the CRC of the frame checks. Valid with ``pids_valid``. Registered.

``bsm_pids`` has one parameter, ``ACS_UNITS`` (8, 16, 32 or 64, default 16), which it passes to
``bsm_viterbi``.

The code
--------

This is what the transmitter does, and what the model's ``Transmitter`` class produces for
the bench's signal generator.

Frame
  ``pids_frame[79:12]`` holds the 68 data bits and ``pids_frame[11:0]`` the CRC, with bit 79
  sent first. Frame step ``t`` (0 to 79) carries ``u_t = pids_frame[79 - t]``.

CRC
  CRC-12 with polynomial x^12 + x^11 + x^3 + x^2 + x + 1, register cleared to 0, over the
  68 data bits with bit 79 first, no final inversion. ``pids_frame[11]`` is the coefficient
  of x^11. Because the register starts at 0, an all-zero frame passes the check.

Convolutional code
  K = 7, rate 1/3, generators 133, 171 and 165 (octal). The encoder register holds
  ``{u_t, u_t-1, ..., u_t-6}`` with ``u_t`` in bit 6, and generator ``g`` gives the parity of
  the register ANDed with ``g``. The code is tail-biting: the register starts with the last
  six frame bits (``u_74`` to ``u_79``), so it ends in the state it started in and no tail
  bits are sent. The 80 steps give 240 mother bits, three per step in the order 133, 171,
  165.

Puncturing
  Rate 1/3 to 2/5. Of the six mother bits of steps ``2m`` and ``2m + 1`` the 171 bit of the
  odd step is not sent. Sent bit ``n = 5m + i`` is, for ``i`` = 0 to 4: 133, 171 and 165 of
  step ``2m``, then 133 and 165 of step ``2m + 1``. This gives 200 sent bits. We chose the
  odd step's 171 bit because, of the six single-bit patterns (all with a free distance of
  11), it has the fewest paths at distances 12 and 13.

Interleaving
  An 8 x 25 block interleaver: sent bit ``n`` travels in frame symbol ``n mod 25`` (block
  position ``7 + n mod 25``) as component ``n div 25`` of that symbol. Neighbouring sent
  bits thus go out in neighbouring symbols, and one symbol carries bits 25 apart.

Symbol mapping
  Component ``c`` (0 to 7) of a symbol is the real part (``c`` even, I) or imaginary part
  (``c`` odd, Q) of subcarrier ``c div 2``, taking the bins in the order 357, 358, 1690,
  1691. Each subcarrier rotates its phase from the previous symbol by 45 degrees for the
  dibit (I, Q) = (0, 0), 135 for (1, 0), -135 for (1, 1) and -45 for (0, 1), that is by the
  angle of ``(1 - 2 I) + j (1 - 2 Q)``. Block positions 0 to 6 carry no frame bits, and the
  model's transmitter rotates them by 45 degrees.

Demapper
--------

Capture and validity
  A bin whose index matches one of the four is stored as the current bin of its subcarrier,
  and ``bc_prev_data`` of the same cycle as its previous bin. At ``bc_symbol_end`` the symbol
  is demapped when ``bc_locked`` is 1 and both this symbol and the previous one brought all
  four bins. Any other symbol end clears the count of demapped symbols (``valid_symbols``).
  In both cases the next symbol has a valid previous symbol if all four bins came.

Previous bins
  The unit keeps no copy of the previous symbol. A one-sample timing slip moves the FFT
  window, which turns bin k by 2 pi k / 2,048, about 63 degrees on every PIDS subcarrier.
  Against a copy of the previous broadcast, that turn would land in the phase step of the
  first symbol after the slip and flip one bit of every dibit. The tracker turns its held
  bins by the same angle before it broadcasts them (Tracker, Timing loop), so
  ``bc_prev_data`` leaves the phase step intact.

Products
  For each subcarrier the demapper forms ``d = current x conj(previous)`` exactly. Its
  eight components ``v`` (``re d`` and ``im d`` of the four subcarriers, in component
  order) are 34-bit two's complement values with ``|v| <= 2^31``. They come from one
  serial multiplier that takes one bit of the previous bin's real and imaginary parts per
  cycle, so a component takes 16 cycles.

Quantizer
  The first pass forms ``T = 1 + sum |v|`` over the eight components. The second pass
  recomputes each component and gives it the level ``L = min(3, floor(16 |v| / T))``,
  found by up to three trial subtractions of ``T`` from ``16 |v|``. The step between levels
  is thus half the mean component magnitude, and an all-zero symbol gives only weak values.

.. list-table:: Soft value ``q``
   :header-rows: 1

   * - ``v``
     - ``q``
     - Meaning
   * - ``v >= 0``
     - ``3 - L`` (3 down to 0)
     - bit 0, 0 is the strongest
   * - ``v < 0``
     - ``4 + L`` (4 up to 7)
     - bit 1, 7 is the strongest

Bit 2 of ``q`` is the hard decision. The cost of a soft value against an expected code bit is
``q`` for a 0 and ``7 - q`` for a 1.

The demapper is busy for 304 cycles after a symbol end that it accepts: 8 x 17 cycles for the
first pass and 8 x 21 for the second. It shifts one soft value into the buffer at the end of
each component of the second pass.

Soft buffer and code order
--------------------------

The buffer is a 200-place shift register of soft values, newest in place 0, moved by one
place per soft value. Once the symbol at position 31 is in, component ``c`` of the symbol at
block position ``p`` sits in place ``8 (31 - p) + 7 - c``, so sent bit ``n`` sits in place
``8 (24 - n mod 25) + 7 - n div 25``.

The decoder reads the buffer by frame step. A fixed wiring gives each of the 80 steps its
three mother-code values in code order, with the punctured 171 value of odd steps set to 0
and flagged as erased. An erased value costs 0 on both branches. The decoder selects one
step at a time through an 80-way multiplexer.

Viterbi decoder
---------------

Trellis
  State ``s`` (0 to 63) after step ``t`` is ``{u_t, ..., u_t-5}`` with ``u_t`` in bit 5. State
  ``s`` is reached from the even predecessor ``2 (s mod 32)`` and the odd one
  ``2 (s mod 32) + 1``, and its input bit is ``s[5]``. All three generators tap both ends of
  the register, so the four branches of butterfly ``j`` (predecessors ``2j``, ``2j + 1``,
  successors ``j``, ``j + 32``) carry the label ``L_j`` of the branch from ``2j`` with input
  0, or its complement. The eight branch metrics of a step, one per 3-bit label, are formed
  once per step.

Add-compare-select
  Each unit adds the branch metric to a predecessor's path metric for both predecessors and
  keeps the smaller sum. On a tie it keeps the even predecessor. Its decision bit is 1 when
  the odd predecessor wins.

Path metrics
  Path metrics are 9 bits and wrap around. A branch metric is at most 21 (3 x 7). Every
  state is reachable from the best state of six steps before, so the metrics of one step
  are never more than 6 x 21 = 126 apart, and the two sums that a unit compares differ by
  at most 147. Below 256, the sign of the wrapped 9-bit difference orders them exactly, so
  no subtraction step is needed to keep the metrics in range. All metrics start at 0.

Organization
  In cycle ``c`` of a step, butterfly unit ``b`` handles ``j = c N/2 + b`` with ``N =
  ACS_UNITS``, so a step takes ``64 / N`` cycles. The 64 metrics sit in a register that
  moves down by ``N`` places every cycle. The units always read the bottom ``N`` places,
  which hold states ``cN`` to ``cN + N - 1``, and their ``N`` new metrics enter at the top.
  After a step of plain moves state ``s`` would sit at place ``(s div N/2) N + s mod N/2``
  for ``s < 32`` and ``((s - 32) div N/2) N + N/2 + (s - 32) mod N/2`` above. In the last
  cycle of each step a fixed reordering is applied in place of the plain move, so that every
  step starts in state order. At 64 units every cycle is such a last cycle.

Schedule
  The decoder runs 128 trellis steps at positions ``p`` = 0 to 127 over frame steps
  ``(56 + p) mod 80``: 24 steps of warm-up (frame steps 56 to 79), the whole frame (0 to 79)
  and 24 steps of warm-down (0 to 23). The decoded frame is read from positions 24 to 103.
  Starting from equal metrics, the warm-up lets the metrics settle, and the warm-down gives
  the last frame bits the code bits that follow them around the circle. Without it the last
  six frame bits would be decided from the best final state alone.

Survivor RAM
  Word ``w`` of position ``p`` is at address ``{p[6:0], w}``, and its bit ``i`` is the
  decision of state ``32 w + i``. Below 64 units, the two words of a finished step are
  written in the first two cycles after it, while the next step runs. At 64 units a step ends
  every cycle and the RAM takes one word a cycle, so only word 0 goes to the RAM and word 1
  goes to a 128-word register buffer, which exists at that setting only (design review,
  R4). The RAM's port B is not used.

Best state
  After the last step a search reads the 64 final metrics one per cycle and keeps the state
  with the smallest metric. On a tie it keeps the lower state number.

Traceback
  The traceback starts at the best state at position 127 and moves back one position per
  cycle down to position 24. Position ``p``'s word is chosen by bit 5 of its state, which
  is bit 3 of the state two positions later, so the read address of each position is known
  two cycles before its decision is needed and one read is issued every cycle. The decision
  ``d`` of state ``s`` at position ``p`` gives the state at ``p - 1``, ``{s[4:0], d}``, and
  the decoded bit of position ``p`` is ``s[5]``. Bits of positions 103 down to 24 are frame
  steps 79 down to 0 and go to the CRC unit in that order (``pids_frame[0]`` first).

CRC check and output
--------------------

The bits arrive lowest power first, so ``bsm_crc12`` runs the division backwards: its
register is multiplied by x^-1 modulo the polynomial and the new bit is added, which ends
with x^-79 F(x) for the frame polynomial ``F(x)``. Since the polynomial has a constant term,
x is invertible modulo it, and the register ends at 0 exactly when the frame is a multiple of
the polynomial, which is when its 12 CRC bits match the 68 data bits. The frame shifts into
``pids_frame`` from the top. ``pids_valid`` and ``pids_crc_ok`` are registered in the cycle
after the last bit.

Timing in cycles
----------------

A frame's decode starts (``decode_start``) 305 cycles after the ``bc_symbol_end`` of block
position 31. It spends 2 cycles fetching the first soft values, ``128 x 64 / N`` cycles in
the trellis, 65 in the best-state search, 106 in the traceback and 2 in the output registers.

.. list-table::
   :header-rows: 1

   * - ``ACS_UNITS``
     - Cycles per trellis step
     - Survivor RAM writes per frame
     - ``decode_start`` to ``pids_valid``
     - ``bc_symbol_end`` to ``pids_valid``
   * - 8
     - 8
     - 256
     - 1,199
     - 1,504
   * - 16
     - 4
     - 256
     - 687
     - 992
   * - 32
     - 2
     - 256
     - 431
     - 736
   * - 64
     - 1
     - 128 (and 128 buffer words)
     - 303
     - 608

The unit assumes one broadcast per symbol, as the tracker gives. The demapper needs 305
cycles between symbol ends and no PIDS bin during the 304 busy cycles, and the decoder reads
the soft buffer until its trellis ends, so the symbol end after a frame must come at least
``480 + 128 x 64 / N`` cycles after the frame's own. Symbols are more than 17,000 cycles
apart even with injected samples (at least 2,159 samples of 8 cycles), so both hold with a
wide margin. A symbol end that
arrives while the demapper is busy is ignored, and a decode start while the decoder is busy
is dropped.

Reset, restart and loss of lock
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Event
     - Effect
   * - core reset
     - All control registers clear: no bins seen, previous bins invalid, no symbols counted,
       demapper and decoder idle. ``pids_valid``, ``pids_frame`` and ``pids_crc_ok`` are 0.
       The soft buffer, bins and path metrics have no reset and are written before use.
   * - ``acq_restart``
     - As core reset, but ``pids_frame`` and ``pids_crc_ok`` are not cleared. A demap
       in progress stops, and a decode in progress stops with no ``pids_valid``. The next
       symbol only serves as a previous symbol, so a frame needs its block's positions 6 to 31
       after the restart.
   * - ``bc_locked`` = 0 at a symbol end
     - The symbol is not demapped and the count of demapped symbols returns to 0. It still
       serves as the previous symbol of the next one.
   * - a PIDS bin missing
     - As loss of lock for this symbol, and the next symbol has no valid previous symbol, so
       it is not demapped either.

A frame is decoded at a symbol end with ``bc_locked``, ``bc_block_sync`` and
``bc_block_pos`` = 31 when this symbol is demapped and the 24 symbols before it were demapped
without a break. A missing bin at position 5 still lets the block decode, one at position 6
does not.

Clock gating
------------

The demapper works about 330 cycles per symbol and the decoder once per block, so three
clock gates (``bsm_clock_gate``) at the top of their branches hold most of the unit's
registers still. Each enable is a register or a shallow function of registers, and
``scan_mode`` opens every gate in scan shift. An enable in cycle c clocks its registers at
the end of c, as a synchronous enable would. The control registers, the survivor RAM's
clock and the CRC unit stay on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Gate
     - Registers
     - Enable
   * - ``u_clock_gate_soft_buffer``
     - Soft buffer (600 flops)
     - ``emit``, the last cycle of each component in the second pass, 8 cycles per demapped
       symbol
   * - ``u_clock_gate_demapper``
     - Current and previous bins, serial product, magnitude sum, remainder, level and sign
       (364 flops)
     - ``bc_valid``, ``bc_symbol_end`` or ``demap_busy``
   * - ``u_viterbi.u_clock_gate_decoder``
     - Fetched soft values, branch and path metrics, decision word, best-state search,
       traceback state, survivor read capture, and the second decision word or its buffer
       (about 790 flops at 16 units, 4,900 at 64)
     - ``start``, or the decoder is not idle (about 690 cycles per block at 16 units)

The soft buffer has no enable of its own and moves at every edge of its clock. The other
registers keep their enables, which the gates only coarsen. In a trial synthesis at ss
1.60 V 100 C with ideal clocks, every enable reaches its gate with more than 6 ns to spare,
with 4 ns of input delay on ``bc_valid`` and ``bc_symbol_end``.

Timing and size
---------------

The add-compare-select is a one-cycle loop: metric register, two 9-bit additions, a 9-bit
subtraction, a select and the move or reordering multiplexer back into the metric register.
In a synthesis at 16 units with the ss 1.60 V 100 C library, its worst path arrives at 8.6 ns
against 11.3 ns required (after the 0.36 ns uncertainty and setup), with ideal clocks and
no wires. The longest path in the unit is the quantizer's 37-bit trial subtraction, with 1.6
to 1.9 ns to spare on the same terms. Both figures are estimates until layout. The survivor
RAM read is captured by ``read_data`` beside the macro, one cycle after the request.

Verification
------------

The testbench in ``tests/unit/pids`` runs the unit at 8, 16, 32 and 64 units against the
model (``bsm.pids``), with a generator that builds the bins of 23 blocks from the model's
transmitter. It feeds ``bc_prev_data`` as the tracker does: the bins of the symbol before, 0
after a restart, and turned at a slip. It compares every symbol's eight soft values, the 64
decisions of every trellis step as they are written, and every frame and CRC flag. It also
checks the figures of the table above: the spacing of the trellis steps, the number of
survivor RAM writes and both latencies.

The testbench changes the unit's inputs 1 ns after the clock edge. The gated clocks rise a
few deltas after ``clk``, and in Verilator a register on a gated clock sees an input that
the testbench changes at the edge itself. Inputs driven by registers of the design are not
affected.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Blocks
     - Purpose
   * - clean, clipped, small bins
     - Frames without errors at bin amplitudes from 40 to beyond full scale, where the bins
       clip to -32768 and 32767.
   * - noisy, noisier, noisy with large bins
     - 5, 28 and 2 hard errors among the 200 sent bits, corrected by the decoder.
   * - too noisy
     - 46 hard errors, a wrong frame and a CRC failure.
   * - bad CRC
     - A clean frame sent with one CRC bit inverted.
   * - lock lost, bin missing at 5 and 6, restart at 20, no block sync
     - The rules for when a frame is decoded.
   * - abort, clean after abort
     - ``acq_restart`` during a decode, then the next block.
   * - noise only (7 blocks)
     - Random soft values. One of them ends with two states tied for the best metric, and
       taking the higher state number would change the frame.
   * - slip at 18
     - Every bin turned by a one-sample slip from position 18 on, with turned previous bins.
       The frame decodes without errors, where the unturned previous bins would give 4 hard
       errors in the slip symbol.
