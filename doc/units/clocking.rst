Clocks, resets and crossings
============================

The block has three functional clock domains and a scan clock. The core runs
on ``core_clk`` and holds nearly all of the logic. The tuner domain
deserializes the tuner's serial I and Q lines, and the audio domain drives the
quality word to the blend. Samples cross from the tuner into the core through
the sample FIFO, and quality words cross from the core into the audio domain
through the blend FIFO. Both are Gray-pointer FIFOs with eight entries.

Seven units make up this part of the design. They sit at the west end of the
channel (tuner side) and the east end (audio side), with ``bsm_clock_reset``
in the south band beside the clock pins.

.. list-table::
   :header-rows: 1
   :widths: 26 16 58

   * - Unit
     - Domain
     - Job
   * - ``bsm_clock_reset``
     - all
     - Test clock muxes, every reset synchronizer, the reset requests and the handshakes that clear the FIFO ends
   * - ``bsm_tuner_rx``
     - tuner
     - Deserializer, word framing, word-in-progress flag
   * - ``bsm_sample_fifo``
     - tuner, core
     - 8 x 32 sample FIFO
   * - ``bsm_tuner_monitor``
     - tuner, core
     - Tuner clock monitor and the hold
   * - ``bsm_front_end``
     - core
     - FIFO reads, source selection, counters and the sample CRC
   * - ``bsm_blend_fifo``
     - core, audio
     - 8 x 16 blend FIFO with its holding register
   * - ``bsm_blend_out``
     - audio
     - Output register for ``blend_quality`` and ``blend_valid``

Clocks and modes
----------------

Each functional clock passes through a test clock mux (``bsm_clock_mux``, a
``sky130_fd_sc_hd__mux2_8``) at the root of its domain. The mux is a library
cell so that synthesis keeps it and the constraints can name its pins. In
scan shift mode ``scan_mode`` selects ``scan_clk`` for all three domains. In
functional mode ``scan_mode`` is 0 and never changes, so the muxes and the
reset bypasses below never glitch.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 48

   * - Clock
     - Period
     - Mux instance
     - Domain root
   * - ``core_clk``
     - 11.997 ns
     - ``u_clock_reset.u_mux_core``
     - ``core_clk_root``
   * - ``tuner_clk``
     - 83.984 ns
     - ``u_clock_reset.u_mux_tuner``
     - ``tuner_clk_root``
   * - ``audio_clk``
     - 88.577 ns
     - ``u_clock_reset.u_mux_audio``
     - ``audio_clk_root``

In ``scan_mode`` every reset synchronizer passes its reset pin straight
through, the monitor's hold no longer reaches the tuner reset, and clock gates
are enabled through their test enable.

Tuner deserializer
------------------

``tuner_i`` and ``tuner_q`` carry one bit each per ``tuner_clk`` rising edge,
MSB first, 16 bits a word. ``tuner_sync`` is high on the first bit of a word.

- A bit with ``tuner_sync`` high starts a word, whatever the deserializer was
  doing. A word in progress is then dropped and not counted.
- Bits without ``tuner_sync`` outside a word are ignored.
- The edge that captures the 16th bit writes the whole sample
  ``{I[15:0], Q[15:0]}`` into the FIFO. A sample whose 16 bits were all
  captured before a clock stop is therefore delivered exactly once.
- ``word_active`` is high from the edge that captures the first bit to the
  edge that captures the 16th. It is the word-in-progress flag.
- While the deserializer is in reset every bit is ignored.

The two 15-bit shift registers shift at every edge and have no reset. Only the
framing (``word_active`` and a 4-bit bit counter) is reset. The written word
therefore never depends on a reset that races the writing edge.

Sample FIFO
-----------

Each pointer is a 4-bit Gray register (three address bits and a wrap bit), so
it changes one bit per write or read. The address is decoded from the Gray
value, and no binary copy is kept that could disagree with it.

