"""Replay pipeline, cycle by cycle"""

from collections import Counter
from dataclasses import dataclass, field

import numpy as np

import params

ONE = 1 << 20
STATES = 16
END = "end"
BRANCH_SPAN = 4096


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return low if value < low else high if value > high else value


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sgn(value):
    return 1 if value >= 0 else -1


def ideal_value(target, bits):
    """Ideal sample of bits (b_m, b_m-1, ..., b_m-4)."""
    symbols = [2 * b - 1 for b in bits]
    return 32 * symbols[0] + sum(g * a for g, a in zip(target, symbols[1:5]))


@dataclass
class EarlyDecision:
    step: int
    bits: tuple
    y: int
    y_previous: int
    hold: bool


class Detector:
    def __init__(self, target, depth, llr_shift):
        self.depth = depth
        self.llr_shift = llr_shift
        self.target = target

        # tabulate predecessors and branch ideals
        self.rows = np.arange(STATES)
        self.predecessor = np.array([[((s & 7) << 1) | x for x in (0, 1)] for s in range(STATES)])
        self.new_bit = (self.rows >> 3).astype(np.int8)
        ideal = np.zeros((STATES, 2), dtype=np.int64)
        for s in range(STATES):
            for x in (0, 1):
                prior = self.predecessor[s, x]
                bits = [s >> 3] + [(prior >> (3 - j)) & 1 for j in range(4)]
                ideal[s, x] = ideal_value(target, bits)
        self.ideal = ideal

        # tabulate branch metrics over every difference y - ideal
        distance = np.minimum(np.abs(np.arange(-BRANCH_SPAN, BRANCH_SPAN)), 255)
        self.branch_table = np.minimum((distance * distance) >> params.BM_SHIFT, 255)
        self.no_branch = np.zeros((STATES, 2), dtype=np.int64)

        # clear metrics, paths and symbol registers
        self.metric = np.zeros(STATES, dtype=np.int64)
        self.hard = np.zeros((STATES, depth), dtype=np.int8)
        self.reliability = np.zeros((STATES, depth), dtype=np.int8)
        self.sample = [0] * depth
        self.dropout = [False] * depth
        self.real = [False] * depth
        self.steps = 0

    def step(self, y, dropout, real):
        """Run one trellis step, then the best-state search after it."""
        if real:
            branch = self.branch_table[y - self.ideal + BRANCH_SPAN]
        else:
            branch = self.no_branch

        # add, compare, select
        candidate = (self.metric[self.predecessor] + branch) & 0xFFF
        first = candidate[:, 0]
        second = candidate[:, 1]
        difference = (first - second) & 0xFFF
        choice = (difference > 0) & (difference < 0x800)
        winner = np.where(choice, self.predecessor[:, 1], self.predecessor[:, 0])
        loser = np.where(choice, self.predecessor[:, 0], self.predecessor[:, 1])
        kept = np.where(choice, second, first)
        delta = (np.where(choice, first, second) - kept) & 0xFFF
        rho = np.minimum(delta >> self.llr_shift, 7).astype(np.int8)

        # exchange hard and reliability paths
        hard_winner = self.hard[winner]
        reliability_winner = self.reliability[winner]
        differs = hard_winner[:, :-1] != self.hard[loser][:, :-1]
        hard = np.empty_like(self.hard)
        reliability = np.empty_like(self.reliability)
        hard[:, 0] = self.new_bit
        hard[:, 1:] = hard_winner[:, :-1]
        reliability[:, 0] = 7
        reliability[:, 1:] = np.where(
            differs, np.minimum(reliability_winner[:, :-1], rho[:, None]), reliability_winner[:, :-1]
        )
        self.metric = kept
        self.hard = hard
        self.reliability = reliability

        # shift symbol registers
        self.sample = [y] + self.sample[:-1]
        self.dropout = [dropout] + self.dropout[:-1]
        self.real = [real] + self.real[:-1]
        index = self.steps
        self.steps += 1

        # search the best state
        relative = (self.metric - self.metric[0]) & 0xFFF
        relative = np.where(relative >= 0x800, relative - 0x1000, relative)
        best = int(np.argmin(relative))
        path = self.hard[best]

        early = None
        if index >= 9 and self.real[4]:
            bits = tuple(int(b) for b in path[4:10])
            early = EarlyDecision(index - 4, bits, self.sample[4], self.sample[5], self.dropout[4])

        llr = None
        bit = None
        last = self.depth - 1
        if self.real[last]:
            magnitude = int(self.reliability[best, last])
            bit = int(path[last])
            if self.dropout[last]:
                llr = 0
            else:
                llr = magnitude if bit == 0 else -magnitude
        return early, llr, bit


