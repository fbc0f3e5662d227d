Putian-BSM interface
====================

This is what the block shows at its ports: the pins, the host packets, the
registers, the results and the quality word to the blend. It is written to
verify from. Unit behaviour behind the ports is in the unit sections of the
specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     -
     - Core clock, 83.35 MHz (11.997 ns), from the chip PLL. Shared with the host stream.
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Also resets the tuner and audio domains' FIFO ends (see Resets).
   * - ``tuner_clk``
     - in
     -
     - Forwarded tuner clock, 11.907 MHz (83.984 ns). Stops for up to 5 ms at every retune.
   * - ``tuner_rst_n``
     - in
     - async
     - Tuner domain reset, active low.
   * - ``tuner_i``, ``tuner_q``
     - in
     - ``tuner_clk``
     - Serial I and Q, 16 bits each, MSB first, sampled on the rising edge. Valid 6 ns to 38 ns after the rising edge at the pin, as seen by the block.
   * - ``tuner_sync``
     - in
     - ``tuner_clk``
     - High with the MSB of every word.
   * - ``host_in_data[31:0]``, ``host_in_valid``
     - in
     - ``core_clk``
     - Host input stream (packets below). A word is taken in a cycle with valid and ready both high.
   * - ``host_in_ready``
     - out
     - ``core_clk``
     - Registered. Low during core reset.
   * - ``host_out_data[31:0]``, ``host_out_valid``
     - out
     - ``core_clk``
     - Host output stream (results below). Registered. Valid is low during core reset. Data and valid hold until taken.
   * - ``host_out_ready``
     - in
     - ``core_clk``
     - Host takes the output word in a cycle with valid and ready both high.
   * - ``audio_clk``
     - in
     -
     - Audio clock, 11.2896 MHz (88.577 ns). Stops whenever the audio path resets or changes rate.
   * - ``audio_rst_n``
     - in
     - async
     - Audio domain reset, active low.
   * - ``blend_quality[15:0]``
     - out
     - ``audio_clk``
     - Quality word to the audio blend (layout below). Registered.
   * - ``blend_valid``
     - out
     - ``audio_clk``
     - High for exactly one ``audio_clk`` cycle with each delivered word. Low during audio reset.
   * - ``scan_clk``
     - in
     -
     - Scan shift clock, 25 MHz, scan shift mode only.
   * - ``scan_mode``
     - in
     - static
     - 1 in scan shift mode: ``scan_clk`` clocks every domain, reset synchronizers are bypassed, register clock gates are enabled and SRAM port clock gates are closed. 0 in functional mode. Raised with ``core_rst_n`` asserted and after at least one ``core_clk`` edge in that reset, so that every SRAM port has been clocked with its select off.
   * - ``scan_en``
     - in
     - ``scan_clk``
     - Scan shift enable.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - ``scan_clk``
     - Sixteen scan chains. ``scan_out`` is 0 while ``scan_mode`` is 0.

Modes
-----

The block has two modes. In functional mode (``func``) ``scan_mode`` and
``scan_en`` are 0 and the three functional clocks run independently. In scan
shift mode (``shift``) both are 1, and only ``scan_clk`` runs.

Resets
------

No port accepts a transfer while the logic behind it is in reset.
``host_in_ready`` and ``host_out_valid`` are low during core reset,
``blend_valid`` is low during audio reset, and tuner bits are ignored during
tuner reset. Each reset is asserted asynchronously and released by two flops of
its own domain.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - The core restarts: registers return to their reset values, counters clear, acquisition restarts, the twiddle table is filled again (``STATUS.ready`` low for the fill), the host input parser resynchronizes (below) and the host output sends a resynchronization run before its first packet. The tuner domain and the core's end of the sample FIFO restart empty. The audio domain is not reset: the audio end of the blend FIFO is cleared synchronously to ``audio_clk``, ``blend_valid`` falls at an ``audio_clk`` edge and ``blend_quality`` keeps its value. Of the words already queued for the blend, at most 4 can still be delivered before the clear takes effect, whole and in order, and the rest are discarded without being counted.
   * - ``tuner_rst_n``
     - The deserializer and the sample FIFO restart empty, through a handshake with the core so that the core never reads a stale or repeated entry. The core first reads every whole sample that the FIFO shows, so only the word in progress is lost. Nothing else in the core changes.
   * - ``audio_rst_n``
     - The audio domain restarts: ``blend_valid`` falls at once and ``blend_quality`` clears. The blend FIFO and its holding register are emptied, without counting those words one by one. Words posted while the blend FIFO's core end is closed are dropped and counted in ``BLEND_DROPPED``.

