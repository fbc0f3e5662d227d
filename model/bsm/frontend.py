from dataclasses import dataclass, field

CRC_POLYNOMIAL = 0xEDB88320
CRC_INITIAL = 0xFFFFFFFF
BLEND_DEPTH = 8


def crc32_step(crc, word):
    """Fold one 32-bit sample into the CRC, word bit 0 first."""
    value = crc
    for index in range(32):
        if (value ^ (word >> index)) & 1:
            value = (value >> 1) ^ CRC_POLYNOMIAL
        else:
            value >>= 1
    return value


def crc32_words(words, crc=CRC_INITIAL):
    for word in words:
        crc = crc32_step(crc, word)
    return crc


def sample_word(i_value, q_value):
    """Pack signed I and Q into the 32-bit sample word."""
    return ((i_value & 0xFFFF) << 16) | (q_value & 0xFFFF)


@dataclass
class FrontEndResult:
    accepted: int = 0
    partial: int = 0
    dropped: int = 0
    crc: int = CRC_INITIAL
    output: list = field(default_factory=list)


def front_end(events, source_host=False, twiddle_ready=False):
    """Replay front-end events and return the counters and the mixer stream.

    Events are tuples in the core's order:
    ("tuner", word)          a whole tuner sample read from the FIFO
    ("inject", word)         an injected sample taken by the front end
    ("stale",)               the sample just taken was still waiting for the
                             mixer when the source changed, and is dropped
    ("partial",)             a partial word discarded at a clock stop
    ("source", host)         the host's source bit
    ("twiddle_ready", ready) the mixer's twiddle table state
    ("core_reset",)          counters and CRC cleared, twiddle table lost

    The counters and the CRC cover tuner samples only, and count a tuner
    sample as accepted when the mixer takes it. Injected samples are taken
    only once the twiddle table is ready, so they are never dropped then.
    """
    result = FrontEndResult()
    waiting = None

    def commit():
        nonlocal waiting
        if waiting is None:
            return
        kind, word = waiting
        waiting = None
        if kind == "tuner":
            result.accepted = (result.accepted + 1) & 0xFFFFFFFF
            result.crc = crc32_step(result.crc, word)
        result.output.append(word)

    for event in events:
        kind = event[0]
        if kind == "stale":
            if waiting is not None and waiting[0] == "tuner":
                result.dropped = (result.dropped + 1) & 0xFFFF
            waiting = None
            continue
        commit()
        if kind == "core_reset":
            result = FrontEndResult(output=result.output)
            twiddle_ready = False
        elif kind == "source":
            source_host = bool(event[1])
        elif kind == "twiddle_ready":
            twiddle_ready = bool(event[1])
        elif kind == "partial":
            result.partial = (result.partial + 1) & 0xFFFF
        elif kind == "tuner":
            if source_host:
                continue
            if not twiddle_ready:
                result.dropped = (result.dropped + 1) & 0xFFFF
                continue
            waiting = ("tuner", event[1])
        elif kind == "inject":
            if not source_host:
                continue
            if not twiddle_ready:
                raise ValueError("injected sample taken before the twiddle table was ready")
            waiting = ("inject", event[1])
        else:
            raise ValueError(f"unknown front-end event {event!r}")
    commit()
    return result


@dataclass
class BlendResult:
    delivered: list = field(default_factory=list)
    overwrites: int = 0
    drops: int = 0
    discarded: int = 0
    queue: list = field(default_factory=list)
    held: object = None


def blend_fifo(events, depth=BLEND_DEPTH):
    """Replay blend events and return what the audio side delivers.

    Events are tuples in time order:
    ("post", word)    the quality unit posts a word
    ("read", word)    the audio side delivers a word (word may be None when
                      the caller only wants the model's choice)
    ("close",)        the core end stops taking words (audio reset request)
    ("discard",)      the queue and the holding register are emptied
    ("open",)         the core end takes words again
    ("core_reset",)   the counters are cleared and the core end closes

    A posted word waits in the holding register whenever the FIFO is full,
    and a later post overwrites it. A read that does not match the oldest
    queued word raises ValueError.
    """
    result = BlendResult()
    is_open = True
    for event in events:
        kind = event[0]
        if kind == "post":
            if not is_open:
                result.drops = (result.drops + 1) & 0xFFFF
            elif result.held is not None and len(result.queue) >= depth:
                result.overwrites = (result.overwrites + 1) & 0xFFFF
                result.held = event[1]
            elif result.held is not None:
                result.queue.append(result.held)
                result.held = event[1]
            elif len(result.queue) >= depth:
                result.held = event[1]
            else:
                result.queue.append(event[1])
        elif kind == "read":
            if not result.queue:
                raise ValueError(f"read of {event[1]!r} from an empty blend FIFO")
            word = result.queue.pop(0)
            if event[1] is not None and event[1] != word:
                raise ValueError(f"read {event[1]:#06x}, expected {word:#06x}")
            result.delivered.append(word)
        elif kind == "close":
            is_open = False
        elif kind == "open":
            is_open = True
        elif kind == "discard":
            result.discarded += len(result.queue) + (result.held is not None)
            result.queue = []
            result.held = None
        elif kind == "core_reset":
            result.overwrites = 0
            result.drops = 0
            is_open = False
        else:
            raise ValueError(f"unknown blend event {event!r}")
        if result.held is not None and len(result.queue) < depth:
            result.queue.append(result.held)
            result.held = None
    return result
