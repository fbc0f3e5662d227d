Transform engine and input ring
===============================

The transform engine turns each OFDM symbol's 2,048-sample window into 2,048 bins with a
radix-2 decimation-in-frequency FFT. It works one butterfly per cycle, with four real 16 x 16
multipliers and a scaling by 1/2 in every stage, so that the bins are the DFT divided by
2,048. Two units share the work:

- ``bsm_input_ring`` writes the mixer's samples into the ring (``u_ring_bank0`` to ``3``),
  knows where each window lies and serves the reads of the first stage.
- ``bsm_fft`` runs the eleven stages, holds the result in the transform store
  (``u_store_bank0`` to ``3``), reads the twiddle table (``u_twiddle_ram``) and serves the
  bins to the tracker.

Stage 1 reads the ring and writes the store. Stages 2 to 11 read store port B and write
store port A in place. A transform takes 11,273 cycles from ``fft_started`` to
``fft_done``, against a budget of 12,000.

Input ring
----------

The ring holds the last 2,048 samples. Sample positions count up from 0 after reset and
wrap at 2,048. Position ``p`` lies in bank ``{p[10], p[0]}`` at in-bank address
``p[9:1]``. Stage 1 pairs window samples ``j`` and ``j + 1024``, whose positions differ only
in bit 10, so the pair always sits at one address in the two banks of one bank pair
(banks 0 and 2, or 1 and 3). The ring uses port A of its banks only.

A new sample is taken into a holding register in the cycle after ``mix_valid``. It is
written in the first cycle in which stage 1 does not read its bank pair. Stage 1 reads the
two pairs in turn, so a sample leaves the holding register within two cycles, well inside
the limit of 8 cycles. The mixer sends at most one sample every 8 cycles, so the holding
register is always empty when the next one comes.

The window is the 2,048 samples that end with the sample tagged ``mix_last``. Its sample 0
lies at the position after that sample. When the tagged sample is written, the window
waits for the transform. ``fft_start`` is raised as soon as the transform is idle with its
store free (``fft_ready``), which is at once in normal operation. The ring does not use
``mix_first``.

Stage 1 reads window sample ``j`` about ``j`` cycles after the start, while the next symbol's
samples overwrite the window from sample 0 at no more than one every 8 cycles, so the
reads always stay ahead. A window that still waits for the store is lost at the next
sample write, because that write overwrites its sample 0. The tracker must therefore give
``post_done`` before the next symbol's last sample arrives. At the highest injection rate
(8 cycles a sample, a 2,159-sample symbol) that leaves about 6,000 cycles after
``fft_done``. An assertion in ``bsm_input_ring`` (``window_intact``) fails if a sample is
written while a window waits.

Transform store
---------------

Store address ``a`` (11 bits) lies in bank ``{^a, a[0]}``, the parity of all address bits
and bit 0, at in-bank address ``a[10:2]``. Bit 1 follows from the parity and the other bits.
The two addresses of a butterfly differ in exactly one bit, so their parities differ and
they always lie in different banks. Every cycle therefore makes two reads on port B and two
writes on port A without a conflict.

The output of an in-place DIF transform is in bit-reversed order, so bin ``k`` lies at store
address ``bitrev11(k)``.

Butterfly order
---------------

Stage ``s`` (0 to 10) runs butterflies ``j = 0`` to ``1023`` in ascending order. Butterfly
``j`` pairs addresses ``low`` and ``low + 2^(10-s)``, where ``low`` is ``j`` with a zero
inserted at bit ``10 - s``. Its twiddle exponent is ``(j << s) mod 1024``, in units of
2 pi / 2,048. Stage 1 takes ``low = j`` directly as window sample ``j``.

Pipeline
--------

A butterfly issued in cycle 0 moves through these steps. All read data is captured in the
cycle after the macro samples the request, by registers beside the macro.

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - addresses, banks and twiddle address formed from the stage and index counters, then
       registered as read requests
   * - 1
     - store port B (ring port A in stage 1) and the twiddle table sample the requests
   * - 2
     - read data captured beside the macros
   * - 3
     - operands selected by bank, twiddle swapped and negated by octant
   * - 4
     - halved sum and halved difference
   * - 5
     - four products
   * - 6
     - product sums
   * - 7
     - rounding and saturation, or the W = 1 and W = -j paths
   * - 8
     - two write requests registered per bank, beside store port A
   * - 9
     - store port A samples the two writes

A write therefore lands 8 cycles after the read of the same butterfly.

Schedule
--------

