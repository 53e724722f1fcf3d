#!/usr/bin/env python3
# ==========================================================================
# pin_order.py : pin order along each die edge from a DEF
# ==========================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="List the pins of a DEF edge by edge, in order.")
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"\nPINS\s+(\d+)\s*;(.*?)\nEND PINS", text, re.S)
    if not die or not section:
        sys.exit("pin_order: %s has no DIEAREA or PINS section" % args.def_file)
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
        edges[edge].append((position, name.group(1).replace("\\", ""), layer.group(1) if layer else "-"))
    if not any(edges.values()):
        sys.exit("pin_order: no placed pin in %s" % args.def_file)

    # West to east on north and south, south to north on east and west
    with open(args.out, "w") as out:
        out.write("# edge index position_um layer pin\n")
        for edge in ("west", "north", "east", "south"):
            for index, (position, name, layer) in enumerate(sorted(edges[edge])):
                out.write("%s %d %.3f %s %s\n" % (edge, index, position / per_um, layer, name))
    print("pin_order: %s" % ", ".join("%s %d" % (edge, len(pins)) for edge, pins in edges.items()))


if __name__ == "__main__":
    main()
