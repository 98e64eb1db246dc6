#!/usr/bin/env python3
# Netlist equivalence with eqcheck

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--work", required=True)
parser.add_argument("--rtl", nargs="+", required=True)
parser.add_argument("--libs", nargs="+", required=True)
parser.add_argument("--stages", required=True)
parser.add_argument("--netlist", nargs="+", required=True, metavar="NAME=FILE")
parser.add_argument("--remove-port", nargs="*", default=[])
parser.add_argument("--clocks", nargs="+", required=True)
parser.add_argument("--constants", nargs="*", default=[], metavar="PORT=VALUE")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--budget", type=int, default=240)
args = parser.parse_args()


def fail(message):
    print(f"equivalence: {message}", flush=True)
    sys.exit(1)


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


# Check the inputs
checks = []
for pair in args.netlist:
    name, _, path = pair.partition("=")
    if not name or not path:
        fail(f"netlist '{pair}' is not NAME=FILE")
    checks.append((name, path))
for path in args.rtl + args.libs + [path for _, path in checks]:
    if not os.path.isfile(path):
        fail(f"missing input {path}")
if not os.path.isdir(args.stages):
    fail(f"missing synthesis stages {args.stages}")
libs = [os.path.realpath(path) for path in args.libs]

# Prepare the work folder
# eqcheck refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the resolved folder and reads everything from inputs/ below it.
work = os.path.realpath(args.work)
inputs = os.path.join(work, "inputs")
shutil.rmtree(inputs, ignore_errors=True)
os.makedirs(inputs)
print(f"equivalence: working in {work}", flush=True)

# Write the reference
reference = os.path.join(inputs, "reference.v")
command = ["gatesyn", "ref", "--top", args.top, "-o", reference,
           "--findings", os.path.join(inputs, "reference.findings")]
for lib in libs:
    command += ["--lib", lib]
for port in args.remove_port:
    command += ["--remove-port", port]
command += [os.path.realpath(path) for path in args.rtl]
with open(os.path.join(work, "reference.log"), "w") as log:
    result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
if result.returncode != 0 or not os.path.isfile(reference + ".boxes"):
    fail(f"gatesyn ref ended with {result.returncode}, see {work}/reference.log")
print(f"equivalence: reference written from {len(args.rtl)} RTL files", flush=True)

# Copy the synthesis stages as hints
shutil.copytree(args.stages, os.path.join(inputs, "stages"))

# Copy each netlist without the removed ports
# A removed output stays as a plain wire, so the cells and assigns that drive it
# are still read.
layout_only = {}
for name, path in checks:
    with open(path) as source:
        text = source.read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"{path} has no module {args.top}")
    ports = [port.strip() for port in header.group(1).split(",")]
    for port in args.remove_port:
        if port not in ports:
            fail(f"{path} has no port {port}")
        ports.remove(port)
    text = text[:header.start(1)] + ", ".join(ports) + text[header.end(1):]
    for port in args.remove_port:
        text, count = re.subn(r"\boutput(\s*(\[[^]]*\])?\s*)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", text, count=1)
        if count != 1:
            fail(f"{path} declares no output {port}")
    with open(os.path.join(inputs, f"{name}.v"), "w") as copy:
        copy.write(text)
    layout_only[name] = len(re.findall(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;", text, re.M))

# Run each check
outcomes = []
for name, path in checks:
    job = os.path.join(work, f"{name}.yaml")
    report = f"{name}.json"
    constants = ", ".join(item.replace("=", ": ") for item in args.constants)
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        f"  - ['inputs/{name}.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(args.clocks)}",
        "control_rule: off",
        "clock_gates: as_enables",
        "hints: ['inputs/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        f"report_json: '{report}'",
        f"log_file: '{name}.log'",
        f"trace_vcd: '{name}.vcd'",
    ]
    if constants:
        lines.append(f"constants: {{{constants}}}")
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # Remove the outputs of an earlier run
    for suffix in ("json", "log", "out", "vcd"):
        if os.path.exists(os.path.join(work, f"{name}.{suffix}")):
            os.remove(os.path.join(work, f"{name}.{suffix}"))

    print(f"equivalence: checking {path} against the RTL", flush=True)
    start = time.monotonic()
    with open(os.path.join(work, f"{name}.out"), "w") as output:
        try:
            result = subprocess.run(["eqcheck", "--config", job], cwd=work, stdout=output,
                                    stderr=subprocess.STDOUT, timeout=args.budget + 120)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = 5
    seconds = time.monotonic() - start

    # Read the verdict
    verdict = "no report"
    dropped = None
    report_path = os.path.join(work, report)
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            data = json.load(handle)
        verdict = data.get("verdict", "no verdict")
        dropped = data.get("counted", {}).get("instances_dropped")
        print(f"equivalence: {name}: {data.get('claim') or data.get('why')}", flush=True)
    passed = code == 0 and verdict == "EQUIVALENT"

    # Check that only layout cells were dropped
    # Tap and fill cells have no pins and are dropped, and any other dropped cell
    # would go unchecked.
    if passed and dropped != [0, layout_only[name]]:
        print(f"equivalence: {name}: dropped instances {dropped}, expected "
              f"[0, {layout_only[name]}] cells without pins", flush=True)
        passed = False

    # Show the suspect cells of a failed check
    log_path = os.path.join(work, f"{name}.log")
    if not passed and os.path.isfile(log_path):
        with open(log_path) as handle:
            suspects = [line.split("diagnosis: ", 1)[1].rstrip()
                        for line in handle if "diagnosis: suspect" in line]
        for suspect in suspects[:8]:
            print(f"equivalence: {name}: {suspect}", flush=True)
    outcomes.append((name, code, verdict, seconds, passed))
    print(f"equivalence: {name}: exit {code}, {verdict}, {seconds:.0f} s", flush=True)

# Summarize
print(f"{'netlist':<14} {'exit':>4}  {'verdict':<22} {'seconds':>7}  result")
for name, code, verdict, seconds, passed in outcomes:
    print(f"{name:<14} {code:>4}  {verdict:<22} {seconds:>7.0f}  {'pass' if passed else 'FAIL'}")
codes = [code for _, code, _, _, passed in outcomes if not passed]
if codes:
    sys.exit(next((code for code in codes if code != 0), 1))
print("equivalence: every netlist is equivalent to the RTL")