- Tuner end. The slot under the write pointer is rewritten at every tuner edge
  unless the FIFO is full, and the pointer advances at the 16th bit. A reset
  that races that edge can only delay the advance, and the slot already holds
  the whole word, so a torn sample is never published. A write to a full FIFO
  is lost. This cannot happen in operation, because the front end reads the
  FIFO within a few cycles of each sample and samples arrive every 112 core
  cycles.
- Core end. The write pointer reaches the core through ``u_sync_write_pointer``
  (two core flops). ``read_en`` in cycle c loads ``read_data`` at the end of c,
  and ``read_valid`` is high in c + 1. ``read_empty`` is also high while the
  core end is held clear.
- The read pointer reaches the tuner end through ``u_sync_read_pointer``.

Front end
---------

The front end reads the sample FIFO whenever it is not empty, no read is in
flight and, for a sample that will go to the mixer, its output register is
empty. The mixer takes a sample within 8 cycles, so the FIFO never holds more
than one or two samples. A read is routed when it is issued.

- ``source_host`` 0: tuner samples go to the mixer while ``twiddle_ready`` is
  1. While ``twiddle_ready`` is 0 they are read, dropped and counted. Injected
  samples are taken and discarded.
- ``source_host`` 1: tuner samples are read and discarded without being
  counted. Injected samples go to the mixer. ``inject_ready`` is low while
  ``twiddle_ready`` is 0, so an injected sample waits and is never dropped.
- ``inject_ready`` is also low in the cycle a FIFO read lands and while the
  core is in reset.

The output register (``fe_valid``, ``fe_data``) holds a sample until
``fe_ready``. A sample still waiting there when acquisition restarts, or when
its source has just been deselected, belongs to the old acquisition. It is not
offered to the mixer and is dropped, because the mixer would otherwise take it
as the first sample of the new acquisition. A tuner sample dropped so is
counted in ``SAMPLES_DROPPED``. After a tuner clock stop the monitor restarts
acquisition only once the FIFO is empty and the front end holds no sample
(``busy`` low), so every whole sample received before the stop reaches the
mixer and is counted as accepted. Every counter follows its event by one cycle, because the events
are registered ahead of the incrementers. The counters and the CRC cover tuner
samples only, are read by the host through the configuration registers and
are cleared only by core reset.

.. list-table::
   :header-rows: 1
   :widths: 24 10 20 46

   * - Port
     - Bits
     - Register
     - Counts
   * - ``accepted_count``
     - 32
     - ``SAMPLES_ACCEPTED``
     - Tuner samples taken by the mixer
   * - ``partial_count``
     - 16
     - ``PARTIAL_WORDS``
     - Partial words discarded at a tuner clock stop (from the monitor)
   * - ``dropped_count``
     - 16
     - ``SAMPLES_DROPPED``
     - Tuner samples dropped while ``twiddle_ready`` is 0, or left in the output register by a change of source or a restart
   * - ``tuner_crc``
     - 32
     - ``SAMPLE_CRC``
     - CRC-32 over the accepted tuner samples
   * - ``overwrite_count``
     - 16
     - ``BLEND_OVERWRITES``
     - Quality words overwritten in the blend holding register
   * - ``drop_count``
     - 16
     - ``BLEND_DROPPED``
     - Quality words posted while the blend FIFO's core end is closed

All counters wrap. The sample CRC uses the IEEE 802.3 polynomial in its
reflected form (0xEDB88320), starts at 0xFFFFFFFF and has no final inversion.
Each accepted sample is folded in as a 32-bit word, bit 0 (Q[0]) first. This
equals the bitwise complement of the standard CRC-32 of the sample words
stored as four bytes each, least significant byte first. One sample
0x12345678 after reset gives 0x5092782D.

Tuner clock monitor
-------------------

A toggle flop in the tuner domain inverts at every ``tuner_clk`` edge. It is
reset only by the core reset, through its own two-flop release in the tuner
domain (``u_reset_tuner_monitor``), so neither ``tuner_rst_n`` nor the hold
silences it. Two core flops (``u_sync_toggle``) bring it into the core, where
a change is seen every 6 to 8 cycles while the clock runs.

