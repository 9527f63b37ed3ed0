# ============================================================================
# cases.py    Test vector cases for the top-level testbench
# ============================================================================
"""Writes the bench vectors: python3 -m model.cases [case ...] (default: every case)."""

import ast
import bisect
import sys
import time
from pathlib import Path

from . import acquisition, block
from .config import register_packet, table_packet
from .generator import FORMATS, REFERENCE_OFFSET, Burst, Stream

ROOT = Path(__file__).resolve().parent.parent
CASE_ROOT = ROOT / "tests" / "cases"
# R within 64 samples of the L-STF end keeps every window in its guard interval and the CFO lag in the L-LTF
REFERENCE_TOLERANCE = 64
CONFIG_MARGIN = 64
# 24 samples at this gap end about 130 cycles before the L-SIG result of the reject case's parity burst in
# the RTL (LANES = 2). The burst then ends near R+3920 on back-to-back samples, and a search started there,
# before R+4076, would find its RL-SIG guard interval. Retune the gap when the SIG path latency changes.
PARITY_GAP = 197
# Each part of the reset case's write sweep is cut this many samples after R, after its SIG record,
# while the engine transforms the RL-SIG window and the SIG1 window takes one sample per cycle. Sixteen
# cuts one sample apart then put the first reset edge on every offset of the engine's 16-cycle frame.
SWEEP_OFFSET = 6100
SWEEP_RESETS = 16
# A part that ends with all its records out gets this many zero samples before its reset. The tail is added
# by build() and not by the stream, because a longer stream draws different noise for every sample.
QUIET_TAIL = 6000

# resource unit sizes per bandwidth, laid out in this order
UNIT_SIZES = {
    20: (106, 106),
    40: (242, 106, 106, 26),
    80: (484, 242, 106, 52, 52, 26, 26),
    160: (996, 484, 242, 106, 106, 52, 26),
    320: (996, 996, 26, 996, 484, 242, 106, 106, 52, 26),
}


def plan(bandwidth, stations, gains=(0, -2, -4)):
    sizes = UNIT_SIZES[bandwidth]
    assert len(stations) == len(sizes)
    return [(station, size, "16qam" if index % 2 else "qpsk", gains[index % len(gains)])
            for index, (station, size) in enumerate(zip(stations, sizes))]


def control(form, primary, live=0, enable=1):
    return live | (enable << 1) | (FORMATS[form] << 2) | (primary << 4)


def registers(form, primary, skip, bins=1, bin_symbols=1, live=0, threshold=5, power_min=1024):
    return register_packet(0, [control(form, primary, live), threshold | (power_min << 8),
                               skip, bins | (bin_symbols << 16)])


# ----------------------------------------------------------------------------
# Case description
# ----------------------------------------------------------------------------
class Case:
    def __init__(self, name, live=False, backpressure=False, noise=-55.0, seed=1):
        self.name = name
        self.live = live
        self.backpressure = backpressure
        self.stream = Stream(seed=seed, noise=noise)
        if live:
            self.stream.live(0)
        self.parts = [self.stream]
        self.expect = [[]]
        self.hold = None
        self.hold_at_grid_end = False
        self.holds = []
        self.reset = None
        self.reset_at = []
        self.first_reset_cuts = False
        self.reset_cycles = 1
        self.markers = False
        self.scenario = {}
        self.notes = []

    def add(self, burst, outcome, length=None):
        start = self.parts[-1].add(burst, length)
        reference = start + REFERENCE_OFFSET
        data = [acquisition.data_start(reference, burst.skip, i) for i in range(burst.symbols)]
        place = {"start": start, "reference": reference, "data": data,
                 "last": data[-1] + 4095 if data else None}
        self.expect[-1].append((burst, outcome, place))
        return place

    def new_part(self, noise=-55.0, seed=2):
        self.parts.append(Stream(seed=seed, noise=noise))
        self.expect.append([])
        return self.parts[-1]

    def end_part(self):
        """One-cycle reset after the current part and a quiet tail, once every record of the part is out."""
        self.reset_at.append(self.parts[-1].length + QUIET_TAIL)

    def hold_part(self, start, end):
        """Further m_axis hold over samples start to end of the current part."""
        self.holds.append((len(self.parts) - 1, start, end))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------
def case_workload():
    case = Case("workload", seed=11)
    case.markers = True
    stream = case.stream
    stations = list(range(10, 20))
    first = Burst("eht_mu", 320, 2, plan(320, stations), symbols=9, cfo=35e3, seed=111)
    second = Burst("eht_mu", 320, 11, plan(320, stations), symbols=9, cfo=-52e3, seed=112)
    stream.config(0, registers("eht_mu", 2, first.skip, bins=3, bin_symbols=3))
    stream.config(0, table_packet(first.entries))
    stream.idle(400)
    case.add(first, "accepted")
    stream.config(stream.length + 300, register_packet(0, [control("eht_mu", 11)]))
    stream.idle(600)
    case.add(second, "accepted")
    stream.idle(300)
    case.notes.append("Sustained replay of two 320 MHz EHT MU bursts of 9 data symbols, BINS 3 and BIN_SYMBOLS 3.")
    return case


