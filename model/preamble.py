"""Preamble estimator"""

import math
from dataclasses import dataclass, field

import params

ANGLE_BITS = 16
ANGLES = tuple(int(round((1 << ANGLE_BITS) * math.atan(2.0 ** -i) / (2 * math.pi)))
               for i in range(params.CORDIC_STEPS))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def check_range(name, value, bits):
    """Stop when a signed value does not fit the width that the hardware gives it."""
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


def word_samples(word):
    return [signed(word >> (8 * i), 8) for i in range(16)]


def correlate(word):
    """Quadrature correlation of one word with the quarter-rate tone.

    The window is 1, 2, ..., 2, 1, the sum of adjacent pairs of the mixed samples x_i (-j)^i.
    Its zero at half the sample rate removes the image of the tone, which the mixer moves
    close to it.
    """
    x = word_samples(word)
    in_phase = x[0] + 2 * (x[4] + x[8] + x[12]) - 2 * (x[2] + x[6] + x[10] + x[14])
    quadrature = 2 * (x[3] + x[7] + x[11]) + x[15] - 2 * (x[1] + x[5] + x[9] + x[13])
    return check_range("I", in_phase, 12), check_range("Q", quadrature, 12)


def vector(in_phase, quadrature):
    """CORDIC vectoring: angle in 2^-16 turns and magnitude with the CORDIC gain."""
    guard = params.CORDIC_GUARD
    x = in_phase << guard
    y = quadrature << guard
    z = 0

    # rotate into the right half plane
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)

    for i in range(params.CORDIC_STEPS):
        x_old = x
        if y >= 0:
            x = x + (y >> i)
            y = y - (x_old >> i)
            z = z + ANGLES[i]
        else:
            x = x - (y >> i)
            y = y + (x_old >> i)
            z = z - ANGLES[i]
        check_range("CORDIC X", x, params.CORDIC_WIDTH)
        check_range("CORDIC Y", y, params.CORDIC_WIDTH)
    return z & ((1 << ANGLE_BITS) - 1), x >> guard


def wrap16(value):
    return signed(value, ANGLE_BITS)


@dataclass
class Estimate:
    valid: bool = False
    period: int = 0
    phase: int = 0
    reason: str = ""
    window_words: int = 0
    floor: int = 0
    in_phase: list = field(default_factory=list)
    quadrature: list = field(default_factory=list)
    angle: list = field(default_factory=list)
    magnitude: list = field(default_factory=list)
    unwrapped: list = field(default_factory=list)
    sum0: int = 0
    sum1: int = 0
    slope: int = 0
    mean: int = 0
    period_estimate: int = 0
    fraction: int = 0
    tau: int = 0

    def register_values(self, fallback=False):
        """ACQ_FREQ and ACQ_PHASE as read after the status report."""
        frequency = (1 << 31) | self.period if self.valid else 0
        phase = self.phase if self.valid else 0
        return frequency, phase | (int(fallback) << 31)


def window_size(preamble_words):
    """PREAMBLE.WORDS as copied at ARM, limited to 2..8."""
    return min(max(preamble_words, 2), 8)


def estimate(words, dropout, window_words=params.PREAMBLE_WORDS_RESET, floor=params.PREAMBLE_FLOOR_RESET):
    """Estimate the symbol period and the start phase from the first words of a captured sector.

    words are the 128-bit words as written from word 0 on, dropout their flags. The result
    keeps every intermediate value so that the hardware can be compared step by step.
    """
    fraction = params.ESTIMATE_FRACTION
    result = Estimate(window_words=window_words, floor=floor)
    if len(words) < window_words:
        result.reason = f"capture of {len(words)} words is shorter than the window"
        return result

    # correlate and vector every window word
    for k in range(window_words):
        in_phase, quadrature = correlate(words[k])
        angle, magnitude = vector(in_phase, quadrature)
        result.in_phase.append(in_phase)
        result.quadrature.append(quadrature)
        result.angle.append(angle)
        result.magnitude.append(magnitude)

    # unwrap and form the two sums
    unwrapped = [wrap16(result.angle[0])]
    for k in range(1, window_words):
        unwrapped.append(unwrapped[-1] + wrap16(result.angle[k] - result.angle[k - 1]))
    result.unwrapped = [check_range("u", u, params.UNWRAP_WIDTH) for u in unwrapped]
    result.sum0 = check_range("S0", sum(unwrapped), params.SUM_WIDTH)
    result.sum1 = check_range("S1", sum((2 * k - window_words + 1) * u for k, u in enumerate(unwrapped)),
                              params.SUM_WIDTH)

    # slope in turns per word and mean phase, both with extra fraction bits
    slope = (result.sum1 * params.SLOPE_SCALE[window_words - 2]) >> params.SLOPE_SHIFT
    mean = (result.sum0 * params.MEAN_SCALE[window_words - 2]) >> params.MEAN_SHIFT
    result.slope = slope
    result.mean = mean

    # period from the slope, 2^20 per sample
    result.period_estimate = (1 << (38 + fraction)) // ((1 << (18 + fraction)) + slope)

    # symbol phase at sample 0 and the start value of tau
    tone = 4 * mean - ((slope * (16 * window_words - 1)) >> 3)
    result.fraction = (((1 << (15 + fraction)) - tone) % (1 << (16 + fraction))) >> fraction
    tau = ((result.period_estimate * result.fraction) >> 16) + params.PHASE_CALIBRATION
    while tau < 0:
        tau += result.period_estimate
    while tau >= result.period_estimate:
        tau -= result.period_estimate
    result.tau = tau

    # keep the estimate only with clean, strong words
    flagged = [k for k in range(window_words) if dropout[k]]
    weak = [k for k in range(window_words) if result.magnitude[k] < 16 * floor]
    if flagged:
        result.reason = f"dropout flag on window word {flagged[0]}"
    elif weak:
        result.reason = f"word {weak[0]} below the floor ({result.magnitude[weak[0]]} < {16 * floor})"
    else:
        result.valid = True
        result.period = result.period_estimate
        result.phase = tau
    return result
