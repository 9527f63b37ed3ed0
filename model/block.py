# ============================================================================
# block.py    Block model: burst sequencing, grid, records and counters
# ============================================================================
"""Block model: run(beats, scenario) gives the m_axis words (tlast, tuser, tdata)."""

import bisect
import heapq

import numpy as np

from . import acquisition, fft, power, sig
from .common import COUNT_MAX, ROWS, bits_to_int, from_unsigned
from .config import Entry, Parser, Settings, REGISTER_RESET

class AmbiguousCase(Exception):
    """An outcome depends on cycle timing that the model does not know."""


# ----------------------------------------------------------------------------
# Timing bounds
# ----------------------------------------------------------------------------
class Timing:
    """Earliest or latest sample position of each event whose cycle timing is free."""

    def __init__(self, variant):
        assert variant in ("early", "late")
        self.late = variant == "late"

    def lock_delay(self):
        return 32 if self.late else 0

    def decision_delay(self, live):
        if self.late:
            return 2000 if live else 6000
        return 0

    def walk_delay(self, live):
        # A live last symbol needs at least 7,000 cycles of transform and readout,
        # which is more than 1,800 samples at 3.75 cycles per sample
        if self.late:
            return 6000
        return 1800 if live else 1


# ----------------------------------------------------------------------------
# Burst
# ----------------------------------------------------------------------------
class Burst:
    def __init__(self, number, detection, settings):
        self.number = number
        self.detection = detection
        self.settings = settings
        self.fall = None
        self.reference = None
        self.cfo = None
        self.theta = None
        self.windows = {}
        self.locked = False
        self.input_complete = False
        self.lsig_bits = [0] * 24
        self.rlsig_bits = [0] * 24
        self.siga_bits = [0] * 52
        self.flags = 0
        self.length = 0
        self.symbols = 0
        self.end = None
        self.accepted = False
        self.dropped = False
        self.abandoned = False
        self.formed = False
        self.ready = False
        self.snapshot = None
        self.grid = None
        self.table = None
        self.segments = None
        self.updates = []
        self.data_starts = []
        self.outcome = "incomplete"

    def set_flag(self, bit, value=True):
        if value:
            self.flags |= 1 << bit

    def sig_words(self):
        counters = self.snapshot
        word0 = (self.number << 48) | (self.flags << 32) | (self.symbols << 16) | self.length
        word1 = (bits_to_int(self.rlsig_bits) << 24) | bits_to_int(self.lsig_bits)
        word2 = bits_to_int(self.siga_bits)
        word3 = ((counters[3] << 48) | (counters[2] << 32) | (counters[1] << 16) | counters[0])
        return [(0, 1, word0), (0, 0, word1), (0, 0, word2), (1, 0, word3)]

    def grid_words(self):
        bins = self.settings.bins
        header = (self.number << 48) | (self.symbols << 32) | (bins << 24) | (ROWS << 16)
        entries = self.grid.words()
        words = [(0, 3, header)] + [(0, 2, value) for value in entries]
        words[-1] = (1, 2, words[-1][2])
        return words

    def words(self):
        words = self.sig_words()
        if self.accepted and not self.dropped:
            words += self.grid_words()
        return words


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------
UNLOCK, LSIG, DECISION, DATA0, COMPLETE, SEARCH, DETECT, LOCK = range(8)
INPUT = -1

# An invalid L-SIG ends the burst in the L-SIG symbol, but the RL-SIG guard interval
# repeats the end of L-SIG at the 256-sample lag and would detect the same burst again
RLSIG_END = 4352