def case_he_tb():
    case = Case("he_tb", live=True, seed=21)
    stream = case.stream
    first = Burst("he_tb", 40, 3, plan(40, [20, 21, 22, 23]), symbols=2, cfo=25e3, seed=121)
    second = Burst("he_tb", 80, 9, plan(80, list(range(30, 37))), symbols=2, cfo=-41e3, seed=122)
    stream.config(0, registers("he_tb", 3, first.skip, bins=2, bin_symbols=1, live=1,
                               threshold=6, power_min=2048))
    stream.config(0, table_packet(sorted(first.entries + second.entries)))
    stream.idle(400)
    case.add(first, "accepted")
    stream.config(stream.length + 400, register_packet(0, [control("he_tb", 9, live=1)]))
    stream.idle(800)
    case.add(second, "accepted")
    stream.idle(300)
    case.notes.append("Live input, DETECT THRESHOLD 6 and POWER_MIN 2048, one table for both bands.")
    return case


def case_he_mu():
    case = Case("he_mu", backpressure=True, noise=None, seed=31)
    stream = case.stream
    first = Burst("he_mu", 160, 5, plan(160, list(range(40, 47))), symbols=2, sig_b=2, cfo=18e3, seed=131)
    second = Burst("he_mu", 20, 12, plan(20, [50, 51]), symbols=1, sig_b=1, cfo=-33e3, seed=132)
    stream.config(0, registers("he_mu", 5, first.skip, bins=1))
    stream.config(0, table_packet(first.entries))
    stream.idle(300)
    place = case.add(first, "accepted")

    # the table header waits in replay until the first burst's last walk
    stream.config(place["last"] + 200, table_packet(second.entries))
    stream.config(place["last"] + 200, registers("he_mu", 12, second.skip, bins=1))
    stream.idle(600)
    case.add(second, "accepted")
    stream.idle(300)
    case.notes.append("Replay with random output backpressure, idle gaps of zeros, a table packet right after "
                      "the first burst's last data symbol (waits, accepted, used by the second burst).")
    return case


def case_eht_tb():
    case = Case("eht_tb", backpressure=True, seed=41)
    stream = case.stream
    stations = list(range(60, 69)) + [200]
    first = Burst("eht_tb", 320, 14, plan(320, stations), symbols=2, cfo=47e3, seed=141)
    second = Burst("eht_tb", 80, 1, plan(80, list(range(70, 77))), symbols=1, ltf_size=4, cfo=-21e3, seed=142)
    stream.config(0, registers("eht_tb", 14, first.skip, bins=0, bin_symbols=0))
    stream.config(0, table_packet(first.entries))
    stream.idle(350)
    place = case.add(first, "accepted")
    stream.config(place["last"] + 300, table_packet(second.entries))
    stream.config(place["last"] + 300, registers("eht_tb", 1, second.skip, bins=7, bin_symbols=0))
    stream.idle(500)
    case.add(second, "accepted")
    stream.idle(300)
    case.notes.append("Replay with random output backpressure. Station 200 is counted in row 148. "
                      "BINS 0 acts as 1 for the first burst, BINS 7 acts as 6 for the second.")
    return case


def case_eht_mu():
    case = Case("eht_mu", live=True, backpressure=True, seed=51)
    stream = case.stream
    first = Burst("eht_mu", 320, 7, plan(320, list(range(80, 90))), symbols=3, sig_b=1, cfo=57e3, seed=151)
    second = Burst("eht_mu", 160, 10, plan(160, list(range(90, 97))), symbols=1, sig_b=2, cfo=-29e3, seed=152)
    stream.config(0, registers("eht_mu", 7, first.skip, bins=7, bin_symbols=1, live=1))
    stream.config(0, table_packet(first.entries))
    stream.idle(400)
    case.add(first, "accepted")
    stream.config(stream.length + 300, registers("eht_mu", 10, second.skip, bins=7, bin_symbols=1, live=1))
    stream.idle(700)
    case.add(second, "accepted")
    stream.idle(300)
    case.notes.append("Live input with random output backpressure. The second burst is measured with the "
                      "first burst's table. BINS 7 acts as 6.")
    return case


