#!/usr/bin/env python3
# Hand-off view checks

import argparse
import fnmatch
import re
import sys

CLOCKS = ["core_clk", "dig_clk", "apb_clk", "fab_clk"]

# Pin plan by side
SIDES = {
    "west": ["dig_clk", "dig_rst_n", "dig_sweep_start", "dig_data*", "fab_clk", "dma_rst_n",
             "dma_in_*", "dma_credit_out*"],
    "east": ["axis_*", "dma_out_*", "dma_credit_in*"],
    "north": ["apb_*"],
    "south": ["core_clk", "core_rst_n", "scan_en", "scan_mode", "scan_in*", "scan_out*"],
}

# Clock of each port's arcs
PORT_CLOCKS = [
    ("dig_*", "dig_clk"),
    ("axis_*", "core_clk"),
    ("apb_*", "apb_clk"),
    ("dma_*", "fab_clk"),
    ("core_rst_n", "core_clk"),
    ("scan_en", "core_clk"),
    ("scan_mode", "core_clk"),
]
SCAN_CHAIN_CLOCKS = ["core_clk"] * 13 + ["dig_clk", "apb_clk", "fab_clk"]

OBSTRUCTION_LAYERS = ["met1", "met2", "met3", "met4"]
POWER_LAYER = "met5"
POWER_PINS = {"VPWR": "POWER", "VGND": "GROUND"}

# core_clk may sit this far from the middle of the south edge
CENTRE_TOLERANCE = 0.05
EDGE_TOLERANCE = 1.0


