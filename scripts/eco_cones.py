#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py : changed register cones of a metal-only change
# ==========================================================================

"""Compares a level's routed netlist with the changed RTL's synthesized
netlist, register by register, and writes what a metal-only change must
build: the registers whose next state changed, the new registers, and the
logic between them and the nets that the routed level already carries.

Nets are matched by value. Each net gets the vector of its values under
random values of the registers, ports and macro outputs, the same in both
netlists, so that the layout's resizing, buffering and restructuring do
not hide a net. A net of the changed netlist whose value some routed net
has is taken from there. The rest is written as a module for the spare
cells' synthesis. Random values can miss a change that shows only under
many conditions at once; the equivalence proof of the result is what
settles it.

With --mapped, reads that synthesis's netlist back and writes the change
as a Tcl plan for the layout stage.
"""

import argparse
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
        self.is_buffer = len(self.inputs) == 1 and self.text.replace("(", "").replace(")", "").strip() == self.inputs[0]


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
        """Port or clock gate that a clock net comes from, through buffers"""
        for _ in range(64):
            key = self.leaf_key(net)
            if key is not None:
                return key
            name, pin = self.driver[net]
            master, pins = self.netlist.instances[name]
            function = self.signatures.function(master, pin)
            if not function.is_buffer:
                return ("logic", name, pin)
            net = pins[function.inputs[0]]
        return ("deep", net)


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
        return ("pin", instance, pin)
    if net in level.netlist.inputs:
        return ("port", net)
    raise ChangeError("net %s of the level has no driver" % net)


def find_change(base, new):
    """Changed and new registers, and the level's nets by value"""
    base_nets = {}
    buffered = set()
    for net, (instance, pin) in sorted(base.driver.items()):
        master = base.netlist.instances[instance][0]
        kind = base.kind(master)
        if kind == "gate":
            continue
        value = base.net_value(net)
        is_buffer = kind == "logic" and base.signatures.function(master, pin).is_buffer
        # A buffered net is taken from its first driver
        if value not in base_nets or (value in buffered and not is_buffer):
            base_nets[value] = ("pin", instance, pin)
            if is_buffer:
                buffered.add(value)
            else:
                buffered.discard(value)
    for port in sorted(base.netlist.inputs):
        base_nets.setdefault(base.net_value(port), ("port", port))

    changed = []
    added = []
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
                changed.append(name)
        else:
            if new_clock != ("port", "clk"):
                raise ChangeError("new register %s is clocked from %s, and spare flip-flops hang on clk only"
                                  % (name, new_clock))
            added.append(name)
    removed = sorted(name for name in set(base.registers) - set(new.registers) if not name.startswith("spare_"))
    if removed:
        raise ChangeError("%d registers of the level are gone in the changed netlist, such as %s"
                          % (len(removed), removed[:3]))
    return changed, added, base_nets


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


def resubstitute(base, new, targets, added, depth=3):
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
    for name in targets:
        target = new.net_value(new.netlist.instances[name][1]["D"])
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

        if name in base.registers:
            add_cone(base.netlist.instances[name][1]["D"], depth + 1)
        module = name.rsplit(".", 1)[0] + "." if "." in name else ""
        for register in sorted(base.registers):
            if register.startswith(module) and not register.startswith("spare_"):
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


def cone_of(new, base_nets, targets, added, resubstituted):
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

    for name in targets:
        if name not in resubstituted:
            visit(new.netlist.instances[name][1]["D"])
    return gates, cuts


def verilog_name(net):
    return "\\%s " % net


def write_cone(path, new, gates, cuts, targets, resubstituted):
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
    for index, register in enumerate(targets):
        if register in resubstituted:
            text, references = resubstituted[register]
            expression = text.format(*[input_of(reference) for reference in references])
            body.append("  assign out_%d = %s;" % (index, expression))
        else:
            body.append("  assign out_%d = %s;" % (index, verilog_name(new.netlist.instances[register][1]["D"])))

    lines = ["module eco_cone ("]
    ports = ["  input  %s" % name for name in inputs.values()]
    ports += ["  output out_%d" % index for index in range(len(targets))]
    lines.append(",\n".join(ports))
    lines.append(");")
    wires = sorted(set(cuts) | set(gates))
    lines += ["  wire %s;" % verilog_name(net) for net in wires]
    lines += body
    lines.append("endmodule")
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


