#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py : where a level's workload power goes
# ==========================================================================

import argparse
import gzip
import json
import os
import re
import sys
from collections import Counter, defaultdict


class Fault(Exception):
    pass


def open_text(path):
    if not os.path.isfile(path):
        raise Fault("missing input %s" % path)
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# --------------------------------------------------------------------------
# Sign-off report
# --------------------------------------------------------------------------

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def read_report(folder):
    path = os.path.join(folder, "report.json")
    with open_text(path) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            raise Fault("%s does not parse (%s)" % (path, error))
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise Fault("%s has no power check" % path)
    if check.get("status") != "pass":
        raise Fault("%s: the power check did not pass (%s)" % (path, check.get("status")))
    figures = {}
    for name in FIGURES:
        entry = check.get("figures", {}).get(name)
        if not isinstance(entry, dict) or not isinstance(entry.get("value"), (int, float)):
            raise Fault("%s has no figure %s" % (path, name))
        figures[name] = float(entry["value"])
    total = [item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"]
    if not total:
        raise Fault("%s has no total item in its power check" % path)
    corner = re.search(r"corner (\S+)", total[0])
    mode = re.search(r"mode (\S+)", total[0])
    if not corner or not mode:
        raise Fault("%s: no mode and corner in '%s'" % (path, total[0]))
    return {
        "figures": figures,
        "corner": corner.group(1).rstrip(","),
        "mode": mode.group(1).rstrip(","),
        "total_text": total[0],
        "notes": check.get("notes", []),
        "periods": [item["text"] for item in check.get("items", []) if item.get("name", "").startswith("period/")],
    }


def read_liberty_list(folder):
    path = os.path.join(folder, "power", "power.tcl")
    with open_text(path) as handle:
        for line in handle:
            if line.startswith("set ::so::libs "):
                libraries = re.findall(r'"([^"]+)"', line)
                if not libraries:
                    raise Fault("%s lists no Liberty file" % path)
                return libraries
    raise Fault("%s has no Liberty list" % path)


# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------

GROUP = re.compile(r'^\s*(cell|pin|bus|ff|latch|internal_power|rise_power|fall_power)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*([A-Za-z_]+)\s*:\s*"?([^";]*)"?\s*;')
VALUES = re.compile(r'^\s*values\s*\(\s*"([^"]*)"')
LOAD_UNIT = re.compile(r'^\s*capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(\w+)\s*\)')
VOLTAGE_UNIT = re.compile(r'^\s*voltage_unit\s*:\s*"?1(m?)V"?')
FARADS = {"ff": 1e-15, "pf": 1e-12, "nf": 1e-9}


def read_liberty(paths):
    cells = {}
    voltages = set()
    for path in paths:
        with open_text(path) as handle:
            depth = 0
            stack = []
            cell = None
            pin = None
            bus = None
            energy = None
            farads = None
            volts = 1.0
            for line in handle:
                if cell is None:
                    unit = LOAD_UNIT.match(line)
                    if unit:
                        if unit.group(2).lower() not in FARADS:
                            raise Fault("%s: unknown capacitive_load_unit %s" % (path, unit.group(2)))
                        farads = float(unit.group(1)) * FARADS[unit.group(2).lower()]
                    unit = VOLTAGE_UNIT.match(line)
                    if unit:
                        volts = 1e-3 if unit.group(1) else 1.0
                group = GROUP.match(line)
                if group:
                    kind, name = group.groups()
                    stack.append((kind, depth))
                    if kind == "cell":
                        cell = {"pins": {}, "kind": None, "clock_energy": {},
                                "joules": farads * volts * volts if farads else None}
                        cells[name] = cell
                    elif kind == "bus" and cell is not None:
                        bus = {"dir": None, "clock": False}
                        cell["pins"][name] = bus
                    elif kind == "pin" and cell is not None:
                        # A bit of a bus group takes the bus's direction
                        base = name.split("[")[0]
                        if bus is not None and base in cell["pins"]:
                            pin = None
                        else:
                            pin = {"dir": None, "clock": False, "function": None}
                            cell["pins"][name] = pin
                    elif kind in ("ff", "latch") and cell is not None:
                        cell["kind"] = kind
                    elif kind in ("rise_power", "fall_power") and pin is not None:
                        energy = kind
                else:
                    attribute = ATTRIBUTE.match(line)
                    if attribute:
                        key, value = attribute.groups()
                        target = pin if pin is not None else bus
                        if key == "nom_voltage" and cell is None:
                            voltages.add(float(value))
                        elif key == "clock_gating_integrated_cell" and cell is not None:
                            cell["kind"] = "icg"
                        elif target is not None and key == "direction":
                            target["dir"] = value.strip()
                        elif target is not None and key == "clock" and value.strip() == "true":
                            target["clock"] = True
                        elif pin is not None and key == "function":
                            pin["function"] = value.strip()
                    elif energy and pin is not None and pin["clock"]:
                        values = VALUES.match(line)
                        if values:
                            numbers = [float(word) for word in values.group(1).split(",")]
                            name = [key for key, entry in cell["pins"].items() if entry is pin][0]
                            cell["clock_energy"].setdefault(name, {})[energy] = max(numbers)
                depth += line.count("{") - line.count("}")
                while stack and depth <= stack[-1][1]:
                    kind, _ = stack.pop()
                    if kind == "cell":
                        cell = None
                    elif kind == "pin":
                        pin = None
                    elif kind == "bus":
                        bus = None
                    elif kind in ("rise_power", "fall_power"):
                        energy = None
            if depth != 0:
                raise Fault("%s: unbalanced braces at its end" % path)
    if not cells:
        raise Fault("no cell read from the Liberty files")
    for name, cell in cells.items():
        cell["repeater"] = None
        inputs = [pin for pin in cell["pins"].values() if pin["dir"] == "input"]
        outputs = [pin for pin in cell["pins"].values() if pin["dir"] == "output"]
        if cell["kind"] is None and len(inputs) == 1 and len(outputs) == 1:
            function = (outputs[0]["function"] or "").replace(" ", "").strip("()")
            source = [key for key, pin in cell["pins"].items() if pin is inputs[0]][0]
            if function == source:
                cell["repeater"] = "buffer"
            elif function in ("!" + source, source + "'"):
                cell["repeater"] = "inverter"
    return cells, voltages


# --------------------------------------------------------------------------
# Netlist
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)|(\d+)"
                   r"|(//[^\n]*|/\*.*?\*/)|(\s+)|(.)", re.S)


