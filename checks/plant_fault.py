#!/usr/bin/env python3
# ===========================================================================
# plant_fault.py : copy a placed DEF with a macro and a pin misplaced
# ===========================================================================
"""Writes a copy of a placed DEF in which column B's symbol memory of lane 1
lies over column A's, and dec_valid sits on the west edge, so that the
floorplan check must fail on both."""

import re
import sys


def main(source, target):
    text = open(source).read()

    # Macro overlap: column B's macro moves 100 um into column A's
    column_a = re.search(r"- g_lane\\\[1\\\]\.u_sym_mem_0\.u_sram \S+ \+ \w+ \( (\d+) (\d+) \)", text)
    column_b = re.compile(r"(- g_lane\\\[1\\\]\.u_sym_mem_1\.u_sram \S+ \+ \w+ \( )(\d+)( \d+ \))")
    if not column_a or not column_b.search(text):
        sys.exit("plant_fault: lane 1 symbol memories not found")
    moved_x = int(column_a.group(1)) + 100000
    text = column_b.sub(lambda match: f"{match.group(1)}{moved_x}{match.group(3)}", text, count=1)

    # Pin side: dec_valid moves from the east edge to the west edge. The
    # final revision's frozen floorplan gives its pins as FIXED.
    pin = re.compile(r"(- dec_valid \+ NET dec_valid.*?\+ (?:PLACED|FIXED) \( )(\d+)( \d+ \) )(\w+)", re.S)
    if not pin.search(text):
        sys.exit("plant_fault: pin dec_valid not found")
    text = pin.sub(lambda match: f"{match.group(1)}0{match.group(3)}E", text, count=1)

    open(target, "w").write(text)


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
