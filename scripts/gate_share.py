#!/usr/bin/env python3
# Gated flop share of core_clk

import argparse
import re
import sys
from collections import Counter, defaultdict

from netlist import read_netlist

NAME = "gate_share"
REGIONS = ("resampler", "fft", "magnitude", "estimator")
REGION_GATE = re.compile(r"(^|/)u_control/u_gate_(resampler|fft|magnitude|estimator)(/|$)")
CLOCK_GATE_CELL = re.compile(r"__s?dlclkp_\d+$")
SPARE_FLOP = re.compile(r"^spare_\d+_")
CLOCK_BUFFER_CELL = re.compile(r"__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf|clkinvlp|invlp|bufbuf)[a-z0-9]*_\d+$")


def fail(message):
    print(f"{NAME}: FAIL {message}")
    sys.exit(1)


def instance_unit(name):
    return name.split("/")[0] if "/" in name else "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--minimum", type=float, default=85.0)
    arguments = parser.parse_args()

    # Read the netlist
    print(f"{NAME}: reading {arguments.netlist}")
    try:
        instances, aliases = read_netlist(arguments.netlist)
    except OSError as error:
        fail(f"cannot read the netlist ({error.strerror})")
    print(f"{NAME}: {len(instances)} instances, {len(aliases)} assigns")

    # Index the drivers of clock paths
    drivers = {}
    for name, (cell, pins) in instances.items():
        if CLOCK_GATE_CELL.search(cell) and "GCLK" in pins:
            drivers[pins["GCLK"]] = (name, "gate", pins.get("CLK"))
        elif CLOCK_BUFFER_CELL.search(cell):
            output = pins.get("X", pins.get("Y"))
            if output is not None and "A" in pins:
                drivers[output] = (name, "buffer", pins["A"])

    gates_found = {REGION_GATE.search(name).group(2) for name, (cell, _) in instances.items()
                   if CLOCK_GATE_CELL.search(cell) and REGION_GATE.search(name)}
    missing = [region for region in REGIONS if region not in gates_found]
    if missing:
        fail(f"no clock gate cell found for {', '.join(missing)}")

    # Trace one clock net back to its root
    # A net belongs to the nearest regional gate upstream of it, and every net on
    # the way is remembered for the flops that share it.
    traced = {}

    def trace(net):
        path = []
        seen = set()
        while net is not None and net not in traced:
            if net in seen:
                return "loop", None
            seen.add(net)
            gate = None
            if net in drivers:
                name, kind, source = drivers[net]
                if kind == "gate" and REGION_GATE.search(name):
                    gate = REGION_GATE.search(name).group(2)
                path.append((net, gate))
                net = source
            else:
                path.append((net, None))
                if net not in aliases:
                    break
                net = aliases[net]
        root, region = traced[net] if net in traced else (net, None)
        for step, gate in reversed(path):
            region = gate or region
            traced[step] = (root, region)
        return root, region

    # Sort the flops by root and region
    region_counts = Counter()
    spare_counts = Counter()
    ungated = defaultdict(int)
    other_roots = Counter()
    total = 0
    for name, (cell, pins) in instances.items():
        if "CLK" not in pins or CLOCK_GATE_CELL.search(cell):
            continue
        root, region = trace(pins["CLK"])
        if root != arguments.clock:
            other_roots[root] += 1
            continue
        total += 1
        if SPARE_FLOP.match(name):
            spare_counts[region or "ungated"] += 1
        if region:
            region_counts[region] += 1
        else:
            ungated[instance_unit(name)] += 1

    if total == 0:
        fail(f"no flop is clocked from {arguments.clock}")

    # Report
    for root, count in sorted(other_roots.items(), key=lambda item: str(item[0])):
        print(f"{NAME}: {count:6d} flops on {root}")
    print(f"{NAME}: {total:6d} flops on {arguments.clock}")
    for region in REGIONS:
        print(f"{NAME}:   region {region:<10s} {region_counts[region]:6d}")
    for unit, count in sorted(ungated.items(), key=lambda item: -item[1]):
        print(f"{NAME}:   ungated {unit:<17s} {count:6d}")
    if spare_counts:
        spares = ", ".join(f"{spare_counts[region]} {region}" for region in (*REGIONS, "ungated") if spare_counts[region])
        print(f"{NAME}: {sum(spare_counts.values())} spare flops counted above ({spares})")
    gated = sum(region_counts.values())
    share = 100.0 * gated / total
    print(f"{NAME}: {gated} of {total} flops gated, {share:.1f}% (at least {arguments.minimum:.0f}% required)")

    if share < arguments.minimum:
        fail(f"{share:.1f}% of {arguments.clock} flops are gated")
    print(f"{NAME}: PASS")


if __name__ == "__main__":
    main()
