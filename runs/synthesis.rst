First synthesis and the choice of ACS_UNITS
===========================================

The first synthesis of the whole design ran at ss 1.60 V 100 C with the
planned 16 add-compare-select units, registers kept by name, and every unit
kept as its own module so that each could be counted. The same RTL was then
synthesized flat at 16, 32 and 64 units. The per-unit run was made on commit
88f2174 (the clock gates in) with the project's synthesis script.

Cells per unit
--------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Planned
     - Synthesized (16 units)
   * - ``clock_reset``, ``tuner_rx``, ``sample_fifo``, ``tuner_monitor``, ``front_end``
     - 1,200
     - 1,744
   * - ``mixer``
     - 2,000
     - 2,864
   * - ``input_ring``
     - 600
     - 786
   * - ``fft``
     - 9,000
     - 6,261
   * - ``tracker``
     - 7,500
     - 8,110
   * - ``quality``
     - 2,000
     - 1,743
   * - ``pids``
     - 3,500
     - 3,030
   * - ``viterbi``, ``crc12``
     - 7,000
     - 4,715
   * - ``host_rx``, ``config``, ``host_tx``
     - 4,500
     - 2,962
   * - ``blend_fifo``, ``blend_out``
     - 700
     - 664
   * - top level (scan output gates, clock muxes)
     -
     - 30
   * - Total
     - 38,000
     - 32,919

The FFT and the Viterbi decoder came out smaller than planned, because the
butterfly shares its four multipliers across both outputs and the path metrics
are 9 bits wide. The tracker is slightly larger, mostly from the 22 previous
reference bins it holds.

ACS_UNITS
---------

The three settings were then synthesized flat from one RTL (commit 3e6a492).

.. list-table::
   :header-rows: 1

   * - ACS_UNITS
     - Cells (flat)
     - Registers
     - Distance from 38,000
   * - 16
     - 32,056
     - 7,508
     - 5,944
   * - 32
     - 32,732
     - 7,508
     - 5,268
   * - 64
     - 47,168
     - 11,611
     - 9,168

At 64 units every state has its own add-compare-select unit and the second
decision word of each step goes to a 128-word register buffer, which adds
about 15,000 cells. We chose 32 units, the setting nearest 38,000. It also
decodes a frame in 431 cycles instead of 687 and keeps the survivor RAM's
single write port busy every cycle. The choice is in ``rtl/bsm_top.sv``.

Estimated timing at this stage is by ideal clocks and fan-out wires only, and
was not used to judge the RTL. Placed timing is in the placement record.
