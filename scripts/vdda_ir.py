#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent

# TARGETS
SUPPLY_VOLTS = 1.2
PLL_CURRENT = 0.008  # amperes from VDDA, as the PLL's owners quote
DROP_LIMIT_PCT = 2.0
KEEPOUT = 30.0
PIN_ACCESS_MARGIN = 4.0
PLL = "u_pll"
ANALOG_NETS = {"VDDA": "POWER", "VSSA": "GROUND"}
ANALOG_LAYER = "TopMetal2"

GRID_STEP = 0.5  # um, the finest cell of the drop solver
GRID_CELLS = 400000
TOKEN = re.compile(r'"[^"]*"|[^\s"]+')
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# GEOMETRY
# Rectangles are (x0, y0, x1, y1) in um.

def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def touches(a, b):
    return min(a[2], b[2]) >= max(a[0], b[0]) and min(a[3], b[3]) >= max(a[1], b[1])


def inside(a, b):
    return a[0] >= b[0] and a[1] >= b[1] and a[2] <= b[2] and a[3] <= b[3]


def clip(rect, frame):
    return (max(rect[0], frame[0]), max(rect[1], frame[1]), min(rect[2], frame[2]), min(rect[3], frame[3]))


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def orient_point(orient, x, y, width, height):
    """A point of a cell of this size, after the DEF orientation, relative to the placed lower left."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def orient_rect(orient, rect, width, height):
    x0, y0 = orient_point(orient, rect[0], rect[1], width, height)
    x1, y1 = orient_point(orient, rect[2], rect[3], width, height)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


# LEF

def statements(tokens, start, name, source):
    """The statements of a block up to END name, each as a word list, and the index after the block."""
    result = []
    index = start
    while index < len(tokens):
        if tokens[index].upper() == "END" and (name is None or (index + 1 < len(tokens) and tokens[index + 1] == name)):
            return result, index + (1 if name is None else 2)
        words = []
        while index < len(tokens) and tokens[index] != ";":
            words.append(tokens[index])
            index += 1
        if index == len(tokens):
            raise InputError(f"{source}: '{' '.join(words[:4])}' has no ';'")
        result.append(words)
        index += 1
    raise InputError(f"{source}: no END {name or ''}")


def lef_rects(words_list, scale=1.0):
    shapes = []
    layer = None
    for words in words_list:
        keyword = words[0].upper()
        if keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            numbers = [float(word) for word in words[1:] if re.fullmatch(r"-?[\d.]+(e-?\d+)?", word)]
            if keyword == "RECT" and words[1].upper() == "MASK":
                numbers = numbers[1:]
            if len(numbers) < 4 or layer is None:
                raise ValueError(f"shape '{' '.join(words)}'")
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs) * scale, min(ys) * scale, max(xs) * scale, max(ys) * scale)))
    return shapes


class Lef:
    def __init__(self):
        self.layers = {}  # name: {"type", "width", "sheet", "level"}
        self.vias = {}  # name: [(layer, rect)]
        self.macros = {}  # name: {"size", "pins": {name: {"use", "shapes"}}}

    def read(self, path):
        try:
            text = Path(path).read_text()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        tokens = []
        for line in text.splitlines():
            for token in TOKEN.findall(line):
                if token.startswith("#"):
                    break
                tokens.append(token)
        index = 0
        while index < len(tokens):
            keyword = tokens[index].upper()
            if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1].upper() == "LIBRARY":
                return
            if keyword == "LAYER":
                name = tokens[index + 1]
                body, index = statements(tokens, index + 2, name, path)
                self.read_layer(name, body)
            elif keyword == "VIA":
                name = tokens[index + 1]
                start = index + 2
                while start < len(tokens) and tokens[start].upper() in ("DEFAULT", "GENERATED"):
                    start += 1
                body, index = statements(tokens, start, name, path)
                self.vias[name] = lef_rects(body)
            elif keyword == "MACRO":
                index = self.read_macro(tokens, index + 1, path)
            elif keyword in ("VIARULE", "SITE", "NONDEFAULTRULE"):
                _, index = statements(tokens, index + 2, tokens[index + 1], path)
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                _, index = statements(tokens, index + 1, tokens[index], path)
            elif keyword == "BEGINEXT":
                while index < len(tokens) and tokens[index].upper() != "ENDEXT":
                    index += 1
                index += 1
            else:
                _, index = self.skip_statement(tokens, index, path)

    @staticmethod
    def skip_statement(tokens, index, path):
        start = index
        while index < len(tokens) and tokens[index] != ";":
            index += 1
        if index == len(tokens):
            raise InputError(f"{path}: '{' '.join(tokens[start:start + 4])}' has no ';'")
        return tokens[start:index], index + 1

    def read_layer(self, name, body):
        layer = {"type": None, "width": None, "sheet": None, "level": len(self.layers)}
        for words in body:
            keyword = words[0].upper()
            if keyword == "TYPE":
                layer["type"] = words[1].upper()
            elif keyword == "WIDTH" and len(words) == 2:
                layer["width"] = float(words[1])
            elif keyword == "RESISTANCE" and len(words) == 3 and words[1].upper() == "RPERSQ":
                layer["sheet"] = float(words[2])
        self.layers[name] = layer

    def read_macro(self, tokens, index, path):
        name = tokens[index]
        macro = {"size": None, "pins": {}}
        index += 1
        while not (tokens[index].upper() == "END" and tokens[index + 1] == name):
            keyword = tokens[index].upper()
            if keyword == "PIN":
                pin_name = tokens[index + 1]
                pin = {"use": "SIGNAL", "shapes": []}
                index += 2
                while not (tokens[index].upper() == "END" and tokens[index + 1] == pin_name):
                    if tokens[index].upper() == "PORT":
                        body, index = statements(tokens, index + 1, None, path)
                        pin["shapes"] += lef_rects(body)
                        continue
                    words, index = self.skip_statement(tokens, index, path)
                    if words[0].upper() == "USE":
                        pin["use"] = words[1].upper()
                macro["pins"][pin_name] = pin
                index += 2
            elif keyword == "OBS":
                _, index = statements(tokens, index + 1, None, path)
            else:
                words, index = self.skip_statement(tokens, index, path)
                if keyword == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
            if index >= len(tokens) - 1:
                raise InputError(f"{path}: macro {name} has no END")
        if macro["size"] is None:
            raise InputError(f"{path}: macro {name} has no SIZE")
        self.macros[name] = macro
        return index + 2


# DEF
# The DEF is read one statement at a time, since a routed top runs to a few
# hundred megabytes.

class Net:
    def __init__(self, name, special):
        self.name = name
        self.special = special
        self.connections = []
        self.use = "SIGNAL"
        self.rule = None
        self.shapes = []  # (layer, rect, via name or None)
        self.routed = False


class Design:
    SECTIONS = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS", "NONDEFAULTRULES")
    SKIPPED = ("STYLES", "REGIONS", "PINPROPERTIES", "SLOTS", "FILLS", "SCANCHAINS", "GROUPS", "BLOCKAGES")
    STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE", "COMPONENTMASKSHIFT")

    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.units = None
        self.die = None
        self.vias = {}
        self.rules = {}
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.section = None
        self.declared = 0
        self.count = 0
        ended = False
        for words in self.statements():
            if self.section:
                if words[0] == "END":
                    if words[1:2] != [self.section]:
                        raise InputError(f"{path}: {self.section} ends with '{' '.join(words)}'")
                    if self.declared is not None and self.count != self.declared:
                        raise InputError(f"{path}: {self.section} declares {self.declared} entries and holds {self.count}")
                    self.section = None
                    continue
                if self.declared is None:
                    continue
                if words[0] != "-":
                    raise InputError(f"{path}: cannot read '{' '.join(words[:4])}' in {self.section}")
                self.count += 1
                if self.section in self.SKIPPED:
                    continue
                try:
                    getattr(self, "read_" + self.section.lower())(words[1:])
                except (IndexError, ValueError, KeyError) as error:
                    raise InputError(f"{path}: cannot read {self.section} entry '{' '.join(words[:6])}' ({error})")
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                ended = True
                break
            elif words[0] == "PROPERTYDEFINITIONS":
                # The header has no count and no ';', so it heads its first entry.
                self.section = words[0]
                self.declared = None
            elif words[0] in self.SECTIONS + self.SKIPPED:
                self.section = words[0]
                self.declared = int(words[1])
                self.count = 0
            elif words[0] in self.STATEMENTS:
                self.read_statement(words)
            else:
                raise InputError(f"{path}: cannot read statement '{' '.join(words[:4])}'")
        if not ended:
            raise InputError(f"{path}: file ends before END DESIGN")
        if self.units is None or self.die is None:
            raise InputError(f"{path}: no UNITS or DIEAREA")

    def statements(self):
        try:
            stream = open(self.path)
        except OSError as error:
            raise InputError(f"cannot read {self.path}: {error.strerror}")
        words = []
        with stream:
            for line in stream:
                if "#" in line:
                    line = line.split("#", 1)[0]
                if '"' in line:
                    tokens = TOKEN.findall(line)
                else:
                    tokens = line.split()
                for token in tokens:
                    if token == ";":
                        if words:
                            yield words
                        words = []
                    elif token.endswith(";") and not token.startswith('"'):
                        words.append(token[:-1])
                        yield words
                        words = []
                    else:
                        words.append(token)
                # Section ends and a few headers carry no ';'.
                if words and words[0] == "END" and len(words) == 2:
                    yield words
                    words = []
        if words:
            raise InputError(f"{self.path}: file ends inside '{' '.join(words[:4])}'")

    def um(self, value):
        return float(value) / self.units

    def read_statement(self, words):
        if words[0] == "UNITS":
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [self.um(word) for word in words[1:] if word not in ("(", ")")]
            xs, ys = numbers[0::2], numbers[1::2]
            self.die = (min(xs), min(ys), max(xs), max(ys))

    # VIAS

    def read_vias(self, words):
        name = words[0]
        options = split_options(words[1:])
        shapes = []
        if option(options, "VIARULE"):
            cut_x, cut_y = (self.um(value) for value in option(options, "CUTSIZE"))
            bottom, cut, top = option(options, "LAYERS")
            space_x, space_y = (self.um(value) for value in option(options, "CUTSPACING"))
            enclosure = [self.um(value) for value in option(options, "ENCLOSURE")]
            rows, columns = (int(value) for value in option(options, "ROWCOL", ["1", "1"]))
            origin = [self.um(value) for value in option(options, "ORIGIN", ["0", "0"])]
            offset = [self.um(value) for value in option(options, "OFFSET", ["0", "0", "0", "0"])]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            array = (origin[0] - width / 2, origin[1] - height / 2, origin[0] + width / 2, origin[1] + height / 2)
            shapes.append((cut, array))
            for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                shapes.append((layer, (array[0] - grow_x + shift_x, array[1] - grow_y + shift_y,
                                       array[2] + grow_x + shift_x, array[3] + grow_y + shift_y)))
        else:
            for keyword, values in options:
                if keyword not in ("RECT", "POLYGON"):
                    raise ValueError(f"via option {keyword}")
                numbers = [self.um(value) for value in values[1:] if value not in ("(", ")")
                           and re.fullmatch(r"-?\d+", value)]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((values[0], (min(xs), min(ys), max(xs), max(ys))))
        self.vias[name] = shapes

    def via_shapes(self, name, x, y, orient="N"):
        if name in self.vias:
            shapes = self.vias[name]
        elif name in self.lef.vias:
            shapes = self.lef.vias[name]
        else:
            raise ValueError(f"via {name} is in no VIAS section or LEF")
        result = []
        for layer, rect in shapes:
            if orient != "N":
                x0, y0 = orient_point(orient, rect[0], rect[1], 0, 0)
                x1, y1 = orient_point(orient, rect[2], rect[3], 0, 0)
                rect = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            result.append((layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)))
        return result

    def read_nondefaultrules(self, words):
        widths = {}
        for keyword, values in split_options(words[1:]):
            if keyword == "LAYER":
                widths[values[0]] = self.um(values[values.index("WIDTH") + 1])
        self.rules[words[0]] = widths

    # COMPONENTS AND PINS

    def read_components(self, words):
        name, master = words[0], words[1]
        for keyword, values in split_options(words[2:]):
            if keyword in ("PLACED", "FIXED", "COVER"):
                self.components[name] = (master, self.um(values[1]), self.um(values[2]), values[4])

    def read_pins(self, words):
        pin = {"net": None, "use": "SIGNAL", "shapes": []}
        local = []
        for keyword, values in split_options(words[1:]):
            if keyword == "NET":
                pin["net"] = values[0]
            elif keyword == "USE":
                pin["use"] = values[0]
            elif keyword == "PORT":
                self.place_pin(pin, local, None)
                local = []
            elif keyword == "LAYER":
                numbers = [self.um(value) for value in values if re.fullmatch(r"-?\d+", value)]
                local.append((values[0], (numbers[-4], numbers[-3], numbers[-2], numbers[-1])))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                self.place_pin(pin, local, (self.um(values[1]), self.um(values[2]), values[4]))
                local = []
            elif keyword in ("POLYGON", "VIA"):
                raise ValueError(f"pin {keyword} is not read")
        if local:
            raise ValueError("pin shapes without a placement")
        self.pins[words[0]] = pin

    @staticmethod
    def place_pin(pin, local, place):
        if place is None:
            return
        x, y, orient = place
        for layer, rect in local:
            x0, y0 = orient_point(orient, rect[0], rect[1], 0, 0)
            x1, y1 = orient_point(orient, rect[2], rect[3], 0, 0)
            pin["shapes"].append((layer, (min(x0, x1) + x, min(y0, y1) + y, max(x0, x1) + x, max(y0, y1) + y)))

    # NETS

    def connections(self, net, words):
        at = 1
        while at < len(words) and words[at] == "(":
            close = words.index(")", at)
            net.connections.append((words[at + 1], words[at + 2]))
            at = close + 1
        return at

    def read_specialnets(self, words):
        net = Net(words[0], True)
        at = self.connections(net, words)
        for keyword, values in split_options(words[at:], inner=("SHAPE", "MASK", "STYLE")):
            if keyword == "USE":
                net.use = values[0]
            elif keyword in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                net.routed = True
                self.special_wiring(net, values[1:] if keyword == "SHIELD" else values)
            elif keyword == "RECT":
                numbers = [self.um(value) for value in values[1:] if re.fullmatch(r"-?\d+", value)]
                net.shapes.append((values[0], (min(numbers[0], numbers[2]), min(numbers[1], numbers[3]),
                                               max(numbers[0], numbers[2]), max(numbers[1], numbers[3])), None))
            elif keyword == "POLYGON":
                numbers = [self.um(value) for value in values[1:] if re.fullmatch(r"-?\d+", value)]
                xs, ys = numbers[0::2], numbers[1::2]
                net.shapes.append((values[0], (min(xs), min(ys), max(xs), max(ys)), None))
        self.special[net.name] = net

    def special_wiring(self, net, words):
        # Special wires end at their points, with no extension.
        for part in split_new(words):
            layer, width = part[0], self.um(part[1])
            rest = part[2:]
            while rest[:1] == ["+"]:
                if len(rest) < 3 or rest[1] not in ("SHAPE", "STYLE", "MASK"):
                    raise ValueError(f"special wire option {' '.join(rest[:3])}")
                rest = rest[3:]
            self.wire(net, layer, width, rest, 0.0)

    def read_nets(self, words):
        net = Net(words[0], False)
        at = self.connections(net, words)
        options = split_options(words[at:])
        for keyword, values in options:
            if keyword == "USE":
                net.use = values[0]
            elif keyword == "NONDEFAULTRULE":
                net.rule = values[0]
        for keyword, values in options:
            if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                net.routed = True
                for part in split_new(values):
                    layer = part[0]
                    width = self.rules.get(net.rule, {}).get(layer) or self.layer_width(layer)
                    self.wire(net, layer, width, part[1:], None)
        if net.name in self.nets:
            self.nets[net.name].connections += net.connections
        else:
            self.nets[net.name] = net

    def layer_width(self, layer):
        if layer not in self.lef.layers or not self.lef.layers[layer]["width"]:
            raise ValueError(f"layer {layer} has no WIDTH in the LEF")
        return self.lef.layers[layer]["width"]

    def wire(self, net, layer, width, words, extension):
        """Wires of one layer: points, vias at the last point, RECT patches and VIRTUAL jumps."""
        last = None
        drawing = False
        at = 0
        while at < len(words):
            word = words[at]
            if word == "(":
                close = words.index(")", at)
                values = words[at + 1:close]
                x = last[0] if values[0] == "*" else self.um(values[0])
                y = last[1] if values[1] == "*" else self.um(values[1])
                ext = self.um(values[2]) if len(values) > 2 else (width / 2 if extension is None else extension)
                point = (x, y, ext)
                if drawing:
                    self.segment(net, layer, width, last, point)
                last = point
                drawing = True
                at = close + 1
            elif word == "TAPER":
                at += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                at += 2
            elif word == "VIRTUAL":
                close = words.index(")", at)
                values = words[at + 2:close]
                last = (self.um(values[0]) if values[0] != "*" else last[0],
                        self.um(values[1]) if values[1] != "*" else last[1], width / 2)
                drawing = False
                at = close + 1
            elif word == "RECT":
                values = [self.um(value) for value in words[at + 2:at + 6]]
                net.shapes.append((layer, (last[0] + values[0], last[1] + values[1],
                                           last[0] + values[2], last[1] + values[3]), None))
                at += 7
            elif word == "DO":
                # A via array repeats the via just placed.
                count_x, count_y = int(words[at + 1]), int(words[at + 3])
                step_x, step_y = self.um(words[at + 5]), self.um(words[at + 6])
                name = net.shapes[-1][2]
                base = len(self.via_shapes(name, 0, 0))
                del net.shapes[-base:]
                for i in range(count_x):
                    for j in range(count_y):
                        for via_layer, rect in self.via_shapes(name, last[0] + i * step_x, last[1] + j * step_y):
                            net.shapes.append((via_layer, rect, name))
                at += 7
            else:
                orient = "N"
                if at + 1 < len(words) and words[at + 1] in ORIENTS:
                    orient = words[at + 1]
                for via_layer, rect in self.via_shapes(word, last[0], last[1], orient):
                    net.shapes.append((via_layer, rect, word))
                at += 2 if at + 1 < len(words) and words[at + 1] in ORIENTS else 1
                drawing = True

    @staticmethod
    def segment(net, layer, width, a, b):
        half = width / 2
        if a[0] == b[0]:
            low, high = (a, b) if a[1] <= b[1] else (b, a)
            net.shapes.append((layer, (a[0] - half, low[1] - low[2], a[0] + half, high[1] + high[2]), None))
        elif a[1] == b[1]:
            low, high = (a, b) if a[0] <= b[0] else (b, a)
            net.shapes.append((layer, (low[0] - low[2], a[1] - half, high[0] + high[2], a[1] + half), None))
        else:
            raise ValueError(f"diagonal wire on {layer}")


def split_options(words, inner=()):
    """'+ KEY values + KEY values' as a list of (KEY, values). A '+' before a word of inner stays in the values."""
    result = []
    for at, word in enumerate(words):
        if word == "+" and not (at + 1 < len(words) and words[at + 1] in inner and result):
            result.append((None, []))
        elif result and result[-1][0] is None:
            result[-1] = (word, result[-1][1])
        elif result:
            result[-1][1].append(word)
        else:
            raise ValueError(f"unexpected '{word}'")
    return result


def option(options, key, default=None):
    for keyword, values in options:
        if keyword == key:
            return values
    return default


def split_new(words):
    parts = [[]]
    for word in words:
        if word == "NEW":
            parts.append([])
        else:
            parts[-1].append(word)
    return [part for part in parts if part]


# DROP
# Static drop along the analog pair: the net's metal on its layer is cut into
# square cells, held at the supply under the top-level pin, and the PLL's
# current is drawn evenly over the metal inside the PLL's own pin.

def solve_drop(wires, sources, sinks, sheet, current):
    x0 = min(rect[0] for rect in wires)
    y0 = min(rect[1] for rect in wires)
    x1 = max(rect[2] for rect in wires)
    y1 = max(rect[3] for rect in wires)
    step = max(GRID_STEP, math.sqrt((x1 - x0) * (y1 - y0) / GRID_CELLS))
    columns = max(1, math.ceil((x1 - x0) / step))
    rows = max(1, math.ceil((y1 - y0) / step))
    xs = x0 + (numpy.arange(columns) + 0.5) * step
    ys = y0 + (numpy.arange(rows) + 0.5) * step

    def covered(rects):
        mask = numpy.zeros((rows, columns), dtype=bool)
        for rect in rects:
            mask |= ((ys[:, None] >= rect[1]) & (ys[:, None] <= rect[3])) & ((xs[None, :] >= rect[0]) & (xs[None, :] <= rect[2]))
        return mask

    metal = covered(wires)
    fixed = metal & covered(sources)
    drawn = metal & covered(sinks)
    if not fixed.any():
        raise InputError("no metal of the net lies under its top-level pin")
    if not drawn.any():
        raise InputError("the net's metal does not reach the PLL's pin")

    # Cells reached from the pin; an island holds no current.
    reached = fixed.copy()
    while True:
        grown = reached.copy()
        grown[1:, :] |= reached[:-1, :]
        grown[:-1, :] |= reached[1:, :]
        grown[:, 1:] |= reached[:, :-1]
        grown[:, :-1] |= reached[:, 1:]
        grown &= metal
        if (grown == reached).all():
            break
        reached = grown
    if (drawn & ~reached).any():
        raise InputError("part of the PLL's pin is not joined to the top-level pin")

    free = reached & ~fixed
    load = numpy.where(drawn, current / drawn.sum(), 0.0)
    conductance = 1.0 / sheet  # between neighbouring square cells

    def laplacian(volts):
        full = numpy.where(free, volts, 0.0)
        result = numpy.zeros_like(full)
        for axis, shift in ((0, 1), (0, -1), (1, 1), (1, -1)):
            neighbour = numpy.roll(full, shift, axis=axis)
            joined = numpy.roll(reached, shift, axis=axis)
            edge = numpy.zeros_like(reached)
            if axis == 0:
                edge[0 if shift == 1 else -1, :] = True
            else:
                edge[:, 0 if shift == 1 else -1] = True
            joined &= ~edge
            result += numpy.where(joined, full - neighbour, 0.0)
        return numpy.where(free, result * conductance, 0.0)

    # Conjugate gradients on the drop below the supply.
    drop = numpy.zeros((rows, columns))
    residual = numpy.where(free, load, 0.0)
    direction = residual.copy()
    norm = (residual * residual).sum()
    target = norm * 1e-24
    for _ in range(20 * (rows + columns) + 1000):
        if norm <= target:
            break
        product = laplacian(direction)
        alpha = norm / (direction * product).sum()
        drop += alpha * direction
        residual -= alpha * product
        new_norm = (residual * residual).sum()
        direction = residual + (new_norm / norm) * direction
        norm = new_norm
    else:
        raise InputError("the drop solver did not converge")
    worst = numpy.unravel_index(numpy.argmax(numpy.where(drawn, drop, -1.0)), drop.shape)
    return float(drop[worst]), (float(xs[worst[1]]), float(ys[worst[0]])), step, int(metal.sum())


# CHECKS

class Check:
    def __init__(self, args):
        self.args = args
        self.items = []
        self.design = None
        self.pll = None
        self.pll_box = None
        self.pll_pins = {}

    def add(self, key, title, passed, figure):
        self.items.append({"key": key, "title": title, "status": "PASS" if passed else "FAIL", "figure": figure})

    def load(self):
        lef = Lef()
        for path in [self.args.tech_lef, self.args.pll_lef]:
            lef.read(path)
        if ANALOG_LAYER not in lef.layers or lef.layers[ANALOG_LAYER]["sheet"] is None:
            raise InputError(f"{self.args.tech_lef} gives {ANALOG_LAYER} no RESISTANCE RPERSQ")
        self.lef = lef
        self.design = Design(self.args.def_file, lef)
        if PLL not in self.design.components:
            raise InputError(f"{self.args.def_file} places no {PLL}")
        master, x, y, orient = self.design.components[PLL]
        if master not in lef.macros:
            raise InputError(f"no LEF for {master}")
        macro = lef.macros[master]
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.pll_box = (x, y, x + width, y + height)
        for name, pin in macro["pins"].items():
            shapes = []
            for layer, rect in pin["shapes"]:
                local = orient_rect(orient, rect, *macro["size"])
                shapes.append((layer, (local[0] + x, local[1] + y, local[2] + x, local[3] + y)))
            self.pll_pins[name] = {"use": pin["use"], "shapes": shapes}

    def run(self):
        checks = [("analog_nets", "analog nets", self.check_analog_nets),
                  ("analog_apart", "analog pair apart", self.check_analog_apart),
                  ("keepout_grid", "keep-out supply wires", self.check_keepout_grid),
                  ("keepout_wires", "keep-out signal wires", self.check_keepout_wires)]
        checks += [(f"drop_{net}", f"drop on {net}", lambda net=net: self.check_drop(net)) for net in ANALOG_NETS]
        try:
            self.load()
        except InputError as error:
            for key, title, _ in checks:
                self.add(key, title, False, f"inputs unread: {error}")
            return
        for key, title, check in checks:
            try:
                check()
            except (InputError, ValueError, KeyError) as error:
                self.add(key, title, False, f"could not run: {error}")

    def analog_net(self, name):
        if name not in self.design.special:
            raise InputError(f"no special net {name}")
        return self.design.special[name]

    def check_analog_nets(self):
        problems = []
        for name, use in ANALOG_NETS.items():
            if name not in self.design.special:
                problems.append(f"no special net {name}")
                continue
            net = self.design.special[name]
            joined = set(net.connections) | set(self.design.nets[name].connections if name in self.design.nets else [])
            expected = {("PIN", name), (PLL, name)}
            for missing in sorted(expected - joined):
                problems.append(f"{name} misses {'its pin' if missing[0] == 'PIN' else PLL + '/' + name}")
            for extra in sorted(joined - expected):
                problems.append(f"{name} also joins {extra[0]}/{extra[1]}")
            if net.use != use:
                problems.append(f"{name} is USE {net.use}, not {use}")
            pin = self.design.pins.get(name)
            if pin is None or pin["net"] != name:
                problems.append(f"no top-level pin {name} on net {name}")
            elif not pin["shapes"]:
                problems.append(f"pin {name} has no placed shape")
        for name in ANALOG_NETS:
            for other in self.design.special.values():
                if other.name not in ANALOG_NETS and any(pin == name for _, pin in other.connections):
                    problems.append(f"pins named {name} join {other.name}")
        figure = ", ".join(f"{name} joins {PLL}/{name} and its own pin" for name in ANALOG_NETS)
        self.add("analog_nets", "analog nets", not problems, "; ".join(problems[:4]) if problems else figure)

    def check_analog_apart(self):
        problems = []
        others = []
        for net in list(self.design.special.values()) + list(self.design.nets.values()):
            if net.name in ANALOG_NETS:
                continue
            others += [(net.name, layer, rect) for layer, rect, _ in net.shapes if layer == ANALOG_LAYER]
        for name, pin in self.design.pins.items():
            if pin["net"] not in ANALOG_NETS:
                others += [(pin["net"], layer, rect) for layer, rect in pin["shapes"] if layer == ANALOG_LAYER]
        lengths = []
        for name in ANALOG_NETS:
            net = self.analog_net(name)
            if not net.shapes:
                problems.append(f"{name} has no wires")
                continue
            layers = sorted({layer for layer, _, _ in net.shapes if layer != ANALOG_LAYER})
            if layers:
                problems.append(f"{name} has shapes on {', '.join(layers)}")
            vias = sorted({via for _, _, via in net.shapes if via})
            if vias:
                problems.append(f"{name} has vias ({vias[0]})")
            own = [rect for layer, rect, _ in net.shapes if layer == ANALOG_LAYER]
            own += [rect for layer, rect in self.design.pins.get(name, {"shapes": []})["shapes"] if layer == ANALOG_LAYER]
            hits = sorted({other for other, _, rect in others if any(touches(rect, mine) for mine in own)})
            if hits:
                problems.append(f"{name} touches {', '.join(hits[:3])} on {ANALOG_LAYER}")
            lengths.append(f"{name} {plural(len(own), 'shape')}")
        figure = ", ".join(lengths) + f", only on {ANALOG_LAYER}, with no via, touching no other net"
        self.add("analog_apart", "analog pair apart", not problems, "; ".join(problems[:4]) if problems else figure)

    def keepout(self):
        return grow(self.pll_box, KEEPOUT)

    def pll_nets(self):
        """Signal nets that join a PLL pin, with the layers of the pins they join."""
        result = {}
        for net in self.design.nets.values():
            for instance, pin in net.connections:
                if instance == PLL and pin in self.pll_pins and self.pll_pins[pin]["use"] not in ("POWER", "GROUND"):
                    result.setdefault(net.name, set()).update(layer for layer, _ in self.pll_pins[pin]["shapes"])
        return result

    def access_window(self):
        shapes = [rect for pin in self.pll_pins.values() if pin["use"] not in ("POWER", "GROUND")
                  for _, rect in pin["shapes"]]
        ring = self.keepout()
        return (ring[0], min(r[1] for r in shapes) - PIN_ACCESS_MARGIN,
                max(r[2] for r in shapes) + PIN_ACCESS_MARGIN, max(r[3] for r in shapes) + PIN_ACCESS_MARGIN)

    def check_keepout_grid(self):
        ring = self.keepout()
        found = {}
        for net in self.design.special.values():
            for layer, rect, _ in net.shapes:
                if layer not in self.lef.layers or self.lef.layers[layer]["type"] != "ROUTING":
                    continue
                if overlaps(rect, ring) and not (net.name in ANALOG_NETS and layer == ANALOG_LAYER):
                    found.setdefault((net.name, layer), 0)
                    found[(net.name, layer)] += 1
        problems = [f"{plural(count, 'shape')} of {name} on {layer}" for (name, layer), count in sorted(found.items())]
        figure = f"only VDDA and VSSA, on {ANALOG_LAYER}, among the supply wires inside the PLL and its {KEEPOUT:.0f} um ring"
        self.add("keepout_grid", "keep-out supply wires", not problems,
                 "inside the keep-out: " + "; ".join(problems[:4]) if problems else figure)

    def check_keepout_wires(self):
        routed = [net for net in self.design.nets.values() if net.routed]
        if not routed:
            self.add("keepout_wires", "keep-out signal wires", False,
                     "the DEF holds no signal routing, so the keep-out can't be judged")
            return
        ring = self.keepout()
        own = self.pll_nets()
        window = self.access_window()
        below = {name for name, layer in self.lef.layers.items()
                 if layer["type"] == "ROUTING" and layer["level"] < self.lef.layers[ANALOG_LAYER]["level"]}
        foreign = {}
        astray = {}
        passing = 0
        for net in routed:
            for layer, rect, _ in net.shapes:
                if layer not in below or not overlaps(rect, ring):
                    continue
                if net.name not in own:
                    foreign.setdefault(net.name, layer)
                elif layer not in own[net.name] or not inside(clip(rect, ring), window):
                    astray.setdefault(net.name, layer)
                else:
                    passing += 1
        problems = [f"{name} on {layer}" for name, layer in sorted(foreign.items())[:3]]
        if foreign:
            problems[0] = f"{plural(len(foreign), 'other net')} inside: " + problems[0]
        problems += [f"PLL net {name} on {layer} outside its pin access" for name, layer in sorted(astray.items())[:3]]
        figure = (f"{plural(len(routed), 'routed net')}; inside the keep-out only {plural(len(own), 'PLL net')} "
                  f"with {plural(passing, 'shape')}, within the pin access")
        self.add("keepout_wires", "keep-out signal wires", not problems, "; ".join(problems) if problems else figure)

    def check_drop(self, name):
        net = self.analog_net(name)
        wires = [rect for layer, rect, _ in net.shapes if layer == ANALOG_LAYER]
        pin = self.design.pins.get(name)
        sources = [rect for layer, rect in (pin["shapes"] if pin else []) if layer == ANALOG_LAYER]
        sinks = [rect for layer, rect in self.pll_pins.get(name, {"shapes": []})["shapes"] if layer == ANALOG_LAYER]
        if not wires or not sources or not sinks:
            raise InputError(f"{name} lacks wires, a top-level pin or a PLL pin on {ANALOG_LAYER}")
        sheet = self.lef.layers[ANALOG_LAYER]["sheet"]
        volts, place, step, cells = solve_drop(wires, sources, sinks, sheet, PLL_CURRENT)
        share = 100 * volts / SUPPLY_VOLTS
        figure = (f"{volts * 1e3:.3f} mV, {share:.3f}% at {PLL_CURRENT * 1e3:g} mA (at most {DROP_LIMIT_PCT:g}%), "
                  f"worst at ({place[0]:.1f}, {place[1]:.1f}); {sheet:g} ohm/sq, {cells} cells of {step:g} um")
        self.add(f"drop_{name}", f"drop on {name}", share <= DROP_LIMIT_PCT, figure)

    def report(self, pending):
        print(f"PLL supply and keep-out check of {self.args.def_file}")
        failed = 0
        own = {key: reason for key, reason in pending.items() if key.startswith("vdda_ir.")}
        print(f"{'item':24} {'result':12} figure")
        for item in self.items:
            status = item["status"]
            key = f"vdda_ir.{item['key']}"
            if status == "FAIL" and key in own:
                status = "FAIL pending"
                own.pop(key)
            elif status == "FAIL":
                failed += 1
            print(f"{item['title']:24} {status:12} {item['figure']}")
        for key in own:
            print(f"{'pending row':24} {'FAIL':12} {key} is listed, but nothing fails under it")
            failed += 1
        print(f"failed items: {failed}")
        return 1 if failed else 0


def read_pending(path):
    rows = {}
    if path:
        for line in Path(path).read_text().splitlines():
            words = line.split("#", 1)[0].split(maxsplit=1)
            if words:
                rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    kit = Path(os.environ.get("PDK_ROOT", "PDK_ROOT")) / "ihp-sg13g2" / "libs.ref"
    parser = argparse.ArgumentParser(description="PLL supply and keep-out check of the routed top")
    parser.add_argument("--def", dest="def_file", default="build/ickworth_mc/final.def", help="routed DEF of the top")
    parser.add_argument("--tech-lef", default=str(kit / "sg13g2_stdcell" / "lef" / "sg13g2_tech.lef"),
                        help="the kit's technology LEF")
    parser.add_argument("--pll-lef", default=str(ROOT / "views" / "mc_pll.lef"))
    parser.add_argument("--pending", help="pending list; rows vdda_ir.ITEM excuse a failing item")
    args = parser.parse_args()
    for path in (args.def_file, args.tech_lef, args.pll_lef):
        if not Path(path).is_file():
            print(f"vdda_ir: not available yet: {path}")
            return 1
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"vdda_ir: cannot read {args.pending}: {error.strerror}")
        return 1
    check = Check(args)
    check.run()
    return check.report(pending)


if __name__ == "__main__":
    sys.exit(main())
