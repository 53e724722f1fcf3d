#!/usr/bin/env python3
# ==========================================================================
# pin_order.py : pin order along each die edge from a DEF
# ==========================================================================

import argparse
import re
import sys


def edge_order(path):
    text = open(path).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"\nPINS\s+(\d+)\s*;(.*?)\nEND PINS", text, re.S)
    if not die or not section:
        sys.exit("pin_order: %s has no DIEAREA or PINS section" % path)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    per_um = float(units.group(1)) if units else 1000.0

    # Edge of each pin from its placement
    edges = {"north": [], "south": [], "east": [], "west": []}
    for entry in section.group(2).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if not name or not place or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        x, y = int(place.group(1)), int(place.group(2))
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        edge = min(distance, key=distance.get)
        position = x if edge in ("north", "south") else y
        edges[edge].append((position / per_um, name.group(1).replace("\\", ""), layer.group(1) if layer else "-"))
    if not any(edges.values()):
        sys.exit("pin_order: no placed pin in %s" % path)
    return edges


def main():
    parser = argparse.ArgumentParser(description="List the pins of a DEF edge by edge, in order.")
    parser.add_argument("def_files", nargs="+", metavar="def_file")
    parser.add_argument("--revisions", nargs="+", default=[],
                        help="one name for each DEF; with several DEFs each line starts with its revision")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if len(args.def_files) > 1 and len(args.revisions) != len(args.def_files):
        sys.exit("pin_order: give one revision name for each of the %d DEFs" % len(args.def_files))

    # West to east on north and south, south to north on east and west
    with open(args.out, "w") as out:
        labelled = len(args.def_files) > 1
        out.write("# %sedge index position_um layer pin\n" % ("revision " if labelled else ""))
        for number, path in enumerate(args.def_files):
            edges = edge_order(path)
            prefix = args.revisions[number] + " " if labelled else ""
            for edge in ("west", "north", "east", "south"):
                for index, (position, name, layer) in enumerate(sorted(edges[edge])):
                    out.write("%s%s %d %.3f %s %s\n" % (prefix, edge, index, position, layer, name))
            print("pin_order: %s%s" % (prefix, ", ".join("%s %d" % (edge, len(pins)) for edge, pins in edges.items())))


if __name__ == "__main__":
    main()
