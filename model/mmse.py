"""Equalizer, target and interpolation table design"""

import math

import numpy as np

import channel
import params

PHASES = 64
INTERP_TAPS = 8
TARGET_TAPS = 5
DESIGN_SNR_DB = 25.0
# Scale the equalizer to twice the target level (a target tap of 1 is 32 LSB
# of y, or 8.0) to use more of the Q2.8 tap range, and start the gain at 0.5.
EQ_SCALE = 16.0
GAIN_INIT = 0x080


def noise_variance(snr_db):
    return channel.OVERSAMPLING * 10.0 ** (-snr_db / 10.0)


def equalizer_response(taps, delay, density=2.0, span=12):
    """Matrix of p(jT + delay - n Ts) over symbol lags j and taps n."""
    lags = np.arange(-span, span + 1)
    spacing = 1.0 / channel.OVERSAMPLING
    times = lags[:, None] + delay - np.arange(taps)[None, :] * spacing
    return lags, channel.pulse(times, density)


def design_equalizer(density=2.0, snr_db=DESIGN_SNR_DB):
    """Joint MMSE design of a 10-tap Ts-spaced equalizer and a monic 5-tap target."""
    taps = params.EQ_TAPS
    sigma2 = noise_variance(snr_db)
    best = None
    for delay in np.arange(2.0, 10.0, 1.0 / 32):
        lags, response = equalizer_response(taps, delay, density)

        # unknowns are the equalizer taps and g1..g4, with g0 = 1
        selector = np.zeros((len(lags), TARGET_TAPS - 1))
        for j in range(1, TARGET_TAPS):
            selector[np.where(lags == j)[0][0], j - 1] = 1.0
        matrix = np.hstack([response, -selector])
        wanted = (lags == 0).astype(float)
        regular = np.diag([sigma2] * taps + [0.0] * (TARGET_TAPS - 1))
        solution = np.linalg.solve(matrix.T @ matrix + regular, matrix.T @ wanted)
        residual = matrix @ solution - wanted
        error = residual @ residual + sigma2 * solution[:taps] @ solution[:taps]
        if best is None or error < best[0]:
            best = (error, delay, solution[:taps], solution[taps:])
    error, delay, coef, target = best
    return coef, np.concatenate([[1.0], target]), delay, error


def quantize_equalizer(coef):
    """Q2.8 taps at twice the target scale."""
    values = np.round(coef * EQ_SCALE / channel.ADC_SCALE * 256).astype(int)
    return [int(v) for v in np.clip(values, -512, 511)]


def quantize_target(target):
    values = np.round(np.asarray(target[1:]) * 32).astype(int)
    return [int(v) for v in np.clip(values, -128, 127)]


def signal_autocorrelation(coef, density=2.0, step=1.0 / 256):
    """Autocorrelation of the equalized signal for random bits, lag in bit periods."""
    spacing = 1.0 / channel.OVERSAMPLING
    span = 6 * density + 2 + len(coef)
    t = np.arange(-span, span, step)
    response = np.zeros_like(t)
    for n, c in enumerate(coef):
        response += c * channel.pulse(t - n * spacing, density)
    full = np.correlate(response, response, mode="full") * step
    lags = (np.arange(len(full)) - (len(t) - 1)) * step

    def at(lag):
        return np.interp(lag, lags, full)

    return at


def interpolation_table(coef, density=2.0, snr_db=DESIGN_SNR_DB):
    """64 phases of 8 Q2.6 taps; tap i weights the sample at time 4 - i."""
    spacing = 1.0 / channel.OVERSAMPLING
    correlation = signal_autocorrelation(coef, density)
    sigma2 = noise_variance(snr_db)
    coef = np.asarray(coef)
    noise = [sigma2 * float(np.dot(coef[: len(coef) - m], coef[m:])) for m in range(len(coef))]
    times = 4.0 - np.arange(INTERP_TAPS)

    # covariance of the eight window samples
    covariance = np.zeros((INTERP_TAPS, INTERP_TAPS))
    for i in range(INTERP_TAPS):
        for j in range(INTERP_TAPS):
            lag = int(abs(times[i] - times[j]))
            covariance[i, j] = correlation((times[i] - times[j]) * spacing)
            if lag < len(noise):
                covariance[i, j] += noise[lag]

    table = []
    for phase in range(PHASES):
        mu = (phase + 0.5) / PHASES
        cross = correlation((times - mu) * spacing)
        h = np.linalg.solve(covariance, cross)
        table.append([int(v) for v in np.clip(np.round(h * 64), -128, 127)])
    return table


def table_words(table):
    """64-bit words, tap i in bits 8i+7..8i."""
    words = []
    for taps in table:
        word = 0
        for i, value in enumerate(taps):
            word |= (value & 0xFF) << (8 * i)
        words.append(word)
    return words


if __name__ == "__main__":
    coef, target, delay, error = design_equalizer()
    print("equalizer", np.round(coef, 4), "delay", delay, "mse", round(float(error), 5))
    print("target", np.round(target, 4))
    taps = quantize_equalizer(coef)
    print("EQ_COEF (Q2.8)", taps, "registers", ", ".join(f"0x{t & 0x3FF:03X}" for t in taps))
    gains = quantize_target(target)
    word = sum((g & 0xFF) << (8 * i) for i, g in enumerate(gains))
    print("TARGET g1..g4 (1/32)", gains, f"register 0x{word:08X}")
    table = interpolation_table(coef)
    for phase in (0, 16, 31, 32, 48, 63):
        print("phase", phase, table[phase], "sum", sum(table[phase]))