def case_reject():
    case = Case("reject", seed=61)
    stream = case.stream
    good = Burst("he_mu", 80, 2, plan(80, list(range(100, 107))), symbols=1, sig_b=1, ltf_size=4, cfo=31e3,
                 seed=165)
    bursts = [
        (Burst("eht_mu", 80, 2, preamble_only=True, cfo=26e3, seed=161), "rejected"),
        (Burst("he_mu", 80, 2, preamble_only=True, crc_error=True, cfo=-38e3, seed=162), "rejected"),
        (Burst("he_tb", 80, 2, preamble_only=True, parity_error=True, cfo=44e3, seed=163), "lsig_invalid"),
    ]
    stream.config(0, registers("he_mu", 2, 0, bins=1))
    stream.config(0, table_packet(good.entries))
    stream.idle(300)
    places = []
    for burst, outcome in bursts:
        places.append(case.add(burst, outcome))
        stream.idle(400)

    # slow source after the parity burst's L-SIG window, so that the burst ends before R+4352
    parity = places[2]["reference"]
    stream.pace(parity + 3776, parity + 3800, PARITY_GAP)

    # SKIP for the good burst is written inside the legacy frame and takes effect at the next search
    legacy = Burst("legacy", 80, 2, legacy_length=3, cfo=-15e3, seed=164)
    place = case.add(legacy, "rejected")
    stream.config(place["reference"] + 3000, register_packet(2, [good.skip]))
    stream.idle(place["reference"] + 3840 + 5120 - stream.length)
    case.add(good, "accepted")
    stream.idle(300)
    case.notes.append("SKIP is 0 for the first four bursts, so replay holds the input at their data symbol 0 "
                      "position until the SIG decision. The third burst fails the L-SIG parity and ends at "
                      "its L-SIG, and its RL-SIG guard interval must not detect it again. The source slows "
                      "down for 24 samples after that burst's L-SIG window, so that its L-SIG result comes "
                      "before R+4352 while samples arrive in every cycle. The good burst "
                      "starts 16 us after the legacy frame's L-SIG ends.")
    return case


def case_live_backpressure():
    case = Case("live_backpressure", live=True, seed=71)
    stream = case.stream
    stations = list(range(110, 117))
    bursts = [Burst("eht_tb", 160, 3, plan(160, stations), symbols=1, ltf_size=4, cfo=cfo, seed=seed)
              for cfo, seed in ((33e3, 171), (-45e3, 172), (52e3, 173))]
    stream.config(0, registers("eht_tb", 3, bursts[0].skip, bins=1, live=1))
    stream.config(0, table_packet(bursts[0].entries))
    stream.idle(400)
    first = case.add(bursts[0], "accepted")
    stream.idle(600)
    second = case.add(bursts[1], "dropped")
    case.scenario["grid_busy"] = {2}

    # packet without its first word, then a table packet cut by the next header
    gap = stream.length
    stream.config(gap + 100, [(0x00000013, 1, 0), (0x00040005, 1, 0), (0x00000000, 1, 1)], spread=3)
    cut_table = table_packet(bursts[0].entries[:3])[:3]
    stream.config(gap + 200, cut_table, spread=2)
    stream.config(gap + 220, registers("eht_tb", 3, bursts[0].skip, bins=1, live=1))
    stream.idle(600)
    case.add(bursts[2], "accepted")
    stream.idle(300)

    # the record queue is empty by then, so only the unsent last grid word keeps the grid busy
    case.hold = (first["data"][0], second["data"][0] + 300)
    case.hold_at_grid_end = True
    case.notes.append("m_axis_tready falls while the second-last word of the first burst's grid record is "
                      "offered and stays low until after the second burst's data symbol 0. The last grid "
                      "word has not been offered then, so the second burst finds the grid clear unfinished "
                      "and is dropped. Three configuration words without a first-word mark are dropped, and "
                      "a table packet of two entries is ended by the next header. The third burst's record "
                      "counts both.")

    # burst without data symbols, after a one-cycle reset
    case.end_part()
    part = case.new_part(seed=161)
    part.live(0)
    burst = Burst("he_tb", 20, 0, preamble_only=True, cfo=-29e3, seed=261)
    part.config(0, registers("he_tb", 0, 0, bins=1, bin_symbols=1, live=1))
    part.idle(300)
    case.add(burst, "accepted")
    part.idle(600)
    case.notes.append("The first part ends with %s samples of zeros, in which its last records are sent "
                      "before a one-cycle reset. After the reset, an HE TB burst with LENGTH 4 and SKIP 0 "
                      "gives N = 0. Its SIG decision may come after the position of data symbol 0. "
                      "Because the burst has no data symbol 0, it is accepted without LATE and gets a "
                      "grid record of zeros (specification, sections 5.7 to 5.9)." % format(QUIET_TAIL, ","))
    return case


