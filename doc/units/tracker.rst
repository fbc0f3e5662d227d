Tracker
=======

The tracker reads the 22 reference bins and the 4 PIDS bins of every symbol
from the transform store, hands them on to the quality unit and the PIDS
decoder, and correlates each reference with the same bin of the previous
symbol. From the sum of these differential products it decides the symbol's
control bit, steers the NCO frequency and judges lock. From the phase slope
across neighbouring references it steers the symbol timing one sample at a
time. The bits of 32 symbols form the system control word, whose sync field
and check give block sync.

The unit is ``bsm_tracker`` with two submodules, ``bsm_tracker_divider`` and
``bsm_multiplier_16x16``. One pipelined 16 x 16 multiplier serves every product
of the symbol, and the previous symbol's 26 bins are held in a register shift
chain. The work for one symbol takes 470 cycles after ``fft_done``, against
241,920 cycles of a live symbol and the FFT's limit of about 6,000 with
injected samples.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the synchronized core reset (asynchronous assertion).
   * - ``acq_restart``
     - in
     - One-cycle pulse that restarts acquisition (below).
   * - ``nco_offset[31:0]``
     - in
     - The host's frequency word, loaded into ``corr_freq`` at a restart and in the first cycle after reset.
   * - ``fft_done``
     - in
     - The transform of a window is in the store. Taken only while the tracker is idle.
   * - ``bin_rd_en``, ``bin_rd_index[10:0]``
     - out
     - Bin read request, natural bin order. Registered.
   * - ``bin_rd_valid``, ``bin_rd_data[31:0]``
     - in
     - Read data ``{re[31:16], im[15:0]}``, ``BIN_READ_LATENCY`` cycles after the request cycle.
   * - ``post_done``
     - out
     - Pulse, the store is free. Once per ``fft_done``, in the same cycle as ``corr_valid``.
   * - ``bc_valid``, ``bc_index[10:0]``, ``bc_data[31:0]``
     - out
     - One bin of the broadcast, in ascending bin order. ``bc_data`` is the bin as read.
   * - ``bc_prev_data[31:0]``
     - out
     - With ``bc_valid``: the same bin of the previous symbol, turned for a timing slip (below), or 0 when the tracker holds no previous symbol.
   * - ``bc_symbol_end``
     - out
     - Pulse after the last bin, with ``bc_locked``, ``bc_block_sync``, ``bc_block_pos[4:0]``, ``bc_bit``, ``bc_signal[35:0]`` and ``bc_energy[35:0]`` valid in the same cycle.
   * - ``bc_locked``, ``bc_block_sync``
     - out
     - Lock and block sync after this symbol's update. Both hold until the next symbol end and clear at a restart, so they can serve as the ``STATUS`` bits.
   * - ``bc_block_pos[4:0]``
     - out
     - Position of this symbol in its block while ``bc_block_sync`` is 1, else 0.
   * - ``bc_bit``
     - out
     - This symbol's decided control bit, 1 for a phase flip, 0 when there is no previous symbol.
   * - ``bc_signal[35:0]``, ``bc_energy[35:0]``
     - out
     - The symbol sums for the quality unit, S and E below. They hold from ``bc_symbol_end`` until the next ``fft_done``.
   * - ``corr_valid``, ``corr_freq[31:0]``, ``corr_slip[1:0]``
     - out
     - One correction per ``fft_done``: the NCO word to use from then on and the slip (00 none, 01 one sample longer, 11 one sample shorter). ``corr_freq`` is a register that changes only at a restart or in the symbol's own sequence.
   * - ``event_valid``, ``event_code[3:0]``, ``event_data[27:0]``
     - out
     - One event (table below).
   * - ``scch_valid``, ``scch_word[31:0]``
     - out
     - The control word at the end of each block while in block sync, and at the symbol where block sync is found.

