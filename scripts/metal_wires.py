#!/usr/bin/env python3
# ==========================================================================
# metal_wires.py : held wiring of a metal-only change
# ==========================================================================

"""Keeps the wiring of a routed level as it is around a metal-only change.

scratch  writes the DEF of a routing session in which every net that keeps
         its pins is special, with its shapes as special wires, so that the
         router routes only the nets of the change. A new net is routed
         whole, and so is a net that lost a pin and has no wire on the held
         layers. A net with wires there keeps them: where it lost a pin it
         loses only the stub that reached it, and where it gains one, only
         the new branch is routed, as a net of its own that ends on a pin
         drawn over one of the net's lower wires, or on one of its pins.
splice   puts the routed nets back into the changed DEF.
compare  counts wires and vias that changed on each layer against the
         released DEF, and names the nets whose wiring changed.
held     lists the nets that have wires or vias on the held layers.
"""

import argparse
import collections
import gzip
import json
import math
import re
import sys

# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------


class Technology:
    def __init__(self):
        self.units = 1000
        self.layers = {}        # name -> {"type", "width", "direction", "index"}
        self.vias = {}          # name -> {layer: [rects in DEF units]}
        self.masters = {}       # name -> {"size": (w, h), "pins": {pin: [(layer, rect)]}}


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def scaled(values, units):
    return [int(round(float(value) * units)) for value in values]


def read_lef(path, technology):
    with open_text(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    layer = None
    via = None
    via_layer = None
    macro = None
    pin = None
    pin_layer = None
    in_obs = False
    skipped = None
    while index < len(lines):
        words = lines[index].replace(";", " ; ").split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if skipped is not None:
            if key == "END" and len(words) > 1 and words[1] == skipped:
                skipped = None
            continue
        if key in ("PROPERTYDEFINITIONS", "SPACING") and macro is None and layer is None:
            skipped = key
        elif key in ("VIARULE", "NONDEFAULTRULE", "SITE") and macro is None and layer is None and via is None:
            skipped = words[1]
        elif key == "DATABASE" and len(words) > 2:
            technology.units = int(float(words[2]))
        elif key == "LAYER" and macro is None and via is None and layer is None:
            layer = {"type": None, "width": None, "direction": None, "index": len(technology.layers)}
            technology.layers[words[1]] = layer
            layer_name = words[1]
        elif layer is not None:
            if key == "END" and len(words) > 1 and words[1] == layer_name:
                layer = None
            elif key == "TYPE":
                layer["type"] = words[1]
            elif key == "WIDTH" and layer["width"] is None:
                layer["width"] = scaled([words[1]], technology.units)[0]
            elif key == "SPACING" and layer.get("spacing") is None and len(words) > 1:
                layer["spacing"] = scaled([words[1]], technology.units)[0]
            elif key == "DIRECTION":
                layer["direction"] = words[1]
        elif key == "VIA" and macro is None:
            via_name = words[1]
            via = {}
            technology.vias[via_name] = via
        elif via is not None:
            if key == "END" and len(words) > 1 and words[1] == via_name:
                via = None
            elif key == "LAYER":
                via_layer = words[1]
            elif key == "RECT":
                via.setdefault(via_layer, []).append(tuple(scaled(words[1:5], technology.units)))
        elif key == "MACRO":
            macro_name = words[1]
            macro = {"size": (0, 0), "pins": {}}
            technology.masters[macro_name] = macro
        elif macro is not None:
            if key == "END" and len(words) > 1 and words[1] == macro_name:
                macro = None
                pin = None
                in_obs = False
            elif key == "SIZE":
                macro["size"] = tuple(scaled([words[1], words[3]], technology.units))
            elif key == "PIN":
                pin_name = words[1]
                pin = macro["pins"].setdefault(pin_name, [])
                in_obs = False
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "END" and pin is not None and len(words) > 1 and words[1] == pin_name:
                pin = None
            elif key == "LAYER" and pin is not None:
                pin_layer = words[1]
            elif key == "RECT" and pin is not None and not in_obs:
                values = [word for word in words[1:] if word not in ("MASK",)]
                if words[1] == "MASK":
                    values = words[3:7]
                pin.append((pin_layer, tuple(scaled(values[:4], technology.units))))
            elif key == "POLYGON" and pin is not None and not in_obs:
                numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+", word)]
                xs = numbers[0::2]
                ys = numbers[1::2]
                pin.append((pin_layer, tuple(scaled([min(xs), min(ys), max(xs), max(ys)], technology.units))))


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


class Element:
    """One wire, via or patch of a net's routing, by its DEF line"""

    def __init__(self, line_index, kind, layer, rects, via=None):
        self.line = line_index
        self.kind = kind            # "wire", "via" or "patch"
        self.layer = layer          # wire layer, or the via's name
        self.rects = rects          # [(metal layer, (x0, y0, x1, y1))]
        self.via = via
        self.key = None


class Net:
    def __init__(self, name, head, routing, tail):
        self.name = name
        self.head = head            # text before the routing
        self.routing = routing      # DEF lines of the routing, each one path
        self.tail = tail            # attributes after the routing
        self.pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])
        self.elements = None


