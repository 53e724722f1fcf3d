#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py : changed register cones of a metal-only change
# ==========================================================================

"""Compares a level's routed netlist with the changed RTL's synthesized
netlist at every register and output, and writes what a metal-only change
must build: the registers whose next state changed, the new registers,
the outputs whose driver must move, and the logic between them and the
nets that the routed level already carries.

Nets are matched by value. Each net gets the vector of its values under
random values of the registers, ports and macro outputs, the same in both
netlists, so that the layout's resizing, buffering and restructuring do
not hide a net. A net of the changed netlist whose value some routed net
has is taken from there. The rest is written as a module for the spare
cells' synthesis. Random values miss a change that shows only under many
conditions at once, so an endpoint whose cone differs from the one in the
level's own synthesis (--base-synth) is compared on every value of its
inputs where they are few. Wider ones rest on the random values, and the
equivalence proof of the result settles them.

A bit that the RTL takes from a tie cell of its own (a cell named
WRAPPER.g_bit[N].g_tie.u_tie, as in ID's revision byte) and whose kind
changes is made by moving the bit's loads to a tie cell of the other kind
in the same wrapper, which the level holds already. The move is made on
the level's netlist before the comparison, so that the registers that it
reaches do not change.

With --mapped, reads that synthesis's netlist back and writes the change
as a Tcl plan for the layout stage, with every copy of each net that it
reads.
"""

import argparse
import fnmatch
import functools
import gzip
import json
import random
import re
import sys

# --------------------------------------------------------------------------
# Liberty
# --------------------------------------------------------------------------


class LibertyError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    """Cells: name -> {"pins": {pin: direction}, "functions": {pin: text},
    "sequential": bool, "clock_gate": bool}"""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        starts = list(re.finditer(r"\bcell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(starts):
            name = match.group(1)
            end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
            body = text[match.end() - 1:end]
            cell = {"pins": {}, "functions": {}, "sequential": False, "clock_gate": False}
            cell["sequential"] = bool(re.search(r"\b(ff|latch|ff_bank|statetable)\s*\(", body))
            cell["clock_gate"] = "clock_gating_integrated_cell" in body
            pin_starts = list(re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
            for pin_number, pin in enumerate(pin_starts):
                pin_end = pin_starts[pin_number + 1].start() if pin_number + 1 < len(pin_starts) else len(body)
                pin_body = body[pin.end():pin_end]
                pin_body = re.sub(r"\b(timing|internal_power)\s*\([^)]*\)\s*\{.*", "", pin_body, flags=re.S)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                cell["pins"][pin.group(1)] = direction.group(1) if direction else "unknown"
                if function:
                    cell["functions"][pin.group(1)] = function.group(1)
            for bus in re.finditer(r"\bbus\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)", body):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)\"?", bus.group(2))
                cell.setdefault("buses", {})[bus.group(1)] = direction.group(1) if direction else "unknown"
            cells[name] = cell
    return cells


def pin_direction(cell, pin):
    if pin in cell["pins"]:
        return cell["pins"][pin]
    return cell.get("buses", {}).get(pin.split("[")[0])


def tokens_of(function):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", function)


def compiled_function(function, inputs):
    """A Liberty function as a Python function of bit vectors"""
    tokens = tokens_of(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        token = tokens[position]
        position += 1
        return token

    def primary():
        token = take()
        if token == "!":
            return "(full ^ %s)" % primary()
        if token == "(":
            text = expression()
            if take() != ")":
                raise LibertyError("unbalanced function %r" % function)
        elif token == "0":
            text = "0"
        elif token == "1":
            text = "full"
        elif token in inputs:
            text = "v[%d]" % inputs.index(token)
        else:
            raise LibertyError("unknown name %r in function %r" % (token, function))
        while peek() == "'":
            take()
            text = "(full ^ %s)" % text
        return text

    def term():
        text = primary()
        while True:
            token = peek()
            if token in ("*", "&"):
                take()
                text = "(%s & %s)" % (text, primary())
            elif token is not None and token not in ("+", "|", "^", ")"):
                text = "(%s & %s)" % (text, primary())
            else:
                return text

    def xor_term():
        text = term()
        while peek() == "^":
            take()
            text = "(%s ^ %s)" % (text, term())
        return text

    def expression():
        text = xor_term()
        while peek() in ("+", "|"):
            take()
            text = "(%s | %s)" % (text, xor_term())
        return text

    body = expression()
    if position != len(tokens):
        raise LibertyError("unparsed function %r" % function)
    return eval("lambda v, full: " + body)


class CellFunction:
    """One output of a combinational cell: its inputs in order and the
    function over bit vectors"""

    def __init__(self, cells, name, output):
        cell = cells[name]
        self.inputs = sorted(pin for pin, direction in cell["pins"].items() if direction == "input")
        self.text = cell["functions"][output]
        self.evaluate = compiled_function(self.text, self.inputs)
        plain = self.text.replace("(", "").replace(")", "").replace(" ", "")
        self.is_buffer = len(self.inputs) == 1 and plain == self.inputs[0]
        self.is_inverter = len(self.inputs) == 1 and plain in ("!" + self.inputs[0], self.inputs[0] + "'")


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------


class NetlistError(Exception):
    pass


def plain_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def split_concatenation(text):
    """Members of a concatenation, where escaped names may hold commas"""
    parts = []
    current = ""
    escaped = False
    for character in text:
        if escaped:
            current += character
            if character.isspace():
                escaped = False
            continue
        if character == "\\":
            escaped = True
            current += character
        elif character == ",":
            parts.append(current.strip())
            current = ""
        else:
            current += character
    parts.append(current.strip())
    return parts


IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"


class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = set()
        self.outputs = set()
        self.instances = {}     # name -> (master, {pin: net})
        self.assigns = {}       # net -> source net or constant
        self.parse(path)

    def expand(self, direction, text):
        match = re.match(r"\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*(.*)$", text, re.S)
        names = []
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            for name in match.group(3).split(","):
                name = plain_name(name)
                for bit in range(min(high, low), max(high, low) + 1):
                    names.append("%s[%d]" % (name, bit))
        else:
            names = [plain_name(name) for name in text.split(",")]
        target = self.inputs if direction == "input" else self.outputs
        target.update(names)

    def net_of(self, text):
        text = text.strip()
        if re.fullmatch(r"\d+'[bh][01xz]+", text):
            value = text.split("'")[1][1:]
            if value not in ("0", "1"):
                raise NetlistError("%s: constant %s" % (self.path, text))
            return "'" + value
        if text.startswith("{"):
            raise NetlistError("%s: concatenation %s" % (self.path, text[:60]))
        if text.startswith("\\"):
            match = re.match(r"\\(\S+)\s*(\[\d+\])?$", text)
            if not match:
                raise NetlistError("%s: net %s" % (self.path, text[:60]))
            return match.group(1) + (match.group(2) or "")
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[\s*\d+\s*\])?", text)
        if not match:
            raise NetlistError("%s: net %s" % (self.path, text[:60]))
        return match.group(1) + (match.group(2).replace(" ", "") if match.group(2) else "")

    def parse(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        modules = re.findall(r"\bmodule\b", text)
        if len(modules) != 1:
            raise NetlistError("%s: %d modules, one flat module expected" % (path, len(modules)))
        body = text[text.index("module"):]
        statements = body.split(";")
        for statement in statements[1:]:
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            keyword = statement.split(None, 1)[0]
            if keyword in ("input", "output"):
                self.expand(keyword, statement.split(None, 1)[1])
            elif keyword in ("wire", "inout"):
                continue
            elif keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
                if not match:
                    raise NetlistError("%s: assign %s" % (path, statement[:60]))
                self.assigns[self.net_of(match.group(1))] = self.net_of(match.group(2))
            elif keyword == "endmodule":
                continue
            else:
                match = re.match(r"(%s)\s*(%s)\s*\((.*)\)\s*$" % (IDENTIFIER, IDENTIFIER), statement, re.S)
                if not match:
                    raise NetlistError("%s: unparsed statement %s" % (path, statement[:80]))
                master = plain_name(match.group(1))
                name = plain_name(match.group(2))
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s*(?:\[\d+\])?)|[^()]*?)\s*\)", match.group(3)):
                    value = pin.group(2).strip()
                    if value.startswith("{") and value.endswith("}"):
                        parts = split_concatenation(value[1:-1])
                        for index, part in enumerate(parts):
                            pins["%s[%d]" % (pin.group(1), len(parts) - 1 - index)] = self.net_of(part)
                    elif value:
                        pins[pin.group(1)] = self.net_of(value)
                self.instances[name] = (master, pins)