def tokens_of(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, space, other = match.groups()
        if comment or space:
            continue
        if escaped is not None:
            yield ("id", escaped)
        elif word is not None:
            yield ("id", word)
        elif constant is not None:
            yield ("const", constant)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", other)


class Netlist:
    def __init__(self):
        self.design = None
        self.ports = {}
        self.vectors = {}
        self.instances = {}
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def read_netlist(path):
    with open_text(path) as handle:
        text = handle.read()
    stream = tokens_of(text)
    netlist = Netlist()
    current = [next(stream, ("eof", "")), 0]

    def peek():
        return current[0]

    def take(kind=None, value=None):
        token = current[0]
        if token[0] == "eof" or (kind and token[0] != kind) or (value and token[1] != value):
            raise Fault("%s: expected %s near token %d (%s)" % (path, value or kind, current[1], token[1]))
        current[0] = next(stream, ("eof", ""))
        current[1] += 1
        return token[1]

    def bits_of_name(name):
        if name in netlist.vectors:
            high, low = netlist.vectors[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        return [name]

    def expression():
        kind, value = peek()
        if value == "{":
            take("sym", "{")
            bits = []
            while True:
                bits.extend(expression())
                if peek()[1] == ",":
                    take("sym", ",")
                    continue
                take("sym", "}")
                return bits
        if kind == "const":
            take()
            width = int(value.split("'")[0])
            return [None] * width
        if kind == "id":
            name = take()
            if peek()[1] == "[":
                take("sym", "[")
                high = int(take("num"))
                if peek()[1] == ":":
                    take("sym", ":")
                    low = int(take("num"))
                    take("sym", "]")
                    step = -1 if high >= low else 1
                    return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
                take("sym", "]")
                return ["%s[%d]" % (name, high)]
            return bits_of_name(name)
        raise Fault("%s: unexpected '%s' in a connection near token %d" % (path, value, current[1]))

    def declaration(direction):
        width = None
        if peek()[1] == "[":
            take("sym", "[")
            high = int(take("num"))
            take("sym", ":")
            low = int(take("num"))
            take("sym", "]")
            width = (high, low)
        while True:
            name = take("id")
            if width:
                netlist.vectors[name] = width
            if direction:
                for bit in bits_of_name(name):
                    netlist.ports[bit] = direction
            if peek()[1] == ",":
                take("sym", ",")
                continue
            take("sym", ";")
            return

    take("id", "module")
    netlist.design = take("id")
    take("sym", "(")
    while peek()[1] != ")":
        take()
    take("sym", ")")
    take("sym", ";")
    while True:
        kind, value = peek()
        if kind == "eof":
            raise Fault("%s: no endmodule" % path)
        if value == "endmodule":
            take()
            break
        if value in ("input", "output", "inout"):
            take()
            declaration(value)
        elif value == "wire":
            take()
            declaration(None)
        elif value == "assign":
            take()
            left = expression()
            take("sym", "=")
            right = expression()
            take("sym", ";")
            if len(left) != len(right):
                raise Fault("%s: assign of %d bits to %d bits" % (path, len(right), len(left)))
            for target, source in zip(left, right):
                if source is not None and target != source:
                    netlist.aliases[source] = target
        elif kind == "id":
            cell = take()
            name = take("id")
            take("sym", "(")
            pins = {}
            while peek()[1] != ")":
                take("sym", ".")
                pin = take("id")
                take("sym", "(")
                bits = expression() if peek()[1] != ")" else []
                take("sym", ")")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                if peek()[1] == ",":
                    take("sym", ",")
            take("sym", ")")
            take("sym", ";")
            if name in netlist.instances:
                raise Fault("%s: instance %s twice" % (path, name))
            netlist.instances[name] = (cell, pins)
        else:
            raise Fault("%s: unexpected '%s' near token %d" % (path, value, current[1]))
    if peek()[0] != "eof":
        raise Fault("%s: more than one module; a flat netlist is expected" % path)
    return netlist


# --------------------------------------------------------------------------
# Instance power and activity
# --------------------------------------------------------------------------

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instance_power(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    rows = {}
    with open_text(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise Fault("%s: header is not %s" % (path, " ".join(POWER_HEADER)))
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Fault("%s line %d does not parse: %s" % (path, number, line.strip()[:100]))
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise Fault("%s line %d does not parse: %s" % (path, number, line.strip()[:100]))
            rows[fields[0]] = (fields[1], values)
    if not rows:
        raise Fault("%s holds no instance" % path)
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(folder):
    path = os.path.join(folder, "activity", "activity.tcl")
    activity = {}
    depth = 0
    with open_text(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if depth == 0:
                match = ACTIVITY.match(text)
                if match:
                    try:
                        rate, duty = float(match.group(2)), float(match.group(3))
                    except ValueError:
                        raise Fault("%s line %d does not parse: %s" % (path, number, text[:100]))
                    activity[match.group(1).replace("\\", "")] = (rate, duty)
                    continue
                if not text.startswith("foreach "):
                    raise Fault("%s line %d does not parse: %s" % (path, number, text[:100]))
            depth += text.count("{") - text.count("}")
    if depth != 0:
        raise Fault("%s ends inside its annotation loop" % path)
    if not activity:
        raise Fault("%s holds no activity" % path)
    return activity


def read_wire_caps(folder, wanted):
    path = os.path.join(folder, "parasitics", "TT.spef")
    names = {}
    caps = {}
    unit = None
    with open_text(path) as handle:
        section = None
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9}.get(words[2].upper())
                if scale is None:
                    raise Fault("%s: unknown capacitance unit %s" % (path, words[2]))
                unit = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                section = "nets"
                words = line.split()
                name = names.get(words[1], words[1]).replace("\\", "")
                if name in wanted:
                    caps[name] = float(words[2]) * unit
            elif section == "map" and line.startswith("*"):
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
    if unit is None:
        raise Fault("%s has no *C_UNIT" % path)
    return caps


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------

PHYSICAL = re.compile(r"^(FILLER|TAP|PHY_EDGE|DECAP)")
ANONYMOUS = re.compile(r"^(_\d+_|[A-Za-z_]+?_?\d+|clkbuf_\S+|clknet_\S+)$")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
DRIVE = re.compile(r"x(p?\d+(?:p\d+)?)f?_ASAP7")


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        self.macros = set()
        self.physical = set()
        missing = Counter()

        for port, direction in netlist.ports.items():
            net = netlist.canonical(port)
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))

        for name, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                if PHYSICAL.match(name) or not pins:
                    self.physical.add(name)
                    continue
                missing[cell_name] += 1
                continue
            if not pins:
                self.physical.add(name)
                continue
            resolved = {}
            for pin, net in pins.items():
                if net is None:
                    continue
                net = netlist.canonical(net)
                resolved[pin] = net
                entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
                if entry is None:
                    raise Fault("cell %s has no pin %s (instance %s)" % (cell_name, pin, name))
                if entry["dir"] == "output":
                    if net in self.driver:
                        raise Fault("net %s has two drivers (%s and %s)" % (net, self.driver[net], name))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.pins[name] = resolved
            if not VT.search(cell_name):
                self.macros.add(name)
        if missing:
            raise Fault("cells without Liberty: %s" % ", ".join("%s (%d)" % item for item in missing.most_common(5)))

    def cell(self, name):
        return self.cells[self.netlist.instances[name][0]]

    def pin_direction(self, name, pin):
        cell = self.cell(name)
        entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
        return entry["dir"]

    def input_net(self, name):
        for pin, net in self.pins[name].items():
            if self.pin_direction(name, pin) == "input":
                return net
        return None

    def output_nets(self, name):
        return [net for pin, net in self.pins[name].items() if self.pin_direction(name, pin) == "output"]

    def input_nets(self, name):
        return [net for pin, net in self.pins[name].items() if self.pin_direction(name, pin) == "input"]


# --------------------------------------------------------------------------
# Clock network
# --------------------------------------------------------------------------

def trace_clocks(design):
    gate_of = {}
    root_of = {}
    tree = set()
    sinks = []

    def walk(net):
        path = []
        gate_at_end = None
        root = None
        while True:
            if net in root_of:
                root, gate_at_end = root_of[net], gate_of[net]
                break
            driver = design.driver.get(net)
            if driver is None:
                root = "undriven"
                path.append((net, None))
                break
            if driver[0] == "port":
                root = driver[1]
                path.append((net, None))
                break
            name, pin = driver
            cell = design.cell(name)
            if cell["repeater"]:
                tree.add(name)
                path.append((net, None))
                net = design.input_net(name)
                continue
            if cell["kind"] == "icg":
                path.append((net, name))
                net = design.pins[name].get("CLK")
                if net is None:
                    raise Fault("clock gate %s has no CLK connection" % name)
                continue
            root = "logic (%s)" % name
            path.append((net, None))
            break
        gate = gate_at_end
        for step_net, crossed in reversed(path):
            if crossed is not None:
                gate = crossed
            gate_of[step_net] = gate
            root_of[step_net] = root
        return root, gate

    for name, pins in design.pins.items():
        cell = design.cell(name)
        for pin, net in pins.items():
            entry = cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])
            if entry["dir"] == "input" and entry["clock"]:
                root, gate = walk(net)
                sinks.append((name, pin, root, gate))
    return sinks, tree


