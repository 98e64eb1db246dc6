#!/usr/bin/env python3
# Test case generator

import argparse
import pathlib
import sys

import numpy as np

import oct_model as model

BACKLOG_LIMIT = 64.0
FAST_PERIOD = 768
FAST_RATE = 1.5
SLOW_PERIOD = 1250
FAST_END = 1500.0
SLOW_END = 2457.0

REFLECTORS = ((64.0, 420.0), (151.5, 260.0), (298.25, 160.0), (402.0, 90.0))


# Resampling tables

def chirp_entries(first_step, last_position):
    point = np.arange(model.FRAME)
    slope = (last_position - model.FRAME * first_step) / (1023 * 1024 / 2)
    position = (point + 1) * first_step + slope * point * (point + 1) / 2
    entries = np.diff(np.round(position * 4096).astype(np.int64), prepend=0)
    if entries.min() < 0 or entries.max() > 0xFFFF:
        raise ValueError(f"step out of range for first step {first_step}")
    return entries


def backlog_entries(limit, last_position, rate):
    """Steepest linear chirp whose backlog peak stays at or under the limit."""
    best = None
    for first_step in np.arange(rate, 0.5, -0.001):
        entries = chirp_entries(first_step, last_position)
        if model.backlog_peak(entries, rate) > limit:
            break
        best = entries
    return best


# Synthetic spectra

def envelope(k):
    return np.exp(-((k - 512) / 380) ** 2)


def background_level(k):
    return 40 + 300 * envelope(k)


def dispersion_turns(k, c2, c3):
    u = k - 512
    return (c2 * 2.0 ** 14 * u ** 2 + c3 * 2.0 ** 5 * u ** 3) / 2.0 ** 40


def wavenumber(sample, entries):
    position = model.resample_positions(entries) / 4096
    point = np.arange(model.FRAME, dtype=np.float64)
    k = np.interp(sample, position, point)

    # Extend straight past both ends of the table
    before = sample < position[0]
    after = sample > position[-1]
    k[before] = (sample[before] - position[0]) / (position[1] - position[0])
    k[after] = 1023 + (sample[after] - position[-1]) / (position[-1] - position[-2])
    return k


def sweep_words(rng, entries, count, reflectors, c2, c3, noise=1.5):
    k = wavenumber(np.arange(2 * count, dtype=np.float64), entries)
    turns = dispersion_turns(k, c2, c3)
    signal = background_level(k)
    for position, amplitude in reflectors:
        offset = rng.uniform(0, 1)
        signal += amplitude * envelope(k) * np.cos(2 * np.pi * (position * k / 1024 + turns + offset))
    raw = np.clip(np.round(2048 + signal + rng.normal(0, noise, k.size)), 0, 4095)
    return model.samples_to_words(raw.astype(np.int64))


def background_table():
    return model.join_pairs(model.round_half_away(16 * background_level(np.arange(model.FRAME))))


# Case definitions

def settings_word(value):
    return int(value) & 0xFFFFFFFF


def build_case(name, taps, tables, settings, sweeps, periods, writes=(), overrun=(), flags=0,
               check_overrun=True, note=""):
    print(f"{name}: running the model on {len(sweeps)} sweeps")
    result = model.run(settings, tables, sweeps, periods, writes, overrun, taps)
    real = sum(line["real"] for line in result["lines"])
    print(f"{name}: {real} real lines, {result['positions']} positions,"
          f" final C2 {model.signed16(result['c2'])}, C3 {model.signed16(result['c3'])}")

    settings = list(settings) + [0] * (32 - len(settings))
    settings[7] = len(sweeps)
    settings[8] = result["positions"]
    settings[9] = result["c2"]
    settings[10] = result["c3"]
    settings[11] = result["line_count"]
    settings[12] = 0 if check_overrun else 0xFFFFFFFF
    settings[13] = flags
    settings[14] = taps
    return {"name": name, "settings": [settings_word(value) for value in settings], "tables": tables,
            "sweeps": sweeps, "periods": periods, "writes": writes, "result": result, "note": note}


def common_tables(entries):
    return {"resample": model.join_pairs(entries), "background": background_table(),
            "dispersion": model.octant_table(), "twiddle": model.octant_table()}


def capture_words(entries, taps):
    """Words that cover every sample the table needs, so the sweep's tail is not captured."""
    return (model.samples_needed(entries, taps) + 1) // 2


def fast_sweeps(rng, entries, period, count, c2, c3):
    sweeps = [sweep_words(rng, entries, period, REFLECTORS, c2, c3) for _ in range(count)]
    return sweeps, [period] * count


def workload(taps, fast, period):
    rng = np.random.default_rng(101)
    sweeps, periods = fast_sweeps(rng, fast, period, 16, 48, -32)
    settings = [3, capture_words(fast, taps), 48 & 0xFFFF, -32 & 0xFFFF, 1, 0, 0]
    return build_case("workload", taps, common_tables(fast), settings, sweeps, periods)


