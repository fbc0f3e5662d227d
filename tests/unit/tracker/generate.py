import argparse
import cmath
import copy
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

from bsm import tracker as tr          # noqa: E402
from bsm import quality as qu          # noqa: E402

SAMPLE_RATE = 744187.5
WORD_UNITS = 2.0 ** 32

# Control record flags, one record per symbol
RESTART = 1 << 0
ABORT = 1 << 1
FORCE = 1 << 2
FORCE_ENABLE = 1 << 3
FORCE_VALUE = 1 << 4
COLLIDE = 1 << 5


def hertz_to_word(hertz):
    return int(round(hertz / SAMPLE_RATE * WORD_UNITS)) & 0xFFFFFFFF


class Channel:
    """Reference and PIDS bins of one symbol after the transmitter and the mixer."""

    def __init__(self, rng, amplitude, snr_db, offset_hz, drift, delay):
        self.rng = rng
        self.amplitude = amplitude
        self.snr_db = snr_db
        self.offset_word = hertz_to_word(offset_hz)
        self.drift = drift
        self.delay = delay
        self.phase = rng.uniform(-math.pi, math.pi)
        self.state = 0
        self.enabled = True
        self.noisy = True
        self.glitch = False

    def advance(self, word_in_use, slip_applied):
        residual = tr.to_signed(self.offset_word - word_in_use, 32)
        self.phase += 2 * math.pi * tr.SYMBOL_SAMPLES * residual / WORD_UNITS
        self.delay += self.drift
        if slip_applied == tr.SLIP_SHORTER:
            self.delay -= 1.0
        elif slip_applied == tr.SLIP_LONGER:
            self.delay += 1.0

    def bins(self, bit):
        self.state ^= bit
        sigma = self.amplitude * 10.0 ** (-self.snr_db / 20.0) / math.sqrt(2.0) if self.noisy else 0.0
        values = {}
        for index in tr.BROADCAST_BINS:
            if not self.enabled:
                clean = 0
            elif tr.is_reference(index):
                clean = tr.reference_value(index, self.state, self.amplitude)
                if self.glitch:
                    clean *= 2 if index < tr.POINTS // 2 else -1
            else:
                clean = self.amplitude * cmath.exp(1j * math.pi / 4 * (2 * self.rng.randrange(4) + 1))
            carrier = index - tr.POINTS if index >= tr.POINTS // 2 else index
            clean *= cmath.exp(1j * (self.phase + 2 * math.pi * carrier * self.delay / tr.POINTS))
            real = clean.real + self.rng.gauss(0.0, sigma)
            imag = clean.imag + self.rng.gauss(0.0, sigma)
            values[index] = (tr.saturate16(int(round(real))), tr.saturate16(int(round(imag))))
        return values


def relative(value, code):
    """A threshold given as "code" or "code+N" follows the code that the symbol will post."""
    if isinstance(value, str):
        return code + (int(value[4:]) if len(value) > 4 else 0)
    return value


def control_stream(blocks, service_mode, sideband_extension, corrupt):
    bits = []
    for block in range(blocks):
        word = tr.control_word(block, service_mode, sideband_extension)
        if block in corrupt:
            word ^= 1 << 4
        bits += tr.control_bits(word)
    return bits


