Quality unit
============

The quality unit estimates the digital carrier-to-noise density (Cd/No) from
the reference subcarriers, symbol by symbol, and turns it into the blend flag
that tells the audio path whether digital audio can be used. It posts one
16-bit quality word per symbol to the blend FIFO and one 32-bit report to the
host, and the host can force the flag.

The unit is ``bsm_quality``. It has no multiplier of its own: the products of
the reference bins are formed on the tracker's multiplier, and the tracker
gives two sums with every ``bc_symbol_end``. The signal is the sign-corrected
correlation of the references with the previous symbol, and the noise is the
energy of the difference between the two symbols. Both are filtered over
symbols, and the ratio is coded on a log2 scale.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - Core clock and the synchronized core reset (asynchronous assertion).
   * - ``acq_restart``
     - in
     - One-cycle pulse that restarts acquisition.
   * - ``bc_symbol_end``
     - in
     - From the tracker, with the fields below valid in the same cycle.
   * - ``bc_locked``, ``bc_block_sync``, ``bc_block_pos[4:0]``, ``bc_bit``
     - in
     - The symbol's lock, block sync, block position and control bit.
   * - ``bc_signal[35:0]``
     - in
     - S, the real part of the sign-corrected correlation, ``|Re sum X conj(Y')|`` over the 22 references. Held until the tracker's next symbol.
   * - ``bc_energy[35:0]``
     - in
     - E, ``sum |X|^2`` over the references. Held like ``bc_signal``.
   * - ``threshold_high[15:0]``, ``threshold_low[15:0]``
     - in
     - Blend thresholds in Cd/No code units (``THRESHOLDS``).
   * - ``force_enable``, ``force_value``
     - in
     - Levels from ``BLEND_FORCE``: while ``force_enable`` is 1, the blend flag of every posted word is ``force_value``.
   * - ``force_post``
     - in
     - Pulse for a write of ``BLEND_FORCE`` with ``force`` set: post a word at once.
   * - ``qual_post``, ``qual_word[15:0]``
     - out
     - One word to the blend FIFO. ``qual_word`` is valid while ``qual_post`` is high.
   * - ``report_valid``, ``report_word[31:0]``
     - out
     - One report per symbol to the host. ``report_word`` is valid while ``report_valid`` is high.

Estimate
--------

With X the reference bins of symbol n and Y' those of symbol n-1 (turned by
the tracker after a timing slip), the unit forms per symbol

- signal ``S = bc_signal``,
- noise ``N = max(0, E(n) + E(n-1) - 2 S)``.

Since the sign s of the control bit makes ``S = s Re sum X conj(Y')``, N equals
``sum |s X - Y'|^2``, the energy of the symbol-to-symbol difference. For
references of amplitude A and complex noise of power sigma^2 per bin,
S is about ``22 A^2`` and N about ``44 sigma^2``, so ``2 S / N`` estimates
the per-bin SNR ``A^2 / sigma^2``. A residual frequency error turns the
references between symbols and counts as noise, so the estimate also reflects
how well the receiver tracks.

The first symbol after a restart has no previous one and gives no estimate.
E(n-1) is the energy that the tracker gave with the previous symbol, before
any slip turn, which changes it only by rounding.

Filter
------

Both quantities pass a first-order filter with a time constant of 16 symbols
(46 ms):

    ``F = F - floor(F / 16) + x``

F starts at 0 and holds 16 times the average, which leaves the ratio of the two
filters as it is. The signal filter is 40 bits wide and the noise filter 41.
Symbols without an estimate leave both unchanged.

Cd/No code
----------

A value v > 0 is coded as ``L(v) = 8 e + m``, where e is the position of its
leading one and m the three bits below it. The Cd/No code of a pair is

    ``code = min(255, max(0, L(S) - L(N) + 76))``

with ``code = 0`` when S is 0 and ``code = 255`` when N is 0 and S is not.
One code step is 1/8 octave, 0.376 dB. The offset 76 is 8 for the factor 2 of
the SNR plus 68 for the bin width of 363.37 Hz (25.60 dB-Hz), so that

    Cd/No in dB-Hz = 0.3763 x code

for one reference subcarrier. The linear mantissa makes each L up to 0.086
octave low, so a code is within 0.7 of the exact value (0.26 dB). The filtered
code comes from the two filters and is 0 until the first estimate. The report
also carries the code of the symbol's own S and N.

Blend flag
----------

The flag is set and cleared with hysteresis on the filtered code, compared
with the thresholds as 16-bit numbers:

- While the flag is 0, it is set when ``code >= threshold_high``.
- While it is 1, it is cleared when ``code < threshold_low``.
- It is 0 whenever the symbol is not locked or there is no estimate yet.

With ``THRESHOLDS`` at its reset value (``high`` 256) the flag stays 0 for
every code, until the host writes the thresholds.

Quality word
------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 15
     - audio
     - Digital audio available: ``force_value`` while ``force_enable`` is 1, else the blend flag
   * - 14
     - forced
     - ``force_enable``
   * - 13
     - locked
     - The tracker's lock at the last symbol
   * - 12
     - block sync
     - The tracker's block sync at the last symbol
   * - 11
     - valid
     - At least one estimate since the last restart
   * - 10:8
     - reserved
     - 0
   * - 7:0
     - Cd/No
     - The filtered code

Report word
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Bits
     - Field
     - Meaning
   * - 31:24
     - symbol Cd/No
     - The code of this symbol's S and N alone, 0 without an estimate
   * - 23
     - bit
     - The symbol's control bit
   * - 22
     - block sync
     - The symbol's block sync
   * - 21:17
     - position
     - The symbol's block position (0 outside block sync)
   * - 16
     - measured
     - This symbol gave an estimate
   * - 15:0
     - quality word
     - The word posted for this symbol

Posting
-------

Every ``bc_symbol_end`` gives one quality word and one report, in the same
cycle. A ``force_post`` gives one quality word in the next cycle and no report.
A word is built from the state of the last symbol and the force levels when it
leaves, so a forced word and a measured word in the same state are equal. When
a forced word and a symbol's word meet, the forced word goes first and the
symbol's word and report follow one cycle later.

The sequence after ``bc_symbol_end`` takes 1 cycle for the noise, one to 13
cycles for each of the four codes, 1 for the filters and 1 to update the state.
The word and report come at most 57 cycles after ``bc_symbol_end``, that is at
most 526 cycles after the tracker's ``fft_done``.

Restart and reset
-----------------

``acq_restart`` stops the sequence and clears the filters, the previous energy
(the next symbol gives no estimate), the blend flag and the word state (locked,
block sync, valid and code). A symbol's word that has not left is dropped. A
``force_post`` in the cycle of the restart still posts a word, with the state
as the restart leaves it. Core reset does the same, and ``qual_post`` and
``report_valid`` are low during reset.
