# ============================================================================
# generator.py    HE and EHT burst generator at 320 Msps
# ============================================================================
"""Burst generator: HE TB, HE MU, EHT TB, EHT MU and legacy bursts with configuration packets."""

import math

import numpy as np

from .common import LLTF, sample_word

SAMPLE_RATE = 320e6
FORMATS = {"he_tb": 0, "he_mu": 1, "eht_tb": 2, "eht_mu": 3}
LENGTH_OFFSET = {"he_tb": 2, "he_mu": 1, "eht_tb": 0, "eht_mu": 0}
REFERENCE_OFFSET = 2560

# L-STF values on k = -24 .. 24 in steps of 4
LSTF = {-24: 1, -20: -1, -16: 1, -12: -1, -8: -1, -4: 1, 4: -1, 8: -1, 12: 1, 16: 1, 20: 1, 24: 1}

# per-20 MHz rotation of the duplicated legacy fields
ROTATION = {
    1: (1,),
    2: (1, 1j),
    4: (1, -1, -1, -1),
    8: (1, -1, -1, -1, 1, -1, -1, -1),
    16: (1, -1, -1, -1, 1, -1, -1, -1, -1, 1, 1, 1, -1, 1, 1, 1),
}

LSIG_DATA = tuple(k for k in range(-26, 27) if k not in (0, -7, 7, -21, 21))
SIGA_DATA = tuple(k for k in range(-28, 29) if k not in (0, -7, 7, -21, 21))
PILOTS = {-21: 1, -7: 1, 7: 1, 21: -1}
EXTRA_TONES = {-28: -1, -27: -1, 27: -1, 28: 1}
BANDWIDTH_CODE = {20: 0, 40: 1, 80: 2, 160: 3, 320: 4}


# ----------------------------------------------------------------------------
# Coding
# ----------------------------------------------------------------------------
def convolutional_encode(bits):
    """Rate 1/2, K = 7 encoder with g0 = 133 and g1 = 171 (octal), g0 output first."""
    history = [0] * 6
    coded = []
    for bit in bits:
        coded.append(bit ^ history[1] ^ history[2] ^ history[4] ^ history[5])
        coded.append(bit ^ history[0] ^ history[1] ^ history[2] ^ history[5])
        history = [bit] + history[:5]
    return coded


