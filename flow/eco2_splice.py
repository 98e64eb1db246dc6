# Splice the ECO 2 routes into the patched layout

import argparse
import re
import sys


def net_entries(path):
    """Return the DEF text before NETS, the NETS entries by name, and the text after."""
    text = open(path).read()
    start = re.search(r"^NETS (\d+) ;\n", text, flags=re.M)
    end = text.index("\nEND NETS", start.end())
    body = text[start.end():end + 1]
    entries = {}
    order = []
    for entry in re.findall(r"^\s*- .*?;\s*$\n?", body, flags=re.M | re.S):
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return text[:start.start()], start.group(0), order, entries, text[end + 1:]


def connections(entry):
    return sorted(re.findall(r"\( (\S+) (\S+) \)", entry.split("+ ROUTED")[0].split("\n+")[0]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patched", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True, nargs="+")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    names = set()
    for path in arguments.nets:
        names |= {line.strip().replace("\\", "") for line in open(path) if line.strip()}
    head, title, order, entries, tail = net_entries(arguments.patched)
    routed = net_entries(arguments.routed)[3]

    spliced = 0
    for name in order:
        if name.replace("\\", "") not in names:
            continue
        if name not in routed:
            sys.exit(f"eco2_splice: net {name} is not among the routed nets")
        if connections(routed[name]) != connections(entries[name]):
            sys.exit(f"eco2_splice: net {name} has other pins in the routed layout")
        if "+ ROUTED" not in routed[name] and len(connections(entries[name])) > 1:
            sys.exit(f"eco2_splice: net {name} was not routed")
        entries[name] = routed[name]
        spliced += 1
    if spliced != len(names):
        sys.exit(f"eco2_splice: {spliced} of {len(names)} nets found in the patched layout")

    with open(arguments.out, "w") as handle:
        handle.write(head + title + "".join(entries[name] for name in order) + tail)
    print(f"eco2_splice: {spliced} nets spliced into {arguments.out}")


if __name__ == "__main__":
    main()
