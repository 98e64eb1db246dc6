#!/usr/bin/env python3
# Maximum-rate table check

import argparse
import pathlib
import sys

import numpy as np

import oct_model as model

BACKLOG_LIMIT = 64.0

# Samples per core_clk cycle and samples per sweep at one sweep per 1,024 cycles
RATES = {"release": (1.5, 1536), "grade": (1.3125, 1344)}


# Table input

def parse_step(token, decimal):
    if token.lower().startswith("0x"):
        return int(token, 16)
    if "." in token:
        return int(round(float(token) * 4096))
    return int(token, 10 if decimal else 16)


def read_table(path, decimal):
    """Return the 1,024 entries and the case's settings words, if any."""
    settings = None
    if path.is_dir():
        if (path / "settings.hex").exists():
            settings = [int(token, 16) for token in (path / "settings.hex").read_text().split()]
        path = path / "resample.hex"

    tokens = []
    for line in path.read_text().splitlines():
        tokens += line.split("#")[0].split("//")[0].split()

    # A case image packs two entries a word, a plain list holds one step a line
    if len(tokens) == model.FRAME // 2:
        entries = model.split_pairs([int(token, 16) for token in tokens])
    elif len(tokens) == model.FRAME:
        entries = np.array([parse_step(token, decimal) for token in tokens], dtype=np.int64)
    else:
        raise ValueError(f"{path} holds {len(tokens)} values, expected 512 words or 1,024 steps")
    if entries.min() < 0 or entries.max() > 0xFFFF:
        raise ValueError(f"{path} has a step outside 0 to 0xFFFF")
    return entries, settings


# Schedule

def schedule(entries, taps, rate):
    """Make each point once its highest sample has arrived, at most one point a cycle."""
    position = model.resample_positions(entries)
    base = position >> 12
    high = model.resampler_nodes(taps)[-1]

    # Count in samples arrived rather than cycles, which keeps every value exact in binary
    arrived = np.empty(model.FRAME)
    previous = -rate
    for point, needed in enumerate(base + high + 1):
        previous = max(previous + rate, float(needed))
        arrived[point] = previous

    # Measure the backlog from point 0, whose own wait is the window's fill
    samples = position / 4096
    backlog = arrived - arrived[0] - samples
    return {
        "first_cycle": arrived[0] / rate,
        "last_cycle": arrived[-1] / rate,
        "finish": (arrived[-1] - arrived[0]) / rate,
        "peak": float(backlog.max()),
        "peak_point": int(backlog.argmax()),
        "last_sample": int(base[-1] + high),
        "span": int((base[-1] + high) // 2 + 1),
    }


def judge(figures, sweep_samples, span):
    """List the parts of the rule that a table breaks."""
    breaks = []
    if figures["finish"] > model.FRAME - 1:
        breaks.append(f"t_1023 - t_0 {figures['finish']:.1f} beyond {model.FRAME - 1}")
    if figures["peak"] > BACKLOG_LIMIT:
        breaks.append(f"backlog {figures['peak']:.1f} over {BACKLOG_LIMIT:.0f}")
    if figures["last_sample"] >= sweep_samples:
        breaks.append(f"last sample {figures['last_sample']} beyond {sweep_samples} samples")
    if span is not None and span != figures["span"]:
        breaks.append(f"CAPTURE_SPAN {span} words, the table needs {figures['span']}")
    return breaks


def verdict(breaks):
    return "pass" if not breaks else "FAIL (" + ", ".join(breaks) + ")"


def main():
    parser = argparse.ArgumentParser(description="Check resampling tables against the maximum-rate rule.")
    parser.add_argument("tables", nargs="+", type=pathlib.Path,
                        help="case folders, resample.hex images or plain lists of 1,024 steps")
    parser.add_argument("--taps", type=int, default=2, help="RESAMPLE_TAPS, 2 to 6 (the block is built with 2)")
    parser.add_argument("--span", type=int, help="CAPTURE_SPAN in words, in place of the case's own")
    parser.add_argument("--decimal", action="store_true", help="read bare step values as decimal, not hex")
    parser.add_argument("--expect-pass", nargs="?", const="both", choices=("release", "grade", "both"),
                        help="exit 1 when a table breaks the rule at these rates")
    arguments = parser.parse_args()
    high = model.resampler_nodes(arguments.taps)[-1]
    judged = () if arguments.expect_pass is None else \
        tuple(RATES) if arguments.expect_pass == "both" else (arguments.expect_pass,)

    failures = 0
    for path in arguments.tables:
        entries, settings = read_table(path, arguments.decimal)
        span = arguments.span
        if span is None and settings is not None:
            span = settings[1] & 0xFFF
        end = model.resample_positions(entries)[-1] / 4096
        steps = entries / 4096
        print(f"{path}: steps {steps.min():.4f} to {steps.max():.4f}, last position {end:.2f} samples,"
              f" taps {arguments.taps} (highest node {high:+d}),"
              f" CAPTURE_SPAN {'not given' if span is None else f'{span} words'}")
        if settings is not None and len(settings) > 14 and settings[14] != arguments.taps:
            print(f"  note: the case was made for RESAMPLE_TAPS = {settings[14]}")

        # Judge the table at each rate
        for name, (rate, sweep_samples) in RATES.items():
            figures = schedule(entries, arguments.taps, rate)
            breaks = judge(figures, sweep_samples, span)
            print(f"  {name} ({rate:g} samples a cycle, {sweep_samples} a sweep):"
                  f" t_0 {figures['first_cycle']:.1f}, t_1023 - t_0 {figures['finish']:.1f},"
                  f" backlog peak {figures['peak']:.1f} at point {figures['peak_point']},"
                  f" last sample {figures['last_sample']}, span needed {figures['span']} words: {verdict(breaks)}")
            if name in judged and breaks:
                failures += 1

    if judged:
        print(f"rate_rule: {failures} failure(s) at {', '.join(judged)} over {len(arguments.tables)} table(s)")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
