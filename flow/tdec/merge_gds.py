#!/usr/bin/env python3
# ===========================================================================
# merge_gds.py : routed DEF and cell layouts into one GDS
# ===========================================================================

import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 16
DRAWING_DATATYPE = 20
METAL_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
CUT_LAYERS = {"mcon": (67, 44), "via": (68, 44), "via2": (69, 44), "via3": (70, 44), "via4": (71, 44)}
SIGNAL_CUTS = ("mcon", "via", "via2", "via3")


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


def lef_via_names(lef_paths):
    names = set()
    for path in lef_paths:
        with open(path) as lef:
            for line in lef:
                match = re.match(r"\s*VIA\s+(\S+)", line)
                if match:
                    names.add(match.group(1))
    return names


def layer_indexes(layout, layer, datatype):
    return [index for index in layout.layer_indexes()
            if layout.get_info(index).layer == layer and layout.get_info(index).datatype == datatype]


def count_signal_vias(layout, top, via_names):
    """Cuts by layer in the router's vias, which are the LEF's own; the grid's
    generated vias are left out."""
    counts = {name: 0 for name in CUT_LAYERS}
    per_cell = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if not cell.name.startswith("VIA_") or cell.name[4:] not in via_names:
            continue
        if cell.cell_index() not in per_cell:
            per_cell[cell.cell_index()] = {
                name: sum(cell.shapes(index).size() for index in layer_indexes(layout, *pair))
                for name, pair in CUT_LAYERS.items()}
        copies = instance.na * instance.nb if instance.is_regular_array() else 1
        for name, cuts in per_cell[cell.cell_index()].items():
            counts[name] += cuts * copies
    return counts


def main():
    parser = argparse.ArgumentParser(description="Merges a routed DEF with the GDS of its cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # LEF paths in a technology file count from the DEF's folder, and a DEF
    # read from elsewhere then loses its vias with a warning only. The LEF
    # files are therefore given here with absolute paths.
    technology = db.Technology()
    technology.load(args.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        fail(f"top cells {[cell.name for cell in tops]}, expected {args.top}")
    top = tops[0]

    # Cell layouts
    libraries = []
    sources = {}
    for path in args.gds:
        libraries.append(db.Layout())
        libraries[-1].read(path)
        for cell in libraries[-1].each_cell():
            sources.setdefault(cell.name, cell)

    missing = []
    replaced = 0
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if cell.name.startswith("VIA_"):
            continue
        if cell.name not in sources:
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(sources[cell.name])
        replaced += 1
    if missing:
        fail(f"{len(missing)} masters have no layout: {', '.join(sorted(missing)[:10])}")

    # Block pins on drawing too
    pin_shapes = 0
    for layer in METAL_LAYERS.values():
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for index in layer_indexes(layout, layer, PIN_DATATYPE):
            for shape in top.shapes(index).each():
                top.shapes(drawing).insert(shape)
                pin_shapes += 1

    layout.write(args.output)

    # The written file is read back for its top cell and signal vias
    written = db.Layout()
    written.read(args.output)
    tops = written.top_cells()
    if len(tops) != 1 or tops[0].name != args.top:
        fail(f"{args.output} has top cells {[cell.name for cell in tops]}, expected {args.top}")
    vias = count_signal_vias(written, tops[0], lef_via_names(args.lef[:1]))

    lines = [f"{'Top cell':<24} {tops[0].name:>12}",
             f"{'Masters replaced':<24} {replaced:>12}",
             f"{'Pin shapes on drawing':<24} {pin_shapes:>12}"]
    lines += [f"{'Signal cuts ' + name:<24} {vias[name]:>12}" for name in CUT_LAYERS]
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    empty = [name for name in SIGNAL_CUTS if vias[name] == 0]
    if empty:
        fail(f"no signal vias on {', '.join(empty)}")


if __name__ == "__main__":
    main()