Stages follow each other without idle cycles. This is safe without a drain because of the
ascending order. An address is written in stage ``s`` by the butterfly whose index is the
address with bit ``10 - s`` removed, and read in stage ``s + 1`` by the one with bit
``9 - s`` removed. The two indexes differ by at most 512, so every read of stage ``s + 1``
comes at least 1,024 - 512 - 8 = 504 cycles after the write it depends on. The rule that a
read never comes in the cycle of the write or the one after it is met with a wide margin.

After the last butterfly of stage 11 the pipeline drains for 9 cycles, so that a bin read in
the first cycle of the readout is sampled two cycles after the last write.

.. list-table::
   :header-rows: 1

   * - event
     - cycle
   * - ``fft_start`` high while idle (start accepted)
     - 0
   * - ``fft_started`` high
     - 1
   * - butterfly ``j`` of stage ``s`` issued
     - 1 + 1,024 s + j
   * - last butterfly issued
     - 11,264
   * - last write sampled by store port A
     - 11,273
   * - ``fft_done`` high
     - 11,274

The transform thus takes 11 x 1,024 + 10 = 11,274 cycles from the accepted start, and
11,273 cycles from ``fft_started`` to ``fft_done``, the figure that the testbench reports as
``fft_cycles``.

Twiddle factors
---------------

The table holds ``{cos[31:16], sin[15:0]}`` of k x 2 pi / 2,048 for k = 1 to 256 at address
k - 1, in signed Q1.15. With exponent ``e`` (0 to 1023) the transform uses W = c - j s,
with c and s taken from the table as below. Exponents 0 and 512 use no product (design
review item R7), so W = 1 is exact and the table needs no entry for cos 0.

.. list-table::
   :header-rows: 1

   * - exponent
     - address
     - c
     - s
   * - 0
     - none
     - W = 1
     -
   * - 1 to 256
     - e - 1
     - cos
     - sin
   * - 257 to 511
     - 511 - e
     - sin
     - cos
   * - 512
     - none
     - W = -j
     -
   * - 513 to 768
     - e - 513
     - -sin
     - cos
   * - 769 to 1023
     - 1023 - e
     - -cos
     - sin

The negation is taken in 16 bits, so a table value of 0x8000 would stay -1.0. Table values
must therefore lie in 0 to 32,767.

The mixer fills the table after every core reset through the fill port of ``bsm_fft``
(``twiddle_fill_en``, ``twiddle_fill_addr``, ``twiddle_fill_data``), which drives port A of
the table through one register while ``twiddle_ready`` is 0. Once ``twiddle_ready`` is 1 the
transform owns the port and the fill port is ignored. No window can form before that,
because the front end drops samples until ``twiddle_ready`` rises.

Arithmetic
----------

Samples and bins are ``{I[31:16], Q[15:0]}`` in signed Q1.15. Each butterfly of every stage
computes, per component:

- top = (a + b + 1) >> 1, which always fits 16 bits;
- d = (a - b + 1) >> 1, saturated to 32,767 (it can only reach 32,768);
- bottom = W d, rounded and saturated as below, or d itself for W = 1, or
  (d_im, -d_re) for W = -j.

The products are full 16 x 16 products. For ``bottom_re = d_re c + d_im s`` and
``bottom_im = d_im c - d_re s`` the sum of two products is formed exactly, then
shifted right by 15 with half of an LSB added first, and saturated to -32,768 to 32,767.
All shifts are arithmetic, so every rounding is half up.

After eleven stages bin ``k`` is ``(1/2048) sum_n x[n] exp(-j 2 pi k n / 2048)`` with the
rounding above. Against a floating-point DFT we measure, with random input and the rounded
table from the model:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - mean error per component
     - +0.50 LSB (rounding half up)
   * - rms error about the mean, I and Q
     - 0.54 and 0.47 LSB
   * - largest error of a bin
     - 4.7 LSB

The mixer's table gives the same mean and rms errors, and a largest error within 0.2 LSB
of these.

A sample of magnitude above 32,767 (I and Q both near full scale) can saturate the
difference path. The full-scale tone of magnitude 32,767 in the testbench gives its bin
exactly and no other bin above 1 LSB.

Bin read port
-------------

The tracker reads bins through ``bin_rd_en`` and ``bin_rd_index`` (natural order). Data
comes back on ``bin_rd_data`` with ``bin_rd_valid`` exactly 4 cycles after the request
cycle, one result per request and in order, at up to one request a cycle. The read goes
through the store's port A: the request is registered in cycle 0 (the bin index is
bit-reversed and the bank chosen on the way), the macro samples it in cycle 1, the data is
captured beside the macro in cycle 2 and selected into the output register in cycle 3.

