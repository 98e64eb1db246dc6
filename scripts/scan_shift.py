#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import re
import subprocess
import sys
import time
from collections import defaultdict

from netlist import read_netlist

NAME = "scan_shift"
CHAIN_COUNT = 16
PASS_CELL = re.compile(r"__(clk)?(buf|dlygate|dlymetal|clkdlybuf)(?!inv)[a-z0-9]*_\d+$")
INVERT_CELL = re.compile(r"__(clk)?(buf)?inv[a-z0-9]*_\d+$")
STITCH_LINE = re.compile(r"^scan chain\s+(\d+) on (\S+)\s+(\d+) flops")


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def trace_chains(instances, aliases):
    # Resolve assigns to one name per net
    def canonical(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    # Index scan inputs and pass-through cells by net
    scan_loads = defaultdict(list)
    pass_loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if "SCD" in pins:
            scan_loads[canonical(pins["SCD"])].append(name)
        elif "A" in pins and len(pins) <= 6:
            output = pins.get("X", pins.get("Y"))
            if output is None:
                continue
            if PASS_CELL.search(cell):
                pass_loads[canonical(pins["A"])].append((canonical(output), 0))
            elif INVERT_CELL.search(cell):
                pass_loads[canonical(pins["A"])].append((canonical(output), 1))

    # Walk each chain from scan_in to scan_out
    chains = []
    for index in range(CHAIN_COUNT):
        target = canonical(f"scan_out[{index}]")
        net = canonical(f"scan_in[{index}]")
        invert = 0
        members = []
        while True:
            reached = [(net, invert)]
            for candidate, parity in reached:
                reached.extend((output, parity ^ step) for output, step in pass_loads.get(candidate, []))
            if any(candidate == target for candidate, _ in reached):
                invert = next(parity for candidate, parity in reached if candidate == target)
                if any(scan_loads.get(candidate) for candidate, _ in reached):
                    fail(f"chain {index} reaches scan_out[{index}] and another scan input on one net")
                break
            loads = [(flop, parity) for candidate, parity in reached for flop in scan_loads.get(candidate, [])]
            if len(loads) != 1:
                where = members[-1] if members else f"scan_in[{index}]"
                fail(f"chain {index} has {len(loads)} scan inputs after {where}")
            flop, invert = loads[0]
            members.append(flop)
            output = instances[flop][1].get("Q")
            if output is None or len(members) > len(instances):
                fail(f"chain {index} stops at {flop}, which has no Q net")
            net = canonical(output)
        chains.append((len(members), invert, members))
    return chains


def read_stitch_log(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = (match.group(2), int(match.group(3)))
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--stitch-log", help="layout log with the 'scan chain' lines")
    parser.add_argument("--work", default="build/checks/scan_shift")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # Trace the chains in the netlist
    print(f"{NAME}: reading {arguments.netlist}")
    try:
        instances, aliases = read_netlist(arguments.netlist)
    except OSError as error:
        fail(f"cannot read the netlist ({error.strerror})")
    chains = trace_chains(instances, aliases)
    for index, (length, invert, members) in enumerate(chains):
        print(f"{NAME}: chain {index:2d} {length:5d} flops{' inverted' if invert else ''}, last {members[-1]}")

    # Compare with the lengths the stitch reported
    if arguments.stitch_log:
        if not os.path.exists(arguments.stitch_log):
            fail(f"no stitch log {arguments.stitch_log}")
        reported = read_stitch_log(arguments.stitch_log)
        for index, (length, _, _) in enumerate(chains):
            if index not in reported:
                fail(f"the stitch log has no line for chain {index}")
            if reported[index][1] != length:
                fail(f"chain {index} has {length} flops in the netlist, the stitch log says {reported[index][1]}")
        print(f"{NAME}: all {CHAIN_COUNT} lengths agree with {arguments.stitch_log}")

    # Write the chain file and the source list
    chain_file = os.path.join(arguments.work, "chains.hex")
    with open(chain_file, "w") as handle:
        for length, invert, _ in chains:
            handle.write(f"{(invert << 16) | length:08x}\n")
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
    sources = [
        "-DFUNCTIONAL",
        "-DUNIT_DELAY=#1",
        f"{kit}/primitives.v",
        f"{kit}/sky130_fd_sc_hd.v",
        "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
        "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
        arguments.netlist,
        "tests/scan_shift_tb.sv",
    ]
    source_file = os.path.join(arguments.work, "sources.f")
    with open(source_file, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    # Simulate the shift
    command = os.environ.get("SCAN_SHIFT_SIMULATION")
    if not command:
        fail("SCAN_SHIFT_SIMULATION is not set (tools/checks.mk sets it)")
    log_path = os.path.join(arguments.work, "simulation.log")
    print(f"{NAME}: simulating, log in {log_path}")
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(["sh", "-c", command, "simulate", source_file, chain_file],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith("scan_shift_tb:") and not re.match(r"scan_shift_tb: (PASS|FAIL)", line):
                print(f"{NAME}: {line[len('scan_shift_tb:'):].strip()}", flush=True)
        process.wait()
    print(f"{NAME}: simulation took {time.time() - started:.0f} s")

    # Judge from the bench verdict
    with open(log_path) as log:
        verdicts = [line.split(":", 1)[1].strip() for line in log if re.match(r"scan_shift_tb: (PASS|FAIL)", line)]
    if not verdicts:
        fail(f"the simulation gave no verdict (exit {process.returncode}), see {log_path}")
    if verdicts[-1] != "PASS":
        fail(verdicts[-1].removeprefix("FAIL").strip())
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
