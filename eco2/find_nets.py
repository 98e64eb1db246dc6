# Net finding for ECO 2 by simulation signatures

import argparse
import hashlib
import json
import re
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import read_netlist  # noqa: E402

import numpy

VECTORS = 65536
MASK = (1 << VECTORS) - 1

# A third of the vectors draw every bit at even odds. In the other two thirds each
# register (a bus counts as one) draws its bits at a density of its own in each
# vector, even in the second third and near 0 or 1 in the last, so that wide decodes
# such as a register index of 0x00C, and terms that need many flags clear at once,
# are hit often enough to tell nets apart.
def generator(text):
    digest = hashlib.sha256(text.encode()).digest()
    return numpy.random.default_rng(int.from_bytes(digest[:8], "little"))
SKIPPED = ("decap", "fill", "tapvpwrvgnd", "diode")
FLOP_OUTPUTS = {"Q", "Q_N", "GCLK"}


def progress(message):
    print(f"find_nets: {message}", flush=True)


# Liberty output functions
def read_functions(liberty, cells):
    functions = {}
    cell = None
    pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell \("?([\w]+)"?\)', line)
            if match:
                cell = match.group(1) if match.group(1) in cells else None
                continue
            if cell is None:
                continue
            match = re.match(r'\s*pin \("?(\w+)"?\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function : "([^"]*)"', line)
            if match and pin:
                text = match.group(1).replace("!", "~").replace("+", "|").replace("*", "&")
                functions.setdefault(cell, {})[pin] = compile(text, f"{cell}.{pin}", "eval")
    return functions


# Register keys shared by both netlists
def register_key(text):
    text = text.replace("\\", "").replace("/", ".")
    text = re.sub(r"\$_[A-Z0-9_]+_$", "", text)
    text = re.sub(r"\s+", "", text)
    return text


def seeded(key, seed):
    group = re.sub(r"\[\d+\]$", "", key)
    third = VECTORS // 3
    draw = generator(f"{seed}:density:{group}")
    density = numpy.full(VECTORS, 0.5)
    density[third:2 * third] = draw.random(third)
    density[2 * third:] = numpy.where(draw.random(VECTORS - 2 * third) < 0.5, 0.03, 0.97)
    bits = generator(f"{seed}:{key}").random(VECTORS) < density
    return int.from_bytes(numpy.packbits(bits, bitorder="little").tobytes(), "little")


# Layout netlist: every net's signature
def layout_signatures(path, liberty, seed):
    instances, aliases = read_netlist(path)
    cells = {cell for cell, _ in instances.values()}
    functions = read_functions(liberty, cells)
    values = {"1'b0": 0, "1'b1": MASK}
    drivers = {}
    sequential = []
    for name, (cell, pins) in instances.items():
        short = cell.split("__")[-1]
        if short.startswith(SKIPPED):
            continue
        if "sram" in cell or short.startswith(("sdf", "sedf", "df", "edf", "dlx", "sdlclkp", "dlclkp")):
            sequential.append((name, cell, pins))
            continue
        if cell not in functions:
            raise SystemExit(f"find_nets: no function for {cell}")
        outputs = [pin for pin in pins if pin in functions[cell]]
        for pin in outputs:
            drivers[pins[pin]] = (name, cell, pin, pins)

    # Sequential outputs and ports are the sources
    registers = set()
    for name, cell, pins in sequential:
        if "Q" in pins:
            registers.add(register_key(name))
        for pin, net in pins.items():
            if pin in FLOP_OUTPUTS or ("sram" in cell and pin.startswith("dout")):
                values[net] = seeded(register_key(name) if pin == "Q" else f"{name}.{pin}", seed)

    # Evaluate the gates in dependency order
    def evaluate(net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in drivers:
                values[top] = seeded(f"port:{top}", seed)
                stack.pop()
                continue
            _, cell, pin, pins = drivers[top]
            missing = [pins[p] for p in pins if p not in functions[cell] and pins[p] not in values]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: values[pins[p]] for p in pins if p not in functions[cell]}
            values[top] = eval(functions[cell][pin], {}, scope) & MASK
            stack.pop()

    for net in list(drivers):
        evaluate(net)
    return values, registers, instances


# RTL netlist from a flattened gate-level JSON
GATES = {
    "$_NOT_": lambda p: ~p["A"], "$_BUF_": lambda p: p["A"],
    "$_AND_": lambda p: p["A"] & p["B"], "$_OR_": lambda p: p["A"] | p["B"],
    "$_XOR_": lambda p: p["A"] ^ p["B"], "$_NAND_": lambda p: ~(p["A"] & p["B"]),
    "$_NOR_": lambda p: ~(p["A"] | p["B"]), "$_XNOR_": lambda p: ~(p["A"] ^ p["B"]),
    "$_ANDNOT_": lambda p: p["A"] & ~p["B"], "$_ORNOT_": lambda p: p["A"] | ~p["B"],
    "$_MUX_": lambda p: (p["B"] & p["S"]) | (p["A"] & ~p["S"]),
    "$_NMUX_": lambda p: ~((p["B"] & p["S"]) | (p["A"] & ~p["S"])),
    "$_AOI3_": lambda p: ~((p["A"] & p["B"]) | p["C"]), "$_OAI3_": lambda p: ~((p["A"] | p["B"]) & p["C"]),
}


