#!/usr/bin/env python3
# ------------------------------------------------------------------
# band_free.py  free M6 tracks in the routed top's framer bands
# ------------------------------------------------------------------
"""Usage: band_free.py [--settings TCL] [--lef LEF] [--tech TECH_LEF] DEF

Derives the framer bands from the settings (the partition's band pitch,
height and offset from its core edge) and from where the DEF places the
partitions, then checks the routed top across the whole die width. It
fails unless each band is covered by a full-width blockage on the band
layer, and no wire, via or pin of any net, the supply grid or fill has
a shape on the band layer, or a cut of a via to it, inside a band. The
partitions' own shapes come from their abstract (--lef). Each band's
tracks are counted from the DEF's track grid, and a track is free when
no shape on the layer comes within its width and spacing.
"""

import argparse
import os
import re
import sys

DEFAULT_TECH = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                            "platforms/asap7/lef/asap7_tech_1x_201209.lef")
ROUTING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
NET_OPTIONS = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP",
               "FREQUENCY", "XTALK", "NONDEFAULTRULE", "SHIELDNET", "VOLTAGE", "SHIELD")
SKIPPED_SECTIONS = ("PROPERTYDEFINITIONS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "STYLES",
                    "SCANCHAINS", "PINPROPERTIES", "SLOTS")


class DefError(ValueError):
    pass


# ==================================================================
# Settings and abstracts
# ==================================================================

def tcl_settings(path):
    """Single-line `set name value` settings of a Tcl file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if found and found.group(2) != "{":
                value = found.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1]
                values[found.group(1)] = value
    return values


def setting(values, name, path, number=True):
    if name not in values:
        raise DefError(f"{path}: no setting {name}")
    if not number:
        return values[name]
    try:
        return float(values[name])
    except ValueError:
        raise DefError(f"{path}: {name} is not a number: {values[name]}")


def lef_numbers(line, path, number):
    values = re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", line.replace("MASK", " "))
    if not values:
        raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
    return [float(value) for value in values]


def tech_rules(path, layer):
    """Width and spacing of the layer, and every fixed via, from the technology LEF."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    rules = {}
    vias = {}
    cut_layers = {}
    order = []
    section = None
    current = None
    via_layer = None
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "LAYER" and section is None:
            section = ("layer", words[1])
            order.append(words[1])
            continue
        if words[0] == "VIA" and section is None:
            section = ("via", words[1])
            current = {}
            vias[words[1]] = current
            continue
        if words[0] in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE") and section is None:
            section = ("other", words[1])
            continue
        if words[0] in ("PROPERTYDEFINITIONS", "UNITS") and section is None:
            section = ("other", words[0])
            continue
        if section is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section[1]:
            section = None
            via_layer = None
            continue
        if section[0] == "layer":
            if words[0] == "TYPE":
                cut_layers[section[1]] = words[1] == "CUT"
            if section[1] == layer and words[0] in ("WIDTH", "SPACING") and words[0] not in rules:
                rules[words[0]] = lef_numbers(line, path, number)[0]
            if section[1] == layer and words[0] == "DIRECTION":
                rules["DIRECTION"] = words[1]
        elif section[0] == "via":
            if words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                values = lef_numbers(line, path, number)
                if len(values) != 4 or via_layer is None:
                    raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
                current.setdefault(via_layer, []).append(tuple(values))
            elif words[0] not in ("DEFAULT", "RESISTANCE", "FOREIGN", "GENERATED"):
                raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
    for key in ("WIDTH", "SPACING"):
        if key not in rules:
            raise DefError(f"{path}: {layer} has no {key}")
    if rules.get("DIRECTION") != "HORIZONTAL":
        raise DefError(f"{path}: {layer} is not horizontal")
    if layer not in order:
        raise DefError(f"{path}: no layer {layer}")
    index = order.index(layer)
    cuts = [name for name in (order[index - 1] if index else None,
                              order[index + 1] if index + 1 < len(order) else None)
            if name and cut_layers.get(name)]
    return rules, vias, cuts


