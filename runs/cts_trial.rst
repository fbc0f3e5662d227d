Core clock tree, designed trunks
================================

The trial tree missed the plan's 2.8 ns at ss and the specification's 3.0 ns.
We traced its latest sink, a store bank's ``clk1``, stage by stage on the
placed tree:

.. code-block:: text

   clock_core_hub/X           clkbuf_16   out rise  0.899
   clock_core_root_4/X        clkbuf_16   out rise  1.502
   clock_core_branch_16/A     rise 1.609  slew 0.595  fanout  5  hpwl 1802.0
   clock_core_leaf_10/A       rise 2.371  slew 0.400  fanout  6  hpwl 1074.9
   u_fft.u_store_bank0.u_macro/clk1   rise 3.243  slew 0.814  fanout 33  hpwl 1344.2

Three things made it slow. The roots stood at the mux and each drove four
branches in different directions, about 2 mm of wire apiece, so every root
carried 0.37 pF. The sinks were split by count alone, so a leaf of 32 sinks
could span 1,300 um and mix a macro's far clock pin with flops, which left
0.8 ns edges at the macros. The hub after the mux and the gates behind it
added a level, and 380 delay cells then put the same level on the free
branches. The same tree also left the clock pins at up to 0.60 ns of slew at
tt, against sign-off's 150 ps.

Cause and fix
-------------

We rebuilt the core tree by script as four levels below the mux, with every
cell above the leaves beside the mux:

- The mux (now ``mux2_8``, 0.07 ns faster than ``mux2_4`` at this load)
  drives a root buffer and the five clock gates, which the floorplan fixes
  beside it. Each gate heads its own branch in the place of the root.
- Hubs drive at most five trunks. A trunk is a ``clkinv_16`` that drives its
  own wire on met3 and met4 to at most twelve leaves, 0.6 pF at most.
- Leaves are ``clkinv_8`` or ``clkinv_16`` at the centre of at most 48 sinks
  within 200 um, sized by load, and made larger where the sinks still see
  more than 0.18 ns of slew at ss.
- Early trunks and leaves get delay cells in front of them, and no cell is
  made smaller.

The stock builder was tried first, on the mux net and the five gate nets. It
went eight to nine levels deep, fourteen behind one gate, and its latest sink
came at 5.4 ns, so it was not used for the core.

Results
-------

Both trees on the same netlist and placement, ss, 5% derate, estimated wires,
from ``build/bsm/cts_trial_clocks_ss.txt``:

.. code-block:: text

   clock      sinks    count      min     mean      max     skew     slew
   core_clk   all       7182    2.109    2.322    2.449    0.340    0.194
   tuner_clk  all        310    2.329    2.335    2.346    0.017    0.157
   audio_clk  all         36    1.801    1.807    1.812    0.011    0.071

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``core_clk`` min, mean, max (ns)
     - 2.92, 3.16, 3.30
     - 2.11, 2.32, 2.45
   * - Skew (ns)
     - 0.38
     - 0.34
   * - Slowest clock pin, ss and tt (ns)
     - 0.86, 0.60
     - 0.19, 0.14
   * - Setup, ``core_clk`` at ss (ns)
     - -0.150
     - 0.006
   * - Hold, ``core_clk`` at ff (ns)
     - -0.017
     - 0.045
   * - Router's estimate, max and skew (ns)
     - 4.03, 0.88
     - 2.70, 0.58

At tt the core tree spans 1.20 to 1.44 ns, at ff 0.83 to 1.03 ns. The
synchronizers' first-to-second delays are 0.69 to 0.74 ns against 1.8 ns, and
the Gray pointers' bits arrive within 0.57 ns of each other against 6 ns.

Open and unchecked
------------------

- An earlier version of this tree (trunks up to 0.5 pF) went through routing
  with the clock nets free to use met1 and met2. One trunk ran 1,026 um on
  met2, and after extraction the core tree spanned 2.11 to 3.04 ns with
  0.93 ns of skew. The routing stage must set ``-clock met3-met4``, which
  ``flow/setup.tcl`` does not do yet.
- The router's estimate puts the skew at 0.58 ns, close to the 0.6 ns limit.
  The designed tree has not been routed and extracted yet, and it may need a
  second round of delay cells after routing.
- With global-route cuts of 0.45, 0.35, 0.2 and 0.1 on met1 to met4, the
  tree added about a quarter to the overflow that the placement alone shows
  (16,106 tracks against 12,765), mostly in the central gap of the store row
  and the band above it. Without cuts neither overflows.
- The survivor RAM's ``clk1`` (2.54 mm) and the outer store banks' ``clk1``
  (2.32 mm) lie beyond the 2.2 mm reach of the specification.
- The 140 cells of the root, hubs and trunks beside the clock pin were not
  checked for IR drop.
