Host interface
==============

The host side of the block is three core-domain units. ``bsm_host_rx`` parses
the input stream, writes registers, passes READ requests on and feeds injected
samples to the front end. ``bsm_config`` holds the registers, assembles the
readback and raises the acquisition restart. ``bsm_host_tx`` arbitrates the
results and the READ_DATA packets and drives the output stream. Packet
formats, the register map and the result types are those of the interface
section; this section covers how the units implement them and the choices
that the interface leaves open.

Input parser
------------

``host_in_data`` and ``host_in_valid`` go straight into a two-entry input
buffer, and ``host_in_ready`` is a register. Because ready is registered, a
word can still arrive in the cycle after the parser stops taking words, and
the second entry holds it. Ready is computed as "the buffer will not be full
after this edge", so the parser can take one word every cycle without a gap.

The parser works on the word at the head of the buffer.

- Zero words between packets are skipped.
- ``WRITE``: each payload word is written to the next register. The parser
  drives ``reg_wr_en``, ``reg_wr_addr`` and ``reg_wr_data`` from registers,
  one word a cycle. The address counts up modulo 2^16.
- ``READ``: a nonzero length is passed to the packetizer as a request
  (``read_request`` with ``read_addr`` and ``read_length``). The packetizer
  holds one request. The parser waits at a READ header until that slot is
  free, which happens when the previous READ_DATA packet starts.
- ``INJECT``: with ``CONTROL.source`` set, each payload word goes into the
  injection register (``inject_valid``, ``inject_data``) and waits there for
  ``inject_ready``. With ``source`` clear the words are dropped by the parser
  and never reach the front end.
- Any other type, including a nonzero word whose type field is 0, is counted
  in ``BAD_PACKETS`` when its header is taken, and its payload of ``Length``
  words is dropped.

A ``WRITE`` header also waits while an injected sample is still in the
injection register, because the write may change the source under it. That
sample is waiting for the mixer, so this adds no stall case beyond the ones
the interface lists.

Resynchronization
~~~~~~~~~~~~~~~~~

After a core reset the parser drops every word until it has counted 256
consecutive zero words. A nonzero word restarts the count. The first nonzero
word after such a run is taken as a header, and further zeros before it are
idle words, so a longer run is accepted too. Only a core reset starts this
search, not an acquisition restart.

Register file
-------------

``bsm_config`` decodes the full 16-bit address. Writes to read-only or
unlisted addresses are ignored, and reads of unlisted addresses return 0.

.. list-table::
   :header-rows: 1
   :widths: 12 22 18 48

   * - Address
     - Register
     - Reset value
     - Held in
   * - 0x0000
     - ``ID``
     - 0x4253_4D01
     - constant
   * - 0x0001
     - ``STATUS``
     -
     - live inputs: ``twiddle_ready``, not ``tuner_hold``, the tracker's ``bc_locked`` and ``bc_block_sync``, ``blend_open``
   * - 0x0002
     - ``CONTROL``
     - 0x0000_0006
     - ``bsm_config``, bits 2:0 stored, bit 8 acts and reads 0
   * - 0x0003
     - ``NCO_OFFSET``
     - 0
     - ``bsm_config``
   * - 0x0004
     - ``THRESHOLDS``
     - 0x0100_0000
     - ``bsm_config`` (parameter ``THRESHOLDS_RESET``)
   * - 0x0005
     - ``BLEND_FORCE``
     - 0
     - ``bsm_config``, bits 1:0
   * - 0x0010 to 0x0013
     - front-end counters and CRC
     - 0 (CRC 0xFFFF_FFFF)
     - ``bsm_front_end``
   * - 0x0014, 0x0015
     - blend counters
     - 0
     - ``bsm_blend_fifo``
   * - 0x0016
     - ``RESULTS_DROPPED``
     - 0
     - ``bsm_host_tx``, saturating
   * - 0x0017
     - ``BAD_PACKETS``
     - 0
     - ``bsm_host_rx``, saturating

``THRESHOLDS`` resets with ``high`` at 0x0100, one above the largest 8-bit
Cd/No code, so that the blend flag cannot rise before the firmware has set the
thresholds. Only bit 8 of ``high`` (register bit 24) differs from a reset of
0, which makes its register the one set flop of the field. Release 1.0 reset
the register to 0, and its flag rose at the first locked symbol with an
estimate, whatever the code. A READ after reset returns 0x0100_0000 from the
image, as for any value of the live register.

