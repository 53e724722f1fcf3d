#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py : placed layout against floorplan and scan targets
# ==========================================================================

import argparse
import glob
import gzip
import os
import re
import sys

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

SLICE_UTILIZATION = 0.56
UTILIZATION_TOLERANCE = 0.01
SLICE_ASPECT = 1.6
ASPECT_TOLERANCE = 0.02
MAX_CHANNEL_UM = 10.0
MAX_CHAIN_LENGTH = 400
MACRO_HALO_UM = 1.0
SLICE_MACROS = {"fakeregfile_128x64": 6, "fakeregfile_64x64": 1}
SLICE_MACRO_ORIENTS = ["FN", "N", "FN", "N", "FN", "N", "FN"]
TOP_MACROS = {"fakeregfile_128x64": 2, "rob_slice": 4}
SLICE_CHAINS = {"clk": list(range(12))}
TOP_CHAINS = {"clk": list(range(48, 70)), "ring_clk": [70]}
TOP_OUTLINE_UM = (465.264, 103.680)

# Derivative E192 (specification, sections 17.3 and 17.7): descriptor bank
# 1, the next pointers and the entry table on 64x64, and the die derived
# from its own slice
DERIVATIVES = {
    "e192": {
        "SLICE_MACROS": {"fakeregfile_128x64": 3, "fakeregfile_64x64": 4},
        "TOP_OUTLINE_UM": (438.048, 99.360),
    },
}
TOP_AREA_MAX_UM2 = 50000.0
TOP_SEQUENCE_X_UM = [20.736, 37.088]
TOP_ECO_SPAN_UM = 2.508 + 45.776
TOP_WEST_INTERFACE = ["clk", "rst_n", "ring_clk", "ring_rst_n", "wr_valid", "wr_ready", "wr_data",
                      "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data"]
TOP_SCAN = ["scan_en", "scan_in", "scan_out"]
ROUTING_LAYERS = {"slice": "M2-M6", "top": "M2-M7"}
SUPPLY_PIN_LAYERS = {"slice": "M6", "top": "M7"}

SLICE_WEST_PORTS = ["alloc_valid", "alloc_flow", "alloc_fields", "tag_valid", "tag_entry",
                    "entry_freed", "now_age"]
SLICE_EAST_PORTS = ["rel_valid", "rel_error", "rel_faulted", "rel_flow", "rel_age",
                    "rel_addr", "rel_fields"]
TOP_EDGES = {
    "west": ["clk", "rst_n", "ring_clk", "ring_rst_n", "wr_valid", "wr_ready", "wr_data",
             "ring_in_valid", "ring_in_data", "ring_out_valid", "ring_out_data",
             "scan_en", "scan_in", "scan_out"],
    "north": ["xlt_req_valid", "xlt_req_ready", "xlt_req_data",
              "xlt_rsp_valid", "xlt_rsp_ready", "xlt_rsp_data"],
    "east": ["dma_valid", "dma_ready", "dma_data", "err_valid", "err_ready", "err_data"],
}

failures = []
passes = []
opened = []

# Rows of the pending list that this check honours, as the sign-off command
# honours its own: a miss under such a row is reported open and does not
# fail the check, and a row with nothing failing under it fails
PENDING_ROWS = {"floorplan-utilization"}
pending = {}


def fail(message):
    failures.append(message)
    print("FAIL " + message)


def passed(message):
    passes.append(message)
    print("pass " + message)


def expect(condition, message):
    if condition:
        passed(message)
    else:
        fail(message)


def expect_pending(row, condition, message):
    if row not in pending:
        expect(condition, message)
    elif condition:
        fail("%s; nothing fails under the pending row %s: remove the row" % (message, row))
    else:
        opened.append(message)
        print("OPEN %s (pending: %s)" % (message, pending[row]))


