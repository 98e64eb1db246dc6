# Flat gate-level netlist reader

import re

PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+(?:\s*\[\s*\d+\s*\])?)?\s*\)")
KEYWORDS = ("module", "input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri", "timescale")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].rstrip()
    return re.sub(r"\s+", "", text)


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} and {assigned net: source net}."""
    with open(path) as handle:
        text = handle.read()

    # Drop comments, attributes and module ends
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"\bendmodule\b", ";", text)

    instances = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0].lstrip("`") in KEYWORDS:
            continue
        if statement.startswith("assign"):
            match = re.match(r"assign\s+(\\\S+|[^=\s]+(?:\s*\[\s*\d+\s*\])?)\s*=\s*(.+)$", statement, flags=re.S)
            if match:
                aliases[net_name(match.group(1))] = net_name(match.group(2))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+?)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net_name(net) for pin, net in PIN.findall(body) if net}
        instances[net_name(name)] = (cell, pins)
    return instances, aliases
