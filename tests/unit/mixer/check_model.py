import cmath
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))
from bsm import mixer  # noqa: E402

TWIDDLE_LIMIT = 1.5        # LSB of Q1.15
SAMPLE_LIMIT = 1.5         # LSB of the mixer output

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print("FAIL", message)


# CONSTANTS
expected_atan = tuple(round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** mixer.ANGLE_BITS) for i in range(16))
check(mixer.ATAN_TABLE == expected_atan, "arctangent table")
check(mixer.FILL_INPUT == round(2 ** 16 / mixer.cordic_gain()), "fill input")

# TWIDDLE TABLE AGAINST IDEAL
table = mixer.twiddle_table()
worst = 0.0
differ = 0
for k, (cos, sin) in enumerate(table, start=1):
    angle = 2 * math.pi * k / 2048
    ideal_cos = min(32767.0, 32768 * math.cos(angle))
    ideal_sin = 32768 * math.sin(angle)
    worst = max(worst, abs(cos - ideal_cos), abs(sin - ideal_sin))
    differ += (cos != min(32767, round(32768 * math.cos(angle)))) + (sin != round(32768 * math.sin(angle)))
print(f"FIGURE twiddle_max_error_lsb {worst:.3f}")
print(f"FIGURE twiddle_values_off_rounded {differ} of 512")
check(table[0][0] == 32767, "cos(2 pi / 2048) saturates to 32767")
check(worst <= TWIDDLE_LIMIT, f"twiddle error {worst:.3f} LSB")

# SAMPLES AGAINST IDEAL ROTATION
rng = random.Random(3)
gain = mixer.cordic_gain() / 4
worst = 0.0
square = 0.0
count = 20000
for n in range(count):
    i, q = rng.randint(-32768, 32767), rng.randint(-32768, 32767)
    if n < 4:
        i, q = (-32768, -32768) if n < 2 else (32767, -32768)
    angle = rng.getrandbits(32)
    out_i, out_q = mixer.unpack(mixer.mix_sample(mixer.pack(i, q), angle))
    ideal = complex(i, q) * cmath.exp(2j * math.pi * angle / 2 ** 32) * gain
    error = max(abs(out_i - ideal.real), abs(out_q - ideal.imag))
    worst = max(worst, error)
    square += abs(complex(out_i, out_q) - ideal) ** 2
print(f"FIGURE mixer_max_error_lsb {worst:.3f}")
print(f"FIGURE mixer_rms_error_lsb {math.sqrt(square / count):.3f}")
check(worst <= SAMPLE_LIMIT, f"mixer error {worst:.3f} LSB")

# SYMBOL LENGTHS AND CORRECTION SCHEDULE
corrections = [(0x100, 1), (0x200, 3), (0x300, 2), (0x400, 0)]
words = [mixer.pack(1000, 0)] * (6 * 2160)
result = mixer.run(words, 0x10, corrections)
firsts = [n for n, (_, first, _) in enumerate(result) if first]
check(firsts[:6] == [0, 2160, 4320, 6481, 8640, 10800], f"symbol starts {firsts[:6]}")
model = mixer.Mixer(0x10)
for n in range(2160 * 2 + 1):
    model.push(words[n])
check(model.frequency == 0x10, "frequency before symbol 2")
model = mixer.Mixer(0x10)
model.correct(0x100, 1)
for n in range(2160 * 2 + 1):
    model.push(words[n])
check(model.frequency == 0x100 and model.angle == (-(0x10 * 2160 * 2 + 0x100)) & 0xFFFFFFFF, "word change at index 0")

if failures:
    sys.exit(1)
print("model checks passed")
