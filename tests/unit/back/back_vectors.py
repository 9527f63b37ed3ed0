# ============================================================================
# back_vectors.py    Vectors for the power, grid and output unit tests
# ============================================================================
"""Writes unit-test vectors: python3 tests/unit/back/back_vectors.py OUTDIR [scenario ...]

Run from the repository root, so that the model package is found.
"""

import random
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[3]))

from model import power                          # noqa: E402
from model.common import COUNT_MAX, ROW_UNALLOCATED, ROWS, SUM_MAX   # noqa: E402
from model.config import Entry                   # noqa: E402

# ----------------------------------------------------------------------------
# Command words of the power, grid and output testbench (256 bits)
# ----------------------------------------------------------------------------
END, TABLE_WRITE, TABLE_COUNT, GROUP, RECORD, EVENT, WAIT, WAIT_DONE, HOLD, WAIT_GRID, RESET = range(11)
ACCEPTED = 5


def command(opcode, value=0):
    return (opcode << 252) | value


def group_command(tones_r, tones_i, index, exponent, tag, first, last):
    packed = 0
    for lane in range(4):
        packed |= (((int(tones_i[lane]) & 0xFFFF) << 16) | (int(tones_r[lane]) & 0xFFFF)) << (32 * lane)
    value = packed | (index << 128) | (exponent << 138) | (tag << 143) | (first << 167) | (last << 168)
    return command(GROUP, value)


def record_command(burst, flags, symbols, length, lsig, rlsig, siga, bins):
    value = (length | (symbols << 16) | (flags << 32) | (burst << 48) | (lsig << 64) | (rlsig << 88)
             | (siga << 112) | (bins << 164))
    return command(RECORD, value)


def event_command(dropped_burst=0, config_word=0, table_packet=0, samples=0):
    value = dropped_burst | (config_word << 1) | (table_packet << 2) | ((samples > 0) << 3) | (samples << 4)
    return command(EVENT, value)


class Bench:
    """Commands and the words the block must send, with the output unit's rules."""

    def __init__(self):
        self.commands = []
        self.words = []
        self.updates = []
        self.counters = [0, 0, 0, 0]
        self.queued = 0
        self.done = 0

    def table(self, entries, count=None):
        for address, (start, length, station) in enumerate(entries):
            word = (station << 24) | (length << 12) | start
            self.commands.append(command(TABLE_WRITE, (address << 32) | word))
        self.commands.append(command(TABLE_COUNT, len(entries) if count is None else count))
        return [Entry((station << 24) | (length << 12) | start) for start, length, station in entries]

    def event(self, dropped_burst=0, config_word=0, table_packet=0, samples=0):
        """Event pulses, one cycle for each count."""
        pulses = max(dropped_burst, config_word, table_packet, 1)
        for pulse in range(pulses):
            self.commands.append(event_command(int(pulse < dropped_burst), int(pulse < config_word),
                                               int(pulse < table_packet), samples if pulse == 0 else 0))
        self.counters[0] = min(self.counters[0] + dropped_burst, 0xFFFF)
        self.counters[1] = min(self.counters[1] + config_word, 0xFFFF)
        self.counters[2] = min(self.counters[2] + table_packet, 0xFFFF)
        self.counters[3] = min(self.counters[3] + samples, 0xFFFF)

    def record(self, burst, flags, symbols, bins, grid=None, stored=True):
        """A record; with stored False it finds both slots full and counts as a dropped burst."""
        length = random.randrange(1 << 12)
        lsig = random.randrange(1 << 24)
        rlsig = random.randrange(1 << 24)
        siga = random.randrange(1 << 52)
        self.commands.append(record_command(burst, flags, symbols, length, lsig, rlsig, siga, bins))
        if not stored:
            self.counters[0] = min(self.counters[0] + 1, 0xFFFF)
            return None
        counters = self.counters
        self.counters = [0, 0, 0, 0]
        words = [(0, 1, (burst << 48) | (flags << 32) | (symbols << 16) | length),
                 (0, 0, (rlsig << 24) | lsig),
                 (0, 0, siga),
                 (1, 0, (counters[3] << 48) | (counters[2] << 32) | (counters[1] << 16) | counters[0])]
        return words

    def send(self, words):
        self.words += words

    def grid_words(self, burst, symbols, bins, grid):
        header = (burst << 48) | (symbols << 32) | (bins << 24) | (ROWS << 16)
        entries = grid.words()
        words = [(0, 3, header)] + [(0, 2, value) for value in entries]
        words[-1] = (1, 2, words[-1][2])
        return words

    def symbol(self, table, grid, tones_r, tones_i, exponent, bin_index, last, accepted=True):
        tag = (int(accepted) << 23) | (bin_index << 20) | (int(last) << 3) | 5
        for index in range(1024):
            lanes = slice(4 * index, 4 * index + 4)
            self.commands.append(group_command(tones_r[lanes], tones_i[lanes], index, exponent, tag,
                                               int(index == 0), int(index == 1023)))
        if not accepted:
            return
        segments = power.walk(table)
        tone_power = power.tone_power(tones_r, tones_i, exponent)
        grid.symbol(tone_power, segments, bin_index, self.updates)

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "commands.hex", "w") as handle:
            handle.write("// generated by back_vectors.py\n")
            for value in self.commands + [command(END)]:
                handle.write("%064x\n" % value)
        with open(folder / "expected.hex", "w") as handle:
            handle.write("// generated by back_vectors.py\n")
            for last, user, data in self.words:
                handle.write("%017x\n" % ((last << 66) | (user << 64) | data))
        with open(folder / "updates.hex", "w") as handle:
            handle.write("// generated by back_vectors.py\n")
            for row, bin_index, total, first in self.updates:
                handle.write("%02x%x%012x%x\n" % (row, bin_index, total, first))
        with open(folder / "meta.hex", "w") as handle:
            handle.write("// generated by back_vectors.py\n%08x\n%08x\n%08x\n"
                         % (len(self.commands) + 1, len(self.words), len(self.updates)))