# --------------------------------------------------------------------------
# Units and classes
# --------------------------------------------------------------------------

CLASSES = ["register files", "slices", "flip-flops", "clock gates", "clock tree", "hold buffers",
           "repeaters", "spares", "other logic", "physical"]


def unit_of(name, depth):
    parts = name.split(".")
    if len(parts) == 1:
        return None
    take = min(depth, len(parts) - 1)
    if parts[take - 1].startswith("g_") and take < len(parts) - 1:
        take += 1
    return ".".join(parts[:take])


def assign_units(design, classes, depth):
    own = "(%s own)" % design.netlist.design
    units = {}
    open_cells = []
    for name in design.pins:
        kind = classes[name]
        if kind == "spares":
            units[name] = "(spares)"
        elif kind == "clock tree":
            units[name] = "(clock tree)"
        elif kind == "slices":
            units[name] = name
        else:
            unit = unit_of(name, depth)
            if unit is not None:
                units[name] = unit
            elif ANONYMOUS.match(name):
                open_cells.append(name)
            else:
                units[name] = own
    for name in design.physical:
        units[name] = "(physical)"

    sources = {name for name, unit in units.items()
               if classes.get(name) not in ("spares", "clock tree", "slices", "physical")}

    def neighbours(name, forward):
        found = []
        nets = design.output_nets(name) if forward else design.input_nets(name)
        for net in nets:
            if forward:
                found.extend(load for load, _ in design.loads.get(net, []) if load != "port")
            else:
                driver = design.driver.get(net)
                if driver and driver[0] != "port":
                    found.append(driver[0])
        return found

    forward = {name: neighbours(name, True) for name in open_cells}
    backward = {name: neighbours(name, False) for name in open_cells}
    labelled = {name: units[name] for name in sources}
    while open_cells:
        found = {}
        for name in open_cells:
            for group in (forward[name], backward[name]):
                votes = Counter(labelled[other] for other in group if other in labelled)
                if votes:
                    best = max(votes.values())
                    found[name] = sorted(unit for unit, count in votes.items() if count == best)[0]
                    break
        if not found:
            break
        labelled.update(found)
        units.update(found)
        open_cells = [name for name in open_cells if name not in found]
    for name in open_cells:
        units[name] = "(unassigned)"
    return units


