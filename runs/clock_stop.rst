Clock stop and restart in four states
=====================================

The bench's ``clock_stop`` run stops ``tuner_clk`` and ``audio_clk`` 40 times
each while tuner words, host packets and blend words are in flight. The sign-off
command builds the bench in two states, where an unknown output cannot show, so
we run the same bench, unchanged, in the four-state simulator from unknown
registers and memories. A monitor is bound into the bench
(``tests/clockstop/clockstop_monitor.sv``). It counts every stop at the clock
pins and where it fell, and flags any output that is unknown at any time once
each domain has seen its reset.

- On the RTL, ``tests/clockstop/run.sh`` runs both seeds.
- On a netlist, ``tests/clockstop/run.sh NETLIST`` runs them with the kit's
  cell models and its SRAM models (VERBOSE copies, as in the other
  simulations).
- ``make signoff`` runs both, on the RTL and on ``build/bsm/final.v``.

A seed passes when the simulator exits with 0, the bench's last verdict is
``BENCH PASS`` and the monitor prints ``CLOCKSTOP PASS``. The bench checks the
samples, blend words and configuration against the model. The monitor
requires at least 40 stops per clock within 50,000 core cycles, from the last
edge before the first stop to the first edge after the last, and no unknown on
``host_in_ready``, ``host_out_valid``, ``host_out_data``, ``blend_valid``,
``blend_quality`` or ``scan_out``. It judges each output change 1 ps after it,
so unknowns that settle within the same time step are not counted.

How the stops are drawn
-----------------------

The bench draws every stop from its own xorshift stream, seeded by ``+seed``:

- ``tuner_clk``: after 150 to 900 core cycles, a bit position from 1 to 16 of
  the word in progress. After the rising edge that captures that bit, the bench
  waits 0 to 80 ns, and the clock holds its level at its next half-period
  boundary. The clock is held high if that wait ended in the high half and low
  otherwise. It restarts 40 to 300 core cycles later.
- ``audio_clk``: after 200 to 900 core cycles and then 0 to 88.57 ns, the clock
  holds at its next half-period boundary. It restarts 20 to 300 core cycles
  later, and every eighth stop has 12 forced blend words posted while the clock
  is stopped.

Each restart is requested just after a ``core_clk`` rising edge, and the bench
then waits a further 0 to 11.99 ns, drawn from the same stream, before it
starts the clock again. Restarts and the stops that follow them therefore
fall at any phase of ``core_clk``. Before this draw was added, every restart
came at a fixed phase (6.00 ns for ``tuner_clk``, 8.29 ns for ``audio_clk``),
and since the tuner period is within 0.002 ns of seven core periods the tuner
stops fell in two quarters of the core period only.

Results
-------

We ran the RTL and the bench of commit db4794a, and the routed netlist
``build/bsm/final.v`` of the third whole sign-off run (commit 8d80926, 44,297
placed cells and the ten SRAMs). Both designs gave the same bench figures for
each seed, word for word.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
   * - ``tuner_clk`` stops (held high, mid-word)
     - 40 (17, 40)
     - 40 (14, 36)
   * - ``audio_clk`` stops (held high)
     - 40 (20)
     - 40 (18)
   * - Bits of the word at a tuner stop
     - 1 to 15
     - 1 to 16
   * - Stop length, tuner / audio (core cycles)
     - 48 to 307 / 55 to 303
     - 49 to 297 / 35 to 304
   * - Tuner last edge after ``core_clk`` rises, by quarter of the core period
     - 0.26 to 11.18 ns (10, 11, 9, 10)
     - 0.05 to 11.77 ns (11, 9, 9, 11)
   * - Tuner restart after ``core_clk`` rises
     - 0.21 to 11.75 ns
     - 0.18 to 11.94 ns
   * - Audio last edge after ``core_clk`` rises, by quarter
     - 0.11 to 11.94 ns (11, 14, 9, 6)
     - 0.08 to 11.87 ns (11, 9, 10, 10)
   * - Audio restart after ``core_clk`` rises
     - 0.04 to 12.00 ns
     - 0.02 to 11.95 ns
   * - Core cycles spanned by the stops
     - 29,550
     - 28,810
   * - Core cycles in the run
     - 32,896
     - 32,615
   * - Tuner words sent, accepted, dropped, partial
     - 202, 184, 18, 40
     - 195, 177, 18, 36
   * - Blend words posted, delivered, overwritten
     - 151, 130, 21
     - 155, 135, 20
   * - Unknown output events
     - 0
     - 0
   * - Verdict, RTL and netlist
     - pass, pass
     - pass, pass