A write to ``CONTROL`` that changes ``source`` or has bit 8 set raises
``acq_restart`` for one cycle, in the cycle after ``reg_wr_en``. The tuner
monitor's restart pulse after a clock stop is passed on in the same way,
whatever the source. A write to ``BLEND_FORCE`` with bit 0 set raises
``force_post`` for one cycle, also in the cycle after the write, when
``force_enable`` and ``force_value`` already show the new bits.

Readback is registered: ``reg_rd_data`` shows the register that
``reg_rd_addr`` selected in the previous cycle.

Read images
~~~~~~~~~~~

The interface requires packets to take effect in stream order, yet the parser
goes on with later packets while a READ waits for the output. We therefore
take an image of every value that a later packet can change (``CONTROL``,
``NCO_OFFSET``, ``THRESHOLDS``, ``BLEND_FORCE`` and ``BAD_PACKETS``, 101 bits)
when the READ request is taken, and move it to a second, active image when
its READ_DATA packet starts. Readback of those five addresses comes from the
active image. Two images are needed because the next READ can be taken while
the previous packet is still being sent. ``STATUS`` and the other counters
are read live, at the time each READ_DATA word is issued.

Result arbiter and packetizer
-----------------------------

Each result source has one holding register: EVENT (``event_code`` and
``event_data``), CONTROL_WORD, PIDS (80 frame bits and the CRC flag) and
QUALITY. READ_DATA has the request slot described above.

- A result that arrives while ``CONTROL.event_enable`` (EVENT, CONTROL_WORD,
  PIDS) or ``CONTROL.report_enable`` (QUALITY) is 0 is discarded and not
  counted. A packet already held when its enable falls is still sent.
- A result that arrives while its holding register is full is dropped and
  counted in ``RESULTS_DROPPED``. Several sources can drop in one cycle, and
  all are counted.
- A holding register becomes free in the cycle its last word is issued, and
  it can take a new result in that same cycle.
- Between packets the arbiter picks the held packet with the lowest type:
  READ_DATA, EVENT, CONTROL_WORD, PIDS, QUALITY. A packet is never
  interrupted.
- The tracker's event code is passed through unchanged in bits 31:28 of the
  EVENT word.

Words are issued into a one-cycle pipe stage, where register read data joins
them, then go either to the output register or into a two-word queue in front
of it. The issue decision looks only at the pipe stage and the queue, so
``host_out_ready`` drives nothing but the output register and the queue. The
output register and ``host_out_valid`` hold until the word is taken. The
output never sends zero words between packets: ``host_out_valid`` is low
while nothing is held.

After a core reset the packetizer first issues 256 zero words with
``host_out_valid`` high. Results and READ requests that arrive meanwhile are
held as usual and follow the run.

Timing
------

Latencies are counted in rising edges, from the edge at which a word is taken
(or a pulse is sampled) to the edge at which the result is taken, with the
output idle and ``host_out_ready`` high. The unit testbench measures each of
them.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - From, to
     - Edges
   * - READ header taken on ``host_in``, READ_DATA header taken on ``host_out``
     - 5
   * - One READ_DATA word, the next
     - 1
   * - WRITE payload word taken, ``reg_wr_en`` sampled
     - 2
   * - ``reg_wr_en`` sampled, ``acq_restart`` or ``force_post`` sampled
     - 1
   * - Result valid sampled, its header taken on ``host_out``
     - 3
   * - ``rst_n`` released, first zero word of the run taken
     - 3

The zero run takes 256 words, so the first packet after a core reset is taken
259 edges after the release at the earliest.

Injected samples pass the parser at one word a cycle when the front end takes
them that fast (the unit testbench measures 1.00 words a cycle). In the
design the front end and mixer take at most one sample every 8 cycles, so
``host_in_ready`` then falls after the buffer fills and the host stream
carries one sample every 8 cycles, or fewer while the mixer holds the first
sample of a symbol.

Reset behaviour
---------------

The three units are reset by the synchronized core reset. During reset
``host_in_ready`` and ``host_out_valid`` are low, and ``host_in_ready`` rises
in the first cycle after the release. The registers return to the reset
values above, the counters clear, the parser searches for a zero run and the
packetizer sends its zero run. A packet cut by the reset is lost in both
directions. Words in the input buffer and the injection register are
discarded, and a READ_DATA or result packet in progress ends where it was cut.

Ports
-----