def classify(design, tree):
    classes = {}
    for name in design.pins:
        cell_name = design.netlist.instances[name][0]
        cell = design.cells[cell_name]
        if name.startswith("spare_"):
            classes[name] = "spares"
        elif cell_name.startswith("fakeregfile"):
            classes[name] = "register files"
        elif name in design.macros:
            classes[name] = "slices"
        elif cell["kind"] == "icg":
            classes[name] = "clock gates"
        elif name in tree:
            classes[name] = "clock tree"
        elif cell["kind"] in ("ff", "latch"):
            classes[name] = "flip-flops"
        elif re.match(r"^hold\d+$", name):
            classes[name] = "hold buffers"
        elif cell["repeater"]:
            classes[name] = "repeaters"
        else:
            classes[name] = "other logic"
    for name in design.physical:
        classes[name] = "physical"
    return classes


# --------------------------------------------------------------------------
# Buses
# --------------------------------------------------------------------------

def bus_definitions(design):
    design_name = design.netlist.design
    slices = sorted(name for name in design.macros if design.netlist.instances[name][0].startswith("rob_slice"))
    release = ["rel_addr[%d]" % index for index in range(64)] + ["rel_fields[%d]" % index for index in range(64)]
    response = ["rsp_addr[%d]" % index for index in range(64)]
    if design_name == "rob_slice":
        return [("release bus (slice outputs)", [("port", bit) for bit in release]),
                ("response address (slice inputs)", [("port", bit) for bit in response])]
    if design_name == "rob_top":
        if len(slices) != 4:
            raise Fault("the top holds %d slices, not 4" % len(slices))
        buses = [("release bus, %s" % name, [("pin", name, bit) for bit in release]) for name in slices]
        buses.append(("xlt_rsp_data (port)", [("port", "xlt_rsp_data[%d]" % index) for index in range(128)]))
        buses.extend(("response address to %s" % name, [("pin", name, bit) for bit in response]) for name in slices)
        return buses
    raise Fault("no bus list for design %s" % design_name)


