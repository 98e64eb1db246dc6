#!/usr/bin/env python3
# Placed cell classes

import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
DEFAULT_LEFS = [
    os.path.join(KIT, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef"),
    os.path.join(KIT, "sky130_sram_macros", "lef", "sky130_sram_2kbyte_1rw1r_32x512_8.lef"),
    os.path.join(KIT, "sky130_sram_macros", "lef", "sky130_sram_1kbyte_1rw1r_32x256_8.lef"),
]

CLASSES = [
    ("logic", "synthesized logic", "the RTL function, by unit below"),
    ("scan", "scan", "scan_en tree, 32 loads a buffer (no chain crosses a clock, so no lockups)"),
    ("ports", "port buffers", "one buffer on each signal port"),
    ("sram", "SRAM input/output buffers", "repair buffers on SRAM pin nets, long wires to the macro rows"),
    ("timing", "timing repair", "setup repair in timing-driven placement and after the trees"),
    ("hold", "hold buffers", "hold repair after the trees and on the global routes"),
    ("design", "design repair", "max slew 1.0 ns, max capacitance, max fanout"),
    ("clock", "clock trees", "trunk, regional gates, trees, balancing, SRAM clock pins"),
    ("antenna", "antenna repair", "antenna ratio on long nets"),
    ("tie", "tie cells", "constants, one tie for a few pins nearby"),
    ("other", "other", "names that no step of the flow gives"),
]

NAME_CLASSES = [
    (r"scan_enable_buffer_\d+_\d+", "scan", "scan_en buffers"),
    (r"input\d+", "ports", "inputs"),
    (r"output\d+", "ports", "outputs"),
    (r"scan_(en|mode)_port_buffer\d*", "ports", "inputs under case analysis"),
    (r"rebuffer\d+", "timing", "rebuffering"),
    (r"split\d+", "timing", "split loads"),
    (r"remap\d+", "timing", "rebuilt logic"),
    (r"hold\d+", "hold", "hold buffers"),
    (r"load_slew\d+", "design", "slew"),
    (r"max_cap\d+", "design", "capacitance"),
    (r"(max_fanout|max_length|wire)\d+", "design", "fanout and length"),
    (r"clock_trunk_\S+", "clock", "core_clk trunk"),
    (r"u_control/u_gate_\w+/u_cell(_\d+)?", "clock", "regional gates and copies"),
    (r"clkbuf_\S+", "clock", "tree inverters"),
    (r"clock_balance_\S+", "clock", "balance cells"),
    (r"clock_macro_\d+", "clock", "SRAM clock drivers"),
    (r"ANTENNA_\d+", "antenna", "diodes"),
    (r"sram_clock_diode_\d+", "antenna", "SRAM clock pin diodes"),
    (r"antbuf\d+", "antenna", "repeaters"),
    (r"antload\d+", "antenna", "open-output loads"),
]

COMPONENT = re.compile(
    r"^\s*- (\S+) (\S+)((?: \+ SOURCE \w+)?) \+ (PLACED|FIXED|FIRM|COVER|UNPLACED)"
    r"(?: \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW))? ;$"
)
NET_HEADER = re.compile(r"^\s*- (\S+)((?: \( \S+ \S+ \))*)(.*)$")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")
NET_CONTINUED = re.compile(r"^\s*((?:\( \S+ \S+ \) ?)+)(.*)$")
NET_PROPERTY = re.compile(r"^\s*(\+ \w+.*|NEW \w+ .*|;)$")


def fail(message):
    sys.exit(f"cell_classes: {message}")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def open_lines(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    return open(path)


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS ([\w ]+?)\s*;", body, re.M)
            if not kind:
                fail(f"{path}: macro {name} has no CLASS")
            signals = 0
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE (\w+)", pin.group(2), re.M)
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    signals += 1
            masters[name] = (kind.group(1), signals)
        print(f"read {path}: {len(masters)} masters so far", file=sys.stderr)
    return masters


def read_netlist(path):
    cells = {}
    state = "top"
    for number, raw in enumerate(open_lines(path), 1):
        line = re.sub(r"/\*.*?\*/|//.*", "", raw).strip()

        # Follow the module header and each instance to its close
        if state in ("header", "instance"):
            if line.endswith(");"):
                state = "module"
            elif state == "instance" and line and not line.startswith("."):
                fail(f"{path}:{number}: unparsed line in an instance: {raw.strip()[:80]}")
            continue
        if not line:
            continue
        if state == "top":
            if re.match(r"module \S+\s*\(", line):
                state = "module" if line.endswith(");") else "header"
                continue
            fail(f"{path}:{number}: unparsed line outside a module: {raw.strip()[:80]}")

        # Take declarations, assignments and instances
        if re.match(r"(input|output|inout|wire)\b.*;$", line) or re.match(r"assign\b.*;$", line):
            continue
        if line == "endmodule":
            state = "top"
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|[\w$]+)\s*\($", line)
        if instance:
            cells[unescape(instance.group(2).lstrip("\\"))] = instance.group(1)
            state = "instance"
            continue
        fail(f"{path}:{number}: unparsed line: {raw.strip()[:80]}")
    if state != "top":
        fail(f"{path}: ends inside a module")
    print(f"read {path}: {len(cells)} instances", file=sys.stderr)
    return cells


def read_def(path):
    components = {}
    nets = []
    section = None
    expected = {}
    net = None
    for number, raw in enumerate(open_lines(path), 1):
        line = raw.rstrip("\n")
        if section is None:
            start = re.match(r"^(COMPONENTS|NETS) (\d+) ;$", line)
            if start:
                section = start.group(1)
                expected[section] = int(start.group(2))
            continue
        if line == f"END {section}":
            section = None
            continue

        # Read one component a line
        if section == "COMPONENTS":
            match = COMPONENT.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed component line: {line.strip()[:80]}")
            name, master, _, status = match.groups()[:4]
            components[unescape(name)] = (master, status)
            continue

        # Read each net's pins and skip its routes
        if net is None:
            match = NET_HEADER.match(line)
            if not match:
                fail(f"{path}:{number}: unparsed net line: {line.strip()[:80]}")
            net = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(match.group(2))]
            nets.append(net)
            rest = match.group(3).strip()
        else:
            continued = NET_CONTINUED.match(line)
            if continued and not line.strip().startswith("NEW"):
                net.extend((unescape(inst), pin) for inst, pin in CONNECTION.findall(continued.group(1)))
                rest = continued.group(2).strip()
            elif NET_PROPERTY.match(line):
                rest = line.strip()
            else:
                fail(f"{path}:{number}: unparsed net line: {line.strip()[:80]}")
        if rest and not NET_PROPERTY.match(rest):
            fail(f"{path}:{number}: unparsed net line: {line.strip()[:80]}")
        if rest.endswith(";"):
            net = None
    if section is not None:
        fail(f"{path}: ends inside {section}")
    for name, count in (("COMPONENTS", len(components)), ("NETS", len(nets))):
        if expected.get(name) != count:
            fail(f"{path}: {name} declares {expected.get(name)} and holds {count}")
    print(f"read {path}: {len(components)} components, {len(nets)} nets", file=sys.stderr)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description="Break the placed cells of a layout down by the step that made them.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(ROOT, "build/oct_processor/results/6_final.def"))
    parser.add_argument("--netlist", default=os.path.join(ROOT, "build/oct_processor/results/1_synth.v"))
    parser.add_argument("--lef", action="append", help="cell or macro LEF (repeat); default the kit's")
    parser.add_argument("--expect", type=int, help="placed cell count that the breakdown must reach")
    arguments = parser.parse_args()

    masters = read_lefs(arguments.lef or DEFAULT_LEFS)
    synthesized = read_netlist(arguments.netlist)
    components, nets = read_def(arguments.def_file)

    # Sort out macros and cells without signal pins
    unknown = sorted({master for master, _ in components.values() if master not in masters})
    if unknown:
        fail(f"no LEF for {', '.join(unknown[:5])}")
    macros = {name for name, (master, _) in components.items() if masters[master][0].startswith("BLOCK")}
    physical = collections.Counter()
    placed = []
    for name, (master, status) in components.items():
        kind, signals = masters[master]
        if name in macros:
            continue
        if not kind.startswith("CORE"):
            fail(f"{name} is a {master} of class {kind}")
        if status == "UNPLACED":
            fail(f"{name} is not placed")
        if signals:
            placed.append(name)
        elif "WELLTAP" in kind:
            physical["taps"] += 1
        elif "decap" in master:
            physical["decap"] += 1
        elif "fill" in master:
            physical["fill"] += 1
        else:
            physical["other cells without signal pins"] += 1

    # Find the cells on nets of SRAM signal pins
    sram_side = {}
    for net in nets:
        pins = [pin for inst, pin in net if inst in macros and not pin.startswith("clk")]
        if pins:
            side = "read data" if pins[0].startswith("dout") else "inputs"
            sram_side.update((inst, side) for inst, _ in net if inst not in macros)

    # Give each placed cell its class
    counts = collections.Counter()
    parts = collections.defaultdict(collections.Counter)
    strangers = collections.Counter()
    patterns = [(re.compile(pattern + "$"), label, part) for pattern, label, part in NAME_CLASSES]
    for name in placed:
        master = components[name][0]
        label, part = next(((label, part) for pattern, label, part in patterns if pattern.match(name)), (None, None))
        if master.endswith("__conb_1"):
            label, part = "tie", "synthesized" if name in synthesized else "split off"
        if label in ("timing", "design") and name in sram_side:
            label, part = "sram", sram_side[name]
        if label is None and name in synthesized:
            label, part = "logic", name.split("/")[0] if "/" in name else "top level"
        if label is None:
            label, part = "other", re.sub(r"\d+", "N", name)
            strangers[part] += 1
        counts[label] += 1
        parts[label][part] += 1

    # Print the table
    total = len(placed)
    print(f"{'class':<28} {'cells':>7} {'share':>7}  driven by")
    for key, title, driver in CLASSES:
        print(f"{title:<28} {counts[key]:>7} {100.0 * counts[key] / total:>6.1f}%  {driver}")
        if key == "logic" or len(parts[key]) > 1:
            for part, count in sorted(parts[key].items(), key=lambda item: -item[1]):
                print(f"  {part:<26} {count:>7} {100.0 * count / total:>6.1f}%")
    print(f"{'placed cells':<28} {total:>7} {100.0:>6.1f}%  sign-off count: cells in rows with signal pins")
    for key in ("taps", "fill", "decap", "other cells without signal pins"):
        if physical[key] or key != "other cells without signal pins":
            print(f"{key:<28} {physical[key]:>7}          not in the placed count")
    print(f"{'macros':<28} {len(macros):>7}          not in the placed count")

    # Relate the layout to the synthesized netlist
    synthesized_cells = {name for name, cell in synthesized.items() if cell.startswith("sky130_fd_sc_")}
    kept = sum(1 for name in synthesized_cells if name in components)
    print(f"synthesized cells {len(synthesized_cells)}, of which {kept} stand in the layout "
          f"and {len(synthesized_cells) - kept} were removed or rebuilt by repair")
    for name, count in strangers.most_common(10):
        print(f"other: {count} like {name}")

    # Check the total
    if arguments.expect is not None and arguments.expect != total:
        fail(f"{total} placed cells, expected {arguments.expect}")
    if counts["other"]:
        fail(f"{counts['other']} cells have no class")


if __name__ == "__main__":
    main()