# --------------------------------------------------------------------------
# Signatures
# --------------------------------------------------------------------------


# Every net gets the vector of its values under random values of the
# registers, ports and macro outputs, the same in both netlists. Nets with
# equal vectors are taken as equal; the equivalence proof of the changed
# layout stands behind that.
VECTOR_BITS = 4096


class Signatures:
    """Random leaf values and cell functions shared by both netlists"""

    def __init__(self, cells):
        self.cells = cells
        self.full = (1 << VECTOR_BITS) - 1
        self.leaves = {}
        self.functions = {}

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = random.Random(repr(key)).getrandbits(VECTOR_BITS)
        return self.leaves[key]

    def function(self, master, output):
        key = (master, output)
        if key not in self.functions:
            self.functions[key] = CellFunction(self.cells, master, output)
        return self.functions[key]


class Level:
    """One netlist with its nets' drivers and values"""

    def __init__(self, netlist, signatures, cells):
        self.netlist = netlist
        self.signatures = signatures
        self.cells = cells
        self.driver = {}
        self.registers = {}
        self.value = {}
        self.active = set()
        self.layout_names = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None and not pins:
                continue
            if cell is None:
                raise NetlistError("%s: no Liberty for %s (%s)" % (netlist.path, master, name))
            for pin, net in pins.items():
                if pin_direction(cell, pin) == "output" and not net.startswith("'"):
                    if net in self.driver:
                        raise NetlistError("%s: net %s has two drivers" % (netlist.path, net))
                    self.driver[net] = (name, pin)
            if cell["sequential"] and not cell["clock_gate"] and "D" in pins:
                self.registers[name] = master

    def kind(self, master):
        cell = self.cells[master]
        if cell["clock_gate"]:
            return "gate"
        if cell["sequential"]:
            return "register"
        if "buses" in cell or not cell["functions"]:
            return "macro"
        return "logic"

    def leaf_key(self, net):
        """Key of a register, port, macro pin or constant, or None"""
        if net.startswith("'"):
            return ("const", net[1])
        if net in self.netlist.assigns:
            return self.leaf_key(self.netlist.assigns[net])
        if net not in self.driver:
            if net in self.netlist.inputs:
                return ("port", net)
            return ("undriven", net)
        name, pin = self.driver[net]
        kind = self.kind(self.netlist.instances[name][0])
        if kind != "logic":
            return (kind, name, pin)
        return None

    def net_value(self, net):
        if net in self.value:
            return self.value[net]
        if net in self.active:
            raise NetlistError("%s: combinational loop at %s" % (self.netlist.path, net))
        self.active.add(net)
        key = self.leaf_key(net)
        if key is not None:
            if key[0] == "const":
                value = self.signatures.full if key[1] == "1" else 0
            elif key[0] == "undriven":
                value = 0
            else:
                value = self.signatures.leaf(key)
        elif net in self.netlist.assigns:
            value = self.net_value(self.netlist.assigns[net])
        else:
            name, pin = self.driver[net]
            master, pins = self.netlist.instances[name]
            function = self.signatures.function(master, pin)
            inputs = []
            for input_pin in function.inputs:
                if input_pin not in pins:
                    raise NetlistError("%s: %s has an open input %s" % (self.netlist.path, name, input_pin))
                inputs.append(self.net_value(pins[input_pin]))
            value = function.evaluate(inputs, self.signatures.full)
        self.active.discard(net)
        self.value[net] = value
        return value

    def clock_source(self, net):
        """Port or clock gate that a clock net comes from, through buffers
        and pairs of inverters"""
        inverted = False
        for _ in range(64):
            key = self.leaf_key(net)
            if key is None:
                name, pin = self.driver[net]
                master, pins = self.netlist.instances[name]
                function = self.signatures.function(master, pin)
                if function.is_buffer or function.is_inverter:
                    inverted ^= function.is_inverter
                    net = pins[function.inputs[0]]
                    continue
                key = ("logic", name, pin)
            return key + ("inverted",) if inverted else key
        return ("deep", net)


