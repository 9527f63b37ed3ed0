#!/usr/bin/env python3
# ============================================================================
# sig_vectors.py    Readout vectors for the SIG decoder unit test
# ============================================================================
"""Builds SIG readouts with an own encoder and takes the expected results from model.sig.

Usage: python3 tests/unit/sig/sig_vectors.py OUTDIR [--seed N] [--trace FOLDER ...]
Writes OUTDIR/readouts.hex, OUTDIR/events.hex, OUTDIR/meta.hex and OUTDIR/bursts.txt. With
--trace the bursts come from python3 -m model.trace output and its SIG results are expected.
"""

import argparse
import cmath
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model import sig  # noqa: E402
from model.common import lltf  # noqa: E402

LTF, LSIG, RLSIG, SIG1, SIG2 = range(5)
KIND_NAMES = ("LTF", "LSIG", "RLSIG", "SIG1", "SIG2")


# ----------------------------------------------------------------------------
# Transmitter
# ----------------------------------------------------------------------------
def convolve(bits):
    state = 0
    coded = []
    for bit in bits:
        a = bit ^ (state >> 4 & 1) ^ (state >> 3 & 1) ^ (state >> 1 & 1) ^ (state & 1)
        b = bit ^ (state >> 5 & 1) ^ (state >> 4 & 1) ^ (state >> 3 & 1) ^ (state & 1)
        coded += [a, b]
        state = (bit << 5) | (state >> 1)
    return coded


def interleave(coded, columns):
    rows = len(coded) // columns
    received = [0] * len(coded)
    for i, bit in enumerate(coded):
        received[rows * (i % columns) + i // columns] = bit
    return received


def lsig_bits(length, rate=(1, 1, 0, 1), parity_error=False):
    bits = list(rate) + [0] + [(length >> i) & 1 for i in range(12)]
    parity = sum(bits) & 1
    bits.append(parity ^ int(parity_error))
    return bits + [0] * 6


def siga_bits(rng, fixed, crc_error=False):
    bits = [rng.randrange(2) for _ in range(42)]
    for index, value in fixed.items():
        bits[index] = value
    crc = sig.crc8(bits)[:4]
    if crc_error:
        crc[1] ^= 1
    return bits + crc + [0] * 6


def saturate(value):
    return max(-32768, min(32767, int(round(value))))


class Channel:
    def __init__(self, rng):
        self.rng = rng
        self.gain = {}
        for k in range(-32, 32):
            self.gain[k] = cmath.rect(rng.uniform(1500, 14000), rng.uniform(0, 2 * cmath.pi))

    def tone(self, k, symbol):
        noise = complex(self.rng.gauss(0, 150), self.rng.gauss(0, 150))
        value = self.gain[k] * symbol + noise
        return saturate(value.real), saturate(value.imag)


def symbol_tones(channel, kind, coded, rng):
    """Y(k) for k = -32 .. 31 of one symbol."""
    tones = {}
    if kind == LTF:
        for k in range(-32, 32):
            value = lltf(k) if -26 <= k <= 26 else 0
            tones[k] = channel.tone(k, value)
        return tones
    positions = sig.LSIG_TONES if kind in (LSIG, RLSIG) else sig.SIGA_TONES
    columns = sig.LSIG_COLUMNS if kind in (LSIG, RLSIG) else sig.SIGA_COLUMNS
    received = interleave(coded, columns)
    values = {k: rng.choice((-1, 1)) for k in range(-32, 32)}
    for j, k in enumerate(positions):
        values[k] = 1 if received[j] else -1
    for k in range(-32, 32):
        tones[k] = channel.tone(k, values[k]) if k != 0 else (rng.randrange(-300, 300), rng.randrange(-300, 300))
    return tones


# ----------------------------------------------------------------------------
# Readout
# ----------------------------------------------------------------------------
def readout(tones, primary, rng):
    """1024 tones in readout order, u = t + 512, with the primary 64 tones from `tones`."""
    values = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(1024)]
    centre = -480 + 64 * primary
    for k, value in tones.items():
        values[centre + k + 512] = value
    return values