``BIN_READ_LATENCY`` is 4 by default, as the FFT's bin read port gives. The
tracker waits for ``bin_rd_valid`` in the expected cycle, so a later answer
only delays it, while an earlier one is lost and fails the assertion
``bin_port_latency``.

Subcarriers
-----------

The broadcast order is the ascending bin order, 26 bins per symbol:

    356, 357, 358, 375, 394, 413, 432, 451, 470, 489, 508, 527, 546,
    1502, 1521, 1540, 1559, 1578, 1597, 1616, 1635, 1654, 1673, 1690, 1691, 1692

Bins 357, 358, 1690 and 1691 are the PIDS subcarriers and all others are
references. Each reference r is sent as ``A j^p(r) (-1)^c(n)``, where c(n) is
the differential state of symbol n. State 0 is the block-aligned start, and a
control bit 1 flips the state, so it flips every reference's phase against the
previous symbol. The quarter turns p(r) spread the references' phases:

.. list-table::
   :header-rows: 1

   * - m
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
   * - bin 356 + 19 m
     - 0
     - 1
     - 3
     - 2
     - 2
     - 3
     - 1
     - 0
     - 0
     - 1
     - 3
   * - bin 2048 - 356 - 19 m
     - 1
     - 3
     - 2
     - 2
     - 3
     - 1
     - 0
     - 0
     - 1
     - 3
     - 2

The model gives the same plan to the bench's signal generator
(``reference_quadrant``, ``reference_value``, ``differential_states``).

Per-symbol sequence
-------------------