The three tuner restart figures (from a clock restart, from a ``tuner_rst_n``
release and from a ``core_rst_n`` release to the first tuner bit captured) are
given in the clocking section of the specification.

Host packets
------------

Every packet starts with a header word. Zero words between packets are idle
and are skipped, so a header is never zero.

.. list-table:: Header word
   :header-rows: 1

   * - Bits
     - Field
   * - 31:28
     - Type (1 to 15; 0 is never a header)
   * - 27:20
     - Length: payload words that follow, 0 to 255
   * - 19:16
     - Reserved, 0
   * - 15:0
     - Register address (``WRITE`` and ``READ``), otherwise 0

.. list-table:: Input packet types
   :header-rows: 1
   :widths: 12 18 70

   * - Type
     - Name
     - Meaning
   * - 1
     - ``WRITE``
     - The payload words are written to consecutive registers from the address.
   * - 2
     - ``READ``
     - No payload. ``Length`` registers from the address are read back in one ``READ_DATA`` packet. The address counts up modulo 2^16, as for ``WRITE``. A length of 0 reads nothing and gives no packet.
   * - 3
     - ``INJECT``
     - Each payload word is one sample ``{I[31:16], Q[15:0]}``, taken in place of tuner samples while ``CONTROL.source`` is 1 and discarded otherwise.
   * - others
     -
     - The payload is discarded and ``BAD_PACKETS`` counts the packet.

Flow control: ``host_in_ready`` falls while an injected sample waits for the
mixer (at most one sample every 8 cycles is taken, and the mixer holds injection
at the first sample of a symbol until the correction it waits for is ready),
while a ``READ`` waits for the previous ``READ_DATA`` packet to start, and while
the core is in reset.

Packets take effect in stream order. A ``READ`` returns the values written by
every earlier ``WRITE``. A write to ``CONTROL`` that changes ``source``, or sets
``restart``, restarts acquisition in the cycle after the write. Samples taken
before the restart that have not yet left the mixer's CORDIC are dropped,
so the first sample of the new acquisition is the first one taken after the
write.

Resynchronization after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The stream carries no packet mark, so a core reset in the middle of a packet
would otherwise make the parser take payload words for headers. After a core
reset the parser therefore discards input words until it has seen a run of at
least 256 consecutive zero words, and takes the next nonzero word as a header.
A run of 256 zeros cannot lie inside one packet, because a payload has at most
255 words and a header is never zero. The host must send such a run after every
core reset (a run sent by a host that was reset too is harmless). The output
does the same: after every core reset it sends 256 zero words before its first
packet. The output sends zero words between packets at no other time, and a
host that meets one where a header is due learns of the reset. A host that was
still counting the payload of a packet cut by the reset takes the first words
of the run as the rest of that payload. That packet may therefore end in zeros
that stand for the words that the reset cut, and at least one zero word of the
run still follows it.

Results
-------

Results leave as packets of the same header format on the host output stream.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Type
     - Name
     - Length
     - Payload
   * - 1
     - ``READ_DATA``
     - N
     - The N register values, from the header's address upwards.
   * - 2
     - ``EVENT``
     - 1
     - Bits 31:28 event code (1 lock, 2 loss of lock, 3 block sync found, 4 block sync lost), 27:0 event data (given with each code in the tracker section).
   * - 3
     - ``CONTROL_WORD``
     - 1
     - The decoded 32-bit system control word of each block, at the block's end.
   * - 4
     - ``PIDS``
     - 3
     - A decoded PIDS frame: word 0 is frame bits 79:48, word 1 bits 47:16, word 2 bits 15:0 in 31:16 and the CRC status in bit 0 (1 = CRC good).
   * - 5
     - ``QUALITY``
     - 1
     - The quality report of each symbol (layout in the quality section of the specification).