Requests are taken from the cycle in which ``fft_done`` is high up to and including the
cycle in which ``post_done`` is high. A request at any other time is ignored and returns
nothing. After ``post_done`` the store is free and a waiting window starts at once. Its
first store write comes 11 cycles after ``post_done``, after the last read has returned.

Restart and reset
-----------------

``acq_restart`` returns ``bsm_fft`` to idle in the next cycle, whatever it was doing. A
running transform is abandoned and gives no ``fft_done``, bin reads still in flight return
nothing, and the store is free. The butterflies already issued finish their writes into the
store within 9 cycles, which is harmless because no new window can form that soon.
``bsm_input_ring`` drops a window that waits. It keeps its write position and its holding
register, so a sample taken just before the restart is still written. The twiddle table
is kept.

Core reset clears every control register: the transform is idle, no window waits, the
holding register is empty and the write position is 0. Pipeline, capture and data
registers have no reset, and their contents are used only under a valid bit. The SRAMs
keep their contents, but the table is refilled by the mixer after every core reset.

Clock gating
------------

The engine works about 11,300 of the 241,920 cycles of a live symbol, and the readout a
few hundred more, so two clock gates (``bsm_clock_gate``) at the top of their branches
hold its data registers still for the rest. An enable in cycle c clocks its registers at
the end of c, as a synchronous enable would. The state machine, ``pipe_valid``, the macro
enables, the pending-read flags and the macro clocks stay on ``clk``, and ``scan_mode``
opens both gates in scan shift.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Gate
     - Registers
     - Enable
   * - ``u_clock_gate_datapath``
     - Pipeline tags, store read addresses and capture, twiddle address, write data and
       capture, operands, the butterfly's four stages and the precomputed write addresses
       (about 940 flops)
     - ``issuing``, any bit of ``pipe_valid``, or ``twiddle_ready`` low
   * - ``u_clock_gate_store_port``
     - Port A address and write data, bin capture, bin bank tags and ``bin_rd_data``
       (330 flops)
     - ``pipe_valid[8]``, the readout state, or any bit of ``bin_pending``

The datapath enable holds until the last butterfly has left the pipeline, also after
``acq_restart``, so the issued butterflies still finish as described above. The port
enable covers the reads in flight, so a bin requested in the cycle of ``post_done`` still
returns. ``twiddle_ready`` opens the datapath gate during the table fill after reset. The
registers keep their own enables, which the gates only coarsen.