@dataclass
class Result:
    llr: list
    hard: list
    llr_words: list
    symbol_count: int
    freq_status: int
    phase_error: bool
    output_overflow: bool
    backlog_symbols: int = 0
    dropped_symbols: int = 0
    skips: int = 0
    latency: Counter = field(default_factory=Counter)
    last_llr_cycle: int = 0
    final_period: int = 0
    final_gain: int = 0
    trace: dict = field(default_factory=dict)


def pack_llrs(llrs):
    """Pack 32 LLRs a word, keeping what fits the output buffer."""
    limit = params.OUTPUT_WORDS_MAX * 32
    overflow = len(llrs) > limit
    kept = llrs[:limit]
    words = []
    for start in range(0, len(kept), 32):
        word = 0
        for j, value in enumerate(kept[start:start + 32]):
            word |= (value & 0xF) << (4 * j)
        words.append(word)
    return words, overflow


def replay(samples, flags, settings, table, depth=params.SOVA_DEPTH, trace=False):
    """Replay samples through the pipeline; table is 64 lists of 8 taps."""
    count = len(samples)
    x = list(samples)
    dropout_flag = list(flags)
    z = [0] * count
    taps = [c << 8 for c in settings.eq_coef]
    kp_shift, ki_shift, f_shift, kg_shift = params.KP_SHIFT, params.KI_SHIFT, params.F_SHIFT, params.KG_SHIFT
    target = settings.target

    # load the start state
    tau = settings.nco_phase
    period0 = settings.nco_period
    f = settings.freq_preload
    period = wrap(period0 + (f >> f_shift), 24)
    g = settings.gain_init << 8
    gain = g >> 8
    envelope = 1024
    envelope_flag = False
    acquisition = settings.acq_start
    previous_held = False
    detector = Detector(target, depth, settings.llr_shift)

    gain_stage = {}
    metric_stage = {}
    acs_stage = {}
    loop13 = {}
    loop14 = {}
    loop15 = {}
    emission_cycle = {}
    symbol = 0
    flush_left = 0
    flush_done = False
    llrs = []
    hard = []
    phase_error = False
    backlog = dropped = skips = 0
    latency = Counter()
    last_llr_cycle = 0
    lms_delay = params.LMS_DELAY

    record = trace
    trace_symbols = []
    trace_loops = {}
    trace_lms = []
    trace_early = []

    first_active = 12
    last_active = count + 3
    cycle = 0
    while True:
        # equalizer output for the sample in the input register
        if cycle < count:
            acc = 0
            for k in range(params.EQ_TAPS):
                if cycle - k >= 0:
                    acc += (taps[k] >> 8) * x[cycle - k]
            z[cycle] = sat((acc + 32) >> 6, 10)

        # NCO, window and interpolator
        if first_active <= cycle <= last_active:
            if tau >= ONE:
                tau -= ONE
                skips += 1
            else:
                if tau >= 0:
                    offset, mu = 0, tau
                elif tau >= -ONE:
                    offset, mu = 1, tau + ONE
                    backlog += 1
                else:
                    offset = None
                    phase_error = True
                    dropped += 1
                if offset is not None:
                    phase = mu >> 14
                    coef = table[phase]
                    newest = cycle - 4 - offset
                    acc = 0
                    for i in range(8):
                        acc += coef[i] * z[newest - i]
                    y_int = sat((acc + 32) >> 6, 12)
                    gain_stage[cycle + 5] = (y_int, dropout_flag[cycle - 8 - offset], symbol)
                    emission_cycle[symbol] = cycle
                    if record:
                        trace_symbols.append([symbol, cycle, offset, phase, tau, period, y_int])
                    symbol += 1
                tau = wrap(tau + period - ONE, 24)
        elif cycle == last_active + 1:
            gain_stage[cycle + 5] = END

        # gain
        item = gain_stage.pop(cycle, None)
        if item is not None:
            if item is END:
                metric_stage[cycle + 1] = END
            else:
                y_int, flagged, index = item
                y = sat((y_int * gain + 128) >> 8, 11)
                metric_stage[cycle + 1] = (y, flagged or envelope_flag, index)
                if record:
                    trace_symbols[index] += [gain, y, int(flagged or envelope_flag)]

        # branch metrics and envelope
        item = metric_stage.pop(cycle, None)
        if item is not None:
            if item is not END:
                envelope += (abs(item[0]) - envelope) >> params.ENV_SHIFT
                envelope_flag = settings.dropout_enable and envelope < settings.dropout_threshold
            acs_stage[cycle + 1] = item

        # ACS step or flush step
        item = acs_stage.pop(cycle, None)
        stepped = False
        if item is END:
            flush_left = depth - 1
        elif item is not None:
            early, llr, bit = detector.step(item[0], item[1], True)
            stepped = True
        if not stepped and flush_left > 0:
            early, llr, bit = detector.step(0, False, False)
            stepped = True
            flush_left -= 1
            if flush_left == 0:
                flush_done = True
        if stepped:
            if early is not None:
                loop13[cycle + 2] = early
                if record:
                    bits = "".join(str(b) for b in early.bits)
                    trace_early.append([early.step, cycle + 1, bits, early.y, early.y_previous, int(early.hold)])
            if llr is not None:
                llrs.append(llr)
                hard.append(bit)
                last_llr_cycle = cycle + 1

        # loops: error and acquisition
        early = loop13.pop(cycle, None)
        if early is not None:
            bits = early.bits
            ideal_now = ideal_value(target, bits[0:5])
            ideal_before = ideal_value(target, bits[1:6])
            hold = early.hold
            eps = early.y - ideal_now
            if hold:
                e = 0
                ge = 0
                in_acquisition = acquisition > 0
                previous_held = True
            else:
                e = sat((early.y * ideal_before - early.y_previous * ideal_now) >> params.MM_SHIFT, 16)
                ge = sgn(ideal_now) * eps
                if previous_held:
                    acquisition = settings.acq_restart
                in_acquisition = acquisition > 0
                if acquisition > 0:
                    acquisition -= 1
                previous_held = False
            kp, ki, kg = settings.loop_acq if in_acquisition else settings.loop_trk
            lms = in_acquisition and settings.lms_enable and not hold and eps != 0
            loop14[cycle + 1] = (e, ge, kp, ki, kg, hold, lms, sgn(eps), early.step)
            if record:
                trace_loops[early.step] = [early.step, cycle, int(hold), int(in_acquisition), e, eps, ge]

        # loops: products, and the LMS update in the equalizer
        item = loop14.pop(cycle, None)
        if item is not None:
            e, ge, kp, ki, kg, hold, lms, eps_sign, index = item
            loop15[cycle + 1] = (e * kp, e * ki, ge * kg, hold, index)
            if lms:
                step = settings.lms_step * eps_sign
                newest = min(cycle, count - 1) - lms_delay
                for k in range(params.EQ_TAPS):
                    source = newest - k
                    s = 1 if source < 0 or x[source] >= 0 else -1
                    taps[k] = sat(taps[k] - step * s, 18)
                if record:
                    trace_lms.append([index, cycle, eps_sign])

        # loops: integrators, period and gain
        item = loop15.pop(cycle, None)
        if item is not None:
            mp, mi, mg, hold, index = item
            if not hold:
                f = sat(f + (mi >> ki_shift), 24)
                g = min(max(g - (mg >> kg_shift), 0), (1 << 20) - 1)
            period = wrap(period0 + (mp >> kp_shift) + (f >> f_shift), 24)
            gain = g >> 8
            if index + 4 in emission_cycle:
                used = cycle + 1 - emission_cycle[index]
                gaps = emission_cycle[index + 4] - emission_cycle[index] - 4
                latency[used] += 1
                assert used == 16 + gaps, f"loop latency {used} cycles for symbol {index}"
                assert used <= 17 or dropped, f"loop latency {used} cycles for symbol {index}"
            if record:
                trace_loops[index] += [cycle, f, period, gain]

        cycle += 1
        if flush_done and not loop13 and not loop14 and not loop15 and cycle > last_llr_cycle + 1:
            break

    words, overflow = pack_llrs(llrs)
    result = Result(
        llr=llrs[:params.OUTPUT_WORDS_MAX * 32],
        hard=hard[:params.OUTPUT_WORDS_MAX * 32],
        llr_words=words,
        symbol_count=symbol,
        freq_status=f & 0xFF_FFFF,
        phase_error=phase_error,
        output_overflow=overflow,
        backlog_symbols=backlog,
        dropped_symbols=dropped,
        skips=skips,
        latency=latency,
        last_llr_cycle=last_llr_cycle,
        final_period=period,
        final_gain=gain,
    )
    if record:
        result.trace = {"eq": z, "symbols": trace_symbols, "loops": list(trace_loops.values()), "lms": trace_lms, "early": trace_early}
    return result
