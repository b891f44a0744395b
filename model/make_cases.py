#!/usr/bin/env python3
"""Generate the test cases in tests/cases"""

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

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
CASES = os.path.join(ROOT, "tests", "cases")
LMS_STEP = 8
ENVELOPE_THRESHOLD = 8
LOW_SNR_DB = 11.0
LOW_LLR_SHIFT = 6
ALTERNATING_BITS = 36
TARGET_G3 = -6
ACQ_WORDS = 160
ACQ_SNR_DB = 20.0
LATE_PHASE = 0.95
PREAMBLE_BITS = 128
ALIGNMENT_SYMBOLS = 1000
NCO_PERIOD_110 = 0x11_999A


def preload_for(offset, error=0.0):
    """FREQ_PRELOAD for a bit-rate offset, as estimated with a relative error."""
    period = channel.OVERSAMPLING / (1.0 + offset) * (1.0 + error)
    return int(round((period - channel.OVERSAMPLING) * (1 << 20) * (1 << params.F_SHIFT))) & 0xFF_FFFF


def setting_writes(**changes):
    """Every setting register, reset value unless changed.

    ACQ_CTRL and PREAMBLE are written only when one of them is given, so that the cases made
    before those registers existed keep their files.
    """
    values = dict(reg.SETTING_RESET)
    if "acq_ctrl" not in changes and "preamble" not in changes:
        for offset in reg.ACQUISITION_SETTINGS:
            del values[offset]
    names = {
        "sector_words": reg.SECTOR_WORDS,
        "lms_ctrl": reg.LMS_CTRL,
        "target": reg.TARGET,
        "nco_period": reg.NCO_PERIOD,
        "nco_phase": reg.NCO_PHASE,
        "freq_preload": reg.FREQ_PRELOAD,
        "loop_acq": reg.LOOP_ACQ,
        "loop_trk": reg.LOOP_TRK,
        "acq_len": reg.ACQ_LEN,
        "dropout_ctrl": reg.DROPOUT_CTRL,
        "detector": reg.DETECTOR,
        "acq_ctrl": reg.ACQ_CTRL,
        "preamble": reg.PREAMBLE,
    }
    for name, value in changes.items():
        values[names[name]] = value
    return sorted(values.items())


def target_with(g3):
    """TARGET register with g3 replaced and the other taps at reset."""
    return (params.TARGET_RESET & ~0xFF_0000) | ((g3 & 0xFF) << 16)


def sector(bits, words, settings, amplitude=None):
    adc = channel.read_sector(bits, 16 * words, settings, amplitude)
    return channel.words_from_samples(adc)


def data_bits(count, seed):
    return np.concatenate([channel.preamble(128), channel.random_bits(count, seed)])


def word_flags(words, dropout_words=(), lead=0, trail=0):
    flags = [0] * words
    flags[0] = casefile.FLAG_START
    for w in dropout_words:
        flags[w] |= casefile.FLAG_DROPOUT
    return [0] * lead + flags + [0] * trail


def amplitude_profile(words, low_words, level):
    profile = np.ones(16 * words)
    for first, last in low_words:
        profile[16 * first:16 * (last + 1)] = level
    return profile


def align(llr, bits, span=128):
    """Shift from symbol index to written bit index, after the first 16 symbols."""
    hard = (np.asarray(llr) < 0).astype(int)
    settled = np.arange(16, len(hard))
    shift = min(range(span), key=lambda s: int(np.sum(hard[settled] != bits[settled + s])))
    errors = hard != bits[np.arange(len(hard)) + shift]
    return shift, errors


def alignment(llr, bits, first, last, span=256):
    """Written bit index minus symbol index that best fits the LLR signs of symbols first..last-1."""
    hard = (np.asarray(llr[first:last]) < 0).astype(int)
    index = np.arange(first, last)
    errors = [int(np.sum(hard != bits[index + shift])) for shift in range(span)]
    shift = int(np.argmin(errors))
    return shift, errors[shift]