def sweep50k(taps, slow):
    rng = np.random.default_rng(102)
    periods = [int(period) for period in rng.integers(SLOW_PERIOD, 1701, 10)]

    # Cut sweep 3 a few points before its end
    # The cut line is padded at one point per cycle while the next sweep arrives, so a
    # cut that leaves more than about 40 points spoils the next sweep as well.
    periods[3] = 1222
    sweeps = [sweep_words(rng, slow, min(period, SLOW_PERIOD), REFLECTORS, -40, 24) for period in periods]
    periods[-1] = len(sweeps[-1])
    writes = [(4, model.REGISTER_AVERAGE_COUNT, 2)]
    settings = [1, SLOW_PERIOD, -40 & 0xFFFF, 24 & 0xFFFF, 1, 0, 0]
    return build_case("sweep50k", taps, common_tables(slow), settings, sweeps, periods, writes,
                      note="sweep 3 cut, N = 3 from line 5")


def average16(taps, fast, period):
    rng = np.random.default_rng(103)
    sweeps, periods = fast_sweeps(rng, fast, period, 32, 20, 10)
    writes = [(8, model.REGISTER_AVERAGE_COUNT, 0)]
    settings = [15, capture_words(fast, taps), 20, 10, 1, 0, 0]
    return build_case("average16", taps, common_tables(fast), settings, sweeps, periods, writes,
                      note="N = 1 from line 9")


def estimator(taps, slow):
    rng = np.random.default_rng(104)
    optimum = (120, -60)
    start = (84, -36)
    reflectors = ((96.0, 500.0), (230.0, 300.0))
    sweeps = [sweep_words(rng, slow, SLOW_PERIOD, reflectors, *optimum) for _ in range(32)]
    periods = [SLOW_PERIOD] * 32
    settings = [0, SLOW_PERIOD, start[0] & 0xFFFF, start[1] & 0xFFFF, 3, 12, 6]
    case = build_case("estimator", taps, common_tables(slow), settings, sweeps, periods,
                      note=f"estimator on, optimum C2 {optimum[0]}, C3 {optimum[1]}")
    print(f"estimator: optimum C2 {optimum[0]}, C3 {optimum[1]}, start C2 {start[0]}, C3 {start[1]}")
    return case


def overrun(taps, period, last_position, rate):
    entries = chirp_entries(0.6, last_position)
    peak = model.backlog_peak(entries, rate)
    print(f"overrun: backlog peak {peak:.1f} samples against the limit of {BACKLOG_LIMIT:.0f}")
    if peak < 2 * BACKLOG_LIMIT:
        raise ValueError("overrun table does not exceed the limit far enough")

    # Every sweep sees the same backlog, so every line is spoiled
    rng = np.random.default_rng(105)
    sweeps, periods = fast_sweeps(rng, entries, period, 8, 0, 0)
    settings = [0, period, 0, 0, 1, 0, 0]
    return build_case("overrun", taps, common_tables(entries), settings, sweeps, periods,
                      overrun=set(range(len(sweeps))), flags=3, check_overrun=False,
                      note="every sweep overruns")


# Output

def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value):0{digits}x}\n")


def write_case(directory, case):
    folder = directory / case["name"]
    folder.mkdir(parents=True, exist_ok=True)
    for stale in folder.glob("*.hex"):
        stale.unlink()

    write_hex(folder / "settings.hex", case["settings"], 8)
    for table in ("resample", "background", "dispersion", "twiddle"):
        write_hex(folder / f"{table}.hex", case["tables"][table], 8)
    write_hex(folder / "sweeps.hex", np.concatenate(case["sweeps"]), 6)
    info = []
    for period, words in zip(case["periods"], case["sweeps"]):
        info += [period, len(words)]
    write_hex(folder / "sweep_info.hex", info, 8)
    write_hex(folder / "expected.hex", case["result"]["beats"], 8)
    if case["writes"]:
        pairs = []
        for sweep, address, data in case["writes"]:
            pairs += [(sweep << 16) | address, data]
        write_hex(folder / "writes.hex", pairs, 8)
    names = sorted(path.name for path in folder.glob("*.hex"))
    print(f"{case['name']}: wrote {folder} ({', '.join(names)})")


README = """\
.. Written by model/make_cases.py. Edit the script, not this folder.

Test cases
==========

Every file in this folder is written by ``model/make_cases.py``, which runs the
bit-exact reference model (``model/oct_model.py``) on synthetic sweeps. The hex
files are read with ``$readmemh`` and cannot hold comments, so this note stands
for all of them. To regenerate the cases for another resampler length, run::

    python3 model/make_cases.py {command}

The present files were made for RESAMPLE_TAPS = {taps}.{grade}

Each case folder contains ``settings.hex``, the four table images
(``resample.hex``, ``background.hex``, ``dispersion.hex``, ``twiddle.hex``),
``sweeps.hex``, ``sweep_info.hex``, ``expected.hex`` and, where the case writes
registers during the run, ``writes.hex``. All values are plain hex, one a line.

Cases
-----

{table}

The maximum-rate tables keep the resampler backlog ({rate:g} samples per core cycle
less the table position) at or under {limit:.0f} samples. The peak of the
workload table is {fast_peak:.1f} samples. The overrun table peaks at
{overrun_peak:.1f} samples, so every sweep of that case overruns the capture
FIFO. Its ``expected.hex`` is empty because no line survives, and the
testbench must only check the position count, the line count and the
overrun flag.
"""


