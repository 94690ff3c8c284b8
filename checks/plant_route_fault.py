#!/usr/bin/env python3
# ===========================================================================
# plant_route_fault.py : routed DEF and constraints with planted faults
# ===========================================================================
"""Writes copies of a routed DEF and of the functional constraints with one
planted fault for each gate of the routed check."""

import argparse
import os
import re
import sys


def fail(message):
    sys.exit(f"plant_route_fault: {message}")


def plant_constraints(text):
    symbol = re.compile(r"^set_output_delay .*\$symbol_outputs\n", re.M)
    if len(symbol.findall(text)) != 2:
        fail("the two output delays of sym_ready were not found")
    text = symbol.sub("", text)
    return text + "\n".join([
        "",
        "set_load 0.010 [get_ports planted_no_such_port]",
        "set_output_delay {*}$core_outside -max 30.0 [get_ports dec_valid]",
        "set_output_delay {*}$core_outside -min -30.0 [get_ports dec_last]",
        ""])


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.find(f"\nEND {name}\n", start.end() if start else 0)
    if not start or end < 0:
        fail(f"section {name} not found")
    return start.end(), end


def plant_macro(text):
    column_a = re.search(r"- g_lane\\\[1\\\]\.u_sym_mem_0\.u_sram \S+ \+ \w+ \( (\d+) (\d+) \)", text)
    column_b = re.compile(r"(- g_lane\\\[1\\\]\.u_sym_mem_1\.u_sram \S+ \+ \w+ \( )(\d+)( \d+ \))")
    if not column_a or not column_b.search(text):
        fail("lane 1 symbol memories not found")
    # 100.001 um east of column A's origin lies over it and off the 5 nm grid
    moved_x = int(column_a.group(1)) + 100001
    return column_b.sub(lambda match: f"{match.group(1)}{moved_x}{match.group(3)}", text, count=1)


def plant_supply(text):
    start, end = section(text, "COMPONENTS")
    macros = re.findall(r"^\s*- (\S+) (sky130_sram_\S+)", text[start:end], re.M)
    kept = [name for name, _ in macros if name != "u_dec_mem.u_sram"]
    if len(kept) != len(macros) - 1:
        fail("the decoded-bit memory was not found")
    explicit = " ".join(f"( {name} vccd1 )" for name in kept)
    if text.count("( * vccd1 )") != 1:
        fail("the supply rule ( * vccd1 ) was not found once")
    return text.replace("( * vccd1 )", explicit)


def keep_out_wire(text):
    """A met2 wire from 150 to 50 um west of the die's east edge, 100 um up,
    inside the keep-out at the southeast corner, and the area around it."""
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not die or not units:
        fail("DIEAREA or UNITS not found")
    dbu = int(units.group(1))
    east, south = int(die.group(3)), int(die.group(2))
    y = south + 100 * dbu
    wire = f"NEW met2 ( {east - 150 * dbu} {y} ) ( {east - 50 * dbu} {y} )"
    area = f"{(east - 160 * dbu) / dbu} {(y - 10 * dbu) / dbu} {(east - 40 * dbu) / dbu} {(y + 10 * dbu) / dbu}"
    return wire, area


def plant_wiring(text, wire):
    start, end = section(text, "NETS")
    nets = text[start:end]
    entry = re.compile(r"^    - hreadyout .*?;\n", re.M | re.S)
    match = entry.search(nets)
    if not match or "+ ROUTED" not in match.group(0):
        fail("routed net hreadyout not found")
    head = match.group(0).split("+ ROUTED")[0].rstrip()
    nets = nets[:match.start()] + head + " ;\n" + nets[match.end():]

    # The next routed net gets a stray wire over the keep-out
    routed = re.compile(r"^    - (\S+) .*?\+ ROUTED .*?;\n", re.M | re.S).search(nets, match.start() + len(head))
    if not routed:
        fail("no routed net after hreadyout")
    body = routed.group(0)
    body = body[:-2].rstrip() + f"\n      {wire} ;\n"
    nets = nets[:routed.start()] + body + nets[routed.end():]
    print(f"stray keep-out wire on net {routed.group(1)}")
    return text[:start] + nets + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--output", required=True, help="folder for the copies")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    with open(args.sdc) as source:
        constraints = plant_constraints(source.read())
    with open(os.path.join(args.output, os.path.basename(args.sdc)), "w") as target:
        target.write(constraints)

    with open(args.def_file) as source:
        text = source.read()
    wire, area = keep_out_wire(text)
    text = plant_wiring(plant_supply(plant_macro(text)), wire)
    with open(os.path.join(args.output, os.path.basename(args.def_file)), "w") as target:
        target.write(text)

    # The router's checker looks at the planted wire's area alone
    with open(os.path.join(args.output, "drc_area"), "w") as target:
        target.write(area + "\n")


if __name__ == "__main__":
    main()
