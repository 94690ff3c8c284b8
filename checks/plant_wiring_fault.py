#!/usr/bin/env python3
# ===========================================================================
# plant_wiring_fault.py : copy a DEF with wires and a cell misplaced
# ===========================================================================
"""Writes a copy of a placed or routed DEF in which dec_valid gets a met2
segment and a via inside the southeast keep-out, the first supply net a
met4 stripe there, sym_valid a met5 segment in the middle of the die, and
the first placed cell is moved into the keep-out, so that the routing
check must fail on each. Prints the moved cell and the supply net."""

import re
import sys


def add_wiring(text, net, wiring):
    statement = re.compile(rf"(^ +- {re.escape(net)} \([^;]*?)( ;)", re.M)
    if not statement.search(text):
        sys.exit(f"plant_wiring_fault: net {net} not found")
    return statement.sub(lambda match: f"{match.group(1)}\n      {wiring}{match.group(2)}", text, count=1)


def main(source, target):
    text = open(source).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not die:
        sys.exit("plant_wiring_fault: no rectangular DIEAREA")
    x0, y0, x1, y1 = (int(value) for value in die.groups())

    # 100 um in from the southeast corner lies inside the 200 um keep-out
    # for any core margin under 100 um
    x = x1 - 100 * units
    y = y0 + 100 * units
    text = add_wiring(text, "dec_valid", f"+ ROUTED met2 ( {x} {y - 10 * units} ) ( * {y + 10 * units} ) M2M3_PR")

    # A supply stripe in the keep-out, as the first wire of the first
    # special net
    section = re.search(r"^SPECIALNETS \d+ ;", text, re.M)
    supply = re.compile(r"^ +- (\S+) ", re.M).search(text, section.end()) if section else None
    routed = text.find("+ ROUTED ", supply.end()) if supply else -1
    if routed < 0:
        sys.exit("plant_wiring_fault: no routed special net")
    stripe = f"+ ROUTED met4 1600 + SHAPE STRIPE ( {x - 20 * units} {y - 10 * units} ) ( * {y + 10 * units} )\n      NEW "
    text = text[:routed] + stripe + text[routed + len("+ ROUTED "):]

    # met5 carries power only
    middle_x = (x0 + x1) // 2
    middle_y = (y0 + y1) // 2
    text = add_wiring(text, "sym_valid", f"+ ROUTED met5 ( {middle_x - 10 * units} {middle_y} ) ( {middle_x + 10 * units} * )")

    cell = re.compile(r"(^ +- (\S+) sky130_fd_sc_hd__\S+ (?:\+ SOURCE \w+ )?\+ PLACED \( )(\d+) (\d+)( \) \w+ ;)", re.M)
    moved = cell.search(text)
    if not moved:
        sys.exit("plant_wiring_fault: no placed cell")
    text = text[:moved.start()] + f"{moved.group(1)}{x} {y}{moved.group(5)}" + text[moved.end():]

    open(target, "w").write(text)
    print(moved.group(2))
    print(supply.group(1))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