The bench takes the CRC-32 over the words sent after the first
``SAMPLES_DROPPED`` of them, so its match shows that every later word was
accepted once and in order. The 18 dropped words are thus the first ones,
which arrived before ``STATUS.ready`` rose. ``CONTROL``, ``NCO_OFFSET`` and
``THRESHOLDS`` read back unchanged during the stops, and all four
configuration registers after them.

The outputs were known from 56.9 ns on the RTL and from 2.0 ns on the
netlist, because the cell models act on a reset that is low from time 0 and
an RTL flop waits for an edge. The check starts at 70.0 ns, the first
``tuner_clk`` edge in reset.

.. code-block:: text

   390948.8 ns  clock_stop: 202 words sent, 184 accepted, 18 dropped, 40 partial, CRC 57172e69
   CLOCKSTOP tuner_clk: last edge 0.26 to 11.18 ns after core_clk (by quarter 10 11 9 10), restart 0.21 to 11.75 ns
   CLOCKSTOP audio_clk: last edge 0.11 to 11.94 ns after core_clk (by quarter 11 14 9 6), restart 0.04 to 12.00 ns
   CLOCKSTOP PASS

Each seed took 1.2 to 1.3 s on the RTL and 6.7 to 7.3 s on the routed
netlist, compiling included, on one thread. The two seeds run side by side.
``make signoff`` runs both designs.

What the gate-level run leaves out
----------------------------------

- Timing. Specify blocks are off, so there are no timing checks (setup, hold,
  recovery, removal) and no cell or wire delays. Flops and latches switch 1 ns
  after their clock and every other cell at once, so the clock tree has no
  skew. Static timing covers these.
- Metastability. A synchronizer flop that samples a changing input takes the
  new value at once, and never resolves late or to the old value. The extra
  cycle of uncertainty at each crossing is therefore not exercised, and the
  crossing structure is left to the crossing check.
- The SRAMs are the kit's behavioural models. Their read data comes 3 ns after
  the falling edge and is unknown from 1 ns after the rising edge. These delays
  are the models' own and are estimates.
- Only the start from unknown is run. Random and all-ones starts run in two
  states in the sign-off command.
- Scan mode is not run, and an unknown that lasts less than 1 ps is not
  counted.

Check of the check
------------------

``make -f tests/clockstop/Makefile selftest`` passes the RTL and then expects
three bad inputs to fail, each with its own message. All three failed as
required, in 8 s together:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Seen by
     - Message
   * - ``blend_quality`` forced unknown for 50 ns during an ``audio_clk`` stop (``fault_unknown.sv``)
     - monitor only, because the bench samples the blend pins at ``audio_clk`` edges
     - ``CLOCKSTOP ERROR  blend_quality is unknown (xxxx), tuner_clk stopped, audio_clk stopped``
   * - One tuner word lost at the deserializer's write strobe (``fault_drop.sv``, RTL only)
     - bench, against the model
     - ``SAMPLES_ACCEPTED 190 + SAMPLES_DROPPED 18 and SAMPLE_CRC 0b1595f8 do not match the 209 words sent``
   * - The ``ring_stop`` run, with 2 tuner stops and no audio stop
     - monitor
     - ``CLOCKSTOP ERROR  tuner_clk stopped 2 times, 40 required``

On the routed netlist, we tied the D pin of the ``blend_valid`` flop to an
unknown in a copy. The monitor flagged ``blend_valid`` at 323.7 ns, 43 ns
before the bench's own check did.
