ECO 2: lock_lost in metal
=========================

ECO 2 adds ``STATUS`` bit 5 ``lock_lost`` and ``CONTROL`` bit 9
``clear_lock_lost``, and raises the revision from 0x01 to 0x02, on release
1.4's final database and in the metal layers alone. The function and its
reasons are in the specification's section on registers of the patched copy
(``eco/function.patch``). The layout script is ``flow/eco2.tcl``, and
``flow/eco_route.py`` with ``flow/eco_route.tcl`` routes the changed nets
while every other wire is held.

Mapping
-------

The patched RTL's next state is

.. code-block:: text

   lock_lost <= ~acq_restart & (lock_loss | (lock_lost & ~clear_lock_lost))
   lock_loss  = locked_before & ~locked
   clear_lock_lost = write_control & reg_wr_data[9]

and it was mapped onto spares of the two islands nearest its two ends. The
net that holds ``~write_control`` is the one input that the next-state
logic of ``u_config.source`` and ``u_config.acq_restart`` share (``net10267``
after repair). Equivalence of the ECO layout with the patched RTL proves the
mapping.

.. list-table::
   :header-rows: 1
   :widths: 22 14 22 42

   * - Spare
     - Island, centre (um)
     - Function
     - Connections
   * - ``spare_15_mux2_0``
     - 15, (1451, 736)
     - ``lock_loss``
     - A0 ``u_tracker.locked_before``, S ``u_tracker.locked``, A1 stays on the island's tie
   * - ``spare_15_buf_0``
     - 15
     - repeater at the tracker end
     - drives the set net 640 um to island 6: 0.165 pF, 0.366 ns edge at ss
   * - ``spare_6_and2_1``
     - 6, (943, 609)
     - ``lock_lost & ~write_control``
     - A ``lock_lost``, B ``net10267``
   * - ``spare_6_mux2_1``
     - 6
     - hold term
     - A0 ``lock_lost``, A1 the and2, S ``u_host_rx.reg_wr_data[9]``
   * - ``spare_6_nor2_1``
     - 6
     - ``~(lock_loss | hold)``
     - A the repeated set net, B the hold term
   * - ``spare_6_nor2_0``
     - 6
     - next state
     - A ``u_config.acq_restart``, B the nor2 above
   * - ``spare_6_sdfrtp_2``
     - 6
     - the ``lock_lost`` flop
     - CLK ``clock_core_leaf_42_clock`` (the leaf of ``reg_rd_data[5]``, rising edge), RESET_B the register file's core reset (``net13712``), SCE ``scan_en`` (``net8713``), SCD ``reg_rd_data[5]``, Q to ``taken_image[39]``'s SCD, to ``STATUS`` bit 5's read mux and to the hold term

- ``STATUS`` bit 5's read mux input moved from the LO net of
  ``u_config.g_status_reserved[0].u_tie.u_cell`` to ``lock_lost``.
- Revision bit 0 moved from the HI to the LO output of its tie cell, and bit 1
  from LO to HI.
- The flop joins the chain between ``u_config.reg_rd_data[5]`` and
  ``u_config.taken_image[39]``, which grows by one.
- Seven spares were used, and 1,026 are left (check of the final DEF in ECO
  mode).

Nets and layers
---------------

20 nets changed and 3 went, 23 in all by the frozen check's count (goal at
most 30):

- new: ``eco2_lock_loss``, ``eco2_lock_loss_buffered``, ``eco2_lock_lost``,
  ``eco2_lock_lost_kept``, ``eco2_lock_lost_held``,
  ``eco2_lock_lost_staying_n``, ``eco2_lock_lost_next``;
- with a pin more or less: ``u_tracker.locked``, ``u_tracker.locked_before``,
  ``u_config.acq_restart``, ``net10267``, ``u_host_rx.reg_wr_data[9]``,
  ``net13712`` (reset), ``net8713`` (``scan_en``), ``clock_core_leaf_42_clock``,
  ``u_config.reg_rd_data[5]`` (chain), the two islands' tie nets
  (``spare_6_tie_low``, ``spare_15_tie_low``), and the revision bits' new
  sources ``_01155_`` (bit 0, LO) and ``_01180_`` (bit 1, HI);
- gone with their last load: ``_01226_`` (``STATUS`` bit 5's tie), ``_01154_``
  and ``_01181_`` (the revision bits' old sources).

In the routing session every other net of the design, 46,627 of them, was
special wiring, so the router could not rip it up. It routed the 20 nets on
met1 to met4 in 6 s with no violation and no antenna violation. An XOR of the
two GDS files by layer over the whole die (``flow/gds_xor.py``, about 25 minutes):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Layers
     - Polygons that differ
   * - nwell, diff, poly, licon, li1
     - none
   * - mcon, met1, via
     - 66, 164, 153
   * - met2, via2, met3, via3, met4
     - 122, 93, 75, 57, 25
   * - via4, met5
     - none

The mask set of the revision is therefore mcon, met1, via, met2, via2, met3,
via3 and met4. li1 is unchanged, because every new mcon lands on a cell's li1
pin inside its shape.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Release 1.4
     - ECO 2
   * - Cells added, removed, resized, moved (frozen check)
     -
     - 0, 0, 0, 0
   * - Nets rerouted (frozen check)
     -
     - 23
   * - Setup WNS at ss, hold WNS at ff
     - +0.392, +0.144 ns
     - +0.392, +0.144 ns
   * - ``lock_lost`` flop D at ss (setup), at ff (hold)
     -
     - +5.80 ns, +0.335 ns
   * - ``core_clk`` insertion and skew at ss
     - 2.901, 0.496 ns
     - 2.901, 0.496 ns (7,201 sinks, the new one rising at 2.633 ns)
   * - Recovery and removal at the new flop's RESET_B
     -
     - +8.555 and +2.020 ns at ss, +10.569 and +0.677 ns at ff
   * - Slowest clock pin at tt
     - 142.4 ps
     - 142.4 ps

The ECO layout's own slacks come from a sign-off run of ``bsm_eco2`` with
``--only parasitics,slack,electrical,clocks`` and from our own clock and reset
reports on its extracted parasitics. The release 1.5 run signs off both.