def case_saturation():
    case = Case("saturation", seed=81)
    stream = case.stream
    first = Burst("eht_tb", 320, 0, [(3, 2000, "16qam", 0), (140, 26, "qpsk", -30), (3, 2030, "16qam", 0)],
                  symbols=2,
                  level=-6, cfo=22e3, seed=181)
    second = Burst("he_mu", 80, 6, [(5, 484, "qpsk", 0), (6, 242, "16qam", 0), (141, 26, "16qam", -30)],
                   symbols=1, level=-3, cfo=-36e3, seed=182)
    stream.config(0, registers("eht_tb", 0, first.skip, bins=2, bin_symbols=1))
    stream.config(0, table_packet(first.entries))
    stream.idle(300)
    place = case.add(first, "accepted")
    stream.config(place["last"] + 200, table_packet(second.entries))
    stream.config(place["last"] + 200, registers("he_mu", 6, second.skip, bins=2, bin_symbols=1))
    stream.idle(500)
    case.add(second, "accepted")
    stream.idle(300)
    case.notes.append("Bursts at -6 and -3 dBFS RMS, clipped at full scale. Full-band and wide stations "
                      "saturate at 2^48 - 1 in their first symbol, the 26-tone stations 140 and 141 at "
                      "-30 dB do not.")
    return case


def case_table_write():
    case = Case("table_write", seed=91)
    stream = case.stream
    first_table = plan(80, list(range(120, 127)))
    second_table = plan(80, [127, 128, 129, 130, 131, 132, 133])
    bursts = [Burst("eht_tb", 80, 6, table, symbols=1, ltf_size=4, cfo=cfo, seed=seed)
              for table, cfo, seed in ((first_table, 28e3, 191), (second_table, -43e3, 192),
                                       (second_table, 37e3, 193))]
    spare = [(100, 10, 134), (200, 20, 135)]
    stream.config(0, registers("eht_tb", 6, bursts[0].skip, bins=1))
    stream.config(0, table_packet(bursts[0].entries))
    stream.idle(300)

    # replay: mid-burst discarded, right after the last data symbol accepted
    first = case.add(bursts[0], "accepted")
    stream.config(first["data"][0] - 1500, table_packet(spare))
    stream.config(first["last"] + 100, table_packet(bursts[1].entries))
    stream.config(first["last"] + 100, registers("eht_tb", 6, bursts[0].skip, bins=1, live=1))
    stream.live(first["last"] + 100)
    stream.idle(500)

    # live: mid-burst and right after the last data symbol both discarded
    second = case.add(bursts[1], "accepted")
    stream.config(second["data"][0] - 1500, table_packet(spare))
    stream.config(second["last"] + 100, table_packet(spare))

    # live: a table packet still open at the third burst's SIG decision
    third_start = second["last"] + 7000
    stream.idle(third_start - stream.length)
    open_table = table_packet(spare + [(300 + 10 * i, 5, 136) for i in range(6)])
    third_data0 = acquisition.data_start(third_start + REFERENCE_OFFSET, bursts[2].skip, 0)
    spread = (third_data0 + 50 - (second["last"] + 6500)) // (len(open_table) - 1) + 1
    stream.config(second["last"] + 6500, open_table, spread=spread)
    case.add(bursts[2], "rejected", length=third_data0 + 400 - third_start)
    case.notes.append("Replay for the first burst, live from its end. A table packet in the first burst "
                      "is discarded, one right after its last data symbol waits and is accepted. In live "
                      "operation a packet in the second burst and one right after its last data symbol "
                      "are discarded. A packet accepted before the third burst is still open at its "
                      "SIG decision, so that burst is rejected with TABLE_OPEN.")
    return case


def case_record_queue():
    case = Case("record_queue", seed=121)
    stream = case.stream
    bursts = [
        (Burst("he_tb", 80, 5, preamble_only=True, crc_error=True, cfo=29e3, seed=221), "rejected"),
        (Burst("eht_tb", 80, 5, preamble_only=True, cfo=-36e3, seed=222), "rejected"),
        (Burst("he_mu", 80, 5, preamble_only=True, cfo=41e3, seed=223), "rejected"),
        (Burst("he_tb", 80, 5, preamble_only=True, cfo=-24e3, seed=224), "accepted"),
    ]
    stream.config(0, registers("he_tb", 5, 0, bins=2, bin_symbols=1))
    stream.idle(300)
    places = []
    for burst, outcome in bursts:
        places.append(case.add(burst, outcome))
        stream.idle(400)
    case.scenario["record_full"] = {3}
    case.hold = (places[0]["start"], places[2]["reference"] + acquisition.DATA_OFFSET + 300)
    case.notes.append("m_axis_tready is held low over three rejected bursts, so the first record waits in "
                      "the output register, the second fills the other slot and the third finds both "
                      "slots taken and is counted in dropped_bursts. The fourth burst is accepted with "
                      "N = 0, so its record is formed at the decision while the grid is idle, carries the "
                      "dropped burst, and is followed by a grid record of zeros.")

    # grid readouts queued behind one that still clears row 148
    case.end_part()
    grid_queue_part(case)
    case.end_part()
    grid_clear_part(case)
    case.end_part()
    grid_clear_bins_part(case)
    return case