CASES = {
    "workload": dict(seed=1, symbols=72, amplitude=2500, snr_db=24.0, offset_hz=31.0, drift=0.06,
                     delay=0.3, nco_offset_hz=0.0, high=150, low=140),
    "drift": dict(seed=2, symbols=70, amplitude=900, snr_db=14.0, offset_hz=-18.0, drift=-0.11,
                  delay=0.0, nco_offset_hz=-6.0, high=100, low=80, corrupt=(1,)),
    "events": dict(seed=3, symbols=172, amplitude=4000, snr_db=30.0, offset_hz=5.0, drift=0.0,
                   delay=0.0, nco_offset_hz=3.0, high=140, low=130, corrupt=(2, 3),
                   fades=((0, 6), (150, 164)), restarts={135: 1.0}, aborts=(142,),
                   forces={10: (1, 1), 12: (1, 0), 14: (0, 0), 45: (1, 1), 47: (0, 0), 144: (1, 0)},
                   collisions=(11, 46, 160),
                   thresholds={30: (150, 146), 40: (130, 110), 90: (200, 150), 95: (140, 130),
                               155: (100, 60), 170: (0, 0)}),
    "weak": dict(seed=4, symbols=48, amplitude=60, snr_db=4.0, offset_hz=12.0, drift=0.02,
                 delay=-0.2, nco_offset_hz=0.0, high=60, low=50, silence=((0, 3),)),
    # Nearly noise-free, with the window 0.512 sample late: the first timing window
    # gives a quotient of exactly the slip threshold. Thresholds sit on the
    # running code to test both comparisons at equality.
    "boundary": dict(seed=5, symbols=64, amplitude=12000, snr_db=60.0, offset_hz=0.0, drift=0.0,
                     delay=0.512, nco_offset_hz=0.0, high=255, low=0,
                     thresholds={20: ("code", 0), 24: (255, "code"), 28: (255, "code+1"), 30: ("code", 0)},
                     restarts={40: 0.0}, drift_from=(40, 0.1), clean=((0, 3),)),
    # After a restart at the block boundary, symbols that fail the
    # correlation test with correct bits hold lock off until the block's
    # last symbol, where a valid word must not yet give block sync.
    "rules": dict(seed=6, symbols=100, amplitude=3000, snr_db=25.0, offset_hz=2.0, drift=0.0,
                  delay=0.0, nco_offset_hz=0.0, high=100, low=90, restarts={32: 0.0},
                  glitches=(35, 39, 43, 47, 51, 55, 59)),
}