def netlist_ports(path):
    """Return {port bit: direction} from the module header of a netlist."""
    ports = {}
    with open(path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;", line)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = direction
            elif re.match(r"\s*(wire|endmodule)\b", line) and ports:
                break
    if not ports:
        raise SystemExit(f"check: no ports found in {path}")
    return ports


def netlist_reads(path):
    """Return the nets that some instance pin or assignment of a netlist reads."""
    reads = set()
    with open(path) as netlist:
        for line in netlist:
            reads.update(re.findall(r"\(\s*([\w\[\]]+)\s*\)", line))
            match = re.match(r"\s*assign\s+\S+\s*=\s*([\w\[\]]+)\s*;", line)
            if match:
                reads.add(match.group(1))
    return reads


def expected_side(port):
    sides = [side for side, patterns in SIDES.items()
             if any(fnmatch.fnmatchcase(port, pattern) for pattern in patterns)]
    return sides[0] if len(sides) == 1 else None


def expected_clock(port):
    match = re.match(r"scan_(in|out)\[(\d+)\]$", port)
    if match:
        return SCAN_CHAIN_CLOCKS[int(match.group(2))]
    for pattern, clock in PORT_CLOCKS:
        if fnmatch.fnmatchcase(port, pattern):
            return clock
    return None


def read_lef(path):
    """Return the size, the pins with their use and shapes, and the OBS layers."""
    size = None
    pins = {}
    obstruction_layers = set()
    section = None
    pin = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "SIZE" and section is None:
                size = (float(words[1]), float(words[3]))
            elif keyword == "PIN" and section is None:
                pin = words[1]
                pins[pin] = {"use": "SIGNAL", "direction": None, "shapes": []}
                section = "pin"
            elif keyword == "OBS" and section is None:
                section = "obs"
            elif keyword == "END" and section == "pin" and len(words) > 1 and words[1] == pin:
                section = None
            elif keyword == "END" and section == "obs" and len(words) == 1:
                section = None
            elif section == "pin" and keyword == "USE":
                pins[pin]["use"] = words[1]
            elif section == "pin" and keyword == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif keyword == "LAYER" and section in ("pin", "obs"):
                layer = words[1]
                if section == "obs":
                    obstruction_layers.add(layer)
            elif keyword == "RECT" and section == "pin":
                coordinates = [float(value) for value in words[1:5]]
                pins[pin]["shapes"].append((layer, coordinates))
    if size is None:
        raise SystemExit(f"check: {path} has no SIZE")
    return size, pins, obstruction_layers


def pin_side(shapes, size):
    width, height = size
    left = min(rect[0] for _, rect in shapes)
    bottom = min(rect[1] for _, rect in shapes)
    right = max(rect[2] for _, rect in shapes)
    top = max(rect[3] for _, rect in shapes)
    sides = []
    if left <= EDGE_TOLERANCE:
        sides.append("west")
    if right >= width - EDGE_TOLERANCE:
        sides.append("east")
    if bottom <= EDGE_TOLERANCE:
        sides.append("south")
    if top >= height - EDGE_TOLERANCE:
        sides.append("north")
    return sides, (left + right) / 2


def check_lef(arguments):
    print(f"check lef: reading {arguments.lef}")
    size, pins, obstruction_layers = read_lef(arguments.lef)
    ports = netlist_ports(arguments.netlist)
    faults = []

    # Compare the pins with the netlist's ports
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for port in sorted(set(ports) - set(signal_pins)):
        faults.append(f"port {port} has no pin")
    for name in sorted(set(signal_pins) - set(ports)):
        faults.append(f"pin {name} is no port of the netlist")
    print(f"check lef: {len(signal_pins)} signal pins, {len(ports)} ports, die {size[0]} x {size[1]} um")

    # Check each pin's side
    counts = {side: 0 for side in SIDES}
    for name, pin in sorted(signal_pins.items()):
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
            continue
        wanted = expected_side(name)
        sides, centre = pin_side(pin["shapes"], size)
        if wanted is None:
            faults.append(f"pin {name} has no side in the pin plan")
        elif sides != [wanted]:
            faults.append(f"pin {name} lies on {'/'.join(sides) or 'no edge'}, the plan gives {wanted}")
        else:
            counts[wanted] += 1
        if name == "core_clk":
            print(f"check lef: core_clk at x = {centre:.1f} um, the south edge's centre is {size[0] / 2:.1f} um")
            if abs(centre - size[0] / 2) > CENTRE_TOLERANCE * size[0]:
                faults.append(f"core_clk sits at x = {centre:.1f} um, off the centre")
    print("check lef: pins by side " + ", ".join(f"{side} {count}" for side, count in counts.items()))

    # Check the obstruction layers
    print(f"check lef: OBS layers {' '.join(sorted(obstruction_layers)) or 'none'}")
    for layer in OBSTRUCTION_LAYERS:
        if layer not in obstruction_layers:
            faults.append(f"OBS has no {layer}")
    if POWER_LAYER in obstruction_layers:
        faults.append(f"OBS covers {POWER_LAYER}, which holds the power pins")

    # Check the power pins
    for name, use in POWER_PINS.items():
        pin = pins.get(name)
        if pin is None:
            faults.append(f"power pin {name} is missing")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        print(f"check lef: {name} USE {pin['use']}, {len(pin['shapes'])} shapes on {' '.join(layers) or 'no layer'}")
        if pin["use"] != use:
            faults.append(f"power pin {name} has USE {pin['use']}, not {use}")
        if layers != [POWER_LAYER]:
            faults.append(f"power pin {name} lies on {' '.join(layers) or 'no layer'}, not {POWER_LAYER} alone")
    return faults


def check_footprint(arguments):
    print(f"check footprint: comparing {arguments.lef} with {arguments.same_footprint}")
    size, pins, _ = read_lef(arguments.lef)
    reference_size, reference_pins, _ = read_lef(arguments.same_footprint)
    faults = []
    if size != reference_size:
        faults.append(f"die {size[0]} x {size[1]} um, the reference has {reference_size[0]} x {reference_size[1]} um")
    for name in sorted(set(reference_pins) - set(pins)):
        faults.append(f"pin {name} of the reference is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        faults.append(f"pin {name} is not in the reference")
    moved = 0
    for name in sorted(set(pins) & set(reference_pins)):
        pin = pins[name]
        reference = reference_pins[name]
        for key in ("use", "direction"):
            if pin[key] != reference[key]:
                faults.append(f"pin {name} has {key} {pin[key]}, the reference {reference[key]}")
        if sorted(map(repr, pin["shapes"])) != sorted(map(repr, reference["shapes"])):
            faults.append(f"pin {name} has other shapes than the reference")
            moved += 1
    print(f"check footprint: {len(pins)} pins, {moved} with other shapes, die {size[0]} x {size[1]} um")
    return faults


def liberty_groups(path):
    """Yield (group path, attributes) for every group of a Liberty file."""
    stack = []
    with open(path) as liberty:
        text = liberty.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    token = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*);')
    for match in token.finditer(text):
        if match.group(1):
            stack.append({"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}})
        elif match.group(0) == "}":
            if not stack:
                raise SystemExit(f"check: unbalanced braces in {path}")
            group = stack.pop()
            yield [entry["kind"] for entry in stack] + [group["kind"]], stack, group
        else:
            if stack:
                stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')


def read_liberty(path):
    """Return the cell's pins: {name: {direction, clock, arcs [(related pin, timing type)]}}."""
    pins = {}
    cells = []
    for kinds, stack, group in liberty_groups(path):
        kind = group["kind"]
        if kind == "timing" and stack and stack[-1]["kind"] == "pin":
            owner = stack[-1]
            owner.setdefault("arcs", []).append(
                (group["attributes"].get("related_pin"), group["attributes"].get("timing_type", "combinational")))
        elif kind == "pin" and "cell" in kinds:
            pins[group["name"]] = {
                "direction": group["attributes"].get("direction"),
                "clock": group["attributes"].get("clock") == "true",
                "arcs": group.get("arcs", []),
            }
        elif kind == "cell":
            cells.append(group["name"])
    if len(cells) != 1:
        raise SystemExit(f"check: {path} holds {len(cells)} cells, not one")
    return cells[0], pins


CONSTRAINT_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
                    "recovery_falling", "removal_rising", "removal_falling"}
OUTPUT_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}


def check_liberty(arguments):
    ports = netlist_ports(arguments.netlist)
    reads = netlist_reads(arguments.netlist)
    unread = sorted(port for port, direction in ports.items() if direction == "input" and port not in reads)
    print(f"check liberty: inputs that no cell reads, so without arcs: {' '.join(unread) or 'none'}")
    faults = []
    for path in arguments.liberty:
        print(f"check liberty: reading {path}")
        cell, pins = read_liberty(path)
        found = []

        # Compare the pins with the netlist's ports
        for port in sorted(set(ports) - set(pins)):
            faults.append(f"{path}: port {port} is missing")
        for name in sorted(set(pins) - set(ports)):
            faults.append(f"{path}: pin {name} is no port of the netlist")

        # Check that every clock is a clock pin and is used by arcs
        related = {arc[0] for pin in pins.values() for arc in pin["arcs"]}
        for clock in CLOCKS:
            if clock not in pins:
                continue
            if not pins[clock]["clock"] and clock not in related:
                faults.append(f"{path}: clock {clock} is neither a clock pin nor a related pin")
            elif clock not in related:
                faults.append(f"{path}: no arc is related to clock {clock}")
            else:
                found.append(clock)

        # Check each port's arcs against its clock
        counts = {"input": 0, "output": 0}
        for port, direction in sorted(ports.items()):
            pin = pins.get(port)
            if pin is None or port in CLOCKS or port in unread:
                continue
            clock = expected_clock(port)
            if clock is None:
                faults.append(f"{path}: port {port} has no clock in the check's table")
                continue
            types = CONSTRAINT_TYPES if direction == "input" else OUTPUT_TYPES
            arcs = [arc for arc in pin["arcs"] if arc[0] == clock and arc[1] in types]
            if arcs:
                counts[direction] += 1
            else:
                others = sorted({f"{arc[1]} on {arc[0]}" for arc in pin["arcs"]})
                faults.append(f"{path}: {direction} {port} has no arc against {clock}"
                              + (f" (only {', '.join(others)})" if others else ""))
        print(f"check liberty: cell {cell}, clocks {' '.join(found)}, "
              f"{counts['input']} inputs and {counts['output']} outputs with arcs")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off LEF abstract and Liberty models.")
    parser.add_argument("--netlist", required=True, help="routed netlist whose module header gives the ports")
    parser.add_argument("--lef", help="LEF abstract")
    parser.add_argument("--liberty", nargs="*", default=[], help="Liberty models")
    parser.add_argument("--same-footprint", metavar="LEF", help="LEF abstract whose outline and pins the --lef must equal")
    arguments = parser.parse_args()
    if not arguments.lef and not arguments.liberty:
        parser.error("give --lef, --liberty or both")

    faults = []
    if arguments.lef:
        faults += check_lef(arguments)
    if arguments.lef and arguments.same_footprint:
        faults += check_footprint(arguments)
    if arguments.liberty:
        faults += check_liberty(arguments)
    for fault in faults:
        print(f"check: FAIL {fault}")
    if faults:
        print(f"check: {len(faults)} faults")
        return 1
    print("check: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
