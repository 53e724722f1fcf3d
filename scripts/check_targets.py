#!/usr/bin/env python3
# ==========================================================================
# check_targets.py : final layouts against the implementation targets
# ==========================================================================

import argparse
import glob
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

from check_floorplan import expect, fail, passed  # noqa: E402

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

MAX_SLVT_SHARE = 0.25
MACRO_LEAD_PS = 50.0
MACRO_LEAD_CORNER = "ff"
MACRO_CLOCK = "clk"
CORNERS = ["ss", "ff"]

# The register files' lead is given as about 50 ps, and it serves the macro
# hold at the fast corner, so it is held there to 40 to 60 ps. At the slow
# corner the lead grows with the tree's delay and is only reported.
MACRO_LEAD_TOLERANCE_PS = 10.0

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")

LEVELS = {
    "slice": {"design": "rob_slice", "chains": floorplan.SLICE_CHAINS},
    "top": {"design": "rob_top", "chains": floorplan.TOP_CHAINS},
}


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def layout_path(build, level, placed):
    name = "3_place.def" if placed else "final.def"
    return os.path.join(build, LEVELS[level]["design"], name)


def read_masters(build, levels):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, "fakeregfile_128x64.lef"), os.path.join(platform, "fakeregfile_64x64.lef")]
    if "top" in levels:
        lefs.append(os.path.join(build, "rob_slice", "views", "rob_slice.lef"))
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing or len(lefs) < 5:
        fail("LEF missing: %s" % (missing[0] if missing else "no cell LEF under %s" % platform))
        return None
    return floorplan.read_lef_masters(lefs)


def read_layout(level, path):
    try:
        with open(path, "rb") as handle:
            handle.seek(max(0, os.path.getsize(path) - 200))
            complete = b"END DESIGN" in handle.read()
        design = floorplan.read_def(path) if complete else None
    except (OSError, UnicodeDecodeError, AttributeError, ValueError) as error:
        fail("%s: layout %s unreadable (%s)" % (level, path, error))
        return None
    if design is None or not design["components"] or not design["pins"]:
        fail("%s: layout %s is incomplete (no END DESIGN, components or pins)" % (level, path))
        return None
    return design


def read_netlist_masters(path):
    with open(path) as handle:
        text = handle.read()
    return re.findall(r"^\s*(\w+)\s+\S+\s*\(", text, re.M)


# --------------------------------------------------------------------------
# Floorplan and scan on the final layout
# --------------------------------------------------------------------------

def without_physical_cells(design, masters):
    kept = dict(design)
    kept["components"] = {
        name: component for name, component in design["components"].items()
        if not component["master"].startswith(PHYSICAL_ONLY)
        and not re.search(r"SPACER|WELLTAP|ENDCAP", masters.get(component["master"], {}).get("class", ""))}
    return kept


def utilization(design, masters):
    die = design["die"]
    area = sum(masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
               for component in design["components"].values() if component["master"] in masters)
    return area / ((die[2] - die[0]) * (die[3] - die[1]))


# The target is the utilization the slice starts from, after scan, so it is
# held on the floorplan. Tree, repair and hold buffers raise it later, and
# the final figure is only reported.
def check_slice_utilization(design, masters, start_path, label):
    if not os.path.exists(start_path):
        fail("slice: no floorplan DEF %s for the starting utilization" % start_path)
        return
    start = read_layout("slice", start_path)
    if start is None:
        return
    floorplan.check_utilization("slice start (%s)" % os.path.basename(start_path), start, masters)
    passed("slice: utilization of %s %.1f%% without fill, tap and decap (figure)" % (
        label, 100 * utilization(without_physical_cells(design, masters), masters)))


def check_slice_floorplan(design, masters, listing, start_path, label):
    floorplan.check_slice_outline(design)
    check_slice_utilization(design, masters, start_path, label)
    floorplan.check_slice_macros(design, masters)
    floorplan.check_slice_pins(design)
    floorplan.check_chains("slice", design, masters, listing, LEVELS["slice"]["chains"])


