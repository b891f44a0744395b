"""Register map and replay settings"""

from dataclasses import dataclass, field

import params

ID = 0x000
COMMAND = 0x004
STATUS = 0x008
IRQ_STATUS = 0x00C
IRQ_ENABLE = 0x010
SECTOR_WORDS = 0x014
CAPTURE_WORDS = 0x018
SYMBOL_COUNT = 0x01C
LLR_WORDS = 0x020
DROPOUT_MAP = 0x024
FREQ_STATUS = 0x028
ACQ_FREQ = 0x02C
ACQ_PHASE = 0x030
EQ_COEF0 = 0x040
LMS_CTRL = 0x068
TARGET = 0x06C
NCO_PERIOD = 0x070
NCO_PHASE = 0x074
FREQ_PRELOAD = 0x078
LOOP_ACQ = 0x07C
LOOP_TRK = 0x080
ACQ_LEN = 0x084
GAIN_INIT = 0x088
DROPOUT_CTRL = 0x08C
DETECTOR = 0x090
ACQ_CTRL = 0x094
PREAMBLE = 0x098
COEF_BASE = 0x400

IRQ_PHASE_ERROR = 1 << 6
IRQ_DROPOUT_OVERFLOW = 1 << 4
IRQ_OUTPUT_OVERFLOW = 1 << 7

SETTING_RESET = {
    SECTOR_WORDS: params.SECTOR_WORDS_RESET,
    LMS_CTRL: 0,
    TARGET: params.TARGET_RESET,
    NCO_PERIOD: params.NCO_PERIOD_RESET,
    NCO_PHASE: params.NCO_PHASE_RESET,
    FREQ_PRELOAD: 0,
    LOOP_ACQ: params.LOOP_ACQ_RESET,
    LOOP_TRK: params.LOOP_TRK_RESET,
    ACQ_LEN: params.ACQ_LEN_RESET,
    GAIN_INIT: params.GAIN_INIT_RESET,
    DROPOUT_CTRL: 0,
    DETECTOR: params.LLR_SHIFT_RESET,
    ACQ_CTRL: 0,
    PREAMBLE: params.PREAMBLE_FLOOR_RESET << 8 | params.PREAMBLE_WORDS_RESET,
}
ACQUISITION_SETTINGS = (ACQ_CTRL, PREAMBLE)
ACQ_FREQUENCY = 1 << 0
ACQ_PHASE_START = 1 << 1
for _k, _value in enumerate(params.EQ_COEF_RESET):
    SETTING_RESET[EQ_COEF0 + 4 * _k] = _value


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def gains(word):
    return (word & 0xFF, (word >> 8) & 0xFF, (word >> 16) & 0xFF)


@dataclass
class Settings:
    sector_words: int
    eq_coef: list
    lms_step: int
    lms_enable: bool
    target: tuple
    nco_period: int
    nco_phase: int
    freq_preload: int
    loop_acq: tuple
    loop_trk: tuple
    acq_start: int
    acq_restart: int
    gain_init: int
    dropout_threshold: int
    dropout_enable: bool
    llr_shift: int
    acq_ctrl: int = 0
    preamble_words: int = params.PREAMBLE_WORDS_RESET
    preamble_floor: int = params.PREAMBLE_FLOOR_RESET
    registers: dict = field(default_factory=dict)

    @classmethod
    def from_writes(cls, writes=()):
        """Apply (offset, value) writes over the reset values."""
        regs = dict(SETTING_RESET)
        for offset, value in writes:
            if offset in regs:
                regs[offset] = value & 0xFFFF_FFFF
        sector_words = regs[SECTOR_WORDS] & 0xFFF
        if not 1 <= sector_words <= params.CAPTURE_WORDS_MAX:
            sector_words = params.CAPTURE_WORDS_MAX
        target = regs[TARGET]
        return cls(
            sector_words=sector_words,
            eq_coef=[signed(regs[EQ_COEF0 + 4 * k], 10) for k in range(params.EQ_TAPS)],
            lms_step=regs[LMS_CTRL] & 0xFF,
            lms_enable=bool(regs[LMS_CTRL] >> 8 & 1),
            target=tuple(signed(target >> (8 * i), 8) for i in range(4)),
            nco_period=regs[NCO_PERIOD] & 0xFF_FFFF,
            nco_phase=signed(regs[NCO_PHASE], 24),
            freq_preload=signed(regs[FREQ_PRELOAD], 24),
            loop_acq=gains(regs[LOOP_ACQ]),
            loop_trk=gains(regs[LOOP_TRK]),
            acq_start=regs[ACQ_LEN] & 0xFFFF,
            acq_restart=regs[ACQ_LEN] >> 16 & 0xFFFF,
            gain_init=regs[GAIN_INIT] & 0xFFF,
            dropout_threshold=regs[DROPOUT_CTRL] & 0x3FF,
            dropout_enable=bool(regs[DROPOUT_CTRL] >> 16 & 1),
            llr_shift=regs[DETECTOR] & 0x7,
            acq_ctrl=regs[ACQ_CTRL] & 0x3,
            preamble_words=min(max(regs[PREAMBLE] & 0xF, 2), 8),
            preamble_floor=regs[PREAMBLE] >> 8 & 0xFF,
            registers=regs,
        )