def build(name, settings, directory):
    rng = random.Random(settings["seed"])
    symbols = settings["symbols"]
    nco_offset = hertz_to_word(settings["nco_offset_hz"])
    channel = Channel(rng, settings["amplitude"], settings["snr_db"], settings["offset_hz"],
                      settings["drift"], settings["delay"])
    bits = control_stream(symbols // 32 + 2, 5, 2, settings.get("corrupt", ()))
    restarts = settings.get("restarts", {})
    aborts = settings.get("aborts", ())
    forces = settings.get("forces", {})
    thresholds_at = settings.get("thresholds", {})
    fades = settings.get("fades", ())
    high, low = settings["high"], settings["low"]
    force_enable = force_value = 0

    tracker = tr.Tracker(nco_offset)
    quality = qu.Quality()
    pending = [(nco_offset, tr.SLIP_NONE), (nco_offset, tr.SLIP_NONE)]

    stimulus, control = [], []
    broadcast, ends, corrections, events, words, posts, reports = [], [], [], [], [], [], []
    transmitted = 0
    equalities = []
    for symbol in range(symbols):
        flags = 0
        if symbol in restarts:
            flags |= RESTART
            nco_offset = hertz_to_word(restarts[symbol])
            event = tracker.restart(nco_offset)
            quality.restart()
            if event:
                events.append(event)
            pending = [(nco_offset, tr.SLIP_NONE), (nco_offset, tr.SLIP_NONE)]
        if symbol == settings.get("drift_from", (None,))[0]:
            channel.drift = settings["drift_from"][1]
        if symbol in forces:
            force_enable, force_value = forces[symbol]
            if force_enable:
                flags |= FORCE
                posts.append(quality.force(force_enable, force_value))
        if symbol in settings.get("collisions", ()):
            flags |= COLLIDE
        flags |= (FORCE_ENABLE if force_enable else 0) | (FORCE_VALUE if force_value else 0)

        word_in_use, slip_applied = pending.pop(0)
        channel.advance(word_in_use, slip_applied)
        channel.enabled = not any(first <= symbol < last for first, last in fades)
        channel.noisy = not any(first <= symbol < last for first, last in settings.get("clean", ()))
        channel.glitch = symbol in settings.get("glitches", ())
        if any(first <= symbol < last for first, last in settings.get("silence", ())):
            channel.enabled = channel.noisy = False
        bit = bits[transmitted - 1] if transmitted > 0 else 0
        transmitted += 1
        bins = channel.bins(bit)
        stimulus += [tr.pack(*bins[index]) for index in tr.BROADCAST_BINS]

        if symbol in aborts:
            flags |= ABORT
            control.append((flags, nco_offset, (high << 16) | low))
            event = tracker.restart(nco_offset)
            quality.restart()
            if event:
                events.append(event)
            pending = [(nco_offset, tr.SLIP_NONE), (nco_offset, tr.SLIP_NONE)]
            continue

        result = tracker.symbol(bins)
        if symbol in thresholds_at:
            trial = copy.deepcopy(quality)
            trial.symbol_end(result.signal, result.energy, result.bit, result.locked, result.block_sync,
                             result.block_pos, 0, 0, 0, 0)
            high, low = (relative(value, trial.code) for value in thresholds_at[symbol])
        control.append((flags, nco_offset, (high << 16) | low))
        broadcast += result.broadcast
        ends.append((result.bit, result.locked, result.block_sync, result.block_pos))
        corrections.append((result.corr_freq, result.corr_slip))
        if result.event:
            events.append(result.event)
        if result.scch is not None:
            words.append(result.scch)
        audio_before = quality.audio
        word, report = quality.symbol_end(result.signal, result.energy, result.bit, result.locked,
                                          result.block_sync, result.block_pos, high, low, force_enable,
                                          force_value)
        posts.append(word)
        reports.append(report)
        if flags & COLLIDE:
            posts.append(word)
        if result.locked and quality.valid and quality.code == (low if audio_before else high):
            equalities.append((symbol, "low" if audio_before else "high", quality.code, int(quality.audio)))
        pending.append((result.corr_freq, result.corr_slip))

    os.makedirs(directory, exist_ok=True)

    def write(file_name, lines):
        with open(os.path.join(directory, file_name), "w") as handle:
            handle.write("".join(line + "\n" for line in lines))

    write("bins.hex", ["%08x" % value for value in stimulus])
    write("control.hex", ["%08x %08x %08x" % record for record in control])
    write("broadcast.hex", ["%03x %08x %08x" % record for record in broadcast])
    write("ends.hex", ["%x %x %x %02x" % (bit, locked, sync, pos) for bit, locked, sync, pos in ends])
    write("corrections.hex", ["%08x %x" % record for record in corrections])
    write("events.hex", ["%x %07x" % record for record in events])
    write("words.hex", ["%08x" % word for word in words])
    write("posts.hex", ["%04x" % word for word in posts])
    write("reports.hex", ["%08x" % word for word in reports])
    write("counts.hex", ["%08x" % count for count in (symbols, len(broadcast), len(ends), len(corrections),
                                                        len(events), len(words), len(posts), len(reports))])
    return {
        "symbols": symbols,
        "events": events,
        "words": [hex(word) for word in words],
        "slips": sum(1 for _, slip in corrections if slip),
        "locked_at": next((n for n, end in enumerate(ends) if end[1]), None),
        "sync_at": next((n for n, end in enumerate(ends) if end[2]), None),
        "codes": [post & 0xFF for post in posts[-3:]],
        "equalities": equalities,
        "final_error_hz": (tr.to_signed(channel.offset_word - corrections[-1][0], 32) / WORD_UNITS
                           * SAMPLE_RATE),
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("directory")
    parser.add_argument("--verbose", action="store_true")
    arguments = parser.parse_args()
    for name, settings in CASES.items():
        summary = build(name, settings, os.path.join(arguments.directory, name))
        if arguments.verbose:
            print(name, summary)


if __name__ == "__main__":
    main()