def primary_view(values, primary):
    centre = -480 + 64 * primary
    return {k: values[centre + k + 512] for k in range(-32, 32)}


# ----------------------------------------------------------------------------
# Viterbi with the other tie rule, to find patterns where the rule matters
# ----------------------------------------------------------------------------
def viterbi_upper_tie(coded):
    steps = len(coded) // 2
    metric = [0] + [64] * 63
    decisions = []
    for n in range(steps):
        r0, r1 = coded[2 * n], coded[2 * n + 1]
        new_metric = [0] * 64
        choice = [0] * 64
        for next_state in range(64):
            best, best_x = None, 0
            for x in (0, 1):
                a, b = sig._BRANCHES[next_state][x]
                candidate = metric[((next_state << 1) & 63) | x] + (a != r0) + (b != r1)
                if best is None or candidate <= best:
                    best, best_x = candidate, x
            new_metric[next_state] = best
            choice[next_state] = best_x
        metric = new_metric
        decisions.append(choice)
    state = 0
    bits = [0] * steps
    for n in range(steps - 1, -1, -1):
        bits[n] = state >> 5
        state = ((state << 1) & 63) | decisions[n][state]
    return bits


# ----------------------------------------------------------------------------
# Bursts
# ----------------------------------------------------------------------------
def bits_value(bits):
    return sum(bit << i for i, bit in enumerate(bits))


class Burst:
    def __init__(self, name, rng, primary, form, length, fixed=None, **options):
        self.name = name
        self.rng = rng
        self.primary = primary
        self.format = form
        self.options = options
        self.lsig = lsig_bits(length, options.get("rate", (1, 1, 0, 1)), options.get("parity_error", False))
        self.rlsig = list(self.lsig)
        if options.get("rl_mismatch"):
            self.rlsig[9] ^= 1
            self.rlsig[10] ^= 1
        self.siga = siga_bits(rng, fixed or {}, options.get("crc_error", False))
        self.channel = Channel(rng)
        self.skip = set(options.get("skip", ()))
        self.flips = options.get("flips", {})

    def symbols(self):
        coded_lsig = convolve(self.lsig)
        coded_rlsig = convolve(self.rlsig)
        coded_siga = convolve(self.siga)
        plan = [(LTF, None), (LSIG, coded_lsig), (RLSIG, coded_rlsig),
                (SIG1, coded_siga[:52]), (SIG2, coded_siga[52:])]
        result = []
        for kind, coded in plan:
            if kind in self.skip:
                continue
            tones = symbol_tones(self.channel, kind, coded, self.rng)
            for k, how in self.flips.get(kind, {}).items():
                y_r, y_i = tones[k]
                if how == "flip":
                    tones[k] = (saturate(-y_r), saturate(-y_i))
                elif how == "zero":
                    tones[k] = (0, 0)
                else:
                    tones[k] = how
            result.append((kind, tones))
        return result


def expected_events(burst, views):
    """Events the decoder must give for one burst, from model.sig."""
    if LTF not in views or LSIG not in views:
        return []
    lsig_decoded, estimate = sig.decode_lsig(views[LTF], views[LSIG])
    parity_ok, rate_ok, length = sig.lsig_fields(lsig_decoded)
    valid = parity_ok and rate_ok
    lsig_event = {"type": 1, "valid": int(valid), "length": length if valid else 0}
    if not valid:
        flags = int(parity_ok) | int(rate_ok) << 1
        decision = {"type": 2, "flags": flags, "lsig": bits_value(lsig_decoded), "rlsig": 0, "siga": 0}
        return [lsig_event, decision]
    if burst.options.get("abort") or SIG2 not in views:
        return [lsig_event]
    flags = 1 | 2 | (length % 3) << 6
    rlsig_value = 0
    if RLSIG in views:
        rl_decoded, _ = sig.decode_lsig(views[LTF], views[RLSIG])
        rlsig_value = bits_value(rl_decoded)
        if rl_decoded == lsig_decoded:
            flags |= 4
    siga_value = 0
    if SIG1 in views:
        siga_decoded = sig.decode_siga(views[SIG1], views[SIG2], estimate)
        siga_value = bits_value(siga_decoded)
        if sig.crc_ok(siga_decoded):
            flags |= 8
        if sig.format_ok(burst.format, length % 3, siga_decoded):
            flags |= 16
        if flags & 31 == 31:
            flags |= 32
    decision = {"type": 2, "flags": flags, "lsig": bits_value(lsig_decoded), "rlsig": rlsig_value, "siga": siga_value}
    return [lsig_event, decision]