# ----------------------------------------------------------------------------
# Tables and tones
# ----------------------------------------------------------------------------
def random_tones(rng, level, full_scale_share=0.0):
    tones_r = rng.normal(0, level, 4096)
    tones_i = rng.normal(0, level, 4096)
    if full_scale_share:
        hot = rng.random(4096) < full_scale_share
        tones_r[hot] = rng.choice([-32768, 32767], hot.sum())
        tones_i[hot] = rng.choice([-32768, 32767], hot.sum())
    return (np.clip(np.round(tones_r), -32768, 32767).astype(np.int64),
            np.clip(np.round(tones_i), -32768, 32767).astype(np.int64))


def sorted_table(rng, count, shortest=1, longest=300, stations=148):
    entries = []
    start = int(rng.integers(0, 40))
    for _ in range(count):
        length = int(rng.integers(shortest, longest + 1))
        if start >= 4096:
            break
        entries.append((start, min(length, 4095), int(rng.integers(0, stations))))
        start += length + int(rng.integers(0, 12))
    return entries


def edge_table(rng):
    """Short, empty, overlapping and out-of-order entries, stations past 148."""
    entries = [(0, 0, 3), (0, 1, 7), (1, 1, 7), (2, 0, 9), (2, 3, 200), (5, 1, 148), (6, 2, 255),
               (8, 4, 11), (10, 4, 12), (9, 1, 13), (20, 0, 14), (20, 0, 15), (20, 5, 16), (30, 1, 0),
               (31, 1, 4), (32, 1, 8), (33, 1, 0), (34, 1, 4), (35, 1, 8), (36, 1, 1), (37, 1, 5)]
    start = 40
    for _ in range(40):
        length = int(rng.choice([0, 1, 1, 2, 3, 5, 7]))
        entries.append((start, length, int(rng.integers(0, 160))))
        start += length + int(rng.choice([0, 0, 1, 3]))
    entries += [(4000, 200, 21), (4090, 6, 22), (4095, 1, 23), (100, 10, 24)]
    return entries


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------
def burst(bench, rng, number, table, bins, bin_symbols, symbols, level, record_first, full_scale=0.0,
          exponents=None):
    grid = power.Grid(bins)
    flags = (1 << ACCEPTED) | 0x1F
    bench.commands.append(command(WAIT_GRID))
    if record_first:
        words = bench.record(number, flags, symbols, bins)
    for symbol in range(symbols):
        tones_r, tones_i = random_tones(rng, level, full_scale)
        exponent = int(rng.integers(0, 19)) if exponents is None else exponents[symbol % len(exponents)]
        bin_index = min(symbol // bin_symbols, bins - 1)
        bench.symbol(table, grid, tones_r, tones_i, exponent, bin_index, symbol == symbols - 1)
    if not record_first:
        bench.commands.append(command(WAIT_DONE, bench.done + 1))
        words = bench.record(number, flags, symbols, bins)
    bench.done += 1
    bench.send(words + bench.grid_words(number, symbols, bins, grid))


def scenario_walk(bench, rng):
    table = bench.table(edge_table(rng))
    burst(bench, rng, 1, table, 3, 1, 3, 2000, True, exponents=[0, 3, 9])
    bench.event(config_word=1, samples=1024)
    table = bench.table(sorted_table(rng, 148, 1, 40))
    burst(bench, rng, 2, table, 6, 2, 4, 300, False)
    table = bench.table([])
    burst(bench, rng, 3, table, 1, 1, 1, 100, True)
    table = bench.table(sorted_table(rng, 256, 1, 20, 256))
    burst(bench, rng, 4, table, 2, 1, 2, 1000, False, full_scale=0.002, exponents=[18, 1])
    table = bench.table([(0, 4095, 147), (4095, 1, 146)])
    burst(bench, rng, 5, table, 1, 1, 2, 30000, True, full_scale=0.5, exponents=[18, 0])


def scenario_records(bench, rng):
    # Rejected records queue behind a held output; the third finds both slots full
    bench.commands.append(command(HOLD, 1))
    bench.event(dropped_burst=1, table_packet=2)
    bench.send(bench.record(10, 0x0003, 0, 1))
    bench.event(samples=4096)
    bench.send(bench.record(11, 0x1007, 5, 1))
    bench.commands.append(command(WAIT, 8))
    assert bench.record(12, 0x0007, 2, 1, stored=False) is None
    bench.event(config_word=3)
    bench.commands.append(command(WAIT, 50))
    bench.commands.append(command(HOLD, 0))

    # Accepted burst without data symbols still sends its grid record
    bench.commands.append(command(WAIT, 20))
    bench.commands.append(command(WAIT_GRID))
    grid = power.Grid(2)
    bench.send(bench.record(13, (1 << ACCEPTED) | 0x1F, 0, 2) + bench.grid_words(13, 0, 2, grid))

    # Saturating sample counter
    for _ in range(17):
        bench.event(samples=4096)
    table = bench.table(sorted_table(rng, 20, 50, 200))
    burst(bench, rng, 14, table, 1, 1, 1, 500, True)

    # A rejected record behind an accepted one that waits for its walks
    bench.commands.append(command(WAIT_GRID))
    grid = power.Grid(1)
    words = bench.record(15, (1 << ACCEPTED) | 0x1F, 1, 1)
    rejected = bench.record(16, 0x0001, 0, 1)
    tones_r, tones_i = random_tones(rng, 800)
    bench.symbol(table, grid, tones_r, tones_i, 2, 0, True)
    bench.done += 1
    bench.send(words + bench.grid_words(15, 1, 1, grid) + rejected)


def scenario_cases(bench, rng):
    """Accepted bursts of two model cases, replayed at the power stage."""
    from model import block
    from model.cases import read_case
    for name in ("grid_conflict", "saturation"):
        beats, reset, scenario = read_case(name)
        result = block.run(beats, scenario, reset, keep=True)
        for model_burst in result.blocks[0].bursts:
            if not model_burst.accepted or model_burst.dropped:
                continue
            table = bench.table([(entry.start, entry.length, entry.station) for entry in model_burst.table])
            settings = model_burst.settings
            grid = power.Grid(settings.bins)
            bench.commands.append(command(WAIT_GRID))
            number = 0x100 + model_burst.number
            words = bench.record(number, model_burst.flags, model_burst.symbols, settings.bins)
            for symbol in range(model_burst.symbols):
                window = model_burst.windows["DATA%d" % symbol]
                bench.symbol(table, grid, window["tone_r"], window["tone_i"], window["exponent"],
                             settings.bin_of(symbol), symbol == model_burst.symbols - 1)
            assert grid.words() == model_burst.grid.words()
            bench.done += 1
            bench.send(words + bench.grid_words(number, model_burst.symbols, settings.bins, grid))


# ----------------------------------------------------------------------------
# Grid alone: update stream and readouts (64-bit command words)
# ----------------------------------------------------------------------------
GRID_END, GRID_UPDATE, GRID_READOUT, GRID_WAIT = range(4)


class GridBench:
    def __init__(self):
        self.commands = []
        self.words = []
        self.sums = {}
        self.counts = {}

    def update(self, row, bin_index, total, first, gap=0):
        self.commands.append((GRID_UPDATE << 60) | (gap << 56) | (row << 48) | (first << 47) | (bin_index << 44)
                             | 0)
        self.commands.append(total)
        key = (row, bin_index)
        self.sums[key] = min(self.sums.get(key, 0) + total, SUM_MAX)
        if first:
            self.counts[key] = min(self.counts.get(key, 0) + 1, COUNT_MAX)

    def readout(self, bins):
        self.commands.append((GRID_READOUT << 60) | bins)
        self.commands.append(0)
        for row in range(ROWS):
            for bin_index in range(bins):
                key = (row, bin_index)
                self.words.append((self.sums.pop(key, 0) << 16) | self.counts.pop(key, 0))
        assert not self.sums and not self.counts, "entries outside the read bins"

    def write(self, folder):
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "grid_commands.hex", "w") as handle:
            handle.write("// generated by back_vectors.py\n")
            for value in self.commands + [GRID_END << 60, 0]:
                handle.write("%016x\n" % value)
        with open(folder / "grid_expected.hex", "w") as handle:
            handle.write("// generated by back_vectors.py\n")
            for value in self.words:
                handle.write("%016x\n" % value)
        with open(folder / "grid_meta.hex", "w") as handle:
            handle.write("// generated by back_vectors.py\n%08x\n%08x\n" % (len(self.commands) + 2, len(self.words)))