def read_pending(path):
    if not os.path.exists(path):
        fail("no pending list %s" % path)
        return
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            row, _, reason = line.strip().partition(" ")
            if row in PENDING_ROWS:
                pending[row] = reason.strip()


# --------------------------------------------------------------------------
# LEF and DEF reading
# --------------------------------------------------------------------------

def read_lef_masters(paths):
    masters = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            name = None
            pin = None
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    def section(name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                          statement, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][unescape(name)] = {
                "master": master, "x": int(x) / scale, "y": int(y) / scale, "orient": orient}
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", statement)
            if match:
                design["components"][unescape(match.group(1))] = {
                    "master": match.group(2), "x": None, "y": None, "orient": None}

    for statement in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", statement)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        special = "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement
        design["pins"][unescape(name.group(1))] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "supply": special,
        }

    for statement in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", statement)
        if not name:
            continue
        terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
        design["nets"][unescape(name.group(1))] = [(unescape(inst), unescape(pin)) for inst, pin in terms]

    for match in re.finditer(r"PLACEMENT(.*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES")):
        design["blockages"].append(tuple(int(value) / scale for value in match.groups()[1:]))
    return design


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def is_synchronizer_stage(name):
    return re.search(r"meta_q(_reg)?(\[[0-9]+\])?(\$_\w+)?$", name) is not None


def macros_of(design, masters):
    found = []
    for name, component in design["components"].items():
        info = masters.get(component["master"])
        if info and info["class"].startswith("BLOCK"):
            found.append((name, component))
    return found