For every bin, in broadcast order, the tracker issues one read, waits for the
data and puts the bin on the broadcast. For a reference it then forms five
complex or power terms on the multiplier, one product a cycle, with the second
product of each pair added to or subtracted from the first:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Term
     - Products
     - Used for
   * - z, real and imaginary
     - X conj(Y'): ``Xr Yr + Xi Yi``, ``Xi Yr - Xr Yi``
     - decision, lock, frequency
   * - t, real and imaginary
     - X conj(V): ``Xr Vr + Xi Vi``, ``Xi Vr - Xr Vi``
     - timing
   * - energy
     - ``Xr Xr + Xi Xi``
     - quality unit

X is the current bin, Y' the previous symbol's bin of the same index and V the
previous reference of the same symbol and sideband. The pair t is skipped for
the first reference of each sideband (356 and 1502), so the phase slope comes
from 20 pairs, each 19 bins apart. The terms of z are skipped when there is no
previous symbol.

On a symbol whose window moved by a slip, four more products turn Y before it
is broadcast and used (below). They run while the read is outstanding, so the
schedule is the same for every symbol:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Cycle (``fft_done`` high in cycle 0)
     - Event
   * - 2
     - First ``bin_rd_en`` (bin 356)
   * - 10
     - First ``bc_valid``
   * - 18 per reference bin, 9 per PIDS bin
     - Spacing of the reads and of the broadcasts
   * - 433
     - All 26 bins done, pipeline drains
   * - 447 to 469
     - ``bc_symbol_end``, ``event_valid``, ``scch_valid``
   * - 448 to 470
     - ``post_done`` and ``corr_valid``

The end sequence takes 15 cycles, plus up to 11 for the frequency division when
the symbol is good and up to 11 for the timing division when a window closes,
so 470 cycles after ``fft_done`` is the worst case. In general the count is
``22 (B + 10) + 4 (B + 1) + 38`` with ``B = max(BIN_READ_LATENCY + 2, 8)``.

Fixed point
-----------

Bins are 16-bit two's complement. Every product is exact, and so are the sums:

.. list-table::
   :header-rows: 1
   :widths: 20 14 66

   * - Quantity
     - Format
     - Definition
   * - Z
     - 2 x 38 bits signed
     - Sum of z over the 22 references
   * - M
     - 40 bits signed
     - Sum of ``|Re z| + |Im z|`` over the references
   * - E
     - 36 bits unsigned
     - Sum of ``|X|^2`` over the references (``bc_energy``)
   * - T
     - 2 x 41 bits signed
     - Sum of the aligned t over the symbols of a timing window
   * - q
     - 11 bits, 10 fractional
     - ``min(1024, floor(1024 n / d))`` from the divider

Before a term t is added, it is turned by ``j^k`` with
``k = p(r-1) - p(r) mod 4``, which takes the references' quarter turns out, so
that every term carries only the phase slope.

The divider is a restoring divider with 10 quotient bits. It gives 1024 when
``n >= d``, and for ``d <= 0`` it gives 0 when ``n = 0`` and 1024 otherwise.

Decision and correlation test
-----------------------------

The control bit is 1 when ``Re Z < 0``. The sign-corrected sum is
``Z' = Z`` for bit 0 and ``-Z`` for bit 1, and ``S = |Re Z|`` is its real part,
given to the quality unit as ``bc_signal``.

A symbol is good when there is a previous symbol, ``M != 0`` and
``2 (|Re Z| + |Im Z|) >= M``, which is a correlation magnitude of at least half
the sum of the term magnitudes in the L1 norm. For noise alone the ratio is
about 0.2 and passes on about 3% of symbols. With a per-bin SNR of 0 dB a
symbol passes on about 75%, at 3 dB on 99%.

Lock
----

- Lock is gained after 4 consecutive good symbols.
- While locked, a bad symbol counts up and a good one down, between 0 and 8.
  The count is cleared when lock is gained. Lock is lost when it reaches 8.

We count up and down for the loss, because the rare noise symbol that passes
the test would otherwise restart a count of consecutive bad symbols, and a long
fade could keep lock.

Frequency loop
--------------

On every good symbol the divider gives ``q = |Im Z'| / Re Z'`` and

    ``corr_freq = corr_freq + 64 q``   when ``Im Z' >= 0``, else ``corr_freq - 64 q``

modulo 2^32. Nothing changes on a symbol that is not good, but the correction
is still sent.

The mixer moves a component at ``F x 2^-32`` of the sample rate to 0 Hz. A
residual word error ``w`` turns the references by
``phi = 2 pi 2160 w / 2^32`` between symbols, and ``q`` approximates
``1024 tan(phi)``, so one good symbol corrects ``64 / (2^32 / (2 pi 2160) / 1024) = 0.207``
of the error. A correction reaches the window two symbols later, and with that
delay the loop is stable up to a gain of about 0.45. The step saturates at
65,536 (11.4 Hz) per symbol beyond 45 degrees. The pull-in range is a quarter of
the symbol rate, +-86 Hz, because the bit decision takes phase steps beyond 90
degrees as a flip.

Timing loop
-----------

The aligned terms t of all measured symbols add up in T over a window of 8
measured symbols, so the first window after a restart is symbols 1 to 8. At the
end of a window, and only while locked, the divider gives ``q = |Im T| / Re T``
and the tracker slips when ``q >= 30``:

- ``Im T > 0`` (the window is late) gives 11, one sample shorter.
- ``Im T < 0`` gives 01, one sample longer.

A late window of d samples turns neighbouring references by
``2 pi 19 d / 2048``, so the threshold 30/1024 is d = 0.503 samples. T is
cleared at every window end. The symbol after a slip decision still has the
old window, so its terms are left out, it does not count among the 8, and the
next window starts after it. At most one slip every 9 symbols follows a drift
of 0.111 samples per symbol, or a sample clock 51 ppm off. The estimate is
unambiguous for offsets below 53 samples.

A slip decided from symbol n lengthens or shortens symbol n+2, whose window is
then one sample away from that of symbol n+1. In symbol n+2 the tracker turns
every held bin of symbol n+1 by ``exp(-j 2 pi bin / 2048)`` for a shorter symbol
and ``exp(+j 2 pi bin / 2048)`` for a longer one, before it is used or
broadcast, so that z, the PIDS demapping and the quality estimate see no phase
step. The constants are cos and sin rounded to Q1.15. Each component of the
turned bin is ``(Y R + 2^14) >> 15``, saturated to 16 bits.

Control word and block sync
---------------------------

Each block of 32 symbols carries one 32-bit control word, one bit per symbol,
bit 31 in block position 0. The model's ``control_word(block_index,
service_mode, sideband_extension)`` builds it.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Bits
     - Field
     - Value
   * - 31:21
     - sync
     - 11100010010 (0x712, the Barker code of length 11)
   * - 20:17
     - block count
     - Block number modulo 16
   * - 16:11
     - service mode
     - 0 to 63
   * - 10:9
     - sideband extension
     - 0 to 3
   * - 8
     - reserved
     - Sent as 0, not checked
   * - 7:0
     - check
     - CRC-8 of bits 31:8, polynomial 0x07, register preset to 0xFF, MSB first, no final inversion