def macro_shapes(path, layers):
    """Size and shapes on the given layers of every macro in an abstract LEF, in um."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    macros = {}
    macro = None
    layer = None
    for number, line in enumerate(lines, start=1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            macro = {"size": None, "shapes": []}
            macros[words[1]] = macro
            name = words[1]
            continue
        if macro is None:
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == name:
            macro = None
            continue
        if words[0] == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "ORIGIN" and (float(words[1]) or float(words[2])):
            raise DefError(f"{path}:{number}: macro {name} has an origin off zero")
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "VIA":
            raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
        elif words[0] in ("RECT", "POLYGON") and layer in layers:
            values = lef_numbers(line, path, number)
            if words[1] == "MASK":
                values = values[1:]
            if len(values) < 4 or len(values) % 2:
                raise DefError(f"{path}:{number}: cannot read '{line.strip()}'")
            xs, ys = values[0::2], values[1::2]
            macro["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
    for name, macro in macros.items():
        if macro["size"] is None:
            raise DefError(f"{path}: macro {name} has no SIZE")
    return macros


# ==================================================================
# DEF reading
# ==================================================================

def orient_point(x, y, orient):
    """A point turned by a DEF orientation about the origin."""
    turns = {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
             "FN": (-x, y), "FS": (x, -y), "FW": (y, x), "FE": (-y, -x)}
    if orient not in turns:
        raise DefError(f"unknown orientation {orient}")
    return turns[orient]


def orient_rect(rect, orient, dx=0, dy=0):
    x1, y1 = orient_point(rect[0], rect[1], orient)
    x2, y2 = orient_point(rect[2], rect[3], orient)
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def statements(lines, section, first):
    """Statements of a section, each as (line number, tokens) up to its semicolon."""
    tokens = []
    start = None
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                raise DefError(f"line {start}: statement without its semicolon")
            return
        for word in words:
            if start is None:
                start = number
            if word == ";":
                yield start, tokens
                tokens = []
                start = None
            elif word.endswith(";") and not word.startswith("("):
                tokens.append(word[:-1])
                yield start, tokens
                tokens = []
                start = None
            else:
                tokens.append(word)
    raise DefError(f"line {first}: section {section} has no END")


class Layout:
    """The band layer's shapes and its cuts in a DEF, in dbu."""

    def __init__(self, path, layer, rules, tech_vias, cuts, macros):
        self.path = path
        self.layer = layer
        self.cuts = set(cuts)
        self.width = None
        self.spacing = None
        self.rules = rules
        self.tech_vias = tech_vias
        self.macros = macros
        self.vias = {}
        self.rule_widths = {}
        self.die = None
        self.dbu = None
        self.tracks = []
        self.blockages = []
        self.components = []
        self.shapes = []
        self.routed = 0
        self.read()

    def add(self, owner, layer, rect):
        if layer == self.layer or layer in self.cuts:
            self.shapes.append((owner, layer, rect))

    # ------------------------------------------------------------------
    # Vias

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.tech_vias:
            shapes = [(layer, tuple(round(value * self.dbu) for value in rect))
                      for layer, rects in self.tech_vias[name].items() for rect in rects]
            self.vias[name] = shapes
            return shapes
        raise DefError(f"{self.path}: via {name} is defined neither in the DEF nor in the technology LEF")

    def read_via(self, number, tokens):
        name = tokens[1]
        words = tokens[2:]
        shapes = []
        rule = {}
        index = 0
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"{self.path}:{number}: cannot read via {name} at '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key == "RECT":
                layer = words[index]
                index += 1
                if words[index] == "+" and words[index + 1] == "MASK":
                    index += 3
                x1, y1, x2, y2 = (int(words[index + k]) for k in (1, 2, 5, 6))
                shapes.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 8
            elif key == "POLYGON":
                layer = words[index]
                index += 1
                points = []
                while index < len(words) and words[index] == "(":
                    points.append((int(words[index + 1]), int(words[index + 2])))
                    index += 4
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key in ("VIARULE", "PATTERN"):
                rule[key] = words[index]
                index += 1
            elif key == "LAYERS":
                rule[key] = words[index:index + 3]
                index += 3
            elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[key] = [int(value) for value in words[index:index + 2]]
                index += 2
            elif key in ("ENCLOSURE", "OFFSET"):
                rule[key] = [int(value) for value in words[index:index + 4]]
                index += 4
            else:
                raise DefError(f"{self.path}:{number}: cannot read via {name} at '+ {key}'")
        if rule:
            if "PATTERN" in rule or any(key not in rule for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
                raise DefError(f"{self.path}:{number}: cannot read the rule of via {name}")
            rows, columns = rule.get("ROWCOL", [1, 1])
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule["CUTSPACING"]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = rule.get("ORIGIN", [0, 0])
            bottom_x, bottom_y, top_x, top_y = rule.get("OFFSET", [0, 0, 0, 0])
            bottom, cut, top = rule["LAYERS"]
            enclosure = rule["ENCLOSURE"]
            for layer, (ex, ey), (ox, oy) in ((bottom, enclosure[0:2], (bottom_x, bottom_y)),
                                              (top, enclosure[2:4], (top_x, top_y))):
                shapes.append((layer, (origin_x + ox - width // 2 - ex, origin_y + oy - height // 2 - ey,
                                       origin_x + ox + width - width // 2 + ex,
                                       origin_y + oy + height - height // 2 + ey)))
            shapes.append((cut, (origin_x - width // 2, origin_y - height // 2,
                                 origin_x + width - width // 2, origin_y + height - height // 2)))
        if not shapes:
            raise DefError(f"{self.path}:{number}: via {name} has no shapes")
        self.vias[name] = shapes

    def place_via(self, owner, name, x, y, orient="N", columns=1, rows=1, step_x=0, step_y=0):
        for layer, rect in self.via_shapes(name):
            if layer != self.layer and layer not in self.cuts:
                continue
            turned = orient_rect(rect, orient)
            for column in range(columns):
                for row in range(rows):
                    dx, dy = x + column * step_x, y + row * step_y
                    self.add(owner, layer, (turned[0] + dx, turned[1] + dy, turned[2] + dx, turned[3] + dy))

    def via_layers(self, name):
        return {layer for layer, _ in self.via_shapes(name)}

    # ------------------------------------------------------------------
    # Wiring

    def wire(self, owner, layer, width, start, end, special):
        (x1, y1, e1), (x2, y2, e2) = start, end
        half = width // 2
        default = 0 if special else half
        e1 = default if e1 is None else e1
        e2 = default if e2 is None else e2
        if y1 == y2:
            low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
            self.add(owner, layer, (low, y1 - half, high, y1 + width - half))
        elif x1 == x2:
            low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
            self.add(owner, layer, (x1 - half, low, x1 + width - half, high))
        else:
            raise DefError(f"{self.path}: diagonal wire of {owner} on {layer}")

    def point(self, words, index, last):
        """A routing point ( x y [ext] ), with * for the last point's coordinate."""
        if words[index] != "(":
            raise DefError(f"expected '(' at '{words[index]}'")
        values = []
        index += 1
        while words[index] != ")":
            values.append(words[index])
            index += 1
        if len(values) not in (2, 3):
            raise DefError(f"cannot read point ( {' '.join(values)} )")
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        ext = int(values[2]) if len(values) == 3 else None
        return (x, y, ext), index + 1

    def route_path(self, owner, words, index, layer, width, special):
        """Routing points of one path, up to the next NEW, + or the end."""
        last = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "MASK":
                index += 2
            elif word == "(":
                point, index = self.point(words, index, last)
                if last is not None:
                    self.wire(owner, layer, width, last, point, special)
                last = point
            elif word == "RECT":
                if last is None:
                    raise DefError(f"{owner}: RECT before a point")
                dx1, dy1, dx2, dy2 = (int(words[index + k]) for k in (2, 3, 4, 5))
                self.add(owner, layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                index += 7
            elif word == "VIRTUAL":
                point, index = self.point(words, index + 1, last)
                last = point
            else:
                if last is None:
                    raise DefError(f"{owner}: via {word} before a point")
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[index]
                    index += 1
                columns = rows = 1
                step_x = step_y = 0
                if index < len(words) and words[index] == "DO":
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step_x, step_y = int(words[index + 5]), int(words[index + 6])
                    index += 7
                self.place_via(owner, word, last[0], last[1], orient, columns, rows, step_x, step_y)
                others = self.via_layers(word) - {layer}
                routing = [name for name in others if name in self.wire_layers]
                if layer in self.wire_layers and len(routing) == 1:
                    layer = routing[0]
        return index

    def wiring(self, owner, words, index, special, rule):
        """One + ROUTED (or FIXED, COVER, NOSHIELD) clause with its NEW paths."""
        while True:
            layer = words[index]
            index += 1
            if special:
                width = int(words[index])
                index += 1
                while index + 1 < len(words) and words[index] == "+" and words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
            else:
                # Only the band layer's width matters: other layers are not kept
                width = self.width if layer == self.layer else 0
                if rule and (rule, layer) in self.rule_widths:
                    width = self.rule_widths[(rule, layer)]
                while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
                    if words[index] == "TAPER":
                        width = self.width if layer == self.layer else 0
                        index += 1
                    else:
                        if words[index] == "TAPERRULE":
                            width = self.rule_widths.get((words[index + 1], layer), width)
                        index += 2
            index = self.route_path(owner, words, index, layer, width, special)
            if index < len(words) and words[index] == "NEW":
                index += 1
                continue
            return index

    def net(self, number, words, special):
        owner = words[1]
        index = 2
        while index < len(words) and words[index] == "(":
            index = words.index(")", index) + 1
        rule = None
        for position in range(index, len(words) - 1):
            if words[position] == "+" and words[position + 1] == "NONDEFAULTRULE":
                rule = words[position + 2]
        while index < len(words):
            if words[index] != "+":
                raise DefError(f"{self.path}:{number}: net {owner}: cannot read at '{words[index]}'")
            key = words[index + 1]
            index += 2
            if key in ROUTING_KEYWORDS:
                index = self.wiring(owner, words, index, special, rule)
                self.routed += 1
            elif special and key in ("RECT", "POLYGON"):
                layer = words[index]
                index += 1
                points = []
                while index < len(words) and words[index] == "(":
                    points.append((int(words[index + 1]), int(words[index + 2])))
                    index += 4
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                self.add(owner, layer, (min(xs), min(ys), max(xs), max(ys)))
            elif special and key == "VIA":
                name = words[index]
                index += 1
                orient = "N"
                if words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = words[index]
                    index += 1
                while index < len(words) and words[index] == "(":
                    self.place_via(owner, name, int(words[index + 1]), int(words[index + 2]), orient)
                    index += 4
            elif key in NET_OPTIONS or key == "SHAPE":
                while index < len(words) and words[index] != "+":
                    index += 1
            else:
                raise DefError(f"{self.path}:{number}: net {owner}: cannot read '+ {key}'")

    # ------------------------------------------------------------------
    # Sections

    def pin(self, number, words):
        owner = "pin " + words[1]
        shapes = []
        index = 2
        while index < len(words):
            if words[index] != "+":
                index += 1
                continue
            key = words[index + 1]
            index += 2
            if key == "LAYER":
                layer = words[index]
                index += 1
                while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    index += 2
                x1, y1, x2, y2 = (int(words[index + k]) for k in (1, 2, 5, 6))
                shapes.append((layer, (x1, y1, x2, y2)))
                index += 8
            elif key == "POLYGON":
                layer = words[index]
                index += 1
                points = []
                while index < len(words) and words[index] == "(":
                    points.append((int(words[index + 1]), int(words[index + 2])))
                    index += 4
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key == "VIA":
                name = words[index]
                x, y = int(words[index + 2]), int(words[index + 3])
                shapes.extend((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                              for layer, rect in self.via_shapes(name))
                index += 5
            elif key in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(words[index + 1]), int(words[index + 2]), words[index + 4]
                for layer, rect in shapes:
                    self.add(owner, layer, orient_rect(rect, orient, x, y))
                shapes = []
                index += 5
        if shapes:
            raise DefError(f"{self.path}:{number}: {owner} has shapes but no placement")

    def component(self, number, words):
        name, master = words[1], words[2]
        for index in range(3, len(words) - 1):
            if words[index] == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                if master in self.macros:
                    x, y, orient = int(words[index + 3]), int(words[index + 4]), words[index + 6]
                    self.components.append((name, master, x, y, orient))
                break

    def fill(self, number, words):
        if words[1] == "LAYER":
            layer = words[2]
            index = 3
            while index < len(words):
                if words[index] == "RECT":
                    x1, y1, x2, y2 = (int(words[index + k]) for k in (2, 3, 6, 7))
                    self.add("fill", layer, (x1, y1, x2, y2))
                    index += 9
                else:
                    index += 1
        elif words[1] == "VIA":
            name = words[2]
            index = 3
            while index < len(words):
                if words[index] == "(":
                    self.place_via("fill", name, int(words[index + 1]), int(words[index + 2]))
                    index += 4
                else:
                    index += 1
        else:
            raise DefError(f"{self.path}:{number}: cannot read fill '{' '.join(words[:3])}'")

    def blockage(self, number, words):
        if words[1] != "LAYER":
            return
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] == "RECT":
                x1, y1, x2, y2 = (int(words[index + k]) for k in (2, 3, 6, 7))
                self.blockages.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
                index += 9
            elif words[index] == "POLYGON":
                raise DefError(f"{self.path}:{number}: cannot read a polygon blockage")
            else:
                index += 1

    def nondefault_rule(self, words):
        name = words[1]
        for index in range(2, len(words) - 3):
            if words[index] == "+" and words[index + 1] == "LAYER" and words[index + 3] == "WIDTH":
                self.rule_widths[(name, words[index + 2])] = int(words[index + 4])

    def read(self):
        with open(self.path) as handle:
            lines = ((number, line) for number, line in enumerate(handle, start=1) if line.strip())
            self.wire_layers = set()
            for number, line in lines:
                words = line.split()
                head = words[0]
                if head == "UNITS":
                    self.dbu = int(words[3])
                    self.width = round(self.rules["WIDTH"] * self.dbu)
                    self.spacing = round(self.rules["SPACING"] * self.dbu)
                elif head == "DIEAREA":
                    values = [int(value) for value in words if re.fullmatch(r"-?\d+", value)]
                    if len(values) != 4:
                        raise DefError(f"{self.path}:{number}: cannot read the die area")
                    self.die = (min(values[0], values[2]), min(values[1], values[3]),
                                max(values[0], values[2]), max(values[1], values[3]))
                elif head == "TRACKS":
                    layers = words[words.index("LAYER") + 1:-1] if "LAYER" in words else []
                    for layer in layers:
                        self.wire_layers.add(layer)
                    if words[1] == "Y" and self.layer in layers:
                        self.tracks.append((int(words[2]), int(words[4]), int(words[6])))
                elif head == "END" and len(words) > 1 and words[1] == "DESIGN":
                    break
                elif head in ("VIAS", "NETS", "SPECIALNETS", "PINS", "COMPONENTS", "BLOCKAGES", "FILLS") \
                        or head in SKIPPED_SECTIONS:
                    if self.dbu is None:
                        raise DefError(f"{self.path}:{number}: {head} before UNITS")
                    for start, words in statements(lines, head, number):
                        try:
                            self.section(head, start, words)
                        except (IndexError, ValueError) as error:
                            if isinstance(error, DefError):
                                raise
                            raise DefError(f"{self.path}:{start}: cannot read {head} statement "
                                           f"'{' '.join(words[:4])}'")
                elif head in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "ROW", "GCELLGRID",
                              "TECHNOLOGY", "HISTORY"):
                    continue
                else:
                    raise DefError(f"{self.path}:{number}: cannot read '{line.strip()[:60]}'")
        for key, value in (("UNITS", self.dbu), ("DIEAREA", self.die)):
            if value is None:
                raise DefError(f"{self.path}: no {key}")
        if not self.routed:
            raise DefError(f"{self.path}: no routed net, the DEF is not routed")
        for name, master, x, y, orient in self.components:
            macro = self.macros[master]
            width, height = (round(value * self.dbu) for value in macro["size"])
            corner = orient_rect((0, 0, width, height), orient)
            for layer, x1, y1, x2, y2 in macro["shapes"]:
                rect = orient_rect(tuple(round(value * self.dbu) for value in (x1, y1, x2, y2)), orient,
                                   x - corner[0], y - corner[1])
                self.add(f"{name} ({master})", layer, rect)

    def section(self, head, number, words):
        if head in SKIPPED_SECTIONS and head != "NONDEFAULTRULES":
            return
        if not words:
            return
        if words[0] != "-":
            raise DefError(f"{self.path}:{number}: cannot read {head} statement '{' '.join(words[:4])}'")
        if head == "VIAS":
            self.read_via(number, words)
        elif head == "NONDEFAULTRULES":
            self.nondefault_rule(words)
        elif head == "NETS":
            self.net(number, words, special=False)
        elif head == "SPECIALNETS":
            self.net(number, words, special=True)
        elif head == "PINS":
            self.pin(number, words)
        elif head == "COMPONENTS":
            self.component(number, words)
        elif head == "BLOCKAGES":
            self.blockage(number, words)
        elif head == "FILLS":
            self.fill(number, words)


# ==================================================================
# Bands
# ==================================================================

def expected_bands(layout, options, macros):
    """Bands over the row of partitions, from the settings and the placed partitions."""
    top = tcl_settings(options.settings)
    partition_path = setting(top, "partition_settings", options.settings, number=False)
    partition = tcl_settings(partition_path)
    master = setting(top, "partition_master", options.settings, number=False)
    pattern = setting(top, "partition_pattern", options.settings, number=False)
    margin = setting(partition, "core_margin", partition_path)
    offset = setting(partition, "band_offset", partition_path)
    height = setting(partition, "band_height", partition_path)
    pitch = setting(partition, "band_pitch", partition_path)
    if master not in macros:
        raise DefError(f"{options.lef}: no macro {master}")
    placed = [entry for entry in layout.components if entry[1] == master and re.fullmatch(pattern, entry[0])]
    if not placed:
        raise DefError(f"{layout.path}: no placed {master} named like {pattern}")
    rows = {entry[3] for entry in placed}
    if len(rows) != 1 or any(entry[4] != "N" for entry in placed):
        raise DefError(f"{layout.path}: the {master} instances do not stand in one row in orientation N")
    dbu = layout.dbu
    row = rows.pop()
    macro_height = round(macros[master]["size"][1] * dbu)
    bottom = row + round((margin + offset) * dbu)
    limit = row + macro_height - round(margin * dbu)
    bands = []
    while bottom < limit:
        bands.append((bottom, min(bottom + round(height * dbu), row + macro_height)))
        bottom += round(pitch * dbu)
    return bands, len(placed), master


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/decoder/settings.tcl")
    parser.add_argument("--lef", default="build/views/fec_iteration.lef")
    parser.add_argument("--tech", default=DEFAULT_TECH)
    options = parser.parse_args()

    try:
        layer = setting(tcl_settings(options.settings), "band_layer", options.settings, number=False)
        rules, tech_vias, cuts = tech_rules(options.tech, layer)
        macros = macro_shapes(options.lef, {layer} | set(cuts))
        layout = Layout(options.def_file, layer, rules, tech_vias, cuts, macros)
        bands, partitions, master = expected_bands(layout, options, macros)
    except (OSError, DefError) as error:
        print(f"FAIL: {error}")
        print("band_free: FAIL, the inputs could not be read")
        return 1

    dbu = layout.dbu
    die = layout.die
    width, spacing = layout.width, layout.spacing
    print(f"{options.def_file}: die {die[2] / dbu:.3f} x {die[3] / dbu:.3f} um, {partitions} {master}, "
          f"{len(bands)} {layer} bands, {len(layout.shapes)} shapes on {layer} and {'/'.join(cuts)}")

    failed = []
    free_total = 0
    track_total = 0
    for number, (bottom, top) in enumerate(bands):
        name = f"band {number} (y {bottom / dbu:.3f} to {top / dbu:.3f} um)"
        blocked = any(blockage_layer == layer and rect[0] <= die[0] and rect[2] >= die[2]
                      and rect[1] <= bottom and rect[3] >= top for blockage_layer, rect in layout.blockages)
        if not blocked:
            failed.append(f"{name} has no full-width {layer} blockage")
        inside = [(owner, shape_layer, rect) for owner, shape_layer, rect in layout.shapes
                  if rect[1] < top and rect[3] > bottom and rect[0] < die[2] and rect[2] > die[0]]
        owners = {}
        for owner, shape_layer, rect in inside:
            entry = owners.setdefault(owner, [set(), list(rect)])
            entry[0].add(shape_layer)
            entry[1] = [min(entry[1][0], rect[0]), min(entry[1][1], rect[1]),
                        max(entry[1][2], rect[2]), max(entry[1][3], rect[3])]
        for owner, (shape_layers, box) in list(owners.items())[:10]:
            count = sum(1 for shape in inside if shape[0] == owner)
            failed.append(f"{name}: {owner}, {count} shapes on {'/'.join(sorted(shape_layers))} "
                          f"within ({box[0] / dbu:.3f}, {box[1] / dbu:.3f}) to ({box[2] / dbu:.3f}, {box[3] / dbu:.3f}) um")
        if len(owners) > 10:
            failed.append(f"{name}: {len(owners) - 10} more nets or objects")
        tracks = [start + index * step for start, count, step in layout.tracks for index in range(count)
                  if bottom <= start + index * step - width // 2 and start + index * step + width - width // 2 <= top]
        reach = width // 2 + spacing
        near = [rect for _, shape_layer, rect in layout.shapes
                if shape_layer == layer and rect[1] < top + reach and rect[3] > bottom - reach]
        free = sum(1 for track in tracks if not any(rect[1] < track + reach and rect[3] > track - reach
                                                     for rect in near))
        if not tracks:
            failed.append(f"{name} holds no {layer} track")
        free_total += free
        track_total += len(tracks)
        print(f"Band: {bottom / dbu:.3f} to {top / dbu:.3f} um, {len(tracks)} {layer} tracks, {free} free, "
              f"{len(inside)} shapes, {'blocked' if blocked else 'NOT blocked'} across the die")

    summary = f"{free_total} of {track_total} {layer} tracks free in {len(bands)} bands across the die"
    if failed:
        for line in failed:
            print(f"FAIL: {line}")
        print(f"band_free: FAIL, {summary}")
        return 1
    print(f"band_free: PASS, {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