``bsm_host_rx``

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronized core reset
   * - ``host_in_data[31:0]``, ``host_in_valid``
     - in
     - Host input stream
   * - ``host_in_ready``
     - out
     - Registered ready
   * - ``reg_wr_en``, ``reg_wr_addr[15:0]``, ``reg_wr_data[31:0]``
     - out
     - Register write, one cycle
   * - ``source``
     - in
     - ``CONTROL.source``
   * - ``read_request``, ``read_addr[15:0]``, ``read_length[7:0]``
     - out
     - READ request, one-cycle pulse
   * - ``read_free``
     - in
     - The packetizer's request slot is empty
   * - ``inject_valid``, ``inject_data[31:0]``
     - out
     - Injected sample, held until taken
   * - ``inject_ready``
     - in
     - Front end takes the sample
   * - ``bad_packets[31:0]``
     - out
     - ``BAD_PACKETS``

``bsm_config``

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronized core reset
   * - ``reg_wr_en``, ``reg_wr_addr[15:0]``, ``reg_wr_data[31:0]``
     - in
     - Register write
   * - ``reg_rd_addr[15:0]``
     - in
     - Read address
   * - ``reg_rd_data[31:0]``
     - out
     - Read data, one cycle after the address
   * - ``read_request``, ``read_start``
     - in
     - Take the read image, make it active
   * - ``twiddle_ready``, ``tuner_clock``, ``locked``, ``block_sync``, ``audio_ready``
     - in
     - ``STATUS`` bits 0 to 4
   * - ``samples_accepted``, ``partial_words``, ``samples_dropped``, ``sample_crc``, ``blend_overwrites``, ``blend_dropped``, ``results_dropped``, ``bad_packets`` (32 bits each)
     - in
     - Counters at 0x0010 to 0x0017
   * - ``tuner_restart``
     - in
     - Restart request after a tuner clock stop
   * - ``acq_restart``
     - out
     - Acquisition restart, one cycle
   * - ``source``, ``report_enable``, ``event_enable``
     - out
     - ``CONTROL`` bits 0 to 2
   * - ``nco_offset[31:0]``
     - out
     - ``NCO_OFFSET``
   * - ``threshold_high[15:0]``, ``threshold_low[15:0]``
     - out
     - ``THRESHOLDS``
   * - ``force_enable``, ``force_value``
     - out
     - ``BLEND_FORCE`` bits 0 and 1
   * - ``force_post``
     - out
     - Post a forced quality word, one cycle

``bsm_host_tx``

.. list-table::
   :header-rows: 1
   :widths: 28 8 64

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock and synchronized core reset
   * - ``host_out_data[31:0]``, ``host_out_valid``
     - out
     - Host output stream, registered
   * - ``host_out_ready``
     - in
     - Host takes the word
   * - ``read_request``, ``read_addr[15:0]``, ``read_length[7:0]``
     - in
     - READ request
   * - ``read_free``
     - out
     - Request slot empty
   * - ``read_start``
     - out
     - The held READ's packet starts, one cycle
   * - ``reg_rd_addr[15:0]``, ``reg_rd_data[31:0]``
     - out, in
     - Register readback
   * - ``event_enable``, ``report_enable``
     - in
     - ``CONTROL`` bits 2 and 1
   * - ``event_valid``, ``event_code[3:0]``, ``event_data[27:0]``
     - in
     - EVENT result
   * - ``scch_valid``, ``scch_word[31:0]``
     - in
     - CONTROL_WORD result
   * - ``pids_valid``, ``pids_frame[79:0]``, ``pids_crc_ok``
     - in
     - PIDS result
   * - ``report_valid``, ``report_word[31:0]``
     - in
     - QUALITY result
   * - ``results_dropped[31:0]``
     - out
     - ``RESULTS_DROPPED``

Verification
------------

The unit testbench connects the three units as the top does and plays a
command list written by a script from the host model. It covers reset values,
readback of every register, writes to read-only and unlisted addresses,
address wrap at 0xFFFF, empty packets, unknown types whose payloads look like
headers, READ ordering while the host stalls the output, injection with the
source clear and set under three front-end patterns, a write that changes the
source behind a waiting sample, restarts from ``CONTROL`` and from the tuner
monitor, result arbitration, drops and disabled results, random mixed
traffic, a core reset in the middle of an INJECT packet and of a READ_DATA
packet, and a core reset during the output's zero run. The testbench writes a
transcript, and a checker replays the input through the model and compares
writes, pulses, injected samples, every READ_DATA word, the zero runs and the
result order. It also checks that the output word holds while stalled and
that both ready and valid are low during reset.
