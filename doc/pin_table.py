#!/usr/bin/env python3
# ===========================================================================
# pin_table.py : pin and supply tables of the integration notes
# ===========================================================================

import argparse
import re
import sys
from collections import defaultdict

EDGES = ("West", "North", "East", "South")


def fail(message):
    print(f"pin_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_pins(path):
    units = None
    die = None
    pins = {}
    name = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[0] == "PINS":
                in_pins = True
            elif words[:2] == ["END", "PINS"]:
                break
            elif in_pins and words[0] == "-":
                name = words[1]
                pins[name] = {"direction": None, "use": "SIGNAL", "shapes": [], "origin": None}
            if in_pins and name:
                pin = pins[name]
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pin[key.lower()] = words[words.index(key) + 1]
                if "LAYER" in words:
                    at = words.index("LAYER")
                    numbers = [int(word) for word in words[at + 2:] if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        fail(f"pin {name}: shape '{line.strip()}'")
                    pin["shapes"].append((words[at + 1], numbers))
                for key in ("PLACED", "FIXED"):
                    if key in words:
                        at = words.index(key)
                        if words[at + 5] != "N":
                            fail(f"pin {name}: orientation {words[at + 5]}")
                        pin["origin"] = (int(words[at + 2]), int(words[at + 3]))
    if units is None or die is None or len(die) != 4 or not pins:
        fail(f"{path}: no units, die area or pins")
    for name, pin in pins.items():
        if pin["origin"] is None or not pin["shapes"]:
            fail(f"pin {name} has no placement or shape")
        x, y = pin["origin"]
        pin["shapes"] = [(layer, [(box[0] + x) / units, (box[1] + y) / units, (box[2] + x) / units, (box[3] + y) / units])
                         for layer, box in pin["shapes"]]
    return [value / units for value in die], pins


def edge_of(box, die):
    distances = {"West": box[0] - die[0], "East": die[2] - box[2], "South": box[1] - die[1], "North": die[3] - box[3]}
    return min(distances, key=distances.get)


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def number(value):
    return f"{value:,.2f}"


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Writes the pin and supply tables from a routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--run", required=True, help="run that made the DEF, named in the output")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    die, pins = read_pins(args.def_file)

    # Signal pins, one row a bus or single pin on one edge and layer
    groups = defaultdict(list)
    for name, pin in pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {name} has {len(pin['shapes'])} shapes")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, die)
        along = (box[1] + box[3]) / 2 if edge in ("West", "East") else (box[0] + box[2]) / 2
        bus, bit = bus_of(name)
        groups[(bus, edge, layer, pin["direction"])].append((bit, along))

    rows = []
    for (bus, edge, layer, direction), bits in groups.items():
        indexes = [bit for bit, _ in bits if bit is not None]
        label = f"{bus}[{max(indexes)}:{min(indexes)}]" if indexes else bus
        if indexes and len(indexes) != max(indexes) - min(indexes) + 1:
            label = f"{bus}[{','.join(str(index) for index in sorted(indexes, reverse=True))}]"
        positions = [along for _, along in bits]
        span = number(positions[0]) if len(positions) == 1 else f"{number(min(positions))} to {number(max(positions))}"
        axis = "y" if edge in ("West", "East") else "x"
        rows.append((EDGES.index(edge), min(positions),
                     [f"``{label}``", direction.lower(), str(len(bits)), edge, layer, f"{axis} {span}"]))
    rows.sort(key=lambda row: (row[0], row[1]))

    # Supply straps, each a pin shape that crosses the die
    supplies = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        straps = sorted({(layer, box[1], box[3], box[0], box[2]) for layer, box in pin["shapes"]
                         if box[2] - box[0] > 0.5 * (die[2] - die[0])}, key=lambda strap: strap[1])
        if not straps:
            fail(f"supply pin {name} has no strap across the die")
        layers = sorted({strap[0] for strap in straps})
        widths = sorted({round(strap[2] - strap[1], 3) for strap in straps})
        pitches = sorted({round(b[1] - a[1], 3) for a, b in zip(straps, straps[1:])})
        short = [strap for strap in straps if strap[4] < die[2] - 1.0 or strap[3] > die[0] + 1.0]
        others = defaultdict(int)
        for layer, box in pin["shapes"]:
            if layer not in layers:
                others[layer] += 1
        supplies.append([name, pin["use"].lower(), " ".join(layers), str(len(straps)),
                         " ".join(number(width) for width in widths),
                         " ".join(number(pitch) for pitch in pitches),
                         f"{number(straps[0][1])} to {number(straps[-1][2])}",
                         str(len(short)),
                         " ".join(f"{layer} {count}" for layer, count in sorted(others.items())) or "none"])

    lines = [
        ".. " + "=" * 75,
        ".. integration_pins.rst : pin and supply tables of the block",
        ".. " + "=" * 75,
        "",
        f".. Generated by doc/pin_table.py from the routed DEF of {args.run}.",
        ".. Regenerate it with make pin-table rather than editing it.",
        "",
        f"The pins of the routed block, from {args.run}, are given below by",
        "edge, in the order in which they lie along it. Positions are pin centres",
        "in um from the block's lower left corner, y along the west and east edges",
        "and x along the north and south edges.",
        "",
    ]
    lines += table(["Pins", "Direction", "Count", "Edge", "Layer", "Position um"], [row[2] for row in rows])
    lines += [
        "",
        "The supply pins are the straps below. Each strap crosses the block from west",
        "to east, and those below the keep-out's top edge stop at its west edge",
        "(Short). A pin's shapes on other layers are counted in the last column.",
        "",
    ]
    lines += table(["Pin", "Use", "Layer", "Straps", "Width um", "Pitch um", "Span y um", "Short", "Other shapes"],
                   supplies)

    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
