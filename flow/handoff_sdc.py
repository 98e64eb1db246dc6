#!/usr/bin/env python3
# Self-contained constraint copies

import argparse
import os
import re
import shutil
import sys

HELPER_LINE = "source [file join [file dirname [info script]] {name}]\n"


def expand(path, drops, helper, helper_name, depth=0):
    """Return the lines of an SDC with its project sources inlined and the dropped commands left out."""
    if depth > 4:
        raise SystemExit(f"handoff sdc: sources nest too deep at {path}")
    lines = []
    with open(path) as sdc:
        for line in sdc:
            words = line.split()
            if words and words[0] in drops:
                continue
            match = re.match(r"\s*source\s+(\S+)\s*$", line)
            if match and os.path.abspath(match.group(1)) == os.path.abspath(helper):
                lines.append(HELPER_LINE.format(name=helper_name))
            elif match:
                source = match.group(1)
                if not os.path.isfile(source):
                    raise SystemExit(f"handoff sdc: {path} sources {source}, which does not exist")
                lines += expand(source, drops, helper, helper_name, depth + 1)
            else:
                lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write SDC copies that read nothing but their own folder.")
    parser.add_argument("--drop", action="append", default=[], help="command whose lines are left out")
    parser.add_argument("--helper", default="/opt/signoff/sdc.tcl", help="port budget helper to copy alongside")
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--name", help="file name of the copy, for a single SDC")
    parser.add_argument("sdc", nargs="+")
    arguments = parser.parse_args()
    if arguments.name and len(arguments.sdc) > 1:
        parser.error("--name takes a single SDC")

    # Copy the helper once
    os.makedirs(arguments.out, exist_ok=True)
    helper_name = os.path.basename(arguments.helper)
    if not os.path.isfile(arguments.helper):
        raise SystemExit(f"handoff sdc: helper {arguments.helper} does not exist")
    shutil.copyfile(arguments.helper, os.path.join(arguments.out, helper_name))

    # Write each copy with its sources inlined
    for path in arguments.sdc:
        lines = expand(path, set(arguments.drop), arguments.helper, helper_name)
        left = [line for line in lines if re.match(r"\s*source\s", line) and helper_name not in line]
        if left:
            raise SystemExit(f"handoff sdc: {path} still sources {left[0].strip()}")
        target = os.path.join(arguments.out, arguments.name or os.path.basename(path))
        with open(target, "w") as copy:
            copy.writelines(lines)
        print(f"handoff sdc: wrote {target}, {len(lines)} lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
