#!/usr/bin/env python3
import math
import sys

import numpy as np

import wapiti_model as model
from host import frequency_word, unmix_matrix

SHORTEST_DWELL = 32
LINES_PER_DWELL = 2 * model.CHANNELS
PAGE_WORDS = 32
AMP_WORD_BITS = 64

# Walsh codes of eight 4-instant chips (period 32), one per slot
CODES = (0b11111111, 0b10100101, 0b01101001, 0b00110011, 0b00001111)
FREQS_KHZ = (200, 270, 340, 410, 480)


def unmixer_budget(slots):
    """Cycles per line of the unmixer at S slots."""
    multipliers = math.ceil(slots * slots / 8)
    products = 4 * slots * slots
    multiplier_cycles = math.ceil(products / multipliers)
    # one coefficient word from CFG every other cycle
    cfg_cycles = 2 * slots * slots
    return multipliers, multiplier_cycles, cfg_cycles, max(multiplier_cycles, cfg_cycles)


def largest_amplitude(slots, amplitude=400, corr_shift=9):
    """Largest unmixer amplitude with S pens at the shortest dwell, from the model."""
    slot_list = [model.Slot(frequency_word(FREQS_KHZ[index]), CODES[index], 8, 4, True)
                 for index in range(slots)]
    real, imag = unmix_matrix(slot_list, SHORTEST_DWELL)

    stimulus = model.Stimulus(seed=7)
    stimulus.pens = [model.Pen(slot.fw, 0x1F0000 * index, slot.code, slot.code_len, slot.chip_len)
                     for index, slot in enumerate(slot_list)]
    stimulus.amplitude = np.zeros((slots, model.LINES), dtype=np.int64)
    for index in range(slots):
        stimulus.amplitude[index, 16 * index:16 * index + 8] = amplitude

    schedule = model.bank_schedule(0, SHORTEST_DWELL, 32)
    i_sum, q_sum = model.correlate_axis(stimulus, 0, slot_list, schedule, SHORTEST_DWELL)
    result = model.unmix(i_sum, q_sum, real, imag, corr_shift)
    return int(result.amp.max())


def main():
    available = math.floor(SHORTEST_DWELL * model.INSTANT_NS / model.CLK_PERIOD_NS)
    print(f"unmixer time at DWELL {SHORTEST_DWELL}: {available} clk cycles per dwell for {LINES_PER_DWELL} lines")
    print("largest amplitude: S pens of amplitude 400 at DWELL 32, CORR_SHIFT 9")
    columns = ("slots", "ACC", "SRAMs", "mults", "mult cyc", "CFG cyc", "line cyc", "dwell cyc",
               "page words", "AMP field", "largest amp", "bits")
    print("".join(f"{column:>12}" for column in columns))
    for slots in (3, 4, 5):
        multipliers, multiplier_cycles, cfg_cycles, line_cycles = unmixer_budget(slots)
        dwell_cycles = LINES_PER_DWELL * line_cycles
        page_words = 2 * slots + 1 + slots * slots
        field = AMP_WORD_BITS // slots
        largest = largest_amplitude(slots)
        row = (slots, 2 * slots, 2 * slots + 3, multipliers, multiplier_cycles, cfg_cycles, line_cycles,
               f"{dwell_cycles}{'' if dwell_cycles <= available else ' >'}",
               f"{page_words}{'' if page_words <= PAGE_WORDS else ' >'}",
               f"{field}{'' if field >= 16 else ' <'}", largest, largest.bit_length())
        print("".join(f"{str(value):>12}" for value in row))
    print(f"'>' exceeds {available} cycles or {PAGE_WORDS} page words, '<' is narrower than the 16-bit amplitude")
    return 0


if __name__ == "__main__":
    sys.exit(main())
