#!/usr/bin/env python3
# ==========================================================================
# spare_report.py : spare cell islands of a placed level
# ==========================================================================

import argparse
import gzip
import math
import re
import sys
import traceback

# --------------------------------------------------------------------------
# Island mix
# --------------------------------------------------------------------------

# kind     master     per island
ISLAND_MIX = [
    ("ff",    "SDFHx1",  2),
    ("inv",   "INVx1",   3),
    ("nand2", "NAND2x1", 2),
    ("nor2",  "NOR2x1",  2),
    ("aoi21", "AOI21x1", 1),
    ("oai21", "OAI21x1", 1),
    ("xor2",  "XOR2x1",  1),
    ("bufa",  "BUFx2",   1),
    ("bufb",  "BUFx4",   1),
    ("tielo", "TIELOx1", 1),
]
TIE_KIND = "tielo"
FLIP_FLOP_KIND = "ff"
MIN_FLIP_FLOPS = 2

KINDS = [kind for kind, _, _ in ISLAND_MIX]
SPARE_KINDS = [kind for kind in KINDS if kind != TIE_KIND]
MIX_MASTER = {kind: master for kind, master, _ in ISLAND_MIX}
MIX_COUNT = {kind: count for kind, _, count in ISLAND_MIX}

SPARE_PREFIX = "spare_"
SPARE_NAME = re.compile(r"spare_i(\d{2,})_(%s)_(\d+)$" % "|".join(KINDS))
VT_SUFFIX = re.compile(r"_ASAP7_75t_(?:R|L|SL)$")

# Inputs that a free spare may leave off its tie net
UNTIED_INPUTS = {"CLK", "SE", "SI"}

PHYSICAL_PREFIXES = ("FILLER", "TAPCELL", "DECAP")
PHYSICAL_SUBCLASSES = {"SPACER", "WELLTAP", "ENDCAP", "ANTENNACELL"}

# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def read_lefs(paths, faults):
    masters = {}
    for path in paths:
        try:
            handle = open_text(path)
        except OSError as error:
            faults.append("cannot read LEF %s (%s)" % (path, error.strerror))
            continue
        with handle:
            name = None
            macro = None
            pin_name = None
            pin = None
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if macro is None:
                    if key == "MACRO" and len(words) > 1:
                        name = words[1]
                        macro = {"class": None, "size": None, "pins": {}}
                        masters[name] = macro
                    continue
                if pin is not None:
                    if key == "END" and len(words) > 1 and words[1] == pin_name:
                        pin = None
                    elif key == "DIRECTION":
                        pin["direction"] = words[1]
                    elif key == "USE":
                        pin["use"] = words[1]
                    continue
                if key == "PIN" and len(words) > 1:
                    pin_name = words[1]
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][pin_name] = pin
                elif key == "CLASS" and macro["class"] is None:
                    macro["class"] = [word for word in words[1:] if word != ";"]
                elif key == "SIZE" and len(words) >= 4:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == name:
                    macro = None
    return masters


def master_role(name, macro):
    if macro is None or not macro["class"] or macro["size"] is None:
        return "unknown"
    kind = macro["class"]
    if kind[0] == "CORE":
        if name.startswith(PHYSICAL_PREFIXES) or (len(kind) > 1 and kind[1] in PHYSICAL_SUBCLASSES):
            return "physical"
        return "standard"
    if kind[0] == "ENDCAP":
        return "physical"
    if kind[0] == "BLOCK":
        return "macro"
    return "other"


def checked_inputs(macro):
    pins = []
    for pin_name, pin in macro["pins"].items():
        if pin["direction"] == "OUTPUT" or pin["use"] in ("POWER", "GROUND"):
            continue
        if pin_name in UNTIED_INPUTS:
            continue
        pins.append(pin_name)
    return sorted(pins)


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

DEF_STATEMENTS = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY",
                  "UNITS", "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID", "COMPONENTMASKSHIFT"}
DEF_SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                        "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*?)\s*;$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)(?=\s|$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)")
CONNECTION_LIST = re.compile(r"((?:\s*\([^()]*\))*)\s*(.*)$", re.S)
ROTATED = {"E", "W", "FE", "FW"}


