ECO 4: tuner_rst_n clears the open-word flag
============================================

ECO 4 makes ``tuner_rst_n`` clear ``u_tuner_rx.word_open`` through a two-flop
release of its own in the tuner domain, and raises the revision from 0x03 to
0x04, on release 1.6's final database and in the metal layers alone. The
function is in the patched clocking section, Tuner clock monitor and Reset
structure (``eco/eco4_function.patch``), and the layout script is
``flow/eco4.tcl``.

Cause
-----

ECO 3's ``word_open`` keeps its value once the deserializer's reset has
cleared ``word_active``, and only the clear of the FIFO's write end reset it.
The deserializer's reset also comes from ``tuner_rst_n``. A pulse that
``u_sync_tuner_reset`` misses resets the deserializer but starts no drain and
no clear, so ``word_open`` still showed the dropped word, and a hold that
rose before the deserializer ran again counted it. The new clocking unit run
``tuner_pulse`` shows it on release 1.6's RTL in every short pulse of every
case::

   short tuner_rst_n pulse of 5.0 ns in case A after bit 13: PARTIAL_WORDS
   rose by 1, expected 0; partial_word pulsed 1 times, expected 0;

A long pulse that fell in the last cycles before the hold had not yet made
the core end busy, and was counted the same way (``tuner_reset``, falls from
2.75 cycles before the hold to 1.75 after it).

Mend
----

.. code-block:: text

   u_reset_tuner_open: first_n, second_n cleared by tuner_rst_n, released by tuner_clk
   tuner_open_reset_n = tuner_fifo_reset_n & (scan_mode ? tuner_rst_n : second_n)
   word_open cleared by tuner_open_reset_n

The core reset already clears ``word_open`` through the write end's clear,
and every other reset of the deserializer is the hold's or comes from a busy
core end, whose clear also resets it. A ``tuner_rst_n`` that falls less than
two core cycles after the hold now clears the flag before the monitor takes
it, so the hold's word is then not counted. The patched clocking section
gives that bound.

Mapping
-------