# flags each burst is built to give, and whether its bits must come out as sent
INTENT = {
    "he_tb_good": 0x7F, "eht_tb_good": 0x3F, "eht_mu_good": 0x3F, "he_mu_good": 0xBF, "slips": 0x7F,
    "lsig_parity": 0x02, "lsig_rate": 0x01, "crc_error": 0x57, "he_tb_su": 0x4F, "he_tb_mod2": 0x8F,
    "he_mu_mod1": 0x4F, "eht_tb_downlink": 0x0F, "eht_tb_type": 0x0F, "eht_tb_version": 0x0F,
    "eht_mu_uplink": 0x0F,
    "eht_tb_mod2": 0x8F, "eht_mu_version": 0x0F, "eht_mu_mod1": 0x4F, "rl_mismatch": 0x5B, "corrected": 0x7F,
    "extremes": 0x7F, "skip_rlsig": 0x5B, "skip_sig1": 0x47, "back_to_back": 0xBF, "back_to_back_invalid": 0x02,
    "sig2_only": 0x43, "sig2_only_invalid": 0x02,
}


def check_plan(burst, burst_events):
    decisions = [event for event in burst_events if event["type"] == 2]
    if burst.name in INTENT:
        assert decisions and decisions[0]["flags"] == INTENT[burst.name], (burst.name, decisions)
        decision = decisions[0]
        assert decision["lsig"] == bits_value(burst.lsig), burst.name
        if decision["siga"]:
            assert decision["siga"] == bits_value(burst.siga), burst.name
    else:
        assert not decisions or burst.name in ("tie", "zero_products"), burst.name


def event_word(event):
    if event["type"] == 1:
        return (1 << 124) | (event["valid"] << 123) | (event["length"] << 111)
    return ((2 << 124) | (event["flags"] << 103) | (event["siga"] << 51)
            | (event["rlsig"] << 27) | (event["lsig"] << 3))


def beat_word(gap, form, primary, kind, index, values):
    tones = 0
    for lane in range(4):
        y_r, y_i = values[4 * index + lane]
        tones |= (((y_i & 0xFFFF) << 16) | (y_r & 0xFFFF)) << (32 * lane)
    return (gap << 160) | (form << 146) | (primary << 142) | (kind << 139) | (index << 128) | tones


