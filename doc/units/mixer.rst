Mixer
=====

The mixer removes the frequency offset of the sample stream, counts samples
within the OFDM symbol and applies the tracker's corrections at a fixed
sample. It is ``bsm_mixer`` with one submodule, ``bsm_cordic``. A 32-bit NCO
gives each accepted sample a phase, and an iterative CORDIC rotator turns the
sample by minus that phase, two micro-rotations per cycle, 16 in all, so one
sample passes every 8 cycles. After every core reset the same rotator first
computes the FFT's twiddle table and writes it into ``u_twiddle_ram``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Dir
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - Core clock and the synchronized core reset (asynchronous assertion).
   * - ``fe_valid``, ``fe_ready``, ``fe_data[31:0]``
     - in, out, in
     - Samples from the front end, ``{I[31:16], Q[15:0]}``, two's complement. A sample is taken in a cycle with both ``fe_valid`` and ``fe_ready`` high.
   * - ``mix_valid``, ``mix_data[31:0]``
     - out
     - Mixed sample, same format, to the ring. No back-pressure. Pulses are at least 8 cycles apart.
   * - ``mix_first``, ``mix_last``
     - out
     - The sample is index 0, or the last index, of its symbol. Valid with ``mix_valid``.
   * - ``nco_offset[31:0]``
     - in
     - The host's frequency word (``NCO_OFFSET``), taken at a restart.
   * - ``acq_restart``
     - in
     - One-cycle pulse that restarts acquisition.
   * - ``corr_valid``, ``corr_freq[31:0]``, ``corr_slip[1:0]``
     - in
     - One correction per FFT from the tracker: the new frequency word and the timing slip (00 none, 01 one sample longer, 11 one sample shorter, 10 taken as none).
   * - ``fft_started``
     - in
     - Pulse from the FFT when it starts on a window.
   * - ``twiddle_ready``
     - out
     - Level, high once the twiddle table is complete, low from core reset until then.
   * - ``fill_en``, ``fill_addr[7:0]``, ``fill_data[31:0]``
     - out
     - One table write per ``fill_en`` cycle, connected to ``twiddle_fill_*`` of ``bsm_fft``.

NCO
---

The frequency word F is signed, in units of 2^-32 cycles per sample. A word F
moves a component at +F x 2^-32 times the sample rate to 0 Hz.

The NCO register holds the rotation angle A, which is the negated phase, so
that the rotator needs no negation in front of it. With samples numbered j = 0,
1, 2, ... from a restart, and F_j the word in force for sample j:

- sample 0 is rotated by A_0 = 0,
- sample j is rotated by A_j, and A_(j+1) = (A_j - F_j) mod 2^32.

The rotator takes the top 22 bits of A (``a = A >> 10``, truncation), so the
sample is turned by a x 2 pi / 2^22 radians, which is minus its phase to
within 2^-22 of a turn.

A new frequency word takes effect at index 0 of a symbol: that sample is still
rotated by the angle accumulated with the old word, and the step after it
already uses the new word. So A_1 of the symbol is A_0 - F_new.

Rotator arithmetic
------------------

The rotator works on 20-bit two's-complement x and y and a 20-bit angle z.
Every step below is exact integer arithmetic, so the model reproduces it
bit for bit.

1. Input. A sample enters as x = 4 I, y = 4 Q. A table entry enters as
   x = 4 x 39,797 = 159,188 (2^18 divided by the CORDIC gain, rounded), y = 0.
2. Quadrant. From the 22-bit angle a, q = (a[21:20] + a[19]) mod 4 and
   z = a[19:0] read as a signed number, so z lies in -2^19 to 2^19 - 1
   (-45 to +45 degrees). The vector is turned by q x 90 degrees exactly:

   .. list-table::
      :header-rows: 1

      * - q
        - x
        - y
      * - 0
        - x
        - y
      * - 1
        - -y
        - x
      * - 2
        - -x
        - -y
      * - 3
        - y
        - -x