class Level:
    def __init__(self):
        self.design = None
        self.units = None
        self.die = None
        self.sections = set()
        self.component_count = None
        self.components_read = 0
        self.net_count = None
        self.nets_read = 0
        self.ended = False
        self.unparsed = []
        self.unplaced = []
        self.unknown_masters = {}
        self.macros = 0
        self.standard_cells = 0
        self.standard_area = 0.0
        self.cells = []
        self.spares = {}
        self.spare_nets = {}


def unescape(name):
    return name.replace("\\", "")


def note_unparsed(level, number, text):
    level.unparsed.append((number, text.strip()[:100]))


def add_component(level, masters, roles, statement, number):
    match = COMPONENT.match(statement)
    if not match or (match.group(3) and not match.group(3).lstrip().startswith("+")):
        note_unparsed(level, number, statement)
        return
    name, master_name, options = match.groups()
    level.components_read += 1

    role = roles.get(master_name)
    if role is None:
        role = master_role(master_name, masters.get(master_name))
        roles[master_name] = role
    if role == "unknown":
        level.unknown_masters.setdefault(master_name, []).append(unescape(name))
        return
    if role == "physical" or role == "other":
        return
    if role == "macro":
        level.macros += 1
        return

    place = PLACEMENT.search(options)
    if not place:
        if "UNPLACED" in options or ("PLACED" not in options and "FIXED" not in options):
            level.unplaced.append(unescape(name))
        else:
            note_unparsed(level, number, statement)
        return
    width, height = masters[master_name]["size"]
    if place.group(3) in ROTATED:
        width, height = height, width
    x = int(place.group(1)) / level.units + width / 2.0
    y = int(place.group(2)) / level.units + height / 2.0

    level.standard_cells += 1
    level.standard_area += width * height
    if name.startswith(SPARE_PREFIX):
        level.spares[name] = (master_name, x, y, width * height)
    else:
        level.cells.append((name, x, y))


def read_def(path, masters):
    level = Level()
    roles = {}
    section = None
    section_end = None
    statement = ""
    statement_line = 0
    net = None
    connecting = False
    in_net = False

    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):

            # Nets, where nearly all lines are routing
            if section == "NETS":
                text = line.lstrip()
                first = text[:1]
                if first == "-":
                    if in_net:
                        note_unparsed(level, number, text)
                    level.nets_read += 1
                    words = text.split(None, 2)
                    if len(words) < 2:
                        note_unparsed(level, number, text)
                        continue
                    net = words[1]
                    head = words[2] if len(words) > 2 else ""
                    connecting = True
                    in_net = True
                elif text.startswith("END NETS"):
                    if in_net:
                        note_unparsed(level, number, text)
                    section = None
                    continue
                elif not in_net:
                    if text.strip():
                        note_unparsed(level, number, text)
                    continue
                elif connecting and first == "(":
                    head = text
                else:
                    head = ""
                    connecting = False
                if head:
                    pairs, rest = CONNECTION_LIST.match(head).groups()
                    if SPARE_PREFIX in pairs:
                        level.spare_nets.setdefault(net, []).extend(CONNECTION.findall(pairs))
                    if rest:
                        connecting = False
                        if rest[0] not in "+;":
                            note_unparsed(level, number, text)
                if text.rstrip().endswith(";"):
                    in_net = False
                    connecting = False
                continue

            # Components
            if section == "COMPONENTS":
                text = line.strip()
                if text.startswith("END COMPONENTS"):
                    if statement:
                        note_unparsed(level, statement_line, statement)
                        statement = ""
                    section = None
                    continue
                if not text:
                    continue
                if statement:
                    statement += " " + text
                else:
                    if not text.startswith("-"):
                        note_unparsed(level, number, text)
                        continue
                    statement = text
                    statement_line = number
                if statement.endswith(";"):
                    add_component(level, masters, roles, statement, statement_line)
                    statement = ""
                continue

            # Sections the report does not use
            if section is not None:
                if line.lstrip().startswith(section_end):
                    section = None
                continue

            # Top-level statements
            text = line.strip()
            if statement:
                statement += " " + text
                if not statement.endswith(";"):
                    continue
                text = statement
                statement = ""
            if not text or text.startswith("#"):
                continue
            words = text.split()
            key = words[0]
            if key == "END" and len(words) > 1 and words[1] == "DESIGN":
                level.ended = True
                break
            if key == "COMPONENTS" or key == "NETS":
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    note_unparsed(level, number, text)
                    continue
                if key == "COMPONENTS":
                    level.component_count = int(words[1])
                else:
                    level.net_count = int(words[1])
                if key == "COMPONENTS" and level.units is None:
                    note_unparsed(level, number, "COMPONENTS before UNITS")
                    continue
                level.sections.add(key)
                section = key
                continue
            if key in DEF_SKIPPED_SECTIONS or key == "BEGINEXT":
                section = key
                section_end = "ENDEXT" if key == "BEGINEXT" else "END " + key
                continue
            if key not in DEF_STATEMENTS:
                note_unparsed(level, number, text)
                continue
            if not text.endswith(";"):
                statement = text
                statement_line = number
                continue
            if key == "DESIGN" and len(words) > 1:
                level.design = words[1]
            elif key == "UNITS":
                if len(words) >= 4 and words[1:3] == ["DISTANCE", "MICRONS"] and words[3].isdigit():
                    level.units = float(words[3])
                    level.sections.add("UNITS")
                else:
                    note_unparsed(level, number, text)
            elif key == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", text)]
                if len(numbers) >= 4 and level.units:
                    level.die = [value / level.units for value in numbers[:4]]

    if section is not None:
        note_unparsed(level, number, "end of file inside %s" % section)
    return level


