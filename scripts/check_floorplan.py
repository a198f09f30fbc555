#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# TARGETS
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
UTILIZATION = 54.0
UTILIZATION_CEILING = 55.0
SPARE_PREFIX = "spare_"  # Ickworth-MC specification, Spare cells
CHANNEL_MAX = 40.0
EDGE_GAP_MAX = 30.0
WCB_WEST_MIN = 100.0
PLL_MARGIN = 30.0
PLL_MARGIN_TOLERANCE = 1.0
KEEPOUT = 30.0
PIN_ACCESS_MARGIN = 4.0  # opening allowed beyond the PLL's pins on their layers
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ("Metal1", "Metal5")
PIN_EDGE_TOLERANCE = 2.0
GRID = 0.001  # coordinates closer than this are equal
CHAINS = {"mc_lane": 4, "ickworth_mc": 16}
LANE_CHAINS = 4

LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
ROW_STORE = "u_mv_pred/u_row_store/u_macro"
WCBS = ["u_wcb_dec/u_ram/u_macro", "u_wcb_bg/u_ram/u_macro"]
PLL = "u_pll"
WEST_CACHE = "u_cache_ref/u_ram/u_macro"
EAST_CACHE = "u_cache_bg/u_ram/u_macro"

# Pin rules in order: name pattern, edge, part of the edge, layers.
# The core supply pins are left to the power grid checks. The lanes close
# every layer, so a north pin of the top names the two lanes whose channel
# it must stand over.
PIN_RULES = {
    "ickworth_mc": [
        (r"VDDA$|VSSA$", "south", "east", None),
        (r"syn_", "north", ("u_lane2", "u_lane3"), None),
        (r"res_", "north", ("u_lane1", "u_lane2"), None),
        (r"axr_|axw_|ring_|core_rst_n$|clk_out$", "west", "south strip", {"Metal3", "Metal5"}),
        (r"ref_clk$", "south", "east", None),
        (r"test_mode$|scan_", "south", "west", None),
    ],
    "mc_lane": [
        (r".", "south", None, None),
    ],
}

ANALOG_SUPPLY = {"VDDA", "VSSA"}
NOT_CORE = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL"}
SCAN_DATA_PINS = ("SCD", "SI")
SCAN_OUTPUT_PINS = ("SO", "Q")
TRANSFORMS = {
    "N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1),
    "W": (0, -1, 1, 0), "E": (0, 1, -1, 0), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0),
}
ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MXR90", "FE": "MYR90"}
# Items of each check, as key and title
ITEMS = {
    "placement": [("placement", "placement")], "outline": [("outline", "die outline")],
    "top_utilization": [("utilization", "utilization")],
    "lane_utilization": [("utilization", "utilization")],
    "lanes": [("lanes", "lanes")], "row_store": [("row_store", "row store")], "wcb": [("wcb", "write buffers")],
    "pll": [("pll", "PLL place")], "keepout_cells": [("keepout_cells", "PLL keep-out cells")],
    "keepout_routing": [("keepout_routing", "PLL keep-out routing")], "caches": [("caches", "caches")],
    "pins": [("pins", "pin sides")], "chains": [("chains", "scan chains")],
    "routing_layers": [("routing_layers", "routing layers")],
}
DIRECTIONS = {"north": (0, 1), "south": (0, -1), "east": (1, 0), "west": (-1, 0)}
OPPOSITE = {"north": "south", "south": "north", "east": "west", "west": "east"}

TOKEN = re.compile(r'"[^"]*"|[^\s"]+')


class InputError(Exception):
    pass


