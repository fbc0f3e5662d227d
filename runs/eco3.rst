ECO 3: partial tuner words in metal
===================================

ECO 3 changes how ``PARTIAL_WORDS`` is counted at a tuner clock stop, and
raises the revision from 0x02 to 0x03, on release 1.5's final database and in
the metal layers alone. The function and its reasons are in the patched
clocking section, Tuner clock monitor (``eco/eco3_function.patch``). The
layout script is ``flow/eco3.tcl``, with the procedures it shares with ECO 2
in ``flow/eco_common.tcl``.

Cause
-----

Up to release 1.5 the monitor loaded ``partial_word`` from the synchronized
``word_active`` in the cycle in which it raised the hold. The hold rises 19 to
21 core cycles after the last tuner edge that the core has seen. A tuner edge
in the last two of those cycles is still in the synchronizers, so when it
captured a word's 16th bit the word was already in the FIFO while the flag
still showed it in progress. The word was delivered and also counted. The gap
sweep of the clocking unit bench (``eco/eco3_sweep.patch``) shows it on
release 1.5's RTL from a gap of 17.25 to 19.75 core cycles before the 16th
bit, on every one of seeds 100 to 139 from 18.00 to 19.00::

   ERROR: gap of 18.00 core cycles after bit 15: partial_word pulsed 1 times,
          expected 0; PARTIAL_WORDS rose by 1, expected 0;

Loading the flag two cycles later, from the synchronizer as it stood when the
hold rose, removed the double count in simulation but left a window of a few
nanoseconds between that edge and the moment the hold's reset reaches the
deserializer.

Mend
----

The patched RTL keeps a copy of the flag that the deserializer's reset does
not clear, and judges it once it can no longer change:

.. code-block:: text

   word_open <= word_active_next   while rst_n || word_active   (tuner clock)
   word_open  = 0                  at the clear of the FIFO's write end
   raised    <= {raised[2:0], missing && !hold && !sample_busy} (core clock)
   partial_word <= raised[3] && word_open_core

``word_open_core`` is ``word_open`` through ``u_sync_word_active``. The
judgement reads what the synchronizer's first flop took two cycles after the
hold rose, long after the hold's reset has reached the deserializer, and
before the write end is cleared in the fourth cycle at the earliest. A hold
that rises while the core end is busy finds the deserializer already in reset
and counts nothing.

Mapping
-------

The stage flops take the clock, reset and scan enable of the nearest register
whose clock and reset come from the same roots as ``partial_word``'s through
buffers alone, so each sits on a free ``core_clk`` leaf and the core reset, and
leaves driven by single-strength cells, such as the hold buffer on
``partial_word``'s own reset, are passed over. A first layout that hung all
four stages on ``partial_word``'s leaf, reset and scan enable broke the clock
pin slew at tt (181.6 ps at ``spare_5_sdfrtp_0/CLK``) and the reset and scan
enable slews (2.53 ns at ss); a second broke the slew of two long stage links
(1.28 ns), which the repeaters now drive.

