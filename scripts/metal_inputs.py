#!/usr/bin/env python3
# ==========================================================================
# metal_inputs.py : inputs of a metal-only change, checked together
# ==========================================================================

import argparse
import re
import sys
import tomllib


# Spare cells, without the islands' tie cells and the flip-flops' scan
# multiplexers
SPARE_NAME = re.compile(r"^spare_i\d+_(ff|inv|nand2|nor2|aoi21|oai21|xor2|bufa|bufb)_\d+$")


def fail(message):
    print(f"metal_inputs: {message}", file=sys.stderr)
    sys.exit(1)


def limits_period(path):
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    periods = []
    for clock in limits.get("timing", {}).get("clock", []):
        if clock.get("name") == "clk" and "func" in clock.get("modes", []) and "period_ns" in clock:
            periods.append(float(clock["period_ns"]))
    if len(periods) != 1:
        fail(f"{path} gives {len(periods)} functional periods of clk, not one")
    return periods[0]


def def_components(path):
    design = None
    names = set()
    in_components = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("COMPONENTS "):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components and line.lstrip().startswith("- "):
                names.add(line.split()[1])
    if design is None or not names:
        fail(f"{path} has no DESIGN line or no components")
    return design, names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spares", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    design, components = def_components(args.def_path)
    if design != args.design:
        fail(f"{args.def_path} holds {design}, not {args.design}")

    # Every spare that an earlier change used stands in the routed level
    used = []
    with open(args.spares) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 3 or not fields[0].startswith("spare_"):
                fail(f"{args.spares}:{number} is not a spare map line: {line.strip()}")
            if fields[0] not in components:
                fail(f"{args.spares}:{number} names {fields[0]}, which {args.def_path} does not hold")
            used.append(fields[0])

    period_ns = limits_period(args.limits)
    spares = sum(1 for name in components if SPARE_NAME.match(name))
    if spares == 0:
        fail(f"{args.def_path} holds no spare cells")

    with open(args.out, "w") as out:
        out.write(f"design          {design}\n")
        out.write(f"routed_def      {args.def_path}\n")
        out.write(f"constraints     {args.sdc}\n")
        out.write(f"limits          {args.limits}\n")
        out.write(f"clk_period_ps   {period_ns * 1000:.1f}\n")
        out.write(f"spares          {spares}\n")
        out.write(f"spares_used     {len(used)}\n")


if __name__ == "__main__":
    main()