def check_top_floorplan(design, masters, listing, eco_base=None):
    floorplan.check_top_channels(design, masters)
    if eco_base is None:
        floorplan.check_top_pins(design)
    else:
        check_eco_pins(eco_base, design)
    listed = {bus for buses in floorplan.TOP_EDGES.values() for bus in buses}
    unlisted = sorted({floorplan.bus_of(name) for name, pin in design["pins"].items()
                       if not pin["supply"] and floorplan.bus_of(name) not in listed})
    expect(not unlisted, "top: every signal pin belongs to a port with an edge%s" % (
        "" if not unlisted else " (%d ports without, first %s)" % (len(unlisted), unlisted[0])))
    floorplan.check_chains("top", design, masters, listing, LEVELS["top"]["chains"])


# --------------------------------------------------------------------------
# Threshold voltage mix
# --------------------------------------------------------------------------

def check_slvt_share(level, netlist):
    if not os.path.exists(netlist):
        fail("%s: no netlist %s" % (level, netlist))
        return
    cells = [master for master in read_netlist_masters(netlist) if CELL_SUFFIX.search(master)]
    physical = [master for master in cells if master.startswith(PHYSICAL_ONLY)]
    logic = [master for master in cells if not master.startswith(PHYSICAL_ONLY)]
    slvt = [master for master in logic if master.endswith("_SL")]
    if not logic:
        fail("%s: no standard cells in %s" % (level, netlist))
        return
    share = len(slvt) / len(logic)
    expect(share <= MAX_SLVT_SHARE,
           "%s: SLVT %d of %d standard cells, %.1f%% (at most %.0f%%; %d fill, tap and decap left out)"
           % (level, len(slvt), len(logic), 100 * share, 100 * MAX_SLVT_SHARE, len(physical)))


# --------------------------------------------------------------------------
# Clock arrival
# --------------------------------------------------------------------------

def read_clock_report(path):
    figures = {}
    parasitics = None
    constraints = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["parasitics"]:
                parasitics = " ".join(words[1:])
            elif words[:1] == ["constraints"]:
                constraints = " ".join(words[1:])
            elif words[:1] == ["arrival"]:
                clock, corner, group = words[1:4]
                count = int(words[4])
                low, high, mean = (float(value) for value in words[5:8])
                figures[(clock, corner, group)] = (count, low, high, mean)
    return parasitics, constraints, figures


def check_clocks(level, report, placed):
    if not os.path.exists(report):
        fail("%s: no clock arrival report %s" % (level, report))
        return
    parasitics, constraints, figures = read_clock_report(report)
    clocks = sorted({key[0] for key in figures})
    if not clocks:
        fail("%s: clock arrival report %s holds no clock" % (level, report))
        return
    if not placed and not (parasitics or "").startswith("extracted"):
        fail("%s: clock arrival report %s is not from the routed layout (parasitics %s)" % (level, report, parasitics))
        return
    print("%s: clock arrival in %s, parasitics %s" % (level, constraints, parasitics))

    for clock in clocks:
        for corner in CORNERS:
            flops = figures.get((clock, corner, "flip-flops"))
            if not flops or flops[0] == 0:
                fail("%s: %s at %s reaches no flip-flop" % (level, clock, corner))
                continue
            count, low, high, mean = flops
            line = "%s: %s at %s, %d flip-flops %.1f to %.1f ps, mean %.1f, skew %.1f ps" % (
                level, clock, corner, count, low, high, mean, high - low)
            macros = figures.get((clock, corner, "register-files"))
            if macros and macros[0]:
                line += "; %d register file pins %.1f to %.1f ps, mean %.1f, %.1f ps ahead" % (
                    macros[0], macros[1], macros[2], macros[3], mean - macros[3])
            blocks = figures.get((clock, corner, "blocks"))
            if blocks and blocks[0]:
                line += "; %d slice clock pins %.1f to %.1f ps, mean %.1f" % blocks
            passed(line)

            if clock == MACRO_CLOCK and not (macros and macros[0]):
                fail("%s: %s at %s reaches no register file clock pin" % (level, clock, corner))
            elif corner == MACRO_LEAD_CORNER and macros and macros[0]:
                lead = mean - macros[3]
                expect(abs(lead - MACRO_LEAD_PS) <= MACRO_LEAD_TOLERANCE_PS,
                       "%s: %s register files %.1f ps ahead of the flip-flops at %s (%.0f +- %.0f ps)" % (
                           level, clock, lead, corner, MACRO_LEAD_PS, MACRO_LEAD_TOLERANCE_PS))


