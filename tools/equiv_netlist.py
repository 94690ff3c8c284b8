#!/usr/bin/env python3
# ===========================================================================
# equiv_netlist.py : layout netlist copy for the equivalence check
# ===========================================================================
"""Writes a copy of a layout netlist with the named output ports turned into
internal wires and the instances of physical-only cells (taps, fill, decaps)
left out, so that the equivalence checker sees the ports and cells of the
reference. Copies of a clock gate that the clock tree made beside its
registers are folded back into the gate they copy, once their clock, enable
and test enable are shown to come from the same nets through buffers and
pairs of inverters."""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+)\s*\((.*?)\);\n", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds|clkdlybuf4s\d+)_\d+")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+")


def fail(message):
    sys.exit(f"equiv_netlist: {message}")


def cell_patterns(globs):
    """One expression for cell names given as globs"""
    words = [re.escape(glob).replace(r"\*", r"\w*").replace(r"\?", r"\w") for glob in globs]
    return "|".join(words) if words else r"(?!)"


def pins(connections):
    """Pin name to net of one instance"""
    return {pin: net for pin, net in PIN.findall(connections)}


def flat_name(name):
    """An instance name as the clock tree writes it into a copy's name"""
    return re.sub(r"[\[\].]", "_", name.lstrip("\\").strip())


def merge_gate_copies(text, gate_cells):
    """Fold each copy of a clock gate into its original"""
    gate = cell_patterns(gate_cells)
    instances = list(INSTANCE.finditer(text))

    # Buffer chains, output net to input net. The routed repair also
    # buffers with pairs of inverters, which are followed two at a time.
    source = {}
    inverted = {}
    for instance in instances:
        connection = pins(instance.group(3))
        if BUFFER.fullmatch(instance.group(1)):
            if "X" in connection and "A" in connection:
                source[connection["X"]] = connection["A"]
        elif INVERTER.fullmatch(instance.group(1)):
            if "Y" in connection and "A" in connection:
                inverted[connection["Y"]] = connection["A"]

    def root(net):
        seen = set()
        while True:
            if net in seen:
                fail(f"buffer loop at {net}")
            seen.add(net)
            if net in source:
                net = source[net]
            elif net in inverted and inverted[net] in inverted:
                net = inverted[inverted[net]]
            else:
                return net

    gates = {}
    for instance in instances:
        if re.fullmatch(gate, instance.group(1)):
            gates[instance.group(2).strip()] = instance
    originals = {flat_name(name): name for name in gates if not name.startswith("clone_")}
    if len(originals) != len(set(originals)):
        fail("two clock gates flatten to one name")

    # Each copy against its original. A copy's clock may come from a copy of
    # the gate above it, so the copies' clock nets are mapped onto their
    # originals' before the inputs are compared.
    copies = {}
    renamed = {}
    for name, instance in gates.items():
        match = re.fullmatch(r"clone_\d+_(\w+)", name)
        if not match:
            continue
        original = originals.get(match.group(1))
        if original is None:
            fail(f"copy {name} has no original")
        copies[name] = original
        renamed[pins(instance.group(3))["GCLK"]] = pins(gates[original].group(3))["GCLK"]

    def canonical(net):
        return renamed.get(root(net), root(net))

    removed = set()
    for name, original in copies.items():
        copy_pins = pins(gates[name].group(3))
        original_pins = pins(gates[original].group(3))
        for pin in sorted(set(copy_pins) | set(original_pins)):
            if pin == "GCLK":
                continue
            if canonical(copy_pins.get(pin, "")) != canonical(original_pins.get(pin, "")):
                fail(f"copy {name} pin {pin} does not come from the net of {original}")
        removed.add(gates[name].start())

    # Copies out, their clock nets onto the original's
    pieces = []
    position = 0
    for instance in instances:
        if instance.start() not in removed:
            continue
        pieces.append(text[position:instance.start()])
        position = instance.end()
    pieces.append(text[position:])
    text = "".join(pieces)
    if renamed:
        net = re.compile(r"(?<=\()\s*(" + "|".join(re.escape(name) for name in renamed) + r")\s*(?=\))")
        text = net.sub(lambda match: renamed[match.group(1)], text)
    return text, len(removed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cells", nargs="+", default=[])
    parser.add_argument("--merge-gate-copies", nargs="+", default=[], metavar="CELL")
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

    # Clock gate copies
    merged = 0
    if arguments.merge_gate_copies:
        text, merged = merge_gate_copies(text, arguments.merge_gate_copies)

    # A physical-only cell written in any other form is refused
    leftover = re.search(r"^\s*(" + physical + r")\s", text, re.M)
    if leftover:
        fail(f"unread instance of {leftover.group(1)}")

    open(arguments.target, "w").write(text)
    for port in arguments.remove_port:
        print(f"equiv_netlist: port {port} taken off")
    if arguments.merge_gate_copies:
        print(f"equiv_netlist: {merged:7d} clock gate copies folded into their originals")
    for cell, count in sorted(dropped.items()):
        print(f"equiv_netlist: {count:7d} {cell} left out")


if __name__ == "__main__":
    main()
