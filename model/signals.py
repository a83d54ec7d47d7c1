"""Synthetic test signals for Gokyo-CLIC

A neighbor reference waveform (band-limited complex noise, 16-bit I and Q
below full scale), the interferer that it makes on each antenna (an integer
plus fractional delay that may drift, then a 4-tap complex channel), a weaker
desired signal and noise, quantized and packed into beats:

    from model.signals import Waveform, make_uplink, reference_stream, ramp
    wave = Waveform(first=-600, last=20000, seed=1)
    words, blocks = reference_stream(wave, first=0, count=8000, block_length=256, gap=40)
    uplink = make_uplink(wave, 4000, ramp([(0, 200.3)]), seed=2, blocks=blocks)

With ``blocks`` given, the interferer is silent where the reference has gaps.
``uplink.beats`` feeds ``run_enabled``. ``uplink.interferer[a][p]`` and
``uplink.samples[a][p]`` (complex floats and quantized integers) measure the
cancellation: the residual of a cleaned sample is cl - (u - interferer).
"""

import bisect
import cmath
import math
import random
from types import SimpleNamespace

from model.clic_model import pack_beat, unpack_beat
from model.packets import block_words

KERNEL_HALF = 16
FRACTION_STEPS = 1024
FULL_SCALE = 32000


def kernel_table(bandwidth):
    # windowed sinc, one row of taps per 1/1024 of a sample
    table = []
    for step in range(FRACTION_STEPS):
        fraction = step / FRACTION_STEPS
        row = []
        for j in range(-KERNEL_HALF + 1, KERNEL_HALF + 1):
            offset = fraction - j
            x = 2.0 * bandwidth * offset
            sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
            ratio = offset / KERNEL_HALF
            window = 0.42 + 0.5 * math.cos(math.pi * ratio) + 0.08 * math.cos(2 * math.pi * ratio)
            row.append(2.0 * bandwidth * sinc * max(window, 0.0))
        table.append(row)
    return table


def quantize(value):
    i = max(-FULL_SCALE, min(FULL_SCALE, round(value.real)))
    q = max(-FULL_SCALE, min(FULL_SCALE, round(value.imag)))
    return i, q


class Waveform:
    """Band-limited complex noise, defined at every real time in [first, last]."""

    def __init__(self, first, last, seed, bandwidth=0.3, rms=6000.0):
        rng = random.Random(seed)
        self.first = first
        self.last = last
        self.origin = math.floor(first) - KERNEL_HALF - 2
        count = math.ceil(last) - self.origin + KERNEL_HALF + 3
        self.white = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(count)]
        self.table = kernel_table(bandwidth)
        self.scale = 1.0
        self.rms = rms

        # scale to the wanted rms per component
        span = range(math.ceil(first), min(math.floor(last), math.ceil(first) + 4000))
        power = sum(abs(self.at(t)) ** 2 for t in span) / len(span)
        self.scale = rms / math.sqrt(power / 2)

    def at(self, time):
        if not self.first <= time <= self.last:
            raise ValueError(f"time {time} is outside the waveform")
        base = math.floor(time)
        step = round((time - base) * FRACTION_STEPS)
        if step == FRACTION_STEPS:
            base += 1
            step = 0
        start = base - KERNEL_HALF + 1 - self.origin
        value = sum(w * g for w, g in zip(self.white[start:start + 2 * KERNEL_HALF], self.table[step]))
        return self.scale * value

    def sample(self, index):
        return quantize(self.at(index))


def ramp(points):
    """Delay in samples at position p, linear between (position, delay) points."""
    points = sorted(points)

    def delay(p):
        if p <= points[0][0]:
            return points[0][1]
        for (p_a, d_a), (p_b, d_b) in zip(points, points[1:]):
            if p <= p_b:
                return d_a + (d_b - d_a) * (p - p_a) / (p_b - p_a)
        return points[-1][1]
    return delay


def random_channels(seed, main=(0.6, 0.8), tails=(0.25, 0.1, 0.05)):
    rng = random.Random(seed)
    channels = []
    for _ in range(8):
        taps = [rng.uniform(*main)] + [rng.uniform(0.5, 1.0) * t for t in tails]
        channels.append([m * cmath.exp(2j * math.pi * rng.random()) for m in taps])
    return channels


def make_uplink(wave, rounds, delay, seed, channels=None, desired_db=-20.0, noise_db=-50.0, blocks=None):
    rng = random.Random(seed)
    channels = channels or random_channels(seed + 1)
    positions = 2 * rounds

    # delayed reference z(p) = x(p - delay(p)), silent outside the blocks if given
    arrived = [wave.at(p - delay(p)) for p in range(-3, positions)]
    if blocks is not None:
        starts = sorted(blocks)
        for j, p in enumerate(range(-3, positions)):
            index = round(p - delay(p))
            k = bisect.bisect_right(starts, (index, float("inf"))) - 1
            if k < 0 or index >= starts[k][0] + starts[k][1]:
                arrived[j] = 0j

    # channel, desired signal and noise per antenna
    desired_rms = wave.rms * 10 ** (desired_db / 20)
    noise_rms = wave.rms * 10 ** (noise_db / 20)
    uplink = SimpleNamespace(interferer=[], samples=[], channels=channels, beats=[])
    for a in range(8):
        taps = channels[a]
        interferer = []
        samples = []
        for p in range(positions):
            value = sum(taps[k] * arrived[p + 3 - k] for k in range(4))
            other = complex(rng.gauss(0, desired_rms), rng.gauss(0, desired_rms))
            other += complex(rng.gauss(0, noise_rms), rng.gauss(0, noise_rms))
            interferer.append(value)
            samples.append(quantize(value + other))
        uplink.interferer.append(interferer)
        uplink.samples.append(samples)

    # beats, antennas 0 to 7 in each round
    for r in range(rounds):
        beats = []
        for a in range(8):
            (i0, q0), (i1, q1) = uplink.samples[a][2 * r], uplink.samples[a][2 * r + 1]
            beats.append(pack_beat(i0, q0, i1, q1))
        uplink.beats.append(beats)
    return uplink


def reference_stream(wave, first, count, block_length, gap=0):
    """Words of contiguous blocks (or blocks `gap` samples apart) and their (m0, N)."""
    words = []
    blocks = []
    m0 = first
    while first + count - m0 >= 8:
        length = min(block_length, first + count - m0)
        words += block_words(m0, [wave.sample(m) for m in range(m0, m0 + length)])
        blocks.append((m0, length))
        m0 += length + gap
    return words, blocks


def residual_db(uplink, cleaned, antenna, first_round, last_round):
    """Interferer power over residual interference power, in dB."""
    signal = 0.0
    residual = 0.0
    for r in range(first_round, last_round):
        i0, q0, i1, q1 = unpack_beat(cleaned[r][antenna])
        for j, value in enumerate((complex(i0, q0), complex(i1, q1))):
            p = 2 * r + j
            u = complex(*uplink.samples[antenna][p])
            interferer = uplink.interferer[antenna][p]
            signal += abs(interferer) ** 2
            residual += abs(value - (u - interferer)) ** 2
    return 10 * math.log10(signal / max(residual, 1e-9))