# --------------------------------------------------------------------------
# Islands
# --------------------------------------------------------------------------

def base_master(master_name):
    return VT_SUFFIX.sub("", master_name)


def sort_key(island):
    return (int(island), island)


def build_islands(level, faults):
    islands = {}
    misnamed = []
    wrong_master = []
    for name, (master_name, x, y, area) in level.spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(unescape(name))
            continue
        island, kind, _ = match.groups()
        if base_master(master_name) != MIX_MASTER[kind]:
            wrong_master.append("%s is %s" % (name, master_name))
            continue
        members = islands.setdefault(island, {"cells": [], "kinds": {}})
        members["cells"].append((name, kind, master_name, x, y, area))
        members["kinds"][kind] = members["kinds"].get(kind, 0) + 1

    if misnamed:
        faults.append("%d spare names outside spare_i<NN>_<kind>_<k> (%s)"
                      % (len(misnamed), ", ".join(misnamed[:5])))
    if wrong_master:
        faults.append("%d spares whose master is not that of their kind (%s)"
                      % (len(wrong_master), ", ".join(wrong_master[:5])))

    # Centre and spread
    for members in islands.values():
        cells = members["cells"]
        members["x"] = sum(cell[3] for cell in cells) / len(cells)
        members["y"] = sum(cell[4] for cell in cells) / len(cells)
        members["radius"] = max(math.hypot(cell[3] - members["x"], cell[4] - members["y"]) for cell in cells)
    return islands


def tie_nets(level, masters, islands):
    ties = {}
    for island, members in islands.items():
        for name, kind, master_name, _, _, _ in members["cells"]:
            if kind == TIE_KIND:
                ties[name] = (island, master_name)
    nets = {}
    for net, connections in level.spare_nets.items():
        for inst, pin in connections:
            tie = ties.get(inst)
            if tie and masters[tie[1]]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                nets.setdefault(net, set()).add(tie[0])
    return nets


def classify_spares(level, masters, islands):
    tied = tie_nets(level, masters, islands)
    pin_net = {}
    for net, connections in level.spare_nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    usage = {}
    open_inputs = []
    for island, members in islands.items():
        members["free"] = 0
        for name, kind, master_name, _, _, _ in members["cells"]:
            if kind == TIE_KIND:
                continue
            nets = [pin_net.get((name, pin)) for pin in checked_inputs(masters[master_name])]
            if None in nets:
                open_inputs.append(name)
            free = all(net is not None and island in tied.get(net, ()) for net in nets)
            entry = usage.setdefault((kind, master_name), [0, 0])
            entry[0 if free else 1] += 1
            if free:
                members["free"] += 1
    return usage, open_inputs


