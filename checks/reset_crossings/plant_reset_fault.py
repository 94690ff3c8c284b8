#!/usr/bin/env python3
# ===========================================================================
# plant_reset_fault.py : RTL copy with two reset mends undone
# ===========================================================================

import argparse
import shutil
import sys
from pathlib import Path

# The frame count takes its event straight from the core's registers, and
# each crossing commits one stage after its capture instead of three
PLANTS = [
    ("rtl/tdec_frame_control.sv",
     "if (frame_counted) begin",
     "if (frame_delivered) begin"),
    ("rtl/tdec_value_crossing.sv",
     "assign receive_commit = commit_delay[2] & receive_link_rst_n;",
     "assign receive_commit = commit_delay[0] & receive_link_rst_n;"),
]


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL and plant reset-domain crossing faults.")
    parser.add_argument("--output", required=True, help="folder of the copy")
    parser.add_argument("files", nargs="+", help="source files, relative to this checkout")
    options = parser.parse_args()

    output = Path(options.output)
    if output.exists():
        shutil.rmtree(output)
    for name in options.files:
        target = output / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)

    for name, pattern, replacement in PLANTS:
        path = output / name
        if not path.is_file():
            print(f"ERROR {name} is not in the copy")
            return 1
        text = path.read_text()
        if text.count(pattern) != 1:
            print(f"ERROR '{pattern}' found {text.count(pattern)} times in {name}, expected once")
            return 1
        path.write_text(text.replace(pattern, replacement))
        print(f"Planted in {name}: {replacement}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
