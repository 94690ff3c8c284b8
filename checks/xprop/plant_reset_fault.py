#!/usr/bin/env python3
# ===========================================================================
# plant_reset_fault.py : netlist copy with dec_valid's reset removed
# ===========================================================================
"""Writes a copy of a netlist in which the flip-flop behind the dec_valid
port has its asynchronous reset tied inactive, so that the four-state reset
check must find dec_valid unknown."""

import re
import sys

INSTANCE = re.compile(r"^ (sky130_fd_sc_hd__\w+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N"}
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$")
PORT = "dec_valid"


def main(source, target):
    text = open(source).read()

    drivers = {}
    for instance in INSTANCE.finditer(text):
        pins = {}
        for pin in PIN.finditer(instance.group(3)):
            start = instance.start(3) + pin.start(2)
            pins[pin.group(1)] = (pin.group(2).strip(), start, start + len(pin.group(2)))
        for name in OUTPUT_PINS & pins.keys():
            drivers[pins[name][0]] = (instance.group(1), instance.group(2).strip(), pins)

    # Back from the port through buffers and inverters to the flip-flop
    net = PORT
    for _ in range(16):
        if net not in drivers:
            sys.exit(f"plant_reset_fault: no cell drives {net}")
        cell, name, pins = drivers[net]
        if "RESET_B" in pins:
            break
        if not BUFFER.match(cell):
            sys.exit(f"plant_reset_fault: {PORT} is driven through {cell} {name}, not a reset flip-flop")
        net = pins["A"][0]
    else:
        sys.exit(f"plant_reset_fault: no flip-flop within 16 buffers or inverters of {PORT}")

    _, start, end = pins["RESET_B"]
    text = text[:start] + "1'b1" + text[end:]
    open(target, "w").write(text)
    print(f"plant_reset_fault: reset of {cell} {name} tied inactive")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