def rtl_signatures(path, seed, registers):
    design = json.load(open(path))
    module = design["modules"][next(name for name, body in design["modules"].items()
                                    if body.get("attributes", {}).get("top"))]
    labels = {}
    for name, entry in module["netnames"].items():
        for index, bit in enumerate(entry["bits"]):
            label = name if len(entry["bits"]) == 1 else f"{name}[{index + entry.get('offset', 0)}]"
            if isinstance(bit, int):
                labels.setdefault(bit, []).append(label)

    # Name a register output by the layout's name for it where one matches
    def register_label(bit, fallback):
        keys = [register_key(label) for label in labels.get(bit, [])]
        return next((key for key in keys if key in registers), keys[0] if keys else fallback)

    values = {"0": 0, "1": MASK, "x": 0, "z": 0}
    drivers = {}
    for name, cell in module["cells"].items():
        kind = cell["type"]
        if kind in GATES:
            drivers[cell["connections"]["Y"][0]] = (kind, cell["connections"])
        else:
            for pin, bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "output" or pin == "Q":
                    for index, bit in enumerate(bits):
                        key = register_label(bit, f"{name}.Q[{index}]") if pin == "Q" else f"{name}.{pin}.{index}"
                        values[bit] = seeded(key, seed)
    for name, port in module["ports"].items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                values[bit] = seeded(f"port:{label}", seed)

    def evaluate(bit):
        stack = [bit]
        while stack:
            top = stack[-1]
            if top in values:
                stack.pop()
                continue
            if top not in drivers:
                values[top] = seeded(f"undriven:{top}", seed)
                stack.pop()
                continue
            kind, connections = drivers[top]
            missing = [connections[p][0] for p in connections if p != "Y" and connections[p][0] not in values]
            if missing:
                stack.extend(missing)
                continue
            values[top] = GATES[kind]({p: values[connections[p][0]] for p in connections if p != "Y"}) & MASK
            stack.pop()

    for bit in drivers:
        evaluate(bit)
    return {label: values[bit] for bit, names in labels.items() if bit in values for label in names}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--signals", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    started = time.time()

    signals = [line.split("#")[0].strip() for line in open(arguments.signals)]
    signals = [line.split("=", 1) if "=" in line else (line, None) for line in signals if line]
    progress(f"{len(signals)} RTL signals, {VECTORS} random vectors, seed {arguments.seed}")

    layout, layout_registers, _ = layout_signatures(arguments.layout, arguments.liberty, arguments.seed)
    progress(f"layout netlist: {len(layout)} nets evaluated, {len(layout_registers)} registers")
    rtl = rtl_signatures(arguments.rtl, arguments.seed, layout_registers)
    progress(f"RTL netlist: {len(rtl)} named bits evaluated")

    # Count the registers that both netlists name alike
    matched = len(layout_registers & {register_key(label) for label in rtl})
    progress(f"{matched} layout registers carry a name found in the RTL")

    by_signature = {}
    for net, value in layout.items():
        by_signature.setdefault(value, []).append(net)

    lines = [f"{'RTL signal':44} {'ones':>6} {'polarity':9} layout nets"]
    missing = 0
    # Compose decodes that the RTL leaves without a name
    def named(label):
        if label not in rtl:
            raise SystemExit(f"find_nets: RTL signal {label} not found")
        return rtl[label]

    def equals(bus, width, number):
        value = MASK
        for bit in range(width):
            term = named(f"{bus}[{bit}]")
            value &= term if (number >> bit) & 1 else MASK ^ term
        return value

    for signal, expression in signals:
        signal = signal.strip()
        if expression is None:
            value = named(signal)
        else:
            value = eval(expression, {"s": named, "eq": equals, "MASK": MASK}) & MASK
        ones = bin(value).count("1")
        if value in (0, MASK):
            lines.append(f"{signal:44} {ones:6} constant  {'1' if value else '0'}")
            continue
        true_nets = sorted(by_signature.get(value, []))
        inverted = sorted(by_signature.get(MASK ^ value, []))
        if not true_nets and not inverted:
            missing += 1
        lines.append(f"{signal:44} {ones:6} {'true':9} {' '.join(true_nets) if true_nets else '-'}")
        lines.append(f"{'':44} {'':6} {'inverted':9} {' '.join(inverted) if inverted else '-'}")
    lines.append(f"{missing} of {len(signals)} signals have no layout net, {time.time() - started:.0f} s")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
