#!/usr/bin/env python3
# ===========================================================================
# plant_clock_fault.py : copy a clock-tree DEF with one sink delayed
# ===========================================================================
"""Writes a copy of a clock-tree DEF in which the first register found on a
core_clk leaf net is clocked through a delay cell, and prints that
register's name."""

import re
import sys

DELAY_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"
DELAY_NAME = "fault_clock_delay"
DELAY_NET = "fault_clock_leaf"


def bump(text, section, added):
    pattern = re.compile(rf"^{section} (\d+) ;", re.M)
    found = pattern.search(text)
    if not found:
        sys.exit(f"plant_clock_fault: no {section} section")
    count = int(found.group(1)) + added
    return text[:found.start()] + f"{section} {count} ;" + text[found.end():]


def main(source, target):
    text = open(source).read()

    # First register on a core_clk leaf, clock gates aside
    masters = dict(re.findall(r"^ +- (\S+) (sky130_\S+) ", text, re.M))
    leaf = sink = None
    for net in re.finditer(r"^ +- clknet_leaf_\d+_core_clk \( \S+ X \)[^;]*", text, re.M):
        registers = [name for name in re.findall(r"\( (\S+) CLK \)", net.group(0))
                     if re.match(r"sky130_fd_sc_hd__s?e?df", masters.get(name, ""))]
        if registers:
            leaf, sink = net, registers[0]
            break
    if not leaf:
        sys.exit("plant_clock_fault: no core_clk leaf net with a register")
    place = re.search(rf"^ +- {re.escape(sink)} \S+ .*?\+ PLACED \( (\d+) (\d+) \)", text, re.M)
    if not place:
        sys.exit(f"plant_clock_fault: {sink} is not placed")

    # The sink moves from the leaf to the delay cell's output
    connection = f"( {sink} CLK )"
    start = leaf.start()
    end = text.index(";", start)
    statement = text[start:end].replace(connection, f"( {DELAY_NAME} A )", 1)
    text = text[:start] + statement + text[end:]

    component = f"    - {DELAY_NAME} {DELAY_CELL} + PLACED ( {place.group(1)} {place.group(2)} ) N ;\n"
    text = text.replace("END COMPONENTS", component + "END COMPONENTS", 1)
    net = f"    - {DELAY_NET} ( {DELAY_NAME} X ) {connection} + USE CLOCK ;\n"
    text = text.replace("END NETS", net + "END NETS", 1)
    text = bump(text, "COMPONENTS", 1)
    text = bump(text, "NETS", 1)

    open(target, "w").write(text)
    print(sink.replace("\\", ""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