# ----------------------------------------------------------------------------
# Test plan
# ----------------------------------------------------------------------------
def plan(rng):
    bursts = []

    def add(*args, **kwargs):
        bursts.append(Burst(*args, rng=rng, **kwargs))

    # good bursts of every format, primary channel at both ends and inside
    add("he_tb_good", primary=3, form=0, length=1000, fixed={0: 0})
    add("eht_tb_good", primary=0, form=2, length=999, fixed={0: 0, 1: 0, 2: 0, 6: 1, 26: 0, 27: 0})
    add("eht_mu_good", primary=15, form=3, length=1500, fixed={0: 0, 1: 0, 2: 0, 6: 0}, bubbles=0.3)
    add("he_mu_good", primary=7, form=1, length=1001, bubbles=0.5)

    # bubbles of 4 to 40 cycles make needed beats miss their ring slot
    add("slips", primary=1, form=0, length=1000, fixed={0: 0}, bubbles=0.4, bubble_length=(4, 40))

    # L-SIG invalid: decision with L-SIG, later readouts ignored
    add("lsig_parity", primary=5, form=0, length=1000, fixed={0: 0}, parity_error=True)
    add("lsig_rate", primary=9, form=0, length=1000, fixed={0: 0}, rate=(1, 0, 0, 1))

    # CRC and format rules
    add("crc_error", primary=2, form=0, length=1000, fixed={0: 0}, crc_error=True)
    add("he_tb_su", primary=4, form=0, length=1000, fixed={0: 1})
    add("he_tb_mod2", primary=4, form=0, length=1001, fixed={0: 0})
    add("he_mu_mod1", primary=6, form=1, length=1000)
    add("eht_tb_downlink", primary=8, form=2, length=999, fixed={0: 0, 1: 0, 2: 0, 6: 0, 26: 0, 27: 0})
    add("eht_tb_type", primary=8, form=2, length=999, fixed={0: 0, 1: 0, 2: 0, 6: 1, 26: 1, 27: 0})
    add("eht_tb_version", primary=8, form=2, length=999, fixed={0: 0, 1: 1, 2: 0, 6: 1, 26: 0, 27: 0})
    add("eht_tb_mod2", primary=8, form=2, length=1001, fixed={0: 0, 1: 0, 2: 0, 6: 1, 26: 0, 27: 0})
    add("eht_mu_uplink", primary=10, form=3, length=1500, fixed={0: 0, 1: 0, 2: 0, 6: 1})
    add("eht_mu_version", primary=10, form=3, length=1500, fixed={0: 0, 1: 0, 2: 1, 6: 0})
    add("eht_mu_mod1", primary=10, form=3, length=1501, fixed={0: 0, 1: 0, 2: 0, 6: 0})
    add("rl_mismatch", primary=11, form=0, length=1000, fixed={0: 0}, rl_mismatch=True)

    # channel errors that the Viterbi corrects
    add("corrected", primary=12, form=0, length=2002, fixed={0: 0}, flips={
        LSIG: {-26: "flip", 3: "flip", 19: "zero"},
        RLSIG: {-13: "flip", 24: "flip"},
        SIG1: {-28: "flip", -10: "flip", 27: "flip"},
        SIG2: {-27: "flip", 5: "flip", 28: "zero"}}, bubbles=0.2)

    # full-scale values: -32768 in the L-LTF and in the SIG symbols, and an exact zero product
    add("extremes", primary=13, form=0, length=1000, fixed={0: 0}, flips={
        LTF: {-26: (-32768, 0), 26: (0, -32768), 5: (-32768, -32768), -1: (32767, -32768)},
        LSIG: {-26: (-32768, 12), 5: (-32768, -32768), -1: (-32768, -32768)},
        SIG1: {-28: (32767, 32767), 28: (-32768, -32768)},
        SIG2: {-27: (-32768, 5), 27: (100, -100)}})

    # every SIG1 product exactly zero: all its bits are 0, whatever L(k)
    add("zero_products", primary=3, form=0, length=1000, fixed={0: 0},
        flips={SIG1: {k: (0, 0) for k in sig.SIGA_TONES}})

    # missing windows and an interrupted burst
    add("skip_rlsig", primary=1, form=0, length=1000, fixed={0: 0}, skip=(RLSIG,))
    add("skip_sig1", primary=1, form=0, length=1000, fixed={0: 0}, skip=(SIG1,))
    add("skip_sig2", primary=1, form=0, length=1000, fixed={0: 0}, skip=(SIG2,))
    add("aborted", primary=14, form=3, length=1500, fixed={0: 0, 1: 0, 2: 0, 6: 0}, abort=True)
    add("back_to_back", primary=6, form=1, length=1001, gap=0)
    add("back_to_back_invalid", primary=6, form=1, length=1001, gap=0, parity_error=True)
    add("sig2_only", primary=9, form=0, length=1000, fixed={0: 0}, gap=0, skip=(RLSIG, SIG1))
    add("sig2_only_invalid", primary=9, form=0, length=1000, fixed={0: 0}, gap=0, skip=(RLSIG, SIG1),
        parity_error=True)
    return bursts