3. Micro-rotations, i = 0 to 15. With d = +1 where z >= 0 and -1 where
   z < 0, all at once:
   x' = x - d (y >>> i), y' = y + d (x >>> i), z' = z - d atan(i),
   where ``>>>`` is the arithmetic right shift (rounds toward minus infinity)
   and atan(i) is the table below. z is taken modulo 2^20. Entry 0 is 2^19 and
   wraps in 20 bits, but every true value of z fits, so the result is exact.

   .. list-table::
      :header-rows: 1

      * - i
        - 0
        - 1
        - 2
        - 3
        - 4
        - 5
        - 6
        - 7
      * - atan(i)
        - 524,288
        - 309,505
        - 163,534
        - 83,012
        - 41,667
        - 20,854
        - 10,430
        - 5,215
      * - i
        - 8
        - 9
        - 10
        - 11
        - 12
        - 13
        - 14
        - 15
      * - atan(i)
        - 2,608
        - 1,304
        - 652
        - 326
        - 163
        - 81
        - 41
        - 20

   The entries are round(2^22 x arctan(2^-i) / 2 pi).
4. Output of a sample: I_out = (x + 8) >>> 4 and Q_out = (y + 8) >>> 4,
   which is rounding half up to 16 bits.
5. Output of a table entry: t = (x + 4) >>> 3 (likewise for y), and t = 32,768
   is saturated to 32,767. Only cos(2 pi / 2048) reaches it.

The gain of the 16 micro-rotations is K = 1.646760, so a sample leaves with
magnitude K / 4 = 0.41169 times its input, turned by the NCO angle. The
largest input magnitude is 32,768 x sqrt(2), which gives 19,080 at the output
and at most 305,300 inside the rotator, so neither the 16-bit output nor the
20-bit x and y can overflow and no saturation is needed. We give up about 1.3
bits of output headroom for that guarantee.

Accuracy against an ideal rotation by the exact NCO phase, with the same gain,
over 20,000 random samples and phases (most of the error is the angle that
16 micro-rotations leave, at most 3 x 10^-5 radian):

.. list-table::
   :header-rows: 1

   * - Result
     - Maximum error
     - RMS error
   * - Mixed sample
     - 1.22 LSB
     - 0.49 LSB (magnitude)
   * - Twiddle entry (against cos and sin x 32,768)
     - 1.49 LSB
     -

Of the 512 table values, 204 differ by one from the rounded ideal value, and
none by more. Every entry lies in 102 to 32,767, as the FFT requires.

Timing
------

The rotator has a holding register in front of it. A sample is taken into the
holding register, and the rotator starts on it as soon as it is free: in the
same cycle if it is idle, or right after the last step of the previous
sample. Each cycle does micro-rotations 2s and 2s + 1 for step s = 0 to 7,
with no register between the two. The result is rounded into the output
register in the cycle after step 7.

- Throughput: one sample every 8 cycles, sustained. A second sample can be
  taken two cycles after the first, into the holding register, and the next
  one waits until that register is free again.
- Latency: a sample taken in cycle c is on ``mix_valid`` in cycle c + 10 when
  the rotator is free, and in cycle c + 16 at most.
- ``mix_valid`` pulses are at least 8 cycles apart, which the ring relies on.

The longest path runs through both micro-rotations of a step: an operand
select, two variable shifts and two 20-bit adders. Synthesized for speed at
ss, 1.60 V, 100 C it is 7.5 ns, register to register, against the 11.997 ns
period. A normal build trades most of that slack for area.

Symbol counter
--------------

The mixer numbers the samples of each symbol from 0 and tags index 0 with
``mix_first`` and the last index with ``mix_last``. A symbol is 2,160 samples
long, or 2,161 or 2,159 when a correction with a slip is applied at its index
0. The first sample after a restart is index 0.

Corrections
-----------

The tracker sends one correction per FFT. The correction from symbol n takes
effect at index 0 of symbol n + 2.

- Each ``corr_valid`` enters a queue of two entries. A third correction would
  break the rule of one correction per window, and it is dropped.
- When the mixer takes an index-0 sample, at least two symbols have ended
  since the restart and the queue is not empty, it removes the head. The
  frequency word changes as described under NCO, and the symbol's length
  follows the slip. Otherwise the word stays and the symbol is 2,160 long.
- A correction whose ``corr_valid`` is in the same cycle as the index-0 sample
  is queued, not applied to that sample.

Live, the correction from symbol n arrives about 13,000 cycles into symbol
n + 1. With injected samples the input can run far ahead, so the mixer holds
``fe_ready`` low at index 0 while more than one correction is outstanding:

- ``outstanding`` counts FFTs whose correction has not arrived: +1 on
  ``fft_started``, -1 on ``corr_valid``, no change when both come in one cycle,
  and it stays within 0 to 3.
- ``window_pending`` is set when the last sample of a symbol is taken and
  cleared by ``fft_started``. Setting wins when both happen in one cycle.
- The next sample is held while it is index 0 and ``outstanding`` +
  ``window_pending`` is 2 or more.

``window_pending`` closes a race that the count alone leaves open. With
injection the first sample of symbol n + 2 can be offered a few cycles after
the last sample of symbol n + 1, before that window has reached the FFT and
raised ``fft_started``. The finished window must count as outstanding from its
last sample, or index 0 would pass with the correction from symbol n still
missing.

With one ``fft_started`` and one correction per window, in order, this makes
sure that index 0 of symbol m (m >= 2) is taken only after the correction from
symbol m - 2 has arrived. The stall never happens live.

Twiddle fill
------------

After core reset the mixer computes the table before it takes any sample. For
k = 1 to 256 it feeds the rotator with the entry input above and the angle
a = k x 2^11 (k x 2 pi / 2048), and writes ``{cos[31:16], sin[15:0]}`` at
address k - 1. k = 256 is 45 degrees and goes through quadrant 1.

Writes come one every 8 cycles: ``fill_en`` is high for one cycle with
``fill_addr`` and ``fill_data``. Counting the first rising edge with
``core_rst_n`` high as edge 1, the write of entry k is raised by edge
10 + 8 (k - 1), the last (address 255) by edge 2,050, and ``twiddle_ready`` by
edge 2,051. It stays high until the next core reset.
``fill_data`` is the output register, so ``mix_data`` shows the table words
during the fill while ``mix_valid`` is low. The FFT owns the RAM port while
``twiddle_ready`` is 0.

Restart and reset
-----------------

``acq_restart`` in cycle c has these effects:

- The angle becomes 0 and the frequency word becomes ``nco_offset`` as it is
  in cycle c. A sample taken in cycle c itself is the first of the new
  acquisition, with index 0 and angle 0.
- The symbol counter goes to index 0, the queue empties, and ``outstanding``,
  ``window_pending`` and the count of ended symbols clear.
- Samples taken before cycle c that have not left by cycle c are dropped. A
  ``mix_valid`` in cycle c itself still belongs to the old acquisition and is
  delivered. No ``mix_valid`` follows in cycle c + 1.
- ``fft_started`` and ``corr_valid`` in cycle c are ignored.

Core reset clears the same state and the twiddle sequence, and the fill
starts again. While ``twiddle_ready`` is 0 the mixer stays in its restart
state: ``fe_ready`` is low, corrections and ``fft_started`` are ignored, and
the frequency word follows ``nco_offset``, so the word in force for the first
sample is the value of ``nco_offset`` when ``twiddle_ready`` rises. An
``acq_restart`` during the fill does not disturb the fill.

Registers with reset: the NCO, the symbol counter, the queue's valid bits,
``outstanding``, ``window_pending``, the rotator's control, the fill counters
and every output. The rotator's data registers and the queue's words have no
reset and are read only under a valid bit.

Size
----

Synthesis of the two modules on sky130hd gives about 2,500 cells (333
flip-flops), above the 2,000 that the plan allowed. Most of it is the four
20-bit barrel shifters and six adders of the double micro-rotation.

Model and tests
---------------

The reference model is ``bsm.mixer``: ``rotate`` and ``mix_sample`` for the
arithmetic, ``twiddle_table()`` for the 256 ``(cos, sin)`` pairs that the FFT
model and the bench use, ``Mixer`` for the stream with its symbol counter and
queue, and ``run`` for a stream with one correction per symbol.

The unit testbench (``tests/unit/mixer/run.sh``) compares the RTL with the
model over 38,300 samples in five acquisitions, started by core reset and by
``acq_restart`` in three timings. It covers a nonzero and a negative frequency
word, slips of both signs, a correction that arrives during a long input
pause, two queued corrections, late corrections that force the stall, a late
``fft_started`` that needs ``window_pending``, and the twiddle fill against the
model. It checks output spacing, latency and the rule that index 0 of symbol
m waits for correction m - 2.
