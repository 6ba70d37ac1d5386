#!/usr/bin/env python3
import argparse
import cmath
import math
import sys
from fractions import Fraction

from wapiti_model import INSTANT_RATE_HZ, PEN_SLOTS, PHASE_MASK, Slot


def frequency_word(freq_khz):
    """24-bit frequency word of a carrier in kHz, rounded to nearest."""
    exact = Fraction(str(freq_khz)) * 1000 * (1 << 24) / INSTANT_RATE_HZ
    return math.floor(exact + Fraction(1, 2)) & PHASE_MASK


def parse_code(text):
    """Code, code length from a chip string such as "++--" (chip 0 first)."""
    if not 1 <= len(text) <= 16 or set(text) - set("+-"):
        raise ValueError(f"bad code {text!r}")
    return sum(1 << bit for bit, chip in enumerate(text) if chip == "+"), len(text)


def chips(slot, dwell):
    return [1 if (slot.code >> ((k // slot.chip_len) % slot.code_len)) & 1 else -1
            for k in range(dwell)]


def gram_matrix(slots, dwell):
    """Normalized Gram matrix G[s][p] of the enabled slots' references over one dwell.

    G[s][p] = (1/D) sum_k c_s(k) c_p(k) exp(j w_(s-p) k), so the correlations of
    a line are z = D G a for pen amplitudes a, and M = G^-1 leaves a lone pen's
    amplitude as it is.
    """
    sequences = [chips(slot, dwell) for slot in slots]
    gram = [[0j] * len(slots) for _ in slots]
    for s, first in enumerate(slots):
        for p, second in enumerate(slots):
            step = (first.fw - second.fw) & PHASE_MASK
            total = 0j
            for k in range(dwell):
                angle = 2 * math.pi * ((k * step) & PHASE_MASK) / (1 << 24)
                total += sequences[s][k] * sequences[p][k] * cmath.exp(1j * angle)
            gram[s][p] = total / dwell
    return gram


def invert(matrix):
    """Gauss-Jordan inverse with partial pivoting, in plain Python so every machine rounds alike."""
    size = len(matrix)
    work = [list(row) + [complex(int(r == c)) for c in range(size)] for r, row in enumerate(matrix)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(work[r][column]))
        if abs(work[pivot][column]) < 1e-9:
            raise ValueError("Gram matrix is singular: the slots cannot be separated")
        work[column], work[pivot] = work[pivot], work[column]
        scale = work[column][column]
        work[column] = [value / scale for value in work[column]]
        for row in range(size):
            if row != column:
                factor = work[row][column]
                work[row] = [a - factor * b for a, b in zip(work[row], work[column])]
    return [row[size:] for row in work]


def q2_14(value):
    scaled = math.floor(value * 16384 + 0.5)
    if not -32768 <= scaled <= 32767:
        raise ValueError(f"coefficient {value:.4f} is outside Q2.14")
    return scaled


def unmix_matrix(slots, dwell):
    """M = G^-1 of the enabled slots in Q2.14, as (real[p][s], imag[p][s]); disabled slots get 0."""
    enabled = [index for index, slot in enumerate(slots) if slot.enable]
    real = [[0] * len(slots) for _ in slots]
    imag = [[0] * len(slots) for _ in slots]
    if not enabled:
        return real, imag
    inverse = invert(gram_matrix([slots[i] for i in enabled], dwell))
    for row, p in enumerate(enabled):
        for column, s in enumerate(enabled):
            real[p][s] = q2_14(inverse[row][column].real)
            imag[p][s] = q2_14(inverse[row][column].imag)
    return real, imag


def page_words(slots, code_period, matrix):
    """The 32 words of one CFG page."""
    real, imag = matrix
    words = [0] * 32
    for s, slot in enumerate(slots):
        words[2 * s:2 * s + 2] = slot.cfg_words()
    words[8] = (code_period - 1) & 0xFF
    for p in range(len(slots)):
        for s in range(len(slots)):
            words[0x10 + 4 * p + s] = ((real[p][s] & 0xFFFF) << 16) | (imag[p][s] & 0xFFFF)
    return words


def check_code_period(slots, code_period):
    for index, slot in enumerate(slots):
        if slot.enable and code_period % slot.code_period:
            raise ValueError(f"slot {index} code period {slot.code_period} does not divide P {code_period}")


def main():
    parser = argparse.ArgumentParser(
        description="CFG page of a slot configuration, with its unmixing matrix M = G^-1 in Q2.14.")
    parser.add_argument("--dwell", type=int, required=True, help="DWELL in instants")
    parser.add_argument("--period", type=int, required=True, help="CODE_PERIOD P in instants")
    parser.add_argument("--slot", action="append", default=[], metavar="KHZ:CODE:CHIP_LEN",
                        help="an enabled slot, e.g. 253.5:++--:8; slots fill 0 upward")
    args = parser.parse_args()

    if len(args.slot) > PEN_SLOTS:
        parser.error(f"at most {PEN_SLOTS} slots")
    slots = []
    for text in args.slot:
        freq, code_text, chip_len = text.split(":")
        code, code_len = parse_code(code_text)
        slots.append(Slot(frequency_word(freq), code, code_len, int(chip_len), True))
    slots += [Slot()] * (PEN_SLOTS - len(slots))

    check_code_period(slots, args.period)
    matrix = unmix_matrix(slots, args.dwell)
    for offset, word in enumerate(page_words(slots, args.period, matrix)):
        print(f"{offset:02x} {word:08x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