class Block:
    def __init__(self, beats, scenario=None, timing="early", keep=False):
        self.scenario = scenario or {}
        self.timing = Timing(timing)
        self.keep = keep

        # split samples and configuration words, leaving out beats lost in live operation
        lost = set(self.scenario.get("lost", ()))
        real, imag, sample_beat, configs, losses = [], [], [], [], []
        for index, (_, last, user, data) in enumerate(beats):
            if index in lost:
                losses.append((len(real), index))
            elif user & 1:
                configs.append((len(real), data, user, last, index))
            else:
                real.append(from_unsigned(data & 0xFFFF, 16))
                imag.append(from_unsigned(data >> 16, 16))
                sample_beat.append(index)
        self.real = np.array(real, dtype=np.int64)
        self.imag = np.array(imag, dtype=np.int64)
        self.sample_beat = sample_beat
        self.configs = configs
        self.losses = losses
        self.count = len(real)

        # register timeline, independent of the table lock
        tracker = Parser()
        self.change_positions = [0]
        self.change_settings = [Settings(REGISTER_RESET)]
        for position, data, user, last, _ in configs:
            if "register" in tracker.word(data, user, last):
                settings = Settings(tracker.registers)
                if self.change_positions[-1] == position:
                    self.change_settings[-1] = settings
                else:
                    self.change_positions.append(position)
                    self.change_settings.append(settings)

        self.correlator = acquisition.Correlator(self.real, self.imag)
        self.detector = acquisition.Detector(self.correlator,
                                             list(zip(self.change_positions, self.change_settings)))
        self.parser = Parser()
        self.counters = [0, 0, 0, 0]
        self.bursts = []
        self.ingress = None
        self.number = 0
        self.events = []
        self.sequence = 0
        self.config_log = []

    # ------------------------------------------------------------------------
    # Event queue
    # ------------------------------------------------------------------------
    def push(self, sample, kind, burst=None):
        self.sequence += 1
        heapq.heappush(self.events, (2 * sample, kind, self.sequence, burst, sample))

    def settings_at(self, sample):
        return self.change_settings[bisect.bisect_right(self.change_positions, sample) - 1]

    def count_event(self, index, amount=1):
        self.counters[index] = min(self.counters[index] + amount, COUNT_MAX)

    def run(self):
        inputs = [(config[4], "config", index, config[0]) for index, config in enumerate(self.configs)]
        inputs += [(beat, "lost", beat, position) for position, beat in self.losses]
        for _, name, payload, position in sorted(inputs):
            self.sequence += 1
            heapq.heappush(self.events, (2 * position - 1, INPUT, self.sequence, (name, payload), position))
        self.push(0, SEARCH)
        while self.events:
            _, kind, _, payload, sample = heapq.heappop(self.events)
            if kind == INPUT:
                name, index = payload
                if name == "config":
                    self.config_word(index, sample)
                else:
                    self.lost_beat(index, sample)
            else:
                HANDLERS[kind](self, payload, sample)
        return self

    # ------------------------------------------------------------------------
    # Configuration
    # ------------------------------------------------------------------------
    def lock_state(self):
        locked = [burst for burst in self.bursts if burst.locked]
        settings = self.ingress.settings if self.ingress else self.parser.settings()
        return bool(locked), all(burst.input_complete for burst in locked), settings.live

    def config_word(self, index, sample):
        _, data, user, last, beat = self.configs[index]
        events = self.parser.word(data, user, last, self.lock_state)
        for event in events:
            if event == "drop":
                self.count_event(1)
            elif event == "table_discard":
                self.count_event(2)
        if self.keep:
            self.config_log.append((beat, sample, data, user, last, events))

    def lost_beat(self, beat, sample):
        settings = self.ingress.settings if self.ingress else self.settings_at(sample)
        if not settings.live:
            raise ValueError("beat %d lost in replay, where the source waits" % beat)
        self.count_event(3)
        if self.keep:
            self.config_log.append((beat, sample, 0, 0, 0, ["lost"]))

    # ------------------------------------------------------------------------
    # Acquisition
    # ------------------------------------------------------------------------
    def on_search(self, hold, sample):
        self.ingress = None
        if sample >= self.count:
            return
        detection = self.detector.next_detection(max(sample, hold or 0))
        if detection is not None:
            self.push(detection, DETECT)

    def on_detect(self, _, sample):
        self.number = (self.number + 1) & 0xFFFF
        burst = Burst(self.number, sample, self.settings_at(sample))
        burst.flags |= burst.settings.format << sig.FORMAT_SHIFT
        self.bursts.append(burst)
        self.ingress = burst
        delay = self.timing.lock_delay()
        if delay:
            self.push(sample + delay, LOCK, burst)
        else:
            burst.locked = True

        fall = self.detector.fall(sample, burst.settings)
        if fall == -1:
            return
        if fall is None:
            burst.abandoned = True
            burst.outcome = "abandoned"
            self.push(sample + acquisition.PLATEAU_LIMIT, UNLOCK, burst)
            self.push(sample + acquisition.PLATEAU_LIMIT + 1, SEARCH)
            return
        burst.fall = fall
        reference = fall - acquisition.FALL_OFFSET
        burst.reference = reference
        if reference + 1343 >= self.count:
            return
        burst.cfo = self.correlator.cfo_sum(reference)
        burst.theta = acquisition.cordic_angle(*burst.cfo)

        # legacy and SIG windows
        for name, offset, size, kind in acquisition.LEGACY_WINDOWS:
            start = reference + offset
            if start + size <= self.count:
                burst.windows[name] = self.window(burst, start, size, kind)

        live = burst.settings.live
        data0 = acquisition.data_start(reference, burst.settings.skip, 0)
        if reference + 3776 <= self.count:
            time = reference + 3775 + self.timing.decision_delay(live)
            if not live:
                time = min(time, data0 - 1)
            self.push(time, LSIG, burst)

    def window(self, burst, start, size, kind, index=0):
        y_r, y_i = acquisition.derotate(self.real, self.imag, start, size, burst.reference, burst.theta)
        passes = [] if self.keep else None
        tone_r, tone_i, shifts, exponent = fft.symbol(y_r, y_i, passes)
        window = {"start": start, "size": size, "kind": kind, "index": index,
                  "tone_r": tone_r, "tone_i": tone_i, "shifts": shifts, "exponent": exponent}
        if self.keep:
            window.update(y_r=y_r, y_i=y_i, passes=passes)
        return window

    # ------------------------------------------------------------------------
    # SIG decisions
    # ------------------------------------------------------------------------
    def tones(self, burst, name):
        window = burst.windows[name]
        return sig.primary_tones(window["tone_r"], window["tone_i"], burst.settings.primary)

    def on_lsig(self, burst, sample):
        burst.lsig_bits, burst.estimate = sig.decode_lsig(self.tones(burst, "LTF"), self.tones(burst, "LSIG"))
        parity_ok, rate_ok, length = sig.lsig_fields(burst.lsig_bits)
        burst.set_flag(sig.PARITY_OK, parity_ok)
        burst.set_flag(sig.RATE_OK, rate_ok)
        if not (parity_ok and rate_ok):
            burst.outcome = "lsig_invalid"
            self.form_record(burst)
            burst.ready = True
            burst.locked = False
            self.ingress = None
            self.push(sample + 1, SEARCH, burst.reference + RLSIG_END)
            return

        settings = burst.settings
        burst.length = length
        burst.flags |= (length % 3) << sig.LENGTH_MOD_SHIFT
        burst.symbols = acquisition.symbol_count(length, settings.skip)
        burst.end = acquisition.burst_end(burst.reference, length)
        if burst.reference + 7616 <= self.count:
            data0 = acquisition.data_start(burst.reference, settings.skip, 0)
            time = max(sample, burst.reference + 7615 + self.timing.decision_delay(settings.live))
            # A burst with N = 0 has no data symbol 0, so its live decision is never late
            if not settings.live:
                time = min(time, data0 - 1)
            elif burst.symbols and time >= data0 and burst.number not in self.scenario.get("late", set()):
                raise AmbiguousCase("burst %d: live decision may come after data symbol 0" % burst.number)
            self.push(time, DECISION, burst)

    def on_decision(self, burst, sample):
        settings = burst.settings
        rl_bits, _ = sig.decode_lsig(self.tones(burst, "LTF"), self.tones(burst, "RLSIG"))
        burst.rlsig_bits = rl_bits
        burst.set_flag(sig.RL_MATCH, rl_bits == burst.lsig_bits)
        burst.siga_bits = sig.decode_siga(self.tones(burst, "SIG1"), self.tones(burst, "SIG2"), burst.estimate)
        burst.set_flag(sig.CRC_OK, sig.crc_ok(burst.siga_bits))
        burst.set_flag(sig.FORMAT_OK, sig.format_ok(settings.format, burst.length % 3, burst.siga_bits))
        table_open = self.parser.table_open()
        late = burst.number in self.scenario.get("late", set())
        if late and not settings.live:
            raise ValueError("burst %d: LATE in replay, where data symbol 0 waits" % burst.number)
        if late and burst.symbols == 0:
            raise ValueError("burst %d: LATE with N = 0, which has no data symbol 0" % burst.number)
        burst.set_flag(sig.TABLE_OPEN, table_open)
        burst.set_flag(sig.LATE, late)
        required = sum(1 << bit for bit in (sig.PARITY_OK, sig.RATE_OK, sig.RL_MATCH, sig.CRC_OK, sig.FORMAT_OK))
        accept = (burst.flags & required) == required and not (table_open or late)

        if not accept:
            burst.outcome = "rejected"
            self.form_record(burst)
            burst.ready = True
            resume = burst.end if burst.end > sample else sample + 1
            self.push(resume, UNLOCK, burst)
            self.push(resume, SEARCH)
            return

        burst.accepted = True
        burst.set_flag(sig.ACCEPTED)
        burst.table = [Entry(word) for word in self.parser.table]
        burst.segments = power.walk(burst.table)
        burst.grid = power.Grid(settings.bins)
        if burst.symbols == 0:
            burst.outcome = "accepted"
            self.form_record(burst)
            if not burst.formed:
                burst.dropped = True
                burst.outcome = "dropped"
            burst.ready = True
            burst.locked = False
            self.ingress = None
            self.push(sample + 1, SEARCH)
            return
        data0 = acquisition.data_start(burst.reference, settings.skip, 0)
        if data0 < self.count:
            self.push(data0, DATA0, burst)

    # ------------------------------------------------------------------------
    # Data symbols
    # ------------------------------------------------------------------------
    def on_data0(self, burst, sample):
        settings = burst.settings
        if burst.number in self.scenario.get("grid_busy", set()):
            if not settings.live:
                raise ValueError("burst %d: dropped for a busy grid in replay, where data symbol 0 waits"
                                 % burst.number)
            burst.dropped = True
            burst.outcome = "dropped"
            self.count_event(0)
            self.push(burst.end, UNLOCK, burst)
            self.push(burst.end, SEARCH)
            return
        self.form_record(burst)
        if not burst.formed:
            burst.dropped = True
            burst.outcome = "dropped"
            self.push(burst.end, UNLOCK, burst)
            self.push(burst.end, SEARCH)
            return

        burst.outcome = "accepted"
        for symbol in range(burst.symbols):
            start = acquisition.data_start(burst.reference, settings.skip, symbol)
            if start + 4096 > self.count:
                return
            burst.data_starts.append(start)
            window = self.window(burst, start, 4096, 5, symbol)
            if self.keep:
                burst.windows["DATA%d" % symbol] = window
            else:
                burst.windows["DATA"] = window
            tone_power = power.tone_power(window["tone_r"], window["tone_i"], window["exponent"])
            updates = []
            burst.grid.symbol(tone_power, burst.segments, settings.bin_of(symbol), updates)
            burst.updates.append(updates)
        last = burst.data_starts[-1] + 4095
        self.push(last, COMPLETE, burst)

    def on_complete(self, burst, sample):
        burst.input_complete = True
        burst.ready = True
        self.ingress = None
        self.push(sample + 1, SEARCH)
        self.push(sample + self.timing.walk_delay(burst.settings.live), UNLOCK, burst)

    def on_unlock(self, burst, sample):
        burst.locked = False

    def on_lock(self, burst, sample):
        burst.locked = True

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------
    def form_record(self, burst):
        if burst.number in self.scenario.get("record_full", set()):
            self.count_event(0)
            return
        burst.snapshot = tuple(self.counters)
        self.counters = [0, 0, 0, 0]
        burst.formed = True

    def words(self):
        words = []
        for burst in self.bursts:
            if not burst.formed:
                continue
            if not burst.ready:
                break
            words += burst.words()
        return words


