# ============================================================================
# selftest.py    Self-checks of the model units
# ============================================================================
"""Self-checks with negative controls: python3 -m model.selftest."""

import math
import sys
import time

import numpy as np

from . import acquisition, block, fft, power, sig
from .config import Entry, register_packet
from .generator import FORMATS, Burst, Stream, convolutional_encode, crc4, interleave


# ----------------------------------------------------------------------------
# Slow reference transform, one butterfly at a time
# ----------------------------------------------------------------------------
def _round_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def _round_even(value, bits):
    quotient, remainder = divmod(value, 1 << bits)
    twice = 2 * remainder
    if twice > (1 << bits) or (twice == (1 << bits) and quotient % 2):
        quotient += 1
    return quotient


def _digits_reversed(k, digits):
    base4 = []
    for _ in range(digits):
        base4.append(k % 4)
        k //= 4
    value = 0
    for digit in base4:
        value = value * 4 + digit
    return value


def reference_transform(real, imag):
    size = len(real)
    passes = round(math.log(size, 4))
    v = [(int(a), int(b)) for a, b in zip(real, imag)]
    for p in range(passes):
        peak = max(max(abs(a), abs(b)) for a, b in v)
        shift = 0 if peak < 4096 else 1 if peak < 8192 else 2 if peak < 16384 else 3
        quarter = size // 4 ** (p + 1)
        out = [None] * size
        for base in range(0, size, 4 * quarter):
            for j in range(quarter):
                (ar, ai), (br, bi), (cr, ci), (dr, di) = (v[base + j + m * quarter] for m in range(4))
                sums = [(ar + br + cr + dr, ai + bi + ci + di),
                        (ar + bi - cr - di, ai - br - ci + dr),
                        (ar - br + cr - dr, ai - bi + ci - di),
                        (ar - bi - cr + di, ai + br - ci - dr)]
                for m, (zr, zi) in enumerate(sums):
                    angle = 2 * math.pi * (m * j * 4 ** p) / size
                    wr, wi = _round_away(16384 * math.cos(angle)), -_round_away(16384 * math.sin(angle))
                    out[base + j + m * quarter] = (_round_even(zr * wr - zi * wi, 14 + shift),
                                                   _round_even(zr * wi + zi * wr, 14 + shift))
        v = out
    tones = []
    for u in range(size):
        k = (u - size // 2) % size
        tones.append(v[_digits_reversed(k, passes)])
    return tones


# ----------------------------------------------------------------------------
# Checks; each returns (passed, detail)
# ----------------------------------------------------------------------------
def check_fft_numpy(transform, real, imag):
    """Tones times 2^e against numpy within an L2 bound built pass by pass."""
    size = len(real)
    tone_r, tone_i, shifts, exponent = transform(real, imag)
    exact = np.fft.fft(np.asarray(real, float) + 1j * np.asarray(imag, float))
    exact = np.concatenate([exact[size // 2:], exact[:size // 2]])

    # e_p <= (2 |v_(p-1)| d + 2 e_(p-1)) / 2^s_p + sqrt(N / 2), d = twiddle rounding, |v| from the exact norm
    twiddle_error = math.sqrt(2) * 0.5 / 16384
    norm = math.sqrt(float(np.sum(np.asarray(real, float) ** 2 + np.asarray(imag, float) ** 2)))
    bound = 0.0
    for shift in shifts:
        bound = (2 * (norm + bound) * twiddle_error + 2 * bound) / 2 ** shift + math.sqrt(size / 2)
        norm = 2 * norm / 2 ** shift
    error = float(np.linalg.norm(tone_r + 1j * tone_i - exact / 2 ** exponent))
    return error <= bound + 1e-6, "L2 error %.1f, bound %.1f (N %d, shifts %s)" % (error, bound, size, shifts)


def check_fft_exact(transform, real, imag):
    tone_r, tone_i, _, _ = transform(real, imag)
    slow = reference_transform(real, imag)
    differ = sum(1 for u, (a, b) in enumerate(slow) if a != tone_r[u] or b != tone_i[u])
    return differ == 0, "%d of %d tones differ from the slow reference" % (differ, len(real))


def check_viterbi(message, coded):
    decoded = sig.viterbi(coded)
    errors = sum(1 for a, b in zip(decoded, message) if a != b)
    return errors == 0, "%d of %d decoded bits wrong" % (errors, len(message))


def check_crc(message, expected):
    value = sig.crc8(message)
    return value == expected, "crc8(%s) = %s, hand value %s" % (
        "".join(map(str, message)), "".join(map(str, value)), "".join(map(str, expected)))


def check_walk(entries, expected_segments, expected_grid):
    table = [Entry((station << 24) | (length << 12) | start) for start, length, station in entries]
    segments = [(first, end, row) for first, end, row, _, _ in power.walk(table)]
    tone_power = np.zeros(power.TONES, dtype=np.int64)
    tone_power[:16] = np.arange(16)
    grid = power.Grid(1)
    grid.symbol(tone_power, power.walk(table), 0)
    cells = {row: (grid.sums[row][0], grid.counts[row][0]) for row in range(149) if grid.counts[row][0]}
    ok = segments == expected_segments and cells == expected_grid
    return ok, "segments %s, grid %s" % (segments, cells)


def check_correlation(window, real, imag):
    correlator = acquisition.Correlator(real, imag)
    rr, ri = np.asarray(real) >> 8, np.asarray(imag) >> 8
    bad = 0
    for n in range(0, len(real), 97):
        c_r = c_i = p = 0
        for k in range(n - window + 1, n + 1):
            if k < 0:
                continue
            lag_r, lag_i = (rr[k - 256], ri[k - 256]) if k >= 256 else (0, 0)
            c_r += rr[k] * lag_r + ri[k] * lag_i
            c_i += ri[k] * lag_r - rr[k] * lag_i
            p += rr[k] ** 2 + ri[k] ** 2
        if (c_r, c_i, p) != (correlator.corr_real[n], correlator.corr_imag[n], correlator.power[n]):
            bad += 1
    return bad == 0, "%d sampled positions differ from the direct sum" % bad


# ----------------------------------------------------------------------------
# Block runs
# ----------------------------------------------------------------------------
def parity_error_stream(live):
    """One HE TB burst whose L-SIG parity fails, FORMAT HE TB, PRIMARY 2."""
    stream = Stream(seed=5)
    control = live | (1 << 1) | (FORMATS["he_tb"] << 2) | (2 << 4)
    stream.config(0, register_packet(0, [control]))
    if live:
        stream.live(0)
    stream.idle(300)
    stream.add(Burst("he_tb", 80, 2, preamble_only=True, parity_error=True, cfo=44e3, seed=163))
    stream.idle(2000)
    return stream.beats()


def check_redetection(hold):
    saved = block.RLSIG_END
    block.RLSIG_END = hold
    try:
        counts = [len(block.run(parity_error_stream(0), timing=timing).blocks[0].bursts)
                  for timing in ("early", "late")]
    finally:
        block.RLSIG_END = saved
    return counts == [1, 1], "%s bursts detected (early, late), search count held to R+%d" % (counts, hold)


def check_lost_beats(live):
    beats = parity_error_stream(live)
    lost = [index for index, beat in enumerate(beats) if not beat[2] & 1][10:15]
    try:
        clean = block.run(beats)
        lossy = block.run(beats, {"lost": set(lost)})
    except ValueError as error:
        return False, str(error)
    shift = lossy.blocks[0].bursts[0].reference - clean.blocks[0].bursts[0].reference
    counted = lossy.words[3][2] >> 48
    same = lossy.words[:3] == clean.words[:3]
    ok = same and counted == len(lost) and shift == -len(lost)
    return ok, "%d beats lost: dropped_samples %d, R moved by %d, words 0 to 2 %s" % (
        len(lost), counted, shift, "unchanged" if same else "changed")


# ----------------------------------------------------------------------------
# Bad inputs for the negative controls
# ----------------------------------------------------------------------------
def mirrored_input_transform(real, imag):
    tone_r, tone_i, shifts, exponent = fft.symbol(real, -np.asarray(imag))
    return tone_r, tone_i, shifts, exponent


def round_half_up_transform(real, imag):
    original = fft.round_half_even
    fft.round_half_even = lambda values, bits: (values + (1 << (bits - 1))) >> bits
    try:
        return fft.symbol(real, imag)
    finally:
        fft.round_half_even = original


def main():
    started = time.time()
    rng = np.random.default_rng(2024)
    results = []

    def run(name, positive, negative):
        ok, detail = positive()
        bad_ok, bad_detail = negative()
        results.append((name, ok, not bad_ok))
        print("%-34s %s  %s" % (name, "pass" if ok else "FAIL", detail))
        print("%-34s %s  %s" % ("  with a bad input", "fails as it must" if not bad_ok else "PASSES (check is blind)",
                                bad_detail))

    # FFT inputs: full scale with the -32768 corner, and a small-signal window
    wide = [rng.integers(-32768, 32768, n) for n in (1024, 1024, 4096, 4096)]
    small = [rng.integers(-3000, 3000, n) for n in (1024, 1024, 4096, 4096)]
    wide[0][0], wide[1][5] = -32768, -32768
    for size, pair in ((1024, (0, 1)), (4096, (2, 3))):
        for label, arrays in (("full scale", wide), ("small", small)):
            real, imag = arrays[pair[0]], arrays[pair[1]]
            run("fft %d %s against numpy" % (size, label),
                lambda: check_fft_numpy(fft.symbol, real, imag),
                lambda: check_fft_numpy(mirrored_input_transform, real, imag))
    for size, pair in ((1024, (0, 1)), (4096, (2, 3))):
        real, imag = wide[pair[0]], wide[pair[1]]
        run("fft %d exact against slow model" % size,
            lambda: check_fft_exact(fft.symbol, real, imag),
            lambda: check_fft_exact(round_half_up_transform, real, imag))

    # Viterbi on the generator's encoding, with spread errors and with an error burst
    for bits in (24, 52):
        message = [int(b) for b in rng.integers(0, 2, bits - 6)] + [0] * 6
        coded = convolutional_encode(message)
        columns = 16 if bits == 24 else 13
        received = sig.deinterleave(interleave(coded[:48 if bits == 24 else 52], columns), columns)
        assert received == coded[:len(received)]
        spread = list(coded)
        for position in range(3, len(coded), 23):
            spread[position] ^= 1
        burst = list(coded)
        for position in range(10, 18):
            burst[position] ^= 1
        run("viterbi %d bits, clean" % bits, lambda: check_viterbi(message, coded),
            lambda: check_viterbi(message, burst))
        run("viterbi %d bits, %d spread errors" % (bits, len(range(3, len(coded), 23))),
            lambda: check_viterbi(message, spread), lambda: check_viterbi(message, burst))

    # CRC of 1, 0, 1, 1 by hand, register c7..c0 preset to ones, feedback = bit ^ c7:
    #   bit 1: feedback 0, shift        -> 1111 1110
    #   bit 0: feedback 1, shift ^ 0x07 -> 1111 1100 ^ 0000 0111 = 1111 1011
    #   bit 1: feedback 0, shift        -> 1111 0110
    #   bit 1: feedback 0, shift        -> 1110 1100
    #   complemented, c7 first          -> 0 0 0 1 0 0 1 1
    hand = [0, 0, 0, 1, 0, 0, 1, 1]
    run("crc against hand value", lambda: check_crc([1, 0, 1, 1], hand), lambda: check_crc([1, 0, 0, 1], hand))
    messages = [[int(b) for b in rng.integers(0, 2, 42)] for _ in range(200)]
    run("crc against long division",
        lambda: (all(sig.crc8(m)[:4] == crc4(m) for m in messages), "200 random 42-bit messages"),
        lambda: (all(sig.crc8(m[::-1])[:4] == crc4(m) for m in messages), "same messages, bits reversed"))

    # Walk rule by hand: overlap, a zero-length entry, station 200 and an entry out of order
    table = [(2, 3, 5), (4, 2, 7), (9, 0, 1), (9, 1, 200), (7, 2, 3)]
    segments = [(0, 2, 148), (2, 5, 5), (5, 6, 7), (6, 9, 148), (9, 10, 148), (10, 4096, 148)]
    grid = {5: (2 + 3 + 4, 1), 7: (5, 1), 148: (0 + 1 + 6 + 7 + 8 + 9 + sum(range(10, 16)), 1)}
    bad_table = [(2, 2, 5)] + table[1:]
    run("walk rule, hand example", lambda: check_walk(table, segments, grid),
        lambda: check_walk(bad_table, segments, grid))

    # Running correlation against the direct sum
    real = rng.integers(-32768, 32768, 3000)
    imag = rng.integers(-32768, 32768, 3000)
    run("running correlation", lambda: check_correlation(256, real, imag),
        lambda: check_correlation(255, real, imag))

    # Block: invalid L-SIG against the RL-SIG guard interval, and beats lost in live operation
    run("invalid L-SIG, no second detection", lambda: check_redetection(block.RLSIG_END),
        lambda: check_redetection(0))
    run("lost beats in live operation", lambda: check_lost_beats(1), lambda: check_lost_beats(0))

    failed = [name for name, ok, control in results if not ok or not control]
    print("%d checks, %d failed, %d negative controls blind; %.1f s" % (
        len(results), sum(1 for _, ok, _ in results if not ok), sum(1 for _, _, c in results if not c),
        time.time() - started))
    print("%d passed, %d failed" % (len(results) - len(failed), len(failed)))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
