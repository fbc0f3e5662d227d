Coverage and mutants of the top-level bench
===========================================

The first sign-off run of coverage and mutants on the ten runs of the bench,
on commit ``3ac909f``, passed coverage and failed the mutant bar over all
modules:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 87 s
   FAIL  mutants      1 of 2 items passed, 393 s
         fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 1 set aside)

Six mutants over all modules and one in control logic survived. Each pointed
at something the bench never did:

- Every ``CONTROL`` write restarting acquisition survived, because the only
  ``CONTROL`` writes during a lock changed ``source`` or set ``restart``.
- A sample FIFO read flag set during the FIFO's clear only blocks injection
  while the tuner clock is stopped, and no run injected during a stop.
- A metric bit stuck in one add-compare-select unit survived the workload's
  single PIDS frame, which was decoded at 20 dB with no error to correct.
- The tuner monitor's reset synchronizer stuck released only shows when a
  core reset comes during a tuner clock stop.
- The scan clock input of the tuner clock mux and a ``scan_out`` gate inverted
  in functional mode: no run used scan mode, and ``scan_in`` was held at 0.
- The PIDS source dropping its held frame when it is not chosen at once: the
  output was free whenever a frame arrived.

Fix
---

We added checks to the runs, one run and a second block to the workload. The
RTL was not changed.

- ``workload`` grew from 34 to 65 symbols. Block 1 carries a control word that
  fails its check, a frame with a wrong CRC on PIDS subcarriers at 0.07 of the
  reference amplitude (21 of 200 coded bits demap wrong), and a symbol with
  ten upper references inverted. A ``CONTROL`` write of its own value goes
  between two ``INJECT`` packets, and the output is held across the results
  of symbol 32 so that the frame waits behind two packets.
- ``retune`` runs station A with both result kinds disabled, then enables
  events without changing ``source``, and injects station B while the tuner
  clock is still stopped.
- ``reset_core`` adds two core resets during a tuner clock stop, at both
  parities of the tuner edge count.
- ``reset_audio`` asserts ``audio_rst_n`` again while the blend FIFO reopens.
- The new run ``scan_mode`` moves host, tuner and blend traffic on
  ``scan_clk`` with the reset synchronizers bypassed, and every run drives
  random ``scan_in``.
- After every core reset release, ``host_in_ready`` must stay low for the two
  synchronizer edges, or rise by the second edge in scan mode.

Two exclusions take out code that no input reaches: the ``default`` item of
the Viterbi decoder's five-state mode case, and the tracker's wait for late
bin data, which the FFT's fixed read latency never causes.

Results
-------

The figures after the fix are for the RTL of commit ``2796580``, whose only
RTL change since ``3ac909f`` is a larger cell in the test clock muxes.

.. list-table::
   :header-rows: 1

   * - Measure
     - Before
     - After
   * - Runs
     - 10
     - 11
   * - Lines
     - 98.1% (1,832 of 1,868)
     - 98.4% (1,835 of 1,864)
   * - Branches
     - 97.0% (901 of 929)
     - 98.2% (909 of 926)
   * - Mutants, all modules
     - 24 of 30
     - 30 of 30
   * - Mutants, control logic
     - 19 of 20
     - 20 of 20
   * - Mutants check, -j 8
     - 394 s
     - 337 s to 372 s
   * - Mutants check, -j 4
     -
     - 519 s
   * - All runs, ``tests/bench/run.sh``
     - 20.9 s
     - 27 s to 29 s
   * - ``workload``
     - 603,793 cycles, 8.9 s
     - 1,140,163 cycles, 14.7 s to 18.2 s

The sign-off's own bench check took 25.9 s for the eleven runs. One mutant
was set aside by rule in two of the three runs after the fix and left
undecided in the other, which scored 29 of 30. It changes only the address
and data pins of store banks that are idle in a butterfly cycle:

.. code-block:: text

   7,all,survived,,"rtl/bsm_fft.sv:378: 'write_bank_high == 2'(bank)' stuck at 1 in
   'pipe_valid[DEPTH] && write_bank_high == 2'(bank)', in the logic of u_fft.write_addr"

Every run of the list passes in Verilator and in the four-state simulator, on
the RTL and on the synthesized netlist. The times are from a shared machine
with a load of 6 to 8.

What failed or was not checked
------------------------------

- A new run, ``restart_order``, fails. After a restart command that follows an
  ``INJECT`` packet, 2,159 injected samples already end a symbol: the last
  sample before the command waits in the front end and becomes index 0 of the
  new acquisition, against the interface's rule that packets take effect in
  stream order. It is kept out of the run list until the RTL is fixed.
- Block sync lost (event 4) needs 97 symbols and stays with the tracker's unit
  bench. With it the workload would take about 27 s alone.
- The four-state simulator was not run on the routed netlist, which did not
  exist yet.