# --------------------------------------------------------------------------
# Exact values on small supports
# --------------------------------------------------------------------------


# A change that shows only under many conditions at once (a decode of an
# address and a constant, say) hides from random values. Where the
# registers, ports and macro pins that a next state reads are few, both
# netlists are compared on every value of them instead.
EXACT_LEAVES = 22


def truth_pattern(index, count):
    """Truth table bits of the index-th of count variables"""
    block = 1 << index
    pattern = ((1 << block) - 1) << block
    length = 2 * block
    while length < (1 << count):
        pattern |= pattern << length
        length *= 2
    return pattern


PATTERNS = functools.lru_cache(maxsize=None)(truth_pattern)


def support(level, net, memo, limit=EXACT_LEAVES):
    """Leaves that a net reads, or None where they are more than the limit"""
    if net in memo:
        return memo[net]
    key = level.leaf_key(net)
    if key is not None:
        result = frozenset() if key[0] in ("const", "undriven") else frozenset([key])
    elif net in level.netlist.assigns:
        result = support(level, level.netlist.assigns[net], memo, limit)
    else:
        name, pin = level.driver[net]
        master, pins = level.netlist.instances[name]
        result = frozenset()
        for input_pin in level.signatures.function(master, pin).inputs:
            part = support(level, pins[input_pin], memo, limit)
            if part is None:
                result = None
                break
            result = result | part
            if len(result) > limit:
                result = None
                break
    memo[net] = result
    return result


class Exact:
    """A netlist's nets as truth tables over a list of leaves"""

    def __init__(self, level, leaves):
        self.level = level
        self.full = (1 << (1 << len(leaves))) - 1
        self.patterns = {key: PATTERNS(index, len(leaves)) for index, key in enumerate(leaves)}
        self.value = {}

    def net_value(self, net):
        if net in self.value:
            return self.value[net]
        level = self.level
        key = level.leaf_key(net)
        if key is not None:
            if key[0] == "const":
                value = self.full if key[1] == "1" else 0
            elif key[0] == "undriven":
                value = 0
            else:
                value = self.patterns[key]
        elif net in level.netlist.assigns:
            value = self.net_value(level.netlist.assigns[net])
        else:
            name, pin = level.driver[net]
            master, pins = level.netlist.instances[name]
            function = level.signatures.function(master, pin)
            value = function.evaluate([self.net_value(pins[input_pin]) for input_pin in function.inputs], self.full)
        self.value[net] = value
        return value


def exact_leaves(base, new, base_net, new_net, memos):
    """The leaves of both nets, where they are few enough"""
    base_leaves = support(base, base_net, memos[0])
    new_leaves = support(new, new_net, memos[1])
    if base_leaves is None or new_leaves is None or len(base_leaves | new_leaves) > EXACT_LEAVES:
        return None
    return sorted(base_leaves | new_leaves)


def differs_exactly(base, new, base_net, new_net, leaves):
    return Exact(base, leaves).net_value(base_net) != Exact(new, leaves).net_value(new_net)


def cone_hashes(level):
    """A hash of each net's cone by cell kinds and leaf names alone, so that
    two syntheses of the same logic give the same hash"""
    memo = {}

    def cone_hash(net):
        if net in memo:
            return memo[net]
        key = level.leaf_key(net)
        if key is not None:
            result = hash(key)
        elif net in level.netlist.assigns:
            result = cone_hash(level.netlist.assigns[net])
        else:
            name, pin = level.driver[net]
            master, pins = level.netlist.instances[name]
            function = level.signatures.function(master, pin)
            result = hash((function.text, tuple(cone_hash(pins[input_pin]) for input_pin in function.inputs)))
        memo[net] = result
        return result

    return cone_hash


def suspects(old_synth, new):
    """Registers and outputs whose cone in the changed netlist differs from
    the one in the level's own synthesis. The others are unchanged, since
    the level was proved equal to its synthesis."""
    old_hash = cone_hashes(old_synth)
    new_hash = cone_hashes(new)
    found = set()
    for name, (master, pins) in new.netlist.instances.items():
        if name not in new.registers:
            continue
        if name not in old_synth.registers or old_hash(old_synth.netlist.instances[name][1]["D"]) != new_hash(pins["D"]):
            found.add(name)
    for port in new.netlist.outputs:
        if port not in old_synth.netlist.outputs or old_hash(port) != new_hash(port):
            found.add(port)
    return found


def cone_nets(level, net):
    """Nets of a net's combinational fan-in cone, the net included"""
    found = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        found.append(current)
        if level.leaf_key(current) is not None:
            continue
        if current in level.netlist.assigns:
            stack.append(level.netlist.assigns[current])
            continue
        name, pin = level.driver[current]
        master, pins = level.netlist.instances[name]
        stack += [pins[input_pin] for input_pin in level.signatures.function(master, pin).inputs]
    return found



# --------------------------------------------------------------------------
# Change
# --------------------------------------------------------------------------


class ChangeError(Exception):
    pass


def base_reference(level, net):
    """How the layout stage finds a net of the level: its driver's pin, or
    its port"""
    if net in level.driver:
        instance, pin = level.driver[net]
        return ("pin", level.layout_names.get(instance, instance), pin)
    if net in level.netlist.inputs:
        return ("port", net)
    raise ChangeError("net %s of the level has no driver" % net)