def grid_queue_part(case):
    part = case.new_part(seed=131)
    bursts = [Burst("he_tb", 20, 0, preamble_only=True, cfo=cfo, seed=seed)
              for cfo, seed in ((27e3, 231), (-34e3, 232))]
    part.config(0, registers("he_tb", 0, 0, bins=3, bin_symbols=1))
    part.idle(300)
    case.add(bursts[0], "accepted")
    part.idle(3300)
    case.add(bursts[1], "accepted")
    part.idle(3000)
    case.hold_part(0, part.length - 1)
    case.notes.append("After a one-cycle reset, m_axis_tready is low from sample 0 to the last sample of two "
                      "accepted HE TB bursts with N = 0, BINS 3 and an empty table, and both SIG records "
                      "are queued when it rises. The second grid record of zeros follows the first at "
                      "once, and each has 1 + 149 * 3 words (interface document, sections 5.3 and 5.4).")


def grid_clear_part(case):
    part = case.new_part(seed=141)
    first = Burst("he_tb", 20, 0, plan(20, [1, 2]), symbols=6, stf=0, ltf=0, level=-30, cfo=31e3, seed=241)
    second = Burst("he_tb", 20, 0, preamble_only=True, cfo=-26e3, seed=242)

    # no table packet
    part.config(0, registers("he_tb", 0, 0, bins=6, bin_symbols=1))
    part.idle(300)
    case.add(first, "accepted")
    part.idle(3300)
    case.add(second, "accepted")
    part.idle(3000)
    case.hold_part(0, part.length - 1)
    case.notes.append("After the next reset, m_axis_tready is low over two HE TB bursts with SKIP 0, BINS 6 "
                      "and an empty table, the first with six data symbols and the second with N = 0. "
                      "Every tone goes to row 148, and all six bins of that row hold sums. When "
                      "m_axis_tready rises, the second grid record follows the first at once and must "
                      "read zeros, because every entry is cleared as it is read (interface document, "
                      "section 5.3).")


def grid_clear_bins_part(case):
    part = case.new_part(seed=151)
    bursts = [Burst("he_tb", 20, 0, plan(20, [1, 2]), symbols=6, stf=0, ltf=0, level=-30, cfo=cfo, seed=seed)
              for cfo, seed in ((23e3, 251), (-38e3, 253))]
    empty = Burst("he_tb", 20, 0, preamble_only=True, cfo=35e3, seed=252)

    # no table packet
    part.config(0, registers("he_tb", 0, 0, bins=5, bin_symbols=1))
    part.idle(300)
    first = case.add(bursts[0], "accepted")
    part.config(first["last"] + 300, registers("he_tb", 0, 0, bins=1, bin_symbols=1))
    part.idle(3300)
    second = case.add(empty, "accepted")

    # released after the second decision
    case.hold_part(0, second["start"] + len(empty.samples) + 1500)
    part.config(second["reference"] + acquisition.DATA_OFFSET + 300,
                registers("he_tb", 0, 0, bins=6, bin_symbols=1))
    part.idle(3000)
    case.add(bursts[1], "accepted")
    part.idle(300)
    case.notes.append("In the last part, m_axis_tready is held low over a burst of six data symbols at "
                      "BINS 5, whose last bin takes two symbols, and a burst with N = 0 at BINS 1, so "
                      "that both records are queued and the two grid readouts run back to back. SKIP is "
                      "0, and replay holds the input at the second burst's data symbol 0 position until "
                      "its SIG decision. A third burst of six data symbols at BINS 6 starts 3,000 samples "
                      "after the second. With an empty table every tone goes to row 148, and each bin of "
                      "the third burst must count one symbol (interface document, section 5.3).")
    case.notes.append("Each part but the last ends with %s samples of zeros, in which its last records "
                      "are sent before its reset. m_axis_tready is high in every cycle outside the holds, "
                      "because the grid parts need every word taken once a hold ends. Random "
                      "backpressure there moves the start of the second grid readout." % format(QUIET_TAIL, ","))


def conflict_table():
    entries = []
    u = 300
    for index in range(60):
        length = (1, 2, 3)[index % 3]
        entries.append((u, length, (0, 4, 8)[index % 3]))
        u += length
    u += 4
    for index in range(48):
        length = (1, 2, 0, 3, 1, 4)[index % 6]
        entries.append((u, length, 5))
        u += length
    u += 4
    for index, station in enumerate((9, 13, 17, 12, 16)):
        entries.append((u, 100 + 20 * index, station))
        u += 100 + 20 * index + 1
    entries += [(2600, 1, 0), (2601, 1, 0), (2602, 1, 4), (2603, 0, 8), (2603, 1, 8)]
    entries += [(2700, 16, 134), (2720, 16, 134)]
    entries += [(3000, 100, 20), (3050, 100, 21), (2900, 50, 22), (3300, 700, 23)]
    return entries


