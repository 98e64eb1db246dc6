#!/usr/bin/env python3
# Reference model self-checks

import argparse
import pathlib
import sys
import traceback

import numpy as np

import oct_model as model

FFT_TOLERANCE = 8.0
WEIGHT_TOLERANCE = 2.0
MITCHELL_ERROR = 0.0861 + 1 / 2048

BACKLOG_LIMIT = 64.0
GRADE_RATE = 2 * 10.5 / 16
GRADE_SAMPLES = 1344
GRADE_CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases_fast"


def check_fft(swap_exponents):
    rng = np.random.default_rng(11)
    real = rng.integers(-30000, 30000, (16, model.FRAME))
    imaginary = rng.integers(-30000, 30000, (16, model.FRAME))
    plan = model.fft_plan(model.octant_table(), swap_exponents)
    out_re, out_im = model.fft(real, imaginary, plan)

    # Compare with the float transform in bit-reversed order
    reference = np.fft.fft(real + 1j * imaginary, axis=-1) / 1024
    reference = reference[:, model.bitrev10(np.arange(model.FRAME))]
    error = max(np.abs(out_re - reference.real).max(), np.abs(out_im - reference.imag).max())
    bias = float(np.mean(out_re - reference.real))
    print(f"  fft: max error {error:.2f} LSB, mean error {bias:.2f} LSB, limit {FFT_TOLERANCE}")
    return error <= FFT_TOLERANCE


def lagrange_weights(fraction, taps):
    nodes = model.resampler_nodes(taps)
    weights = np.ones((fraction.size, taps))
    for column, j in enumerate(nodes):
        for m in nodes:
            if m != j:
                weights[:, column] *= (fraction - m) / (j - m)
    return weights


def check_resampler():
    rng = np.random.default_rng(12)
    passed = True
    for taps in range(2, 7):
        # Compare the weights over every fraction
        fraction = np.arange(4096)
        weights = model.resampler_weights(fraction, taps) / 4096
        reference = lagrange_weights(fraction / 4096, taps)
        weight_error = np.abs(weights - reference).max() * 4096

        # Compare points against float interpolation, allowing the weight error
        entries = rng.integers(3000, 9000, model.FRAME)
        samples = rng.integers(0, 4096, model.samples_needed(entries, taps))
        points = model.resample_line(samples, entries, np.zeros(model.FRAME, dtype=np.int64), taps)
        position = model.resample_positions(entries)
        index = (position >> 12)[:, None] + np.array(model.resampler_nodes(taps))[None, :]
        centred = np.where(index >= 0, samples[np.maximum(index, 0)] - 2048.0, 0.0)
        reference = np.sum(centred * lagrange_weights((position & 4095) / 4096, taps), axis=1)
        reference = np.clip(reference * 16, -32768, 32767) / 16
        bound = np.sum(np.abs(centred), axis=1) * WEIGHT_TOLERANCE / 4096 + 1 / 16
        excess = np.max(np.abs(points / 16 - reference) - bound)
        print(f"  resampler, {taps} taps: weight error {weight_error:.3f}/4096 (limit {WEIGHT_TOLERANCE}),"
              f" worst point {excess:+.3f} samples against its bound")
        passed &= bool(weight_error <= WEIGHT_TOLERANCE and excess <= 0)
    return passed


def check_phase():
    rng = np.random.default_rng(13)
    coefficients = [(0, 0), (65535, -65536), (-65536, 65535), (256, -256)]
    coefficients += [tuple(pair) for pair in rng.integers(-65536, 65536, (20, 2))]
    point = np.arange(model.FRAME) - 512
    mismatches = 0
    for c2, c3 in coefficients:
        closed = [((c2 << 14) * int(u) ** 2 + (c3 << 5) * int(u) ** 3) & model.PHASE_MASK for u in point]
        mismatches += int(np.sum(model.phase_sequence(c2, c3) != np.array(closed, dtype=np.int64)))
    print(f"  dispersion phase: {len(coefficients)} coefficient pairs, {mismatches} mismatched points")
    return mismatches == 0


def check_octant():
    theta = np.arange(2048)
    cosine, sine = model.octant_lookup(theta, model.octant_table())
    angle = 2 * np.pi * theta / 2048
    error = max(np.abs(cosine - 32767 * np.cos(angle)).max(), np.abs(sine - 32767 * np.sin(angle)).max())
    print(f"  octant lookup: max error {error:.3f} LSB over 2048 angles")
    return error <= 1.0


def check_log():
    rng = np.random.default_rng(14)
    real = np.concatenate([[1, 0, -32768, 32767, 181, 46341], rng.integers(-32768, 32768, 200000)])
    imaginary = np.concatenate([[0, 1, -32768, 32767, 181, 0], rng.integers(-32768, 32768, 200000)])
    power = real * real + imaginary * imaginary
    level = model.log_power(real, imaginary)

    # Mitchell's line lies under log2 by at most 0.0861, plus the truncated fraction
    error = np.log2(power) - level / 2048
    zero = int(model.log_power(np.array([0]), np.array([0]))[0])
    print(f"  log: {power.size} values, error {error.min():.4f} to {error.max():.4f}"
          f" (limit {MITCHELL_ERROR:.4f}), log of 0 is {zero}")
    return bool(error.min() >= 0 and error.max() <= MITCHELL_ERROR and zero == 0)


def read_hex(path):
    return np.array([int(line, 16) for line in path.read_text().split()], dtype=np.int64)


def check_grade_tables(folder):
    passed = True
    for name in ("workload", "average16"):
        entries = model.split_pairs(read_hex(folder / name / "resample.hex"))
        taps = int(read_hex(folder / name / "settings.hex")[14])
        peak = model.backlog_peak(entries, GRADE_RATE)
        last = model.samples_needed(entries, taps) - 1
        print(f"  {folder.name}/{name}: backlog peak {peak:.2f} samples at {GRADE_RATE} a cycle"
              f" (limit {BACKLOG_LIMIT:.0f}), last sample {last} (limit {GRADE_SAMPLES - 1})")
        passed &= bool(peak <= BACKLOG_LIMIT and last < GRADE_SAMPLES)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check the reference model against float references.")
    parser.add_argument("--swap-exponents", action="store_true",
                        help="break the model by swapping two W16 rotations")
    parser.add_argument("--grade-cases", type=pathlib.Path, default=GRADE_CASES,
                        help="case folder of the 95.2 MHz grade")
    arguments = parser.parse_args()

    checks = [
        ("fft against numpy.fft", lambda: check_fft(arguments.swap_exponents)),
        ("fft with swapped exponents is caught", lambda: not check_fft(True)),
        ("resampler against float Lagrange", check_resampler),
        ("dispersion phase against closed form", check_phase),
        ("octant lookup against cos and sin", check_octant),
        ("log against log2", check_log),
        ("95.2 MHz grade tables keep up at 10.5 ns", lambda: check_grade_tables(arguments.grade_cases)),
    ]
    passed = 0
    failed = 0
    for name, check in checks:
        print(f"check {name}")
        try:
            result = check()
        except Exception:
            traceback.print_exc()
            result = False
        print(f"  {'PASS' if result else 'FAIL'}")
        passed += int(result)
        failed += int(not result)

    print(f"check_model: {passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
