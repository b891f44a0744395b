#!/usr/bin/env python3
"""Loop gains, lock time, loop latency and soft-output quality"""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")

import numpy as np

import casefile
import channel
import mmse
import params
import registers as reg
import replay
from make_cases import align, data_bits, preload_for, setting_writes

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
DELAYS = (15, 16, 17)
PAPER_GAINS = {"paper acquisition": (0.1, 0.004), "paper tracking": (0.012, 0.00027)}


def pole_radius(alpha, beta, delay):
    """Largest pole of theta(k+1) = theta(k) - alpha theta(k-d) - phi(k), phi(k) = phi(k-1) + beta theta(k-d)."""
    poly = np.zeros(delay + 3)
    poly[0], poly[1], poly[2] = 1.0, -2.0, 1.0
    poly[-2] += alpha + beta
    poly[-1] -= alpha
    return float(max(abs(np.roots(poly))))


def table(rows, header):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    print("\n".join(lines), flush=True)


class Study:
    def __init__(self):
        coef, _, _, _ = mmse.design_equalizer()
        self.table = mmse.interpolation_table(coef)

    def run(self, offset, phase, snr, words, seed, writes, amplitude=None, trace=False, depth=params.SOVA_DEPTH):
        bits = data_bits(words * 17, seed)
        settings_channel = channel.ChannelSettings(offset=offset, phase=phase, snr_db=snr, seed=seed)
        adc = channel.read_sector(bits, 16 * words, settings_channel, amplitude)
        settings = reg.Settings.from_writes(writes)
        result = replay.replay(list(adc), [False] * len(adc), settings, self.table, depth=depth, trace=trace)
        return bits, result

    def detector_gain(self):
        """Slope of the mean timing error against the symbol position, in LSB of e per sample."""
        means = []
        steps = (-0.1, 0.1)
        for step in steps:
            writes = setting_writes(loop_acq=0, loop_trk=0, nco_phase=int((0.5 + step) * (1 << 20)))
            _, result = self.run(0.0, 0.0, 30.0, 256, 41, writes, trace=True)
            errors = np.array([row[4] for row in result.trace["loops"]])
            means.append(errors[100:].mean())
        return -(means[1] - means[0]) / (steps[1] - steps[0])

    def linear(self):
        kd = self.detector_gain()
        print(f"Detector gain Kd = {kd:.0f} LSB of e per sample of timing error\n")
        rows = []
        gains = dict(PAPER_GAINS)
        for name, word in (("acquisition", params.LOOP_ACQ_RESET), ("tracking", params.LOOP_TRK_RESET)):
            kp, ki, _ = reg.gains(word)
            alpha = kd * kp / 2 ** (params.KP_SHIFT + 20)
            beta = kd * ki / 2 ** (params.KI_SHIFT + params.F_SHIFT + 20)
            gains[f"default {name} (Kp {kp}, Ki {ki})"] = (alpha, beta)
        for name, (alpha, beta) in gains.items():
            radii = [pole_radius(alpha, beta, d) for d in (4,) + DELAYS]
            rows.append([name, f"{alpha:.4f}", f"{beta:.6f}"] + [f"{r:.4f}" for r in radii])
        table(rows, ["Gains", "alpha", "beta", "radius d=4", "d=15", "d=16", "d=17"])

        # search the acquisition gains with the least worst-case radius
        best = None
        for alpha in np.arange(0.01, 0.06, 0.0025):
            for beta in np.geomspace(5e-5, 2e-3, 40):
                radius = max(pole_radius(alpha, beta, d) for d in DELAYS)
                if best is None or radius < best[0]:
                    best = (radius, alpha, beta)
        print(f"\nLeast worst-case radius over d = 15..17: {best[0]:.4f} at alpha {best[1]:.4f}, beta {best[2]:.6f}")

    def lock(self, seeds=(3, 4, 5)):
        rows = []
        cases = [(0.0, None), (0.01, None), (-0.01, None), (0.015, None), (-0.015, None), (0.02, None),
                 (-0.02, None), (0.03, None), (-0.03, None), (0.03, 0.0), (0.03, 0.005), (0.03, -0.005),
                 (-0.03, 0.005), (0.045, -0.005)]
        for offset, error in cases:
            preload = "none" if error is None else f"{error:+.1%} off"
            locks = []
            errors_after = 0
            slipped = 0
            wander = 0.0
            jitter = 0.0
            for seed in seeds:
                writes = setting_writes(freq_preload=0 if error is None else preload_for(offset, error))
                bits, result = self.run(offset, 0.3, 20.0, 640, seed, writes, trace=True)
                position = np.array([row[1] - 8 + row[4] / (1 << 20) for row in result.trace["symbols"]])
                shift, errors = align(result.llr, bits)
                spacing = channel.OVERSAMPLING / (1.0 + offset)
                theta = position - (np.arange(len(position)) + shift) * spacing
                theta -= theta[-2000:].mean()
                smooth = np.convolve(theta, np.ones(32) / 32, mode="same")
                outside = np.where(np.abs(smooth) > 0.2)[0]
                locks.append(int(outside[-1]) + 1 if len(outside) else 0)
                wander = max(wander, float(np.max(np.abs(smooth[600:-16]))))
                jitter = max(jitter, float(np.sqrt(np.mean(theta[600:] ** 2))))
                errors_after += int(errors[600:].sum())
                if locks[-1] > len(position) - 2000:
                    slipped += 1
            worst = max(locks)
            rows.append([f"{offset:+.1%}", preload, "no lock" if slipped else str(worst),
                         f"{slipped} of {len(seeds)}", "-" if slipped else f"{wander:.2f}",
                         "-" if slipped else f"{jitter:.3f}", errors_after])
        table(rows, ["Offset", "Preload", "Lock (symbols, worst)", "Sectors not locked", "Wander after 600",
                     "Rms phase after 600", "Bit errors after 600"])
        print("\nLock is the symbol after which the phase, averaged over 32 symbols, stays within 0.2 sample of its",
              "final value. The wander is the largest such average from symbol 600 on. Phases are in samples.")

    def latency(self):
        rows = []
        for name in ("workload", "offset45", "lock3"):
            case = casefile.load(os.path.join(ROOT, "tests", "cases", name))
            _, result, _ = casefile.run(case)
            total = sum(result.latency.values())
            if set(result.latency) - {16, 17}:
                raise AssertionError(f"{name}: loop latency outside 16..17: {dict(result.latency)}")
            rows.append([name, total, result.latency.get(16, 0), result.latency.get(17, 0),
                         f"{result.latency.get(17, 0) / total:.1%}"])
        table(rows, ["Case", "Corrections", "16 cycles", "17 cycles", "Share of 17"])

    def quality(self, snr=17.0):
        rows = []
        writes = setting_writes(freq_preload=preload_for(0.01), lms_ctrl=0x108)
        for depth in (16, 20, 24, 28, 32):
            bits, result = self.run(0.01, 0.2, snr, 2560, 17, writes, depth=depth)
            rows.append([f"D = {depth}"] + self.quality_row(bits, result))
        table(rows, ["Depth", "BER", "mean |LLR| right", "mean |LLR| wrong", "LLR of 0", "MI (bit/LLR)"])

        rows = []
        for shift in (3, 4, 5, 6, 7):
            bits, result = self.run(0.01, 0.2, snr, 2560, 17, writes + [(reg.DETECTOR, shift)])
            rows.append([f"LLR_SHIFT = {shift}"] + self.quality_row(bits, result))
        print()
        table(rows, ["D = 24", "BER", "mean |LLR| right", "mean |LLR| wrong", "LLR of 0", "MI (bit/LLR)"])

    @staticmethod
    def quality_row(bits, result):
        llr = np.asarray(result.llr)[600:]
        shift, _ = align(result.llr, bits)
        written = bits[np.arange(len(result.llr)) + shift][600:]
        wrong = np.asarray(result.hard)[600:] != written

        # mutual information between the written bit and the 4-bit LLR
        joint = np.zeros((2, 15))
        for b, value in zip(written, llr):
            joint[b, value + 7] += 1
        joint /= joint.sum()
        product = joint.sum(axis=1, keepdims=True) * joint.sum(axis=0, keepdims=True)
        mask = joint > 0
        information = float(np.sum(joint[mask] * np.log2(joint[mask] / product[mask])))
        return [f"{wrong.mean():.2e}", f"{np.abs(llr[~wrong]).mean():.2f}",
                f"{np.abs(llr[wrong]).mean():.2f}" if wrong.any() else "-", f"{np.mean(llr == 0):.2%}",
                f"{information:.4f}"]


def main():
    parser = argparse.ArgumentParser(description="Loop and soft-output studies on model sectors.")
    parser.add_argument("part", nargs="*", default=["linear", "lock", "latency", "quality"],
                        choices=["linear", "lock", "latency", "quality"])
    args = parser.parse_args()
    study = Study()
    for part in args.part:
        print(f"\n== {part} ==\n", flush=True)
        getattr(study, part)()
    return 0


if __name__ == "__main__":
    sys.exit(main())
