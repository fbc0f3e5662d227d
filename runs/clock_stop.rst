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

Every restart is requested just after a ``core_clk`` rising edge, and the
first edge comes one half period later. The restart edge therefore has a fixed
phase against ``core_clk``, 6.00 ns for ``tuner_clk`` and 8.29 ns for
``audio_clk``. The simulated core period is 11.998 ns, because its half period
is rounded to 1 ps, and the tuner period is within 0.002 ns of seven of them.
Later tuner edges therefore drift by less than 0.3 ns before the next stop. The audio
period is not close to a multiple of the core period, so the audio stops spread
over the whole core period.

Results
-------

We ran the RTL of commit 3e483a1 and the routed netlist ``build/bsm/final.v``
of the same commit (md5 2a145f71b1b7cfce8f7bf90745acb4e9). The netlist has
44,204 cells besides fill, tap and decap, and the ten SRAMs. Both designs gave
the same bench figures for each seed, word for word, and so did the
synthesized netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Seed 1
     - Seed 2
   * - ``tuner_clk`` stops (held high, mid-word)
     - 40 (20, 36)
     - 40 (18, 38)
   * - ``audio_clk`` stops (held high)
     - 40 (22)
     - 40 (24)
   * - Bits of the word at a tuner stop
     - 1 to 16
     - 1 to 16
   * - Stop length, tuner / audio (core cycles)
     - 52 to 305 / 37 to 303
     - 48 to 299 / 36 to 302
   * - Tuner last edge after ``core_clk`` rises
     - 5.73 to 11.95 ns
     - 5.72 to 11.92 ns
   * - Audio last edge after ``core_clk`` rises
     - 0.01 to 11.42 ns
     - 0.01 to 11.86 ns
   * - Core cycles spanned by the stops
     - 30,402
     - 31,024
   * - Core cycles in the run
     - 33,691
     - 34,777
   * - Tuner words sent, accepted, dropped, partial
     - 209, 191, 18, 36
     - 218, 200, 18, 38
   * - Blend words posted, delivered, overwritten
     - 153, 136, 17
     - 163, 145, 18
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

   397379.8 ns  40 tuner_clk stops (36 in mid-word) and 40 audio_clk stops in 30629 core cycles
   400499.2 ns  clock_stop: 209 words sent, 191 accepted, 18 dropped, 36 partial, CRC 9e4dbf07
   CLOCKSTOP tuner_clk: last edge 5.73 to 11.95 ns after core_clk (by quarter 0 24 0 16), restart 6.00 to 6.00 ns
   CLOCKSTOP audio_clk: last edge 0.01 to 11.42 ns after core_clk (by quarter 15 7 10 8), restart 8.29 to 8.30 ns
   CLOCKSTOP PASS

Each seed took 1.1 to 1.9 s on the RTL and 7.7 to 9.1 s on the routed
netlist, compiling included, on one thread. The two seeds run side by side.

Tuner phase against core_clk
----------------------------

The tuner stops do not cover the core period. Apart from the first stop,
every last edge fell within 0.3 ns before a ``core_clk`` edge, rising or
falling, and every restart edge fell 1 ps before a falling edge. In a
zero-delay simulation this changes only which core edge first sees a tuner
change, so the run still exercises the tuner monitor and the FIFO. It does
not give the tuner stops a random phase against ``core_clk``, however.

We tried a copy of the bench that waits a further 0 to 11.99 ns, drawn from the
same stream, before each restart of either clock. It is not in the
repository.

.. list-table:: Phase of the last edge before each stop, in quarters of the core period
   :header-rows: 1

   * - Bench
     - Seed
     - Tuner quarters
     - Tuner restart
     - Audio quarters
     - Audio restart
     - Verdict, RTL and netlist
   * - As in the repository
     - 1
     - 0 24 0 16
     - 6.00 ns
     - 15 7 10 8
     - 8.29 to 8.30 ns
     - pass, pass
   * - As in the repository
     - 2
     - 0 24 0 16
     - 6.00 ns
     - 10 8 12 10
     - 8.29 to 8.30 ns
     - pass, pass
   * - Restart drawn
     - 1
     - 10 11 9 10
     - 0.21 to 11.75 ns
     - 11 14 9 6
     - 0.04 to 12.00 ns
     - pass, pass
   * - Restart drawn
     - 2
     - 11 9 9 11
     - 0.18 to 11.94 ns
     - 11 9 10 10
     - 0.02 to 11.95 ns
     - pass, pass

Once the bench draws the restart phase, the monitor can also require stops in
every quarter.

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