# --------------------------------------------------------------------------
# Clock-path slew
# --------------------------------------------------------------------------

def check_clock_slew_limit(constraints):
    files = sorted(glob.glob(os.path.join(constraints, "*.sdc")))
    if not files:
        fail("no SDC under %s" % constraints)
        return
    limited = []
    for path in files:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                code = line.split("#", 1)[0]
                if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
                    limited.append("%s:%d" % (os.path.basename(path), number))

    # The tree's own slew is then a target of ours, which this script does
    # not measure yet, so the limit fails until it does
    if limited:
        fail("clock-path slew limit set (%s) but not measured here" % ", ".join(limited))
    else:
        passed("clock-path slew: not required, no set_max_transition -clock_path in %d SDC files under %s"
               % (len(files), constraints))


# --------------------------------------------------------------------------
# ECO revision against the base
# --------------------------------------------------------------------------

MAX_ECO_SHARE = 0.05
ECO_LEVELS = {"slice": ("rob_slice", "rob_slice_eco"), "top": ("rob_top", "rob_top_eco")}
TRANSLATION_BUSES = floorplan.TOP_EDGES["north"]
FLOP_MASTER = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
SINK_MASTER = re.compile(r"^(fakeregfile_|rob_slice$)")


def clock_net_names(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    names = set()
    for statement in (section.group(1) if section else "").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if name and re.search(r"\+\s+USE\s+CLOCK", statement):
            names.add(floorplan.unescape(name.group(1)))
    return names


# Cells on clock nets other than the sinks: buffers, inverters, gates and
# the register files' delay chain
def clock_cells(design, path):
    names = set()
    clocks = clock_net_names(path)
    for net in clocks:
        for instance, _ in design["nets"].get(net, []):
            component = design["components"].get(instance)
            if component and not FLOP_MASTER.match(component["master"]) and not SINK_MASTER.match(component["master"]):
                names.add(instance)
    return names, len(clocks)


def placed_cells(design):
    return {name: component for name, component in design["components"].items()
            if not component["master"].startswith(("FILLER", "DECAP"))}


def check_eco_level(level, base_path, eco_path):
    base = read_layout(level, base_path)
    eco = read_layout(level, eco_path)
    if base is None or eco is None:
        return
    print("%s: ECO %s against base %s" % (level, eco_path, base_path))

    expect(base["die"] == eco["die"], "%s ECO: outline %s unchanged (base %s)" % (level, eco["die"], base["die"]))

    # Changed instances
    before = placed_cells(base)
    after = placed_cells(eco)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    resized = sorted(name for name in set(after) & set(before) if after[name]["master"] != before[name]["master"])
    moved = sorted(name for name in set(after) & set(before)
                   if (after[name]["x"], after[name]["y"], after[name]["orient"])
                   != (before[name]["x"], before[name]["y"], before[name]["orient"]))
    changed = len(set(added) | set(resized) | set(moved))
    share = changed / len(before) if before else 1.0
    expect(before and share <= MAX_ECO_SHARE,
           "%s ECO: %d of %d instances changed, %.2f%% (%d added, %d resized, %d moved, %d removed; at most %.0f%%)"
           % (level, changed, len(before), 100 * share, len(added), len(resized), len(moved), len(removed),
              100 * MAX_ECO_SHARE))

    # Flip-flops
    new_flops = [name for name in added if FLOP_MASTER.match(after[name]["master"])]
    flops = sum(1 for component in after.values() if FLOP_MASTER.match(component["master"]))
    expect(not new_flops, "%s ECO: no flip-flop added, %d in all%s" % (
        level, flops, "" if not new_flops else " (%d added, first %s)" % (len(new_flops), new_flops[0])))

    # Clock tree cells
    base_clock, base_nets = clock_cells(base, base_path)
    eco_clock, eco_nets = clock_cells(eco, eco_path)
    differ = sorted((base_clock ^ eco_clock) | {
        name for name in base_clock & eco_clock
        if (after[name]["master"], after[name]["x"], after[name]["y"], after[name]["orient"])
        != (before[name]["master"], before[name]["x"], before[name]["y"], before[name]["orient"])})
    expect(base_clock and not differ,
           "%s ECO: %d clock cells on %d clock nets unchanged%s" % (
               level, len(eco_clock), eco_nets,
               "" if not differ else " (%d added, removed, resized or moved, first %s)" % (len(differ), differ[0])))

    # Pins: the translation pins of the top move, every other pin stays
    moving = {name for name in base["pins"] if level == "top" and floorplan.bus_of(name) in TRANSLATION_BUSES}
    def place(design, name):
        pin = design["pins"].get(name)
        return None if pin is None else (pin["x"], pin["y"], pin["layer"])

    kept = [name for name, pin in base["pins"].items() if name not in moving and not pin["supply"]]
    shifted = sorted(name for name in kept if place(eco, name) != place(base, name))
    expect(kept and not shifted, "%s ECO: %d other signal pins in place%s" % (
        level, len(kept), "" if not shifted else " (%d moved, first %s)" % (len(shifted), shifted[0])))
    if level == "top":
        check_translation_pins(base, eco)


# The ECO revision's top pins against the base: translation pins moved to
# the east edge, every other signal pin in place
def check_eco_pins(base, eco):
    def place(design, name):
        pin = design["pins"].get(name)
        return None if pin is None else (pin["x"], pin["y"], pin["layer"])

    kept = [name for name, pin in base["pins"].items()
            if floorplan.bus_of(name) not in TRANSLATION_BUSES and not pin["supply"]]
    shifted = sorted(name for name in kept if place(eco, name) != place(base, name))
    expect(kept and not shifted, "top ECO: %d other signal pins in place%s" % (
        len(kept), "" if not shifted else " (%d moved, first %s)" % (len(shifted), shifted[0])))
    check_translation_pins(base, eco)


# Translation pins on the east edge, south to north in the order that the
# base revision has on the north edge from west to east
def check_translation_pins(base, eco):
    def row(design, edge):
        pins = [(name, pin) for name, pin in design["pins"].items() if floorplan.bus_of(name) in TRANSLATION_BUSES]
        on_edge = [(name, pin) for name, pin in pins if floorplan.edge_of(pin, design["die"]) == edge]
        key = "x" if edge in ("north", "south") else "y"
        return len(pins), [name for name, pin in sorted(on_edge, key=lambda item: item[1][key])]

    base_count, base_order = row(base, "north")
    eco_count, eco_order = row(eco, "east")
    expect(base_count and len(base_order) == base_count,
           "top base: %d of %d translation pins on the north edge" % (len(base_order), base_count))
    expect(eco_count and len(eco_order) == eco_count,
           "top ECO: %d of %d translation pins on the east edge" % (len(eco_order), eco_count))
    first = next((index for index, (one, other) in enumerate(zip(base_order, eco_order)) if one != other), None)
    expect(eco_order == base_order,
           "top ECO: east edge order of the translation pins equals the base north order%s" % (
               "" if first is None else " (first difference at %d: %s, base %s)" % (
                   first, eco_order[first], base_order[first])))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the final layouts against the targets that sign-off "
                                                 "does not measure.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--constraints", default="constraints")
    parser.add_argument("--levels", default="slice,top")
    parser.add_argument("--clock-reports", default="build/targets",
                        help="folder with LEVEL_clocks.txt from check_targets.tcl")
    parser.add_argument("--placed", action="store_true",
                        help="read the placed DEF and netlist instead of the final ones")
    parser.add_argument("--def", dest="defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this DEF for a level")
    parser.add_argument("--netlist", dest="netlists", action="append", default=[], metavar="LEVEL=PATH",
                        help="read this netlist for a level")
    parser.add_argument("--eco-pins", metavar="PATH",
                        help="check the top's pins as the ECO revision's, against this base DEF")
    parser.add_argument("--eco", action="store_true",
                        help="compare the ECO revision with the base instead")
    parser.add_argument("--base-def", dest="base_defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="with --eco, read this base DEF for a level")
    parser.add_argument("--eco-def", dest="eco_defs", action="append", default=[], metavar="LEVEL=PATH",
                        help="with --eco, read this ECO DEF for a level")
    parser.add_argument("--pending", default=os.path.join("signoff", "pending"))
    parser.add_argument("--derivative", choices=sorted(floorplan.DERIVATIVES), default=None,
                        help="check a derivative's own macro counts and die outline")
    arguments = parser.parse_args()
    floorplan.read_pending(arguments.pending)
    if arguments.derivative:
        vars(floorplan).update(floorplan.DERIVATIVES[arguments.derivative])

    if arguments.eco:
        return main_eco(arguments)

    levels = [level for level in arguments.levels.split(",") if level]
    unknown = [level for level in levels if level not in LEVELS]
    if unknown:
        fail("unknown level %s" % unknown[0])
        levels = [level for level in levels if level in LEVELS]
    given = dict(item.split("=", 1) for item in arguments.defs)
    given_netlists = dict(item.split("=", 1) for item in arguments.netlists)

    masters = read_masters(arguments.build, levels)
    check_clock_slew_limit(arguments.constraints)

    for level in levels:
        design_name = LEVELS[level]["design"]
        folder = os.path.join(arguments.build, design_name)
        path = given.get(level, layout_path(arguments.build, level, arguments.placed))
        netlist = given_netlists.get(level, os.path.join(folder, "3_place.v" if arguments.placed else "final.v"))
        print("%s: layout %s, netlist %s" % (level, path, netlist))

        design = None
        if not os.path.exists(path):
            fail("%s: no layout %s" % (level, path))
        else:
            design = read_layout(level, path)
        if masters is not None and design is not None:
            listing = os.path.join(folder, "scan_chains.txt")
            if level == "slice":
                check_slice_floorplan(design, masters, listing, os.path.join(folder, "1_floorplan.def"),
                                      os.path.basename(path))
            elif arguments.eco_pins:
                if not os.path.exists(arguments.eco_pins):
                    fail("top: no base layout %s" % arguments.eco_pins)
                else:
                    check_top_floorplan(design, masters, listing, read_layout("top", arguments.eco_pins))
            else:
                check_top_floorplan(design, masters, listing)

        check_slvt_share(level, netlist)
        check_clocks(level, os.path.join(arguments.clock_reports, "%s_clocks.txt" % design_name), arguments.placed)

    print("%d passed, %d failed, %d open" % (len(floorplan.passes), len(floorplan.failures), len(floorplan.opened)))
    return 1 if floorplan.failures else 0


def main_eco(arguments):
    levels = [level for level in arguments.levels.split(",") if level]
    base_defs = dict(item.split("=", 1) for item in arguments.base_defs)
    eco_defs = dict(item.split("=", 1) for item in arguments.eco_defs)
    for level in levels:
        if level not in ECO_LEVELS:
            fail("unknown level %s" % level)
            continue
        base_name, eco_name = ECO_LEVELS[level]
        base_path = base_defs.get(level, os.path.join(arguments.build, base_name, "final.def"))
        eco_path = eco_defs.get(level, os.path.join(arguments.build, eco_name, "final.def"))
        missing = [path for path in (base_path, eco_path) if not os.path.exists(path)]
        if missing:
            fail("%s ECO: no layout %s" % (level, missing[0]))
            continue
        check_eco_level(level, base_path, eco_path)

    print("%d passed, %d failed" % (len(floorplan.passes), len(floorplan.failures)))
    return 1 if floorplan.failures or not floorplan.passes else 0


if __name__ == "__main__":
    sys.exit(main())