def bus_cluster(design, net, clock_tree):
    nets = {net}
    repeaters = set()
    source = design.driver.get(net)
    while source and source[0] != "port" and design.cell(source[0])["repeater"] and source[0] not in clock_tree:
        repeaters.add(source[0])
        net = design.input_net(source[0])
        nets.add(net)
        source = design.driver.get(net)
    pending = list(nets)
    while pending:
        current = pending.pop()
        for load, _ in design.loads.get(current, []):
            if load == "port" or load in repeaters:
                continue
            if design.cell(load)["repeater"] and load not in clock_tree:
                repeaters.add(load)
                for output in design.output_nets(load):
                    if output not in nets:
                        nets.add(output)
                        pending.append(output)
    return nets, repeaters, source


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def table(headers, rows):
    align = ["<"] + [">"] * (len(headers) - 1)
    widths = [max(len(str(row[index])) for row in [headers] + rows) for index in range(len(headers))]
    lines = ["  ".join("%-*s" % (width, header) if side == "<" else "%*s" % (width, header)
                       for header, width, side in zip(headers, widths, align))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join("%-*s" % (width, value) if side == "<" else "%*s" % (width, value)
                               for value, width, side in zip(row, widths, align)))
    return lines


def mw(value):
    return "%.3f" % (value * 1e3)


def share(part, whole):
    return "%.1f%%" % (100.0 * part / whole) if whole else "--"


def ruled(title):
    return ["", "-" * 76, title, "-" * 76, ""]


class Level:
    def __init__(self, arguments):
        self.folder = arguments.signoff
        self.netlist_path = arguments.netlist
        self.report = read_report(self.folder)
        cells, voltages = read_liberty(read_liberty_list(self.folder))
        if len(voltages) != 1:
            raise Fault("the Liberty files give %d nominal voltages (%s)" % (len(voltages), sorted(voltages)))
        self.volts = voltages.pop()
        self.netlist = read_netlist(self.netlist_path)
        self.design = Design(self.netlist, cells)
        self.power = read_instance_power(self.folder)
        self.activity = read_activity(self.folder)

        # Netlist against the power run
        listed = set(self.power)
        known = set(self.netlist.instances)
        if listed != known:
            only_power = sorted(listed - known)
            only_netlist = sorted(known - listed)
            raise Fault("the netlist and instances.tsv differ: %d instances only in instances.tsv (%s), "
                        "%d only in the netlist (%s)" % (len(only_power), ", ".join(only_power[:3]),
                                                         len(only_netlist), ", ".join(only_netlist[:3])))
        for name, (cell_name, _) in self.netlist.instances.items():
            if self.power[name][0] != cell_name:
                raise Fault("instance %s is %s in the netlist and %s in instances.tsv"
                            % (name, cell_name, self.power[name][0]))

        clock = self.activity.get("clk")
        if clock is None or clock[0] <= 0:
            raise Fault("activity.tcl has no toggle rate for the clk port")
        self.frequency = clock[0] / 2.0

        self.sinks, self.tree = trace_clocks(self.design)
        self.classes = classify(self.design, self.tree)
        self.units = assign_units(self.design, self.classes, arguments.depth)
        self.listed_total = sum(values[3] for _, values in self.power.values())

    def total(self, name):
        return self.power[name][1][3]


def section_figures(level):
    figures = level.report["figures"]

    # instances.tsv leaves out the register files' fixed power, which the total adds
    macros = sum(level.total(name) for name in level.power
                 if level.classes[name] in ("register files", "slices"))
    counted = figures["power_mw"] * 1e-3 - level.listed_total
    out = ruled("1. Sign-off figures (report.json)")
    out += table(["figure", "mW"], [[name, "%.3f" % figures[name]] for name in FIGURES])
    out.append("")
    out.append("instances.tsv sums to %.3f mW; the rest, %.3f mW, is the fixed register-file power"
               % (level.listed_total * 1e3, counted * 1e3))
    out.append("that the configuration adds per macro beyond Liberty (power.macro_mw).")
    out.append("Register files and slices in instances.tsv: %.3f mW." % (macros * 1e3))
    return out


def section_classes(level):
    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (_, values) in level.power.items():
        entry = totals[level.classes[name]]
        entry[0] += 1
        for index in range(4):
            entry[index + 1] += values[index]
    rows = []
    for kind in CLASSES:
        if kind in totals:
            count, internal, switching, leakage, total = totals[kind]
            rows.append([kind, count, mw(internal), mw(switching), mw(leakage), mw(total),
                         share(total, level.listed_total)])
    rows.append(["sum", sum(entry[0] for entry in totals.values())]
                + [mw(sum(entry[index] for entry in totals.values())) for index in (1, 2, 3)]
                + [mw(level.listed_total), "100.0%"])
    out = ruled("2. Power by class of cell (instances.tsv)")
    out += table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"], rows)
    out.append("")
    out.append("Shares are of instances.tsv, without the fixed register-file power.")
    return out