- The monitor arms at the first change after core reset. Until then the toggle
  may still be waiting for its own release, which can take up to 21 core
  cycles, and counting quiet cycles would raise a false hold.
- Once armed, 16 core cycles without a change mean that the clock is missing.
  The monitor raises ``hold`` in the next cycle and, in the same cycle, pulses
  ``partial_word`` if the synchronized word-in-progress flag
  (``u_sync_word_active``) is high. The flag has been static for more than 16
  cycles by then. The hold rises 19 to 21 core cycles after the last tuner
  edge.
- The hold resets the deserializer at once. The sample FIFO core end then
  drains and clears the FIFO (next section), and ``acq_restart`` pulses for one
  cycle once the FIFO shows empty. Every whole sample is read before the
  restart.
- The hold falls in the cycle after the next change is seen.

A gap of up to 15 core cycles (180 ns) between two tuner edges is never taken
for a stop, and the deserializer simply continues its word. The hold is raised as soon as the
clock is found missing, not after the drain, so a clock that returns during a
slow drain cannot complete the partial word with new bits.

Reset structure
---------------

Every reset pin is asserted asynchronously and released through two flops of
its own domain (``bsm_reset_sync``). A reset request never clears a FIFO end
directly. The core end of each FIFO is cleared synchronously after a
handshake, and the far end only while the logic that moves its pointer is
stopped. Neither side then sees a pointer jump that it is not already
ignoring.

.. list-table::
   :header-rows: 1
   :widths: 28 12 34 26

   * - Synchronizer (in ``u_clock_reset``)
     - Clock
     - Asserted by
     - Resets
   * - ``u_reset_core``
     - core
     - ``core_rst_n``
     - The core, ``core_reset_n``
   * - ``u_reset_tuner_rx``
     - tuner
     - ``tuner_rst_n``, ``core_rst_n``, the hold, the sample end busy
     - The deserializer
   * - ``u_reset_tuner_fifo``
     - tuner
     - The sample end cleared flop
     - Write pointer and read-pointer synchronizer
   * - ``u_reset_tuner_monitor``
     - tuner
     - ``core_rst_n``
     - The monitor's toggle flop
   * - ``u_reset_audio``
     - audio
     - ``audio_rst_n``
     - ``bsm_blend_out`` and the audio end's stop flop
   * - ``u_reset_audio_fifo``
     - audio
     - The blend end cleared flop, or both ``core_rst_n`` and ``audio_rst_n``
     - Read pointer and write-pointer synchronizer
   * - ``u_reset_blend_write``
     - core
     - Both ``core_rst_n`` and ``audio_rst_n``
     - Write pointer and holding register of the blend FIFO

In ``scan_mode`` the tuner and audio synchronizers take ``tuner_rst_n`` and
``audio_rst_n`` alone, and the core ones take ``core_rst_n``, so every reset
is controlled from a pin.

Sample FIFO core end
~~~~~~~~~~~~~~~~~~~~

The tuner reset request is ``tuner_rst_n`` low, the core reset or the hold.
It resets the deserializer at once. The core learns of ``tuner_rst_n`` through
``u_sync_tuner_reset`` and uses the hold directly. Its end of the FIFO then
goes through three states.

#. Run. On a request the core end becomes busy.
#. Drain, at least 2 cycles. The first two cycles let a write-pointer change
   that is still in its synchronizer arrive. The front end keeps reading until
   the FIFO shows empty. The write pointer cannot move, because the
   deserializer is in reset.
#. Clear, at least 4 cycles. The read pointer is held at 0, the synchronized
   write pointer is ignored and the FIFO reads empty. The cleared flop clears
   the tuner write pointer and the read-pointer synchronizer asynchronously,
   which works with the tuner clock stopped. The core end returns to run once
   the request has gone.

