"""Block-aligned FM IBOC-like test signal for injection and tuner stimulus."""

import numpy as np

from bsm import pids, tracker

POINTS = 2048
GUARD = 112
SYMBOL_SAMPLES = GUARD + POINTS
SAMPLE_RATE = 744187.5
FULL_SCALE = 32767

# Primary sidebands: the references span 356 to 546 on each side.
UPPER_BAND = range(356, 547)
LOWER_BAND = range(POINTS - 546, POINTS - 355)


def data_bins():
    used = set(tracker.BROADCAST_BINS)
    return [k for k in list(UPPER_BAND) + list(LOWER_BAND) if k not in used]


def reference_states(control_words):
    """Differential state of the references for each symbol: symbol 0 is the
    reference at state 0, then one symbol per control word bit."""
    states = [0]
    for word in control_words:
        states += tracker.differential_states(tracker.control_bits(word), states[-1])
    return states


def pids_phases(frames):
    """PIDS phases in eighths of a turn for each symbol, symbol 0 at phase 0."""
    transmitter = pids.Transmitter()
    phases = [tuple(transmitter.phases)]
    for frame in frames:
        phases += transmitter.block(frame)
    return phases


def symbol_spectra(control_words, frames, symbols, with_data=True, seed=1, pids_amplitude=1.0,
                   flipped_references=None):
    """Subcarrier values of each symbol, shape (symbols, 2048), at unit amplitude
    but for the PIDS subcarriers, which get pids_amplitude (one value, or one
    per symbol). flipped_references maps a symbol to the reference bins that
    it sends with the wrong sign."""
    states = reference_states(control_words)
    phases = pids_phases(frames)
    if len(states) < symbols or len(phases) < symbols:
        raise ValueError(f"{symbols} symbols need more control words or PIDS frames")
    rng = np.random.default_rng(seed)
    data = data_bins()
    pids_amplitudes = np.broadcast_to(np.asarray(pids_amplitude, dtype=np.float64), (symbols,))
    flipped_references = flipped_references or {}
    spectra = np.zeros((symbols, POINTS), dtype=np.complex128)
    for s in range(symbols):
        for index in tracker.REFERENCE_BINS:
            sign = -1.0 if index in flipped_references.get(s, ()) else 1.0
            spectra[s, index] = tracker.reference_value(index, states[s], sign)
        for index, phase in zip(pids.PIDS_BINS, phases[s]):
            spectra[s, index] = pids_amplitudes[s] * np.exp(2j * np.pi * phase / 8)
        if with_data:
            quadrants = rng.integers(0, 4, len(data))
            spectra[s, data] = np.exp(2j * np.pi * (quadrants + 0.5) / 4)
    return spectra


def time_signal(spectra, delay_samples=0.0):
    """OFDM symbols with cyclic prefix: x[n] = sum_k X[k] exp(j 2 pi k n / 2048), each symbol
    delayed by delay_samples, one value for all symbols or one per symbol (fractions allowed)."""
    delays = np.broadcast_to(np.asarray(delay_samples, dtype=np.float64), (spectra.shape[0],))
    if np.any(delays):
        subcarrier = np.fft.fftfreq(POINTS) * POINTS
        spectra = spectra * np.exp(-2j * np.pi * np.outer(delays, subcarrier) / POINTS)
    body = np.fft.ifft(spectra, axis=1) * POINTS
    return np.concatenate([body[:, -GUARD:], body], axis=1).reshape(-1)


def to_words(signal, peak):
    """Scale so that the largest I or Q is `peak` and round to 16-bit sample words."""
    largest = max(np.max(np.abs(signal.real)), np.max(np.abs(signal.imag)))
    scaled = signal * (peak / largest)
    i_values = np.round(scaled.real).astype(np.int64)
    q_values = np.round(scaled.imag).astype(np.int64)
    if np.max(np.abs(i_values)) > FULL_SCALE or np.max(np.abs(q_values)) > FULL_SCALE:
        raise ValueError("test signal clips")
    return [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in zip(i_values, q_values)]


def block_signal(control_words, frames, symbols, offset_hz=0.0, snr_db=None, delay_samples=0.0,
                 peak=0.5 * FULL_SCALE, with_data=True, seed=1, pids_amplitude=1.0, flipped_references=None):
    """Sample words of `symbols` symbols, block-aligned: symbol 0 is the
    differential reference and symbols 1 to 32 carry block 0.

    control_words and frames give one control word and one PIDS frame per
    block. offset_hz shifts the whole signal in frequency. snr_db, when given,
    adds complex white noise at that ratio of mean signal power to noise power
    over the whole band. delay_samples moves the symbols late against the
    receiver's window, which the timing loop corrects by slips.
    pids_amplitude and flipped_references are passed to symbol_spectra.
    """
    spectra = symbol_spectra(control_words, frames, symbols, with_data, seed, pids_amplitude, flipped_references)
    signal = time_signal(spectra, delay_samples)
    if offset_hz:
        n = np.arange(len(signal))
        signal = signal * np.exp(2j * np.pi * offset_hz * n / SAMPLE_RATE)
    if snr_db is not None:
        rng = np.random.default_rng(seed + 1000)
        power = np.mean(np.abs(signal) ** 2)
        sigma = np.sqrt(power / 10 ** (snr_db / 10) / 2)
        signal = signal + sigma * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    return to_words(signal, peak)


def nco_word(offset_hz):
    """NCO frequency word that removes offset_hz: signed, 2^-32 cycles per sample."""
    return int(round(offset_hz / SAMPLE_RATE * 2 ** 32)) & 0xFFFFFFFF


def noise_words(samples, rms, seed=1):
    """Complex white noise of the given RMS per component, as sample words."""
    rng = np.random.default_rng(seed)
    noise = rms * (rng.standard_normal(samples) + 1j * rng.standard_normal(samples))
    i_values = np.clip(np.round(noise.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    q_values = np.clip(np.round(noise.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return [((int(i) & 0xFFFF) << 16) | (int(q) & 0xFFFF) for i, q in zip(i_values, q_values)]


def word_rms(words):
    """RMS of the I and Q components of sample words."""
    values = []
    for word in words:
        for part in (word >> 16, word & 0xFFFF):
            values.append(part - 0x10000 if part & 0x8000 else part)
    return float(np.sqrt(np.mean(np.square(np.asarray(values, dtype=np.float64)))))