def tokenize(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    result = []
    for line in text.splitlines():
        for token in TOKEN.findall(line):
            if token.startswith("#"):
                break
            result.append(token)
    return result


def plural(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


# Hierarchy is compared as slashes, the way the specification names instances;
# the synthesized netlist flattens it with dots.
def canonical(name):
    return name.replace("\\", "").replace(".", "/")


def statement(tokens, index, source):
    end = index
    while end < len(tokens) and tokens[end] != ";":
        end += 1
    if end == len(tokens):
        raise InputError(f"{source}: statement '{' '.join(tokens[index:index + 4])}' has no ';'")
    return tokens[index:end], end + 1


def skip_to_end(tokens, index, name, source):
    while index < len(tokens) - 1:
        if tokens[index].upper() == "END" and tokens[index + 1] == name:
            return index + 2
        index += 1
    raise InputError(f"{source}: no END {name}")


def at_end(tokens, index, name, source):
    if index >= len(tokens) - (name is not None):
        raise InputError(f"{source}: no END {name or ''}")
    if tokens[index].upper() != "END":
        return False
    if name is not None and tokens[index + 1] != name:
        raise InputError(f"{source}: {name} ends with END {tokens[index + 1]}")
    return True


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = self.height = None
        self.origin = (0.0, 0.0)
        self.pins = {}
        self.obstructions = []

    def is_standard_cell(self):
        return self.cls.startswith("CORE") and self.cls not in NOT_CORE

    def is_block(self):
        return self.cls.startswith("BLOCK")

    def signal_pins(self, direction=None):
        return [name for name, pin in self.pins.items()
                if pin["use"] not in ("POWER", "GROUND")
                and (direction is None or pin["direction"] == direction)]


class Lef:
    def __init__(self):
        self.routing_layers = []
        self.sites = {}
        self.macros = {}

    def read(self, path):
        tokens = tokenize(path)
        index = 0
        while index < len(tokens):
            keyword = tokens[index].upper()
            if keyword == "END" and index + 1 < len(tokens) and tokens[index + 1].upper() == "LIBRARY":
                return
            if keyword == "LAYER":
                index = self.read_layer(tokens, index + 1, path)
            elif keyword == "SITE":
                index = self.read_site(tokens, index + 1, path)
            elif keyword == "MACRO":
                index = self.read_macro(tokens, index + 1, path)
            elif keyword in ("VIA", "VIARULE", "NONDEFAULTRULE", "ARRAY"):
                index = skip_to_end(tokens, index + 2, tokens[index + 1], path)
            elif keyword in ("UNITS", "PROPERTYDEFINITIONS", "SPACING", "IRDROP", "NOISETABLE",
                             "CORRECTIONTABLE", "MAXVIASTACK"):
                if keyword == "MAXVIASTACK":
                    index = statement(tokens, index, path)[1]
                else:
                    index = skip_to_end(tokens, index + 1, tokens[index], path)
            elif keyword == "BEGINEXT":
                while index < len(tokens) and tokens[index].upper() != "ENDEXT":
                    index += 1
                index += 1
            else:
                index = statement(tokens, index, path)[1]

    def read_layer(self, tokens, index, path):
        name = tokens[index]
        index += 1
        while not at_end(tokens, index, name, path):
            words, index = statement(tokens, index, path)
            if words[0].upper() == "TYPE" and words[1].upper() == "ROUTING":
                self.routing_layers.append(name)
        return index + 2

    def read_site(self, tokens, index, path):
        name = tokens[index]
        index += 1
        while not at_end(tokens, index, name, path):
            words, index = statement(tokens, index, path)
            if words[0].upper() == "SIZE":
                self.sites[name] = (float(words[1]), float(words[3]))
        if name not in self.sites:
            raise InputError(f"{path}: site {name} has no SIZE")
        return index + 2

    def read_macro(self, tokens, index, path):
        macro = Macro(tokens[index])
        index += 1
        while not at_end(tokens, index, macro.name, path):
            keyword = tokens[index].upper()
            if keyword == "PIN":
                index = self.read_pin(macro, tokens, index + 1, path)
            elif keyword in ("OBS", "DENSITY"):
                index, shapes = self.read_shapes(tokens, index + 1, path)
                if keyword == "OBS":
                    macro.obstructions.extend(shapes)
            else:
                words, index = statement(tokens, index, path)
                if keyword == "CLASS":
                    macro.cls = " ".join(word.upper() for word in words[1:])
                elif keyword == "SIZE":
                    macro.width, macro.height = float(words[1]), float(words[3])
                elif keyword == "ORIGIN":
                    macro.origin = (float(words[1]), float(words[2]))
        if macro.width is None:
            raise InputError(f"{path}: macro {macro.name} has no SIZE")
        self.macros[macro.name] = macro
        return index + 2

    def read_pin(self, macro, tokens, index, path):
        name = tokens[index]
        pin = {"direction": "INPUT", "use": "SIGNAL", "shapes": []}
        index += 1
        while not at_end(tokens, index, name, path):
            keyword = tokens[index].upper()
            if keyword == "PORT":
                index, shapes = self.read_shapes(tokens, index + 1, path)
                pin["shapes"].extend(shapes)
                continue
            words, index = statement(tokens, index, path)
            if keyword == "DIRECTION":
                pin["direction"] = words[1].upper()
            elif keyword == "USE":
                pin["use"] = words[1].upper()
        macro.pins[name] = pin
        return index + 2

    def read_shapes(self, tokens, index, path):
        shapes = []
        layer = None
        while not at_end(tokens, index, None, path):
            words, index = statement(tokens, index, path)
            keyword = words[0].upper()
            if keyword == "LAYER":
                layer = words[1]
            elif keyword in ("RECT", "POLYGON"):
                numbers = [float(word) for word in words[3 if words[1].upper() == "MASK" else 1:]
                           if re.fullmatch(r"-?[\d.]+", word)]
                xs, ys = numbers[0::2], numbers[1::2]
                shapes.append((layer, (min(xs), min(ys), max(xs), max(ys)), keyword == "RECT"))
        return index + 1, shapes


# DEF

class Component:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0.0
        self.orient = "N"


class Design:
    SKIPPED_SECTIONS = {"VIAS", "STYLES", "NONDEFAULTRULES", "PINPROPERTIES", "SLOTS",
                        "FILLS", "SPECIALNETS", "SCANCHAINS", "PROPERTYDEFINITIONS"}
    STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                  "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY", "NAMESCASESENSITIVE",
                  "COMPONENTMASKSHIFT"}

    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.regions = {}
        self.groups = {}
        tokens = tokenize(path)
        index = 0
        ended = False
        while index < len(tokens):
            keyword = tokens[index]
            if keyword == "END" and tokens[index + 1] == "DESIGN":
                ended = True
                break
            if keyword in self.STATEMENTS:
                words, index = statement(tokens, index, path)
                self.read_statement(words)
            elif keyword == "BEGINEXT":
                index = skip_to_end(tokens, index + 1, "ENDEXT", path)
            elif keyword in self.SKIPPED_SECTIONS:
                index = skip_to_end(tokens, index + 1, keyword, path)
            elif keyword in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "REGIONS", "GROUPS"):
                index = self.read_section(tokens, index, keyword)
            else:
                raise InputError(f"{path}: cannot read statement '{' '.join(tokens[index:index + 4])}'")
        if not ended:
            raise InputError(f"{path}: file ends before END DESIGN")
        if self.units is None or self.die is None:
            raise InputError(f"{path}: no UNITS or DIEAREA")

    def micron(self, value):
        return float(value) / self.units

    def points(self, words):
        values = [word for word in words if word not in ("(", ")")]
        return [(self.micron(values[i]), self.micron(values[i + 1])) for i in range(0, len(values) - 1, 2)]

    def read_statement(self, words):
        keyword = words[0]
        if keyword == "DESIGN":
            self.name = words[1]
        elif keyword == "UNITS":
            self.units = float(words[3])
        elif keyword == "DIEAREA":
            corners = self.points(words[1:])
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif keyword == "ROW":
            count_x = count_y = 1
            step_x = step_y = 0.0
            if "DO" in words:
                at = words.index("DO")
                count_x, count_y = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    at = words.index("STEP")
                    step_x, step_y = self.micron(words[at + 1]), self.micron(words[at + 2])
            self.rows.append({"site": words[2], "x": self.micron(words[3]), "y": self.micron(words[4]),
                              "count": (count_x, count_y), "step": (step_x, step_y)})

    def read_section(self, tokens, index, keyword):
        declared = int(tokens[index + 1])
        index += 3
        count = 0
        while True:
            if index >= len(tokens):
                raise InputError(f"{self.path}: no END {keyword}")
            if tokens[index] == "END":
                if tokens[index + 1] != keyword:
                    raise InputError(f"{self.path}: {keyword} ends with END {tokens[index + 1]}")
                index += 2
                break
            if tokens[index] != "-":
                raise InputError(f"{self.path}: cannot read '{' '.join(tokens[index:index + 4])}' in {keyword}")
            words, index = statement(tokens, index + 1, self.path)
            try:
                getattr(self, "read_" + keyword.lower())(words)
            except (IndexError, ValueError) as error:
                raise InputError(f"{self.path}: cannot read {keyword} entry '{' '.join(words[:6])}' ({error})")
            count += 1
        if count != declared:
            raise InputError(f"{self.path}: {keyword} declares {declared} entries and holds {count}")
        return index

    def options(self, words, start):
        result = []
        for word in words[start:]:
            if word == "+":
                result.append([])
            elif result:
                result[-1].append(word)
            else:
                raise ValueError(f"unexpected '{word}'")
        return result

    def read_components(self, words):
        component = Component(words[0], words[1])
        for option in self.options(words, 2):
            if option[0] in ("PLACED", "FIXED", "COVER"):
                component.status = option[0]
                component.x, component.y = self.micron(option[2]), self.micron(option[3])
                component.orient = option[5]
                if component.orient not in TRANSFORMS:
                    raise ValueError(f"orientation {component.orient}")
            elif option[0] == "UNPLACED":
                component.status = "UNPLACED"
            elif option[0] not in ("SOURCE", "WEIGHT", "EEQMASTER", "REGION", "MASKSHIFT", "HALO",
                                   "ROUTEHALO", "PROPERTY"):
                raise ValueError(f"option {option[0]}")
        self.components[canonical(component.name)] = component

    def read_pins(self, words):
        pin = {"net": None, "use": "SIGNAL", "direction": None, "ports": []}
        port = None
        for option in self.options(words, 1):
            keyword = option[0]
            if keyword == "NET":
                pin["net"] = option[1]
            elif keyword == "USE":
                pin["use"] = option[1]
            elif keyword == "DIRECTION":
                pin["direction"] = option[1]
            elif keyword == "PORT":
                port = {"layers": [], "status": "UNPLACED", "point": None, "orient": "N"}
                pin["ports"].append(port)
            elif keyword in ("LAYER", "PLACED", "FIXED", "COVER", "POLYGON", "VIA"):
                if port is None:
                    port = {"layers": [], "status": "UNPLACED", "point": None, "orient": "N"}
                    pin["ports"].append(port)
                if keyword == "LAYER":
                    corners = self.points(option[option.index("("):])
                    port["layers"].append((option[1], corners[0], corners[1]))
                elif keyword in ("POLYGON", "VIA"):
                    port["layers"].append((option[1], None, None))
                else:
                    port["status"] = keyword
                    port["point"] = self.points(option[1:5])[0]
                    port["orient"] = option[5]
            elif keyword not in ("SPECIAL", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                                 "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA",
                                 "ANTENNAPINPARTIALCUTAREA", "ANTENNAPINDIFFAREA", "ANTENNAMODEL",
                                 "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
                                 "ANTENNAPINMAXCUTCAR", "UNPLACED"):
                raise ValueError(f"option {keyword}")
        self.pins[words[0]] = pin

    def read_blockages(self, words):
        kind = words[0]
        if kind not in ("LAYER", "PLACEMENT"):
            raise ValueError(f"blockage kind {kind}")
        layer = words[1] if kind == "LAYER" else None
        soft = "SOFT" in words or "PARTIAL" in words
        if "POLYGON" in words:
            raise ValueError("polygon blockages are not read")
        rectangles = []
        for at, word in enumerate(words):
            if word == "RECT":
                (x0, y0), (x1, y1) = self.points(words[at + 1:at + 9])
                rectangles.append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        if not rectangles:
            raise ValueError("blockage without RECT")
        self.blockages.append({"kind": kind, "layer": layer, "soft": soft, "rects": rectangles})

    def read_regions(self, words):
        at = words.index("+") if "+" in words else len(words)
        corners = self.points(words[1:at])
        if not corners or len(corners) % 2:
            raise ValueError("region without a pair of corners")
        rectangles = [(min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
                      for a, b in zip(corners[0::2], corners[1::2])]
        kind = None
        for option in self.options(words, at):
            if option[0] == "TYPE":
                kind = option[1]
            elif option[0] != "PROPERTY":
                raise ValueError(f"option {option[0]}")
        self.regions[words[0]] = {"rects": rectangles, "type": kind}

    def read_groups(self, words):
        at = words.index("+") if "+" in words else len(words)
        region = None
        for option in self.options(words, at):
            if option[0] == "REGION":
                if option[1] == "(":
                    raise ValueError("region given by corners, not by name")
                region = option[1]
            elif option[0] not in ("PROPERTY", "SOFT"):
                raise ValueError(f"option {option[0]}")
        self.groups[words[0]] = {"members": words[1:at], "region": region}

    def read_nets(self, words):
        connections = []
        at = 1
        while at < len(words) and words[at] == "(":
            close = words.index(")", at)
            connections.append((words[at + 1], words[at + 2]))
            at = close + 1
        if at < len(words) and words[at] != "+":
            raise ValueError(f"unexpected '{words[at]}'")
        self.nets[words[0]] = connections


# GEOMETRY

def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def grow(rect, margin):
    return (rect[0] - margin, rect[1] - margin, rect[2] + margin, rect[3] + margin)


def uncovered_area(target, rectangles, exempt):
    clipped = [(max(r[0], target[0]), max(r[1], target[1]), min(r[2], target[2]), min(r[3], target[3]))
               for r in rectangles + exempt if overlaps(r, target)]
    xs = sorted({target[0], target[2]} | {value for r in clipped for value in (r[0], r[2])})
    ys = sorted({target[1], target[3]} | {value for r in clipped for value in (r[1], r[3])})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        for y0, y1 in zip(ys, ys[1:]):
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            if not any(r[0] <= middle[0] <= r[2] and r[1] <= middle[1] <= r[3] for r in clipped):
                area += (x1 - x0) * (y1 - y0)
    return area


class Placed:
    def __init__(self, component, macro):
        self.component = component
        self.macro = macro
        self.matrix = TRANSFORMS[component.orient]
        corners = [self.apply(0, 0), self.apply(macro.width, macro.height)]
        self.shift = (component.x - min(x for x, _ in corners), component.y - min(y for _, y in corners))
        self.box = self.transform((0, 0, macro.width, macro.height))

    def apply(self, x, y):
        a, b, c, d = self.matrix
        return a * x + b * y, c * x + d * y

    def transform(self, rect):
        first = self.apply(rect[0], rect[1])
        second = self.apply(rect[2], rect[3])
        return (min(first[0], second[0]) + self.shift[0], min(first[1], second[1]) + self.shift[1],
                max(first[0], second[0]) + self.shift[0], max(first[1], second[1]) + self.shift[1])

    def shape(self, rect):
        ox, oy = self.macro.origin
        return self.transform((rect[0] + ox, rect[1] + oy, rect[2] + ox, rect[3] + oy))

    def pin_edge(self):
        votes = {}
        width, height = self.macro.width, self.macro.height
        ox, oy = self.macro.origin
        for name in self.macro.signal_pins():
            for _, (x0, y0, x1, y1), _ in self.macro.pins[name]["shapes"]:
                x0, x1, y0, y1 = x0 + ox, x1 + ox, y0 + oy, y1 + oy
                distances = {"west": x0, "east": width - x1, "south": y0, "north": height - y1}
                edge = min(distances, key=distances.get)
                votes[edge] = votes.get(edge, 0) + 1
        if not votes:
            return None
        dx, dy = DIRECTIONS[max(votes, key=votes.get)]
        facing = self.apply(dx, dy)
        return next(name for name, vector in DIRECTIONS.items() if vector == facing)


def pin_box(port):
    x, y = port["point"]
    a, b, c, d = TRANSFORMS[port["orient"]]
    corners = [(x + a * px + b * py, y + c * px + d * py)
               for _, first, second in port["layers"] if first is not None for px, py in (first, second)]
    corners = corners or [(x, y)]
    return (min(cx for cx, _ in corners), min(cy for _, cy in corners),
            max(cx for cx, _ in corners), max(cy for _, cy in corners))


# SCAN

class Scan:
    def __init__(self, design, placed):
        self.macros = {name: p.macro for name, p in placed.items()}
        self.nets = {net: [("PIN" if instance == "PIN" else canonical(instance), pin) for instance, pin in pins]
                     for net, pins in design.nets.items()}
        self.connection = {pin: net for net, pins in self.nets.items() for pin in pins}
        for port, pin in design.pins.items():
            if pin["net"] and ("PIN", port) not in self.connection:
                self.connection[("PIN", port)] = pin["net"]
                self.nets.setdefault(pin["net"], []).append(("PIN", port))
        self.flops = [name for name, macro in self.macros.items()
                      if macro.is_standard_cell() and any(pin in macro.pins for pin in SCAN_DATA_PINS)]

    def data_pin(self, name):
        return next(pin for pin in SCAN_DATA_PINS if pin in self.macros[name].pins)

    def output(self, name):
        return next((self.connection[(name, pin)] for pin in SCAN_OUTPUT_PINS if (name, pin) in self.connection), None)

    def driven_by_tie(self, net):
        return any(self.macros[name].pins[pin]["direction"] == "OUTPUT" and not self.macros[name].signal_pins("INPUT")
                   for name, pin in self.nets.get(net, []) if name != "PIN" and pin in self.macros[name].pins)

    def stitched(self):
        nets = [self.connection.get((name, self.data_pin(name))) for name in self.flops]
        return any(net and not self.driven_by_tie(net) for net in nets)

    def buffer(self, name):
        macro = self.macros[name]
        return (macro.is_standard_cell() and name not in self.flops
                and len(macro.signal_pins("INPUT")) == 1 and len(macro.signal_pins("OUTPUT")) == 1)

    def latch(self, name):
        pins = self.macros[name].pins
        return "D" in pins and "Q" in pins and ("GATE" in pins or "GATE_N" in pins) and "CLK" not in pins

    # Chain elements fed by a net, looking through buffers and inverters; lockup latches come second.
    def successors(self, net):
        elements, latches, queue, seen = [], [], [net], {net}
        while queue:
            for name, pin in self.nets.get(queue.pop(), []):
                if name == "PIN":
                    if pin.startswith("scan_out"):
                        elements.append(("port", None, pin))
                    continue
                macro = self.macros[name]
                if pin not in macro.pins or macro.pins[pin]["direction"] == "OUTPUT":
                    continue
                if name in self.flops and pin == self.data_pin(name):
                    elements.append(("flop", name, pin))
                elif macro.is_block() and re.fullmatch(r"scan_in\[\d+\]", pin):
                    elements.append(("partition", name, pin))
                elif self.buffer(name):
                    following = self.connection.get((name, macro.signal_pins("OUTPUT")[0]))
                    if following and following not in seen:
                        seen.add(following)
                        queue.append(following)
                elif self.latch(name) and pin == "D":
                    latches.append(name)
        return elements, latches

    def trace(self, k, lane):
        net = self.connection.get(("PIN", f"scan_in[{k}]"))
        if net is None:
            return f"has no scan_in[{k}] net", []
        flops, partitions = [], []
        for _ in range(len(self.macros) + 2):
            elements, latches = self.successors(net)
            if len(elements) > 1:
                return f"forks at net {net}", flops
            if not elements:
                if len(latches) == 1 and (latches[0], "Q") in self.connection:
                    net = self.connection[(latches[0], "Q")]
                    continue
                return f"ends at net {net} after {plural(len(flops), 'flop')}", flops
            kind, name, pin = elements[0]
            if kind == "port":
                if pin != f"scan_out[{k}]":
                    return f"reaches {pin}", flops
                if lane and partitions != [lane]:
                    return f"passes {partitions or 'no lane'}, not {lane[0]} {lane[1]}", flops
                return ("holds no flop" if not flops else None), flops
            if kind == "partition":
                partitions.append((name, pin))
                net = self.connection.get((name, pin.replace("scan_in", "scan_out")))
                if net is None:
                    return f"stops at {name} {pin.replace('scan_in', 'scan_out')}", flops
                continue
            if name in flops:
                return f"meets {name} a second time", flops
            flops.append(name)
            net = self.output(name)
            if net is None:
                return f"stops at {name}, whose output is open", flops
        return "does not end", flops


# CHECKS

class Check:
    def __init__(self, args):
        self.args = args
        self.level = args.level
        self.items = []
        self.notes = []
        self.lef = None
        self.design = None
        self.placed = {}
        self.input_error = None

    def add(self, key, title, passed, figure):
        status = "PASS" if passed is True else "FAIL" if passed is False else passed
        self.items.append({"key": key, "title": title, "status": status, "figure": figure})

    def load(self):
        self.lef = Lef()
        lefs = default_lefs(self.level) + [Path(path) for path in self.args.lef]
        for path in lefs:
            self.lef.read(path)
        self.design = Design(self.args.def_file)
        if self.design.name != self.level:
            raise InputError(f"{self.args.def_file} holds design {self.design.name}, not {self.level}")
        missing = sorted({c.master for c in self.design.components.values()} - set(self.lef.macros))
        if missing:
            raise InputError("no LEF for " + ", ".join(missing[:5])
                             + (" (give the lane abstract with --lef)" if "mc_lane" in missing else ""))
        for row in self.design.rows:
            if row["site"] not in self.lef.sites:
                raise InputError(f"no LEF for site {row['site']}")
        self.placed = {name: Placed(c, self.lef.macros[c.master]) for name, c in self.design.components.items()}

    def instance(self, name):
        if name not in self.placed:
            raise InputError(f"no instance {name}")
        return self.placed[name]

    def run(self):
        try:
            self.load()
        except InputError as error:
            self.input_error = str(error)
        except (IndexError, ValueError, KeyError) as error:
            self.input_error = f"cannot read the inputs ({type(error).__name__}: {error})"
        checks = [self.check_placement]
        if self.level == "ickworth_mc":
            checks += [self.check_outline, self.check_top_utilization, self.check_lanes, self.check_row_store,
                       self.check_wcb, self.check_pll, self.check_keepout_cells, self.check_keepout_routing]
        else:
            checks += [self.check_lane_utilization, self.check_caches]
        checks += [self.check_pins, self.check_chains, self.check_routing_layers]
        for check in checks:
            items = ITEMS[check.__name__.replace("check_", "")]
            if self.input_error and check != self.check_routing_layers:
                for key, title in items:
                    self.add(key, title, False, "not run: inputs unread")
                continue
            done = len(self.items)
            try:
                check()
            except (InputError, KeyError, ValueError, IndexError, OSError) as error:
                added = {item["key"] for item in self.items[done:]}
                for key, title in items:
                    if key not in added:
                        self.add(key, title, False, f"could not run: {error}")

    # PLACEMENT

    def check_placement(self):
        unplaced = [c.name for c in self.design.components.values() if c.status not in ("PLACED", "FIXED", "COVER")]
        die = grow(self.design.die, 1e-6)
        outside = [p.component.name for p in self.placed.values() if p.component.status != "UNPLACED"
                   and not (die[0] <= p.box[0] and die[1] <= p.box[1] and p.box[2] <= die[2] and p.box[3] <= die[3])]
        blocks = sum(1 for p in self.placed.values() if p.macro.is_block())
        figure = f"{plural(len(self.placed), 'instance')}, {plural(blocks, 'macro')}"
        if unplaced:
            figure += f"; {plural(len(unplaced), 'instance')} unplaced ({unplaced[0]})"
        if outside:
            figure += f"; outside the die: {', '.join(outside[:3])}"
        self.add("placement", "placement", not unplaced and not outside, figure)

    def check_outline(self):
        x0, y0, x1, y1 = self.design.die
        ratio = (x1 - x0) / (y1 - y0)
        passed = abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE
        self.add("outline", "die outline", passed,
                 f"{x1 - x0:.2f} x {y1 - y0:.2f} um, {ratio:.3f} (target {ASPECT} within {ASPECT_TOLERANCE:.0%})")

    # UTILIZATION

    def row_box(self, row):
        site_width, site_height = self.lef.sites[row["site"]]
        (count_x, count_y), (step_x, step_y) = row["count"], row["step"]
        return (row["x"], row["y"], row["x"] + (count_x - 1) * step_x + site_width,
                row["y"] + (count_y - 1) * step_y + site_height)

    # The DEF states no core area, so the rows' extent stands for it.
    def core(self):
        if not self.design.rows:
            raise InputError(f"{self.args.def_file} has no rows")
        boxes = [self.row_box(row) for row in self.design.rows]
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        top_row = max(self.design.rows, key=lambda row: self.row_box(row)[3])
        return core, self.lef.sites[top_row["site"]]

    def blockers(self):
        result = [p.box for p in self.placed.values() if p.macro.is_block()]
        result += [r for b in self.design.blockages if b["kind"] == "PLACEMENT" and not b["soft"] for r in b["rects"]]
        return result

    def fences(self):
        members = {}
        for name, group in self.design.groups.items():
            if group["region"] is not None and group["region"] not in self.design.regions:
                raise InputError(f"group {name} names region {group['region']}, which REGIONS lacks")
            for pattern in group["members"]:
                matcher = re.compile(".*".join(re.escape(part) for part in canonical(pattern).split("*")))
                found = {n for n in self.design.components if matcher.fullmatch(n)}
                if not found:
                    raise InputError(f"group {name} names {pattern}, which COMPONENTS lacks")
                members.setdefault(group["region"], set()).update(found)
        return [(name, region["rects"], members.get(name, set()))
                for name, region in self.design.regions.items() if region["type"] == "FENCE"]

    # An EXCLUSIVE region (TYPE FENCE) takes only its group's cells, so its rows
    # are not free to the rest of the level.
    def free_row_area(self, band, fenced=True):
        blockers = self.blockers()
        if fenced:
            blockers += [r for _, rectangles, _ in self.fences() for r in rectangles]
        total = 0.0
        for row in self.design.rows:
            x0, y0, x1, y1 = self.row_box(row)
            if not band[0] <= (y0 + y1) / 2 < band[1]:
                continue
            spans = sorted((max(b[0], x0), min(b[2], x1)) for b in blockers if overlaps(b, (x0, y0, x1, y1)))
            covered, reach = 0.0, x0
            for start, end in spans:
                start = max(start, reach)
                if end > start:
                    covered += end - start
                    reach = end
            total += (x1 - x0 - covered) * (y1 - y0)
        return total

    def standard_cells(self):
        if not self.args.netlist:
            return [(name, p.macro.width * p.macro.height, (p.box[1] + p.box[3]) / 2)
                    for name, p in self.placed.items() if p.macro.is_standard_cell()], "placed cells"
        try:
            text = Path(self.args.netlist).read_text()
        except OSError as error:
            raise InputError(f"cannot read {self.args.netlist}: {error.strerror}")

        # Each synthesized cell keeps its own area and takes the place of its namesake in the DEF.
        cells, unknown = [], set()
        for master, name in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
            macro = self.lef.macros.get(master)
            if macro is None:
                if master != "module":
                    unknown.add(master)
                continue
            if macro.is_standard_cell():
                placed = self.placed.get(canonical(name))
                cells.append((canonical(name), macro.width * macro.height,
                              (placed.box[1] + placed.box[3]) / 2 if placed else None))
        if unknown:
            raise InputError(f"{self.args.netlist} instantiates {', '.join(sorted(unknown)[:3])}, which no LEF holds")
        return cells, "synthesized cells"

    def utilization(self, key, title, cells, source, band):
        everywhere = (float("-inf"), float("inf"))
        rows = self.free_row_area(band or everywhere)
        fenced = self.free_row_area(band or everywhere, fenced=False) - rows
        members = set().union(*(names for _, _, names in self.fences()))
        counted = [(name, a, y) for name, a, y in cells
                   if band is None or y is not None and band[0] <= y < band[1]]
        area = sum(a for name, a, _ in counted if name not in members)
        if rows <= 0:
            self.add(key, title, False, "no free row area")
            return
        percent = 100 * area / rows
        fence = ""
        if fenced > GRID:
            left_out = [a for name, a, _ in counted if name in members]
            fence = f", {fenced:,.0f} um2 fenced for {', '.join(region for region, _, _ in self.fences())}"
            if left_out:
                fence += f" and its {plural(len(left_out), 'cell')} ({sum(left_out):,.0f} um2)"
            fence += " left out"
        figure = (f"{percent:.1f} % ({area:,.0f} um2 of {source} in {rows:,.0f} um2 of free rows{fence}; "
                  f"target {UTILIZATION:.0f} to {UTILIZATION_CEILING:.0f})")

        # Spare cells stand outside the band and are reported beside it
        spares = [p.macro.width * p.macro.height for name, p in self.placed.items()
                  if name.startswith(SPARE_PREFIX) and p.macro.is_standard_cell()]
        if spares:
            figure += (f"; with {plural(len(spares), 'spare cell')} ({sum(spares):,.0f} um2) "
                       f"{100 * (area + sum(spares)) / rows:.1f} %")
        if percent < UTILIZATION:
            figure += f"; miss: {UTILIZATION - percent:.1f} points under the {UTILIZATION:.0f} % target"
        elif percent > UTILIZATION_CEILING:
            figure += f"; miss: {percent - UTILIZATION_CEILING:.1f} points over the {UTILIZATION_CEILING:.0f} % ceiling"
        self.add(key, title, UTILIZATION <= percent <= UTILIZATION_CEILING, figure)

    def check_lane_utilization(self):
        cells, source = self.standard_cells()
        self.utilization("utilization", "utilization", cells, source, None)

    def check_top_utilization(self):
        # The lanes stand against the north edge (the lanes item), so the south strip
        # holds every free row of the top, and the top's figure is the strip's. That
        # also counts the synthesized cells that the flow renamed or removed, which
        # have no place in the DEF.
        cells, source = self.standard_cells()
        bottom = min(self.instance(name).box[1] for name in LANES)
        self.utilization("utilization", "utilization", cells, source, None)
        above = self.free_row_area((bottom, float("inf")))
        if above > 0:
            self.notes.append(f"{above:,.0f} um2 of free rows stand above the south strip")
        unplaced = [a for _, a, y in cells if y is None]
        if unplaced:
            self.notes.append(f"{len(unplaced)} synthesized cells ({sum(unplaced):,.0f} um2) have no namesake "
                              "in the DEF")

    # MACROS

    def edge_gap(self, box, edge):
        die = self.design.die
        return {"north": die[3] - box[3], "south": box[1] - die[1],
                "west": box[0] - die[0], "east": die[2] - box[2]}[edge]

    def check_lanes(self):
        lanes = [self.instance(name) for name in LANES]
        problems = []
        for lane in lanes:
            if lane.component.orient != "N":
                problems.append(f"{lane.component.name} in {ORIENT_NAMES[lane.component.orient]}")
            gap = self.edge_gap(lane.box, "north")
            if abs(gap) > GRID:
                problems.append(f"{lane.component.name} top {gap:.2f} um from the north edge")
        if max(p.box[1] for p in lanes) - min(p.box[1] for p in lanes) > GRID:
            problems.append("not in one row")
        for lane, edge in ((lanes[0], "west"), (lanes[-1], "east")):
            gap = self.edge_gap(lane.box, edge)
            if abs(gap) > GRID:
                problems.append(f"{lane.component.name} {gap:.2f} um from the {edge} edge")
        channels = []
        for west, east in zip(lanes, lanes[1:]):
            channel = east.box[0] - west.box[2]
            channels.append(channel)
            if not -GRID <= channel <= CHANNEL_MAX + GRID:
                problems.append(f"channel {west.component.name}-{east.component.name} {channel:.1f} um")
        figure = "channels " + ", ".join(f"{c:.1f}" for c in channels) + f" um (at most {CHANNEL_MAX:.0f})"
        if problems:
            figure += "; " + "; ".join(problems)
        else:
            figure += ", tops on the north edge, west edge to east edge"
        self.add("lanes", "lanes", not problems, figure)

    def macro_against_edge(self, key, title, names, orient, edge, west_min=None):
        problems, figures = [], []
        for name in names:
            placed = self.instance(name)
            gap = self.edge_gap(placed.box, edge)
            figures.append(f"{name} {ORIENT_NAMES[placed.component.orient]}, {gap:.1f} um from the {edge} edge, "
                           f"pins face {placed.pin_edge()}")
            if placed.component.orient != orient:
                problems.append(f"{name} is not in {ORIENT_NAMES[orient]}")
            if placed.pin_edge() != OPPOSITE[edge]:
                problems.append(f"{name} has its pins facing {placed.pin_edge()}, not {OPPOSITE[edge]}")
            if not -GRID <= gap <= EDGE_GAP_MAX + GRID:
                problems.append(f"{name} is {gap:.1f} um from the {edge} edge (at most {EDGE_GAP_MAX:.0f})")
            if west_min is not None:
                west = self.edge_gap(placed.box, "west")
                figures[-1] += f", {west:.1f} um from the west edge"
                if west < west_min - GRID:
                    problems.append(f"{name} is {west:.1f} um from the west edge (at least {west_min:.0f})")
        self.add(key, title, not problems, "; ".join(problems or figures))

    def check_row_store(self):
        self.macro_against_edge("row_store", "row store", [ROW_STORE], "FS", "south")

    def check_wcb(self):
        self.macro_against_edge("wcb", "write buffers", WCBS, "FS", "south", WCB_WEST_MIN)

    def check_caches(self):
        west, east = self.instance(WEST_CACHE), self.instance(EAST_CACHE)
        core, (site_width, row_height) = self.core()
        centre = (core[0] + core[2]) / 2
        distances = {"west": centre - west.box[2], "east": east.box[0] - centre}
        problems, figures = [], []
        for cache, side in ((west, "west"), (east, "east")):
            name = cache.component.name
            orient = ORIENT_NAMES[cache.component.orient]
            facing = OPPOSITE[side]

            # Turn and pin edge
            if cache.matrix[0] != 0:
                problems.append(f"{name} is in {orient}, not turned (R90, R270, MXR90 or MYR90)")
            if cache.pin_edge() != facing:
                problems.append(f"{name} has its pins facing {cache.pin_edge()}, not {facing} towards the "
                                "centre line")

            # Side edge and north end
            gap = cache.box[0] - core[0] if side == "west" else core[2] - cache.box[2]
            if not -GRID <= gap <= site_width + GRID:
                problems.append(f"{name} stands {gap:.2f} um off the {side} core edge "
                                f"(at most one site, {site_width:.2f} um)")
            top_gap = core[3] - cache.box[3]
            if not -GRID <= top_gap <= row_height + GRID:
                problems.append(f"{name} top {top_gap:.2f} um under the core's top at {core[3]:.2f} um "
                                f"(0 to one row, {row_height:.2f} um)")
            figures.append(f"{name} at ({cache.box[0]:.2f}, {cache.box[1]:.2f}) um in {orient}, pins facing "
                           f"{cache.pin_edge()}, pin edge {distances[side]:.2f} um {side} of the centre line, "
                           f"top {top_gap:.2f} um under the core's")

        # Equal distances from the centre line
        difference = abs(distances["west"] - distances["east"])
        if difference > site_width + GRID:
            problems.append(f"pin edges {distances['west']:.2f} and {distances['east']:.2f} um from the centre line "
                            f"at x {centre:.2f} um, {difference:.2f} um apart (at most one site, {site_width:.2f} um)")
        if abs(west.box[1] - east.box[1]) > GRID:
            problems.append(f"caches at y {west.box[1]:.2f} and {east.box[1]:.2f} um, not at the same y")

        # The mirror image about a vertical line keeps every pin at its height.
        a, b, c, d = west.matrix
        mirror = next(name for name, matrix in TRANSFORMS.items() if matrix == (-a, -b, c, d))
        if east.component.orient != mirror:
            problems.append(f"{east.component.name} in {ORIENT_NAMES[east.component.orient]} is not the mirror of "
                            f"{west.component.name} in {ORIENT_NAMES[west.component.orient]}, which is "
                            f"{ORIENT_NAMES[mirror]}")
        self.add("caches", "caches", not problems, "; ".join(problems + figures))

    # PLL

    def check_pll(self):
        pll = self.instance(PLL)
        south = self.edge_gap(pll.box, "south")
        east = self.edge_gap(pll.box, "east")
        problems = []
        for edge, gap in (("south", south), ("east", east)):
            if abs(gap - PLL_MARGIN) > PLL_MARGIN_TOLERANCE:
                problems.append(f"{gap:.2f} um from the {edge} edge")
        if pll.component.orient != "N":
            problems.append(f"in {ORIENT_NAMES[pll.component.orient]}, not R0")
        figure = f"{south:.2f} um from the south edge, {east:.2f} um from the east edge (target {PLL_MARGIN:.0f})"
        self.add("pll", "PLL place", not problems, "; ".join(problems) if problems else figure)

    def check_keepout_cells(self):
        pll = self.instance(PLL)
        ring = grow(pll.box, KEEPOUT)
        inside = sorted(p.component.name for name, p in self.placed.items() if name != PLL and overlaps(p.box, ring))
        figure = f"no instance but {PLL} overlaps the PLL and its {KEEPOUT:.0f} um ring"
        if inside:
            figure = f"keep-out holds {plural(len(inside), 'instance')}: " + ", ".join(inside[:3])
        self.add("keepout_cells", "PLL keep-out cells", not inside, figure)

    def check_keepout_routing(self):
        pll = self.instance(PLL)
        ring = grow(pll.box, KEEPOUT)
        pin_shapes = [(layer, pll.shape(rect)) for name in pll.macro.signal_pins()
                      for layer, rect, _ in pll.macro.pins[name]["shapes"]]
        pin_layers = sorted({layer for layer, _ in pin_shapes})
        window = None
        if pin_shapes:
            boxes = [rect for _, rect in pin_shapes]
            window = (ring[0], max(min(b[1] for b in boxes) - PIN_ACCESS_MARGIN, ring[1]),
                      max(b[2] for b in boxes) + PIN_ACCESS_MARGIN,
                      min(max(b[3] for b in boxes) + PIN_ACCESS_MARGIN, ring[3]))
        problems = []
        access = []
        for layer in KEEPOUT_LAYERS:
            rectangles = [r for b in self.design.blockages if b["kind"] == "LAYER" and b["layer"] == layer
                          for r in b["rects"]]
            # Polygons are left out, so that a bounding box never hides an opening.
            rectangles += [pll.shape(rect) for shape_layer, rect, exact in pll.macro.obstructions
                           if shape_layer == layer and exact]
            rectangles += [rect for shape_layer, rect in pin_shapes if shape_layer == layer]
            exempt = [window] if window and layer in pin_layers else []
            area = uncovered_area(ring, rectangles, exempt)
            if area > GRID:
                problems.append(f"{layer} open over {area:.1f} um2" + (" outside the pin access" if exempt else ""))
            if exempt:
                ring_access = (window[0], window[1], pll.box[0], window[3])
                access.append(f"{layer} {uncovered_area(ring_access, rectangles, []):.1f} um2")
        figure = f"PLL and {KEEPOUT:.0f} um ring blocked on {KEEPOUT_LAYERS[0]} to {KEEPOUT_LAYERS[-1]}"
        if window:
            figure += (f" but for the pin access on {', '.join(pin_layers)} (x {window[0]:.1f} to {window[2]:.1f}, "
                       f"y {window[1]:.1f} to {window[3]:.1f} um), whose part in the ring is open over "
                       + ", ".join(access))
        self.add("keepout_routing", "PLL keep-out routing", not problems, "; ".join(problems) if problems else figure)

    # PINS

    def check_pins(self):
        die = self.design.die
        rules = PIN_RULES[self.level]
        lanes = {}
        if self.level == "ickworth_mc":
            lanes = {name: self.instance(name).box for name in LANES}
        used = [0] * len(rules)
        problems = []
        checked = 0
        for name, pin in sorted(self.design.pins.items()):
            if pin["use"] in ("POWER", "GROUND") and name not in ANALOG_SUPPLY:
                continue
            rule = next((i for i, r in enumerate(rules) if re.match(r[0], name)), None)
            if rule is None:
                problems.append(f"{name} has no side rule")
                continue
            used[rule] += 1
            pattern, side, part, layers = rules[rule]
            if not pin["ports"]:
                problems.append(f"{name} has no shape")
            for port in pin["ports"]:
                checked += 1
                if port["status"] == "UNPLACED" or port["point"] is None:
                    problems.append(f"{name} is not placed")
                    continue
                box = pin_box(port)
                x = (box[0] + box[2]) / 2
                distances = {"west": box[0] - die[0], "east": die[2] - box[2],
                             "south": box[1] - die[1], "north": die[3] - box[3]}
                edge = min(distances, key=distances.get)
                if distances[edge] > PIN_EDGE_TOLERANCE:
                    problems.append(f"{name} lies {distances[edge]:.1f} um inside the die")
                elif edge != side:
                    problems.append(f"{name} on the {edge} edge, not {side}")
                elif part == "east" and x < die[0] + 2 * (die[2] - die[0]) / 3:
                    problems.append(f"{name} at x {x:.1f} um, not in the east third")
                elif part == "west" and x > die[0] + (die[2] - die[0]) / 3:
                    problems.append(f"{name} at x {x:.1f} um, not in the west third")
                elif part == "south strip" and box[3] > min(b[1] for b in lanes.values()) + GRID:
                    problems.append(f"{name} reaches y {box[3]:.1f} um, above the south strip")
                elif isinstance(part, tuple):
                    west, east = lanes[part[0]][2], lanes[part[1]][0]
                    if box[0] < west - GRID or box[2] > east + GRID:
                        over = [lane for lane, b in lanes.items() if box[0] < b[2] and box[2] > b[0]]
                        where = f"over {over[0]}" if over else "beside"
                        problems.append(f"{name} at x {x:.1f} um, {where}, not within the channel "
                                        f"{part[0]}-{part[1]} ({west:.1f} to {east:.1f} um)")
                port_layers = {layer for layer, _, _ in port["layers"]}
                if layers and not port_layers <= layers:
                    problems.append(f"{name} on {', '.join(sorted(port_layers))}")
        for count, rule in zip(used, rules):
            if count == 0:
                problems.append(f"no pin matches {rule[0]}")
        figure = f"{plural(checked, 'pin')} on their sides"
        if problems:
            figure = "; ".join(problems[:4]) + (" and more" if len(problems) > 4 else "")
        self.add("pins", "pin sides", not problems, figure)

    # ROUTING LAYERS

    def check_routing_layers(self):
        if self.lef is None or not self.lef.routing_layers:
            lef = Lef()
            lef.read(default_lefs(self.level)[0])
        else:
            lef = self.lef
        order = lef.routing_layers
        lowest, highest = (order.index(layer) for layer in SIGNAL_LAYERS)
        config = Path(self.args.config) if self.args.config else ROOT / "flow" / self.level / "config.mk"
        try:
            text = config.read_text()
        except OSError as error:
            raise InputError(f"cannot read {config}: {error.strerror}")
        pattern = r"^\s*(?:export\s+)?((?:MIN|MAX)_\w*ROUTING_LAYER)\s*[:?]?=\s*(.*?)\s*$"
        settings = dict(re.findall(pattern, text, re.M))
        problems = [f"{name} not set in {config.name}" for name in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")
                    if name not in settings]
        ranges = {name: (value, value) for name, value in settings.items()}
        scripts = sorted(config.parent.parent.glob("*.tcl")) + sorted(config.parent.glob("*.tcl"))
        for script in scripts:
            for line in script.read_text().splitlines():
                if not re.match(r"\s*set_routing_layers\b", line):
                    continue
                found = re.findall(r"-(signal|clock)\s+(\S+)-(\S+)", line)
                if not found:
                    raise InputError(f"cannot read '{line.strip()}' in {script.name}")
                for kind, low, high in found:
                    ranges[f"{script.name} -{kind}"] = (low, high)
        for name, (low, high) in ranges.items():
            if low not in order or high not in order:
                problems.append(f"{name} names {low if low not in order else high}, not a routing layer")
            elif not lowest <= order.index(low) <= order.index(high) <= highest:
                span = low if low == high else f"{low}-{high}"
                problems.append(f"{name} {span} lies outside {SIGNAL_LAYERS[0]}-{SIGNAL_LAYERS[1]}")
        low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
        if low in order and high in order and order.index(low) > order.index(high):
            problems.append("MIN_ROUTING_LAYER lies above MAX_ROUTING_LAYER")
        figure = ", ".join(f"{name} {low}" + ("" if low == high else f"-{high}")
                           for name, (low, high) in ranges.items())
        self.add("routing_layers", "routing layers", not problems, "; ".join(problems) if problems else figure)

    # SCAN CHAINS

    def check_chains(self):
        scan = Scan(self.design, self.placed)
        if not scan.stitched():
            self.add("chains", "scan chains", "NOT CHECKED", "chains: not stitched; scan insertion is a later stage")
            return
        chains = CHAINS[self.level]
        problems, lengths, on_chain = [], [], set()
        for k in range(chains):
            lane = (LANES[k // LANE_CHAINS], f"scan_in[{k % LANE_CHAINS}]") if self.level == "ickworth_mc" else None
            problem, flops = scan.trace(k, lane)
            repeated = on_chain & set(flops)
            if repeated:
                problem = problem or f"shares {sorted(repeated)[0]} with another chain"
            on_chain |= set(flops)
            lengths.append(len(flops))
            if problem:
                problems.append(f"chain {k} {problem}")
        off_chain = sorted(set(scan.flops) - on_chain)
        if off_chain:
            problems.append(f"{plural(len(off_chain), 'scan flop')} on no chain ({off_chain[0]})")
        figure = f"{chains} chains, {len(on_chain)} flops, {min(lengths)} to {max(lengths)} flops a chain"

        # Spare flops stay off the chains, also once a change has taken one
        spares = [name for name, macro in scan.macros.items()
                  if name.startswith(SPARE_PREFIX) and macro.is_standard_cell() and "CLK" in macro.pins]
        taken = sorted(name for name in spares if not scan.driven_by_tie(scan.connection.get((name, "CLK"))))
        if spares:
            figure += f"; {plural(len(spares), 'spare flop')} on no chain"
            if taken:
                figure += f", {len(taken)} of them in use ({', '.join(taken[:3])})"
        if problems:
            figure = "; ".join(problems[:4]) + (" and more" if len(problems) > 4 else "")
        self.add("chains", "scan chains", not problems, figure)

    # REPORT

    def report(self, pending):
        print(f"Floorplan and scan check of {self.level}: {self.args.def_file}")
        if self.input_error:
            print(f"inputs: FAIL {self.input_error}")
        own = {key: reason for key, reason in pending.items() if key.startswith(f"floorplan.{self.level}.")}
        failed = 0
        print(f"{'item':24} {'result':12} figure")
        for item in self.items:
            status = item["status"]
            key = f"floorplan.{self.level}.{item['key']}"
            if status == "FAIL" and key in own:
                status = "FAIL pending"
                own.pop(key)
            elif status == "FAIL":
                failed += 1
            print(f"{item['title']:24} {status:12} {item['figure']}")
        for key in own:
            print(f"{'pending row':24} {'FAIL':12} {key} is listed, but nothing fails under it")
            failed += 1
        for note in filter(None, self.notes):
            print(f"note: {note}")
        print(f"failed items: {failed}")
        return 1 if failed or self.input_error else 0


def default_lefs(level):
    if "PDK_ROOT" not in os.environ:
        raise InputError("PDK_ROOT is not set")
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    cells = kit / "sg13g2_stdcell" / "lef"
    srams = kit / "sg13g2_sram" / "lef"
    lefs = [cells / "sg13g2_tech.lef", cells / "sg13g2_stdcell.lef"]
    if level == "mc_lane":
        lefs.append(srams / "RM_IHPSG13_1P_256x32_c2_bm_bist.lef")
    else:
        lefs += [srams / "RM_IHPSG13_1P_256x64_c2_bm_bist.lef", srams / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
                 ROOT / "views" / "mc_pll.lef"]
    return lefs


def read_pending(path):
    if not path:
        return {}
    rows = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#", 1)[0].split(maxsplit=1)
        if words:
            rows[words[0]] = words[1] if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan check of a placed level")
    parser.add_argument("--level", required=True, choices=sorted(CHAINS))
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="extra LEF, such as the lane abstract")
    parser.add_argument("--netlist", help="synthesized netlist, whose cell area the utilization takes")
    parser.add_argument("--config", help="flow settings (default flow/LEVEL/config.mk)")
    parser.add_argument("--pending", help="pending list; rows floorplan.LEVEL.ITEM excuse a failing item")
    args = parser.parse_args()
    check = Check(args)
    try:
        pending = read_pending(args.pending)
    except OSError as error:
        print(f"inputs: FAIL cannot read {args.pending}: {error.strerror}")
        return 1
    check.run()
    return check.report(pending)


if __name__ == "__main__":
    sys.exit(main())