def lock_symbol(position, shift, period):
    """Lock criterion of loop_study.py lock: the symbol after which the phase, averaged over
    32 symbols, stays within 0.2 sample of its final value. None when the sector never locks."""
    theta = np.asarray(position) - (np.arange(len(position)) + shift) * period
    theta -= theta[-2000:].mean()
    smooth = np.convolve(theta, np.ones(32) / 32, mode="same")
    outside = np.where(np.abs(smooth) > 0.2)[0]
    lock = int(outside[-1]) + 1 if len(outside) else 0
    return None if lock > len(position) - 2000 else lock


def acquisition_figures(result, bits, period, active):
    """Alignment at both ends, lock symbol and preamble symbols of a traced replay."""
    count = len(result.llr)
    first, _ = alignment(result.llr, bits, 16, ALIGNMENT_SYMBOLS)
    last, _ = alignment(result.llr, bits, count - ALIGNMENT_SYMBOLS, count)
    lock = lock_symbol(casefile.symbol_positions(result), first, period)
    return {"first_shift": first, "last_shift": last, "lock": lock, "preamble_symbols": PREAMBLE_BITS - first,
            "slip": first != last or count != active}


class Builder:
    def __init__(self, only=None):
        coef, target, _, _ = mmse.design_equalizer()
        self.table = mmse.interpolation_table(coef)
        self.only = only
        self.summary = []

    def emit(self, name, writes, words, flags, notes, table=None, check=None, bits=None, period=None):
        if self.only and name not in self.only:
            return None
        case = casefile.Case(name, writes, table or self.table, words, flags)
        fields, result, captured = casefile.run(case, trace=case.acquisition())
        if case.acquisition():
            fields["ACTIVE_BITS"] = casefile.active_bits(result, period)
        if check:
            check(result, fields)
        notes = list(notes) + [
            f"{result.symbol_count} symbols, {result.backlog_symbols} backlog symbols, {result.skips} skips",
        ]
        written = bits if case.acquisition() else None
        casefile.save(os.path.join(CASES, name), case, fields, result, notes, written_bits=written)
        line = (f"{name}: {len(captured.words)} words, {result.symbol_count} symbols, "
                f"{len(result.llr_words)} LLR words, backlog {result.backlog_symbols}, "
                f"IRQ 0x{fields['IRQ_STATUS']:03x}, FREQ_STATUS 0x{fields['FREQ_STATUS']:06x}")
        print(line, flush=True)
        if bits is not None:
            shift, errors = align(result.llr, bits)
            known = np.asarray(result.llr) != 0
            print(f"  {name}: {int(np.sum(errors[600:] & known[600:]))} bit errors after symbol 600, "
                  f"{int(np.sum(~known))} LLRs of 0", flush=True)
        self.summary.append(line)
        return result

    def workload(self):
        words = 2560
        bits = data_bits(words * 17, 11)
        ch = channel.ChannelSettings(offset=-0.01, phase=0.2, snr_db=19.0, seed=11)
        writes = setting_writes(sector_words=words, lms_ctrl=0x100 | LMS_STEP, dropout_ctrl=0x1_0000 | ENVELOPE_THRESHOLD)
        self.emit("workload", writes, sector(bits, words, ch), word_flags(words),
                  ["Full sector, bit rate 1% below nominal, SNR 19 dB, no preload, LMS and envelope on"], bits=bits)

    def offset45(self):
        words = 640
        bits = data_bits(words * 17, 7)
        ch = channel.ChannelSettings(offset=0.045, phase=0.3, snr_db=20.0, seed=7)
        writes = setting_writes(sector_words=words, freq_preload=preload_for(0.045, 0.005))

        def check(result, fields):
            if result.backlog_symbols == 0:
                raise AssertionError("offset45 produced no backlog symbol")

        self.emit("offset45", writes, sector(bits, words, ch), word_flags(words),
                  ["Bit rate 4.5% above nominal (1.0048 samples a symbol), 0.3 T initial phase",
                   "FREQ_PRELOAD from an estimate 0.5% off, so the loop pulls the phase back through backlog symbols"],
                  check=check, bits=bits)

    def lock3(self):
        words = 640
        bits = data_bits(words * 17, 3)
        ch = channel.ChannelSettings(offset=0.03, phase=0.3, snr_db=20.0, seed=3)
        writes = setting_writes(sector_words=words, freq_preload=preload_for(0.03, 0.005))
        self.emit("lock3", writes, sector(bits, words, ch), word_flags(words),
                  ["Bit rate 3% above nominal, 0.3 T initial phase",
                   "FREQ_PRELOAD set from an estimate 0.5% off, as software gives it from the primary channel"],
                  bits=bits)

    def dropout(self):
        words = 640
        bits = data_bits(words * 17, 5)
        ch = channel.ChannelSettings(offset=0.005, phase=0.1, snr_db=20.0, seed=5)
        flagged = list(range(0, 2)) + list(range(300, 312)) + list(range(634, 640))
        lead = 3
        low = [(lead + first, lead + last) for first, last in ((0, 1), (300, 311), (634, 639), (450, 469))]
        amplitude = amplitude_profile(words + lead, low, 0.05)
        writes = setting_writes(sector_words=words, dropout_ctrl=0x1_0000 | ENVELOPE_THRESHOLD)
        self.emit("dropout", writes, sector(bits, words + lead, ch, amplitude), word_flags(words, flagged, lead=lead),
                  ["Flagged dropouts at words 0-1, 300-311 and 634-639, and an unflagged",
                   f"amplitude fall to 5% at words 450-469 caught by the envelope (threshold {ENVELOPE_THRESHOLD})",
                   "Three valid words without sector start lead the sector and are not captured"], bits=bits)

    def dropout_overflow(self):
        words = 640
        bits = data_bits(words * 17, 6)
        ch = channel.ChannelSettings(offset=0.0, phase=0.0, snr_db=20.0, seed=6)
        flagged = list(range(100, 140, 2)) + list(range(400, 410))
        amplitude = amplitude_profile(words, [(400, 409)], 0.05)

        def check(result, fields):
            if not fields["IRQ_STATUS"] & reg.IRQ_DROPOUT_OVERFLOW:
                raise AssertionError("dropout_overflow did not overflow the map")

        self.emit("dropout_overflow", setting_writes(sector_words=words), sector(bits, words, ch, amplitude),
                  word_flags(words, flagged),
                  ["Flag on every even word from 100 to 138 (20 intervals), then a dropout at words 400-409",
                   "The sixteenth interval opens at word 130 and is extended to word 409"],
                  check=check, bits=bits)

    def known_bits(self):
        words = 32
        pattern = np.array([(k >> 2) & 1 for k in range(600)])
        bits = np.concatenate([channel.preamble(128), pattern])
        ch = channel.ChannelSettings(offset=0.0, phase=0.0, jitter=0.0, snr_db=80.0, seed=2)
        result = self.emit("known_bits", setting_writes(sector_words=words), sector(bits, words, ch), word_flags(words),
                           ["Noiseless sector: a 2T preamble, then four 0 bits and four 1 bits repeated",
                            "expected_bits.hex holds the written bit of every detected symbol"])
        if result is None:
            return
        shift, errors = align(result.llr, bits)
        checked = errors[16:]
        if checked.any():
            raise AssertionError(f"known_bits: {int(checked.sum())} wrong signs after symbol 16")
        expected = bits[np.arange(len(result.llr)) + shift]
        values = []
        for start in range(0, len(expected), 32):
            values.append(sum(int(b) << j for j, b in enumerate(expected[start:start + 32])))
        casefile.write_hex(os.path.join(CASES, "known_bits", "expected_bits.hex"), values, 8,
                           [f"Bit j of line w is the written bit of symbol 32w + j (written bit {shift} is symbol 0)",
                            "Every LLR from symbol 16 on is positive for bit 0 and negative for bit 1"])
        print(f"  known_bits: symbol 0 is written bit {shift}, {int(errors[:16].sum())} wrong signs before symbol 16",
              flush=True)

    def short(self):
        for words, seed in ((16, 21), (32, 22), (64, 23)):
            bits = data_bits(words * 17, seed)
            ch = channel.ChannelSettings(offset=0.01, phase=0.1, snr_db=22.0, seed=seed)
            writes = setting_writes(sector_words=words, lms_ctrl=0x100 | LMS_STEP)
            self.emit(f"short{words}", writes, sector(bits, words + 4, ch), word_flags(words, lead=2, trail=2),
                      [f"Short sector of {words} words for reset, back-pressure and refused-request runs",
                       "Two valid words lead the sector start, and two words after the sector are dropped"])

    def low_snr(self):
        words = 320
        bits = data_bits(words * 17, 41)
        ch = channel.ChannelSettings(offset=0.005, phase=0.15, snr_db=LOW_SNR_DB, seed=41)
        writes = setting_writes(sector_words=words, lms_ctrl=LMS_STEP, detector=LOW_LLR_SHIFT)
        samples = sector(bits, words, ch)

        # Require reliabilities below the saturated 7, and an LMS step that would change the
        # LLRs if the disabled adaptation ran.
        def check(result, fields):
            magnitudes = np.abs(np.asarray(result.llr))
            below = float(np.mean((magnitudes > 0) & (magnitudes < 7)))
            print(f"  low_snr: {100 * below:.0f}% of LLRs between 1 and 6", flush=True)
            if below < 0.5:
                raise AssertionError("low_snr: most reliabilities saturate")
            adapting = setting_writes(sector_words=words, lms_ctrl=0x100 | LMS_STEP, detector=LOW_LLR_SHIFT)
            case = casefile.Case("low_snr", adapting, self.table, samples, word_flags(words))
            _, other, _ = casefile.run(case)
            if other.llr_words == result.llr_words:
                raise AssertionError("low_snr: enabling LMS does not change the LLRs")

        self.emit("low_snr", writes, samples, word_flags(words),
                  [f"SNR {LOW_SNR_DB:.0f} dB with LLR shift {LOW_LLR_SHIFT}, so that most reliabilities stay below 7",
                   "The timing loop slips at this SNR, and path metrics often lie within a few units of each other",
                   f"LMS step {LMS_STEP} with LMS disabled: the equalizer must keep its start taps"],
                  check=check, bits=bits)

    def alternating(self):
        words = 128
        block = [k & 1 for k in range(ALTERNATING_BITS)] + [0, 0, 0, 0] + [1, 0, 1, 1, 0, 1]
        pattern = np.array((block * (words * 17 // len(block) + 1))[:words * 17])
        bits = np.concatenate([channel.preamble(128), pattern])
        ch = channel.ChannelSettings(offset=0.0, phase=0.0, snr_db=25.0, seed=47)
        writes = setting_writes(sector_words=words, detector=LOW_LLR_SHIFT)

        def check(result, fields):
            magnitudes = np.abs(np.asarray(result.llr))
            below = float(np.mean((magnitudes > 0) & (magnitudes < 7)))
            print(f"  alternating: {100 * below:.0f}% of LLRs between 1 and 6", flush=True)
            if below < 0.5:
                raise AssertionError("alternating: most reliabilities saturate")

        self.emit("alternating", writes, sector(bits, words, ch), word_flags(words),
                  [f"Blocks of {ALTERNATING_BITS} alternating bits, four 0 bits and 101101, at SNR 25 dB with LLR shift {LOW_LLR_SHIFT}",
                   "The target nearly nulls the alternating pattern, so some survivors stay apart for more than 28 steps"],
                  check=check, bits=bits)

    def target_g3(self):
        words = 160
        bits = data_bits(words * 17, 43)
        ch = channel.ChannelSettings(offset=-0.005, phase=0.35, snr_db=20.0, seed=43)
        target = target_with(TARGET_G3)
        writes = setting_writes(sector_words=words, target=target)

        def check(result, fields):
            if not target >> 22 & 1:
                raise AssertionError("target_g3: bit 6 of g3 is clear")

        self.emit("target_g3", writes, sector(bits, words, ch), word_flags(words),
                  [f"Default target with g3 = {TARGET_G3} (TARGET 0x{target:08X}), which sets the upper bits of g3",
                   "The equalizer stays at its defaults, so the target does not fit the channel exactly"],
                  check=check, bits=bits)

    def reload(self):
        words = 48
        bits = data_bits(words * 17, 31)
        ch = channel.ChannelSettings(offset=0.0, phase=0.25, snr_db=22.0, seed=31)
        writes = setting_writes(sector_words=words)
        samples = sector(bits, words, ch)
        # The second table interpolates a quarter sample late, as a wrong table would.
        late = self.table[16:] + [self.table[63]] * 16
        first = self.emit("reload_a", writes, samples, word_flags(words),
                          ["Coefficient reload, first table (MMSE)"])
        second = self.emit("reload_b", writes, samples, word_flags(words),
                           ["Coefficient reload, second table (phase p takes the taps of phase p + 16)"],
                           table=late)
        if first is not None and second is not None and first.llr_words == second.llr_words:
            raise AssertionError("reload_a and reload_b give the same LLR words")


    def acquisition(self):
        words = ACQ_WORDS
        sectors = {}
        for name, offset, seed in (("acq_m45", -0.045, 61), ("acq_m30", -0.03, 62), ("acq_p30", 0.03, 63),
                                   ("acq_p45", 0.045, 64)):
            bits = data_bits(words * 17, seed)
            ch = channel.ChannelSettings(offset=offset, phase=LATE_PHASE, snr_db=ACQ_SNR_DB, seed=seed)
            period = channel.OVERSAMPLING / (1.0 + offset)
            sectors[name] = (bits, sector(bits, words, ch), period)

            def check(result, fields, bits=bits, period=period, name=name):
                if not fields["ACQ_FREQ"] >> 31:
                    raise AssertionError(f"{name}: estimate not valid")
                figures = acquisition_figures(result, bits, period, fields["ACTIVE_BITS"])
                if figures["slip"]:
                    raise AssertionError(f"{name}: slip {figures}")
                locked = figures["lock"] is not None and figures["lock"] <= figures["preamble_symbols"]
                print(f"  {name}: lock at symbol {figures['lock']}, {figures['preamble_symbols']} preamble symbols, "
                      f"{'locked' if locked else 'NOT locked'} within the preamble, alignment {figures['first_shift']}",
                      flush=True)

            self.emit(name, setting_writes(sector_words=words, acq_ctrl=3), sectors[name][1], word_flags(words),
                      [f"Offset {offset:+.1%}, first sample at {LATE_PHASE} of its bit, SNR {ACQ_SNR_DB:.0f} dB, seed {seed}",
                       "Zero FREQ_PRELOAD and NCO_PHASE at reset; f and tau start from the estimate (ACQ_CTRL 3)"],
                      check=check, bits=bits, period=period)

        bits, samples, period = sectors["acq_p30"]
        reset_preamble = reg.SETTING_RESET[reg.PREAMBLE]
        floor_bits = reset_preamble & 0xFF00

        def expect(name, valid, fallback):
            def check(result, fields):
                if bool(fields["ACQ_FREQ"] >> 31) != valid or bool(fields["ACQ_PHASE"] >> 31) != fallback:
                    raise AssertionError(f"{name}: ACQ_FREQ 0x{fields['ACQ_FREQ']:08x}, ACQ_PHASE 0x{fields['ACQ_PHASE']:08x}")
            return check

        variants = (
            ("acq_p30_w2", dict(acq_ctrl=3, preamble=floor_bits | 2), True, False, "Estimate over 2 words"),
            ("acq_p30_w3", dict(acq_ctrl=3, preamble=floor_bits | 3), True, False, "Estimate over 3 words"),
            ("acq_p30_w4", dict(acq_ctrl=3, preamble=floor_bits | 4), True, False, "Estimate over 4 words"),
            ("acq_p30_w5", dict(acq_ctrl=3, preamble=floor_bits | 5), True, False, "Estimate over 5 words"),
            ("acq_p30_w7", dict(acq_ctrl=3, preamble=floor_bits | 7), True, False, "Estimate over 7 words"),
            ("acq_p30_w8", dict(acq_ctrl=3, preamble=floor_bits | 8), True, False, "Estimate over 8 words"),
            ("acq_p30_freq", dict(acq_ctrl=1), True, False, "f from the estimate, tau from NCO_PHASE (ACQ_CTRL 1)"),
            ("acq_p30_phase", dict(acq_ctrl=2), True, False, "tau from the estimate, f from FREQ_PRELOAD 0 (ACQ_CTRL 2)"),
            ("acq_p30_off", dict(acq_ctrl=0, preamble=reset_preamble), True, False,
             "ACQ_CTRL 0: release 1.0 start values, the estimate is still reported"),
            ("acq_p30_floor", dict(acq_ctrl=3, preamble=0xFF00 | 6), False, True,
             "FLOOR 255 rejects every word, so the replay falls back to FREQ_PRELOAD and NCO_PHASE"),
        )
        for name, changes, valid, fallback, note in variants:
            self.emit(name, setting_writes(sector_words=words, **changes), samples, word_flags(words),
                      ["Words of acq_p30 (offset +3.0%)", note], check=expect(name, valid, fallback),
                      bits=bits, period=period)

        self.emit("acq_window_dropout", setting_writes(sector_words=words, acq_ctrl=3), samples,
                  word_flags(words, [2]),
                  ["Words of acq_p30 with the dropout flag on word 2, inside the window: no valid estimate, fallback"],
                  check=expect("acq_window_dropout", False, True), bits=bits, period=period)
        late = self.emit("acq_late_dropout", setting_writes(sector_words=words, acq_ctrl=3), samples,
                         word_flags(words, [6]),
                         ["Words of acq_p30 with the dropout flag on word 6, the first word after the window"],
                         check=expect("acq_late_dropout", True, False), bits=bits, period=period)
        for short, valid in ((4, False), (6, True)):
            self.emit(f"acq_short{short}", setting_writes(sector_words=short, acq_ctrl=3), samples[:short],
                      word_flags(short),
                      [f"First {short} words of acq_p30 as a sector of {short} words, window of 6 words"],
                      check=expect(f"acq_short{short}", valid, not valid), bits=bits, period=period)

        # true period 1.10 samples with NCO_PERIOD set to match
        offset = channel.OVERSAMPLING / 1.10 - 1.0
        bits = data_bits(words * 17, 65)
        ch = channel.ChannelSettings(offset=offset, phase=0.5, snr_db=ACQ_SNR_DB, seed=65)

        def check_nco(result, fields):
            if not fields["ACQ_FREQ"] >> 31 or result.trace["symbols"][0][5] != fields["ACQ_FREQ"] & 0xFF_FFFF:
                raise AssertionError("acq_nco110: P does not start at the estimated period")

        self.emit("acq_nco110", setting_writes(sector_words=words, acq_ctrl=3, nco_period=NCO_PERIOD_110),
                  sector(bits, words, ch), word_flags(words),
                  [f"True period 1.10 samples a symbol (offset {offset:+.3%}), NCO_PERIOD 0x{NCO_PERIOD_110:06X}, "
                   "phase 0.5, seed 65", "P starts at the estimated period"],
                  check=check_nco, bits=bits, period=1.10)


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases from the model.")
    parser.add_argument("--only", nargs="*", help="case names to regenerate")
    args = parser.parse_args()
    builder = Builder(set(args.only) if args.only else None)
    for step in (builder.workload, builder.offset45, builder.lock3, builder.dropout,
                 builder.dropout_overflow, builder.known_bits, builder.low_snr, builder.alternating,
                 builder.target_g3, builder.short, builder.reload, builder.acquisition):
        step()
    print(f"{len(builder.summary)} cases written to {os.path.relpath(CASES, ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