The deserializer stays in reset while the core end is busy. When the core end
returns to run, the write-pointer clear and the deserializer's reset are
released together through their own two tuner flops. By then the write
pointer has been 0 for four core cycles, so the core's synchronizer shows 0.

Core reset sets the core end to clear directly, with the read pointer and the
write-pointer synchronizer reset. The clear then ends as soon as the request
has gone.

Because of the drain, ``tuner_rst_n`` and the hold lose only the word in
progress. Whole samples already in the FIFO are delivered. A short pulse that
the core's synchronizer misses leaves the FIFO alone and also loses only the
word in progress. A sample whose 16th bit is captured at the very edge at which
``tuner_rst_n`` asserts may or may not be delivered, but is never torn or
repeated.

Blend FIFO core end
~~~~~~~~~~~~~~~~~~~

The audio reset request is ``audio_rst_n`` low or the core reset. The core
learns of ``audio_rst_n`` through ``u_sync_audio_reset``. The audio end runs a
single stop flop, which is the acknowledge. It is set at once by the audio
reset and otherwise follows the core's request (``blend_release`` low) through
``u_sync_blend_release``. While it is set the audio end reads nothing. The
core sees it through ``u_sync_blend_stop``.

#. Open. Posts are taken. A request, or an acknowledge that the core did not
   ask for (an audio reset too short for the core to see), closes the end.
#. Wait. ``blend_release`` is low. Posts are dropped and counted. The write
   pointer is left alone until the acknowledge arrives, so a running audio end
   never sees it jump.
#. Clear, at least 4 cycles. The write pointer and the holding register clear
   and the read-pointer synchronizer is ignored. The cleared flop clears the
   audio read pointer and write-pointer synchronizer asynchronously. The audio
   end is stopped by then, so its output cannot capture a torn word. Clear ends
   once ``audio_rst_n`` is seen released.
#. Reopen. ``blend_release`` rises and the core waits for the acknowledge to
   fall. Posts are still dropped and counted. A new audio reset goes back to
   wait.

Core reset enters wait, not clear, and does not touch the write pointer or the
holding register (those reset only when both ``core_rst_n`` and
``audio_rst_n`` are low, at power-up, when neither end can move).
``blend_quality`` and ``blend_valid`` are not reset by the core, so a running
blend sees ``blend_valid`` fall at an ``audio_clk`` edge and ``blend_quality``
keep its value. The core end closes at once with core reset and within 4 core
cycles of ``audio_rst_n``. With ``audio_clk`` running it reopens at most 50 core
cycles after the release of ``audio_rst_n`` (the testbench measures 40) and,
after ``core_rst_n`` alone, at most 44 core cycles after its release or 72
after its assertion, whichever is later.

Resets alone
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect on this part of the design
   * - ``core_rst_n``
     - The core end of both FIFOs, the monitor, the front end and every counter reset. The deserializer is held in reset until the core end has run again, and the sample FIFO restarts empty. The audio domain is not reset. Its stop flop rises two or three ``audio_clk`` edges later, and the audio end can deliver the words it reads up to then (three at most, four if its synchronizer takes a third edge). The rest of the queue and the holding register are discarded without being counted.
   * - ``tuner_rst_n``
     - The deserializer resets at once and the word in progress is lost without being counted. The core drains and clears the sample FIFO, and every whole sample is delivered. Counters, the CRC and the monitor keep running.
   * - ``audio_rst_n``
     - ``bsm_blend_out`` resets at once (``blend_valid`` low, ``blend_quality`` 0) and the audio end stops reading. The FIFO and the holding register are discarded without being counted, including a word whose ``blend_valid`` cycle the reset cut short. Words posted until the core end reopens are dropped and counted.
   * - Hold
     - As ``tuner_rst_n``. In addition the word in progress is counted in ``PARTIAL_WORDS``, and ``acq_restart`` follows the drain.

