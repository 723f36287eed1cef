#!/usr/bin/env python3
"""Writes the coefficient sets that the testbench loads (tests/cases/coefficients_*.hex)."""

import pathlib

import numpy as np

TAPS = 16
PHASES = 64
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def clamp16(value):
    return int(max(-32768, min(32767, value)))


def lowpass():
    # Kaiser-windowed sinc, cut off at 0.4 of the input rate, each phase scaled to unity gain
    cutoff = 0.4
    beta = 7.0
    window = lambda x: np.i0(beta * np.sqrt(max(0.0, 1.0 - (x / 8.0) ** 2))) / np.i0(beta)
    rows = []
    for phase in range(PHASES + 1):
        fraction = phase / PHASES
        t = np.arange(TAPS) - 7 - fraction
        h = np.array([2 * cutoff * np.sinc(2 * cutoff * x) * window(x) for x in t])
        h = h / h.sum()
        rows.append([clamp16(round(v * 32768)) for v in h])
    coefficient = rows[:PHASES]
    # The difference row of phase 63 leads to phase 0 of the next sample, one tap later.
    difference = [[clamp16(rows[p + 1][k] - rows[p][k]) for k in range(TAPS)] for p in range(PHASES)]
    return coefficient, difference


def stress():
    rng = np.random.default_rng(20480)
    coefficient = []
    difference = []
    for phase in range(PHASES):
        if phase == 0:
            c = [0] * TAPS
            c[7] = 0x4000
            d = [0] * TAPS
        elif phase == 1:
            c = [0] * TAPS
            c[7] = 0x7FFF
            d = [0] * TAPS
        elif phase == 2:
            c = [32767] * TAPS
            d = [32767] * TAPS
        elif phase == 3:
            c = [-32768] * TAPS
            d = [-32768] * TAPS
        elif phase == 4:
            c = [32767 if k % 2 else -32768 for k in range(TAPS)]
            d = [-32768 if k % 2 else 32767 for k in range(TAPS)]
        elif phase % 16 == 0:
            c = [int(v) for v in rng.integers(-6000, 6000, TAPS)]
            d = [int(v) for v in rng.integers(-32768, 32768, TAPS)]
        elif phase % 2:
            c = [int(v) for v in rng.integers(-1500, 1500, TAPS)]
            d = [int(v) for v in rng.integers(-4000, 4000, TAPS)]
        else:
            c = [int(v) for v in rng.integers(-32768, 32768, TAPS)]
            d = [int(v) for v in rng.integers(-32768, 32768, TAPS)]
        coefficient.append(c)
        difference.append(d)
    return coefficient, difference


def write(name, coefficient, difference):
    lines = []
    for memory in (coefficient, difference):
        for phase in range(PHASES):
            for word in range(TAPS // 2):
                low = memory[phase][2 * word] & 0xFFFF
                high = memory[phase][2 * word + 1] & 0xFFFF
                lines.append(f"{(high << 16) | low:08x}")
    (CASES / name).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    CASES.mkdir(parents=True, exist_ok=True)
    write("coefficients_lowpass.hex", *lowpass())
    write("coefficients_stress.hex", *stress())