HANDLERS = {
    UNLOCK: Block.on_unlock,
    LSIG: Block.on_lsig,
    DECISION: Block.on_decision,
    DATA0: Block.on_data0,
    COMPLETE: Block.on_complete,
    SEARCH: Block.on_search,
    DETECT: Block.on_detect,
    LOCK: Block.on_lock,
}


# ----------------------------------------------------------------------------
# Runs with an optional reset
# ----------------------------------------------------------------------------
class Result:
    def __init__(self, words, parts_before, blocks):
        self.words = words
        self.parts_before = parts_before
        self.words_before = [word for part in parts_before for word in part]
        self.blocks = blocks


def run(beats, scenario=None, resets=None, timing="early", keep=False):
    """resets = [(reset beat, resume beat), ...]; scenario may hold 'before' (the first part) and 'after'.

    Scenario keys give what depends on cycle timing: 'lost' (beat indices of the part lost in
    live operation), 'late', 'grid_busy' and 'record_full' (burst numbers).
    """
    scenario = scenario or {}
    if not resets:
        block = Block(beats, scenario, timing, keep).run()
        return Result(block.words(), [], [block])
    blocks = []
    start = 0
    for index, (reset_beat, resume_beat) in enumerate(resets):
        part = scenario.get("before" if index == 0 else "after", {})
        blocks.append(Block(beats[start:reset_beat], part, timing, keep).run())
        start = resume_beat
    blocks.append(Block(beats[start:], scenario.get("after", {}), timing, keep).run())
    return Result(blocks[-1].words(), [block.words() for block in blocks[:-1]], blocks)