Both enables are shallow functions of registers (``twiddle_ready`` is the mixer's). In a
trial synthesis at ss 1.60 V 100 C with ideal clocks, the datapath enable reaches its gate
with 5.7 ns to spare, counting 4 ns of input delay on ``twiddle_ready``, and the port enable
with 8.8 ns.

SRAM wrappers
-------------

``bsm_sram_512x32`` and ``bsm_sram_256x32`` map ``a_en`` and ``a_we`` to ``csb0`` and
``web0`` (active low), tie ``wmask0`` to all ones, and map ``b_en`` and ``b_addr`` to
``csb1`` and ``addr1``. Both chip selects are held high while ``scan_mode`` is 1. The
ring and the table leave port B unused (``b_en`` tied to 0).

Macro instances
---------------

.. list-table::
   :header-rows: 1

   * - instance (wrapper)
     - macro
     - path
   * - ``u_ring_bank0`` to ``3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ``u_ring_bankN.u_macro`` in ``bsm_input_ring``
   * - ``u_store_bank0`` to ``3``
     - sky130_sram_2kbyte_1rw1r_32x512_8
     - ``u_store_bankN.u_macro`` in ``bsm_fft``
   * - ``u_twiddle_ram``
     - sky130_sram_1kbyte_1rw1r_32x256_8
     - ``u_twiddle_ram.u_macro`` in ``bsm_fft``

Ports of bsm_input_ring
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``scan_mode``
     - in
     - 1
     - holds the ring banks deselected
   * - ``acq_restart``
     - in
     - 1
     - drops a waiting window
   * - ``mix_valid``
     - in
     - 1
     - one mixed sample, at most one every 8 cycles
   * - ``mix_data``
     - in
     - 32
     - ``{I, Q}``
   * - ``mix_last``
     - in
     - 1
     - the sample ends its symbol
   * - ``fft_ready``
     - in
     - 1
     - transform idle and store free
   * - ``fft_start``
     - out
     - 1
     - a window waits and the transform is ready (combinational)
   * - ``ring_rd_en``
     - in
     - 1
     - stage 1 read of window samples ``j`` and ``j + 1024``
   * - ``ring_rd_offset``
     - in
     - 10
     - ``j``
   * - ``ring_rd_low``
     - out
     - 32
     - window sample ``j``, in the third cycle after the request
   * - ``ring_rd_high``
     - out
     - 32
     - window sample ``j + 1024``, with ``ring_rd_low``

Ports of bsm_fft
----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``clk``, ``rst_n``, ``scan_mode``
     - in
     - 1 each
     - as for the ring
   * - ``acq_restart``
     - in
     - 1
     - abandons the transform and frees the store
   * - ``fft_ready``
     - out
     - 1
     - idle, store free (from registers)
   * - ``fft_start``
     - in
     - 1
     - start, taken while ``fft_ready`` is 1
   * - ``ring_rd_en``, ``ring_rd_offset[9:0]``
     - out
     - 1, 10
     - stage 1 reads
   * - ``ring_rd_low``, ``ring_rd_high``
     - in
     - 32 each
     - stage 1 operands
   * - ``fft_started``
     - out
     - 1
     - one-cycle pulse in the cycle after the start is taken
   * - ``twiddle_ready``
     - in
     - 1
     - level, the table is filled
   * - ``twiddle_fill_en``
     - in
     - 1
     - write of one table entry while ``twiddle_ready`` is 0
   * - ``twiddle_fill_addr``
     - in
     - 8
     - entry k - 1
   * - ``twiddle_fill_data``
     - in
     - 32
     - ``{cos, sin}`` in Q1.15
   * - ``fft_done``
     - out
     - 1
     - one-cycle pulse, all bins in the store
   * - ``bin_rd_en``
     - in
     - 1
     - bin read request
   * - ``bin_rd_index``
     - in
     - 11
     - bin number in natural order
   * - ``bin_rd_valid``
     - out
     - 1
     - read data, 4 cycles after the request
   * - ``bin_rd_data``
     - out
     - 32
     - ``{re, im}`` in Q1.15
   * - ``post_done``
     - in
     - 1
     - readout finished, store free

Verification
------------

The model is ``bsm.fft`` (``transform`` for the bins, ``transform_store`` for the store by
address, ``twiddle`` for the table decoding, and the bank and window mappings). It takes the
twiddle table as an argument, by default ``twiddle_table``, which is the table that the
mixer's CORDIC writes (``bsm.mixer.twiddle_table``). ``ideal_twiddle_table`` gives cos and
sin rounded to Q1.15 instead.

The unit testbench (``tests/unit/fft/run.sh``) connects the ring and the transform with the
SRAM models, fills the mixer's table through the fill port, sends eleven symbols at 8 to 14
cycles a sample and compares every bin read back with the model. It runs in the simulator
and in Verilator, about 230,000 cycles, in a few seconds each. A second run in the
simulator fills the rounded table, with the bins from the model to match.

.. list-table::
   :header-rows: 1

   * - case
     - what it covers
   * - random input, full range
     - general arithmetic, saturation of the difference path
   * - tones on bins 256, 768, 1280 and 1
     - exponents 256 and 768 (R7)
   * - random full-scale corners, 2,159 samples
     - saturation, a short symbol
   * - full-scale tone, 2,161 samples
     - a long symbol
   * - restart during a transform
     - no ``fft_done``, the next window runs
   * - store held past the next window
     - start as soon as ``post_done`` comes
   * - restart during the readout, with reads in flight
     - no stray ``bin_rd_valid``
   * - restart while a window waits
     - the window is dropped
   * - alternating full scale, read from bin 2047 down
     - a read two cycles after the last write
   * - ``post_done`` with the last request (symbol 6)
     - a read in flight when the readout ends

The testbench also checks that every store read comes at least two cycles after the last
write of its address, that every bin arrives 4 cycles after its request, that requests
outside the readout are ignored and that no sample waits more than 8 cycles for the ring.

.. list-table::
   :header-rows: 1

   * - result
     - value
   * - ``fft_cycles``
     - 11,273
   * - closest store read after its write, during a transform
     - 504 cycles
   * - longest stay in the ring's holding register
     - 2 cycles
   * - bins compared
     - 16,681

Size and timing
---------------

A trial synthesis of each unit alone at ss 1.60 V 100 C, with 11.997 ns and 4 ns of input
and output delay, gives the figures below. The SRAM timing comes from typical-only models,
so these are estimates.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - timing
   * - ``bsm_fft``
     - 5,842
     - 1,316
     - met, multiplier path worst
   * - ``bsm_input_ring``
     - 755
     - 264
     - met

Built for speed, the worst register-to-register path of ``bsm_fft`` is a 16 x 16 product
at about 6.0 ns.