A word is valid when its sync field matches and its check is right. The
tracker shifts every decided bit into a 32-bit register, cleared at a restart.
The sync field starts with a 1, so no word can pass before 32 bits have come.
The model checks that no window across two consecutive valid words (all block
counts, modes and extensions) is valid, so a correct word is found only at
its own position.

- Block sync is found at a symbol whose last 32 bits form a valid word, when
  the tracker was locked before this symbol's lock update and is still locked
  after it. That symbol is block position 31. The word goes out on
  ``scch_word`` and event 3 is sent.
- In block sync the position counts on. At position 31 the word goes out. A
  word that fails is a miss, and two misses in a row end block sync with event 4.
- Loss of lock ends block sync in the same symbol, with event 2 only.

Requiring lock before and after keeps a lock event and a block sync event out
of one symbol. From a block-aligned start (symbol 0 the reference, block 0 in
symbols 1 to 32) the tracker locks at symbol 4 and finds block sync at symbol
32, position 31.

Events
------

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Code
     - Event
     - ``event_data``
   * - 1
     - Lock
     - Symbol count since the last restart (0 for the first symbol), saturating at 2^28 - 1
   * - 2
     - Loss of lock
     - The same. At a restart, the number of symbols completed since the last restart
   * - 3
     - Block sync found
     - The same
   * - 4
     - Block sync lost (two bad words in a row)
     - The same

At most one event comes per symbol, in the cycle of ``bc_symbol_end``. A
restart that ends a lock sends event 2 in the next cycle.

Restart and reset
-----------------

``acq_restart`` returns the tracker to idle in the next cycle, whatever it was
doing. The symbol in progress is dropped: it gives no further broadcast, no
``bc_symbol_end``, no ``post_done`` and no correction, and read data still in
flight is ignored. The FFT frees its store at the same restart. The restart
clears lock and its counts, block sync, the control word register, the timing
window, the slip history and the held bins (the next symbol has no previous
one), loads ``corr_freq`` from ``nco_offset`` and sets the symbol count to 0.
If the tracker was locked, event 2 follows.

Core reset does the same. ``corr_freq`` is 0 during reset and takes
``nco_offset`` in the first cycle after it.

Verification
------------

The unit bench (``tests/unit/tracker``) runs the tracker and the quality unit
together against the model, with a stand-in for the FFT's bin port. The
model's generator makes the bins in the frequency domain and closes both loops
through the model, so the bench compares every output stream in order:
broadcasts, symbol ends, corrections, events, control words, quality words and
reports. Six cases cover a block-aligned start with frequency offset and slips
in both directions, a weak signal, restarts and a restart in mid-symbol, a
fade that loses lock, two bad words that lose block sync, the slip threshold
and both blend thresholds met exactly, silent and noise-free symbols, lock
gained on the last symbol of a valid word, and a forced post that meets a
symbol's post. One case answers reads 0 to 2 cycles late at random.
