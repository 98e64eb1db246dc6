#!/usr/bin/env python3
# Idle power check

import argparse
import glob
import os
import re
import subprocess
import sys
import time

NAME = "idle_power"
FIGURES = ("full_start_ns", "full_end_ns", "idle_start_ns", "idle_end_ns")
WHOLE_RUN_PS = 10_000_000_000
RELEASE_SDC = "constraints/oct_processor.func.sdc"

# The simulator stops at the last event before the time-out, which at a 10.5 ns core_clk
# came 2.75 ns ahead of the window's end, so a window run may end up to 10 ns short.
STOP_TOLERANCE_PS = 10_000


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def command(variable):
    text = os.environ.get(variable)
    if not text:
        fail(f"{variable} is not set (tools/checks.mk sets it)")
    return text


def write_sources(path, files, defines=()):
    for file in files:
        if not os.path.exists(file):
            fail(f"no source {file}")
    with open(path, "w") as handle:
        handle.write("\n".join(list(defines) + list(files)) + "\n")


def simulate(label, sources, saif, start_ps, end_ps, work, plusargs="", windowed=False):
    log_path = os.path.join(work, f"{label}.log")
    print(f"{NAME}: simulating {label} ({start_ps / 1000:.0f} to {end_ps / 1000:.0f} ns), log in {log_path}",
          flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.run(["sh", "-c", command("WORKLOAD_SIMULATION"), "simulate", sources, saif,
                                  str(start_ps), str(end_ps), plusargs], stdout=log, stderr=subprocess.STDOUT)
    elapsed = time.time() - started
    with open(log_path) as log:
        text = log.read()
    figures = {name: int(value) for name, value in re.findall(r"^FIGURE (\w+) (\d+)", text, flags=re.M)}
    errors = re.findall(r"^ERROR .*$", text, flags=re.M)
    verdict = re.findall(r"^BENCH (PASS|FAIL.*)$", text, flags=re.M)

    # Accept the time-out at the window's end as the only non-zero exit of a window run
    ending = f"exit {process.returncode}"
    if windowed and process.returncode != 0:
        stop = re.search(command("WORKLOAD_STOP_MESSAGE"), text, flags=re.M)
        if not stop:
            fail(f"{label} exited with {process.returncode} and was not stopped by the time-out, see {log_path}")
        if stop.groups() and not 0 <= end_ps - int(stop.group(1)) <= STOP_TOLERANCE_PS:
            fail(f"{label} was stopped at {int(stop.group(1)) / 1000:.0f} ns, not at its window's end "
                 f"({end_ps / 1000:.0f} ns), see {log_path}")
        ending = "stopped at the window's end"
    print(f"{NAME}: {label} took {elapsed:.0f} s, {ending}, {len(errors)} bench errors", flush=True)
    for error in errors[:5]:
        print(f"{NAME}:   {error}")
    return figures, errors, verdict


def saif_duration(path):
    try:
        with open(path) as handle:
            head = handle.read(4096)
    except OSError:
        return None
    match = re.search(r"\(DURATION\s+(\d+)\)", head)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--def", dest="layout", help="layout DEF, by default the netlist's own")
    parser.add_argument("--corner", action="append", metavar="CORNER[=SPEF]",
                        help="Liberty corner with its extracted parasitics (estimated where no SPEF is given); "
                             "by default ss_100C_1v60 and tt_025C_1v80, estimated")
    parser.add_argument("--bench", default="tb/oct_processor_tb.sv")
    parser.add_argument("--rtl-dir", default="rtl", help="folder of the RTL that the workload run simulates")
    parser.add_argument("--sdc", default=RELEASE_SDC, help="functional constraints of the power runs")
    parser.add_argument("--plusargs", default="", help="extra bench plusargs of every workload run, "
                                                       "such as \"+period_ns=10.5 +cases=tests/cases_fast\"")
    parser.add_argument("--work", default="build/checks/idle_power")
    parser.add_argument("--limit", type=float, default=0.15)
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)
    for variable in ("WORKLOAD_SIMULATION", "WORKLOAD_STOP_MESSAGE", "POWER_ANALYSIS"):
        command(variable)
    layout = arguments.layout or os.path.splitext(arguments.netlist)[0] + ".def"
    corners = {}
    for entry in arguments.corner or ["ss_100C_1v60", "tt_025C_1v80"]:
        corner, _, spef = entry.partition("=")
        if not re.fullmatch(r"(ss|tt|ff)_\w+", corner):
            fail(f"no Liberty corner in '{entry}'")
        corners[corner] = spef
    inputs = (arguments.netlist, layout, arguments.bench, arguments.sdc)
    for path in inputs + tuple(spef for spef in corners.values() if spef):
        if not os.path.exists(path):
            fail(f"no file {path}")
    if arguments.sdc != RELEASE_SDC:
        print(f"{NAME}: constraints {arguments.sdc}")
    if arguments.plusargs:
        print(f"{NAME}: bench plusargs {arguments.plusargs}")

    # List the sources of both runs
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    models = sorted(glob.glob("tb/models/*.v"))
    rtl_files = sorted(glob.glob(os.path.join(arguments.rtl_dir, "*.v")))
    if not rtl_files:
        fail(f"no RTL in {arguments.rtl_dir}")
    rtl_sources = os.path.join(arguments.work, "rtl_sources.f")
    write_sources(rtl_sources, models + rtl_files + [arguments.bench])
    netlist_sources = os.path.join(arguments.work, "netlist_sources.f")
    sram_models = [model for model in models if "sram" in os.path.basename(model)]
    write_sources(netlist_sources, [f"{kit}/primitives.v", f"{kit}/sky130_fd_sc_hd.v"] + sram_models
                  + [arguments.netlist, arguments.bench], defines=("-DFUNCTIONAL", "-DUNIT_DELAY=#0"))

    # Find the windows from a run of the RTL
    # The netlist keeps the RTL's cycle timing, so the RTL run, which takes seconds,
    # gives the windows and the two netlist runs stop as soon as their window ends.
    figures, errors, verdict = simulate("rtl", rtl_sources, os.path.join(arguments.work, "rtl.saif"), 0,
                                        WHOLE_RUN_PS, arguments.work, arguments.plusargs)
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"the workload run printed no {', '.join(missing)} ({verdict[-1] if verdict else 'no verdict'})")
    windows = {"full": (figures["full_start_ns"], figures["full_end_ns"]),
               "idle": (figures["idle_start_ns"], figures["idle_end_ns"])}
    for window, (start, end) in windows.items():
        print(f"{NAME}: {window} window {start} to {end} ns")
        if end <= start:
            fail(f"the {window} window is empty")
    problems = []
    if not verdict or verdict[-1] != "PASS":
        problems.append(f"the RTL workload run did not pass ({verdict[-1] if verdict else 'no verdict'})")

    # Record the activity of the netlist in each window
    # The idle run goes 1 ns past its window so that the bench prints its figures.
    saifs = {}
    for window, (start, end) in windows.items():
        saif = os.path.join(arguments.work, f"{window}.saif")
        if os.path.exists(saif):
            os.remove(saif)
        stop = end * 1000 + (1000 if window == "idle" else 0)
        netlist_figures, netlist_errors, _ = simulate(f"netlist_{window}", netlist_sources, saif, start * 1000,
                                                      stop, arguments.work, arguments.plusargs, windowed=True)
        duration = saif_duration(saif)
        if duration is None or abs(duration - (stop - start * 1000)) > STOP_TOLERANCE_PS:
            fail(f"the {window} run wrote no activity for its window (duration {duration} ps)")
        if netlist_errors:
            problems.append(f"the netlist {window} run had {len(netlist_errors)} bench errors")
        if window == "idle":
            changed = [name for name in FIGURES if netlist_figures.get(name) != figures[name]]
            if changed:
                problems.append(f"the netlist windows differ from the RTL ones in {', '.join(changed)}")
        saifs[window] = saif

    # Compute the power of both windows at each corner
    # Each corner has a session of its own, which reads both windows' activity.
    for corner, spef in corners.items():
        environment = dict(os.environ, POWER_DEF=layout, POWER_SDC=arguments.sdc, POWER_SPEF=spef,
                           POWER_CORNER=corner, POWER_FULL_SAIF=saifs["full"], POWER_IDLE_SAIF=saifs["idle"],
                           POWER_SCOPE="oct_processor_tb/dut", POWER_REPORTS=os.path.join(arguments.work, corner),
                           POWER_LIMIT=str(arguments.limit))
        log_path = os.path.join(arguments.work, f"power_{corner}.log")
        print(f"{NAME}: computing power of {layout} at {corner}, log in {log_path}", flush=True)
        started = time.time()
        with open(log_path, "w") as log:
            process = subprocess.run(["sh", "-c", command("POWER_ANALYSIS"), "power", "scripts/idle_power.tcl"],
                                     stdout=log, stderr=subprocess.STDOUT, env=environment)
        with open(log_path) as log:
            lines = [line.rstrip() for line in log if line.startswith(f"{NAME}:")]
        for line in lines:
            if not re.match(rf"{NAME}: (PASS|FAIL)", line):
                print(line)
        print(f"{NAME}: power at {corner} took {time.time() - started:.0f} s, exit {process.returncode}")

        # Judge the corner
        verdicts = [line for line in lines if re.match(rf"{NAME}: (PASS|FAIL)", line)]
        if not verdicts:
            problems.insert(0, f"the power run at {corner} gave no verdict, see {log_path}")
        elif verdicts[-1] != f"{NAME}: PASS":
            problems.insert(0, f"at {corner}: " + verdicts[-1].removeprefix(f"{NAME}: FAIL").strip())
        elif process.returncode != 0:
            problems.append(f"the power run at {corner} exited with {process.returncode}")
        else:
            print(f"{NAME}: {corner} within the limit")
    if problems:
        fail("; ".join(problems))
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