def case_grid_conflict():
    case = Case("grid_conflict", backpressure=True, seed=101)
    stream = case.stream
    burst = Burst("eht_mu", 320, 4, plan(320, list(range(140, 148)) + [3, 7]), symbols=2, sig_b=1,
                  cfo=-26e3, seed=201)
    stream.config(0, registers("eht_mu", 4, burst.skip, bins=2, bin_symbols=1))
    stream.config(0, table_packet(conflict_table()))
    stream.idle(300)
    case.add(burst, "accepted")
    stream.idle(300)
    case.notes.append("A table of short entries: stations 0, 4 and 8 alternate (one bank, different "
                      "entries), 48 adjacent entries of station 5 with lengths 1, 2, 0, 3, 1, 4 (same "
                      "entry in consecutive updates), entries of length 1 and 0, station 134 in two "
                      "separate entries (one symbol counted once per bin), two overlapping entries and one "
                      "out of order, which the pointer walk skips.")
    return case


def case_reset():
    case = Case("reset", seed=111)
    stream = case.stream
    stations = list(range(40, 47))
    bursts = [Burst("eht_mu", 160, 1, plan(160, stations), symbols=2, sig_b=1, cfo=cfo, seed=seed)
              for cfo, seed in ((24e3, 211), (-31e3, 212), (42e3, 213))]
    stream.config(0, registers("eht_mu", 1, bursts[0].skip, bins=6, bin_symbols=1))
    stream.config(0, table_packet(bursts[0].entries))
    stream.idle(300)
    first = case.add(bursts[0], "accepted")
    stream.idle(500)
    second_start = stream.length
    cut = second_start + REFERENCE_OFFSET + 7615 + 1000
    case.add(bursts[1], "incomplete", length=cut - second_start)
    case.hold = (first["data"][-1], cut - 32)
    case.reset_at.append(cut - 16)
    case.first_reset_cuts = True

    # write sweep: a burst whose record shows that the previous reset left a working block, cut one
    # sample later each time
    sweep = Burst("he_mu", 80, 1, preamble_only=True, parity_error=True, cfo=19e3, seed=215)
    for index in range(SWEEP_RESETS):
        part = case.new_part(seed=113)
        part.config(0, registers("he_mu", 1, 0, bins=1))
        part.idle(300)
        place = case.add(sweep, "lsig_invalid")
        case.reset_at.append(place["reference"] + SWEEP_OFFSET + index)

    # fresh start after the resets, configuration header first
    after = case.new_part(seed=112)
    after.config(0, registers("eht_mu", 1, bursts[2].skip, bins=2, bin_symbols=1))
    after.config(0, table_packet(bursts[2].entries))
    after.idle(300)
    case.add(bursts[2], "accepted")
    after.idle(300)
    case.notes.append("m_axis_tready is held low from the first burst's last data symbol. It is released "
                      "16 beats before a one-cycle reset, which then cuts the first burst's records (BINS 6) "
                      "and the second burst after its SIG symbols, before its data symbol 0. Sixteen parts "
                      "follow, each ended by a one-cycle reset. Each holds a burst with an L-SIG parity "
                      "error, whose SIG record must arrive before that reset and shows that the block "
                      "works after the reset before it. Each part is cut one sample later than the one "
                      "before, while the engine transforms the burst's RL-SIG window and its SIG1 window "
                      "fills. The first edges of these resets meet every offset of the engine frame, and "
                      "so each of the three edges of both engine write requests and of fill writes. After "
                      "the last reset the block is configured again and measures a third burst.")
    return case


CASES = {
    "workload": case_workload,
    "he_tb": case_he_tb,
    "he_mu": case_he_mu,
    "eht_tb": case_eht_tb,
    "eht_mu": case_eht_mu,
    "reject": case_reject,
    "live_backpressure": case_live_backpressure,
    "saturation": case_saturation,
    "table_write": case_table_write,
    "grid_conflict": case_grid_conflict,
    "reset": case_reset,
    "record_queue": case_record_queue,
}


# ----------------------------------------------------------------------------
# Building, checking and writing
# ----------------------------------------------------------------------------
def sample_beats(beats):
    return [index for index, beat in enumerate(beats) if not beat[2] & 1]


def build(case):
    """Beats of every part, each cut at its reset but the last, the (reset, resume) beats and each part's first beat."""
    parts = [part.beats() for part in case.parts]
    beats = []
    resets = []
    starts = []
    for part, cut in zip(parts[:-1], case.reset_at):
        starts.append(len(beats))
        samples = sample_beats(part)
        if cut < len(samples):
            beats += part[:samples[cut]]
        else:
            # quiet tail at the pace of the last four samples
            gaps = [part[index][0] for index in samples[-4:]]
            beats += part + [(gaps[index % 4], 0, 0, 0) for index in range(cut - len(samples))]
        resets.append((len(beats), len(beats)))
    starts.append(len(beats))
    beats += parts[-1]
    return beats, resets, starts


def simulate(case, beats, resets, timing="early", keep=False):
    scenario = case.scenario
    if resets:
        scenario = {"before": case.scenario, "after": {}}
    return block.run(beats, scenario, resets, timing, keep)