def interleave(coded, columns):
    rows = len(coded) // columns
    sent = [0] * len(coded)
    for i, bit in enumerate(coded):
        sent[rows * (i % columns) + i // columns] = bit
    return sent


def crc4(bits):
    """Four CRC bits by long division by x^8 + x^2 + x + 1 (preset ones, complemented)."""
    # The ones preset adds to the first eight message bits
    register = [1 ^ bit for bit in bits[:8]] + list(bits[8:]) + [0] * 8
    for index in range(len(bits)):
        if register[index]:
            for offset, tap in enumerate((1, 0, 0, 0, 0, 0, 1, 1, 1)):
                register[index + offset] ^= tap
    return [1 ^ bit for bit in register[-8:-4]]


def scramble(bits, seed):
    state = [(seed >> i) & 1 for i in range(7)]
    out = []
    for bit in bits:
        feedback = state[6] ^ state[3]
        out.append(bit ^ feedback)
        state = [feedback] + state[:6]
    return out


def lsig_bits(length, parity_error=False):
    bits = [1, 1, 0, 1, 0] + [(length >> i) & 1 for i in range(12)]
    bits.append((sum(bits) + int(parity_error)) % 2)
    return bits + [0] * 6


def siga_bits(form, bandwidth, rng, overrides=None, crc_error=False):
    bits = [int(b) for b in rng.integers(0, 2, 42)]
    code = BANDWIDTH_CODE[bandwidth]
    if form == "he_tb":
        bits[0] = 0
        bits[23] = 1
        bits[24:26] = [min(code, 3) & 1, min(code, 3) >> 1]
    elif form == "he_mu":
        bits[0] = 0
        bits[15:18] = [min(code, 3) & 1, (min(code, 3) >> 1) & 1, 0]
    else:
        bits[0:3] = [0, 0, 0]
        bits[3:6] = [code & 1, (code >> 1) & 1, code >> 2]
        bits[6] = 1 if form == "eht_tb" else 0
        bits[26:28] = [0, 0] if form == "eht_tb" else [1, 0]
    for index, value in (overrides or {}).items():
        bits[index] = value
    crc = crc4(bits)
    if crc_error:
        crc[1] ^= 1
    return bits + crc + [0] * 6


# ----------------------------------------------------------------------------
# Symbols
# ----------------------------------------------------------------------------
def unit_power(x):
    return x / np.sqrt(np.mean(np.abs(x) ** 2))


def legacy_symbol(values, channels):
    """1024-point symbol body with values {k: v} duplicated on every 20 MHz channel."""
    spectrum = np.zeros(1024, dtype=complex)
    for index, channel in enumerate(channels):
        centre = -480 + 64 * channel
        rotation = ROTATION[len(channels)][index]
        for k, value in values.items():
            spectrum[(centre + k) % 1024] = value * rotation
    return unit_power(np.fft.ifft(spectrum))


def with_guard(body, guard):
    return np.concatenate([body[-guard:], body])


def bpsk_values(bits, positions, pilots=PILOTS, extra=None):
    values = {k: (1.0 if bit else -1.0) for k, bit in zip(positions, bits)}
    values.update(pilots)
    values.update(extra or {})
    return values


def band_tones(channels, edge=6):
    """Usable 4096-point tone numbers u of a band (guards at the edges, DC left empty)."""
    low, high = 256 * channels[0] + edge, 256 * (channels[-1] + 1) - edge
    return [u for u in range(low, high) if not 2045 <= u <= 2051]


def spectrum_4096(tones, values):
    spectrum = np.zeros(4096, dtype=complex)
    spectrum[(np.asarray(tones) - 2048) % 4096] = values
    return spectrum


def constellation(modulation, count, rng):
    if modulation == "qpsk":
        points = (2 * rng.integers(0, 2, count) - 1) + 1j * (2 * rng.integers(0, 2, count) - 1)
        return points / math.sqrt(2)
    levels = np.array([-3, -1, 1, 3])
    points = levels[rng.integers(0, 4, count)] + 1j * levels[rng.integers(0, 4, count)]
    return points / math.sqrt(10)


# ----------------------------------------------------------------------------
# Resource units
# ----------------------------------------------------------------------------
def place_units(channels, allocation, spacing=2):
    """Lay out (station, size, modulation, gain_db) units contiguously over the band."""
    low, high = 256 * channels[0] + 6, 256 * (channels[-1] + 1) - 6
    units = []
    u = low
    for station, size, modulation, gain in allocation:
        if u <= 2051 and u + size > 2045:
            u = 2052
        assert u + size <= high, "allocation does not fit the band"
        units.append((u, size, station, modulation, gain))
        u += size + spacing
    return units


# ----------------------------------------------------------------------------
# Bursts
# ----------------------------------------------------------------------------
class Burst:
    """One generated burst; samples are complex, scaled to the sample grid, without noise."""

    def __init__(self, form, bandwidth, primary, allocation=(), symbols=1, cfo=30e3, level=-18.0,
                 sig_b=1, stf=None, ltf=1, ltf_size=2, parity_error=False, crc_error=False,
                 siga_overrides=None, preamble_only=False, legacy_length=3, seed=1):
        self.form = form
        self.bandwidth = bandwidth
        self.primary = primary
        count = bandwidth // 20
        first = (primary // count) * count
        self.channels = list(range(first, first + count))
        self.cfo = cfo
        self.level = level
        self.parity_error = parity_error
        self.crc_error = crc_error
        rng = np.random.default_rng(seed)

        self.units = place_units(self.channels, allocation) if allocation else []
        self.entries = [(u, size, station) for u, size, station, _, _ in self.units]

        parts = [self.legacy_preamble()]
        if form == "legacy":
            self.symbols = 0
            self.skip = 0
            self.length = legacy_length
            parts += self.legacy_data(legacy_length, rng)
        else:
            self.length_offset = LENGTH_OFFSET[form]
            skip_parts = [] if preamble_only else self.training(rng, sig_b, stf, ltf, ltf_size)
            self.skip = sum(len(part) for part in skip_parts)
            self.symbols = 0 if preamble_only else symbols
            after = 3840 + self.skip + 4352 * self.symbols
            blocks = -(-after // 1280)
            self.length = 3 * blocks - 3 - self.length_offset
            self.lsig = lsig_bits(self.length, parity_error)
            self.siga = siga_bits(form, bandwidth, rng, siga_overrides, crc_error)
            parts += self.sig_fields()
            parts += skip_parts
            parts += [self.data_symbol(rng) for _ in range(self.symbols)]
            parts.append(np.zeros(1280 * blocks - after, dtype=complex))

        samples = np.concatenate(parts)
        n = np.arange(len(samples))
        samples = samples * np.exp(2j * np.pi * cfo * n / SAMPLE_RATE)
        self.samples = samples * (32768 * 10 ** (level / 20) * math.sqrt(2))
        self.end_offset = REFERENCE_OFFSET + 3840 + 1280 * -(-(self.length + 3) // 3)

    # legacy preamble
    def legacy_preamble(self):
        stf = legacy_symbol({k: v * (1 + 1j) for k, v in LSTF.items()}, self.channels)
        ltf = legacy_symbol({k - 26: v for k, v in enumerate(LLTF) if v}, self.channels)
        return np.concatenate([np.tile(stf, 3)[:2560], ltf[-512:], ltf, ltf])

    def sig_fields(self):
        lsig_sent = interleave(convolutional_encode(self.lsig), 16)
        lsig = with_guard(legacy_symbol(bpsk_values(lsig_sent, LSIG_DATA, extra=EXTRA_TONES), self.channels), 256)
        coded = convolutional_encode(self.siga)
        sig1 = interleave(coded[:52], 13)
        sig2 = interleave(coded[52:], 13)
        return [lsig, lsig.copy(),
                with_guard(legacy_symbol(bpsk_values(sig1, SIGA_DATA), self.channels), 256),
                with_guard(legacy_symbol(bpsk_values(sig2, SIGA_DATA), self.channels), 256)]

    def legacy_data(self, length, rng):
        self.lsig = lsig_bits(length, self.parity_error)
        lsig_sent = interleave(convolutional_encode(self.lsig), 16)
        parts = [with_guard(legacy_symbol(bpsk_values(lsig_sent, LSIG_DATA), self.channels), 256)]
        payload = [0] * 16 + [int(b) for b in rng.integers(0, 2, 8 * length)]
        count = -(-(len(payload) + 6) // 24)
        payload += [0] * (24 * count - len(payload))
        scrambled = scramble(payload, 0x5D)
        tail = 16 + 8 * length
        scrambled[tail:tail + 6] = [0] * 6
        coded = convolutional_encode(scrambled)
        for index in range(count):
            sent = interleave(coded[48 * index:48 * (index + 1)], 16)
            body = legacy_symbol(bpsk_values(sent, LSIG_DATA), self.channels)
            parts.append(with_guard(body, 256))
        return parts

    # fields covered by SKIP
    def training(self, rng, sig_b, stf, ltf, ltf_size):
        parts = []
        if self.form in ("he_mu", "eht_mu"):
            for _ in range(sig_b):
                bits = rng.integers(0, 2, len(SIGA_DATA))
                parts.append(with_guard(legacy_symbol(bpsk_values(bits, SIGA_DATA), self.channels), 256))
        stf_length = stf if stf is not None else (2560 if self.form in ("he_tb", "eht_tb") else 1280)
        parts.append(self.stf_field(stf_length, rng))
        for _ in range(ltf):
            parts.append(self.ltf_symbol(ltf_size, rng))
        return parts

    def stf_field(self, length, rng):
        # Period 1.6 us with tones on both halves of the 0.8 us grid, so the detector's
        # 0.8 us lag correlation stays low inside a burst
        grid = [u for u in range(64 * self.channels[0] + 4, 64 * (self.channels[-1] + 1) - 4, 2) if u != 512]
        spectrum = np.zeros(1024, dtype=complex)
        spectrum[(np.asarray(grid) - 512) % 1024] = constellation("qpsk", len(grid), rng)
        body = unit_power(np.fft.ifft(spectrum))
        return np.tile(body, -(-length // 1024))[:length]

    def ltf_symbol(self, size, rng):
        tones = [u for u in band_tones(self.channels) if u % size == 0]
        spectrum = spectrum_4096(tones, 2.0 * rng.integers(0, 2, len(tones)) - 1)
        body = unit_power(np.fft.ifft(spectrum))[:4096 // size]
        return with_guard(body, 512 if size == 2 else 256)

    def data_symbol(self, rng):
        spectrum = np.zeros(4096, dtype=complex)
        for u, size, station, modulation, gain in self.units:
            tones = np.arange(u, u + size)
            spectrum[(tones - 2048) % 4096] = constellation(modulation, size, rng) * 10 ** (gain / 20)
        if not self.units:
            return np.zeros(4352, dtype=complex)
        return with_guard(unit_power(np.fft.ifft(spectrum)), 256)

    def describe(self):
        if self.form == "legacy":
            text = "legacy 6 Mb/s %d MHz primary %d, LENGTH %d, CFO %.0f kHz, %.0f dBFS" % (
                self.bandwidth, self.primary, self.length, self.cfo / 1e3, self.level)
        else:
            text = "%s %d MHz primary %d, N %d, SKIP %d, LENGTH %d, CFO %.0f kHz, %.0f dBFS" % (
                self.form.replace("_", " ").upper(), self.bandwidth, self.primary, self.symbols, self.skip,
                self.length, self.cfo / 1e3, self.level)
        if self.parity_error:
            text += ", L-SIG parity error"
        if self.crc_error:
            text += ", CRC error"
        return text


# ----------------------------------------------------------------------------
# Stream of samples and configuration words
# ----------------------------------------------------------------------------
class Stream:
    def __init__(self, seed=7, noise=-55.0):
        self.rng = np.random.default_rng(seed)
        self.noise = noise
        self.chunks = []
        self.length = 0
        self.bursts = []
        self.configs = []
        self.live_from = None
        self.paced = []

    def idle(self, count):
        self.chunks.append(np.zeros(count, dtype=complex))
        self.length += count

    def add(self, burst, length=None):
        samples = burst.samples if length is None else burst.samples[:length]
        self.bursts.append((self.length, burst))
        self.chunks.append(samples)
        self.length += len(samples)
        return self.length - len(samples)

    def config(self, position, words, spread=0):
        """Words go in before sample position (+ spread per word)."""
        for index, word in enumerate(words):
            self.configs.append((position + index * spread, len(self.configs), word))

    def live(self, position=0):
        self.live_from = position

    def pace(self, first, stop, gap):
        """Samples first .. stop - 1 each follow gap idle cycles (a slow source)."""
        assert 0 <= gap <= 255
        self.paced.append((first, stop, gap))

    def quantised(self):
        samples = np.concatenate(self.chunks) if self.chunks else np.zeros(0, dtype=complex)
        if self.noise is not None:
            sigma = 32768 * 10 ** (self.noise / 20)
            samples = samples + sigma * (self.rng.standard_normal(len(samples))
                                         + 1j * self.rng.standard_normal(len(samples)))
        real = np.clip(np.round(samples.real), -32768, 32767).astype(np.int64)
        imag = np.clip(np.round(samples.imag), -32768, 32767).astype(np.int64)
        return real, imag

    def beats(self):
        real, imag = self.quantised()
        configs = sorted(self.configs)
        beats = []
        pointer = 0
        pace = (3, 3, 3, 2)
        for n in range(self.length + 1):
            while pointer < len(configs) and configs[pointer][0] <= n:
                data, user, last = configs[pointer][2]
                beats.append((0, last, user, data))
                pointer += 1
            if n == self.length:
                assert pointer == len(configs), "configuration word placed after the stream end"
                break
            gap = 0
            if self.live_from is not None and n >= self.live_from:
                gap = pace[(n - self.live_from) % 4]
            for first, stop, slow in self.paced:
                if first <= n < stop:
                    gap = slow
            beats.append((gap, 0, 0, sample_word(real[n], imag[n])))
        return beats