No port accepts a transfer while the logic behind it is in reset:
``inject_ready`` is low during core reset, ``blend_valid`` is low during audio
reset, and tuner bits are ignored during tuner reset.

Tuner restart figures
---------------------

Edges are counted from the event, with edge 1 the first ``tuner_clk`` rising
edge after it. A figure is the edge that captures the first bit again, so a
word whose ``tuner_sync`` bit the tuner sends for that edge is received. An
earlier bit may be lost.

.. list-table::
   :header-rows: 1
   :widths: 34 14 14 38

   * - Event
     - Figure (edge)
     - Measured
     - Condition
   * - Clock restart after a stop
     - 4
     - 4
     - Stop of 40 core cycles (480 ns) or more, mixer within its 8 cycles
   * - ``tuner_rst_n`` release, clock running
     - 4
     - 3 to 4
     - For a short pulse, edge 6 counted from the assertion if that is later (measured 3 to 5)
   * - ``core_rst_n`` release, clock running
     - 4
     - 3 to 4
     - Samples are then dropped until ``twiddle_ready`` rises

The figures follow from the paths below, with one extra core cycle allowed for
every synchronizer to resolve.

- Clock restart. Edge 1 flips the toggle, the core sees the change within 3
  cycles, the hold falls a cycle later and the core end leaves clear a cycle
  after that. That is at most 5 core cycles (60 ns), less than one tuner period
  (84 ns), so the deserializer's reset releases at edges 2 and 3, and edge 4
  captures.
- ``tuner_rst_n`` release. The core sees the release within 3 cycles and leaves
  clear in the next, at most 48 ns later. The release flops then take edges 1
  and 2 or edges 2 and 3.
- A short ``tuner_rst_n`` pulse. The core end still drains and holds clear for
  at least 4 cycles, so the deserializer restarts about 12 core cycles after
  the assertion, or later if a sample is being drained. The figure allows one
  tuner period for that.
- ``core_rst_n`` release. The core leaves reset within 3 cycles and the core
  end leaves clear once the tuner pin is seen released, at most 72 ns after the
  release.

The testbench sends the first word exactly at these edges.

Blend word rule
---------------

A posted word is delivered exactly once and in order, with these exceptions.

- Every post goes to the holding register first and is published into the
  FIFO a cycle later. When the FIFO is full the word waits there, and a later
  post overwrites it (``BLEND_OVERWRITES``).
- A word posted while the core end is not open is dropped (``BLEND_DROPPED``).
- An audio reset, and a core reset once the audio end has stopped, discard the
  FIFO and the holding register without counting them.

The core learns of an audio read two or three core cycles after the
``audio_clk`` edge that made it, so a post in that window can still find the
FIFO full. The testbench keeps its posts out of that window when it compares
the blend words with the model.

``blend_valid`` is a strobe. It is high for exactly one ``audio_clk`` cycle
with each delivered word, and consecutive words can give consecutive strobes.
``blend_quality`` changes only together with a strobe or by an audio reset.

Crossings
---------

