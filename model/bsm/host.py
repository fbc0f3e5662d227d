# PACKET TYPES
WRITE = 1
READ = 2
INJECT = 3

READ_DATA = 1
EVENT = 2
CONTROL_WORD = 3
PIDS = 4
QUALITY = 5

RESULT_LENGTH = {EVENT: 1, CONTROL_WORD: 1, PIDS: 3, QUALITY: 1}

EVENT_LOCK = 1
EVENT_LOSS_OF_LOCK = 2
EVENT_BLOCK_SYNC = 3

RESYNC_ZEROS = 256
MAX_PAYLOAD = 255

# REGISTERS
ID = 0x0000
STATUS = 0x0001
CONTROL = 0x0002
NCO_OFFSET = 0x0003
THRESHOLDS = 0x0004
BLEND_FORCE = 0x0005
SAMPLES_ACCEPTED = 0x0010
PARTIAL_WORDS = 0x0011
SAMPLES_DROPPED = 0x0012
SAMPLE_CRC = 0x0013
BLEND_OVERWRITES = 0x0014
BLEND_DROPPED = 0x0015
RESULTS_DROPPED = 0x0016
BAD_PACKETS = 0x0017

ID_VALUE = 0x42534D01
CONTROL_RESET = 0x00000006
CONTROL_WRITABLE = 0x00000007
CONTROL_RESTART = 0x00000100
BLEND_FORCE_WRITABLE = 0x00000003
# high 0x100 lies above every 8-bit Cd/No code, so the blend flag stays 0 until THRESHOLDS is written
THRESHOLDS_RESET = 0x01000000

STATUS_READY = 1 << 0
STATUS_TUNER_CLOCK = 1 << 1
STATUS_LOCKED = 1 << 2
STATUS_BLOCK_SYNC = 1 << 3
STATUS_AUDIO_READY = 1 << 4

READ_WRITE = (CONTROL, NCO_OFFSET, THRESHOLDS, BLEND_FORCE)
COUNTERS = (SAMPLES_ACCEPTED, PARTIAL_WORDS, SAMPLES_DROPPED, SAMPLE_CRC,
            BLEND_OVERWRITES, BLEND_DROPPED, RESULTS_DROPPED, BAD_PACKETS)

MASK32 = 0xFFFFFFFF


# HEADERS
def header(kind, length=0, address=0):
    if not 1 <= kind <= 15:
        raise ValueError(f"packet type {kind} out of range")
    if not 0 <= length <= MAX_PAYLOAD:
        raise ValueError(f"length {length} out of range")
    return (kind << 28) | (length << 20) | (address & 0xFFFF)


def header_fields(word):
    return (word >> 28) & 0xF, (word >> 20) & 0xFF, word & 0xFFFF


def write_packet(address, values):
    return [header(WRITE, len(values), address)] + [v & MASK32 for v in values]


def read_packet(address, count):
    return [header(READ, count, address)]


def inject_packet(samples):
    return [header(INJECT, len(samples))] + [s & MASK32 for s in samples]


def sample_word(i, q):
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def resync_run(count=RESYNC_ZEROS):
    return [0] * count


# RESULT PACKETS
def event_word(code, data):
    return ((code & 0xF) << 28) | (data & 0x0FFFFFFF)


def pids_words(frame, crc_ok):
    return [(frame >> 48) & MASK32, (frame >> 16) & MASK32,
            ((frame & 0xFFFF) << 16) | (1 if crc_ok else 0)]


def result_packet(kind, payload):
    if len(payload) != RESULT_LENGTH[kind]:
        raise ValueError(f"type {kind} carries {RESULT_LENGTH[kind]} words")
    return [header(kind, len(payload))] + list(payload)


def read_data_packet(address, values):
    return [header(READ_DATA, len(values), address)] + list(values)