def case_table(cases):
    header = ("Case", "Sweeps", "Period (words)", "N", "Positions", "Real lines", "Final C2", "Final C3", "Notes")
    rows = [header]
    for case in cases:
        settings = case["settings"]
        periods = case["periods"][:-1] or case["periods"]
        span = f"{min(periods)}" if min(periods) == max(periods) else f"{min(periods)} to {max(periods)}"
        rows.append((case["name"], str(settings[7]), span, str((settings[0] & 15) + 1), str(settings[8]),
                     str(settings[11]), str(int(model.signed16(settings[9]))),
                     str(int(model.signed16(settings[10]))), case["note"]))
    widths = [max(len(row[column]) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def command_line(arguments):
    options = [f"--taps {arguments.taps}"]
    if arguments.sweep_words != FAST_PERIOD:
        options.append(f"--sweep-words {arguments.sweep_words}")
    if arguments.samples_per_cycle != FAST_RATE:
        options.append(f"--samples-per-cycle {arguments.samples_per_cycle:g}")
    if arguments.last_position != FAST_END:
        options.append(f"--last-position {arguments.last_position:g}")
    options.append(f"--out tests/{arguments.out.name}")
    return " ".join(options)


def grade_note(arguments):
    if (arguments.sweep_words, arguments.samples_per_cycle, arguments.last_position) == \
            (FAST_PERIOD, FAST_RATE, FAST_END):
        return ""
    return (f"\nThe maximum-rate cases play sweeps of {arguments.sweep_words} words"
            f" ({2 * arguments.sweep_words:,} samples),\nand their tables end at sample"
            f" {arguments.last_position:g}.")


def main():
    parser = argparse.ArgumentParser(description="Write the oct_processor test cases.")
    parser.add_argument("--taps", type=int, default=4, help="RESAMPLE_TAPS, 2 to 6")
    parser.add_argument("--sweep-words", type=int, default=FAST_PERIOD,
                        help="digitizer words in a maximum-rate sweep")
    parser.add_argument("--samples-per-cycle", type=float, default=FAST_RATE,
                        help="samples that arrive per core_clk cycle at the maximum rate")
    parser.add_argument("--last-position", type=float, default=FAST_END,
                        help="position of the last point of the maximum-rate tables, in samples")
    parser.add_argument("--out", type=pathlib.Path,
                        default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases")
    arguments = parser.parse_args()
    model.resampler_nodes(arguments.taps)
    rate = arguments.samples_per_cycle
    period = arguments.sweep_words

    # Derive the resampling tables
    fast = backlog_entries(BACKLOG_LIMIT, arguments.last_position, rate)
    if fast is None:
        raise ValueError(f"no table ending at {arguments.last_position:g} keeps the backlog under the limit")
    fast_peak = model.backlog_peak(fast, rate)
    fast_last = model.samples_needed(fast, arguments.taps) - 1
    steps = fast / 4096
    print(f"maximum-rate table: steps {steps[0]:.3f} to {steps[-1]:.3f} samples,"
          f" backlog peak {fast_peak:.1f} samples at {rate:g} a cycle (limit {BACKLOG_LIMIT:.0f}),"
          f" last sample {fast_last}")

    # Refuse a table that reads past the end of its sweep
    if fast_last >= 2 * period:
        raise ValueError(f"last sample {fast_last} lies beyond a sweep of {2 * period} samples")

    slow = chirp_entries(2.15, SLOW_END)
    steps = slow / 4096
    print(f"50 kHz table: steps {steps[0]:.3f} to {steps[-1]:.3f} samples, mean {steps.mean():.3f},"
          f" last sample {model.samples_needed(slow, arguments.taps) - 1}")

    cases = [workload(arguments.taps, fast, period), sweep50k(arguments.taps, slow),
             average16(arguments.taps, fast, period), estimator(arguments.taps, slow),
             overrun(arguments.taps, period, arguments.last_position, rate)]

    for case in cases:
        write_case(arguments.out, case)
    overrun_entries = model.split_pairs(cases[-1]["tables"]["resample"])
    readme = README.format(command=command_line(arguments), taps=arguments.taps, grade=grade_note(arguments),
                           table=case_table(cases), rate=rate, limit=BACKLOG_LIMIT, fast_peak=fast_peak,
                           overrun_peak=model.backlog_peak(overrun_entries, rate))
    (arguments.out / "README.rst").write_text(readme)
    print(f"wrote {arguments.out / 'README.rst'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