def check_utilization(level, design, masters):
    die = design["die"]
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    area = 0.0
    for component in design["components"].values():
        info = masters.get(component["master"])
        if info is None:
            fail("%s: no LEF for master %s" % (level, component["master"]))
            return
        if "WELLTAP" in info["class"] or "ENDCAP" in info["class"]:
            continue
        area += info["size"][0] * info["size"][1]
    utilization = area / core_area
    expect_pending("floorplan-utilization", abs(utilization - SLICE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                   "%s: utilization after scan %.1f%% (target %.0f%%)" % (level, 100 * utilization, 100 * SLICE_UTILIZATION))


def check_slice_outline(design):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    expect(abs(width / height - SLICE_ASPECT) <= ASPECT_TOLERANCE,
           "slice: outline %.3f x %.3f um, aspect %.3f (target %.1f)" % (width, height, width / height, SLICE_ASPECT))


def check_macro_counts(level, macros, expected):
    counts = {}
    for _, component in macros:
        counts[component["master"]] = counts.get(component["master"], 0) + 1
    expect(counts == expected, "%s: macros %s (expected %s)" % (level, counts, expected))


def check_slice_macros(design, masters):
    macros = [item for item in macros_of(design, masters) if item[1]["master"].startswith("fakeregfile")]
    check_macro_counts("slice", macros, SLICE_MACROS)
    ordered = sorted(macros, key=lambda item: item[1]["x"])
    orients = [component["orient"] for _, component in ordered]
    expect(orients == SLICE_MACRO_ORIENTS,
           "slice: macro orientations west to east %s (expected %s)" % (orients, SLICE_MACRO_ORIENTS))
    south = all(abs(component["y"] - design["die"][1]) < 1e-6 for _, component in macros)
    expect(south, "slice: every macro flush with the south edge")
    names = [name for name, _ in ordered]
    middle = names[2:5]
    expect(len(names) == 7 and all(re.search(r"next|tail|head|entry_table", name) for name in middle),
           "slice: next-pointer and flow-state macros in the middle %s" % middle)
    check_macro_gaps("slice", ordered, masters)


def check_macro_gaps(level, ordered, masters):
    for (left_name, left), (right_name, right) in zip(ordered, ordered[1:]):
        left_end = left["x"] + masters[left["master"]]["size"][0]
        gap = right["x"] - left_end
        if gap < -1e-6:
            fail("%s: macros %s and %s overlap" % (level, left_name, right_name))
        elif left["orient"] == "FN" and right["orient"] == "N":
            expect(gap <= MAX_CHANNEL_UM, "%s: pin channel %s | %s is %.2f um" % (level, left_name, right_name, gap))


def check_halos(level, design, masters, macros):
    crowded = []
    for name, component in design["components"].items():
        info = masters.get(component["master"])
        if info is None or info["class"].startswith("BLOCK") or component["x"] is None:
            continue
        width, height = info["size"]
        for macro_name, macro in macros:
            macro_width, macro_height = masters[macro["master"]]["size"]
            inside_x = component["x"] + width > macro["x"] - MACRO_HALO_UM + 1e-3 and \
                component["x"] < macro["x"] + macro_width + MACRO_HALO_UM - 1e-3
            inside_y = component["y"] + height > macro["y"] - MACRO_HALO_UM + 1e-3 and \
                component["y"] < macro["y"] + macro_height + MACRO_HALO_UM - 1e-3
            if inside_x and inside_y:
                crowded.append((name, macro_name))
                break
    expect(not crowded, "%s: no cell inside a %.1f um macro halo%s" % (
        level, MACRO_HALO_UM, "" if not crowded else " (%d, first %s at %s)" % (len(crowded), *crowded[0])))


def check_slice_channel_keepouts(design, masters):
    macros = sorted([item for item in macros_of(design, masters)], key=lambda item: item[1]["x"])
    channels = 0
    covered = 0
    for (_, left), (_, right) in zip(macros, macros[1:]):
        if left["orient"] == "FN" and right["orient"] == "N":
            channels += 1
            left_end = left["x"] + masters[left["master"]]["size"][0]
            if any(box[0] >= left_end - 1e-6 and box[2] <= right["x"] + 1e-6 for box in design["blockages"]):
                covered += 1
    expect(channels > 0 and covered == channels,
           "slice: %d of %d pin channels keep a partial placement blockage" % (covered, channels))


def edge_of(pin, die):
    distances = {
        "west": abs(pin["x"] - die[0]),
        "east": abs(die[2] - pin["x"]),
        "south": abs(pin["y"] - die[1]),
        "north": abs(die[3] - pin["y"]),
    }
    return min(distances, key=distances.get)


def bus_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def check_slice_pins(design):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"] and pin["x"] is not None}
    sides = {name: edge_of(pin, die) for name, pin in signal.items()}
    off_north = sorted(name for name, side in sides.items() if side != "north")
    expect(not off_north, "slice: all %d signal pins on the north edge%s" % (
        len(signal), "" if not off_north else " (%d not, first %s)" % (len(off_north), off_north[0])))
    west = [pin["x"] for name, pin in signal.items() if bus_of(name) in SLICE_WEST_PORTS]
    east = [pin["x"] for name, pin in signal.items() if bus_of(name) in SLICE_EAST_PORTS]
    expect(west and east and max(west) < min(east),
           "slice: request and tag pins west of release pins")
    clock = signal.get("clk")
    expect(clock is not None and abs(clock["x"] - (die[0] + die[2]) / 2) < 0.25 * (die[2] - die[0]),
           "slice: clock pin in the middle of the edge")


def check_top_pins(design):
    die = design["die"]
    wrong = []
    for name, pin in design["pins"].items():
        if pin["supply"] or pin["x"] is None:
            continue
        side = edge_of(pin, die)
        for edge, buses in TOP_EDGES.items():
            if bus_of(name) in buses and side != edge:
                wrong.append("%s on %s, not %s" % (name, side, edge))
    expect(not wrong, "top: pins on their interface edges%s" % ("" if not wrong else " (%d wrong, first %s)" % (len(wrong), wrong[0])))
    translation = [pin["x"] for name, pin in design["pins"].items() if bus_of(name) in TOP_EDGES["north"]]
    expect(translation and min(translation) > (die[0] + die[2]) / 2,
           "top: translation pins at the east end of the north edge")


def check_top_outline(design, masters):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    expect(abs(width - TOP_OUTLINE_UM[0]) < 1e-3 and abs(height - TOP_OUTLINE_UM[1]) < 1e-3,
           "top: outline %.3f x %.3f um (derived %.3f x %.3f)" % ((width, height) + TOP_OUTLINE_UM))
    expect(width * height <= TOP_AREA_MAX_UM2,
           "top: die area %.1f um2 (at most %.0f)" % (width * height, TOP_AREA_MAX_UM2))
    sequence = sorted(component["x"] for _, component in macros_of(design, masters)
                      if component["master"].startswith("fakeregfile"))
    expect(len(sequence) == len(TOP_SEQUENCE_X_UM)
           and all(abs(x - target) < 1e-3 for x, target in zip(sequence, TOP_SEQUENCE_X_UM)),
           "top: sequence macros at x %s um (derived %s)" % (
               ["%.3f" % x for x in sequence], ["%.3f" % x for x in TOP_SEQUENCE_X_UM]))
    slice_height = masters["rob_slice"]["size"][1]
    pins = {name: pin for name, pin in design["pins"].items() if not pin["supply"] and pin["x"] is not None}
    interface = [pin["y"] for name, pin in pins.items() if bus_of(name) in TOP_WEST_INTERFACE]
    scan = [pin["y"] for name, pin in pins.items() if bus_of(name) in TOP_SCAN]
    expect(interface and min(interface) >= slice_height,
           "top: west interface pins beside the spine (lowest at %.3f um, spine from %.3f um)" % (
               min(interface) if interface else float("nan"), slice_height))
    expect(scan and max(scan) < slice_height,
           "top: scan pins beside slice 0 (highest at %.3f um)" % (max(scan) if scan else float("nan")))
    east = [pin["y"] for name, pin in pins.items() if bus_of(name) in TOP_EDGES["east"]]
    free_from = die[3] - TOP_ECO_SPAN_UM
    expect(east and max(east) <= free_from + 0.025,
           "top: east pins at or below %.3f um, the rest kept for the ECO revision (highest at %.3f um)" % (
               free_from, max(east) if east else float("nan")))


def check_top_channels(design, masters):
    die = design["die"]
    slices = sorted([item for item in macros_of(design, masters) if item[1]["master"] == "rob_slice"],
                    key=lambda item: item[1]["x"])
    check_macro_counts("top", macros_of(design, masters), TOP_MACROS)
    widths = []
    for (_, left), (_, right) in zip(slices, slices[1:]):
        widths.append(right["x"] - left["x"] - masters["rob_slice"]["size"][0])
    if slices:
        last = slices[-1][1]
        widths.append(die[2] - last["x"] - masters["rob_slice"]["size"][0])
    expect(widths and all(0 <= width <= MAX_CHANNEL_UM + 1e-6 for width in widths),
           "top: channels between slices and east of slice 3 %s um (at most %.0f)" % (
               ["%.2f" % width for width in widths], MAX_CHANNEL_UM))
    expect(all(abs(component["y"] - die[1]) < 1e-6 for _, component in slices),
           "top: slices in one row on the south edge")
    sequence = [item for item in macros_of(design, masters) if item[1]["master"].startswith("fakeregfile")]
    north = all(abs(component["y"] + masters[component["master"]]["size"][1] - die[3]) < 1e-6
                for _, component in sequence)
    west = all(component["x"] < 0.25 * (die[2] - die[0]) for _, component in sequence)
    orients = [component["orient"] for _, component in sorted(sequence, key=lambda item: item[1]["x"])]
    expect(north and west and orients == ["FN", "N"],
           "top: sequence macros flush north at the west end, facing (%s)" % orients)


def clock_source(design, masters, instance, pin_to_net, drivers):
    net = pin_to_net.get((instance, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        net = pin_to_net.get((driver, "CLK")) or pin_to_net.get((driver, "A"))
    return None


def through_buffers(design, pin_to_net, drivers, net, target=None):
    """Port or instance that drives a net through buffers (the kit's hold
    cells HB*xp67 among them) and inverter pairs; None where an odd number
    of inverters lies between."""
    inversions = 0
    found = None
    for _ in range(64):
        if net is None:
            break
        ports = [pin for inst, pin in design["nets"].get(net, []) if inst == "PIN"]
        if ports and target is None:
            found = ports[0]
            break
        driver = drivers.get(net)
        if driver is None:
            break
        master = design["components"][driver]["master"]
        if driver == target or not master.startswith(("BUF", "INV", "HB")):
            found = driver
            break
        if master.startswith("INV"):
            inversions += 1
        net = pin_to_net.get((driver, "A"))
    return found if inversions % 2 == 0 else None


def check_chains(level, design, masters, listing, expected_chains):
    if not os.path.exists(listing):
        fail("%s: no chain listing %s" % (level, listing))
        return
    chains = []
    with open(listing) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain":
                chains.append({"index": int(words[1]), "clock": words[2], "members": []})
            else:
                chains[-1]["members"].append(unescape(words[1]))

    pin_to_net = {}
    drivers = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_to_net[(inst, pin)] = net
            component = design["components"].get(inst)
            if component:
                direction = masters.get(component["master"], {}).get("pins", {}).get(pin)
                if direction == "OUTPUT":
                    drivers[net] = inst

    indices = {}
    for chain in chains:
        indices.setdefault(chain["clock"], []).append(chain["index"])
    expect({clock: sorted(values) for clock, values in indices.items()} == expected_chains,
           "%s: chains by clock %s" % (level, {clock: len(values) for clock, values in indices.items()}))
    longest = max((len(chain["members"]) for chain in chains), default=0)
    expect(longest <= MAX_CHAIN_LENGTH, "%s: longest chain %d flip-flops (at most %d)" % (level, longest, MAX_CHAIN_LENGTH))

    mixed = []
    stitched = set()
    for chain in chains:
        for member in chain["members"]:
            stitched.add(member)
            if member not in design["components"]:
                mixed.append("%s not in the layout" % member)
                continue
            source = clock_source(design, masters, member, pin_to_net, drivers)
            if source != chain["clock"]:
                mixed.append("%s on chain %d is clocked from %s" % (member, chain["index"], source))
        first = chain["members"][0] if chain["members"] else None
        if first and through_buffers(design, pin_to_net, drivers, pin_to_net.get((first, "SI"))) != \
                "scan_in[%d]" % chain["index"]:
            mixed.append("chain %d does not start at scan_in[%d]" % (chain["index"], chain["index"]))
        last = chain["members"][-1] if chain["members"] else None
        end_net = pin_to_net.get(("PIN", "scan_out[%d]" % chain["index"]))
        if last and through_buffers(design, pin_to_net, drivers, end_net, last) != last:
            mixed.append("chain %d does not end at scan_out[%d]" % (chain["index"], chain["index"]))
    expect(not mixed, "%s: every chain in one clock domain and wired port to port%s" % (
        level, "" if not mixed else " (%d faults, first %s)" % (len(mixed), mixed[0])))

    flops = [name for name, component in design["components"].items()
             if re.match(r"(S?DFF|SDF|DFF)", component["master"])]
    unscanned = [name for name in flops
                 if not design["components"][name]["master"].startswith("SDF") and not is_synchronizer_stage(name)]
    missing = [name for name in flops if design["components"][name]["master"].startswith("SDF") and name not in stitched]
    synchronizers = [name for name in stitched if is_synchronizer_stage(name)]
    expect(not unscanned and not missing and not synchronizers,
           "%s: every flip-flop but synchronizer first stages on a chain (%d plain, %d unstitched, %d first stages stitched)"
           % (level, len(unscanned), len(missing), len(synchronizers)))


def check_settings(flow_dir):
    for level in ("slice", "top"):
        path = os.path.join(flow_dir, level, "floorplan.tcl")
        pdn = os.path.join(flow_dir, level, "pdn.tcl")
        if not os.path.exists(path) or not os.path.exists(pdn):
            fail("%s: flow scripts missing" % level)
            continue
        with open(path) as handle:
            text = handle.read()
        layers = re.findall(r"set_routing_layers\s+-signal\s+(\S+)", text)
        expect(layers == [ROUTING_LAYERS[level]],
               "%s: signal routing layers %s (expected %s)" % (level, layers, ROUTING_LAYERS[level]))
        with open(pdn) as handle:
            text = handle.read()
        pins = re.findall(r"define_pdn_grid\s+-name\s+\S+\s+-pins\s+(\S+)", text)
        expect(pins == [SUPPLY_PIN_LAYERS[level]],
               "%s: supply pins on %s (expected %s)" % (level, pins, SUPPLY_PIN_LAYERS[level]))


def check_pin_layers(level, design, highest):
    order = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
    high = [name for name, pin in design["pins"].items()
            if not pin["supply"] and pin["layer"] in order and order.index(pin["layer"]) > order.index(highest)]
    expect(not high, "%s: no signal pin above %s" % (level, highest))


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the placed layout against the floorplan and scan targets.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--levels", default="slice,top")
    parser.add_argument("--derivative", choices=sorted(DERIVATIVES), default=None,
                        help="check a derivative's own macro counts and die outline")
    parser.add_argument("--pending", default=os.path.join("signoff", "pending"))
    arguments = parser.parse_args()
    read_pending(arguments.pending)
    if arguments.derivative:
        globals().update(DERIVATIVES[arguments.derivative])

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_*.lef")))
    lefs += [os.path.join(platform, "fakeregfile_128x64.lef"), os.path.join(platform, "fakeregfile_64x64.lef")]
    abstract = os.path.join(arguments.build, "rob_slice", "views", "rob_slice.lef")
    levels = arguments.levels.split(",")
    if "top" in levels:
        lefs.append(abstract)
    missing = [path for path in lefs if not os.path.exists(path)]
    if missing:
        fail("missing LEF %s" % missing[0])
        return 1
    masters = read_lef_masters(lefs)

    check_settings(arguments.flow)

    if "slice" in levels:
        floorplan = os.path.join(arguments.build, "rob_slice", "1_floorplan.def")
        placed = os.path.join(arguments.build, "rob_slice", "3_place.def")
        if not os.path.exists(floorplan) or not os.path.exists(placed):
            fail("slice: no floorplan or placed DEF under %s" % arguments.build)
        else:
            design = read_def(floorplan)
            check_slice_outline(design)
            check_utilization("slice", design, masters)
            design = read_def(placed)
            check_slice_macros(design, masters)
            check_slice_channel_keepouts(design, masters)
            check_halos("slice", design, masters, macros_of(design, masters))
            check_slice_pins(design)
            check_pin_layers("slice", design, "M6")
            check_chains("slice", design, masters, os.path.join(arguments.build, "rob_slice", "scan_chains.txt"),
                         SLICE_CHAINS)

    if "top" in levels:
        placed = os.path.join(arguments.build, "rob_top", "3_place.def")
        if not os.path.exists(placed):
            fail("top: no placed DEF under %s" % arguments.build)
        else:
            design = read_def(placed)
            check_top_outline(design, masters)
            check_top_channels(design, masters)
            check_halos("top", design, masters, macros_of(design, masters))
            check_top_pins(design)
            check_pin_layers("top", design, "M7")
            check_chains("top", design, masters, os.path.join(arguments.build, "rob_top", "scan_chains.txt"),
                         TOP_CHAINS)

    print("%d passed, %d failed, %d open" % (len(passes), len(failures), len(opened)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