def check(case, result):
    """Each generated burst is detected at its nominal timing and has the intended outcome."""
    problems = []
    for part, (blk, expected) in enumerate(zip(result.blocks, case.expect)):
        bursts = [b for b in blk.bursts if b.reference is not None]
        if len(bursts) != len(expected):
            problems.append("part %d: %d bursts detected, %d generated" % (part, len(bursts), len(expected)))
            continue
        for model_burst, (burst, outcome, place) in zip(bursts, expected):
            offset = model_burst.reference - place["reference"]
            if abs(offset) > REFERENCE_TOLERANCE:
                problems.append("burst %d: R off nominal by %d" % (model_burst.number, offset))
            if model_burst.outcome != outcome:
                problems.append("burst %d: %s, intended %s" % (model_burst.number, model_burst.outcome, outcome))

            # a burst cut by a reset decodes only the fields whose windows it reached
            cut = outcome == "incomplete"
            if (not cut or "LSIG" in model_burst.windows) and model_burst.lsig_bits != burst.lsig:
                problems.append("burst %d: L-SIG decoded wrong" % model_burst.number)
            if (burst.form != "legacy" and model_burst.outcome != "lsig_invalid"
                    and (not cut or "SIG2" in model_burst.windows) and model_burst.siga_bits != burst.siga):
                problems.append("burst %d: SIG-A decoded wrong" % model_burst.number)
            if model_burst.accepted and model_burst.symbols != burst.symbols:
                problems.append("burst %d: N = %d, generated %d" % (model_burst.number, model_burst.symbols,
                                                                    burst.symbols))
            model_burst.offset = offset

        # configuration words keep clear of the sample positions where their outcome is decided
        boundaries = []
        for model_burst in blk.bursts:
            boundaries.append(model_burst.detection)
            if model_burst.data_starts:
                boundaries += [model_burst.data_starts[0], model_burst.data_starts[-1] + 4095]
            if model_burst.end is not None and model_burst.outcome in ("rejected", "dropped"):
                boundaries.append(model_burst.end)
        for position, *_ in blk.configs:
            nearest = min((abs(position - boundary) for boundary in boundaries), default=CONFIG_MARGIN)
            if nearest < CONFIG_MARGIN:
                problems.append("configuration word at sample %d is %d samples from a burst boundary"
                                % (position, nearest))
    return problems


def header(case_name, comment="//"):
    return "%s generated by python3 -m model.cases %s; do not edit\n" % (comment, case_name)


def stimulus_line(beat):
    gap, last, user, data = beat
    return "%012x\n" % ((gap << 40) | (last << 34) | (user << 32) | data)


def word_line(word):
    last, user, data = word
    return "%017x\n" % ((last << 66) | (user << 64) | data)


def describe(case, beats, result, meta, holds):
    lines = [header(case.name, "#"), "Case %s\n\n" % case.name]
    lines += [note + "\n" for note in case.notes]
    lines.append("\nInput: %s, %d beats. Output: %s.\n" % (
        "live (3.75 cycles per sample)" if case.live else "replay", len(beats),
        "random backpressure" if case.backpressure else "ready"))
    if case.hold and case.hold_at_grid_end:
        lines.append("m_axis_tready held low from the second-last word of the first grid record after beat %d "
                     "to beat %d.\n" % (meta[3], meta[4]))
    elif case.hold:
        lines.append("m_axis_tready held low from beat %d to beat %d.\n" % (meta[3], meta[4]))
    for start, end in holds:
        lines.append("m_axis_tready also held low from beat %d to beat %d.\n" % (start, end))
    for number, (reset_beat, resume_beat) in enumerate(case.reset or [], 1):
        lines.append("One-cycle reset %d after %d beats; the bench resumes at beat %d.\n"
                     % (number, reset_beat, resume_beat))
    for part, (blk, expected) in enumerate(zip(result.blocks, case.expect)):
        if len(result.blocks) > 1 and part + 1 < len(result.blocks):
            lines.append("\nBefore reset %d:\n" % (part + 1))
        elif len(result.blocks) > 1:
            lines.append("\nAfter the last reset:\n")
        else:
            lines.append("\nBursts:\n")
        bursts = [b for b in blk.bursts if b.reference is not None]
        for model_burst, (burst, outcome, place) in zip(bursts, expected):
            lines.append("  %d. sample %d: %s; R = %d (%+d from nominal), theta %d; %s, flags 0x%04x%s\n" % (
                model_burst.number, place["start"], burst.describe(), model_burst.reference,
                model_burst.offset, model_burst.theta, outcome, model_burst.flags,
                ", counters %s" % (model_burst.snapshot,) if model_burst.snapshot else ""))
    lines.append("\nFlags are those of SIG record word 0 [47:32]. Counters are dropped_bursts, "
                 "dropped_config_words, discarded_table_packets and dropped_samples as snapshotted "
                 "into the record.\n")
    lines.append("\nExpected words: %d%s.\n" % (len(result.words), ", %d before the resets" % len(
        result.words_before) if case.reset else ""))
    lines.append("\nscenario = %r\n" % (case.scenario,))
    return "".join(lines)


