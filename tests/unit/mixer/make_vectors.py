import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from bsm import mixer  # noqa: E402

SEED = 5
MAX_SYMBOLS = 16           # correction slots per segment in corrections.hex

# Each segment starts from a restart. "how" is the way the bench starts it:
# core reset, acq_restart in the cycle that offers the first sample, or
# acq_restart alone while earlier samples are still in the rotator, timed on
# the rotator's hand-over or on its last step.
SEGMENTS = [
    {"how": "reset", "offset": 0x01234567, "samples": 15300},
    {"how": "restart_with_sample", "offset": 0xFF0F0F0F, "samples": 9000},
    {"how": "restart_alone", "offset": 0x00000000, "samples": 6000},
    {"how": "reset", "offset": 0x7FFFFFFF, "samples": 5000},
    {"how": "restart_in_last_step", "offset": 0x80000000, "samples": 3000},
]

HOW_CODE = {"reset": 1, "restart_with_sample": 2, "restart_alone": 3, "restart_in_last_step": 4}

# FFT start and correction delays (cycles) by segment and symbol. The default
# is a few cycles and about 900 cycles. Symbol 1 of segment 0 comes back after
# symbol 3 has begun, so index 0 of symbol 3 must stall. Symbol 2's correction
# is late and symbol 3's FFT starts late, so index 0 of symbol 4 sees one FFT
# outstanding and one finished window not yet started.
DELAYS = {
    (0, 1): (6, 30000),
    (0, 2): (4, 24000),
    (0, 3): (700, 900),
    (1, 0): (40, 20000),
}

# Long input pauses before a sample, so that a correction is already queued
# when the following symbol begins (segment, sample number, cycles).
PAUSES = [(0, 2160, 20000), (1, 2 * 2160, 25000)]


def sample_word(rng):
    pick = rng.random()
    if pick < 0.01:
        i, q = rng.choice([(-32768, -32768), (32767, -32768), (-32768, 32767), (32767, 32767)])
    elif pick < 0.2:
        i, q = rng.randint(-300, 300), rng.randint(-300, 300)
    else:
        i, q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    return mixer.pack(i, q)


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)

    samples = []
    events = []
    expected = []
    corrections = []
    meta = []
    for number, segment in enumerate(SEGMENTS):
        slots = []
        for symbol in range(MAX_SYMBOLS):
            frequency = rng.getrandbits(32)
            slip = rng.choice([mixer.SLIP_NONE, mixer.SLIP_LONGER, mixer.SLIP_SHORTER, 2])
            if symbol < 2:
                slip = (mixer.SLIP_LONGER, mixer.SLIP_SHORTER)[symbol]
            fft_delay, correction_delay = DELAYS.get((number, symbol), (rng.randint(2, 12), rng.randint(600, 1200)))
            slots.append((frequency, slip, fft_delay, correction_delay))
        words = [sample_word(rng) for _ in range(segment["samples"])]
        result = mixer.run(words, segment["offset"], [(f, s) for f, s, _, _ in slots])

        pauses = {sample: cycles for seg, sample, cycles in PAUSES if seg == number}
        for index, (word, (mixed, first, last)) in enumerate(zip(words, result)):
            start = HOW_CODE[segment["how"]] if index == 0 else 0
            pause = pauses.get(index, 0)
            events.append((pause << 8) | start)
            samples.append(word)
            expected.append((int(first) << 33) | (int(last) << 32) | mixed)
        for frequency, slip, fft_delay, correction_delay in slots:
            corrections.append((correction_delay << 48) | (fft_delay << 36) | (slip << 32) | frequency)
        meta.append(segment["offset"])

    (out / "samples.hex").write_text("".join(f"{w:08x}\n" for w in samples))
    (out / "events.hex").write_text("".join(f"{w:08x}\n" for w in events))
    (out / "expected.hex").write_text("".join(f"{w:09x}\n" for w in expected))
    (out / "corrections.hex").write_text("".join(f"{w:016x}\n" for w in corrections))
    (out / "offsets.hex").write_text("".join(f"{w:08x}\n" for w in meta))
    (out / "twiddle.hex").write_text("".join(f"{w:08x}\n" for w in mixer.twiddle_words()))
    (out / "counts.txt").write_text(f"{len(samples)} {len(SEGMENTS)}\n")
    print(f"{len(samples)} samples in {len(SEGMENTS)} segments written to {out}")


if __name__ == "__main__":
    main()
