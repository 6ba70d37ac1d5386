#!/usr/bin/env python3
import argparse
import sys

import numpy as np

import wapiti_model as model
from host import frequency_word, parse_code, unmix_matrix

CONFIGURATIONS = {
    "review": dict(freqs=(100, 110), codes=("++++", "++--"), chip_len=64, dwell=512,
                   settle=0, period=256, corr_shift=14, amplitude=1000),
    "bench": dict(freqs=(380, 415), codes=("++++", "++--"), chip_len=8, dwell=32,
                  settle=8, period=32, corr_shift=10, amplitude=800),
}


def ghost_by_bank(config, phase_reset, seed=3):
    """Largest ghost of the silent pen 1 over the channels and axes of each bank, in % of pen 0."""
    slots = [model.Slot(frequency_word(freq), *parse_code(code), config["chip_len"], True)
             for freq, code in zip(config["freqs"], config["codes"])]
    slots += [model.Slot()] * (model.PEN_SLOTS - len(slots))
    real, imag = unmix_matrix(slots, config["dwell"])

    stimulus = model.Stimulus(seed=seed)
    stimulus.pens = [model.Pen(slot.fw, 0x3A5C1F * (index + 1) & model.PHASE_MASK,
                               slot.code, slot.code_len, slot.chip_len)
                     for index, slot in enumerate(slots)]
    stimulus.amplitude[0, :] = config["amplitude"]

    schedule = model.bank_schedule(config["settle"], config["dwell"], config["period"])
    ghost = np.zeros((2, model.BANKS))
    for axis in (0, 1):
        i_sum, q_sum = model.correlate_axis(stimulus, axis, slots, schedule, config["dwell"], phase_reset)
        result = model.unmix(i_sum, q_sum, real, imag, config["corr_shift"])
        assert result.saturated == 0
        ratio = 100 * result.amp[:, 1] / result.amp[:, 0]
        ghost[axis] = ratio.reshape(model.BANKS, model.CHANNELS).max(axis=1)
    return ghost.max(axis=0), schedule


def main():
    parser = argparse.ArgumentParser(description="Ghost of a silent pen with per-dwell and per-frame reference reset.")
    parser.add_argument("configuration", nargs="?", default="review", choices=sorted(CONFIGURATIONS))
    args = parser.parse_args()
    config = CONFIGURATIONS[args.configuration]

    per_dwell, schedule = ghost_by_bank(config, "dwell")
    per_frame, _ = ghost_by_bank(config, "frame")

    print(f"pens {config['freqs'][0]} and {config['freqs'][1]} kHz, codes {' and '.join(config['codes'])}"
          f" with {config['chip_len']}-instant chips, DWELL {config['dwell']}, SETTLE {config['settle']},"
          f" P {config['period']}, pen 1 silent")
    print(f"{'bank':>4} {'dwell start':>11} {'reset per dwell %':>18} {'reset per frame %':>18}")
    for bank in range(model.BANKS):
        print(f"{bank:>4} {schedule[bank][1]:>11} {per_dwell[bank]:>18.2f} {per_frame[bank]:>18.2f}")
    print(f"reset per dwell: largest ghost {per_dwell.max():.2f} % over all banks")
    print(f"reset per frame: ghost {per_frame[1:].min():.2f} to {per_frame[1:].max():.2f} % on banks 1 to 15")
    return 0


if __name__ == "__main__":
    sys.exit(main())
