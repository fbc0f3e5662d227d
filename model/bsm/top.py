"""The receiver chain from the front end to the host results, composed of the unit models."""

from collections import deque

from bsm import fft, frontend, host, mixer, pids, quality, tracker


class Receiver:
    """Accepted samples in, result packets and blend words out, in the order the core makes them.

    The configuration is that of the host registers: NCO_OFFSET, THRESHOLDS,
    CONTROL (report and event enables) and BLEND_FORCE.
    """

    def __init__(self, nco_offset=0, thresholds=host.THRESHOLDS_RESET, control=host.CONTROL_RESET,
                 blend_force=0):
        self.nco_offset = nco_offset & 0xFFFFFFFF
        self.threshold_high = (thresholds >> 16) & 0xFFFF
        self.threshold_low = thresholds & 0xFFFF
        self.report_enable = bool(control & 2)
        self.event_enable = bool(control & 4)
        self.force_enable = bool(blend_force & 1)
        self.force_value = bool(blend_force & 2)
        self.table = mixer.twiddle_table()
        self.mixer = mixer.Mixer(self.nco_offset)
        self.tracker = tracker.Tracker(self.nco_offset)
        self.quality = quality.Quality()
        self.pids = pids.Receiver()
        self.window = deque(maxlen=fft.POINTS)
        self.accepted = 0
        self.packets = []          # (type, payload words)
        self.blend = []            # quality words posted to the blend
        self.report_samples = []   # accepted-sample index of the window end of each QUALITY report
        self.symbols = []          # per symbol: the tracker's result, the quality report, a decoded frame

    def _result(self, kind, payload):
        enabled = self.report_enable if kind == host.QUALITY else self.event_enable
        if enabled:
            self.packets.append((kind, list(payload)))
        return enabled

    def push(self, word):
        mixed, _, last = self.mixer.push(word)
        self.window.append(mixer.unpack(mixed))
        self.accepted += 1
        if last:
            self._symbol()

    def push_all(self, words):
        for word in words:
            self.push(word)

    def _symbol(self):
        spectrum = fft.transform(list(self.window), self.table)
        bins = {index: (int(spectrum[index][0]), int(spectrum[index][1])) for index in tracker.BROADCAST_BINS}
        result = self.tracker.symbol(bins)
        self.mixer.correct(result.corr_freq, result.corr_slip)

        words = {index: data for index, data, _ in result.broadcast}
        previous_words = {index: previous for index, _, previous in result.broadcast}
        _, decoded = self.pids.symbol(words, previous_words, result.locked, result.block_sync, result.block_pos)
        qual_word, report = self.quality.symbol_end(
            result.signal, result.energy, result.bit, result.locked, result.block_sync, result.block_pos,
            self.threshold_high, self.threshold_low, self.force_enable, self.force_value)

        if result.event is not None:
            self._result(host.EVENT, [host.event_word(*result.event)])
        if result.scch is not None:
            self._result(host.CONTROL_WORD, [result.scch])
        if decoded is not None:
            frame, crc_good, _ = decoded
            self._result(host.PIDS, host.pids_words(frame, crc_good))
        if self._result(host.QUALITY, [report]):
            self.report_samples.append(self.accepted - 1)
        self.blend.append(qual_word)
        self.symbols.append({"tracker": result, "report": report, "decoded": decoded})

    def restart(self):
        """acq_restart: the loss-of-lock event, if any, goes out as a result."""
        event = self.tracker.restart(self.nco_offset)
        if event is not None:
            self._result(host.EVENT, [host.event_word(*event)])
        self.mixer.restart(self.nco_offset)
        self.quality.restart()
        self.pids.restart()
        self.window.clear()

    def packet_words(self, start=0):
        words = []
        for kind, payload in self.packets[start:]:
            words += host.result_packet(kind, payload)
        return words


def tuner_counters(words, dropped=0):
    """SAMPLES_ACCEPTED, SAMPLES_DROPPED and SAMPLE_CRC after whole tuner words,
    of which the first `dropped` arrived before the twiddle table was ready."""
    events = [("source", False)]
    for n, word in enumerate(words):
        if n == dropped:
            events.append(("twiddle_ready", True))
        events.append(("tuner", word))
    result = frontend.front_end(events)
    return result.accepted, result.dropped, result.crc