The ``tuner_rst_n`` input buffer stands at the west edge beside island 40, and
the synchronizer takes that island's cells, so the pin's net grows by a few
microns.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Spare
     - Use
   * - ``spare_40_sdfrtp_0``, ``spare_40_sdfrtp_1``
     - ``first_n`` and ``second_n``, cleared by ``net43`` (the pin's input buffer), shifting with the nearest copy of ``scan_en`` (35 um), in the scan chain after ``word_open`` and before ``u_tuner_rx.shift_i[13]``
   * - ``spare_40_tie_0``
     - its HI output ties ``first_n``'s D
   * - ``spare_40_mux2_0``
     - the scan bypass, with ``scan_mode`` from the nearest copy of the pin's tree (368 um)
   * - ``spare_40_and2_0``, ``spare_40_buf_1``
     - ``tuner_fifo_reset_n`` and the release, and the buffer that drives the 230 um to ``word_open``'s RESET_B
   * - ``spare_40_buf_0``
     - the flops' clock, from the net that feeds ``word_open``'s leaf buffer
   * - ``spare_4_buf_1``
     - the chain from ``word_open``, whose single-strength output already drives the monitor 400 um away, out to the first flop

Revision bits 0 and 1 moved from the HI to the LO output of their tie cells
and bit 2 from LO to HI. ``constraints/bsm_eco4.sdc`` gives the two flops the
bounds that the functional constraints give every reset synchronizer by name
(6 ns on the clears, 1.8 ns from the first to the second), and
``signoff/bsm_eco4.toml`` reads it after the block's constraints.

Clock
-----

The flops stand 300 um from every ``tuner_clk`` leaf. Five layouts were made,
routed and judged with our clock report on extracted parasitics:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock of the two flops
     - Pin slew at tt
     - ``tuner_clk`` skew at ss
     - Kept
   * - ``word_open``'s leaf, 300 um longer
     - 198 ps on all 18 pins of the leaf
     - 0.177 ns
     - no, over 150 ps
   * - spare buffer beside the leaf buffer, on its input
     - 183 ps
     - 0.132 ns
     - no, over 150 ps
   * - two spare buffers, beside the leaf buffer and beside the flops
     - 142.4 ps (elsewhere)
     - 0.384 ns, the flops late
     - no
   * - two spare buffers of island 40 on the root's net
     - 142.4 ps (elsewhere)
     - 0.465 ns, the flops early
     - no
   * - one spare buffer of island 40 on the leaf buffer's input net
     - 142.4 ps (elsewhere)
     - 0.112 ns
     - yes

Nets and layers
---------------

21 nets changed and three went (the revision bits' old sources). In the
routing session every other net was special wiring, and the router routed
the 21 on met1 to met4 with no violation and no antenna violation. An XOR of
release 1.6's and ECO 4's GDS by layer over the whole die
(``flow/gds_xor.py``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Polygons that differ
   * - nwell, diff, poly, licon, li1
     - none
   * - mcon, met1, via
     - 60, 99, 92
   * - met2, via2, met3, via3, met4
     - 75, 63, 52, 49, 23
   * - via4, met5
     - none

The mask set of the revision is therefore mcon, met1, via, met2, via2, met3,
via3 and met4, as for ECO 2 and ECO 3.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.6
     - ECO 4
   * - Cells added, removed, resized, moved (frozen check)
     -
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check, goal at most 25)
     -
     - 24
   * - Setup WNS at ss, hold WNS at ff
     - +0.392, +0.144 ns
     - +0.392, +0.144 ns
   * - ``core_clk`` insertion and skew at ss
     - 2.901, 0.496 ns
     - 2.901, 0.496 ns
   * - ``tuner_clk`` insertion and skew at ss
     - 1.648, 0.047 ns
     - 1.672, 0.112 ns (the new pair 0.112 ns early)
   * - The pair's first to second flop at ss (bound 1.8 ns)
     -
     - 0.724 ns, 17 um apart
   * - Recovery and removal at ``word_open``'s RESET_B
     -
     - +79.093 and +1.006 ns at ss, +80.688 and +0.286 ns at ff
   * - Slowest clock pin at tt
     - 142.4 ps
     - 142.4 ps
   * - Power on the workload at tt
     - 95.649 mW
     - 95.652 mW
   * - Static IR drop, VPWR and VGND
     - 10.4, 9.8 mV
     - 10.4, 9.8 mV
   * - Default mutant draw
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - Spares used by ECO 2 to ECO 4, left
     - 18, 1,015
     - 26 (one a tie cell), 1,007

The figures come from the record run of ``bsm_eco4`` on the build of commit
bbd88bb (``runs/signoff.csv``, SIGNOFF PASS, 30 passed) and from our own
clock and reset reports on its extracted parasitics. The two mutant survivors
are release 1.6's: the FFT write address mutant, proved to change no output
by ``make mutant-proofs``, and the judgement a cycle later, which only the
clocking unit bench's four-cycle check sees. The hand-off views' port timing
is compared with release 1.6's in the integration notes.

Three layouts failed before the record run:

- The first whole sign-off run failed the exception check, which wants a
  reason right above each bound. The 1.8 ns bound of the spare pair had its
  reason only above the pair's clears.
- Our spare check failed on the island's tie cell, whose HI output the first
  flop uses. The layout script now lists it as a used spare, and the layout
  stayed byte for byte the same.
- The first record run failed the electrical check at ss on three long links
  that single-strength cells drove: ``word_open``'s output with the chain to
  the first flop (1.221 ns against 0.75 ns), ``word_open``'s scan enable with
  the two flops on it (0.846 ns) and the gate's output to ``word_open``'s
  reset (0.821 ns). Three spare buffers and the nearest copy of ``scan_en``
  took them to 0.263, 0.353 and 0.226 ns by our own check on extracted
  parasitics, which gives the sign-off's figures on the failed layout within
  4 ps.