Every synchronizer is a ``bsm_sync2`` named ``u_sync_*`` or a
``bsm_reset_sync`` named ``u_reset_*``. Their first flops are ``first`` and
``first_n``, and the constraints bound every path into them to 6 ns and each
first-to-second flop path to 1.8 ns. The paths below are the top's instance
names.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Crossing
     - First flop
     - Scheme and reason
   * - Sample write pointer, tuner to core
     - ``u_sample_fifo.u_sync_write_pointer.first[3:0]``
     - Gray register, one bit per write
   * - Sample read pointer, core to tuner
     - ``u_sample_fifo.u_sync_read_pointer.first[3:0]``
     - Gray register, one bit per read
   * - Sample FIFO words, tuner to core
     - ``u_sample_fifo.read_data[31:0]`` from ``u_sample_fifo.storage``
     - Qualified: a slot is read only once the synchronized write pointer shows it, two core cycles after its last write
   * - Blend write pointer, core to audio
     - ``u_blend_fifo.u_sync_write_pointer.first[3:0]``
     - Gray register
   * - Blend read pointer, audio to core
     - ``u_blend_fifo.u_sync_read_pointer.first[3:0]``
     - Gray register
   * - Blend FIFO words, core to audio
     - ``u_blend_out.blend_quality[15:0]`` from ``u_blend_fifo.storage``
     - Qualified by the synchronized write pointer
   * - Monitor toggle, tuner to core
     - ``u_tuner_monitor.u_sync_toggle.first``
     - Single flop output
   * - Word-in-progress flag, tuner to core
     - ``u_tuner_monitor.u_sync_word_active.first``
     - Single flop output, static while the clock is stopped, read only after 16 quiet cycles
   * - ``tuner_rst_n`` into the core
     - ``u_clock_reset.u_sync_tuner_reset.first``
     - Pin. Starts the sample FIFO drain and clear. A missed short pulse leaves the FIFO consistent
   * - ``audio_rst_n`` into the core
     - ``u_clock_reset.u_sync_audio_reset.first``
     - Pin. Closes the blend core end. A missed short pulse is caught by the acknowledge
   * - Blend request, core to audio
     - ``u_clock_reset.u_sync_blend_release.first``
     - Single flop output, a level held until acknowledged
   * - Blend acknowledge, audio to core
     - ``u_clock_reset.u_sync_blend_stop.first``
     - Single flop output, a level
   * - ``core_rst_n``
     - ``u_clock_reset.u_reset_core.first_n``, ``u_reset_tuner_monitor.first_n``, ``u_reset_blend_write.first_n``
     - Asynchronous assertion, two-flop release
   * - Tuner reset request (pins, hold, sample end busy)
     - ``u_clock_reset.u_reset_tuner_rx.first_n``
     - Asynchronous assertion, two-flop release in the tuner domain
   * - Sample end cleared, core to tuner
     - ``u_clock_reset.u_reset_tuner_fifo.first_n``
     - Asynchronous assertion, released while the deserializer is in reset
   * - ``audio_rst_n``
     - ``u_clock_reset.u_reset_audio.first_n``
     - Asynchronous assertion, two-flop release
   * - Blend end cleared, core to audio
     - ``u_clock_reset.u_reset_audio_fifo.first_n``
     - Asynchronous assertion while the audio end is stopped
   * - ``tuner_i``, ``tuner_q``, ``tuner_sync``
     - ``u_tuner_rx`` shift registers and framing, ``u_sample_fifo.storage``
     - Timed against ``tuner_clk`` at the pin

There is no configuration register in the tuner or audio domain. The
combined reset inputs (the AND of pins and core flops in front of
``u_reset_tuner_rx``, the OR of two pins in front of ``u_reset_blend_write``)
can glitch only towards assertion while one input asserts, which a reset
synchronizer tolerates.

Ports
-----

All ports are active high unless named ``_n``. Ports of a unit's far domain
are marked with that domain.

``bsm_clock_reset``

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Dir
     - Function
   * - ``core_clk``, ``tuner_clk``, ``audio_clk``, ``scan_clk``, ``scan_mode``
     - in
     - Clock pins and the mode
   * - ``core_rst_n``, ``tuner_rst_n``, ``audio_rst_n``
     - in
     - Reset pins
   * - ``core_clk_root``, ``tuner_clk_root``, ``audio_clk_root``
     - out
     - Domain clocks after the test muxes
   * - ``core_reset_n``
     - out
     - Core reset
   * - ``tuner_hold``
     - in
     - Monitor hold
   * - ``sample_empty``
     - in
     - Sample FIFO empty as the core sees it
   * - ``sample_clear``
     - out
     - Sample FIFO core end held clear
   * - ``blend_write_reset_n``
     - out
     - Reset of the blend write pointer and holding register
   * - ``blend_open``, ``blend_clear``
     - out
     - Blend FIFO core end takes posts, is held clear
   * - ``tuner_rx_reset_n``, ``tuner_fifo_reset_n``, ``tuner_monitor_reset_n``
     - out
     - Tuner domain resets
   * - ``audio_reset_n``, ``audio_fifo_reset_n``
     - out
     - Audio domain resets
   * - ``blend_stop``
     - out
     - Audio end stopped, also the acknowledge (audio)

