#!/usr/bin/env python3
import json
import math
import sys
from pathlib import Path

import gen_vectors
import wapiti_model as model

ROOT = Path(__file__).resolve().parent.parent
TABLE = [math.floor(2047 * math.sin(math.pi / 2 * (i + 0.5) / 256) + 0.5) for i in range(256)]


# scalar forms written straight from the text, one value at a time

def sine_cosine(phase):
    p = phase >> 14
    q, i = p >> 8, p & 255
    sine = (TABLE[i], TABLE[255 - i], -TABLE[i], -TABLE[255 - i])[q]
    cosine = (TABLE[255 - i], -TABLE[i], -TABLE[255 - i], TABLE[i])[q]
    return sine, cosine


def chip(code, code_len, chip_len, instant):
    return 1 if (code >> ((instant // chip_len) % code_len)) & 1 else -1


def word(stimulus, axis, bank, channel, instant):
    line = 128 * axis + 8 * bank + channel
    total = 0
    for index, pen in enumerate(stimulus.pens):
        sine, _ = sine_cosine((pen.phase + instant * pen.fw) % (1 << 24))
        total += int(stimulus.amplitude[index][line]) * chip(pen.code, pen.code_len, pen.chip_len, instant) * sine
    noise = ((line * 73 + instant * 151 + stimulus.seed * 199) % 17) - 8
    return max(-2048, min(2047, (total >> 11) + noise))


def line_sums(stimulus, slots, schedule, dwell, axis, bank, channel):
    select, start = schedule[bank]
    sums = []
    for slot in slots:
        i_sum = q_sum = 0
        for k in range(dwell):
            instant = start + k
            applied = bank - 1 if instant < select + stimulus.latency[axis] else bank
            x = word(stimulus, axis, applied, channel, instant)
            if slot.enable:
                sine, cosine = sine_cosine((k * slot.fw) % (1 << 24))
                c = chip(slot.code, slot.code_len, slot.chip_len, k)
                i_sum += x * c * cosine
                q_sum += x * c * sine
        sums.append((i_sum, q_sum))
    return sums


def sat18(value):
    return max(-131072, min(131071, value))


def line_amplitudes(sums, real, imag, corr_shift):
    zr = [sat18(i >> corr_shift) for i, _ in sums]
    zi = [sat18(q >> corr_shift) for _, q in sums]
    amplitudes = []
    for p in range(len(sums)):
        re = sum(real[p][s] * zr[s] - imag[p][s] * zi[s] for s in range(len(sums)))
        im = sum(real[p][s] * zi[s] + imag[p][s] * zr[s] for s in range(len(sums)))
        ar, ai = abs(sat18(re >> 14)), abs(sat18(im >> 14))
        u, v = max(ar, ai), min(ar, ai)
        amplitudes.append(min(u + ((3 * v) >> 3), 65535))
    return amplitudes


# checks

def check_table():
    assert TABLE == [int(value) for value in model.SINE_TABLE], "quarter-wave table"
    assert TABLE[0] == 6 and TABLE[255] == 2047, "table ends"


def check_case_lines(name="workload", frame=0):
    """Scalar and vector forms agree on sample words, sums and amplitudes of several lines."""
    case = json.loads((ROOT / f"tests/cases/{name}.json").read_text())
    stream = gen_vectors.build(name, case, model.Chip())
    result = stream.frames[frame]
    stimulus = stream.first_frame_stimulus
    real, imag = stream.chip.page_matrix(result.page)
    corr_shift = stream.chip.corr_shift

    for axis, bank, channel in ((0, 0, 0), (0, 3, 6), (0, 12, 5), (1, 2, 4), (1, 13, 7)):
        line = 128 * axis + 8 * bank + channel
        sums = line_sums(stimulus, result.slots, result.schedule, result.dwell, axis, bank, channel)
        assert [pair[0] for pair in sums] == [int(v) for v in result.i_sum[line]], f"I of line {line}"
        assert [pair[1] for pair in sums] == [int(v) for v in result.q_sum[line]], f"Q of line {line}"
        amplitudes = line_amplitudes(sums, real, imag, corr_shift)
        assert amplitudes == [int(v) for v in result.unmixed.amp[line]], f"amplitudes of line {line}"


def check_stimulus_file():
    """The committed .stim words of the workload against the scalar form."""
    case = json.loads((ROOT / "tests/cases/workload.json").read_text())
    stimulus = gen_vectors.build("workload", case, model.Chip()).first_frame_stimulus
    lines = (ROOT / "tests/cases/vectors/workload.stim").read_text().splitlines()[1:]
    assert len(lines) == 32, "stim word count"
    for text in lines:
        line, instant, value = (int(field, 16) for field in text.split())
        expected = word(stimulus, 0, line // 8, line % 8, instant) & 0xFFF
        assert value == expected, f"stim line {line} instant {instant}"


def check_peak():
    y = [0] * 128
    y[10:13] = [50, 100, 80]
    assert model.peak(y) == (256 * 11 + 128 * 30 // 70, 100), "peak interpolation"
    y = [0] * 128
    y[0:2] = [100, 100]
    assert model.peak(y) == (127, 100), "lowest j and limit"
    y = [7] * 128
    assert model.peak(y) == (127, 7), "flat input"


def check_track():
    track = model.Track()
    track, report = model.track_update(track, (1000, 2000), (300, 300), 256, 1024, 2)
    assert report.accepted and track.history == 1
    track, report = model.track_update(track, (1100, 2050), (300, 300), 256, 1024, 2)
    assert report.accepted and track.vel == (100, 50)
    track, report = model.track_update(track, (9000, 2100), (300, 300), 256, 1024, 2)
    assert not report.accepted and report.misses == 1 and report.pos == (1200, 2100)
    track, report = model.track_update(track, (9000, 2100), (300, 300), 256, 1024, 2)
    assert report.restarted and report.pos == (9000, 2100) and track.vel == (0, 0)
    track, report = model.track_update(track, (9000, 2100), (300, 255), 256, 1024, 2)
    assert not report.present and track.history == 0


def main():
    failures = 0
    checks = ((check_table,), (check_case_lines, "workload"), (check_case_lines, "r1_ghost"),
              (check_case_lines, "code_align"), (check_stimulus_file,), (check_peak,), (check_track,))
    for check, *arguments in checks:
        title = " ".join([check.__name__] + list(arguments))
        try:
            check(*arguments)
            print(f"pass {title}")
        except (AssertionError, OSError, ValueError) as error:
            print(f"FAIL {title}: {error}")
            failures += 1
    print(f"{len(checks) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