.. list-table::
   :header-rows: 1
   :widths: 24 14 20 42

   * - Spare
     - Island, centre (um)
     - Function
     - Connections
   * - ``spare_4_sdfrtp_0``
     - 4, (260, 601)
     - ``word_open``
     - CLK the leaf of ``u_tuner_rx.word_active``, RESET_B the write end clear (``u_sample_fifo.write_gray``'s reset), SCD ``word_active``, Q to ``u_tuner_rx.shift_i[13]``'s SCD, to ``u_sync_word_active.first`` and to its own mux
   * - ``spare_4_or2_0``, ``spare_4_mux2_0``
     - 4
     - ``word_open``'s enable and next state
     - or2 of ``word_active`` and the deserializer's reset (``_18921_``); mux2 of ``word_open`` and ``word_active``'s next state (``_27183_``)
   * - ``spare_4_sdfrtp_1``
     - 4
     - ``raised[0]``
     - D from ``partial_word``'s old and2 (``_52737_``), whose flag input now takes ``~sample_busy`` (``_26401_``); clock, reset and scan enable of ``u_tuner_monitor.toggle_last``
   * - ``spare_12_sdfrtp_0``, ``spare_12_sdfrtp_1``
     - 12, (432, 771)
     - ``raised[1]``, ``raised[2]``
     - clock, reset and scan enable of ``u_mixer.mix_data[27]``
   * - ``spare_5_sdfrtp_0``
     - 5, (600, 606)
     - ``raised[3]``
     - clock, reset and scan enable of ``u_mixer.fill_step[8]``
   * - ``spare_4_buf_0``, ``spare_12_buf_0``, ``spare_5_buf_0``
     - 4, 12, 5
     - repeaters
     - ``raised[0]`` to island 12, ``raised[2]`` to island 5, ``raised[3]`` back to the monitor
   * - ``spare_4_and2_0``
     - 4
     - ``partial_word``'s next state
     - ``raised[3]`` and ``u_sync_word_active.second``

- ``u_sync_word_active.first`` reads ``word_open`` in the place of
  ``word_active``.
- Revision bit 0 moved back from the LO to the HI output of its tie cell.
- The stages join the chain between ``u_tuner_monitor.partial_word`` and
  ``u_sample_fifo.read_data[27]``, and ``word_open`` the chain between
  ``u_tuner_rx.word_active`` and ``u_tuner_rx.shift_i[13]``.
- Eleven spares were used, and 1,015 are left (check of the final DEF in
  ECO mode, with ECO 2's seven).

Nets and layers
---------------

34 nets changed and one went (``_01155_``, revision bit 0's old source),
35 rerouted by the frozen check's count (goal at most 40, above ECO 2's
30 because every new flop brings its clock, reset, scan enable and chain
nets). In the routing session every other net was special wiring, 46,624 of
them, and the router routed the 34 on met1 to met4 with no violation and no
antenna violation. An XOR of release 1.5's and ECO 3's GDS by layer over the
whole die (``flow/gds_xor.py``, 10 minutes):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Polygons that differ
   * - nwell, diff, poly, licon, li1
     - none
   * - mcon, met1, via
     - 91, 243, 281
   * - met2, via2, met3, via3, met4
     - 235, 145, 81, 38, 19
   * - via4, met5
     - none

The mask set of the revision is therefore mcon, met1, via, met2, via2, met3,
via3 and met4, as for ECO 2.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.5
     - ECO 3
   * - Cells added, removed, resized, moved (frozen check)
     -
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     -
     - 35
   * - Setup WNS at ss, hold WNS at ff
     - +0.392, +0.144 ns
     - +0.392, +0.144 ns
   * - ``core_clk`` insertion and skew at ss
     - 2.901, 0.496 ns
     - 2.901, 0.496 ns (7,205 sinks, the four stages rising at 2.547 to 2.662 ns)
   * - ``tuner_clk`` insertion and skew at ss
     - 1.646, 0.046 ns
     - 1.648, 0.047 ns (``word_open`` on the deserializer's leaf)
   * - Recovery and removal at the new flops' RESET_B, worst
     -
     - +8.200 and +0.680 ns at ss, +10.434 and +0.201 ns at ff
   * - Slowest clock pin at tt
     - 142.4 ps
     - 142.4 ps
   * - Power on the workload at tt
     - 95.608 mW
     - 95.649 mW
   * - Default mutant draw
     - 30 of 30, 20 of 20
     - 28 of 30, 20 of 20

The figures come from the record run of ``bsm_eco3`` (``runs/signoff.csv``)
and from our own clock and reset reports on its extracted parasitics. The
mutant draw on the patched RTL leaves two survivors. The FFT write address
mutant (``write_bank_high == 2'(bank)`` stuck at 1) is release 1.4's, proved
to change no output by ``make mutant-proofs``. The other inverts ``!hold`` in
the first stage's term, which judges the flag a cycle later. The top-level
bench cannot see that cycle, and the clocking unit bench's four-cycle check
catches it (``tests/eco3/judged_late.patch``).

Release 1.5's figures for the clock and the tuner domain come from its own
checks in the release 1.5 run, and the port timing of the two releases'
hand-off views is compared in the integration notes.