def find_tie(rng):
    """A burst whose SIG-A errors meet a tie that decides the decoded bits."""
    for attempt in range(4000):
        burst = Burst("tie", rng=rng, primary=rng.randrange(16), form=0, length=1000, fixed={0: 0})
        ks = rng.sample(list(sig.SIGA_TONES), 5)
        flips = {SIG1: {}, SIG2: {}}
        for k in ks[:3]:
            flips[SIG1][k] = "flip"
        for k in ks[3:]:
            flips[SIG2][k] = "flip"
        burst.flips = flips
        symbols = burst.symbols()
        views = {kind: tones for kind, tones in symbols}
        estimate = sig.channel_estimate(views[LTF])
        coded = (sig.deinterleave(sig.demap(views[SIG1], estimate, sig.SIGA_TONES), sig.SIGA_COLUMNS)
                 + sig.deinterleave(sig.demap(views[SIG2], estimate, sig.SIGA_TONES), sig.SIGA_COLUMNS))
        if sig.viterbi(coded) != viterbi_upper_tie(coded):
            burst.frozen = symbols
            return burst, attempt
    raise RuntimeError("no tie pattern found")


# ----------------------------------------------------------------------------
# Bursts from a model trace (python3 -m model.trace CASE)
# ----------------------------------------------------------------------------
TRACE_WINDOWS = (("ltf", LTF), ("lsig", LSIG), ("rlsig", RLSIG), ("sig1", SIG1), ("sig2", SIG2))


def read_hex(path):
    return [int(line, 16) for line in open(path) if line.strip() and not line.startswith("//")]


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def control_writes(folder):
    """(sample, value) of every write to CONTROL (register 0), from config.txt."""
    writes = []
    kind = first = index = 0
    for line in open(folder / "config.txt"):
        fields = line.replace(",", " ").replace(":", " ").split()
        sample = int(fields[fields.index("sample") + 1])
        data = int(fields[fields.index("data") + 1], 16)
        user = int(fields[fields.index("user") + 1])
        if user & 2:
            kind, first, index = data >> 28, data & 0xFF, 0
            continue
        index += 1
        if kind == 1 and first + index - 1 == 0:
            writes.append((sample, data))
    return writes


def trace_bursts(folder):
    """Number, primary, format, readouts and expected events of each burst in a trace."""
    folder = pathlib.Path(folder)
    writes = control_writes(folder)
    result = []
    for line in open(folder / "summary.txt"):
        if not line.startswith("burst"):
            continue
        number = int(line.split()[1].rstrip(":"))
        detection = int(line.split()[3])
        control = 0x2
        for sample, value in writes:
            if sample <= detection:
                control = value
        primary, form = control >> 4 & 15, control >> 2 & 3
        prefix = "%s/b%03d" % (folder, number)
        symbols = []
        for name, kind in TRACE_WINDOWS:
            path = pathlib.Path("%s_%s_tones.hex" % (prefix, name))
            if not path.exists():
                continue
            values = []
            for word in read_hex(path):
                for lane in range(4):
                    sample = word >> (32 * lane) & 0xFFFFFFFF
                    values.append((signed16(sample & 0xFFFF), signed16(sample >> 16)))
            symbols.append((kind, values))
        kinds = [kind for kind, _ in symbols]
        if LTF not in kinds or LSIG not in kinds:
            continue
        lsig, rlsig, siga, flags, length, _ = read_hex(prefix + "_sig.hex")
        valid = flags & 3 == 3
        events = [{"type": 1, "valid": int(valid), "length": length if valid else 0}]
        if not valid:
            events.append({"type": 2, "flags": flags & 3, "lsig": lsig, "rlsig": 0, "siga": 0})
        elif SIG2 in kinds:
            decision_flags = (flags & 31) | (32 if flags & 31 == 31 else 0) | (flags >> 9 & 3) << 6
            events.append({"type": 2, "flags": decision_flags, "lsig": lsig, "rlsig": rlsig, "siga": siga})
        result.append((number, primary, form, symbols, events))
    return result


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_vectors(out, beats, events, notes):
    out.mkdir(parents=True, exist_ok=True)
    header = "// generated by tests/unit/sig/sig_vectors.py; do not edit\n"
    with open(out / "readouts.hex", "w") as handle:
        handle.write(header)
        handle.writelines("%044x\n" % word for word in beats)
    with open(out / "events.hex", "w") as handle:
        handle.write(header)
        handle.writelines("%032x\n" % event_word(event) for event in events)
    with open(out / "meta.hex", "w") as handle:
        handle.write(header)
        handle.write("%x\n%x\n" % (len(beats), len(events)))
    with open(out / "bursts.txt", "w") as handle:
        handle.write("\n".join(notes) + "\n")
    print("%d beats, %d events" % (len(beats), len(events)))