def write_plan(path, mapped, cells, inputs, targets, added, changed, spare_masters):
    """Tcl lists of the spare gates, their connections and the registers'
    new D nets"""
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

    register_lines = []
    for index, register in enumerate(targets):
        kind = "added" if register in added else "changed"
        register_lines.append("  {%s %s %s}" % (kind, tcl_word(register), resolve("out_%d" % index)))

    with open(path, "w") as handle:
        handle.write("# Metal-only change, written by scripts/eco_cones.py\n")
        handle.write("set eco_changed_registers {%s}\n" % " ".join(tcl_word(name) for name in changed))
        handle.write("set eco_added_registers {%s}\n" % " ".join(tcl_word(name) for name in added))
        handle.write("set eco_gates {\n%s\n}\n" % "\n".join(gate_lines))
        handle.write("set eco_registers {\n%s\n}\n" % "\n".join(register_lines))
    return counts


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------


SPARE_MASTERS = ["INVx1_ASAP7_75t_R", "NAND2x1_ASAP7_75t_R", "NOR2x1_ASAP7_75t_R", "AOI21x1_ASAP7_75t_R",
                 "OAI21x1_ASAP7_75t_R", "XOR2x1_ASAP7_75t_R", "BUFx2_ASAP7_75t_R", "BUFx4_ASAP7_75t_R"]


def main():
    sys.setrecursionlimit(200000)
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--base", required=True, help="the level's routed netlist")
    parser.add_argument("--new", required=True, help="the changed RTL's synthesized netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--out", required=True, help="folder for change.json, cone.v and the cells to bar")
    parser.add_argument("--mapped", help="the spare cells' synthesis of cone.v: write plan.tcl")
    args = parser.parse_args()

    try:
        cells = read_liberty(args.liberty)
        signatures = Signatures(cells)
        base = Level(Netlist(args.base), signatures, cells)
        new = Level(Netlist(args.new), signatures, cells)
        changed, added, base_nets = find_change(base, new)
        if not changed and not added:
            raise ChangeError("no register of the changed netlist differs from the level")
        targets = changed + added
        resubstituted = resubstitute(base, new, targets, added)
        gates, cuts = cone_of(new, base_nets, targets, added, resubstituted)
        inputs = write_cone("%s/cone.v" % args.out, new, gates, cuts, targets, resubstituted)

        if args.mapped is None:
            with open("%s/dont_use.txt" % args.out, "w") as handle:
                for name in sorted(cells):
                    if name not in SPARE_MASTERS:
                        handle.write(name + "\n")
            summary = {
                "changed_registers": changed,
                "added_registers": added,
                "resubstituted": {name: [text, [list(reference) for reference in references]]
                                  for name, (text, references) in resubstituted.items()},
                "gates_copied": len(gates),
                "inputs": {name: list(reference) for name, reference in inputs.items()},
            }
            with open("%s/change.json" % args.out, "w") as handle:
                json.dump(summary, handle, indent=1, sort_keys=True)
            print("eco_cones: %d changed and %d new registers, %d by resubstitution, %d gates of the changed netlist, "
                  "%d inputs from the level" % (len(changed), len(added), len(resubstituted), len(gates), len(inputs)))
            for name in targets:
                how = ("as %s of %s" % resubstituted[name]) if name in resubstituted else "by its cone"
                print("eco_cones: %s %s %s" % ("new" if name in added else "changed", name, how))
        else:
            mapped = Netlist(args.mapped)
            counts = write_plan("%s/plan.tcl" % args.out, mapped, cells, inputs, targets, added, changed,
                                set(SPARE_MASTERS))
            print("eco_cones: mapped onto %s" % ", ".join("%d %s" % (count, master)
                                                          for master, count in sorted(counts.items())))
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