def write(case):
    started = time.time()
    beats, resets, starts = build(case)
    built = time.time()
    result = simulate(case, beats, resets, "early")
    late = simulate(case, beats, resets, "late")
    if late.words != result.words or late.words_before != result.words_before:
        raise block.AmbiguousCase("%s: output depends on free timing" % case.name)
    problems = check(case, result) + check(case, late)
    if problems:
        raise AssertionError("%s: %s" % (case.name, "; ".join(problems)))
    modelled = time.time()

    # meta lines
    positions = sample_beats(beats)
    hold_start, hold_end = 0, 0
    if case.hold:
        hold_start, hold_end = positions[case.hold[0]], positions[case.hold[1]]
    holds = []
    for part, start, end in case.holds:
        first = bisect.bisect_left(positions, starts[part])
        holds.append((positions[first + start], positions[first + end]))
        if part + 1 < len(starts):
            assert holds[-1][1] < starts[part + 1], "%s: hold window past its part" % case.name
    markers = []
    if case.markers:
        for burst in result.blocks[0].bursts:
            markers += [positions[start] for start in burst.data_starts]
    flags = (int(case.live) | (int(case.backpressure) << 1) | (int(case.hold_at_grid_end) << 2)
             | (int(case.first_reset_cuts) << 3))
    meta = [len(beats), len(result.words), flags, hold_start, hold_end]
    if resets:
        case.reset = resets
        meta += [resets[0][0], case.reset_cycles, resets[0][1]]
    else:
        meta += [0, 0, 0]
    meta += [len(markers)] + markers + [len(result.parts_before[0]) if resets else 0]

    # later resets: their count, then beat, cycles, resume and words before for each
    if resets:
        meta.append(len(resets) - 1)
        for (reset_beat, resume_beat), words_before in zip(resets[1:], result.parts_before[1:]):
            meta += [reset_beat, case.reset_cycles, resume_beat, len(words_before)]

    # further hold windows: their count, then first and end beat of each
    meta.append(len(holds))
    for window in holds:
        meta += window

    folder = CASE_ROOT / case.name
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "stimulus.hex", "w") as handle:
        handle.write(header(case.name))
        handle.writelines(stimulus_line(beat) for beat in beats)
    with open(folder / "expected.hex", "w") as handle:
        handle.write(header(case.name))
        handle.writelines(word_line(word) for word in result.words)
    if resets:
        with open(folder / "expected_before.hex", "w") as handle:
            handle.write(header(case.name))
            handle.writelines(word_line(word) for word in result.words_before)
    with open(folder / "meta.hex", "w") as handle:
        handle.write(header(case.name))
        handle.writelines("%08x\n" % value for value in meta)
    with open(folder / "case.txt", "w") as handle:
        handle.write(describe(case, beats, result, meta, holds))
    finished = time.time()
    print("%-18s %7d beats %6d words%s  generate %.1f s, model %.1f s, write %.1f s" % (
        case.name, len(beats), len(result.words),
        " (+%d before resets)" % len(result.words_before) if resets else "",
        built - started, modelled - built, finished - modelled))
    return len(beats), len(result.words) + len(result.words_before)


def read_case(name):
    """Beats, reset and scenario of a written case, for the trace."""
    folder = CASE_ROOT / name
    beats = []
    for line in open(folder / "stimulus.hex"):
        if line.startswith("//") or not line.strip():
            continue
        value = int(line, 16)
        beats.append(((value >> 40) & 0xFF, (value >> 34) & 1, (value >> 32) & 3, value & 0xFFFFFFFF))
    meta = [int(line, 16) for line in open(folder / "meta.hex") if not line.startswith("//") and line.strip()]
    resets = []
    if meta[5]:
        markers = meta[8]
        resets.append((meta[5], meta[7]))
        later = meta[10 + markers]
        resets += [(meta[11 + markers + 4 * i], meta[13 + markers + 4 * i]) for i in range(later)]
    scenario = {}
    for line in open(folder / "case.txt"):
        if line.startswith("scenario = "):
            scenario = ast.literal_eval(line[len("scenario = "):].strip())
    if resets:
        scenario = {"before": scenario, "after": {}}
    return beats, resets, scenario


def main(names):
    names = names or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        sys.exit("unknown case: %s (cases: %s)" % (", ".join(unknown), ", ".join(CASES)))
    started = time.time()
    total_beats = total_words = 0
    for name in names:
        beats, words = write(CASES[name]())
        total_beats += beats
        total_words += words
    print("%-18s %7d beats %6d words  %.1f s" % ("total", total_beats, total_words, time.time() - started))


if __name__ == "__main__":
    main(sys.argv[1:])
