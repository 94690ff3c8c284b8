#!/usr/bin/env python3
# ===========================================================================
# plant_equiv_fault.py : netlist copy with one datapath gate input inverted
# ===========================================================================
"""Writes a copy of a netlist in which one input of a datapath gate is
inverted, or in which one clock gate copy takes its enable from another net, by swapping the gate for its twin with an inverting input. The
gate is the one that drives, through buffers only, the first output port bit
or flip-flop data input, by name, that starts with the given prefix and has
such a driver. The equivalence check must find the copy different."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (sky130_fd_sc_hd__\w+) (\\\S+ |\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
BUFFER = re.compile(r"^sky130_fd_sc_hd__(clk)?buf_\d+$")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?df\w+$")

# Gate, its twin with one input inverted, and the pin that is renamed
TWINS = {
    "nand2": ("sky130_fd_sc_hd__nand2b_1", "A", "A_N"),
    "nor2":  ("sky130_fd_sc_hd__nor2b_1",  "B", "B_N"),
    "and2":  ("sky130_fd_sc_hd__and2b_1",  "A", "A_N"),
    "or2":   ("sky130_fd_sc_hd__or2b_1",   "B", "B_N"),
}


def fail(message):
    sys.exit(f"plant_equiv_fault: {message}")


def plant_gate_copy(text, target):
    """The first copy of a clock gate gets a net other than its original's"""
    for instance in INSTANCE.finditer(text):
        name = instance.group(2).strip()
        if not (instance.group(1).startswith("sky130_fd_sc_hd__sdlclkp_") and name.startswith("clone_")):
            continue
        pins = {pin.group(1): pin for pin in PIN.finditer(instance.group(3))}
        gate = pins["GATE"]
        start = instance.start(3) + gate.start()
        end = instance.start(3) + gate.end()
        open(target, "w").write(text[:start] + f".GATE({pins['SCE'].group(2).strip()})" + text[end:])
        print(f"plant_equiv_fault: {name} enable taken from its test enable")
        return
    fail("no clock gate copy in the netlist")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    sink = parser.add_mutually_exclusive_group(required=True)
    sink.add_argument("--register", help="prefix of a flip-flop's instance name")
    sink.add_argument("--port", help="prefix of an output port bit, such as dec_data[")
    sink.add_argument("--gate-copy", action="store_true",
                      help="give the first clock gate copy its test enable as its enable")
    arguments = parser.parse_args()

    text = open(arguments.source).read()

    if arguments.gate_copy:
        plant_gate_copy(text, arguments.target)
        return

    drivers = {}
    sinks = []
    for instance in INSTANCE.finditer(text):
        cell = instance.group(1)
        name = instance.group(2).strip().lstrip("\\")
        pins = {}
        for pin in PIN.finditer(instance.group(3)):
            start = instance.start(3) + pin.start()
            pins[pin.group(1)] = (pin.group(2).strip(), start, start + len(pin.group(0)))
        record = (cell, name, instance.start(1), pins)
        for output in OUTPUT_PINS & pins.keys():
            drivers[pins[output][0]] = record
        if arguments.register and FLOP.match(cell) and name.startswith(arguments.register) and "D" in pins:
            sinks.append((name, pins["D"][0]))
    if arguments.port:
        sinks = [(net, net) for net in drivers if net.startswith(arguments.port)]
    prefix = arguments.register or arguments.port
    if not sinks:
        fail(f"no flip-flop or output port named {prefix}*")

    # First sink fed by a gate with a twin
    for sink_name, net in sorted(sinks):
        for _ in range(8):
            if net not in drivers:
                break
            cell, name, cell_start, pins = drivers[net]
            if not BUFFER.match(cell):
                break
            net = pins["A"][0]
        kind = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", cell) if net in drivers else None
        if kind in TWINS:
            break
    else:
        fail(f"nothing named {prefix}* is fed by one of {sorted(TWINS)}")

    twin, pin, inverted = TWINS[kind]
    _, pin_start, pin_end = pins[pin]
    text = (text[:cell_start] + twin + text[cell_start + len(cell):pin_start]
            + f".{inverted}({pins[pin][0]})" + text[pin_end:])
    open(arguments.target, "w").write(text)
    print(f"plant_equiv_fault: {cell} {name} -> {twin}, input {pin} inverted, feeding {sink_name}")


if __name__ == "__main__":
    main()
