#!/usr/bin/env python3
# ============================================================================
# ingress_vectors.py    Expected windows and records of a case for the ingress test
# ============================================================================
"""Usage: python3 tests/unit/ingress/ingress_vectors.py CASE OUTDIR

Writes, from the model's run of tests/cases/CASE:
  stimulus.hex  the case's beats, one per line (copied)
  windows.hex   per window a header {kind, index, last, bin, start, peak}, then its fill words
  sig.hex       per burst with an L-LTF window the SIG decoder results for the stand-in
  sig_before.hex the same for the part before a reset
  records.hex   word 0 to 2 fields of every record the ingress forms
  counters.hex  the counters snapshotted into each of those records
  tables.hex    per record, the allocation table of an accepted burst
  theta.hex     the frequency offset angle of every burst with an L-LTF window
  scenario.hex  burst numbers (as bit masks) that meet a busy output, and that decide late
  reset.hex     reset beat, reset cycles and resume beat of the case (0 without a reset)
"""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
from model import block, sig  # noqa: E402
from model.cases import CASE_ROOT, read_case  # noqa: E402
from model.common import bits_to_int, to_unsigned  # noqa: E402

KINDS = {"LTF": 0, "LSIG": 1, "RLSIG": 2, "SIG1": 3, "SIG2": 4}


def sample(real, imag):
    return (to_unsigned(int(imag), 16) << 16) | to_unsigned(int(real), 16)


def sig_line(burst):
    """The SIG decoder results of a burst: L-SIG result, decision flags and bits."""
    flags = burst.flags
    lsig_ok = (flags & 3) == 3
    accept = (flags & 0x1F) == 0x1F
    sig_flags = (flags & 0x1F) | (int(accept) << 5) | (((flags >> 9) & 3) << 6)
    return ((int(lsig_ok) << 200) | (burst.length << 184) | (sig_flags << 176)
            | (bits_to_int(burst.lsig_bits) << 152) | (bits_to_int(burst.rlsig_bits) << 128)
            | bits_to_int(burst.siga_bits))


def main():
    name, out = sys.argv[1], pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    beats, reset, scenario = read_case(name)
    result = block.run(beats, scenario, reset, keep=True)
    # after a reset only the part after it is checked
    blk = result.blocks[-1]
    if reset:
        scenario = scenario.get("after", {})

    lines = [line for line in open(CASE_ROOT / name / "stimulus.hex") if not line.startswith("//")]
    (out / "stimulus.hex").write_text("%x\n" % len(lines) + "".join(lines))
    meta = [int(line, 16) for line in open(CASE_ROOT / name / "meta.hex") if not line.startswith("//")]
    (out / "flags.hex").write_text("%x\n" % meta[2])
    (out / "reset.hex").write_text("%x\n%x\n%x\n" % (meta[5], meta[6], meta[7]))

    windows, sigs, records, thetas, counters, tables = [], [], [], [], [], []
    for burst in blk.bursts:
        if burst.reference is None or "LTF" not in burst.windows:
            continue
        thetas.append(to_unsigned(burst.theta, 16))
        for window_name, window in burst.windows.items():
            # the test's SIG decoder answers an invalid L-SIG before the RL-SIG window
            if burst.outcome == "lsig_invalid" and window_name not in ("LTF", "LSIG"):
                continue
            if window_name.startswith("DATA"):
                kind, index = 5, window["index"]
                last = int(index == burst.symbols - 1)
                bin_ = burst.settings.bin_of(index)
            else:
                kind, index, last, bin_ = KINDS[window_name], 0, 0, 0
            values = [max(abs(int(r)), abs(int(i))) for r, i in zip(window["y_r"], window["y_i"])]
            header = (1 << 255) | (kind << 224) | (index << 208) | (last << 207) | (bin_ << 204) \
                | (window["start"] << 32) | max(values)
            windows.append(header)
            for first in range(0, window["size"], 8):
                word = 0
                for lane in range(8):
                    word |= sample(window["y_r"][first + lane], window["y_i"][first + lane]) << (32 * lane)
                windows.append(word)
        sigs.append(sig_line(burst))

        if burst.formed or burst.number in scenario.get("record_full", set()):
            snapshot = burst.snapshot or (0, 0, 0, 0)
            counters.append((snapshot[0] << 48) | (snapshot[1] << 32) | (snapshot[2] << 16) | snapshot[3])
            table = [entry.word() for entry in burst.table] if burst.accepted and burst.table is not None else []
            tables.append(((1 << 12) if burst.accepted else 0) | len(table))
            tables.extend(table)
            records.append((burst.number << 176) | (burst.flags << 160) | (burst.symbols << 144) | (burst.length << 128)
                           | (bits_to_int(burst.rlsig_bits) << 76) | (bits_to_int(burst.lsig_bits) << 52)
                           | bits_to_int(burst.siga_bits))
    sigs_before = [sig_line(burst) for burst in result.blocks[0].bursts
                   if reset and burst.reference is not None and "LTF" in burst.windows]

    def write(file, values):
        (out / file).write_text("%x\n" % len(values) + "".join("%x\n" % v for v in values))

    write("windows.hex", windows)
    write("sig.hex", sigs)
    write("sig_before.hex", sigs_before)
    write("records.hex", records)
    write("theta.hex", thetas)
    write("counters.hex", counters)
    write("tables.hex", tables)
    masks = [sum(1 << number for number in scenario.get(key, set()) if number < 64) for key in ("grid_busy", "late")]
    (out / "scenario.hex").write_text("".join("%x\n" % mask for mask in masks))
    print("%s: %d bursts with windows, %d records, %d window lines" % (name, len(sigs), len(records), len(windows)))


if __name__ == "__main__":
    main()