def leaf_reference(level, key):
    """The level's net for a register, macro or clock gate pin or a port of
    the same name"""
    if key[0] == "port":
        return ("port", key[1])
    if key[0] in ("register", "macro", "gate") and key[1] in level.netlist.instances:
        return ("pin", level.layout_names.get(key[1], key[1]), key[2])
    raise ChangeError("the change reads %s, which the level does not carry" % (key,))


def find_change(base, new, used, inserted, suspected):
    """Endpoints whose next value changed, new registers, registers that
    the changed netlist drops, and the level's nets by value with every
    copy of each"""
    base_nets = {}
    copies = {}
    buffered = set()
    full = base.signatures.full
    for net, (instance, pin) in sorted(base.driver.items()):
        master = base.netlist.instances[instance][0]
        kind = base.kind(master)
        if kind == "gate":
            continue
        value = base.net_value(net)
        is_buffer = kind == "logic" and base.signatures.function(master, pin).is_buffer
        # A buffered net is taken from its first driver
        if value not in base_nets or (value in buffered and not is_buffer):
            base_nets[value] = ("pin", base.layout_names.get(instance, instance), pin)
            if is_buffer:
                buffered.add(value)
            else:
                buffered.discard(value)
        if value not in (0, full) and not instance.startswith("spare_"):
            copies.setdefault(value, []).append(("pin", base.layout_names.get(instance, instance), pin))
    for port in sorted(base.netlist.inputs):
        base_nets.setdefault(base.net_value(port), ("port", port))

    endpoints = []
    added = []
    unsettled = []
    memos = ({}, {})
    for name in sorted(new.registers):
        pins = new.netlist.instances[name][1]
        new_clock = new.clock_source(pins["CLK"])
        new_data = new.net_value(pins["D"])
        if name in base.registers:
            base_pins = base.netlist.instances[name][1]
            if base.clock_source(base_pins["CLK"]) != new_clock:
                raise ChangeError("register %s changes its clock from %s to %s, which spare cells cannot do"
                                  % (name, base.clock_source(base_pins["CLK"]), new_clock))
            if base.net_value(base_pins["D"]) != new_data:
                endpoints.append({"kind": "changed", "name": name, "net": pins["D"], "invert": False,
                                  "instance": name, "pin": "D"})
            elif suspected is None or name in suspected:
                leaves = exact_leaves(base, new, base_pins["D"], pins["D"], memos)
                if leaves is None:
                    unsettled.append(name)
                elif differs_exactly(base, new, base_pins["D"], pins["D"], leaves):
                    endpoints.append({"kind": "changed", "name": name, "net": pins["D"], "invert": False,
                                      "instance": name, "pin": "D", "leaves": leaves})
        else:
            if new_clock != ("port", "clk"):
                raise ChangeError("new register %s is clocked from %s, and spare flip-flops hang on clk only"
                                  % (name, new_clock))
            added.append(name)
            endpoints.append({"kind": "added", "name": name, "net": pins["D"], "invert": False,
                              "instance": None, "pin": "D"})

    # Outputs are endpoints too. One whose value changed moves the input of
    # its port buffer or inverter.
    for port in sorted(new.netlist.outputs):
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted):
            continue
        if port not in base.netlist.outputs:
            raise ChangeError("output %s is new, and metal cannot add a port" % port)
        leaves = None
        if new.net_value(port) == base.net_value(port):
            if suspected is not None and port not in suspected:
                continue
            leaves = exact_leaves(base, new, port, port, memos)
            if leaves is None:
                unsettled.append(port)
                continue
            if not differs_exactly(base, new, port, port, leaves):
                continue
        driver = base.driver.get(port)
        if driver is None:
            raise ChangeError("output %s changes, and the level drives it from no cell" % port)
        master = base.netlist.instances[driver[0]][0]
        if base.kind(master) != "logic":
            raise ChangeError("output %s changes, and the level drives it from %s" % (port, driver[0]))
        function = base.signatures.function(master, driver[1])
        if len(function.inputs) != 1:
            raise ChangeError("output %s changes, and its driver %s is no buffer or inverter" % (port, driver[0]))
        endpoint = {"kind": "port", "name": port, "net": port, "invert": not function.is_buffer,
                    "instance": driver[0], "pin": function.inputs[0]}
        if leaves is not None:
            endpoint["leaves"] = leaves
        endpoints.append(endpoint)

    # Register files and clock gates keep their inputs
    for name, (master, pins) in sorted(new.netlist.instances.items()):
        kind = new.kind(master)
        if kind not in ("macro", "gate") or name not in base.netlist.instances:
            continue
        base_pins = base.netlist.instances[name][1]
        for pin, net in sorted(pins.items()):
            if pin_direction(new.cells[master], pin) != "input" or pin not in base_pins:
                continue
            if new.net_value(net) != base.net_value(base_pins[pin]):
                raise ChangeError("input %s of %s changes, which the stage does not rewire" % (pin, name))

    # A register that the changed netlist drops is left in place: nothing
    # of the change reads it, and no cell can be removed by metal
    dropped = sorted(name for name in set(base.registers) - set(new.registers) if not name.startswith("spare_"))
    return endpoints, added, dropped, unsettled, base_nets, copies


# --------------------------------------------------------------------------
# Tie cells of a constant
# --------------------------------------------------------------------------


# A constant that the RTL takes from tie cells of its own, one a bit, whose
# cells keep their names through synthesis and layout
TIE_CELL = re.compile(r"^(.+)\.g_bit\[\d+\]\.g_tie\.u_tie$")


def tie_value(netlist, cells, name):
    """The value and output pin of a tie cell, or None for any other cell"""
    master, pins = netlist.instances[name]
    cell = cells.get(master)
    if cell is None or cell["sequential"] or "buses" in cell:
        return None
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if inputs or len(outputs) != 1 or outputs[0] not in pins:
        return None
    text = cell["functions"].get(outputs[0], "").strip()
    return (text, outputs[0]) if text in ("0", "1") else None