# REGISTER FILE
class Registers:
    """Register state of the core after reset, driven by host writes."""

    def __init__(self, inputs=None):
        self.inputs = dict(inputs or {})
        self.reset()

    def reset(self):
        self.control = CONTROL_RESET
        self.nco_offset = 0
        self.thresholds = THRESHOLDS_RESET
        self.blend_force = 0
        self.bad_packets = 0

    @property
    def source(self):
        return self.control & 1

    @property
    def report_enable(self):
        return (self.control >> 1) & 1

    @property
    def event_enable(self):
        return (self.control >> 2) & 1

    def write(self, address, data):
        """Apply one write and return the pulses it raises in the next cycle."""
        data &= MASK32
        pulses = []
        if address == CONTROL:
            if (data & 1) != self.source or data & CONTROL_RESTART:
                pulses.append("acq_restart")
            self.control = data & CONTROL_WRITABLE
        elif address == NCO_OFFSET:
            self.nco_offset = data
        elif address == THRESHOLDS:
            self.thresholds = data
        elif address == BLEND_FORCE:
            self.blend_force = data & BLEND_FORCE_WRITABLE
            if data & 1:
                pulses.append("force_post")
        return pulses

    def count_bad_packet(self):
        self.bad_packets = min(self.bad_packets + 1, MASK32)

    def read(self, address):
        address &= 0xFFFF
        if address == ID:
            return ID_VALUE
        if address == CONTROL:
            return self.control
        if address == NCO_OFFSET:
            return self.nco_offset
        if address == THRESHOLDS:
            return self.thresholds
        if address == BLEND_FORCE:
            return self.blend_force
        if address == BAD_PACKETS:
            return self.bad_packets
        if address == STATUS or address in COUNTERS:
            return self.inputs.get(address, 0) & MASK32
        return 0

    def read_block(self, address, count):
        return [self.read((address + k) & 0xFFFF) for k in range(count)]


# INPUT PARSER
class Parser:
    """Word-level model of the input parser, in stream order.

    feed() returns a list of actions: ("write", address, data, pulses),
    ("read", address, values), ("inject", sample), ("discard", sample) and
    ("bad", type, length).
    """

    def __init__(self, registers=None):
        self.registers = registers if registers is not None else Registers()
        self.core_reset()

    def core_reset(self):
        self.registers.reset()
        self.synchronized = False
        self.zeros = 0
        self.kind = None
        self.remaining = 0
        self.address = 0

    def feed(self, word):
        word &= MASK32
        if not self.synchronized:
            if word == 0:
                self.zeros += 1
                if self.zeros >= RESYNC_ZEROS:
                    self.synchronized = True
            else:
                self.zeros = 0
            return []
        if self.remaining:
            return self._payload(word)
        if word == 0:
            return []
        kind, length, address = header_fields(word)
        if kind == READ:
            if length == 0:
                return []
            values = self.registers.read_block(address, length)
            return [("read", address, values)]
        if kind not in (WRITE, INJECT):
            self.registers.count_bad_packet()
        self.kind, self.remaining, self.address = kind, length, address
        if kind not in (WRITE, INJECT):
            return [("bad", kind, length)]
        return []

    def _payload(self, word):
        self.remaining -= 1
        if self.kind == WRITE:
            address = self.address
            self.address = (self.address + 1) & 0xFFFF
            return [("write", address, word, self.registers.write(address, word))]
        if self.kind == INJECT:
            if self.registers.source:
                return [("inject", word)]
            return [("discard", word)]
        return []

    def feed_all(self, words):
        actions = []
        for word in words:
            actions.extend(self.feed(word))
        return actions


# OUTPUT STREAM
class OutputError(Exception):
    pass


def split_output(words, complete=True):
    """Split one reset epoch of output words into packets.

    The epoch must open with exactly RESYNC_ZEROS zero words. Packets follow
    back to back; the output never sends idle zeros. With complete False the
    last packet may be cut short (a core reset ended the epoch).
    """
    if len(words) < RESYNC_ZEROS:
        if complete or any(words):
            raise OutputError(f"resynchronization run cut at {len(words)} words")
        return []
    if any(words[:RESYNC_ZEROS]):
        raise OutputError("nonzero word inside the resynchronization run")
    packets = []
    position = RESYNC_ZEROS
    while position < len(words):
        word = words[position]
        kind, length, address = header_fields(word)
        if word == 0 or kind == 0:
            raise OutputError(f"word {position}: {word:#010x} is not a header")
        if kind != READ_DATA and length != RESULT_LENGTH.get(kind, -1):
            raise OutputError(f"word {position}: bad length for type {kind}")
        payload = words[position + 1:position + 1 + length]
        if len(payload) < length and complete:
            raise OutputError(f"word {position}: packet cut short")
        packets.append((kind, address, payload))
        position += 1 + length
    return packets


# RESULT ORDER
class ResultSources:
    """Transaction-level model of the result holding registers.

    offer() gives a result to its source: it is held, dropped (source busy)
    or discarded (disabled). next_packet() removes the packet that goes next,
    which is the held one of lowest type.
    """

    def __init__(self):
        self.held = {}
        self.dropped = 0

    def offer(self, kind, payload, enabled=True):
        if not enabled:
            return "discarded"
        if kind in self.held:
            self.dropped = min(self.dropped + 1, MASK32)
            return "dropped"
        self.held[kind] = list(payload)
        return "held"

    def next_packet(self):
        if not self.held:
            return None
        kind = min(self.held)
        return result_packet(kind, self.held.pop(kind))


def enabled(kind, registers):
    if kind == QUALITY:
        return bool(registers.report_enable)
    return bool(registers.event_enable)
