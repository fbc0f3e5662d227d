FILTER_SHIFT = 4
MANTISSA_BITS = 3
CODE_OFFSET = 76          # 8 for the factor 2 in the SNR, 68 for the subcarrier spacing in dB-Hz
CODE_MAX = 255
DB_PER_CODE = 0.37629     # 10 log10(2) / 8


def log_code(value):
    """8 e + m: e is the position of the leading one, m the three bits below it."""
    if value <= 0:
        return 0
    exponent = value.bit_length() - 1
    mantissa = ((value << MANTISSA_BITS) >> exponent) & ((1 << MANTISSA_BITS) - 1)
    return (exponent << MANTISSA_BITS) | mantissa


def cdno_code(signal, noise):
    if signal == 0:
        return 0
    if noise == 0:
        return CODE_MAX
    code = log_code(signal) - log_code(noise) + CODE_OFFSET
    return max(0, min(CODE_MAX, code))


def cdno_db_hz(code):
    return code * DB_PER_CODE


def quality_word(audio, forced, locked, block_sync, valid, code):
    return (audio << 15) | (forced << 14) | (locked << 13) | (block_sync << 12) | (valid << 11) | code


class Quality:
    """The filters hold 16 times the average, which leaves their ratio as it is."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.previous_energy = 0
        self.have_previous = False
        self.signal_filter = 0
        self.noise_filter = 0
        self.valid = False
        self.code = 0
        self.audio = False
        self.locked = False
        self.block_sync = False

    def word(self, force_enable, force_value):
        audio = force_value if force_enable else self.audio
        return quality_word(int(audio), int(force_enable), int(self.locked), int(self.block_sync),
                            int(self.valid), self.code)

    def force(self, force_enable, force_value):
        """force_post: the word posted at once."""
        return self.word(force_enable, force_value)

    def symbol_end(self, signal, energy, bit, locked, block_sync, block_pos, threshold_high, threshold_low,
                   force_enable, force_value):
        """One symbol from the tracker's sums; returns (qual_word, report_word).

        signal is |Re sum X conj(Y)| over the references and energy is sum |X|^2.
        """
        measured = self.have_previous
        instant = 0
        if measured:
            noise = max(energy + self.previous_energy - 2 * signal, 0)
            self.signal_filter += signal - (self.signal_filter >> FILTER_SHIFT)
            self.noise_filter += noise - (self.noise_filter >> FILTER_SHIFT)
            self.valid = True
            instant = cdno_code(signal, noise)
        self.code = cdno_code(self.signal_filter, self.noise_filter) if self.valid else 0

        self.locked = bool(locked)
        self.block_sync = bool(block_sync)
        if not (locked and self.valid):
            self.audio = False
        elif self.audio:
            self.audio = self.code >= threshold_low
        else:
            self.audio = self.code >= threshold_high

        self.previous_energy = energy
        self.have_previous = True

        word = self.word(force_enable, force_value)
        report = (instant << 24) | (int(bit) << 23) | (int(block_sync) << 22)
        report |= ((block_pos & 0x1F) << 17) | (int(measured) << 16) | word
        return word, report
