#!/usr/bin/env python3
import argparse
import json
import math
import sys
from pathlib import Path

import numpy as np

import wapiti_model as model
from host import frequency_word, parse_code, unmix_matrix

DWELLS = (32, 64, 128, 256, 512)
BAND_EDGES_KHZ = (50, 100, 200, 300, 400, 500)
PHASES = 32
AMPLITUDE = 2000


def complex_outputs(slots, matrix, pen, dwell):
    """Unmixed ar + j ai of every slot for one line, a pen alone, over PHASES carrier phases.

    The stimulus has no noise, and the pen sits on channel 0 of bank 0 of axis X.
    """
    corr_shift = 11 + int(math.log2(dwell // 32))
    real, imag = matrix
    instants = np.arange(dwell)
    references = [model.reference(slot, instants) for slot in slots]
    outputs = []
    for step in range(PHASES):
        stimulus = model.Stimulus(noise=False)
        stimulus.pens[0] = model.replace(pen, phase=step * (1 << 24) // PHASES)
        stimulus.amplitude[0, 0] = AMPLITUDE
        samples = model.afe_words(stimulus, 0, 0, instants)
        i_sum, q_sum = model.correlate(samples[:1], references)
        result = model.unmix(i_sum, q_sum, real, imag, corr_shift)
        assert result.saturated == 0
        outputs.append(result.real[0] + 1j * result.imag[0])
    return np.array(outputs)


def split_terms(outputs):
    """Difference term (turns as exp(-j theta)) and sum term (exp(+j theta)) of each slot."""
    theta = 2 * np.pi * np.arange(PHASES) / PHASES
    difference = (outputs * np.exp(1j * theta)[:, None]).mean(axis=0)
    total = (outputs * np.exp(-1j * theta)[:, None]).mean(axis=0)
    return difference, total


def own_leakage(freq_khz, dwell):
    slot = model.Slot(frequency_word(freq_khz), 1, 1, 1, True)
    slots = [slot] + [model.Slot()] * (model.PEN_SLOTS - 1)
    pen = model.Pen(slot.fw, 0, 1, 1, 1)
    difference, total = split_terms(complex_outputs(slots, unmix_matrix(slots, dwell), pen, dwell))
    return abs(total[0]) / abs(difference[0])


def formula(freq_khz, dwell):
    omega = 2 * math.pi * freq_khz * 1000 / model.INSTANT_RATE_HZ
    return abs(math.sin(dwell * omega) / (dwell * math.sin(omega)))


def band_table(points):
    print(f"own-slot sum-frequency leakage, worst case in each band ({points} frequencies), "
          f"in % of the pen's amplitude, model (formula)")
    bands = list(zip(BAND_EDGES_KHZ[:-1], BAND_EDGES_KHZ[1:]))
    print(f"{'DWELL':>6}" + "".join(f"{f'{low}-{high} kHz':>22}" for low, high in bands))
    for dwell in DWELLS:
        cells = []
        for low, high in bands:
            freqs = [low + (high - low) * index / (points - 1) for index in range(points)]
            measured = max(own_leakage(freq, dwell) for freq in freqs)
            bound = max(formula(freq, dwell) for freq in freqs)
            cells.append(f"{100 * measured:.2f} ({100 * bound:.2f}) {20 * math.log10(measured):+.0f} dB")
        print(f"{dwell:>6}" + "".join(f"{cell:>22}" for cell in cells))


def case_table(case_path, page):
    case = json.loads(Path(case_path).read_text())
    dwell = case["registers"]["RX_CFG"]["DWELL"]
    entries = case["pages"][page]["slots"]
    slots = [model.Slot(frequency_word(entry["freq_khz"]), *parse_code(entry["code"]), entry["chip_len"], True)
             for entry in entries]
    matrix = unmix_matrix(slots, dwell)
    print(f"leakage of each pen alone into every slot, {Path(case_path).stem} page {page}, DWELL {dwell}, "
          f"in % of the pen's amplitude")
    print(f"{'pen':>4} {'kHz':>6} {'code':>6} {'chip':>5}" + "".join(f"{f'slot {s}':>9}" for s in range(len(slots))))
    for index, (slot, entry) in enumerate(zip(slots, entries)):
        pen = model.Pen(slot.fw, 0, slot.code, slot.code_len, slot.chip_len)
        difference, total = split_terms(complex_outputs(slots, matrix, pen, dwell))
        leak = 100 * np.abs(total) / abs(difference[index])
        print(f"{index:>4} {entry['freq_khz']:>6} {entry['code']:>6} {entry['chip_len']:>5}"
              + "".join(f"{value:>9.2f}" for value in leak))


def main():
    parser = argparse.ArgumentParser(description="Sum-frequency leakage left by the complex unmixing matrix.")
    parser.add_argument("--points", type=int, default=21, help="frequencies per band")
    parser.add_argument("--case", help="also tabulate every pen's leakage into every slot of this case")
    parser.add_argument("--page", type=int, default=0)
    args = parser.parse_args()

    band_table(args.points)
    if args.case:
        print()
        case_table(args.case, args.page)
    return 0


if __name__ == "__main__":
    sys.exit(main())
