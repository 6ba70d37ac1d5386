#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import wapiti_model as model
from host import frequency_word, parse_code, unmix_matrix

RULES = {
    "aligned": "dwell start aligned to P",
    "unaligned": "SETTLE before every dwell, no alignment",
    "unaligned_first": "bank 0 at instant 0, SETTLE between dwells, no alignment",
}


def amplitude_by_bank(rule, freq_khz, dwell=32, settle=8, period=32, amplitude=800, corr_shift=10):
    """Mean amplitude of the pen over the channels and axes of each bank."""
    slot = model.Slot(frequency_word(freq_khz), *parse_code("++--"), 8, True)
    slots = [slot] + [model.Slot()] * (model.PEN_SLOTS - 1)
    real, imag = unmix_matrix(slots, dwell)

    stimulus = model.Stimulus(seed=2)
    stimulus.pens[0] = model.Pen(slot.fw, 0x555555, slot.code, slot.code_len, slot.chip_len)
    stimulus.amplitude[0, :] = amplitude

    schedule = model.bank_schedule(settle, dwell, period, rule)
    banks = np.zeros((2, model.BANKS))
    for axis in (0, 1):
        i_sum, q_sum = model.correlate_axis(stimulus, axis, slots, schedule, dwell)
        result = model.unmix(i_sum, q_sum, real, imag, corr_shift)
        assert result.saturated == 0
        banks[axis] = result.amp[:, 0].reshape(model.BANKS, model.CHANNELS).mean(axis=1)
    return banks.mean(axis=0), schedule


def main():
    parser = argparse.ArgumentParser(description="Pen amplitude per bank with and without dwell alignment to P.")
    parser.add_argument("--freq", type=float, default=292.96875, help="pen and slot carrier in kHz")
    args = parser.parse_args()

    results = {rule: amplitude_by_bank(rule, args.freq) for rule in RULES}
    reference = results["aligned"][0].mean()

    print(f"code ++-- with 8-instant chips (period 32), carrier {args.freq} kHz, DWELL 32, SETTLE 8, P 32")
    for rule, text in RULES.items():
        starts = ", ".join(str(start) for _, start in results[rule][1][:4])
        print(f"  {rule}: {text}; dwell starts {starts}, ...")
    print(f"amplitude in % of the aligned mean ({reference:.0f})")
    print(f"{'bank':>4}" + "".join(f"{rule:>17}" for rule in RULES))
    for bank in range(model.BANKS):
        print(f"{bank:>4}" + "".join(f"{100 * results[rule][0][bank] / reference:>17.1f}" for rule in RULES))
    return 0


if __name__ == "__main__":
    sys.exit(main())