def section_units(level):
    unit_totals = defaultdict(lambda: defaultdict(float))
    unit_cells = Counter()
    for name in level.power:
        unit = level.units.get(name, "(physical)")
        unit_totals[unit][level.classes[name]] += level.total(name)
        unit_totals[unit]["all"] += level.total(name)
        unit_cells[unit] += 1
    present = set(level.classes.values())
    columns = [kind for kind in CLASSES if kind in present and kind != "physical"]
    rows = []
    for unit in sorted(unit_totals, key=lambda key: -unit_totals[key]["all"]):
        if unit == "(physical)":
            continue
        row = [unit, unit_cells[unit], mw(unit_totals[unit]["all"])]
        row += [mw(unit_totals[unit][kind]) if unit_totals[unit][kind] else "-" for kind in columns]
        rows.append(row)
    out = ruled("3. Power by unit and class (instances.tsv, mW)")
    out.append("A cell without a hierarchical name counts with the unit that reads its output,")
    out.append("or else with the unit that drives its inputs. The clock tree and the spares stand")
    out.append("as units of their own.")
    out.append("")
    out += table(["unit", "cells", "total"] + columns, rows)
    return out


def section_clock_gating(level):
    power = level.power
    units = level.units
    flops = [(name, gate) for name, _, _, gate in level.sinks if level.classes[name] == "flip-flops"]
    spare_flops = [name for name, _, _, _ in level.sinks if level.classes[name] == "spares"]
    gated = [(name, gate) for name, gate in flops if gate is not None]
    gates = sorted(name for name in level.design.pins if level.classes[name] == "clock gates")
    flops_per_gate = Counter(gate for _, gate in gated)
    open_rate = {}
    for gate in gates:
        enable = level.activity.get(gate + ".ENA")
        test = level.activity.get(gate + ".SE")
        if enable is None or test is None:
            raise Fault("activity.tcl has no ENA or SE activity for clock gate %s" % gate)
        open_rate[gate] = max(enable[1], test[1])

    out = ruled("4. Clock gating of the flip-flops")
    roots = Counter(root for _, _, root, _ in level.sinks)
    out.append("Clock roots (every clock pin traced back through buffers and clock gates):")
    for root, count in sorted(roots.items()):
        out.append("  %-20s %6d clock pins" % (root, count))
    if any(root.startswith(("logic", "undriven")) for root in roots):
        out.append("  note: some clock pins start at logic or an undriven net")
    out.append("")

    # Gated and free-running
    flop_power = sum(level.total(name) for name, _ in flops)
    gated_power = sum(level.total(name) for name, _ in gated)
    ungated = len(flops) - len(gated)
    out += table(["flip-flops", "count", "share", "total mW"],
                 [["behind a clock gate", len(gated), share(len(gated), len(flops)), mw(gated_power)],
                  ["on the free-running clock", ungated, share(ungated, len(flops)), mw(flop_power - gated_power)],
                  ["all (spares left out)", len(flops), "100.0%", mw(flop_power)]])
    out.append("")
    out.append("Spare flip-flops on the clock: %d. Clock gates: %d, of which %d drive no flip-flop."
               % (len(spare_flops), len(gates), sum(1 for gate in gates if not flops_per_gate[gate])))
    weighted = sum(open_rate[gate] * count for gate, count in flops_per_gate.items())
    out.append("Open rate is the duty of the gate's enable (or test enable) on the workload.")
    out.append("Flop-weighted mean open rate: %.3f. Clock edges reaching flip-flops, as a share"
               % (weighted / len(gated) if gated else 0.0))
    out.append("of a free-running clock: %.3f." % ((ungated + weighted) / len(flops) if flops else 0.0))
    out.append("")

    # Open rates
    rows = []
    for low, high in [(0.0, 0.01), (0.01, 0.05), (0.05, 0.10), (0.10, 0.25), (0.25, 0.50), (0.50, 0.75),
                      (0.75, 1.01)]:
        members = [gate for gate in gates if low <= open_rate[gate] < high]
        rows.append(["%.2f to %.2f" % (low, min(high, 1.0)), len(members),
                     sum(flops_per_gate[gate] for gate in members), mw(sum(level.total(gate) for gate in members))])
    out += table(["open rate", "gates", "flip-flops", "gate power mW"], rows)
    out.append("")
    out.append("Gates by unit:")
    by_unit = defaultdict(list)
    for gate in gates:
        by_unit[units[gate]].append(gate)
    rows = []
    for unit in sorted(by_unit, key=lambda key: -sum(flops_per_gate[gate] for gate in by_unit[key])):
        members = by_unit[unit]
        count = sum(flops_per_gate[gate] for gate in members)
        mean = sum(open_rate[gate] * flops_per_gate[gate] for gate in members) / count if count else 0.0
        rows.append([unit, len(members), count, "%.3f" % mean,
                     "%.3f to %.3f" % (min(open_rate[gate] for gate in members),
                                       max(open_rate[gate] for gate in members))])
    out += table(["unit", "gates", "flip-flops", "weighted open", "open range"], rows)
    out.append("")

    # Flip-flops by unit
    unit_flops = Counter(units[name] for name, _ in flops)
    unit_gated = Counter(units[name] for name, _ in gated)
    unit_power = Counter()
    unit_ungated_power = Counter()
    for name, gate in flops:
        unit_power[units[name]] += level.total(name)
        if gate is None:
            unit_ungated_power[units[name]] += level.total(name)
    rows = [[unit, unit_flops[unit], unit_gated[unit], share(unit_gated[unit], unit_flops[unit]),
             mw(unit_power[unit]), mw(unit_ungated_power[unit])]
            for unit in sorted(unit_flops, key=lambda key: -unit_power[key])]
    out.append("Flip-flops by unit:")
    out += table(["unit", "flip-flops", "gated", "gated share", "flop mW", "ungated flop mW"], rows)
    out.append("")

    # Quiet registers on the free-running clock
    density = {}
    for name, gate in flops:
        if gate is None:
            data = level.activity.get(name + ".D")
            if data is None:
                raise Fault("activity.tcl has no activity for %s.D" % name)
            density[name] = data[0] / level.frequency
    idle = [level.total(name) for name, value in density.items() if value == 0.0]
    out.append("Flip-flops on the free-running clock by the toggle density of their D input.")
    out.append("The idle cost is the mean power of ungated flip-flops whose D never toggled,")
    out.append("which is what a clock edge costs a flip-flop that does not change.")
    rows = []
    for low, high in [(0.0, 1e-9), (1e-9, 0.01), (0.01, 0.05), (0.05, 0.20), (0.20, 10.0)]:
        members = [name for name, value in density.items() if low <= value < high]
        label = "never" if high == 1e-9 else "%.2f to %.2f" % (low, min(high, 2.0))
        rows.append([label, len(members), mw(sum(level.total(name) for name in members))])
    out += table(["D density", "flip-flops", "total mW"], rows)
    out.append("")
    out.append("Idle cost per ungated flip-flop: %.4f uW over %d flip-flops."
               % (sum(idle) / len(idle) * 1e6 if idle else 0.0, len(idle)))
    return out


