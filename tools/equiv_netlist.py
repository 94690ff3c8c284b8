#!/usr/bin/env python3
# ===========================================================================
# equiv_netlist.py : layout netlist copy for the equivalence check
# ===========================================================================
"""Writes a copy of a layout netlist with the named output ports turned into
internal wires and the instances of physical-only cells (taps, fill, decaps)
left out, so that the equivalence checker sees the ports and cells of the
reference."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def cell_patterns(globs):
    """One expression for cell names given as globs"""
    words = [re.escape(glob).replace(r"\*", r"\w*").replace(r"\?", r"\w") for glob in globs]
    return "|".join(words) if words else r"(?!)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", nargs="+", default=[])
    arguments = parser.parse_args()

    text = open(arguments.source).read()

    # Module header
    header = re.search(r"^module " + re.escape(arguments.top) + r" \((.*?)\);\n", text, re.M | re.S)
    if not header:
        fail(f"no module {arguments.top} in {arguments.source}")
    if text.count("\nmodule ") + text.startswith("module ") != 1:
        fail(f"{arguments.source} holds more than one module")
    ports = [name.strip() for name in header.group(1).split(",")]

    # Output ports become wires
    for port in arguments.remove_port:
        if port not in ports:
            fail(f"port {port} is not on {arguments.top}")
        ports.remove(port)
    text = text[:header.start(1)] + ",\n    ".join(ports) + text[header.end(1):]
    for port in arguments.remove_port:
        declaration = re.compile(r"^ output (\[\d+:\d+\] )?" + re.escape(port) + r";$", re.M)
        if len(declaration.findall(text)) != 1:
            fail(f"port {port} is not declared once as an output")
        text = declaration.sub(lambda match: f" wire {match.group(1) or ''}{port};", text)

    # Physical-only instances
    physical = cell_patterns(arguments.drop_cells)
    dropped = Counter()
    pieces = []
    position = 0
    for instance in INSTANCE.finditer(text):
        cell = instance.group(1)
        if not re.fullmatch(physical, cell):
            continue
        if instance.group(3).strip():
            fail(f"{cell} {instance.group(2).strip()} has pins connected")
        pieces.append(text[position:instance.start()])
        position = instance.end()
        dropped[cell] += 1
    pieces.append(text[position:])
    text = "".join(pieces)

    # A physical-only cell written in any other form is refused
    leftover = re.search(r"^\s*(" + physical + r")\s", text, re.M)
    if leftover:
        fail(f"unread instance of {leftover.group(1)}")

    open(arguments.target, "w").write(text)
    for port in arguments.remove_port:
        print(f"equiv_netlist: port {port} taken off")
    for cell, count in sorted(dropped.items()):
        print(f"equiv_netlist: {count:7d} {cell} left out")


if __name__ == "__main__":
    main()
