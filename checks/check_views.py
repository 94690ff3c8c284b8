#!/usr/bin/env python3
# ===========================================================================
# check_views.py : hand-off views against the routed DEF
# ===========================================================================

import argparse
import os
import re
import sys

SHOWN = 8


class Unread(Exception):
    pass


# ---------------------------------------------------------------------------
# DEF
# ---------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    pins = {}
    keep_out = []
    section = None
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise Unread(f"DIEAREA is not a rectangle: {line.strip()}")
                die = numbers
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "PINS":
                if words[0] == "-":
                    name = words[1]
                    pins[name] = {"direction": None, "use": "SIGNAL"}
                for key in ("DIRECTION", "USE"):
                    if key in words:
                        pins[name][key.lower()] = words[words.index(key) + 1]
            elif section == "BLOCKAGES" and words[:3] == ["-", "PLACEMENT", "RECT"] and "SOFT" not in words:
                keep_out.append([int(word) for word in words if re.fullmatch(r"-?\d+", word)])
    if units is None or die is None or not pins:
        raise Unread(f"{path}: no units, die area or pins")
    # The keep-out is the hard placement blockage that reaches the die's
    # southeast corner; the final revision's frozen floorplan adds others
    # in the keep-out's margin, inside the die
    keep_out = [box for box in keep_out if die is not None and box[2] == die[2] and box[1] == die[1]]
    if len(keep_out) != 1:
        raise Unread(f"{path}: {len(keep_out)} hard placement blockages at the die's southeast corner, expected the keep-out alone")
    scale = float(units)
    return {
        "size": ((die[2] - die[0]) / scale, (die[3] - die[1]) / scale),
        "signals": {pin for pin, record in pins.items() if record["use"] not in ("POWER", "GROUND")},
        "supplies": {pin for pin, record in pins.items() if record["use"] in ("POWER", "GROUND")},
        "keep_out": [value / scale for value in keep_out[0]],
    }


# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

def read_lef(path):
    macros = []
    size = None
    pins = {}
    obstructions = []
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macros.append(words[1])
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = "SIGNAL"
            elif pin and words[0] == "USE":
                pins[pin] = words[1]
            elif pin and words[:2] == ["END", pin]:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif in_obstruction and words[0] == "LAYER":
                layer = words[1]
            elif in_obstruction and words[0] == "RECT":
                obstructions.append((layer, [float(word) for word in words[1:5]]))
            elif in_obstruction and words[0] == "END":
                in_obstruction = False
    return {"macros": macros, "size": size, "pins": pins, "obstructions": obstructions}


def liberty_groups(text):
    """Library name, then the names of cell, pin, bus and pg_pin groups and
    the simple attributes at library level."""
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    library = re.search(r"\blibrary\s*\(\s*\"?([^\")]+)\"?\s*\)", text)
    if not library:
        raise Unread("no library group")
    found = {"library": library.group(1)}
    for kind in ("cell", "pin", "bus", "pg_pin"):
        found[kind] = re.findall(r"\b%s\s*\(\s*\"?([^\")]+?)\"?\s*\)\s*\{" % kind, text)
    for key in ("nom_temperature", "nom_voltage"):
        match = re.search(r"\b%s\s*:\s*(-?[0-9.]+)\s*;" % key, text)
        found[key] = float(match.group(1)) if match else None
    found["arcs"] = len(re.findall(r"\btiming\s*\(\s*\)\s*\{", text))
    return found


def verilog_ports(path, top):
    """Bit-level port names of the top module."""
    ports = set()
    in_top = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                in_top = words[1].split("(")[0] == top
            elif words[:1] == ["endmodule"]:
                if in_top:
                    return ports
            elif in_top and words and words[0] in ("input", "output", "inout"):
                declaration = " ".join(words[1:]).rstrip(";")
                match = re.fullmatch(r"(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\S+)", declaration)
                if not match:
                    raise Unread(f"{path}: port declaration '{line.strip()}'")
                if match.group(1) is None:
                    ports.add(match.group(3))
                else:
                    high, low = sorted((int(match.group(1)), int(match.group(2))), reverse=True)
                    ports.update(f"{match.group(3)}[{bit}]" for bit in range(low, high + 1))
    raise Unread(f"{path}: no module {top}")


def spef_summary(path):
    design = None
    names = {}
    ports = set()
    nets = 0
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS", "*D_NET", "*POWER_NETS", "*GROUND_NETS", "*DEFINE"):
                section = words[0]
                if section == "*D_NET":
                    nets += 1
            elif section == "*NAME_MAP" and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS":
                ports.add(names.get(words[0], words[0]).replace("\\", ""))
    return design, ports, nets


