# ============================================================================
# trace.py    Intermediate values of a case for RTL debugging
# ============================================================================
"""Trace of a written case: python3 -m model.trace <case> [outdir] (default build/trace/<case>)."""

import sys
import time
from pathlib import Path

from . import block
from .cases import read_case, word_line
from .common import to_unsigned

TRACE_ROOT = Path(__file__).resolve().parent.parent / "build" / "trace"


def write_lines(path, comment, lines):
    with open(path, "w") as handle:
        handle.write("// %s\n" % comment)
        handle.writelines(line + "\n" for line in lines)


def sample_hex(real, imag):
    return "%04x%04x" % (to_unsigned(int(imag), 16), to_unsigned(int(real), 16))


def lane_words(real, imag, lanes):
    """One line per group of lanes, highest lane first (the layout of fill and readout words)."""
    lines = []
    for first in range(0, len(real), lanes):
        lines.append("".join(sample_hex(real[first + lane], imag[first + lane])
                             for lane in range(lanes - 1, -1, -1)))
    return lines


def trace_window(folder, prefix, name, window):
    stem = folder / ("%s_%s" % (prefix, name.lower()))
    size = window["size"]
    write_lines(str(stem) + "_fill.hex", "%s %s: derotated samples from n = %d, 8 per line as fill_word"
                % (prefix, name, window["start"]), lane_words(window["y_r"], window["y_i"], 8))
    write_lines(str(stem) + "_shifts.hex", "%s %s: shift of passes 0 to %d, then the exponent"
                % (prefix, name, len(window["shifts"]) - 1),
                ["%02x" % shift for shift in window["shifts"]] + ["%02x" % window["exponent"]])
    write_lines(str(stem) + "_peaks.hex", "%s %s: input peak of each pass" % (prefix, name),
                ["%04x" % peak for peak, _ in window["passes"]])
    write_lines(str(stem) + "_tones.hex", "%s %s: %d tones in readout order, 4 per line as readout_tones"
                % (prefix, name, size), lane_words(window["tone_r"], window["tone_i"], 4))


def trace_burst(folder, burst):
    prefix = "b%03d" % burst.number
    summary = ["burst %d: detection %d" % (burst.number, burst.detection)]
    if burst.reference is None:
        summary.append("  no reference (%s)" % burst.outcome)
        return summary

    # acquisition
    cfo = burst.cfo or (0, 0)
    write_lines(folder / ("%s_acquisition.hex" % prefix), "%s: n_det, n_fall, R, F real, F imag, theta" % prefix,
                ["%08x" % burst.detection, "%08x" % burst.fall, "%08x" % burst.reference,
                 "%07x" % to_unsigned(cfo[0], 28), "%07x" % to_unsigned(cfo[1], 28),
                 "%04x" % to_unsigned(burst.theta or 0, 16)])
    summary.append("  n_fall %d, R %d, F (%d, %d), theta %d" % (burst.fall, burst.reference, cfo[0], cfo[1],
                                                                burst.theta or 0))

    # symbol windows
    for name, window in burst.windows.items():
        trace_window(folder, prefix, name, window)
        summary.append("  %-6s n = %d, shifts %s, exponent %d" % (name, window["start"], window["shifts"],
                                                                  window["exponent"]))

    # SIG decoder
    write_lines(folder / ("%s_sig.hex" % prefix), "%s: L-SIG bits, RL-SIG bits, SIG-A bits, flags, LENGTH, N"
                % prefix,
                ["%06x" % sum(b << i for i, b in enumerate(burst.lsig_bits)),
                 "%06x" % sum(b << i for i, b in enumerate(burst.rlsig_bits)),
                 "%013x" % sum(b << i for i, b in enumerate(burst.siga_bits)),
                 "%04x" % burst.flags, "%04x" % burst.length, "%04x" % burst.symbols])
    summary.append("  %s, flags 0x%04x, LENGTH %d, N %d" % (burst.outcome, burst.flags, burst.length, burst.symbols))

    # power stage and grid
    for symbol, updates in enumerate(burst.updates):
        write_lines(folder / ("%s_d%02d_updates.hex" % (prefix, symbol)),
                    "%s data symbol %d: {row[7:0], bin[3:0], sum[47:0], first[3:0]} in walk order"
                    % (prefix, symbol),
                    ["%02x%x%012x%x" % update for update in updates])
        summary.append("  data %d: %d updates" % (symbol, len(updates)))
    if burst.grid is not None:
        write_lines(folder / ("%s_grid.hex" % prefix), "%s: final grid, 149 rows by %d bins, row-major"
                    % (prefix, burst.settings.bins), ["%016x" % word for word in burst.grid.words()])
    if burst.formed and burst.ready:
        write_lines(folder / ("%s_record.hex" % prefix), "%s: record words as in expected.hex" % prefix,
                    [word_line(word).strip() for word in burst.words()])
    return summary


def trace_block(folder, blk):
    folder.mkdir(parents=True, exist_ok=True)
    summary = []
    for burst in blk.bursts:
        summary += trace_burst(folder, burst)
    config = ["beat %d, before sample %d: data %08x user %d last %d %s" % (beat, sample, data, user, last,
                                                                          " ".join(events))
              for beat, sample, data, user, last, events in blk.config_log]
    with open(folder / "config.txt", "w") as handle:
        handle.writelines(line + "\n" for line in config)
    with open(folder / "summary.txt", "w") as handle:
        handle.writelines(line + "\n" for line in summary)
    return summary


def main(arguments):
    if not arguments or len(arguments) > 2:
        sys.exit("usage: python3 -m model.trace <case> [outdir]")
    started = time.time()
    name = arguments[0]
    folder = Path(arguments[1]) if len(arguments) > 1 else TRACE_ROOT / name
    beats, resets, scenario = read_case(name)
    result = block.run(beats, scenario, resets, keep=True)
    if resets:
        for index, part in enumerate(result.blocks):
            trace_block(folder / ("part%d" % index), part)
    else:
        for line in trace_block(folder, result.blocks[0]):
            print(line)
    print("trace of %s written to %s in %.1f s" % (name, folder, time.time() - started))


if __name__ == "__main__":
    main(sys.argv[1:])