class Design:
    def __init__(self, path, technology):
        self.path = path
        self.technology = technology
        with open_text(path) as handle:
            self.text = handle.read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not units:
            raise DefError("%s has no UNITS" % path)
        self.units = int(units.group(1))
        if self.units != technology.units:
            raise DefError("%s has %d units, the LEF %d" % (path, self.units, technology.units))
        self.vias = dict(technology.vias)
        self.read_vias()
        self.components = {}
        self.read_components()
        self.bterm_pins = {}
        self.read_pins()
        self.net_start, self.net_end, self.nets, self.order = self.read_nets()

    def rule_spacings(self):
        """Spacing of each non-default rule on each layer"""
        rules = {}
        start, end = self.section("NONDEFAULTRULES")
        if start is None:
            return rules
        for statement in self.text[start:end].split(";"):
            name = re.search(r"^\s*-\s*(\S+)", statement, re.M)
            if name:
                rules[name.group(1)] = {layer: int(spacing) for layer, spacing in
                                        re.findall(r"\+ LAYER (\S+) WIDTH \d+ SPACING (\d+)", statement)}
        return rules

    def section(self, name):
        match = re.search(r"^%s (\d+) ;\n" % name, self.text, re.M)
        if not match:
            return None, None
        end = self.text.index("\nEND %s" % name, match.end())
        return match.end(), end + 1

    def read_vias(self):
        start, end = self.section("VIAS")
        if start is None:
            return
        for statement in self.text[start:end].split(";"):
            statement = " ".join(statement.split())
            if not statement.startswith("-"):
                continue
            name = statement.split()[1]
            shapes = {}
            for match in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.setdefault(match.group(1), []).append(tuple(int(value) for value in match.group(2, 3, 4, 5)))
            if "+ VIARULE" in statement:
                cut = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", statement).groups()]
                layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement).groups()
                spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", statement).groups()]
                enclosure = [int(value) for value in
                             re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement).groups()]
                rows, columns = 1, 1
                rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
                if rowcol:
                    rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
                if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", statement):
                    raise DefError("via %s: origin, offset or pattern is not read" % name)
                width = columns * cut[0] + (columns - 1) * spacing[0]
                height = rows * cut[1] + (rows - 1) * spacing[1]
                half_x, half_y = width // 2, height // 2
                shapes[layers[0]] = [(-half_x - enclosure[0], -half_y - enclosure[1],
                                      half_x + enclosure[0], half_y + enclosure[1])]
                shapes[layers[2]] = [(-half_x - enclosure[2], -half_y - enclosure[3],
                                      half_x + enclosure[2], half_y + enclosure[3])]
                shapes[layers[1]] = [(-half_x, -half_y, half_x, half_y)]
            self.vias[name] = shapes

    def read_components(self):
        start, end = self.section("COMPONENTS")
        for statement in self.text[start:end].split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)",
                              statement, re.S)
            if match:
                self.components[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)),
                                                   match.group(5))

    def read_pins(self):
        start, end = self.section("PINS")
        if start is None:
            return
        for statement in self.text[start:end].split(";"):
            name = re.search(r"-\s+(\S+)", statement)
            layer = re.search(r"\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            if name and layer and place:
                x0, y0, x1, y1 = (int(value) for value in layer.group(2, 3, 4, 5))
                x, y = int(place.group(1)), int(place.group(2))
                rect = orient_rect((x0, y0, x1, y1), place.group(3), 0, 0)
                self.bterm_pins[name.group(1)] = [(layer.group(1), (rect[0] + x, rect[1] + y, rect[2] + x,
                                                                    rect[3] + y))]

    def read_nets(self):
        start, end = self.section("NETS")
        if start is None:
            raise DefError("%s has no NETS" % self.path)
        nets = {}
        order = []
        for statement in self.text[start:end].split(";\n")[:-1]:
            lines = statement.strip("\n").split("\n")
            if not lines[0].lstrip().startswith("-"):
                raise DefError("%s: unparsed net text %s" % (self.path, lines[0][:80]))
            name = lines[0].split()[1]
            head, routing, tail = [], [], []
            for line in lines:
                stripped = line.strip()
                if stripped.startswith("+ ROUTED") or (routing and stripped.startswith("NEW")):
                    if tail:
                        raise DefError("net %s: routing after other attributes" % name)
                    routing.append(stripped)
                elif routing:
                    tail.append(line)
                else:
                    head.append(line)
            net = Net(name, "\n".join(head), routing, "\n".join(tail))
            net.raw = statement.lstrip("\n") + ";\n"
            nets[name] = net
            order.append(name)
        return start, end, nets, order

    # Geometry of a component pin or port
    def pin_shapes(self, instance, pin):
        if instance == "PIN":
            return self.bterm_pins.get(pin, [])
        master, x, y, orient = self.components[instance]
        macro = self.technology.masters[master]
        shapes = []
        for layer, rect in macro["pins"].get(pin, []):
            shape = orient_rect(rect, orient, *macro["size"])
            shapes.append((layer, (shape[0] + x, shape[1] + y, shape[2] + x, shape[3] + y)))
        return shapes

    def elements(self, net):
        if net.elements is None:
            net.elements = []
            for index, line in enumerate(net.routing):
                net.elements.extend(parse_path(line, index, self))
        return net.elements


def orient_rect(rect, orient, width, height):
    x0, y0, x1, y1 = rect
    transforms = {
        "N": lambda x, y: (x, y),
        "S": lambda x, y: (width - x, height - y),
        "FN": lambda x, y: (width - x, y),
        "FS": lambda x, y: (x, height - y),
        "W": lambda x, y: (height - y, x),
        "E": lambda x, y: (y, width - x),
        "FW": lambda x, y: (y, x),
        "FE": lambda x, y: (height - y, width - x),
    }
    if orient not in transforms:
        raise DefError("orientation %s" % orient)
    ax, ay = transforms[orient](x0, y0)
    bx, by = transforms[orient](x1, y1)
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def parse_path(line, index, design):
    """Elements of one DEF routing path"""
    words = line.split(None, 2)
    if words[0] == "+":
        words = line.split(None, 3)[1:]
    if len(words) < 2:
        raise DefError("routing %s" % line)
    layer = words[1]
    rest = words[2] if len(words) > 2 else ""
    technology = design.technology
    elements = []
    points = []
    for match in TOKEN.finditer(rest):
        if match.group(1) is not None:
            x = match.group(1)
            y = match.group(2)
            x = points[-1][0] if x == "*" else int(x)
            y = points[-1][1] if y == "*" else int(y)
            extension = int(match.group(3)) if match.group(3) is not None else None
            points.append((x, y, extension))
        elif match.group(4) is not None:
            x, y = points[-1][0], points[-1][1]
            offsets = [int(value) for value in match.group(4, 5, 6, 7)]
            rect = (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3])
            elements.append(Element(index, "patch", layer, [(layer, rect)]))
        else:
            word = match.group(8)
            if word == "TAPER":
                continue
            if word in design.vias:
                x, y = points[-1][0], points[-1][1]
                shapes = design.vias[word]
                rects = [(via_layer, (x + r[0], y + r[1], x + r[2], y + r[3]))
                         for via_layer, via_rects in shapes.items() for r in via_rects]
                elements.append(Element(index, "via", word, rects, via=(word, x, y)))
                metals = [name for name in shapes if technology.layers.get(name, {}).get("type") == "ROUTING"]
                others = [name for name in metals if name != layer]
                if others:
                    layer = others[0]
            else:
                raise DefError("routing word %s in %s" % (word, line[:80]))
    width = technology.layers[layer]["width"] if layer in technology.layers else None
    for first, second in zip(points, points[1:]):
        if width is None:
            raise DefError("layer of %s" % line[:80])
        elements.append(wire_element(index, layer, first, second, technology.layers[words[1]]["width"]))
    return elements