Result sources meet on the output stream. When two are ready in one cycle, the
lower type number goes first. Each source holds one packet until its last word
has been issued towards the output, which has a two-word queue and the output
register behind the issue stage, so that up to three words of a packet can
wait for ``host_out_ready`` after its source is free again. A result that
arrives while its source still holds a packet is dropped and counted in
``RESULTS_DROPPED``, except ``READ_DATA``, whose ``READ`` waits instead.
Results of a kind that ``CONTROL`` disables are discarded without being
counted.

Registers
---------

Registers are 32 bits. Reads of an unlisted address return 0 and writes to it
are ignored. Read-only registers ignore writes. Counters are cleared only by
core reset. ``PARTIAL_WORDS``, ``SAMPLES_DROPPED``, ``BLEND_OVERWRITES`` and
``BLEND_DROPPED`` are 16 bits wide, read in bits 15:0 with 0 above, and wrap.
``SAMPLES_ACCEPTED``, ``BAD_PACKETS`` and ``RESULTS_DROPPED`` are 32 bits wide.
``SAMPLES_ACCEPTED`` wraps. ``BAD_PACKETS`` and ``RESULTS_DROPPED`` stop at
their maximum.

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4253_4D01
   * - 0x0001
     - ``STATUS``
     - RO
     - 0 ``ready`` (twiddle table filled), 1 ``tuner_clock`` (no hold, so 1 from core reset until the tuner clock has run and then been missing for 16 core cycles), 2 ``locked``, 3 ``block_sync``, 4 ``audio_ready`` (the audio end of the blend FIFO is out of reset)
   * - 0x0002
     - ``CONTROL``
     - RW
     - 0 ``source`` (0 tuner, 1 injected samples), 1 ``report_enable`` (``QUALITY`` packets), 2 ``event_enable`` (``EVENT``, ``CONTROL_WORD`` and ``PIDS`` packets), 8 ``restart`` (write 1 to restart acquisition, reads 0). Reset value 0x0000_0006.
   * - 0x0003
     - ``NCO_OFFSET``
     - RW
     - Initial frequency word of the mixer's NCO, signed, in units of 2^-32 of the sample rate. Taken at each acquisition restart. Reset value 0.
   * - 0x0004
     - ``THRESHOLDS``
     - RW
     - 31:16 ``high``, 15:0 ``low``: the blend hysteresis thresholds, in the units of the quality word's Cd/No field. Reset value 0x0100_0000 (``high`` 256, ``low`` 0). No 8-bit code reaches 256, so the blend flag stays 0 from a core reset until the host writes this register. An acquisition restart leaves it as it is.
   * - 0x0005
     - ``BLEND_FORCE``
     - RW
     - 0 ``force`` (the blend flag follows bit 1, not the measurement), 1 ``value``. Every write with ``force`` set posts a quality word to the blend at once.
   * - 0x0010
     - ``SAMPLES_ACCEPTED``
     - RO
     - Tuner samples accepted into the mixer.
   * - 0x0011
     - ``PARTIAL_WORDS``
     - RO
     - Partial tuner words discarded at a tuner clock stop.
   * - 0x0012
     - ``SAMPLES_DROPPED``
     - RO
     - Tuner samples dropped while the core initializes (``STATUS.ready`` low), or left waiting for the mixer when ``CONTROL.source`` changes or acquisition restarts.
   * - 0x0013
     - ``SAMPLE_CRC``
     - RO
     - CRC-32 over the accepted tuner samples (definition in the clocking section).
   * - 0x0014
     - ``BLEND_OVERWRITES``
     - RO
     - Quality words overwritten in the blend FIFO's holding register.
   * - 0x0015
     - ``BLEND_DROPPED``
     - RO
     - Quality words posted while the blend FIFO's core end is closed, from within 4 core cycles of ``audio_rst_n`` falling (at once with core reset) until it reopens.
   * - 0x0016
     - ``RESULTS_DROPPED``
     - RO
     - Result packets dropped because their source still held one.
   * - 0x0017
     - ``BAD_PACKETS``
     - RO
     - Input packets of an unknown type.

Quality word to the blend
-------------------------

A posted quality word is delivered exactly once and in order. When the blend
FIFO is full, the newest word waits in a holding register and a later word
overwrites it (counted in ``BLEND_OVERWRITES``). A word posted while the blend
FIFO's core end is closed is dropped and counted. An audio reset discards what
the FIFO and the holding register hold. The word's layout is given in the
quality section of the specification.