def own_vectors(rng):
    bursts = plan(rng)
    tie, attempts = find_tie(rng)
    bursts.insert(4, tie)
    beats = []
    events = []
    notes = ["tie pattern found after %d attempts" % attempts]

    # a SIG readout before any L-LTF is ignored
    stray = readout({k: (1000, -1000) for k in range(-32, 32)}, 0, rng)
    for index in range(256):
        beats.append(beat_word(0, 0, 0, SIG2, index, stray))

    # Readouts of one burst come 900 to 1,300 cycles apart (none with the
    # option gap=0), and the next burst's L-LTF 3,500 cycles after the last,
    # or 200 after a burst that is to be cut short.
    previous = None
    for burst in bursts:
        symbols = getattr(burst, "frozen", None) or burst.symbols()
        views = {}
        bubbles = burst.options.get("bubbles", 0.0)
        for number, (kind, tones) in enumerate(symbols):
            values = readout(tones, burst.primary, rng)
            views[kind] = primary_view(values, burst.primary)
            if number == 0:
                first_gap = 200 if previous is not None and previous.options.get("abort") else 3500
            elif burst.options.get("gap", 1) == 0:
                first_gap = 0
            else:
                first_gap = rng.randrange(900, 1300)
            for index in range(256):
                gap = first_gap if index == 0 else 0
                if index and rng.random() < bubbles:
                    gap = rng.randrange(*burst.options.get("bubble_length", (1, 4)))
                beats.append(beat_word(gap, burst.format, burst.primary, kind, index, values))
        burst_events = expected_events(burst, views)
        events += burst_events
        check_plan(burst, burst_events)
        notes.append("%-16s primary %2d format %d symbols %-28s events %d" % (
            burst.name, burst.primary, burst.format,
            ",".join(KIND_NAMES[kind] for kind, _ in symbols), len(burst_events)))
        previous = burst
    return beats, events, notes


def trace_vectors(rng, folders):
    beats = []
    events = []
    notes = []
    for folder in folders:
        for number, primary, form, symbols, burst_events in trace_bursts(folder):
            for position, (kind, values) in enumerate(symbols):
                first_gap = 3500 if position == 0 else rng.randrange(900, 1300)
                for index in range(256):
                    gap = first_gap if index == 0 else 0
                    if index and rng.random() < 0.2:
                        gap = rng.randrange(1, 4)
                    beats.append(beat_word(gap, form, primary, kind, index, values))
            events += burst_events
            notes.append("%s burst %d primary %d format %d symbols %s events %d" % (
                folder, number, primary, form, ",".join(KIND_NAMES[kind] for kind, _ in symbols),
                len(burst_events)))
    return beats, events, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outdir")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--trace", nargs="+", help="replay the bursts of these model.trace folders instead")
    args = parser.parse_args()
    rng = random.Random(args.seed)
    if args.trace:
        beats, events, notes = trace_vectors(rng, args.trace)
    else:
        beats, events, notes = own_vectors(rng)
    write_vectors(pathlib.Path(args.outdir), beats, events, notes)


if __name__ == "__main__":
    main()