def tie_moves(base, new, cells):
    """Tie cells of a wrapper whose value changes: each load of the level's
    cell moves to a tie cell of the new value in the same wrapper. The
    moves are made on the level's netlist, and each is returned with the
    tie cells that can take it."""
    ties = {}
    for name in sorted(base.instances):
        match = TIE_CELL.match(name)
        value = tie_value(base, cells, name) if match else None
        if value is not None:
            ties.setdefault(match.group(1), {}).setdefault(value[0], []).append(("pin", name, value[1]))
    changed = []
    for name in sorted(new.instances):
        match = TIE_CELL.match(name)
        if match is None or name not in base.instances:
            continue
        old_value = tie_value(base, cells, name)
        new_value = tie_value(new, cells, name)
        if old_value is not None and new_value is not None and old_value[0] != new_value[0]:
            changed.append((name, match.group(1), old_value, new_value[0]))
    # Loads are found on the level's nets before any of them moves, since a
    # tie cell that changes can take the loads of another
    moves = []
    for name, wrapper, (old_value, pin), value in changed:
        takers = ties[wrapper].get(value, [])
        if not takers:
            raise ChangeError("tie cell %s changes from %s to %s, and %s holds no tie cell of value %s to take "
                              "its loads" % (name, old_value, value, wrapper, value))
        net = base.instances[name][1][pin]
        if net in base.assigns.values():
            raise ChangeError("tie cell %s changes, and its net %s is assigned, which the stage does not move"
                              % (name, net))
        new_net = base.instances[takers[0][1]][1][takers[0][2]]
        for instance, (master, pins) in sorted(base.instances.items()):
            for load, load_net in sorted(pins.items()):
                if load_net != net or load == pin and instance == name:
                    continue
                if master not in cells:
                    raise ChangeError("tie cell %s drives %s of %s, which has no Liberty" % (name, load, instance))
                if pin_direction(cells[master], load) == "input":
                    moves.append({"kind": "tie", "name": name, "instance": instance, "pin": load,
                                  "direct": takers[0], "takers": takers, "net": new_net})
    for move in moves:
        base.instances[move["instance"]][1][move["pin"]] = move.pop("net")
    return moves


# Two-input functions tried by resubstitution, as Verilog of a and b
PAIR_FUNCTIONS = [
    ("({a} & {b})", lambda a, b, full: a & b),
    ("({a} | {b})", lambda a, b, full: a | b),
    ("({a} ^ {b})", lambda a, b, full: a ^ b),
    ("({a} & ~{b})", lambda a, b, full: a & (full ^ b)),
    ("({a} | ~{b})", lambda a, b, full: a | (full ^ b)),
    ("~({a} & {b})", lambda a, b, full: full ^ (a & b)),
    ("~({a} | {b})", lambda a, b, full: full ^ (a | b)),
    ("~({a} ^ {b})", lambda a, b, full: full ^ (a ^ b)),
]
SCREEN_BITS = 256


# Which a can give t as F(a, x) for some x, by the screened bits
def compatible(index, a, t, screen):
    return [
        t & ~a == 0,
        a & ~t == 0,
        True,
        t & ~a == 0,
        a & ~t == 0,
        (screen ^ t) & ~a == 0,
        a & t == 0,
        True,
    ][index]


def search(values, candidates, small, target, full):
    """The first F(a, b) or F(a, G(b, c)) over the candidates that equals
    the target, as a format text and its references"""
    screen = (1 << SCREEN_BITS) - 1
    target_screen = target & screen

    def inner_terms():
        for b in values:
            yield "{1}", [candidates[b]], b
        for c, c_reference in small.items():
            for b in values:
                for text, function in PAIR_FUNCTIONS:
                    yield text.format(a="{1}", b="{2}"), [candidates[b], c_reference], function(b, c, full)

    terms = {}
    for text, references, value in inner_terms():
        terms.setdefault(value & screen, []).append((text, references, value))
    for index, (text, function) in enumerate(PAIR_FUNCTIONS):
        for a in values:
            a_screen = a & screen
            if not compatible(index, a_screen, target_screen, screen):
                continue
            if index in (2, 7):
                needed = [target_screen ^ a_screen if index == 2 else screen ^ target_screen ^ a_screen]
            else:
                needed = None
            keys = needed if needed is not None else list(terms)
            for key in keys:
                for inner_text, references, value in terms.get(key, []):
                    if function(a_screen, key, screen) != target_screen:
                        break
                    if function(a, value, full) == target:
                        return (text.format(a="{0}", b=inner_text), [candidates[a]] + references)
    return None


def resubstitute(base, new, endpoints, added, depth=3):
    """Next states that are a function of two or three nets that the level
    already carries near the register (its old D cone, the D and output
    nets of its module's registers and their first gates) or of the new
    registers, in the forms F(a, b) and F(a, G(b, c)) with c a new
    register. Such a change takes two or three gates,
    where the synthesized cone can take dozens, because synthesis merges
    the old terms into new gates."""
    full = new.signatures.full
    screen = (1 << SCREEN_BITS) - 1
    found = {}
    for endpoint in endpoints:
        if "leaves" in endpoint:
            continue
        name = endpoint["name"]
        target = new.net_value(endpoint["net"])
        if endpoint["invert"]:
            target ^= full
        candidates = {}
        small = {}

        def add(net, into):
            value = base.net_value(net)
            if value not in (0, full) and value not in into:
                into[value] = base_reference(base, net)

        def add_cone(net, levels):
            frontier = [net]
            for _ in range(levels):
                following = []
                for current in frontier:
                    add(current, candidates)
                    if current in base.driver:
                        instance, pin = base.driver[current]
                        master, pins = base.netlist.instances[instance]
                        if base.kind(master) == "logic":
                            following += [pins[p] for p in base.signatures.function(master, pin).inputs]
                frontier = following

        if endpoint["instance"] is not None:
            add_cone(base.netlist.instances[endpoint["instance"]][1][endpoint["pin"]], depth + 1)
        module = name.rsplit(".", 1)[0] + "." if "." in name and endpoint["kind"] != "port" else None
        for register in sorted(base.registers):
            if module is not None and register.startswith(module) and not register.startswith("spare_"):
                pins = base.netlist.instances[register][1]
                add_cone(pins["D"], 2)
                if "QN" in pins:
                    add(pins["QN"], candidates)
        for register in added:
            value = new.net_value(new.netlist.instances[register][1]["QN"])
            candidates.setdefault(value, ("added", register))
            small.setdefault(value, ("added", register))

        values = list(candidates)
        match = search(values, candidates, small, target, full)
        if match:
            found[name] = match
    return found