def scenario_grid(rng):
    bench = GridBench()
    # Same entry in consecutive cycles up to both saturations
    for index in range(66000):
        bench.update(5, 2, int(rng.integers(0, 1 << 33)) if index < 1000 else (1 << 40), 1)
    bench.update(6, 2, 7, 0)
    # Different entries of one bank, back to back and one cycle apart
    for index in range(300):
        bench.update(int(rng.choice([0, 4, 8, 148])), int(rng.integers(0, 6)), int(rng.integers(0, 1 << 47)),
                     int(rng.integers(0, 2)), gap=int(rng.choice([0, 0, 0, 1])))
    # Entry A, entry B, entry A
    for index in range(300):
        row = int(rng.integers(0, 149))
        other = int(rng.integers(0, 149))
        bench.update(row, 1, index, 1)
        bench.update(other, 1, index, 0, gap=int(rng.choice([0, 1])))
        bench.update(row, 1, index, 0)
    # Random rows and bins
    for index in range(2000):
        bench.update(int(rng.integers(0, 149)), int(rng.integers(0, 6)), int(rng.integers(0, 1 << 44)),
                     int(rng.integers(0, 2)), gap=int(rng.choice([0, 0, 1, 2])))
    bench.readout(6)
    for index in range(500):
        bench.update(int(rng.integers(0, 149)), 0, int(rng.integers(0, 1 << 20)), 1, gap=int(rng.choice([0, 3])))
    bench.readout(1)
    bench.readout(3)
    return bench


SCENARIOS = {"walk": scenario_walk, "records": scenario_records, "cases": scenario_cases}


def main(arguments):
    if not arguments:
        sys.exit("usage: back_vectors.py OUTDIR [scenario ...]")
    out = Path(arguments[0])
    names = arguments[1:] or list(SCENARIOS) + ["grid"]
    for name in names:
        if name == "grid":
            grid_bench = scenario_grid(np.random.default_rng(7))
            grid_bench.write(out / name)
            print("grid: %d commands, %d words" % (len(grid_bench.commands), len(grid_bench.words)))
            continue
        random.seed(name)
        rng = np.random.default_rng(sum(map(ord, name)))
        bench = Bench()
        SCENARIOS[name](bench, rng)
        bench.write(out / name)
        print("%s: %d commands, %d words, %d updates" % (name, len(bench.commands), len(bench.words),
                                                          len(bench.updates)))


if __name__ == "__main__":
    main(sys.argv[1:])