def section_register_files(level):
    register_files = sorted(name for name in level.design.pins if level.classes[name] == "register files")
    if not register_files:
        return []
    rows = []
    idle_total = 0.0
    clock_total = 0.0
    for name in register_files:
        cell = level.design.cell(name)
        row = [name, level.netlist.instances[name][0].replace("fakeregfile_", ""), mw(level.total(name))]
        idle_part = 0.0
        clock_part = 0.0
        for clock_pin, enable_pin in (("rclk", "ren_in"), ("wclk", "wen_in")):
            energy = cell["clock_energy"].get(clock_pin)
            toggles = level.activity.get(name + "." + clock_pin)
            enable = level.activity.get(name + "." + enable_pin)
            if energy is None or cell["joules"] is None or toggles is None or enable is None:
                raise Fault("register file %s lacks the Liberty energy or activity of %s/%s"
                            % (name, clock_pin, enable_pin))
            per_toggle = 0.5 * (energy.get("rise_power", 0.0) + energy.get("fall_power", 0.0))
            pin_power = per_toggle * cell["joules"] * toggles[0]
            clock_part += pin_power
            # Edges on cycles without an access: all but the enabled ones of a
            # free-running pin, none of a pin that a gate opens only on them
            edges = toggles[0] / 2.0 / level.frequency
            idle_part += pin_power * max(0.0, 1.0 - enable[1] / edges) if edges > 0.0 else 0.0
            row.append("%.3f" % enable[1])
        row += [mw(clock_part), mw(idle_part)]
        idle_total += idle_part
        clock_total += clock_part
        rows.append(row)
    out = ruled("5. Register files (Liberty only; typical-only view, estimates)")
    out.append("Clock power per port is the Liberty energy of its clock pin at that pin's toggle")
    out.append("rate. Idle clock power is that part on cycles without an access to the port: the")
    out.append("share of the pin's rising edges beyond the port's enable duty.")
    out.append("")
    out += table(["register file", "size", "total mW", "read duty", "write duty", "clock mW", "idle clock mW"], rows)
    out.append("")
    out.append("All register files: clock %.3f mW, of which idle %.3f mW." % (clock_total * 1e3, idle_total * 1e3))
    return out


def drive_key(text):
    try:
        return float(text.replace("p", "0.", 1) if text.startswith("p") else text.replace("p", "."))
    except ValueError:
        return 1e9


def section_cells(level):
    by_vt = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_drive = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_repeater = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, (cell_name, values) in level.power.items():
        if level.classes[name] in ("register files", "slices", "physical"):
            continue
        vt = VT.search(cell_name)
        drive = DRIVE.search(cell_name)
        drive = drive.group(1) if drive else "?"
        stores = [(vt.group(1) if vt else "?", by_vt), (drive, by_drive)]
        if level.classes[name] == "repeaters":
            stores.append((drive, by_repeater))
        for key, store in stores:
            entry = store[key]
            entry[0] += 1
            for index in range(4):
                entry[index + 1] += values[index]

    def rows_of(store, label):
        return [[label(key), entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])]
                for key, entry in sorted(store.items(), key=lambda item: drive_key(item[0]))]

    vt_names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    headers = ["internal mW", "switching mW", "leakage mW", "total mW"]
    out = ruled("6. Standard cells by threshold voltage and drive (instances.tsv)")
    out += table(["Vt", "cells"] + headers,
                 [[vt_names.get(key, key), entry[0], mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4])]
                  for key, entry in sorted(by_vt.items())])
    out.append("")
    out += table(["drive", "cells"] + headers, rows_of(by_drive, lambda key: "x" + key))
    out.append("")
    out.append("Repeaters (buffers and inverters off the clock, not hold buffers or spares):")
    out += table(["drive", "repeaters"] + headers, rows_of(by_repeater, lambda key: "x" + key))
    return out


