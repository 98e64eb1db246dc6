# Spare assignment for ECO 2

import argparse
import csv
import math
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import read_netlist  # noqa: E402

OUTPUTS = {"X", "Y", "Q"}


def progress(message):
    print(f"assign_spares: {message}", flush=True)


# Patch table
def read_patch(path):
    gates = []
    for line in open(path):
        line = line.split("#")[0].strip()
        if not line:
            continue
        name, kind, *fields = line.split()
        if name == "avoid":
            gates.append({"avoid": kind})
            continue
        pins = {}
        moves = []
        for field in fields:
            key, value = field.split("=", 1)
            if key == "moves":
                moves = [tuple(item.split(":", 1)) for item in value.split(",")]
            else:
                pins[key] = value
        gates.append({"name": name, "kind": kind, "pins": pins, "moves": moves})
    return gates


def read_places(def_path):
    places = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
    with open(def_path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / 1000.0, int(match.group(4)) / 1000.0)
            elif line.startswith("END COMPONENTS"):
                break
    return places


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--reset-root", required=True)
    parser.add_argument("--starts", type=int, default=40)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    gates = read_patch(arguments.patch)
    avoided = {gate["avoid"] for gate in gates if "avoid" in gate}
    gates = [gate for gate in gates if "avoid" not in gate]
    instances, _ = read_netlist(arguments.netlist)
    places = read_places(arguments.def_path)
    spares = [spare for spare in csv.DictReader(open(arguments.spares)) if spare["instance"] not in avoided]
    if len(avoided) + len(spares) != sum(1 for _ in csv.DictReader(open(arguments.spares))):
        raise SystemExit(f"assign_spares: an avoided spare is not in the spare list: {sorted(avoided)}")
    progress(f"{len(gates)} patch gates, {len(spares)} spare cells")

    # Pin places of the existing nets, and their drivers' places
    terminals = {}
    sources = {}
    strengths = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if name in places:
                terminals.setdefault(net, []).append(places[name])
                if pin in ("X", "Y", "Q", "HI", "LO"):
                    sources[net] = places[name]
                    strengths[net] = int(cell.rsplit("_", 1)[-1]) if cell.rsplit("_", 1)[-1].isdigit() else 1

    # Present extent of each net, without the loads that the patch moves away
    moved_loads = {load.rsplit("/", 1)[0] for gate in gates for _, load in gate["moves"]}
    extents = {}
    for name, (cell, pins) in instances.items():
        if name not in places or name in moved_loads:
            continue
        x, y = places[name]
        for pin, net in pins.items():
            box = extents.get(net, (x, y, x, y))
            extents[net] = (min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y))

    # Leaf nets of the synchronized core reset
    # Its tree of buffers below the reset synchronizer carries one signal, so a
    # spare flop takes its RESET_B from the nearest leaf.
    reset_nets = set()
    frontier = [arguments.reset_root]
    while frontier:
        net = frontier.pop()
        reset_nets.add(net)
        for name, (cell, pins) in instances.items():
            short = cell.split("__")[-1]
            if pins.get("A") == net and short.startswith(("buf_", "clkbuf_")) and "X" in pins:
                frontier.append(pins["X"])
    reset_leaves = sorted(net for net in reset_nets
                          if any(pins.get("RESET_B") == net for _, (cell, pins) in instances.items()))
    progress(f"{len(reset_leaves)} leaf nets of the core reset below {arguments.reset_root}")
    new_nets = {value for gate in gates for key, value in gate["pins"].items() if "/" not in value
                and value not in ("HI", "LO", "@core_reset") and value not in terminals}
    for gate in gates:
        for key, value in gate["pins"].items():
            if value not in ("HI", "LO", "@core_reset") and value not in new_nets and value not in terminals:
                raise SystemExit(f"assign_spares: net {value} of {gate['name']} is not in the netlist")
        for net, load in gate["moves"]:
            instance, pin = load.rsplit("/", 1)
            if instances.get(instance, (None, {}))[1].get(pin) != net:
                raise SystemExit(f"assign_spares: {instance} pin {pin} is not on {net}")

    # Start from the nearest spare module and improve gate by gate
    def spare_place(spare):
        return (float(spare["x_um"]), float(spare["y_um"]))

    candidates = {}
    for gate in gates:
        kinds = [spare for spare in spares if spare["cell"].endswith("__" + gate["kind"])]
        if gate["kind"].startswith("sdf"):
            kinds = [spare for spare in kinds if "ungated" in spare["clock_net"]]
        candidates[gate["name"]] = kinds
        if not kinds:
            raise SystemExit(f"assign_spares: no spare {gate['kind']} for {gate['name']}")

    # Nets with their fixed pins: an existing net's nearest pin, a moved load's place
    # A new net longer than its driver's reach at ss costs fifty times over.
    # Reach of each spare kind's output at ss within the 1.0 ns transition limit. A
    # nor2 or a21oi rises through two P devices in series and reaches least.
    reach = {"sdfrtp_1": 260.0, "buf_4": 1200.0, "nor2_2": 150.0, "a21oi_2": 150.0, "nand2_2": 260.0,
             "inv_2": 300.0, "mux2_2": 300.0, "xor2_2": 260.0}
    drivers = {value: gate["kind"] for gate in gates for key, value in gate["pins"].items() if key in ("X", "Y", "Q")}

    def cost(assignment):
        total = 0.0
        for net in new_nets:
            points = [spare_place(assignment[gate["name"]]) for gate in gates if net in gate["pins"].values()]
            points += [places[load.rsplit("/", 1)[0]] for gate in gates for moved, load in gate["moves"]
                       if gate["pins"].get("X", gate["pins"].get("Y")) == net]
            length = (max(x for x, _ in points) - min(x for x, _ in points)) + (max(y for _, y in points) - min(y for _, y in points))
            total += length + 50.0 * max(0.0, length - reach[drivers[net]])
        # A tap that takes an existing net more than its driver's reach outside the
        # net's present extent (60 um for a size 1 cell, 120 um for size 2, 250 um
        # above) costs fifty times over.
        for gate in gates:
            place = spare_place(assignment[gate["name"]])
            for key, value in gate["pins"].items():
                if value in terminals and value not in new_nets:
                    total += min(abs(place[0] - x) + abs(place[1] - y) for x, y in terminals[value])
                    x1, y1, x2, y2 = extents[value]
                    outside = max(0.0, x1 - place[0], place[0] - x2) + max(0.0, y1 - place[1], place[1] - y2)
                    limit = {1: 60.0, 2: 120.0}.get(strengths.get(value, 1), 250.0)
                    total += 50.0 * max(0.0, outside - limit)
        return total

    # Descend by moves and swaps from the nearest spares and from seeded random starts
    centre = (1190.0, 1210.0)
    nearby = {name: [spare for spare in kinds if math.dist(centre, spare_place(spare)) <= 650]
              for name, kinds in candidates.items()}

    def descend(assignment):
        current = cost(assignment)
        improved = True
        while improved:
            improved = False
            for gate in gates:
                for spare in nearby[gate["name"]]:
                    holder = next((name for name, other in assignment.items() if other["instance"] == spare["instance"]), None)
                    if holder == gate["name"]:
                        continue
                    trial = dict(assignment)
                    if holder:
                        trial[holder] = assignment[gate["name"]]
                    trial[gate["name"]] = spare
                    value = cost(trial)
                    if value < current - 0.01:
                        assignment, current, improved = trial, value, True
        return assignment, current

    def start(order):
        assignment = {}
        taken = set()
        for gate in order:
            pool = [spare for spare in nearby[gate["name"]] if spare["instance"] not in taken] or \
                [spare for spare in candidates[gate["name"]] if spare["instance"] not in taken]
            best = min(pool, key=lambda spare: math.dist(centre, spare_place(spare)))
            assignment[gate["name"]] = best
            taken.add(best["instance"])
        return assignment

    assignment, current = descend(start(gates))
    progress(f"from the nearest spares: {current:.0f} um of estimated wire")
    shuffler = random.Random(arguments.seed)
    for _ in range(arguments.starts):
        order = list(gates)
        shuffler.shuffle(order)
        trial, value = descend(start(order))
        if value < current - 0.01:
            assignment, current = trial, value
    progress(f"best of {arguments.starts} more starts: {current:.0f} um of estimated wire")
    chosen = {gate["name"]: {"gate": gate, "spare": assignment[gate["name"]], "place": spare_place(assignment[gate["name"]]),
                             "centre": centre} for gate in gates}

    # Write the table
    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["gate", "kind", "spare", "module", "x_um", "y_um", "distance_um", "pins", "moves"])
        for gate in gates:
            entry = chosen[gate["name"]]
            spare = entry["spare"]
            module = spare["instance"].split("_")[1]
            distance = math.dist(entry["centre"], entry["place"])
            resolved = dict(gate["pins"])
            for key, value in resolved.items():
                if value == "@core_reset":
                    resolved[key] = min(reset_leaves, key=lambda net: min(
                        abs(entry["place"][0] - x) + abs(entry["place"][1] - y) for x, y in terminals[net]))
            pins = " ".join(f"{key}={value}" for key, value in resolved.items())
            moves = " ".join(f"{net}:{load}" for net, load in gate["moves"])
            writer.writerow([gate["name"], gate["kind"], spare["instance"], module, spare["x_um"], spare["y_um"],
                             f"{distance:.1f}", pins, moves])
            progress(f"{gate['name']:16} {gate['kind']:9} {spare['instance']:22} ({spare['x_um']}, {spare['y_um']}) "
                     f"{distance:6.1f} um from the centre of u_control")

    # Estimate each new net's half perimeter
    for net in sorted(new_nets):
        points = [entry["place"] for entry in chosen.values() if net in entry["gate"]["pins"].values()]
        points += [places[load.rsplit("/", 1)[0]] for gate in gates for moved, load in gate["moves"]
                   if gate["pins"].get("X", gate["pins"].get("Y")) == net]
        width = max(x for x, _ in points) - min(x for x, _ in points)
        height = max(y for _, y in points) - min(y for _, y in points)
        progress(f"new net {net:16} {len(points)} pins, half perimeter {width + height:6.1f} um")
    modules = sorted({chosen[gate["name"]]["spare"]["instance"].split("_")[1] for gate in gates}, key=int)
    progress(f"{len(gates)} spares in {len(modules)} modules: {' '.join(modules)}")


if __name__ == "__main__":
    main()
