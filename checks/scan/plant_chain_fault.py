#!/usr/bin/env python3
# ===========================================================================
# plant_chain_fault.py : netlist copy with a chain shortened and one cut
# ===========================================================================
"""Writes a copy of a stitched netlist in which the third flip-flop of
chain 5 takes its scan data from the first, so that chain 5 is one
flip-flop short, and the tenth flip-flop of chain 20 takes its scan data
from a constant, so that chain 20 is cut. The scan test must fail on both."""

import re
import sys

INSTANCE = re.compile(r"^ (sky130_fd_sc_hd__\w+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__((clk)?buf|(clk)?inv|dlygate|dlymetal|clkdlybuf)\w*$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")

BYPASS_CHAIN = 5
CUT_CHAIN = 20
CUT_POSITION = 10


def scan_paths(text):
    """Scan flip-flops by scan data net, with the pins' places in the text,
    and buffers and inverters by input net"""
    by_scan_data = {}
    buffers = {}
    for instance in INSTANCE.finditer(text):
        cell = instance.group(1)
        if not (SCAN_FLOP.match(cell) or BUFFER.match(cell)):
            continue
        pins = {}
        for pin in PIN.finditer(instance.group(3)):
            start = instance.start(3) + pin.start(2)
            pins[pin.group(1)] = (pin.group(2).strip(), start, start + len(pin.group(2)))
        if SCAN_FLOP.match(cell):
            if "SCD" not in pins or "Q" not in pins:
                sys.exit(f"plant_chain_fault: {instance.group(2)} lacks SCD or Q")
            by_scan_data.setdefault(pins["SCD"][0], []).append(pins)
        elif "A" in pins:
            output = pins.get("X", pins.get("Y"))
            if output:
                buffers.setdefault(pins["A"][0], []).append(output[0])
    return by_scan_data, buffers


def next_flop(by_scan_data, buffers, net):
    """The scan flip-flop that a net reaches, directly or through buffers
    and inverter pairs"""
    reached = []
    pending = [net]
    while pending:
        current = pending.pop()
        reached += by_scan_data.get(current, [])
        pending += buffers.get(current, [])
    return reached


def chain(by_scan_data, buffers, index, length):
    """The first flip-flops of a chain, from its scan input"""
    members = []
    net = f"scan_in[{index}]"
    for _ in range(length):
        followers = next_flop(by_scan_data, buffers, net)
        if len(followers) != 1:
            sys.exit(f"plant_chain_fault: net {net} of chain {index} reaches {len(followers)} scan inputs")
        members.append(followers[0])
        net = followers[0]["Q"][0]
    return members


def main(source, target):
    text = open(source).read()
    by_scan_data, buffers = scan_paths(text)

    edits = []
    first, _, third = chain(by_scan_data, buffers, BYPASS_CHAIN, 3)
    # An escaped name ends at white space
    bypass = first["Q"][0] + (" " if first["Q"][0].startswith("\\") else "")
    edits.append((third["SCD"][1], third["SCD"][2], bypass))
    cut = chain(by_scan_data, buffers, CUT_CHAIN, CUT_POSITION)[-1]
    edits.append((cut["SCD"][1], cut["SCD"][2], "1'b0"))

    for start, end, net in sorted(edits, reverse=True):
        text = text[:start] + net + text[end:]
    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