``bsm_tuner_rx`` (tuner)

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Tuner clock and ``tuner_rx_reset_n``
   * - ``tuner_i``, ``tuner_q``, ``tuner_sync``
     - in
     - Serial pins
   * - ``write_en``, ``write_data[31:0]``
     - out
     - Sample write at the 16th bit, ``{I, Q}``
   * - ``word_active``
     - out
     - Word in progress

``bsm_sample_fifo``

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Dir
     - Function
   * - ``write_clk``, ``write_rst_n``
     - in
     - Tuner clock and ``tuner_fifo_reset_n`` (tuner)
   * - ``write_en``, ``write_data[31:0]``
     - in
     - Sample write (tuner)
   * - ``write_full``
     - out
     - FIFO full (tuner)
   * - ``read_clk``, ``read_rst_n``
     - in
     - Core clock and core reset
   * - ``read_clear``
     - in
     - Hold the core end clear
   * - ``read_en``
     - in
     - Read the oldest sample
   * - ``read_empty``
     - out
     - Nothing to read, or held clear
   * - ``read_valid``, ``read_data[31:0]``
     - out
     - Sample read in the previous cycle

``bsm_tuner_monitor``

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Dir
     - Function
   * - ``tuner_clk``, ``tuner_rst_n``
     - in
     - Tuner clock and ``tuner_monitor_reset_n`` (tuner)
   * - ``word_active``
     - in
     - Word-in-progress flag (tuner)
   * - ``core_clk``, ``core_rst_n``
     - in
     - Core clock and core reset
   * - ``fifo_empty``
     - in
     - Sample FIFO empty as the core sees it
   * - ``hold``
     - out
     - Tuner clock missing
   * - ``acq_restart``
     - out
     - One-cycle pulse once the FIFO is drained after the hold
   * - ``partial_word``
     - out
     - One-cycle pulse for each partial word discarded

``bsm_front_end``

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and core reset
   * - ``source_host``, ``twiddle_ready``
     - in
     - ``CONTROL.source`` and the mixer's table state
   * - ``partial_word``
     - in
     - From the monitor
   * - ``fifo_empty``, ``fifo_valid``, ``fifo_data[31:0]``
     - in
     - Sample FIFO core end
   * - ``fifo_read``
     - out
     - Sample FIFO read
   * - ``inject_valid``, ``inject_data[31:0]``
     - in
     - Injected sample from the host parser
   * - ``inject_ready``
     - out
     - Injected sample taken
   * - ``fe_valid``, ``fe_data[31:0]``
     - out
     - Sample to the mixer, held until taken
   * - ``fe_ready``
     - in
     - Mixer takes the sample
   * - ``accepted_count[31:0]``, ``partial_count[15:0]``, ``dropped_count[15:0]``, ``tuner_crc[31:0]``
     - out
     - Counters and CRC

``bsm_blend_fifo``

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Dir
     - Function
   * - ``write_clk``, ``write_rst_n``
     - in
     - Core clock and ``blend_write_reset_n``
   * - ``core_rst_n``
     - in
     - Core reset, for the counters
   * - ``write_open``, ``write_clear``
     - in
     - ``blend_open`` and ``blend_clear``
   * - ``qual_post``, ``qual_word[15:0]``
     - in
     - Quality word from the quality unit
   * - ``overwrite_count[15:0]``, ``drop_count[15:0]``
     - out
     - Counters
   * - ``read_clk``, ``read_rst_n``
     - in
     - Audio clock and ``audio_fifo_reset_n`` (audio)
   * - ``read_stop``
     - in
     - ``blend_stop`` (audio)
   * - ``read_valid``, ``read_data[15:0]``
     - out
     - Word taken at this ``audio_clk`` edge (audio)