def exact_resubstitute(base, new, endpoint):
    """For an endpoint compared exactly, a next state of the form F(old, b)
    or F(old, G(b, c)) over the nets of its old cone, where old is its old
    next state. Candidates are screened on the values where the endpoint
    changed and on a few others, then checked on every value."""
    leaves = endpoint["leaves"]
    exact_base = Exact(base, leaves)
    exact_new = Exact(new, leaves)
    full = exact_base.full
    target = exact_new.net_value(endpoint["net"])
    if endpoint["invert"]:
        target ^= full
    old_net = base.netlist.instances[endpoint["instance"]][1][endpoint["pin"]]
    old = exact_base.net_value(old_net)
    candidates = {}
    for net in cone_nets(base, old_net):
        value = exact_base.net_value(net)
        if value not in (0, full):
            candidates.setdefault(value, base_reference(base, net))

    # Screen on up to 64 of the changed values and 192 others
    positions = []
    difference = target ^ old
    while difference and len(positions) < 64:
        lowest = difference & -difference
        positions.append(lowest.bit_length() - 1)
        difference ^= lowest
    size = len(leaves)
    generator = random.Random(size)
    positions += [generator.randrange(1 << size) for _ in range(192)]
    mask = (1 << len(positions)) - 1

    def project(value):
        data = value.to_bytes((1 << size) // 8 or 1, "little")
        result = 0
        for index, position in enumerate(positions):
            if data[position >> 3] >> (position & 7) & 1:
                result |= 1 << index
        return result

    projected = {value: project(value) for value in candidates}
    old_screen = project(old)
    target_screen = project(target)
    reference = base_reference(base, old_net)
    for text, function in PAIR_FUNCTIONS:
        for value, screen in projected.items():
            if function(old_screen, screen, mask) == target_screen and function(old, value, full) == target:
                return (text.format(a="{0}", b="{1}"), [reference, candidates[value]])
    values = list(projected)
    for inner_text, inner in PAIR_FUNCTIONS:
        for first_index, b in enumerate(values):
            for c in values[first_index + 1:]:
                inner_screen = inner(projected[b], projected[c], mask)
                for text, function in PAIR_FUNCTIONS:
                    if function(old_screen, inner_screen, mask) != target_screen:
                        continue
                    if function(old, inner(b, c, full), full) == target:
                        term = inner_text.format(a="{1}", b="{2}")
                        return (text.format(a="{0}", b=term), [reference, candidates[b], candidates[c]])
    return None



def cone_of(base, new, base_nets, endpoints, added, resubstituted):
    """Gates of the new netlist to copy, in order, and the cut nets with
    the level's net that each stands for (inverted or not)"""
    full = new.signatures.full
    gates = []
    seen = set()
    cuts = {}

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        key = new.leaf_key(net)
        if key is not None and key[0] == "register" and key[1] in added:
            cuts[net] = (("added", key[1]), False)
            return
        if key is not None and key[0] == "const":
            cuts[net] = (("const", key[1]), False)
            return
        value = new.net_value(net)
        if value in base_nets and value not in (0, full):
            cuts[net] = (base_nets[value], False)
            return
        if full ^ value in base_nets and value not in (0, full):
            cuts[net] = (base_nets[full ^ value], True)
            return
        if net in new.netlist.assigns:
            visit(new.netlist.assigns[net])
            gates.append(net)
            return
        if key is not None:
            raise ChangeError("net %s of the change comes from %s, which the level does not carry" % (net, key))
        instance, pin = new.driver[net]
        master, pins = new.netlist.instances[instance]
        for input_pin in new.signatures.function(master, pin).inputs:
            visit(pins[input_pin])
        gates.append(net)

    # Exact endpoints first, whose cuts are exact too: the nets of the level's
    # old cone that equal a net of the new one on every value of the leaves
    for endpoint in endpoints:
        if "leaves" not in endpoint:
            continue
        leaves = endpoint["leaves"]
        exact_base = Exact(base, leaves)
        exact_new = Exact(new, leaves)
        old_net = base.netlist.instances[endpoint["instance"]][1][endpoint["pin"]]
        exact_cuts = {}
        for net in cone_nets(base, old_net):
            value = exact_base.net_value(net)
            if value not in (0, exact_base.full):
                exact_cuts.setdefault(value, base_reference(base, net))

        def visit_exact(net):
            if net in seen:
                return
            seen.add(net)
            key = new.leaf_key(net)
            if key is not None and key[0] == "register" and key[1] in added:
                cuts[net] = (("added", key[1]), False)
                return
            if key is not None and key[0] == "const":
                cuts[net] = (("const", key[1]), False)
                return
            value = exact_new.net_value(net)
            if value in exact_cuts:
                cuts[net] = (exact_cuts[value], False)
                return
            if exact_new.full ^ value in exact_cuts:
                cuts[net] = (exact_cuts[exact_new.full ^ value], True)
                return
            if net in new.netlist.assigns:
                visit_exact(new.netlist.assigns[net])
                gates.append(net)
                return
            if key is not None:
                cuts[net] = (leaf_reference(base, key), False)
                return
            instance, pin = new.driver[net]
            master, pins = new.netlist.instances[instance]
            for input_pin in new.signatures.function(master, pin).inputs:
                visit_exact(pins[input_pin])
            gates.append(net)

        visit_exact(endpoint["net"])

    for endpoint in endpoints:
        if endpoint["name"] not in resubstituted and "leaves" not in endpoint:
            visit(endpoint["net"])
    return gates, cuts


def verilog_name(net):
    return "\\%s " % net


def write_cone(path, new, gates, cuts, endpoints, resubstituted):
    """The change as a module of the cells' functions, for synthesis onto
    the spare cells. Inputs are the level's nets, named in_N."""
    inputs = {}

    def input_of(reference):
        if reference not in inputs:
            inputs[reference] = "in_%d" % len(inputs)
        return inputs[reference]

    body = []
    for net, (reference, inverted) in sorted(cuts.items()):
        body.append("  assign %s = %s%s;" % (verilog_name(net), "~" if inverted else "", input_of(reference)))
    for net in gates:
        if net in new.netlist.assigns:
            body.append("  assign %s = %s;" % (verilog_name(net), verilog_name(new.netlist.assigns[net])))
            continue
        instance, pin = new.driver[net]
        master, pins = new.netlist.instances[instance]
        function = new.cells[master]["functions"][pin]

        def substitute(match):
            token = match.group(0)
            if token in pins:
                return "(" + verilog_name(pins[token]) + ")"
            return token

        expression = re.sub(r"[A-Za-z_]\w*", substitute, function)
        expression = expression.replace("+", "|").replace("*", "&").replace("!", "~")
        body.append("  assign %s = %s;" % (verilog_name(net), expression))
    # Endpoints that take the same value share one output
    outputs = {}
    for endpoint in endpoints:
        cut = cuts.get(endpoint["net"])
        if endpoint["name"] not in resubstituted and cut is not None and not cut[1] and not endpoint["invert"] \
                and cut[0][0] in ("pin", "port", "added"):
            # A net that the level carries already is wired to the endpoint
            input_of(cut[0])
            endpoint["direct"] = cut[0]
            continue
        if endpoint["name"] in resubstituted:
            text, references = resubstituted[endpoint["name"]]
            expression = text.format(*[input_of(reference) for reference in references])
        else:
            expression = "%s%s" % ("~" if endpoint["invert"] else "", verilog_name(endpoint["net"]))
        if expression not in outputs:
            outputs[expression] = len(outputs)
            body.append("  assign out_%d = %s;" % (outputs[expression], expression))
        endpoint["output"] = "out_%d" % outputs[expression]

    lines = ["module eco_cone ("]
    ports = ["  input  %s" % name for name in inputs.values()]
    ports += ["  output out_%d" % index for index in range(len(outputs))]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = sorted(set(cuts) | set(gates))
    lines += ["  wire %s;" % verilog_name(net) for net in wires]
    lines += body
    lines.append("endmodule")
    if path is not None:
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return {name: reference for reference, name in inputs.items()}


# --------------------------------------------------------------------------
# Plan for the layout stage
# --------------------------------------------------------------------------


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(reference):
    return "{" + " ".join(tcl_word(part) for part in reference) + "}"


def write_plan(path, mapped, cells, inputs, endpoints, copies, spare_masters, layout_names):
    """Tcl lists of the spare gates, their connections, the endpoints' new
    nets, and the level's copies of each net that the change reads"""
    driven = {}
    counts = {}
    for name in sorted(mapped.instances):
        master, pins = mapped.instances[name]
        if master not in spare_masters:
            raise ChangeError("the mapped change uses %s (%s), which no island holds" % (master, name))
        counts[master] = counts.get(master, 0) + 1
        for pin, net in pins.items():
            if pin_direction(cells[master], pin) == "output":
                driven[net] = (name, pin)

    def source(net):
        seen = set()
        while net in mapped.assigns and net not in seen:
            seen.add(net)
            net = mapped.assigns[net]
        return net

    def resolve(net):
        net = source(net)
        if net.startswith("'"):
            return tcl_reference(("const", net[1]))
        if net in driven:
            return tcl_reference(("wire", net))
        if net in inputs:
            return tcl_reference(inputs[net])
        raise ChangeError("mapped net %s is neither a gate output nor an input of the change" % net)

    order = []
    placed = set()

    def visit(name):
        if name in placed:
            return
        placed.add(name)
        master, pins = mapped.instances[name]
        for pin, net in pins.items():
            if pin_direction(cells[master], pin) == "input" and source(net) in driven:
                visit(driven[source(net)][0])
        order.append(name)

    for name in sorted(mapped.instances):
        visit(name)

    gate_lines = []
    for name in order:
        master, pins = mapped.instances[name]
        connections = []
        for pin in sorted(pins):
            direction = pin_direction(cells[master], pin)
            if direction == "input":
                connections.append("%s %s" % (pin, resolve(pins[pin])))
            elif direction == "output":
                connections.append("%s %s" % (pin, tcl_reference(("wire", pins[pin]))))
        gate_lines.append("  {%s %s {%s}}" % (tcl_word(name), master, " ".join(connections)))

    endpoint_lines = []
    for index, endpoint in enumerate(endpoints):
        instance = "" if endpoint["instance"] is None else layout_names.get(endpoint["instance"], endpoint["instance"])
        origin = tcl_reference(endpoint["direct"]) if "direct" in endpoint else resolve(endpoint["output"])
        endpoint_lines.append("  {%s %s %s %s %s}" % (endpoint["kind"], tcl_word(endpoint["name"]), origin,
                                                      tcl_word(instance), tcl_word(endpoint["pin"])))

    copy_lines = []
    for reference in sorted(set(inputs.values())):
        if reference[0] == "pin" and reference in copies:
            copy_lines.append("  %s {%s}" % (tcl_reference(reference),
                                             " ".join(tcl_reference(copy) for copy in copies[reference])))
    # A moved tie load takes the nearest tie cell of its value in the wrapper
    for reference, takers in sorted({endpoint["direct"]: endpoint["takers"] for endpoint in endpoints
                                     if endpoint["kind"] == "tie"}.items()):
        if reference not in inputs.values():
            copy_lines.append("  %s {%s}" % (tcl_reference(reference),
                                             " ".join(tcl_reference(taker) for taker in takers)))

    with open(path, "w") as handle:
        handle.write("# Metal-only change, written by scripts/eco_cones.py\n")
        handle.write("set eco_added_registers {%s}\n" % " ".join(tcl_word(endpoint["name"]) for endpoint in endpoints
                                                                if endpoint["kind"] == "added"))
        handle.write("set eco_gates {\n%s\n}\n" % "\n".join(gate_lines))
        handle.write("set eco_endpoints {\n%s\n}\n" % "\n".join(endpoint_lines))
        handle.write("set eco_copies {\n%s\n}\n" % "\n".join(copy_lines))
    return counts


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------


# Copies of one net that the layout stage chooses among
COPY_LIMIT = 64

SPARE_MASTERS = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R",
                 "OAI21x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]


def read_used_spares(path):
    """Spare flip-flops that an earlier change made into registers, as
    register name -> spare instance"""
    used = {}
    if path is None:
        return used
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 4 and words[2] == "register":
                used[words[3]] = words[0]
    return used


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="the level's routed netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for change.json, cone.v and the cells to bar")
    parser.add_argument("--mapped", help="the spare cells' synthesis of cone.v: write plan.tcl")
    parser.add_argument("--used-spares", help="the map of spares that an earlier change used")
    parser.add_argument("--base-synth", help="the level's own synthesized netlist: registers whose cone is the same "
                        "there and in the changed netlist are taken as unchanged")
    parser.add_argument("--inserted", action="append", default=[],
                        help="outputs that the layout rewired, such as scan outputs, as patterns")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        signatures = Signatures(cells)
        used = read_used_spares(args.used_spares)
        base_netlist = Netlist(args.base)
        # A spare flip-flop that an earlier change used goes by its register
        for register, spare in used.items():
            if spare not in base_netlist.instances:
                raise ChangeError("the used spare %s of register %s is not in the level" % (spare, register))
            base_netlist.instances[register] = base_netlist.instances.pop(spare)
        new_netlist = Netlist(args.new)
        moves = tie_moves(base_netlist, new_netlist, cells)
        base = Level(base_netlist, signatures, cells)
        base.layout_names = used
        new = Level(new_netlist, signatures, cells)
        suspected = None
        if args.base_synth:
            suspected = suspects(Level(Netlist(args.base_synth), signatures, cells), new)
        endpoints, added, dropped, unsettled, base_nets, copies = find_change(base, new, used, args.inserted,
                                                                              suspected)
        if not endpoints and not moves:
            raise ChangeError("no register or output of the changed netlist differs from the level")
        resubstituted = resubstitute(base, new, endpoints, added)
        for endpoint in endpoints:
            if "leaves" in endpoint and endpoint["instance"] is not None:
                match = exact_resubstitute(base, new, endpoint)
                if match:
                    resubstituted[endpoint["name"]] = match
        gates, cuts = cone_of(base, new, base_nets, endpoints, added, resubstituted)
        # The mapped run reads the same inputs again and leaves cone.v alone
        cone_path = "%s/cone.v" % args.out if args.mapped is None else None
        inputs = write_cone(cone_path, new, gates, cuts, endpoints, resubstituted)

        if args.mapped is None:
            with open("%s/dont_use.txt" % args.out, "w") as handle:
                for name in sorted(cells):
                    if name not in SPARE_MASTERS:
                        handle.write(name + "\n")
            summary = {
                "changed_registers": [endpoint["name"] for endpoint in endpoints if endpoint["kind"] == "changed"],
                "added_registers": added,
                "changed_outputs": [endpoint["name"] for endpoint in endpoints if endpoint["kind"] == "port"],
                "dropped_registers": dropped,
                "unsettled": unsettled,
                "resubstituted": {name: [text, [list(reference) for reference in references]]
                                  for name, (text, references) in resubstituted.items()},
                "gates_copied": len(gates),
                "inputs": {name: list(reference) for name, reference in inputs.items()},
            }
            if moves:
                summary["tie_moves"] = [[move["name"], move["instance"], move["pin"], list(move["direct"])]
                                        for move in moves]
            with open("%s/change.json" % args.out, "w") as handle:
                json.dump(summary, handle, indent=1, sort_keys=True)
            print("eco_cones: %d changed and %d new registers, %d changed outputs, %d by resubstitution, "
                  "%d gates of the changed netlist, %d inputs from the level"
                  % (len(summary["changed_registers"]), len(added), len(summary["changed_outputs"]),
                     len(resubstituted), len(gates), len(inputs)))
            for endpoint in endpoints:
                how = ("as %s of %s" % resubstituted[endpoint["name"]]) if endpoint["name"] in resubstituted \
                    else "by its cone"
                print("eco_cones: %s %s %s" % (endpoint["kind"], endpoint["name"], how))
            for move in moves:
                print("eco_cones: tie %s: its load %s/%s moves to the value of %s"
                      % (move["name"], move["instance"], move["pin"], move["direct"][1]))
            if dropped:
                print("eco_cones: %d registers of the level that the changed netlist drops stay in place, such as %s"
                      % (len(dropped), ", ".join(dropped[:3])))
            if unsettled:
                print("eco_cones: %d endpoints read more than %d registers and ports and are compared by random "
                      "values alone, such as %s" % (len(unsettled), EXACT_LEAVES, ", ".join(unsettled[:3])))
        else:
            mapped = Netlist(args.mapped)
            reference_copies = {}
            base_names = {spare: register for register, spare in used.items()}
            for reference in inputs.values():
                if reference[0] == "pin":
                    net = base.netlist.instances[base_names.get(reference[1], reference[1])][1][reference[2]]
                    reference_copies[reference] = copies.get(base.net_value(net), [reference])[:COPY_LIMIT]
            counts = write_plan("%s/plan.tcl" % args.out, mapped, cells, inputs, endpoints + moves,
                                reference_copies, set(SPARE_MASTERS), used)
            print("eco_cones: mapped onto %s" % (", ".join("%d %s" % (count, master)
                                                           for master, count in sorted(counts.items()))
                                                 or "no spare gate"))
    except (LibertyError, NetlistError, ChangeError, OSError) as error:
        print("eco_cones: FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    import threading
    threading.stack_size(512 * 1024 * 1024)
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else 1)
