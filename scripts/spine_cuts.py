#!/usr/bin/env python3
# ==========================================================================
# spine_cuts.py : routed crossings of the spine's cuts by layer
# ==========================================================================
"""Count the horizontal wires of signal and clock nets that cross each cut.

A cut is a vertical line at x over the spine (y above the slices). Each net
is counted once per layer on which it crosses. Special (supply) nets are
left out. The tracks of each layer over the cut's height are taken from the
layer pitches, less the M2 rail track of each row.
"""

import argparse
import re
import sys

PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
ROW = 0.27

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)|[^\s()]+")


def layer_tracks(layer, height):
    if layer == "M2":
        # seven tracks a row, one of them under the rail
        return int(round(6 * height / ROW))
    return int(height / PITCH[layer])


def parse_def(path):
    """Yield (net, layer, x0, x1, y) for each horizontal routed segment."""
    units = None
    die = None
    in_nets = False
    net = None
    statement = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if units is None and stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif die is None and stripped.startswith("DIEAREA"):
                numbers = [float(v) for v in re.findall(r"-?\d+", stripped)]
                die = numbers
            elif stripped.startswith("NETS ") and not stripped.startswith("NETS END"):
                in_nets = True
            elif stripped.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                statement.append(stripped)
                if stripped.endswith(";"):
                    yield from segments(" ".join(statement), units)
                    statement = []
    if units is None or die is None:
        raise SystemExit(f"spine_cuts: {path}: no UNITS or DIEAREA")
    parse_def.units = units
    parse_def.die = die


def segments(text, units):
    if not text.startswith("-"):
        return
    name = text.split()[1]
    routed = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", text)
    for path in routed[1:]:
        path = path.split("+")[0].rstrip(" ;")
        items = re.finditer(TOKEN, path)
        layer = None
        last = None
        for match in items:
            if match.group(1) is not None:
                x, y = match.group(1), match.group(2)
                if last is None:
                    point = (float(x), float(y))
                else:
                    point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                if last is not None and point[1] == last[1] and point[0] != last[0]:
                    x0, x1 = sorted((last[0], point[0]))
                    yield name, layer, x0 / units, x1 / units, point[1] / units
                last = point
            elif layer is None:
                layer = match.group(0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--spine-bottom", type=float, required=True, help="y of the slices' top edge (um)")
    parser.add_argument("--cut", type=float, action="append", default=[], help="x of a cut (um)")
    parser.add_argument("--scan", type=float, metavar="STEP",
                        help="also cut the whole width at this step and report the busiest cuts")
    args = parser.parse_args()
    if not args.cut and not args.scan:
        parser.error("give --cut or --scan")

    wires = [item for item in parse_def(args.def_file)]
    if not wires:
        sys.exit("spine_cuts: no routed segments found")
    units = parse_def.units
    top = parse_def.die[3] / units
    height = top - args.spine_bottom
    cuts = list(args.cut)
    scanned = []
    if args.scan:
        width = parse_def.die[2] / units
        scanned = [round(args.scan * (step + 0.5), 3) for step in range(int(width / args.scan))]
        cuts += [cut for cut in scanned if cut not in cuts]

    crossing = {cut: {} for cut in cuts}
    for net, layer, x0, x1, y in wires:
        if y < args.spine_bottom:
            continue
        for cut in cuts:
            if x0 < cut < x1:
                crossing[cut].setdefault(layer, set()).add(net)

    print(f"spine from {args.spine_bottom:.3f} to {top:.3f} um, height {height:.3f} um")
    tracks = {layer: layer_tracks(layer, height) for layer in PITCH}
    print("tracks   " + "  ".join(f"{layer} {tracks[layer]}" for layer in PITCH))
    if scanned:
        print(f"busiest of {len(scanned)} cuts at {args.scan} um steps listed after the named ones")
    print(f"{'cut x':>8} {'nets':>5} {'M2':>5} {'M4':>5} {'M6':>5} {'other':>5} {'M4+M6':>12} {'M2+M4+M6':>12}")
    def upper(cut):
        return sum(len(crossing[cut].get(layer, ())) for layer in ("M4", "M6"))

    def horizontal(cut):
        return sum(len(crossing[cut].get(layer, ())) for layer in PITCH)

    listed = list(args.cut)
    if scanned:
        listed += [cut for cut in sorted(scanned, key=horizontal, reverse=True)[:3] if cut not in listed]
        listed += [cut for cut in sorted(scanned, key=upper, reverse=True)[:3] if cut not in listed]
    for cut in listed:
        layers = crossing[cut]
        nets = set().union(*layers.values()) if layers else set()
        by = {layer: len(layers.get(layer, ())) for layer in PITCH}
        other = sum(len(v) for k, v in layers.items() if k not in PITCH)
        upper = by["M4"] + by["M6"]
        upper_share = upper / (tracks["M4"] + tracks["M6"])
        all_share = (upper + by["M2"]) / sum(tracks.values())
        print(f"{cut:8.1f} {len(nets):5d} {by['M2']:5d} {by['M4']:5d} {by['M6']:5d} {other:5d} "
              f"{upper:5d} {100 * upper_share:5.1f}% {upper + by['M2']:5d} {100 * all_share:5.1f}%")


if __name__ == "__main__":
    main()
