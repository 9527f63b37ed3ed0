# ============================================================================
# sig.py    SIG decoder on the primary 20 MHz channel
# ============================================================================
"""L-SIG, RL-SIG and HE-SIG-A or U-SIG decoding and checks."""

from .common import lltf

LSIG_TONES = tuple(k for k in range(-26, 27) if k not in (0, -7, 7, -21, 21))
SIGA_TONES = tuple(k for k in range(-28, 29) if k not in (0, -7, 7, -21, 21))
LSIG_COLUMNS = 16
SIGA_COLUMNS = 13

# SIG record flag bits, bit 7 reserved
PARITY_OK, RATE_OK, RL_MATCH, CRC_OK, FORMAT_OK, ACCEPTED, TABLE_OPEN = range(7)
LATE = 8
LENGTH_MOD_SHIFT = 9
FORMAT_SHIFT = 11


# ----------------------------------------------------------------------------
# Tones and channel estimate
# ----------------------------------------------------------------------------
def primary_tones(tone_r, tone_i, primary):
    """Y(k), k = -32 .. 31, from a 1024-point readout, as {k: (re, im)}."""
    centre = -480 + 64 * primary
    return {k: (int(tone_r[centre + k + 512]), int(tone_i[centre + k + 512])) for k in range(-32, 32)}


def channel_estimate(ltf):
    estimate = {}
    for k in range(1, 27):
        for signed in (k, -k):
            y_r, y_i = ltf[signed]
            estimate[signed] = (y_r * lltf(signed), y_i * lltf(signed))
    for k in (27, 28):
        estimate[k] = estimate[26]
        estimate[-k] = estimate[-26]
    return estimate


def demap(tones, estimate, positions):
    bits = []
    for k in positions:
        y_r, y_i = tones[k]
        h_r, h_i = estimate[k]
        bits.append(1 if y_r * h_r + y_i * h_i > 0 else 0)
    return bits


def deinterleave(received, columns):
    rows = len(received) // columns
    return [received[rows * (i % columns) + i // columns] for i in range(len(received))]


# ----------------------------------------------------------------------------
# Viterbi decoder, K = 7, g0 = 133, g1 = 171
# ----------------------------------------------------------------------------
def _branch(state, bit):
    a = bit ^ (state >> 4 & 1) ^ (state >> 3 & 1) ^ (state >> 1 & 1) ^ (state & 1)
    b = bit ^ (state >> 5 & 1) ^ (state >> 4 & 1) ^ (state >> 3 & 1) ^ (state & 1)
    return a, b


_BRANCHES = [[_branch(((next_state << 1) & 63) | x, next_state >> 5) for x in (0, 1)]
             for next_state in range(64)]


def viterbi(coded, metrics_out=None):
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
                state = ((next_state << 1) & 63) | x
                a, b = _BRANCHES[next_state][x]
                candidate = metric[state] + (a != r0) + (b != r1)
                if best is None or candidate < best:
                    best, best_x = candidate, x
            new_metric[next_state] = best
            choice[next_state] = best_x
        assert max(new_metric) < 256
        metric = new_metric
        decisions.append(choice)
        if metrics_out is not None:
            metrics_out.append(metric)

    # trace back from state 0
    state = 0
    bits = [0] * steps
    for n in range(steps - 1, -1, -1):
        bits[n] = state >> 5
        state = ((state << 1) & 63) | decisions[n][state]
    return bits


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def crc8(bits):
    """802.11 HT-SIG CRC: register preset to ones, x^8 + x^2 + x + 1, complemented, c7 first."""
    register = 0xFF
    for bit in bits:
        feedback = bit ^ (register >> 7)
        register = (register << 1) & 0xFF
        if feedback:
            register ^= 0x07
    register ^= 0xFF
    return [(register >> (7 - i)) & 1 for i in range(8)]


def crc_ok(siga):
    return crc8(siga[:42])[:4] == siga[42:46]


def lsig_fields(bits):
    parity_ok = sum(bits[:18]) % 2 == 0
    rate_ok = bits[0:4] == [1, 1, 0, 1]
    length = sum(bits[5 + i] << i for i in range(12))
    return parity_ok, rate_ok, length


def format_ok(configured, length_mod, siga):
    if configured == 0:
        return length_mod == 1 and siga[0] == 0
    if configured == 1:
        return length_mod == 2
    eht = length_mod == 0 and siga[0:3] == [0, 0, 0]
    if configured == 2:
        return eht and siga[6] == 1 and siga[26:28] == [0, 0]
    return eht and siga[6] == 0


# ----------------------------------------------------------------------------
# Decoding of one burst's SIG symbols
# ----------------------------------------------------------------------------
def decode_lsig(ltf, lsig):
    estimate = channel_estimate(ltf)
    received = demap(lsig, estimate, LSIG_TONES)
    return viterbi(deinterleave(received, LSIG_COLUMNS)), estimate


def decode_siga(sig1, sig2, estimate):
    coded = (deinterleave(demap(sig1, estimate, SIGA_TONES), SIGA_COLUMNS)
             + deinterleave(demap(sig2, estimate, SIGA_TONES), SIGA_COLUMNS))
    return viterbi(coded)