def section_buses(level):
    design = level.design
    anchors = []
    wanted = set()
    for title, bits in bus_definitions(design):
        entries = []
        for bit in bits:
            if bit[0] == "port":
                key = bit[1]
                net = level.netlist.canonical(bit[1])
            else:
                key = "%s.%s" % (bit[1], bit[2])
                net = design.pins[bit[1]].get(bit[2])
                if net is None:
                    raise Fault("pin %s is not connected" % key)
            if key not in level.activity:
                raise Fault("activity.tcl has no activity for %s" % key)
            nets, repeaters, source = bus_cluster(design, net, level.tree)
            wanted.update(nets)
            entries.append((level.activity[key][0], nets, repeaters, source))
        anchors.append((title, entries))
    caps = read_wire_caps(level.folder, wanted)

    rows = []
    for title, entries in anchors:
        densities = [rate / level.frequency for rate, _, _, _ in entries]
        repeaters = set()
        sources = Counter()
        source_switching = 0.0
        wire = 0.0
        uncounted = 0.0
        capacitance = 0.0
        missing = 0
        unread = 0
        for rate, nets, bit_repeaters, source in entries:
            repeaters |= bit_repeaters
            if source is None:
                sources["undriven"] += 1
            elif source[0] == "port":
                sources["port"] += 1
            elif level.classes[source[0]] in ("register files", "slices"):
                sources["macro"] += 1
            else:
                sources[level.classes[source[0]]] += 1
                source_switching += level.power[source[0]][1][1]
            if not any(design.loads.get(net) for net in nets):
                unread += 1
            for net in nets:
                if net not in caps:
                    if design.loads.get(net):
                        missing += 1
                    continue
                capacitance += caps[net]
                part = 0.5 * caps[net] * level.volts * level.volts * rate
                wire += part
                driver = design.driver.get(net)
                if driver is None or driver[0] == "port" or level.classes[driver[0]] in ("register files", "slices"):
                    uncounted += part
        if missing:
            raise Fault("%s: %d loaded nets have no parasitics in TT.spef" % (title, missing))
        rows.append([title, len(entries), unread, "%.3f" % (sum(densities) / len(densities)),
                     "%.3f" % max(densities), sum(1 for value in densities if value == 0.0),
                     ", ".join("%s %d" % item for item in sorted(sources.items())), mw(source_switching),
                     len(repeaters), mw(sum(level.total(name) for name in repeaters)),
                     "%.2f" % (capacitance * 1e12), mw(wire), mw(uncounted)])

    out = ruled("7. Buses across the level")
    out.append("Each bit is followed from its pin through repeaters back to its source and on")
    out.append("to the first cell that is not a repeater. Repeater power is from instances.tsv.")
    out.append("Wire power is 0.5 C V^2 times the bit's toggle rate, with C the wire capacitance")
    out.append("of the extracted nets (pin capacitance left out); it is an estimate, and where the")
    out.append("net's driver is a macro or a port no row of instances.tsv carries it.")
    out.append("")
    out += table(["bus", "bits", "unread", "mean dens", "max dens", "never", "sources", "source sw mW",
                  "repeaters", "repeater mW", "wire pF", "wire mW (est)", "not in tsv mW"], rows)
    out.append("")
    out.append("'source sw mW' is the switching power of the standard cells that drive the bits;")
    out.append("a macro or a port as source has no such row. 'unread' bits have no load at this")
    out.append("level and no extracted wire.")
    return out


def build_report(arguments):
    level = Level(arguments)
    out = ["Power breakdown of %s, written by scripts/power_breakdown.py" % level.netlist.design, ""]
    out.append("sign-off folder   %s" % level.folder)
    out.append("netlist           %s" % level.netlist_path)
    out.append("run               %s" % level.report["total_text"])
    out.append("corner and mode   %s, %s" % (level.report["corner"], level.report["mode"]))
    for period in level.report["periods"]:
        out.append("workload          %s" % period)
    out.append("clock             %.1f MHz from the activity of clk" % (level.frequency / 1e6))
    out.append("nominal voltage   %.2f V (Liberty)" % level.volts)
    out.append("toggle density    transitions per clk cycle; the clock itself has 2.0")
    for note in level.report["notes"]:
        out.append("note              %s" % note)
    for section in (section_figures, section_classes, section_units, section_clock_gating,
                    section_register_files, section_cells, section_buses):
        out += section(level)
    return out


def main():
    parser = argparse.ArgumentParser(description="Breaks down a level's sign-off power.")
    parser.add_argument("signoff", help="sign-off folder of a power run (build/signoff/NAME)")
    parser.add_argument("--netlist", required=True, help="the level's final netlist")
    parser.add_argument("--out", help="report file (default: standard output)")
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    arguments = parser.parse_args()
    try:
        lines = build_report(arguments)
    except Fault as fault:
        print("power_breakdown: FAIL %s" % fault, file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
