#!/usr/bin/env python3
# ===========================================================================
# compare_def.py : outline, pins and macros of two DEFs
# ===========================================================================
"""Compare the die, core, pins and macros of two DEFs.

The core is the box around the rows. A pin compares by its direction and
by its shapes in die coordinates, so its placement status does not count.
A macro is a component whose master the LEF files declare CLASS BLOCK.
Exit 0 when everything is identical, 1 on any difference or unread input.
"""

import argparse
import re
import sys

SHOWN = 20

# Where (x, y) of a shape goes under each DEF orientation
ORIENT = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class Unread(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------

def block_masters(lef_files):
    blocks = set()
    for path in lef_files:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words[:2] == ["CLASS", "BLOCK"]:
                    blocks.add(master)
    if not blocks:
        raise Unread("no CLASS BLOCK master in %s" % " ".join(lef_files))
    return blocks


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def statements(handle, first_line):
    """The statements of a section, each as a list of words, up to its END."""
    section = first_line.split()[0]
    words = []
    for line in handle:
        if line.split()[:2] == ["END", section]:
            if words:
                raise Unread("statement without ';' at the end of %s" % section)
            return
        words.extend(line.split())
        if words and words[-1] == ";":
            yield words
            words = []
    raise Unread("%s has no END" % section)


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise Unread("expected ( x y ) at '%s'" % " ".join(words[at:at + 4]))
    return int(words[at + 1]), int(words[at + 2]), at + 4


def pin_record(words, scale):
    """Direction and sorted shapes in die coordinates of one pin statement."""
    direction = None
    ports = []
    port = {"shapes": [], "origin": None}
    at = 2
    while at < len(words) and words[at] != ";":
        if words[at] != "+":
            raise Unread("pin %s: unexpected '%s'" % (words[1], words[at]))
        key = words[at + 1]
        at += 2
        if key in ("NET", "USE"):
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "DIRECTION":
            direction = words[at]
            at += 1
        elif key == "PORT":
            if port["shapes"] or port["origin"]:
                ports.append(port)
            port = {"shapes": [], "origin": None}
        elif key in ("LAYER", "POLYGON"):
            layer = words[at]
            at += 1
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            corners = []
            while at < len(words) and words[at] == "(":
                x, y, at = point(words, at)
                corners.append((x, y))
            if key == "LAYER" and len(corners) != 2:
                raise Unread("pin %s: a LAYER rectangle needs two corners" % words[1])
            port["shapes"].append((key, layer, corners))
        elif key in ("PLACED", "FIXED", "COVER"):
            x, y, at = point(words, at)
            orient = words[at]
            if orient not in ORIENT:
                raise Unread("pin %s: orientation %s" % (words[1], orient))
            port["origin"] = (x, y, orient)
            at += 1
        else:
            raise Unread("pin %s: keyword %s is not read" % (words[1], key))
    if port["shapes"] or port["origin"]:
        ports.append(port)

    shapes = []
    for port in ports:
        if port["origin"] is None:
            shapes.append(("unplaced",))
            continue
        x0, y0, orient = port["origin"]
        for kind, layer, corners in port["shapes"]:
            moved = [ORIENT[orient](x, y) for x, y in corners]
            moved = [(scale(x0 + x), scale(y0 + y)) for x, y in moved]
            if kind == "LAYER":
                (ax, ay), (bx, by) = moved
                moved = [(min(ax, bx), min(ay, by)), (max(ax, bx), max(ay, by))]
            shapes.append((layer, tuple(moved)))
    return direction, sorted(shapes)


def read_def(path, blocks):
    units = None
    die = None
    rows = []
    pins = {}
    macros = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            elif words[0] == "ROW":
                if words[-1] != ";" or len(words) < 12:
                    raise Unread("row statement '%s'" % line.strip())
                rows.append([int(words[3]), int(words[4]), int(words[7]), int(words[9]), int(words[11])])
            elif words[0] == "PINS" and units:
                scale = lambda value: value * 1000 // units
                for statement in statements(handle, line):
                    direction, shapes = pin_record(statement, scale)
                    pins[statement[1]] = (direction, shapes)
            elif words[0] == "COMPONENTS" and units:
                for statement in statements(handle, line):
                    if statement[2] not in blocks:
                        continue
                    placed = [i for i, word in enumerate(statement) if word in ("PLACED", "FIXED", "FIRM", "COVER")]
                    if not placed:
                        macros[statement[1]] = (statement[2], None, None)
                        continue
                    x, y, at = point(statement, placed[0] + 1)
                    macros[statement[1]] = (statement[2], (x * 1000 // units, y * 1000 // units), statement[at])
    if units is None or die is None or not rows:
        raise Unread("%s: no UNITS, DIEAREA or ROW" % path)
    if not pins or not macros:
        raise Unread("%s: %d pins and %d macros read" % (path, len(pins), len(macros)))
    die = tuple((int(x) * 1000 // units, int(y) * 1000 // units) for x, y in die)
    return {"die": die, "core": core_box(rows, units), "pins": pins, "macros": macros}


def core_box(rows, units):
    """Box around the rows; the row height is the least step between rows."""
    heights = sorted({row[1] for row in rows})
    steps = [b - a for a, b in zip(heights, heights[1:]) if b > a]
    if not steps:
        raise Unread("the rows give no row height")
    height = min(steps)
    x0 = min(row[0] for row in rows)
    y0 = min(row[1] for row in rows)
    x1 = max(row[0] + row[2] * row[4] for row in rows)
    y1 = max(row[1] for row in rows) + height
    return tuple(value * 1000 // units for value in (x0, y0, x1, y1))


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def um(values):
    return " ".join("%.3f" % (value / 1000) for value in values)


def shape_text(shapes):
    return "; ".join("%s %s" % (shape[0], um([c for corner in shape[1] for c in corner])) if len(shape) == 2
                     else "unplaced" for shape in shapes[:3]) + (" ..." if len(shapes) > 3 else "")


def compare(base, final):
    failures = {"die": [], "core": [], "pins": [], "macros": []}
    if base["die"] != final["die"]:
        failures["die"].append("FAIL die: %s in base, %s in final" % (um([c for p in base["die"] for c in p]),
                                                                       um([c for p in final["die"] for c in p])))
    if base["core"] != final["core"]:
        failures["core"].append("FAIL core: %s in base, %s in final" % (um(base["core"]), um(final["core"])))

    for name in sorted(set(base["pins"]) | set(final["pins"])):
        if name not in final["pins"] or name not in base["pins"]:
            failures["pins"].append("FAIL pin %s: only in %s" % (name, "base" if name in base["pins"] else "final"))
            continue
        (base_direction, base_shapes), (final_direction, final_shapes) = base["pins"][name], final["pins"][name]
        if base_direction != final_direction:
            failures["pins"].append("FAIL pin %s: direction %s in base, %s in final" % (name, base_direction, final_direction))
        if base_shapes != final_shapes:
            failures["pins"].append("FAIL pin %s: %s in base, %s in final" % (name, shape_text(base_shapes), shape_text(final_shapes)))

    for name in sorted(set(base["macros"]) | set(final["macros"])):
        if name not in final["macros"] or name not in base["macros"]:
            failures["macros"].append("FAIL macro %s: only in %s" % (name, "base" if name in base["macros"] else "final"))
            continue
        (base_master, base_at, base_orient), (final_master, final_at, final_orient) = base["macros"][name], final["macros"][name]
        if base_at is None or final_at is None:
            failures["macros"].append("FAIL macro %s: not placed in %s" % (name, "base" if base_at is None else "final"))
        elif (base_master, base_at, base_orient) != (final_master, final_at, final_orient):
            failures["macros"].append("FAIL macro %s: %s %s at %s in base, %s %s at %s in final" % (
                name, base_master, base_orient, um(base_at), final_master, final_orient, um(final_at)))
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("base")
    parser.add_argument("final")
    parser.add_argument("--lef", action="append", required=True, help="LEF of the macros, repeated")
    parser.add_argument("--labels", default="base,final",
                        help="names of the two DEFs in the report, such as frozen,layout")
    args = parser.parse_args()
    labels = args.labels.split(",")
    if len(labels) != 2 or not all(labels):
        parser.error("--labels takes two names")
    names = dict(zip(("base", "final"), labels))

    def relabel(line):
        return re.sub(r"\bin (base|final)\b", lambda match: "in " + names[match.group(1)], line)

    try:
        blocks = block_masters(args.lef)
        base = read_def(args.base, blocks)
        final = read_def(args.final, blocks)
    except (Unread, OSError, ValueError, IndexError) as error:
        print("FAIL compare-def could not read its input: %s" % error)
        return 1

    failures = compare(base, final)
    print("%-6s %s" % (labels[0].capitalize(), args.base))
    print("%-6s %s" % (labels[1].capitalize(), args.final))
    print("Die    %s um" % um([c for p in base["die"] for c in p]))
    print("Core   %s um" % um(base["core"]))
    print("")
    print("%-10s %8s %8s %8s" % ("Compared", labels[0].capitalize(), labels[1].capitalize(), "Differ"))
    counts = {"die": (1, 1), "core": (1, 1), "pins": (len(base["pins"]), len(final["pins"])),
              "macros": (len(base["macros"]), len(final["macros"]))}
    for item, (in_base, in_final) in counts.items():
        print("%-10s %8d %8d %8d" % (item, in_base, in_final, len(failures[item])))
    print("")

    total = sum(len(lines) for lines in failures.values())
    for item, lines in failures.items():
        for line in lines[:SHOWN]:
            print(relabel(line))
        if len(lines) > SHOWN:
            print("FAIL %s: %d more differences" % (item, len(lines) - SHOWN))
    if total:
        print("FAIL compare-def: %d differences" % total)
        return 1
    print("PASS compare-def: die, core, %d pins and %d macros identical" % (len(base["pins"]), len(base["macros"])))
    return 0


if __name__ == "__main__":
    sys.exit(main())