def distances(level, islands):
    centres = [(members["x"], members["y"], island) for island, members in islands.items()]
    measured = []
    for name, x, y in level.cells:
        best = None
        nearest = None
        for centre_x, centre_y, island in centres:
            square = (x - centre_x) ** 2 + (y - centre_y) ** 2
            if best is None or square < best:
                best = square
                nearest = island
        measured.append((math.sqrt(best), name, x, y, nearest))
    return measured


def percentile(values, fraction):
    ordered = sorted(values)
    index = max(0, math.ceil(fraction * len(ordered)) - 1)
    return ordered[index]


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def report(level_name, path, level, masters, arguments, faults):
    lines = []

    def say(text=""):
        lines.append(text)

    # DEF faults
    for section in ("UNITS", "COMPONENTS", "NETS"):
        if section not in level.sections:
            faults.append("DEF has no %s section" % section)
    if not level.ended:
        faults.append("DEF ends before END DESIGN")
    if level.component_count is not None and level.components_read != level.component_count:
        faults.append("COMPONENTS declares %d, %d read" % (level.component_count, level.components_read))
    if level.net_count is not None and level.nets_read != level.net_count:
        faults.append("NETS declares %d, %d read" % (level.net_count, level.nets_read))
    for number, text in level.unparsed[:5]:
        faults.append("unparsed DEF line %d: %s" % (number, text))
    if len(level.unparsed) > 5:
        faults.append("%d more unparsed DEF lines" % (len(level.unparsed) - 5))
    for master_name, names in sorted(level.unknown_masters.items()):
        faults.append("master %s of %d components (%s) is in no LEF" % (master_name, len(names), names[0]))
    if level.unplaced:
        faults.append("%d standard cells without placement (%s)" % (len(level.unplaced), level.unplaced[0]))

    # Islands and their use
    islands = build_islands(level, faults)
    usage, open_inputs = classify_spares(level, masters, islands)
    spare_count = sum(sum(entry) for entry in usage.values())
    tie_count = sum(members["kinds"].get(TIE_KIND, 0) for members in islands.values())
    spare_area = sum(cell[5] for members in islands.values() for cell in members["cells"]
                     if cell[1] != TIE_KIND)

    say("Spare cells of %s" % level_name)
    say("  DEF              %s" % path)
    if level.die:
        say("  die              %.3f x %.3f um" % (level.die[2] - level.die[0], level.die[3] - level.die[1]))
    say()

    # Spares by kind
    say("%-7s %-24s %6s %6s %6s" % ("kind", "master", "count", "free", "used"))
    for kind in SPARE_KINDS:
        for (entry_kind, master_name), (free, used) in sorted(usage.items()):
            if entry_kind == kind:
                say("%-7s %-24s %6d %6d %6d" % (kind, master_name, free + used, free, used))
    free_total = sum(entry[0] for entry in usage.values())
    say("%-7s %-24s %6d %6d %6d" % ("total", "", spare_count, free_total, spare_count - free_total))
    say("%-7s %-24s %6d" % (TIE_KIND, "(island ties)", tie_count))
    if open_inputs:
        say("spares with an input on no net: %d (%s)" % (len(open_inputs), ", ".join(open_inputs[:5])))
    say()

    # Share of the standard cells
    count_share = 100.0 * spare_count / level.standard_cells if level.standard_cells else 0.0
    area_share = 100.0 * spare_area / level.standard_area if level.standard_area else 0.0
    say("standard cells   %8d   %12.3f um2" % (level.standard_cells, level.standard_area))
    say("spares           %8d   %12.3f um2" % (spare_count, spare_area))
    say("spare share      %8.2f %%  %10.2f %% of area" % (count_share, area_share))
    say("macros           %8d" % level.macros)
    say("islands          %8d" % len(islands))
    say()

    # Islands
    if islands:
        say("%-7s %9s %9s %7s  %s %5s %5s" % ("island", "x um", "y um", "radius",
                                             " ".join("%5s" % kind for kind in KINDS), "ffs", "free"))
        for island in sorted(islands, key=sort_key):
            members = islands[island]
            counts = " ".join("%5d" % members["kinds"].get(kind, 0) for kind in KINDS)
            say("i%-6s %9.3f %9.3f %7.3f  %s %5d %5d" % (island, members["x"], members["y"], members["radius"],
                                                       counts, members["kinds"].get(FLIP_FLOP_KIND, 0),
                                                       members["free"]))
        say()

    # Island mix
    for island in sorted(islands, key=sort_key):
        members = islands[island]
        for kind in KINDS:
            if members["kinds"].get(kind, 0) < MIX_COUNT[kind]:
                faults.append("island i%s has %d %s, the mix asks %d" % (island, members["kinds"].get(kind, 0),
                                                                        kind, MIX_COUNT[kind]))
        if members["kinds"].get(FLIP_FLOP_KIND, 0) < MIN_FLIP_FLOPS:
            faults.append("island i%s has %d flip-flops, fewer than %d"
                          % (island, members["kinds"].get(FLIP_FLOP_KIND, 0), MIN_FLIP_FLOPS))

    # Distance to the nearest island
    farthest = None
    percentile_99 = None
    if islands and level.cells:
        measured = distances(level, islands)
        farthest = max(measured)
        percentile_99 = percentile([entry[0] for entry in measured], 0.99)
        say("distance to the nearest island, over %d cells" % len(measured))
        say("  largest        %8.3f um  %s at (%.3f, %.3f), nearest i%s" % (farthest[0], unescape(farthest[1]),
                                                                          farthest[2], farthest[3], farthest[4]))
        say("  99th pct       %8.3f um" % percentile_99)
        say()
        if farthest[0] > arguments.max_distance:
            faults.append("%s lies %.3f um from the nearest island, over %.1f um" % (unescape(farthest[1]), farthest[0],
                                                                                    arguments.max_distance))
    elif islands:
        faults.append("no standard cells outside the islands to measure")

    # Amount
    if spare_count == 0:
        faults.append("no spare cells found")
    low, high = arguments.share
    if not low <= count_share <= high:
        faults.append("spares are %.2f %% of standard cells, outside %.1f to %.1f %%" % (count_share, low, high))

    # Verdict
    if faults:
        for fault in faults:
            say("spare_report: FAIL %s: %s" % (level_name, fault))
    else:
        say("spare_report: PASS %s: %d spares in %d islands, %.2f %% of %d standard cells (%.2f %% of area), "
            "farthest cell %.3f um, 99th percentile %.3f um, %d free"
            % (level_name, spare_count, len(islands), count_share, level.standard_cells, area_share,
               farthest[0], percentile_99, free_total))
    return lines, bool(faults)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Report the spare cell islands of a placed or routed level.")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out")
    parser.add_argument("--max-distance", type=float, default=25.0)
    parser.add_argument("--share", type=float, nargs=2, default=[1.0, 3.0], metavar=("LOW", "HIGH"))
    parser.add_argument("--level")
    parser.add_argument("--complex-pairs", action="store_true",
                        help="islands of revision B0: two AOI21, two OAI21 and two inverters each")
    arguments = parser.parse_args()
    if arguments.complex_pairs:
        MIX_COUNT.update({"inv": 2, "aoi21": 2, "oai21": 2})

    faults = []
    masters = read_lefs(arguments.lef, faults)
    try:
        level = read_def(arguments.def_path, masters)
    except OSError as error:
        faults.append("cannot read DEF %s (%s)" % (arguments.def_path, error.strerror))
        level = None
    level_name = arguments.level or (level.design if level and level.design else "level")

    if level is None:
        lines = ["spare_report: FAIL %s: %s" % (level_name, fault) for fault in faults]
        failed = True
    else:
        lines, failed = report(level_name, arguments.def_path, level, masters, arguments, faults)

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        traceback.print_exc()
        print("spare_report: FAIL %s" % error)
        sys.exit(1)
