"""Perpendicular recording channel"""

import math
from dataclasses import dataclass

import numpy as np

OVERSAMPLING = 1.05
ADC_SCALE = 96.0
_erf = np.frompyfunc(math.erf, 1, 1)


def erf(values):
    return _erf(values).astype(float)


def transition(t, density):
    return erf(2.0 * t * math.sqrt(math.log(2.0)) / density)


def pulse(t, density):
    """Response to one bit, (g(t) - g(t - T)) / 2 with T = 1.

    The half makes the isolated transition (from a = -1 to a = +1) peak at 1,
    which is the amplitude that the SNR is defined against.
    """
    return 0.5 * (transition(t, density) - transition(t - 1.0, density))


@dataclass
class ChannelSettings:
    density: float = 2.0
    offset: float = 0.0
    jitter: float = 0.01
    phase: float = 0.0
    snr_db: float = 22.0
    seed: int = 1
    lead_bits: int = 16


def read_sector(bits, samples, channel, amplitude=None):
    """Sample the readback of bits at 5% oversampling.

    A positive offset raises the bit rate against the sampling clock, so
    each symbol spans 1.05 / (1 + offset) samples. Bit k of the returned
    sequence is centred at t = k + 0.5 - lead_bits.
    """
    rng = np.random.default_rng(channel.seed)
    symbols = 2.0 * np.asarray(bits, dtype=float) - 1.0
    spacing = (1.0 + channel.offset) / OVERSAMPLING

    # sample times in bit periods, with jitter and initial phase
    n = np.arange(samples)
    times = n * spacing + channel.phase + channel.jitter * rng.standard_normal(samples)
    times += channel.lead_bits

    # sum the bit responses within the pulse span
    span = int(math.ceil(4 * channel.density)) + 2
    first = np.floor(times).astype(int)
    index = first[:, None] + np.arange(-span, span + 1)[None, :]
    valid = (index >= 0) & (index < len(symbols))
    weights = np.where(valid, symbols[np.clip(index, 0, len(symbols) - 1)], 0.0)
    signal = np.sum(weights * pulse(times[:, None] - index, channel.density), axis=1)
    if amplitude is not None:
        signal = signal * np.asarray(amplitude, dtype=float)

    # add noise and quantize to 8 bits
    sigma = math.sqrt(OVERSAMPLING * 10.0 ** (-channel.snr_db / 10.0))
    noisy = signal + sigma * rng.standard_normal(samples)
    adc = np.clip(np.round(ADC_SCALE * noisy), -128, 127).astype(int)
    return adc


def random_bits(count, seed):
    rng = np.random.default_rng(seed + 1000)
    return rng.integers(0, 2, count)


def preamble(count):
    """2T pattern, as written ahead of the data."""
    return np.array([(k >> 1) & 1 for k in range(count)])


def words_from_samples(adc):
    """Pack 16 samples a word, sample 0 in the low byte."""
    words = []
    for start in range(0, len(adc), 16):
        word = 0
        for i, value in enumerate(adc[start:start + 16]):
            word |= (int(value) & 0xFF) << (8 * i)
        words.append(word)
    return words