def wire_element(index, layer, first, second, width):
    (x0, y0, e0), (x1, y1, e1) = first, second
    half = width // 2
    e0 = half if e0 is None else e0
    e1 = half if e1 is None else e1
    if (x0, y0) > (x1, y1):
        x0, y0, e0, x1, y1, e1 = x1, y1, e1, x0, y0, e0
    if y0 == y1:
        rect = (x0 - e0, y0 - half, x1 + e1, y1 + half)
    elif x0 == x1:
        rect = (x0 - half, y0 - e0, x1 + half, y1 + e1)
    else:
        raise DefError("diagonal wire on %s" % layer)
    return Element(index, "wire", layer, [(layer, rect)])


# --------------------------------------------------------------------------
# Connectivity
# --------------------------------------------------------------------------


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def metal_rects(element, technology):
    return [(layer, rect) for layer, rect in element.rects
            if technology.layers.get(layer, {}).get("type") == "ROUTING"]


def element_graph(elements, technology):
    neighbours = [set() for _ in elements]
    shapes = [metal_rects(element, technology) for element in elements]
    for i in range(len(elements)):
        for j in range(i + 1, len(elements)):
            if any(layer_a == layer_b and touches(rect_a, rect_b)
                   for layer_a, rect_a in shapes[i] for layer_b, rect_b in shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    return neighbours, shapes


def pin_contacts(design, pin, shapes):
    """Elements whose metal touches a pin"""
    pin_shapes = design.pin_shapes(*pin)
    found = set()
    for index, element_shapes in enumerate(shapes):
        for layer, rect in element_shapes:
            if any(layer == pin_layer and touches(rect, pin_rect) for pin_layer, pin_rect in pin_shapes):
                found.add(index)
    return found


def is_held(element, held, technology):
    if element.kind == "via":
        return any(layer in held for layer in design_via_layers(element, technology))
    return element.layer in held


def design_via_layers(element, technology):
    return [layer for layer, _ in element.rects]


def stub(design, net, pin, kept_pins, held):
    """Elements that reach a lost pin and nothing else: the pin's contacts,
    then every element left hanging from them, back to a junction or
    another pin. A shape on a held layer stays, and so does a lower shape
    that touches one, with the wire under such a via, so that no via is
    left with its pad alone."""
    elements = design.elements(net)
    technology = design.technology
    neighbours, shapes = element_graph(elements, technology)
    kept = set()
    for other in kept_pins:
        kept |= pin_contacts(design, other, shapes)
    for index, element in enumerate(elements):
        if is_held(element, held, technology):
            kept.add(index)
            kept |= neighbours[index]
    for index in list(kept):
        if elements[index].kind == "via" and not is_held(elements[index], held, technology):
            kept |= {other for other in neighbours[index] if elements[other].kind != "via"}
    removed = set()
    frontier = pin_contacts(design, pin, shapes)
    while frontier:
        following = set()
        for index in sorted(frontier):
            if index in removed or index in kept:
                continue
            # Only a shape whose other neighbours all touch one another can
            # go without splitting what remains
            remaining = [other for other in neighbours[index] if other not in removed]
            if any(second not in neighbours[first] for first in remaining for second in remaining if first < second):
                continue
            removed.add(index)
            following.update(remaining)
        frontier = following - removed
    return removed


# --------------------------------------------------------------------------
# Special wires
# --------------------------------------------------------------------------


def special_lines(design, net, skip, pieces=None, halo=None):
    """The routing of a net as special wiring, shape by shape, so that the
    router reads each shape as it is drawn. A wire under a branch's pin
    is replaced by its pieces beyond the pin. A wire of a net with a
    non-default rule grows by the rule's extra spacing (halo), so that new
    wires keep that spacing from it."""
    halo = halo or {}
    lines = []
    elements = list(design.elements(net))
    for line, rects in (pieces or {}).items():
        elements += [Element(-1, "wire", layer, [(layer, rect)]) for layer, rect in rects]
    for element in elements:
        if element.line in skip:
            continue
        if element.kind == "via":
            name, x, y = element.via
            metals = [layer for layer in design.vias[name]
                      if design.technology.layers.get(layer, {}).get("type") == "ROUTING"]
            lower = min(metals, key=lambda layer: design.technology.layers[layer]["index"])
            lines.append("%s 0 + SHAPE COREWIRE ( %d %d ) %s" % (lower, x, y, name))
        else:
            layer, (x0, y0, x1, y1) = element.rects[0]
            grow = halo.get(layer, 0)
            x0, y0, x1, y1 = x0 - grow, y0 - grow, x1 + grow, y1 + grow
            # The width is the even side, the shorter where both are, so
            # that the centre line falls on the grid
            across_x = (x1 - x0) % 2 == 0 and ((x1 - x0) <= (y1 - y0) or (y1 - y0) % 2)
            if across_x:
                width = x1 - x0
                lines.append("%s %d + SHAPE COREWIRE ( %d %d ) ( %d %d )"
                             % (layer, width, x0 + width // 2, y0, x0 + width // 2, y1))
            elif (y1 - y0) % 2 == 0:
                width = y1 - y0
                lines.append("%s %d + SHAPE COREWIRE ( %d %d ) ( %d %d )"
                             % (layer, width, x0, y0 + width // 2, x1, y0 + width // 2))
            else:
                raise DefError("net %s: a %d by %d shape on %s" % (net.name, x1 - x0, y1 - y0, layer))
    return lines


def routing_text(lines):
    return [("      + ROUTED " if number == 0 else "      NEW ") + path_body(line)
            for number, line in enumerate(lines)]


def path_body(line):
    stripped = line.strip()
    if stripped.startswith("+ ROUTED"):
        return stripped[len("+ ROUTED"):].strip()
    if stripped.startswith("NEW"):
        return stripped[len("NEW"):].strip()
    return stripped


def net_text(net, routing):
    lines = [net.head]
    lines += routing_text(routing)
    if net.tail:
        lines.append(net.tail)
    return "\n".join(lines) + " ;\n"


def net_use(net):
    use = re.search(r"\+ USE (\S+)", net.head)
    return use.group(1) if use else "SIGNAL"


def pin_text(pins):
    return " ".join("( %s %s )" % pin for pin in pins)


def centre(rect):
    return ((rect[0] + rect[2]) / 2.0, (rect[1] + rect[3]) / 2.0)


# --------------------------------------------------------------------------
# Scratch DEF
# --------------------------------------------------------------------------

# Clearance of a branch from the ends of the wire that it ends on, and how
# much nearer a pin of the net must be to be taken instead, in um
BRANCH_MARGIN = 0.15
BRANCH_PIN_ADVANTAGE = 20.0


def classify(current, previous, held):
    """What each net of the change needs: route, trim, branch or nothing"""
    technology = current.technology
    plan = {"route": [], "trim": {}, "branch": {}}
    for name in current.order:
        net = current.nets[name]
        before = previous.nets.get(name)
        if before is not None and set(before.pins) == set(net.pins):
            continue
        elements = current.elements(net) if before is not None else []
        lost = [pin for pin in before.pins if pin not in net.pins] if before is not None else []
        gained = [pin for pin in net.pins if pin not in before.pins] if before is not None else []
        has_held = any(is_held(element, held, technology) for element in elements)

        # A new net, and a net that lost a pin and has no wire on the held
        # layers, are routed whole, so that no old wire shuts in the pin
        if not elements or (lost and not has_held):
            plan["route"].append(name)
            continue

        # A net with wires on the held layers loses only its stubs to the
        # lost pins, and the rest stays as drawn
        removed = set()
        for pin in lost:
            removed |= stub(current, net, pin, [other for other in net.pins if other not in gained], held)
        plan["trim"][name] = sorted({elements[index].line for index in removed})
        if not gained:
            continue

        # A new branch ends on the middle of one of the net's lower wires,
        # clear of its ends, where the net's vias sit. Where one of the net's
        # pins is nearer, the branch starts from that pin instead, and reaches
        # it beside the net's own via.
        points = [centre(rect) for pin in gained for _, rect in current.pin_shapes(*pin)]
        if not points:
            raise DefError("net %s: no shape for its new pins %s" % (name, gained))
        target = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        removed_lines = set(plan["trim"][name])
        margin = int(BRANCH_MARGIN * technology.units)
        best = None
        for element in elements:
            if element.kind != "wire" or element.line in removed_lines or is_held(element, held, technology):
                continue
            if technology.layers[element.layer]["index"] <= technology.layers["M1"]["index"]:
                continue
            x0, y0, x1, y1 = element.rects[0][1]
            if x1 - x0 >= y1 - y0:
                rect = (x0 + margin, y0, x1 - margin, y1)
                length = rect[2] - rect[0]
            else:
                rect = (x0, y0 + margin, x1, y1 - margin)
                length = rect[3] - rect[1]
            if length < margin:
                continue
            nearest_x = min(max(target[0], rect[0]), rect[2])
            nearest_y = min(max(target[1], rect[1]), rect[3])
            distance = math.hypot(nearest_x - target[0], nearest_y - target[1])
            if best is None or distance < best[0]:
                best = (distance, {"anchor": element.line, "layer": element.layer, "rect": list(rect)})
        pin_slack = int(BRANCH_PIN_ADVANTAGE * technology.units)
        for pin in net.pins:
            if pin in gained or pin[0] == "PIN":
                continue
            shapes = current.pin_shapes(*pin)
            if not shapes:
                continue
            x, y = centre(shapes[0][1])
            distance = math.hypot(x - target[0], y - target[1]) + pin_slack
            if best is None or distance < best[0]:
                best = (distance, {"anchor_pin": list(pin)})
        if best is None:
            raise DefError("net %s has no lower wire or pin for a branch to its new pins" % name)

        # A branch from a pin crowds that pin's access, so a net without
        # wires on the held layers is routed again whole instead
        if "anchor_pin" in best[1] and not has_held:
            del plan["trim"][name]
            plan["route"].append(name)
            continue
        branch = "eco_branch_%d" % len(plan["branch"])
        entry = {"net": name, "pins": gained}
        entry.update(best[1])
        plan["branch"][branch] = entry
    return plan


def anchor_pieces(design, net, entry):
    """The ends of the wire under a branch's pin, beyond the pin and a gap
    of two widths, which stay in the scratch layout so that no other new
    wire comes near the ends"""
    anchor = [element for element in design.elements(net) if element.line == entry["anchor"]][0]
    layer, (x0, y0, x1, y1) = anchor.rects[0]
    px0, py0, px1, py1 = entry["rect"]
    gap = 2 * design.technology.layers[layer]["width"]
    pieces = []
    if x1 - x0 >= y1 - y0:
        for low, high in ((x0, px0 - gap), (px1 + gap, x1)):
            if high - low >= y1 - y0:
                pieces.append((layer, (low, y0, high, y1)))
    else:
        for low, high in ((y0, py0 - gap), (py1 + gap, y1)):
            if high - low >= x1 - x0:
                pieces.append((layer, (x0, low, x1, high)))
    return pieces


def scratch(arguments, technology):
    current = Design(arguments.def_path, technology)
    previous = Design(arguments.previous, technology)
    held = set(arguments.held)
    plan = classify(current, previous, held)

    branched = collections.defaultdict(list)
    for branch, entry in plan["branch"].items():
        branched[entry["net"]].append(branch)
    routed = set(plan["route"])
    text = current.text

    # Nets to route, without wires
    nets = []
    for name in plan["route"]:
        net = current.nets[name]
        nets.append("    - %s %s + USE %s ;\n" % (name, pin_text(net.pins), net_use(net)))
    for branch, entry in plan["branch"].items():
        if "anchor_pin" in entry:
            pins = [tuple(pin) for pin in entry["pins"]] + [tuple(entry["anchor_pin"])]
            nets.append("    - %s %s + USE SIGNAL ;\n" % (branch, pin_text(pins)))
        else:
            nets.append("    - %s %s ( PIN %s ) + USE SIGNAL ;\n" % (branch, pin_text(entry["pins"]), branch))

    # Every other net is special, with its shapes as they are drawn. A
    # branched net leaves out its new pins and the wire under the branch's
    # pin, which stands in for it. A clock net's wires keep their rule's
    # spacing, since the router holds special wiring to the layer's own.
    rules = current.rule_spacings()
    specials = []
    for name in current.order:
        if name in routed:
            continue
        net = current.nets[name]
        skip = set(plan["trim"].get(name, []))
        pieces = {}
        pins = net.pins
        for branch in branched.get(name, []):
            entry = plan["branch"][branch]
            moved = [list(item) for item in entry["pins"]]
            if "anchor_pin" in entry:
                moved.append(list(entry["anchor_pin"]))
            else:
                skip.add(entry["anchor"])
                pieces[entry["anchor"]] = anchor_pieces(current, net, entry)
            pins = [pin for pin in pins if list(pin) not in moved]
        halo = {}
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", net.head)
        if rule:
            if rule.group(1) not in rules:
                raise DefError("net %s names the rule %s, which the DEF does not define" % (name, rule.group(1)))
            for layer, spacing in rules[rule.group(1)].items():
                own = technology.layers.get(layer, {}).get("spacing")
                if own is not None and spacing > own:
                    halo[layer] = spacing - own
        lines = special_lines(current, net, skip, pieces, halo)
        text_lines = ["    - %s %s + USE %s" % (name, pin_text(pins), net_use(net))]
        text_lines += routing_text(lines)
        specials.append("\n".join(text_lines) + " ;\n")

    start, end = current.section("SPECIALNETS")
    special_count = int(re.search(r"^SPECIALNETS (\d+) ;", text, re.M).group(1))
    out = text[:current.net_start]
    out = out[:start] + text[start:end] + "".join(specials) + out[end:]
    out = re.sub(r"^SPECIALNETS \d+ ;", "SPECIALNETS %d ;" % (special_count + len(specials)), out, count=1,
                 flags=re.M)
    out = re.sub(r"^NETS \d+ ;", "NETS %d ;" % len(nets), out, count=1, flags=re.M)
    out += "".join(nets) + text[current.net_end:]

    # The branches' pins over the wires they end on
    anchored = {branch: entry for branch, entry in plan["branch"].items() if "rect" in entry}
    if anchored:
        pins = []
        for branch, entry in anchored.items():
            x0, y0, x1, y1 = entry["rect"]
            pins.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL\n"
                        "      + PORT\n        + LAYER %s ( %d %d ) ( %d %d )\n        + FIXED ( 0 0 ) N ;\n"
                        % (branch, branch, entry["layer"], x0, y0, x1, y1))
        match = re.search(r"^PINS (\d+) ;\n", out, re.M)
        insert = out.index("\nEND PINS", match.end()) + 1
        out = out[:insert] + "".join(pins) + out[insert:]
        out = out[:match.start()] + "PINS %d ;\n" % (int(match.group(1)) + len(pins)) + out[match.end():]

    with open(arguments.out, "w") as handle:
        handle.write(out)
    with open(arguments.plan, "w") as handle:
        json.dump(plan, handle, indent=1, sort_keys=True)
    lines = ["nets routed whole: %d" % len(plan["route"])]
    lines += ["  %s" % unescape(name) for name in plan["route"]]
    lines.append("nets that keep their wires and lose the stub to a pin: %d" % len([name for name, removed
                                                                            in plan["trim"].items() if removed]))
    lines += ["  %s" % unescape(name) for name, removed in sorted(plan["trim"].items()) if removed]
    lines.append("branches routed to nets that keep their wires: %d" % len(plan["branch"]))
    for branch, entry in sorted(plan["branch"].items()):
        start = ("pin %s %s" % tuple(entry["anchor_pin"])) if "anchor_pin" in entry else ("%s wire" % entry["layer"])
        lines.append("  %s from its %s to %s" % (unescape(entry["net"]), unescape(start),
                                               ", ".join(unescape("%s %s" % tuple(pin)) for pin in entry["pins"])))
    if arguments.summary:
        with open(arguments.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("metal_wires: %d nets to route whole, %d trimmed, %d branches; %d nets held as special"
          % (len(plan["route"]), len(plan["trim"]), len(plan["branch"]), len(specials)))
    return 0


# --------------------------------------------------------------------------
# Splice
# --------------------------------------------------------------------------


def splice(arguments, technology):
    current = Design(arguments.def_path, technology)
    with open(arguments.plan) as handle:
        plan = json.load(handle)
    routed = Design(arguments.routed, technology) if plan["route"] or plan["branch"] else None
    branches = collections.defaultdict(list)
    for branch, entry in plan["branch"].items():
        branches[entry["net"]].append(branch)

    body = []
    faults = []
    for name in current.order:
        net = current.nets[name]
        if name in plan["route"]:
            wired = routed.nets.get(name)
            if len(net.pins) < 2:
                # A net left with its driver alone keeps no wire
                body.append(net_text(net, []))
                continue
            if wired is None or not wired.routing:
                faults.append("the router left %s unrouted" % name)
                continue
            body.append(net_text(net, wired.routing))
        elif name in plan["trim"] or name in branches:
            skip = set(plan["trim"].get(name, []))
            replaced = {}
            added = []
            for branch in branches.get(name, []):
                wired = routed.nets.get(branch)
                if wired is None or not wired.routing:
                    faults.append("the router left the branch %s of %s unrouted" % (branch, name))
                    continue
                entry = plan["branch"][branch]
                if "anchor" not in entry:
                    added += wired.routing
                    continue
                anchor = [element for element in current.elements(net) if element.line == entry["anchor"]][0]
                lines, joints = branch_joints(routed, wired, anchor)
                if not joints:
                    faults.append("the branch %s does not reach the wire of %s that it stands for" % (branch, name))
                    continue
                replaced[entry["anchor"]] = split_wire(net.routing[entry["anchor"]], anchor,
                                                       joints + replaced.get(entry["anchor"], ([], []))[1])
                added += lines
            lines = []
            for index, line in enumerate(net.routing):
                if index in skip:
                    continue
                lines += replaced[index][0] if index in replaced else [line]
            body.append(net_text(net, lines + added))
        else:
            body.append(net.raw)
    if faults:
        for fault in faults:
            print("metal_wires: FAIL %s" % fault)
        return 1
    out = current.text[:current.net_start] + "".join(body) + current.text[current.net_end:]
    with open(arguments.out, "w") as handle:
        handle.write(out)
    print("metal_wires: %d nets routed, %d trimmed, %d branches spliced"
          % (len(plan["route"]), len(plan["trim"]), len(plan["branch"])))
    return 0


def branch_joints(routed, wired, anchor):
    """A branch's routing without the copy of its pin that the router
    writes as wire, and the points where it meets the wire that the pin
    stood on"""
    layer, box = anchor.rects[0]
    lines = []
    joints = []
    for index, line in enumerate(wired.routing):
        elements = parse_path(line, index, routed)
        inside = [element for element in elements if element.kind == "wire" and element.layer == layer
                  and box[0] <= element.rects[0][1][0] and element.rects[0][1][2] <= box[2]
                  and box[1] <= element.rects[0][1][1] and element.rects[0][1][3] <= box[3]]
        if elements and len(inside) == len(elements):
            continue
        lines.append(line)
        for element in elements:
            for metal, rect in element.rects:
                if metal == layer and touches(rect, box):
                    joints.append(((rect[0] + rect[2]) // 2, (rect[1] + rect[3]) // 2))
    return lines, joints


def split_wire(line, anchor, joints):
    """A wire cut at the points where branches meet it, so that every joint
    is a point of the net's paths"""
    layer, (x0, y0, x1, y1) = anchor.rects[0]
    horizontal = x1 - x0 >= y1 - y0
    points = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)", line)
    if len(points) != 2 or "RECT" in line or "VIA" in line.split(")")[-1]:
        raise DefError("wire %s cannot be split" % line)
    first = (int(points[0][0]), int(points[0][1]))
    second = (int(points[1][0]) if points[1][0] != "*" else first[0],
              int(points[1][1]) if points[1][1] != "*" else first[1])
    axis = 0 if horizontal else 1
    low, high = sorted([first[axis], second[axis]])
    cuts = sorted({joint[axis] for joint in joints if low < joint[axis] < high})
    stops = [low] + cuts + [high]
    fixed = first[1 - axis]
    pieces = []
    for start, end in zip(stops, stops[1:]):
        if horizontal:
            pieces.append("NEW %s ( %d %d ) ( %d * )" % (layer, start, fixed, end))
        else:
            pieces.append("NEW %s ( %d %d ) ( * %d )" % (layer, fixed, start, end))
    return pieces, joints


# --------------------------------------------------------------------------
# Comparison with the released DEF
# --------------------------------------------------------------------------


def element_keys(design, net):
    keys = []
    for element in design.elements(net):
        if element.kind == "via":
            name, x, y = element.via
            cut = [layer for layer in design.vias[name]
                   if design.technology.layers.get(layer, {}).get("type") == "CUT"]
            keys.append((cut[0] if cut else name, "via", name, x, y))
        else:
            keys.append((element.layer, element.kind) + element.rects[0][1])
    return collections.Counter(keys)


def layer_order(technology, name):
    return technology.layers[name]["index"] if name in technology.layers else 999


def compare(arguments, technology):
    base = Design(arguments.base, technology)
    final = Design(arguments.def_path, technology)
    held = set(arguments.held)
    removed = collections.Counter()
    added = collections.Counter()
    changed_nets = []
    for name in sorted(set(base.nets) | set(final.nets)):
        before = base.nets.get(name)
        after = final.nets.get(name)
        if before is not None and after is not None and before.routing == after.routing:
            continue
        keys_before = element_keys(base, before) if before else collections.Counter()
        keys_after = element_keys(final, after) if after else collections.Counter()
        if keys_before == keys_after:
            continue
        changed_nets.append(name)
        for key, count in (keys_before - keys_after).items():
            removed[key[0]] += count
        for key, count in (keys_after - keys_before).items():
            added[key[0]] += count

    lines = ["%-6s %8s %8s" % ("layer", "removed", "added")]
    held_changes = 0
    for layer in sorted(set(removed) | set(added), key=lambda name: layer_order(technology, name)):
        lines.append("%-6s %8d %8d%s" % (layer, removed[layer], added[layer], "   held" if layer in held else ""))
        if layer in held:
            held_changes += removed[layer] + added[layer]
    lines.append("nets whose wiring changed: %d" % len(changed_nets))
    lines += ["  %s" % unescape(name) for name in changed_nets]
    if held_changes:
        lines.append("metal_wires: %d shapes changed on the held layers %s" % (held_changes, " ".join(sorted(held))))
    else:
        lines.append("metal_wires: the held layers %s are as released" % " ".join(sorted(held)))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    return 0


def held_nets(arguments, technology):
    design = Design(arguments.def_path, technology)
    held = set(arguments.held)
    names = [name for name in design.order
             if any(is_held(element, held, technology) for element in design.elements(design.nets[name]))]
    with open(arguments.out, "w") as handle:
        handle.write("".join(unescape(name) + "\n" for name in names))
    print("metal_wires: %d of %d nets have wires on %s" % (len(names), len(design.order), " ".join(sorted(held))))
    return 0


# --------------------------------------------------------------------------
# Connection edits
# --------------------------------------------------------------------------


def edit(arguments, technology):
    """Moves pins between nets and adds nets, as a session that timed the
    layout asks, keeping every wire as it is"""
    current = Design(arguments.def_path, technology)
    with open(arguments.edits) as handle:
        edits = [line.split() for line in handle if line.strip()]
    owner = {}
    for name in current.order:
        for pin in current.nets[name].pins:
            owner[(unescape(pin[0]), pin[1])] = name
    pins = {name: list(current.nets[name].pins) for name in current.order}
    added = []
    escaped = {unescape(name): name for name in current.components}
    for words in edits:
        if words[0] == "net" and len(words) == 2:
            if words[1] in pins:
                raise DefError("edit adds net %s, which exists" % words[1])
            pins[words[1]] = []
            added.append(words[1])
        elif words[0] == "connect" and len(words) == 4:
            instance, pin, net = unescape(words[1]), words[2], words[3]
            if instance not in escaped:
                raise DefError("edit names instance %s, which the DEF lacks" % instance)
            if net not in pins:
                net = escape_net(net, pins)
            old = owner.get((instance, pin))
            if old is not None:
                pins[old] = [item for item in pins[old] if (unescape(item[0]), item[1]) != (instance, pin)]
            pins[net].append((escaped[instance], pin))
            owner[(instance, pin)] = net
        else:
            raise DefError("edit %s" % " ".join(words))

    body = []
    for name in current.order:
        net = current.nets[name]
        if pins[name] == list(net.pins):
            body.append(net.raw)
            continue
        attributes = net.head[net.head.index("+"):] if "+" in net.head else ""
        head = "    - %s %s %s" % (name, pin_text(pins[name]), " ".join(attributes.split()))
        body.append(net_text(Net(name, head, net.routing, net.tail), net.routing))
    for name in added:
        body.append("    - %s %s + USE SIGNAL ;\n" % (name, pin_text(pins[name])))
    text = current.text[:current.net_start] + "".join(body) + current.text[current.net_end:]
    text = re.sub(r"^NETS \d+ ;", "NETS %d ;" % (len(current.order) + len(added)), text, count=1, flags=re.M)
    with open(arguments.out, "w") as handle:
        handle.write(text)
    print("metal_wires: %d edits, %d nets added" % (len(edits), len(added)))
    return 0


def escape_net(name, pins):
    for candidate in pins:
        if unescape(candidate) == unescape(name):
            return candidate
    raise DefError("edit names net %s, which the DEF lacks" % name)


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("command", choices=["scratch", "splice", "compare", "held", "edit"])
    parser.add_argument("--def", dest="def_path", required=True, help="the changed DEF")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--held", nargs="+", default=[], help="held metal and cut layers")
    parser.add_argument("--previous", help="scratch: the DEF whose wiring the changed DEF carries")
    parser.add_argument("--routed", help="splice: the scratch session's routed DEF")
    parser.add_argument("--base", help="compare: the released DEF")
    parser.add_argument("--plan", help="the nets to route, trim and branch")
    parser.add_argument("--edits", help="edit: the pins to move and the nets to add")
    parser.add_argument("--summary", help="scratch: a list of the nets routed, trimmed and branched")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    technology = Technology()
    try:
        for path in arguments.lef:
            read_lef(path, technology)
        command = {"scratch": scratch, "splice": splice, "compare": compare, "held": held_nets,
                   "edit": edit}[arguments.command]
        return command(arguments, technology)
    except (DefError, OSError, KeyError, ValueError) as error:
        print("metal_wires: FAIL %s: %s" % (arguments.command, error))
        return 1


if __name__ == "__main__":
    sys.exit(main())