``bsm_blend_out`` (audio)

.. list-table::
   :header-rows: 1
   :widths: 36 8 56

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Audio clock and ``audio_reset_n``
   * - ``word_valid``, ``word[15:0]``
     - in
     - From the blend FIFO audio end
   * - ``blend_quality[15:0]``, ``blend_valid``
     - out
     - Output pins

Verification
------------

The unit testbench (``tests/unit/cdc/``) runs all seven units with the real
clock periods and checks every sample and blend word. A tuner driver sends
random words back to back and stops, restarts and resets the tuner side at
random phase. A quality stand-in posts words at random, in bursts and from
the first cycle after each reset. A mixer stand-in takes samples within 8
cycles, and in two runs also stalls for 200 to 600 cycles so that samples
queue up in front of a drain. The testbench checks the delivered samples one
by one and the blend output at every ``audio_clk`` edge. A script replays the
logged events through the model (``bsm.frontend``) and compares the counters,
the CRC, the mixer stream and the blend words.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Content
   * - ``figures``
     - 60 of each restart event, measuring the edge of the first captured bit and the cycles from the last tuner edge to the hold
   * - ``stops``
     - 40 ``tuner_clk`` stops (0.7 to 2.7 us) and 40 ``audio_clk`` stops (up to 4 us) at random phase within about 27,000 core cycles
   * - ``tuner_reset``
     - ``tuner_rst_n`` pulses of 1 to 21 ns and 30 to 430 ns in mid-traffic, and pulses during a stop
   * - ``audio_reset``
     - ``audio_rst_n`` with a full FIFO and holding register, during a stop, short pulses, and in mid-traffic
   * - ``core_reset``
     - Core reset alone in mid-traffic and while the audio end is stopped with words queued
   * - ``source``
     - Source changes, injection, and ``twiddle_ready`` falling and rising

Besides the data, the testbench checks that a FIFO end is cleared only while
the logic that moves it is stopped. It also checks that the blend output never
changes between ``audio_clk`` edges while ``audio_rst_n`` is high, and that no
restart takes longer than its figure. With seeds 100 to 139, all 240 runs
pass. The runs fail when any of these faults is put back into the RTL:

- the tuner reset request clearing the write pointer directly
- the core reset reaching ``bsm_blend_out``
- the core reset clearing the blend write pointer
- a blend clear without the acknowledge
- no drain before the sample FIFO clear
- the hold raised only after the drain
- a monitor that counts before its first toggle
- the deserializer released while the sample end is busy
- a missing partial-word or overwrite count, or the CRC bits in the wrong order

Two guards cannot be seen in a zero-delay simulation, and they rest on the
reasoning above: the two settle cycles at the start of a drain, which matter
only when a synchronizer takes a third cycle, and the rewrite of the slot
under the write pointer at every edge, which matters only when a reset races
the writing edge.

Size
----

The figures come from synthesis with the open tools at ss 1.60 V 100 C, each
module flattened with its synchronizers and without buffering. The seven
modules come to 1,958 cells. Every register-to-register path meets 11.997 ns
at ss in this netlist. The deepest logic is the front end's CRC step and
32-bit counter, whose longest path synthesis for speed puts at about 5.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - Module
     - Cells
     - Flops
     - Note
   * - ``bsm_clock_reset``
     - 92
     - 32
     - Three ``mux2_8`` clock muxes kept
   * - ``bsm_tuner_rx``
     - 48
     - 35
     -
   * - ``bsm_sample_fifo``
     - 584
     - 313
     - 256 storage flops
   * - ``bsm_tuner_monitor``
     - 41
     - 16
     -
   * - ``bsm_front_end``
     - 728
     - 135
     - CRC-32 step and counters
   * - ``bsm_blend_fifo``
     - 432
     - 201
     - 128 storage flops
   * - ``bsm_blend_out``
     - 33
     - 17
     -