def gds_top_cells(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()]


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def difference(name, found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    words = [f"{len(found)} against the DEF's {len(expected)}"]
    if missing:
        words.append("missing " + " ".join(missing[:SHOWN]) + (" ..." if len(missing) > SHOWN else ""))
    if extra:
        words.append("extra " + " ".join(extra[:SHOWN]) + (" ..." if len(extra) > SHOWN else ""))
    return not missing and not extra, f"{name} " + ", ".join(words)


def corner_conditions(corner):
    match = re.fullmatch(r"[a-z]{2}_(n?)(\d+)C_(\d)v(\d+)", corner)
    if not match:
        raise Unread(f"corner name {corner}")
    temperature = -float(match.group(2)) if match.group(1) else float(match.group(2))
    return temperature, float(f"{match.group(3)}.{match.group(4)}")


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def main():
    parser = argparse.ArgumentParser(description="Checks the hand-off views against the routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--top", default="tdec")
    parser.add_argument("--corner", action="append", required=True)
    parser.add_argument("--mode", action="append", required=True)
    parser.add_argument("--lef", help="abstract to check in place of the hand-off's")
    args = parser.parse_args()

    results = []

    def record(passed, text):
        results.append(passed)
        print(("PASS " if passed else "FAIL ") + text)

    def view(name):
        path = os.path.join(args.handoff, name)
        present = os.path.isfile(path) and os.path.getsize(path) > 0
        if not present:
            record(False, f"{name} missing or empty")
        return path if present else None

    layout = read_def(args.def_file)
    top = args.top
    width, height = layout["size"]

    # GDS
    path = view(f"{top}.gds")
    if path:
        tops = gds_top_cells(path)
        record(tops == [top], f"gds {os.path.getsize(path):,} bytes, top cells {' '.join(tops) or 'none'}")

    # Abstract
    path = args.lef or view(f"{top}.lef")
    if path:
        lef = read_lef(path)
        record(lef["macros"] == [top], f"lef macros {' '.join(lef['macros']) or 'none'}")
        record(lef["size"] == (round(width, 3), round(height, 3)),
               f"lef size {lef['size']} against the DEF's die {width:.3f} x {height:.3f} um")
        record(*difference("lef pins", set(lef["pins"]), layout["signals"] | layout["supplies"]))
        supplies = {pin for pin, use in lef["pins"].items() if use in ("POWER", "GROUND")}
        record(supplies == layout["supplies"], f"lef supply pins {' '.join(sorted(supplies)) or 'none'}")
        layers = sorted({layer for layer, _ in lef["obstructions"]})
        inside = [f"{layer} {box}" for layer, box in lef["obstructions"] if overlaps(box, layout["keep_out"])]
        record(bool(layers) and not inside,
               f"lef obstructions on {' '.join(layers) or 'no layer'}, {len(inside)} over the keep-out"
               + (f" ({inside[0]})" if inside else ""))

    # Timing models
    for corner in args.corner:
        path = view(f"{top}_{corner}.lib")
        if not path:
            continue
        with open(path) as handle:
            groups = liberty_groups(handle.read())
        temperature, voltage = corner_conditions(corner)
        record(groups["library"] == f"{top}_{corner}" and groups["nom_temperature"] == temperature
               and groups["nom_voltage"] == voltage,
               f"{corner} library {groups['library']} at {groups['nom_temperature']} C and {groups['nom_voltage']} V")
        record(groups["cell"] == [top] and groups["arcs"] > 0,
               f"{corner} cells {' '.join(groups['cell']) or 'none'} with {groups['arcs']} timing groups")
        record(*difference(f"{corner} pins", set(groups["pin"]), layout["signals"]))
        buses = {bus for bus in groups["bus"]}
        stray = sorted(bus for bus in buses if not any(pin.startswith(bus + "[") for pin in groups["pin"]))
        record(not stray, f"{corner} buses {len(buses)}" + (f", without bits: {' '.join(stray)}" if stray else ""))
        record(set(groups["pg_pin"]) == layout["supplies"],
               f"{corner} supply pins {' '.join(sorted(groups['pg_pin'])) or 'none'}")

    # Parasitics
    for corner in args.corner:
        path = view(f"{top}_{corner}.spef")
        if not path:
            continue
        design, ports, nets = spef_summary(path)
        record(design == top and nets > 0, f"{corner} spef design {design} with {nets:,} nets")
        record(*difference(f"{corner} spef ports", ports, layout["signals"]))

    # Netlists
    path = view(f"{top}.v")
    if path:
        record(*difference("netlist ports", verilog_ports(path, top), layout["signals"]))
    path = view(f"{top}_pg.v")
    if path:
        record(*difference("netlist with supplies ports", verilog_ports(path, top),
                           layout["signals"] | layout["supplies"]))

    # Constraints
    for mode in args.mode:
        path = view(f"{top}_{mode}.sdc")
        if not path:
            continue
        with open(path) as handle:
            text = handle.read()
        clocks = sorted(set(re.findall(r"create_clock\s+-name\s+(\S+)", text)))
        held = re.findall(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?scan_en\}?\]", text)
        expected = "1" if mode == "shift" else "0"
        record(clocks == ["core_clk", "hclk"] and held == [expected],
               f"{mode} sdc clocks {' '.join(clocks) or 'none'}, scan_en held at {' '.join(held) or 'nothing'}")

    failed = results.count(False)
    if failed:
        print(f"FAIL check-views: {failed} of {len(results)} checks")
        return 1
    print(f"PASS check-views: {len(results)} checks")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unread, OSError, ValueError, IndexError) as error:
        print(f"FAIL check-views: unread input ({error})")
        sys.exit(1)
