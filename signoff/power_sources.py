#!/usr/bin/env python3
# ===========================================================================
# power_sources.py : supply feed points of the sign-off configuration
# ===========================================================================
"""Write the [power] feed points of a sign-off configuration from a DEF.

The chip's met5 straps run on through the block, so each supply is fed at
both ends of each of its met5 straps, on the west and east edges. The
points are written between two marker lines of the configuration.
"""

import argparse
import re
import sys

BEGIN = "# --- feed points: written by signoff/power_sources.py from the final DEF ---"
END = "# --- end of feed points ---"


def met5_stripes(def_text, net):
    """Centre lines (x0, x1, y) in um of the net's horizontal met5 stripes."""
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    section = def_text[def_text.index("\nSPECIALNETS"):def_text.index("\nEND SPECIALNETS")]
    body = re.search(r"^\s*- %s \(.*?(?=^\s*- |\Z)" % re.escape(net), section, re.M | re.S)
    if body is None:
        sys.exit("no special net %s in the DEF" % net)
    stripes = set()
    pattern = r"met5 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
    for width, x0, y0, x1, y1 in re.findall(pattern, body.group(0)):
        if y0 != y1:
            sys.exit("%s has a met5 stripe that is not horizontal at y %s" % (net, y0))
        stripes.add((int(x0) / units, int(x1) / units, int(y0) / units, int(width) / units))
    if not stripes:
        sys.exit("%s has no met5 stripe" % net)
    return sorted(stripes, key=lambda s: s[2])


def die_edges(def_text):
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    x0, y0, x1, y1 = (int(v) / units for v in
                      re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M).groups())
    return x0, x1


def feed_lines(def_text, nets):
    """A point at each end of a stripe that meets the west or east edge.

    A stripe cut short by the keep-out is fed from the other end only.
    """
    west, east = die_edges(def_text)
    lines = [BEGIN]
    for net in nets:
        points = []
        for x0, x1, y, width in met5_stripes(def_text, net):
            low, high = min(x0, x1), max(x0, x1)
            ends = [low + width / 2] if abs(low - west) < 0.01 else []
            ends += [high - width / 2] if abs(high - east) < 0.01 else []
            if not ends:
                sys.exit("%s met5 stripe at y %.3f meets neither edge" % (net, y))
            points.extend('["met5", %.3f, %.3f]' % (x, y) for x in ends)
        lines.append("sources.%s = [" % net)
        lines.extend("    %s," % point for point in points)
        lines.append("]")
    lines.append(END)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()

    def_text = open(args.def_file).read()
    config = open(args.config).read().splitlines()
    if BEGIN not in config or END not in config:
        sys.exit("%s has no feed point markers" % args.config)
    first, last = config.index(BEGIN), config.index(END)
    config[first:last + 1] = feed_lines(def_text, args.nets)
    with open(args.config, "w") as out:
        out.write("\n".join(config) + "\n")


if __name__ == "__main__":
    main()
