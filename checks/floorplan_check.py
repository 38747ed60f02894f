#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py : floorplan, pin and scan targets of a placed level
# ============================================================================

import argparse
import os
import re
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ============================================================================
# Targets
# ============================================================================

BANK_UTILIZATION     = 54.0      # percent, cells, taps and macros over the core
BANK_UTILIZATION_TOL = 1.0       # percentage points
BANK_ASPECT          = 1.2
TOP_ASPECT           = 2.0
ASPECT_TOL           = 0.02      # relative
CHANNEL_MOST         = 12.0      # um, between banks
CLOCK_PIN_REACH      = 2.0       # um, bank clk from the middle of the north edge
MEMORY_EDGE_REACH    = 5.0       # um, memory column from its core edge
BANK_LAYER           = "M6"
TOP_LAYER            = "M7"
BANK_MACROS          = {"fakeregfile_128x64": 4, "fakeram7_64x256": 2}
VERSION_MEMORY       = "fakeregfile_128x64"
STAGING_MEMORY       = "fakeram7_64x256"
BANK_MASTER          = "occ_bank"
BANK_COUNT           = 8
BANK_CHAINS          = 4
TOP_CHAINS           = 8
SYNCHRONIZER_FLOPS   = 4         # two reset synchronizers of two stages

TOP_NORTH_GROUPS = ["treq_", "trsp_", "mrd_", "mwr_", "mrq_"]
TOP_WEST_PORTS   = {"clk", "reg_clk", "rst_n", "reg_rst_n", "test_mode"}
TOP_WEST_GROUPS  = ["reg_", "scan_"]


class Unmeasured(Exception):
    pass


# ============================================================================
# Flow settings
# ============================================================================

def read_config(path, known):
    """Variables of a make include, with $(NAME) expanded from known ones."""
    if not path.is_file():
        raise Unmeasured(f"no settings file {path}")
    values = dict(known)
    text = path.read_text().replace("\\\n", " ")
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        match = re.match(r"(?:export\s+)?([A-Za-z_]\w*)\s*(\?=|:=|\+=|=)\s*(.*)$", line)
        if not match:
            continue
        name, operator, value = match.groups()
        value = re.sub(r"\$\((\w+)\)", lambda m: values.get(m.group(1), m.group(0)), value.strip())
        if operator == "?=" and name in values:
            continue
        if operator == "+=" and name in values:
            value = values[name] + " " + value
        values[name] = " ".join(value.split())
    return values


def setting(config, name):
    if name not in config or not config[name]:
        raise Unmeasured(f"the settings have no {name}")
    return config[name]


def plan_constant(path, name):
    """A number that the top plan script sets with `set ::plan::NAME value`."""
    if not path.is_file():
        raise Unmeasured(f"no plan script {path}")
    match = re.search(rf"^\s*set\s+::plan::{name}\s+([-\d.]+)\s*$", path.read_text(), re.M)
    if not match:
        raise Unmeasured(f"{path.name} sets no ::plan::{name}")
    return float(match.group(1))


def plan_track_share(path):
    if not path.is_file():
        raise Unmeasured(f"no plan script {path}")
    match = re.search(r"^\s*set\s+::plan::track_share\s+\{([^}]*)\}", path.read_text(), re.M)
    if not match:
        raise Unmeasured(f"{path.name} sets no ::plan::track_share")
    words = match.group(1).split()
    if len(words) % 2 or not words:
        raise Unmeasured("::plan::track_share is not a list of layer and share")
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


# ============================================================================
# LEF
# ============================================================================

class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}          # name -> {direction, use, rects: [(layer, x1, y1, x2, y2)]}

    def signal_pins(self, direction):
        return [name for name, pin in self.pins.items()
                if pin["direction"] == direction and pin["use"] not in ("POWER", "GROUND")]


class Library:
    def __init__(self):
        self.macros = {}
        self.layers = []        # routing layers, bottom up
        self.pitch = {}         # layer -> (x pitch, y pitch) in um

    def layer_rank(self, name):
        if name not in self.layers:
            raise Unmeasured(f"layer {name} is not a routing layer of the technology")
        return self.layers.index(name)


def lef_tokens(text):
    text = re.sub(r"#[^\n\"]*", " ", text)
    return re.findall(r'"[^"]*"|;|[^\s;]+', text)


def skip_statement(tokens, i):
    while tokens[i] != ";":
        i += 1
    return i + 1


def read_lef(path, library):
    if not path.is_file():
        raise Unmeasured(f"no LEF {path}")
    tokens = lef_tokens(path.read_text())
    i = 0
    try:
        while i < len(tokens):
            word = tokens[i]
            if word == "MACRO":
                i = read_lef_macro(tokens, i + 1, library)
            elif word == "LAYER":
                i = read_lef_layer(tokens, i + 1, library)
            elif word in ("SITE", "VIA", "VIARULE", "NONDEFAULTRULE"):
                name = tokens[i + 1]
                i += 2
                while not (tokens[i] == "END" and tokens[i + 1] == name):
                    i += 1
                i += 2
            elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                i += 1
                while not (tokens[i] == "END" and tokens[i + 1] == word):
                    i += 1
                i += 2
            elif word == "END":
                i += 2
            else:
                i = skip_statement(tokens, i)
    except IndexError:
        raise Unmeasured(f"{path.name} ends inside a statement") from None


def read_lef_layer(tokens, i, library):
    name = tokens[i]
    i += 1
    kind = ""
    pitch = None
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        if tokens[i] == "TYPE":
            kind = tokens[i + 1]
        elif tokens[i] == "PITCH":
            numbers = []
            j = i + 1
            while tokens[j] != ";":
                numbers.append(float(tokens[j]))
                j += 1
            pitch = (numbers[0], numbers[-1])
        i = skip_statement(tokens, i)
    if kind == "ROUTING":
        library.layers.append(name)
        if pitch:
            library.pitch[name] = pitch
    return i + 2


def read_lef_macro(tokens, i, library):
    macro = Macro(tokens[i])
    i += 1
    while not (tokens[i] == "END" and tokens[i + 1] == macro.name):
        word = tokens[i]
        if word == "CLASS":
            macro.kind = tokens[i + 1]
            i = skip_statement(tokens, i)
        elif word == "SIZE":
            macro.width = float(tokens[i + 1])
            macro.height = float(tokens[i + 3])
            i = skip_statement(tokens, i)
        elif word == "PIN":
            i = read_lef_pin(tokens, i + 1, macro)
        elif word == "OBS":
            i += 1
            while tokens[i] != "END":
                i = skip_statement(tokens, i)
            i += 1
        else:
            i = skip_statement(tokens, i)
    library.macros[macro.name] = macro
    return i + 2


def read_lef_pin(tokens, i, macro):
    name = tokens[i]
    pin = {"direction": "", "use": "SIGNAL", "rects": []}
    i += 1
    while not (tokens[i] == "END" and tokens[i + 1] == name):
        word = tokens[i]
        if word == "DIRECTION":
            pin["direction"] = tokens[i + 1]
            i = skip_statement(tokens, i)
        elif word == "USE":
            pin["use"] = tokens[i + 1]
            i = skip_statement(tokens, i)
        elif word == "PORT":
            i += 1
            layer = ""
            while tokens[i] != "END":
                if tokens[i] == "LAYER":
                    layer = tokens[i + 1]
                elif tokens[i] == "RECT":
                    numbers = [float(t) for t in tokens[i + 1:i + 6] if t not in (";", "MASK")][-4:]
                    x1, y1, x2, y2 = numbers
                    pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                i = skip_statement(tokens, i)
            i += 1
        else:
            i = skip_statement(tokens, i)
    macro.pins[name] = pin
    return i + 2


def kit_library(platform_dir, extra_lefs):
    library = Library()
    lef_dir = platform_dir / "lef"
    technology = sorted(lef_dir.glob("asap7_tech_*.lef"))
    cells = sorted(lef_dir.glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not technology or not cells:
        raise Unmeasured(f"no technology or cell LEF in {lef_dir}")
    for path in technology + cells + [Path(p) for p in extra_lefs]:
        read_lef(path, library)
    return library


# ============================================================================
# DEF
# ============================================================================

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient", "halo", "box")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.status = "UNPLACED"
        self.x = self.y = 0
        self.orient = "N"
        self.halo = None
        self.box = None


class Design:
    def __init__(self):
        self.name = ""
        self.dbu = 0
        self.die = None
        self.rows = []          # (x1, y1, x2, y2) in dbu
        self.components = {}
        self.pins = {}          # name -> {net, use, special, ports: [{shapes, place}]}
        self.nets = {}          # name -> [(component or "PIN", pin)]
        self.blockages = []     # (kind, x1, y1, x2, y2) placement only

    def um(self, value):
        return value / self.dbu


def def_tokens(text):
    return re.findall(r'"[^"]*"|[();]|[^\s();]+', text)


def def_statements(tokens):
    statement = []
    for token in tokens:
        if token == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(token)
    if statement:
        raise Unmeasured("a statement runs past the end of its section")


def def_section(text, name, required):
    match = re.search(rf"^[ \t]*{name}[ \t]+(\d+)[ \t]*;(.*?)^[ \t]*END[ \t]+{name}\b", text, re.M | re.S)
    if not match:
        if required:
            raise Unmeasured(f"the DEF has no {name} section")
        return 0, []
    return int(match.group(1)), list(def_statements(def_tokens(match.group(2))))


def point(tokens, i):
    if tokens[i] != "(" or tokens[i + 3] != ")":
        raise Unmeasured(f"expected a point at '{' '.join(tokens[i:i + 4])}'")
    return int(float(tokens[i + 1])), int(float(tokens[i + 2]))


def read_def(path):
    if not path.is_file():
        raise Unmeasured(f"no DEF {path}")
    text = path.read_text()
    design = Design()
    try:
        read_def_header(text, design)
        read_def_components(text, design)
        read_def_pins(text, design)
        read_def_nets(text, design)
        read_def_blockages(text, design)
    except (IndexError, ValueError) as error:
        raise Unmeasured(f"{path.name} cannot be parsed ({error})") from None
    return design


def read_def_header(text, design):
    match = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    design.name = match.group(1) if match else ""
    match = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not match:
        raise Unmeasured("the DEF has no UNITS DISTANCE MICRONS")
    design.dbu = int(match.group(1))
    match = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    if not match:
        raise Unmeasured("the DEF has no DIEAREA")
    numbers = [int(float(n)) for n in re.findall(r"-?[\d.]+", match.group(1))]
    xs, ys = numbers[0::2], numbers[1::2]
    design.die = (min(xs), min(ys), max(xs), max(ys))
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+([-\d]+)\s+([-\d]+)\s+(\S+)"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;",
                             text, re.M):
        site = match.group(2)
        x, y = int(match.group(3)), int(match.group(4))
        columns = int(match.group(6) or 1)
        lines = int(match.group(7) or 1)
        step_x = int(match.group(8) or 0)
        step_y = int(match.group(9) or 0)
        design.rows.append((site, x, y, columns, lines, step_x, step_y))
    if not design.rows:
        raise Unmeasured("the DEF has no ROW")


def read_def_components(text, design):
    count, statements = def_section(text, "COMPONENTS", True)
    for tokens in statements:
        if tokens[0] != "-":
            raise Unmeasured(f"component statement '{' '.join(tokens[:4])}'")
        component = Component(tokens[1], tokens[2])
        i = 3
        while i < len(tokens):
            if tokens[i] != "+":
                i += 1
                continue
            word = tokens[i + 1]
            if word in ("FIXED", "PLACED", "COVER"):
                component.status = word
                component.x, component.y = point(tokens, i + 2)
                component.orient = tokens[i + 6]
                i += 7
            elif word == "HALO":
                j = i + 2
                if tokens[j] == "SOFT":
                    j += 1
                component.halo = tuple(int(t) for t in tokens[j:j + 4])
                i = j + 4
            else:
                i += 2
        design.components[component.name] = component
    if len(design.components) != count:
        raise Unmeasured(f"COMPONENTS declares {count} and holds {len(design.components)}")


def read_def_pins(text, design):
    count, statements = def_section(text, "PINS", True)
    for tokens in statements:
        if tokens[0] != "-":
            raise Unmeasured(f"pin statement '{' '.join(tokens[:4])}'")
        pin = {"net": tokens[1], "use": "SIGNAL", "special": False, "ports": []}
        port = None
        i = 2
        while i < len(tokens):
            if tokens[i] != "+":
                i += 1
                continue
            word = tokens[i + 1]
            if word == "PORT" or (port is None and word in ("LAYER", "POLYGON", "VIA", "FIXED", "PLACED", "COVER")):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                if word == "PORT":
                    i += 2
                    continue
            if word == "NET":
                pin["net"] = tokens[i + 2]
            elif word == "USE":
                pin["use"] = tokens[i + 2]
            elif word == "SPECIAL":
                pin["special"] = True
            elif word == "LAYER":
                layer = tokens[i + 2]
                j = i + 3
                while tokens[j] != "(":
                    j += 1
                x1, y1 = point(tokens, j)
                x2, y2 = point(tokens, j + 4)
                port["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif word == "POLYGON":
                layer = tokens[i + 2]
                j = i + 3
                while tokens[j] != "(":
                    j += 1
                corners = []
                while j < len(tokens) and tokens[j] == "(":
                    corners.append(point(tokens, j))
                    j += 4
                xs = [c[0] for c in corners]
                ys = [c[1] for c in corners]
                port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif word in ("FIXED", "PLACED", "COVER"):
                x, y = point(tokens, i + 2)
                port["place"] = (x, y, tokens[i + 6])
            i += 2
        design.pins[tokens[1].replace("\\", "")] = pin
    if len(design.pins) != count:
        raise Unmeasured(f"PINS declares {count} and holds {len(design.pins)}")


def read_def_nets(text, design):
    count, statements = def_section(text, "NETS", True)
    for tokens in statements:
        if tokens[0] != "-":
            raise Unmeasured(f"net statement '{' '.join(tokens[:4])}'")
        name = tokens[1]
        connections = []
        i = 2
        if name == "MUSTJOIN":
            name = f"MUSTJOIN{len(design.nets)}"
        while i < len(tokens) and tokens[i] == "(":
            connections.append((tokens[i + 1], tokens[i + 2].replace("\\", "")))
            i += 3
            while tokens[i] != ")":
                i += 1
            i += 1
        design.nets[name] = connections
    if len(design.nets) != count:
        raise Unmeasured(f"NETS declares {count} and holds {len(design.nets)}")


def read_def_blockages(text, design):
    _, statements = def_section(text, "BLOCKAGES", False)
    for tokens in statements:
        if tokens[:2] != ["-", "PLACEMENT"]:
            continue
        kind = "HARD"
        i = 2
        while i < len(tokens):
            if tokens[i] == "+" and tokens[i + 1] in ("SOFT", "PARTIAL"):
                kind = tokens[i + 1]
            if tokens[i] == "RECT":
                x1, y1 = point(tokens, i + 1)
                x2, y2 = point(tokens, i + 5)
                design.blockages.append((kind, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                i += 9
                continue
            i += 1


# ============================================================================
# Geometry
# ============================================================================

SIDE_VECTOR = {"W": (-1, 0), "E": (1, 0), "S": (0, -1), "N": (0, 1)}
VECTOR_SIDE = {vector: side for side, vector in SIDE_VECTOR.items()}

# Orientation as a map of (x, y), in the order of the DEF names
ORIENTATIONS = {
    "N":  lambda x, y: (x, y),
    "S":  lambda x, y: (-x, -y),
    "W":  lambda x, y: (-y, x),
    "E":  lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def orientation(name):
    if name not in ORIENTATIONS:
        raise Unmeasured(f"orientation {name}")
    return ORIENTATIONS[name]


def turned_side(side, orient):
    return VECTOR_SIDE[orientation(orient)(*SIDE_VECTOR[side])]


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def grown(box, dx, dy):
    return (box[0] - dx, box[1] - dy, box[2] + dx, box[3] + dy)


def place_components(design, library, outlines):
    """Give each placed component its box in dbu."""
    unknown = set()
    for component in design.components.values():
        if component.status == "UNPLACED":
            continue
        if component.master in library.macros:
            macro = library.macros[component.master]
            width, height = macro.width, macro.height
        elif component.master in outlines:
            width, height = outlines[component.master]
        else:
            unknown.add(component.master)
            continue
        width = round(width * design.dbu)
        height = round(height * design.dbu)
        if component.orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        component.box = (component.x, component.y, component.x + width, component.y + height)
    if unknown:
        raise Unmeasured(f"no LEF for {', '.join(sorted(unknown))}")


def pin_box(pin):
    boxes = []
    for port in pin["ports"]:
        if not port["place"]:
            continue
        x, y, orient = port["place"]
        turn = orientation(orient)
        for _, x1, y1, x2, y2 in port["shapes"]:
            a = turn(x1, y1)
            b = turn(x2, y2)
            boxes.append((x + min(a[0], b[0]), y + min(a[1], b[1]), x + max(a[0], b[0]), y + max(a[1], b[1])))
    if not boxes:
        return None
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def pin_layers(pin):
    return {shape[0] for port in pin["ports"] for shape in port["shapes"]}


def is_supply(pin):
    return pin["use"] in ("POWER", "GROUND") or pin["special"]


def pin_sides(design, box):
    die = design.die
    tolerance = 1
    sides = set()
    if abs(box[3] - die[3]) <= tolerance:
        sides.add("N")
    if abs(box[1] - die[1]) <= tolerance:
        sides.add("S")
    if abs(box[0] - die[0]) <= tolerance:
        sides.add("W")
    if abs(box[2] - die[2]) <= tolerance:
        sides.add("E")
    return sides


def macro_pin_side(macro):
    """The side of a hard macro that holds its signal pins, or None if several."""
    tolerance = 0.001
    sides = Counter()
    for pin in macro.pins.values():
        if pin["use"] in ("POWER", "GROUND") or not pin["rects"]:
            continue
        _, x1, y1, x2, y2 = pin["rects"][0]
        if x1 <= tolerance:
            sides["W"] += 1
        elif x2 >= macro.width - tolerance:
            sides["E"] += 1
        elif y1 <= tolerance:
            sides["S"] += 1
        elif y2 >= macro.height - tolerance:
            sides["N"] += 1
        else:
            sides["inside"] += 1
    if len(sides) != 1 or "inside" in sides:
        return None
    return next(iter(sides))


def bus_bit(name):
    match = re.match(r"^(.*?)\\?\[(\d+)\\?\]$", name)
    if match:
        return match.group(1), int(match.group(2))
    return name, 0


# ============================================================================
# Netlist area
# ============================================================================

VERILOG_KEYWORDS = {"module", "macromodule", "primitive", "function", "task", "input", "output",
                    "inout", "wire", "reg", "assign", "parameter", "localparam", "supply0", "supply1"}


def netlist_area(path, top, library):
    """Standard cell and macro area in um2 of the netlist's top module."""
    if not path.is_file():
        raise Unmeasured(f"no netlist {path}")
    text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", path.read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+?)\s*[(;#](.*?)^\s*endmodule", text, re.M | re.S):
        masters = Counter()
        for instance in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                                    match.group(2), re.M | re.S):
            if instance.group(1) not in VERILOG_KEYWORDS:
                masters[instance.group(1)] += 1
        modules[match.group(1)] = masters
    if top not in modules:
        raise Unmeasured(f"{path.name} has no module {top}")

    def area(module, depth):
        if depth > 50:
            raise Unmeasured("the netlist hierarchy loops")
        cells = blocks = 0.0
        for master, count in modules[module].items():
            if master in modules:
                sub_cells, sub_blocks = area(master, depth + 1)
                cells += count * sub_cells
                blocks += count * sub_blocks
            elif master in library.macros:
                macro = library.macros[master]
                if macro.kind == "BLOCK":
                    blocks += count * macro.width * macro.height
                else:
                    cells += count * macro.width * macro.height
            else:
                raise Unmeasured(f"{path.name} uses {master}, which no LEF holds")
        return cells, blocks

    return area(top, 0)


# ============================================================================
# Scan chains
# ============================================================================

class ScanTrace:
    """Chains from the scan_in ports, through buffers, scan flops and banks."""

    def __init__(self, design, library):
        self.design = design
        self.library = library
        self.net_of = {}
        for net, connections in design.nets.items():
            for connection in connections:
                self.net_of[connection] = net
        self.roots = {}
        self.buffers = {}
        for name, macro in library.macros.items():
            if macro.kind != "CORE":
                continue
            inputs = macro.signal_pins("INPUT")
            outputs = macro.signal_pins("OUTPUT")
            if len(inputs) == 1 and len(outputs) == 1 and not self.storage(macro):
                self.buffers[name] = (inputs[0], outputs[0])

    @staticmethod
    def storage(macro):
        return "CLK" in macro.pins and "GCLK" not in macro.pins

    @staticmethod
    def scan_cell(macro):
        return "SI" in macro.pins and "SE" in macro.pins and "GCLK" not in macro.pins

    def flops(self):
        """Scan flops, and other storage cells split into asynchronous and plain."""
        scan, asynchronous, plain = [], [], []
        for component in self.design.components.values():
            macro = self.library.macros.get(component.master)
            if macro is None or not self.storage(macro):
                continue
            if self.scan_cell(macro):
                scan.append(component.name)
            elif "RESETN" in macro.pins or "SETN" in macro.pins:
                asynchronous.append(component.name)
            else:
                plain.append(component.name)
        return scan, asynchronous, plain

    def master_of(self, component):
        if component not in self.design.components:
            raise Unmeasured(f"a net names {component}, which COMPONENTS lacks")
        return self.design.components[component].master

    def clock_root(self, flop):
        """The port at the root of a flop's clock, through buffers and clock gates."""
        net = self.net_of.get((flop, "CLK"))
        for _ in range(100):
            if net is None:
                return None
            if net in self.roots:
                return self.roots[net]
            driver = None
            for component, pin in self.design.nets[net]:
                if component == "PIN":
                    driver = ("PIN", pin)
                    break
                master = self.library.macros.get(self.master_of(component))
                if master and master.pins.get(pin, {}).get("direction") == "OUTPUT":
                    driver = (component, pin)
                    break
            if driver is None:
                return None
            if driver[0] == "PIN":
                self.roots[net] = driver[1]
                return driver[1]
            master = self.master_of(driver[0])
            if master in self.buffers:
                net = self.net_of.get((driver[0], self.buffers[master][0]))
            elif driver[1] == "GCLK":
                net = self.net_of.get((driver[0], "CLK"))
            else:
                return None
        return None

    def ends(self, net):
        """Scan ends that a net reaches through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.design.nets.get(current, []):
                if component == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PORT", pin))
                    continue
                master = self.master_of(component)
                if master in self.buffers and pin == self.buffers[master][0]:
                    following = self.net_of.get((component, self.buffers[master][1]))
                    if following:
                        stack.append(following)
                elif master == BANK_MASTER and pin.startswith("scan_in["):
                    found.append(("BANK", component, pin))
                elif pin == "SI" and self.scan_cell(self.library.macros[master]):
                    found.append(("FLOP", component))
        return found

    def chains(self):
        """One record for each scan_in port: flops, banks, end and fault."""
        records = {}
        owner = {}
        inputs = sorted((bus_bit(p)[1], p) for p in self.design.pins if bus_bit(p)[0] == "scan_in")
        if not inputs:
            raise Unmeasured("the design has no scan_in port")
        for index, port in inputs:
            record = {"flops": [], "banks": [], "end": None, "fault": ""}
            records[index] = record
            net = self.net_of.get(("PIN", port))
            while net:
                reached = self.ends(net)
                if len(reached) != 1:
                    record["fault"] = f"{len(reached)} scan ends after {len(record['flops'])} flops"
                    break
                end = reached[0]
                if end[0] == "PORT":
                    record["end"] = bus_bit(end[1])[1]
                    break
                if end[0] == "BANK":
                    record["banks"].append((end[1], end[2]))
                    net = self.net_of.get((end[1], end[2].replace("scan_in", "scan_out")))
                    continue
                flop = end[1]
                if flop in record["flops"]:
                    record["fault"] = f"{flop} closes a loop"
                    break
                if flop in owner:
                    record["fault"] = f"{flop} is already in chain {owner[flop]}"
                    break
                owner[flop] = index
                record["flops"].append(flop)
                macro = self.library.macros[self.design.components[flop].master]
                outputs = [self.net_of.get((flop, p)) for p in macro.signal_pins("OUTPUT")]
                outputs = [n for n in outputs if n]
                if len(outputs) != 1:
                    record["fault"] = f"{flop} drives {len(outputs)} nets"
                    break
                net = outputs[0]
            else:
                if not record["fault"]:
                    record["fault"] = "chain ends on an unconnected pin"
        return records, owner


# ============================================================================
# Checks
# ============================================================================

class Context:
    """Inputs, read once on first use, so that a missing one fails its items."""

    def __init__(self, arguments):
        self.arguments = arguments
        self.level = arguments.level
        self.cache = {}
        self.platform_dir = Path(os.environ.get("PLATFORM_DIR") or
                                 Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")

    def lazy(self, key, build):
        if key not in self.cache:
            try:
                self.cache[key] = build()
            except Unmeasured as error:
                self.cache[key] = error
        value = self.cache[key]
        if isinstance(value, Unmeasured):
            raise value
        return value

    @property
    def config(self):
        known = {"PLATFORM": "asap7", "PLATFORM_DIR": str(self.platform_dir),
                 "FLOW_HOME": str(self.platform_dir.parent.parent)}
        return self.lazy("config", lambda: read_config(self.arguments.config, known))

    @property
    def bank_outline(self):
        def build():
            library = Library()
            read_lef(self.arguments.bank_lef, library)
            if BANK_MASTER not in library.macros:
                raise Unmeasured(f"{self.arguments.bank_lef.name} has no MACRO {BANK_MASTER}")
            macro = library.macros[BANK_MASTER]
            return macro.width, macro.height
        return self.lazy("bank_outline", build)

    @property
    def library(self):
        def build():
            extra = []
            if self.level == "occ_bank":
                extra = setting(self.config, "ADDITIONAL_LEFS").split()
            return kit_library(self.platform_dir, extra + self.arguments.lef)
        return self.lazy("library", build)

    @property
    def design(self):
        def build():
            design = read_def(self.arguments.def_file)
            if design.name and design.name != self.level:
                raise Unmeasured(f"the DEF holds {design.name}, not {self.level}")
            outlines = {}
            if self.level == "occ_validator":
                outlines[BANK_MASTER] = self.bank_outline
            place_components(design, self.library, outlines)
            return design
        return self.lazy("design", build)

    @property
    def scan(self):
        return self.lazy("scan", lambda: ScanTrace(self.design, self.library))

    @property
    def chains(self):
        return self.lazy("chains", lambda: self.scan.chains())

    def macros(self):
        return [c for c in self.design.components.values()
                if c.master in self.library.macros and self.library.macros[c.master].kind == "BLOCK"
                or c.master == BANK_MASTER]

    def banks(self):
        return sorted((c for c in self.design.components.values() if c.master == BANK_MASTER),
                      key=lambda c: c.name)


def um(value):
    return f"{value:.3f}um"


def limit_band(target, tolerance):
    return f"{target - tolerance:.3f}..{target + tolerance:.3f}"


notes = []


def explain(items):
    shown = list(items)
    if shown:
        more = f" and {len(shown) - 10} more" if len(shown) > 10 else ""
        notes.append(", ".join(shown[:10]) + more)


# ---- Outline ---------------------------------------------------------------

def check_die_matches_settings(context):
    design = context.design
    numbers = [float(n) for n in setting(context.config, "DIE_AREA").split()]
    if len(numbers) != 4:
        raise Unmeasured("DIE_AREA is not four numbers")
    die = [design.um(v) for v in design.die]
    value = "x".join(f"{die[i + 2] - die[i]:.3f}" for i in (0, 1))
    limit = "x".join(f"{numbers[i + 2] - numbers[i]:.3f}" for i in (0, 1))
    passed = all(abs(a - b) < 0.0015 for a, b in zip(die, numbers))
    return passed, value, limit


def check_aspect(target):
    def check(context):
        design = context.design
        width = design.um(design.die[2] - design.die[0])
        height = design.um(design.die[3] - design.die[1])
        aspect = width / height
        tolerance = target * ASPECT_TOL
        return abs(aspect - target) <= tolerance, f"{aspect:.4f}", limit_band(target, tolerance)
    return check


def check_utilization(context):
    design = context.design
    library = context.library
    core = [float(n) for n in setting(context.config, "CORE_AREA").split()]
    if len(core) != 4:
        raise Unmeasured("CORE_AREA is not four numbers")
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells, blocks = netlist_area(context.arguments.netlist, context.level, library)
    taps = sum(library.macros[c.master].width * library.macros[c.master].height
               for c in design.components.values() if c.master.startswith("TAPCELL"))
    if not taps:
        raise Unmeasured("the DEF has no tap cells")
    utilization = 100.0 * (cells + taps + blocks) / core_area
    notes.append(f"cells {cells:.1f} um2, taps {taps:.1f} um2, macros {blocks:.1f} um2, "
                 f"core {core_area:.1f} um2")
    passed = abs(utilization - BANK_UTILIZATION) <= BANK_UTILIZATION_TOL
    return passed, f"{utilization:.2f}%", limit_band(BANK_UTILIZATION, BANK_UTILIZATION_TOL) + "%"


# ---- Bank macros -----------------------------------------------------------

def check_macro_kinds(context):
    found = Counter(c.master for c in context.macros())
    value = "+".join(f"{found[m]}x{m}" for m in sorted(found)) or "none"
    limit = "+".join(f"{BANK_MACROS[m]}x{m}" for m in sorted(BANK_MACROS))
    return found == Counter(BANK_MACROS), value, limit


def memories(context, master, count):
    found = [c for c in context.design.components.values() if c.master == master]
    if len(found) != count:
        raise Unmeasured(f"{len(found)} {master}, the plan places {count}")
    if any(c.box is None or c.status not in ("FIXED", "COVER") for c in found):
        raise Unmeasured(f"a {master} is not fixed in place")
    return found


def core_box(context):
    design = context.design
    core = [round(float(n) * design.dbu) for n in setting(context.config, "CORE_AREA").split()]
    if len(core) != 4:
        raise Unmeasured("CORE_AREA is not four numbers")
    return core


def check_version_columns(context):
    design = context.design
    version = memories(context, VERSION_MEMORY, 4)
    core = core_box(context)
    columns = defaultdict(list)
    for memory in version:
        columns[memory.box[0]].append(memory)
    shape = sorted(len(c) for c in columns.values())
    reach = design.um(min(columns) - core[0]) if columns else float("inf")
    stacked = all(not overlap(*[m.box for m in c]) for c in columns.values() if len(c) == 2)
    passed = shape == [2, 2] and stacked and reach <= MEMORY_EDGE_REACH
    value = f"{len(columns)}cols,west+{reach:.3f}um"
    return passed, value, f"2cols,west+<={MEMORY_EDGE_REACH:.3f}um"


def check_version_pins(context):
    design = context.design
    version = memories(context, VERSION_MEMORY, 4)
    side = macro_pin_side(context.library.macros[VERSION_MEMORY])
    if side is None:
        raise Unmeasured(f"{VERSION_MEMORY} has signal pins on more than one side")
    west_x = min(m.box[0] for m in version)
    faults = []
    for memory in version:
        wanted = "E" if memory.box[0] == west_x else "W"
        facing = turned_side(side, memory.orient)
        if facing != wanted:
            faults.append(f"{memory.name} {memory.orient} faces {facing}")
    explain(faults)
    west = {turned_side(side, m.orient) for m in version if m.box[0] == west_x}
    east = {turned_side(side, m.orient) for m in version if m.box[0] != west_x}
    value = f"west:{''.join(sorted(west))},east:{''.join(sorted(east))}"
    return not faults, value, "west:E,east:W"


def check_staging(context):
    design = context.design
    staging = memories(context, STAGING_MEMORY, 2)
    core = core_box(context)
    upper, lower = sorted(staging, key=lambda m: -m.box[1])
    stacked = upper.box[0] == lower.box[0] and upper.box[1] >= lower.box[3]
    reach = design.um(core[2] - max(m.box[2] for m in staging))
    passed = stacked and 0 <= reach <= MEMORY_EDGE_REACH
    value = f"{'stacked' if stacked else 'apart'},east-{reach:.3f}um"
    return passed, value, f"stacked,east-<={MEMORY_EDGE_REACH:.3f}um"


def check_staging_pins(context):
    staging = memories(context, STAGING_MEMORY, 2)
    side = macro_pin_side(context.library.macros[STAGING_MEMORY])
    if side is None:
        raise Unmeasured(f"{STAGING_MEMORY} has signal pins on more than one side")
    facing = [turned_side(side, m.orient) for m in staging]
    return set(facing) == {"W"}, ",".join(facing), "W,W"


# ---- Keep-outs -------------------------------------------------------------

def keepout_halo(context):
    design = context.design
    try:
        halo_x = float(setting(context.config, "MACRO_ROWS_HALO_X"))
        halo_y = float(setting(context.config, "MACRO_ROWS_HALO_Y"))
    except ValueError:
        raise Unmeasured("MACRO_ROWS_HALO_X or _Y is not a number") from None
    return round(halo_x * design.dbu), round(halo_y * design.dbu)


def keepouts(context):
    """Each macro's keep-out ring, from its own HALO or the flow's row halo."""
    halo_x, halo_y = keepout_halo(context)
    rings = []
    for macro in context.macros():
        if macro.box is None:
            raise Unmeasured(f"macro {macro.name} is not placed")
        if macro.halo:
            left, bottom, right, top = macro.halo
            ring = (macro.box[0] - left, macro.box[1] - bottom, macro.box[2] + right, macro.box[3] + top)
        else:
            ring = grown(macro.box, halo_x, halo_y)
        rings.append((macro, ring))
    return rings


def check_keepout_rows(context):
    """Every macro has a keep-out that no row and no site enters."""
    design = context.design
    halo_x, halo_y = keepout_halo(context)
    rows = []
    site_size = {}
    for site, x, y, columns, lines, step_x, step_y in design.rows:
        if site not in site_size:
            site_size[site] = kit_site(context, site)
        width, height = site_size[site]
        rows.append((x, y, x + max(columns - 1, 0) * step_x + width, y + max(lines - 1, 0) * step_y + height))
    faults = []
    rings = keepouts(context)
    for macro, ring in rings:
        if not macro.halo and (halo_x <= 0 or halo_y <= 0):
            faults.append(f"{macro.name} has no keep-out")
            continue
        if any(overlap(row, ring) for row in rows):
            faults.append(f"{macro.name} keep-out holds rows")
    explain(faults)
    return not faults, f"{len(rings) - len(faults)}/{len(rings)}", f"{len(rings)}/{len(rings)}"


def kit_site(context, name):
    path = context.platform_dir / "lef"
    for lef in sorted(path.glob("asap7sc7p5t_28_*_1x_*.lef")):
        match = re.search(rf"^SITE\s+{re.escape(name)}\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read_text(), re.M | re.S)
        if match:
            dbu = context.design.dbu
            return round(float(match.group(1)) * dbu), round(float(match.group(2)) * dbu)
    raise Unmeasured(f"no LEF defines site {name}")


def check_keepout_cells(context):
    design = context.design
    rings = keepouts(context)
    macro_names = {m.name for m, _ in rings}
    faults = []
    for component in design.components.values():
        if component.box is None or component.name in macro_names:
            continue
        for macro, ring in rings:
            if overlap(component.box, ring):
                faults.append(f"{component.name} in the keep-out of {macro.name}")
                break
    explain(faults)
    return not faults, str(len(faults)), "0"


# ---- Top banks -------------------------------------------------------------

def bank_rows(context):
    banks = context.banks()
    if len(banks) != BANK_COUNT:
        raise Unmeasured(f"{len(banks)} bank instances, the plan places {BANK_COUNT}")
    if any(b.box is None for b in banks):
        raise Unmeasured("a bank is not placed")
    rows = defaultdict(list)
    for bank in banks:
        rows[bank.box[1]].append(bank)
    return [sorted(rows[y], key=lambda b: b.box[0]) for y in sorted(rows, reverse=True)]


def check_bank_outline(context):
    """The abstract that the top was placed with is the bank's own outline."""
    width, height = context.bank_outline
    config = read_config(context.arguments.bank_config, {})
    numbers = [float(n) for n in setting(config, "DIE_AREA").split()]
    if len(numbers) != 4:
        raise Unmeasured("the bank's DIE_AREA is not four numbers")
    planned = (numbers[2] - numbers[0], numbers[3] - numbers[1])
    passed = abs(width - planned[0]) < 0.0015 and abs(height - planned[1]) < 0.0015
    return passed, f"{width:.3f}x{height:.3f}", f"{planned[0]:.3f}x{planned[1]:.3f}"


def check_bank_count(context):
    count = len(context.banks())
    return count == BANK_COUNT, str(count), str(BANK_COUNT)


def check_bank_array(context):
    rows = bank_rows(context)
    shape = [len(r) for r in rows]
    columns = len(rows) == 2 and all(a.box[0] == b.box[0] for a, b in zip(*rows))
    passed = shape == [4, 4] and columns
    value = "x".join(str(n) for n in shape) + ("" if columns else ",unaligned")
    return passed, value, "4x4"


def channel_band(gaps, design):
    widest = max(gaps)
    narrowest = min(gaps)
    passed = narrowest > 0 and design.um(widest) <= CHANNEL_MOST + 1e-6
    return passed, f"{design.um(narrowest):.3f}..{design.um(widest):.3f}um", f"(0,{CHANNEL_MOST:.3f}]um"


def check_column_channels(context):
    rows = bank_rows(context)
    gaps = [b.box[0] - a.box[2] for row in rows for a, b in zip(row, row[1:])]
    if not gaps:
        raise Unmeasured("no two banks side by side")
    return channel_band(gaps, context.design)


def check_row_channel(context):
    rows = bank_rows(context)
    if len(rows) != 2:
        raise Unmeasured(f"{len(rows)} bank rows")
    gaps = [north.box[1] - south.box[3] for north, south in zip(*rows)]
    return channel_band(gaps, context.design)


def strip_least(context):
    plan = context.arguments.plan
    wires = plan_constant(plan, "strip_wires")
    use = plan_constant(plan, "strip_use")
    tracks = 0.0
    for layer, share in plan_track_share(plan).items():
        if layer not in context.library.pitch:
            raise Unmeasured(f"the technology gives no pitch for {layer}")
        tracks += share / context.library.pitch[layer][1]
    return wires / (use * tracks)


def check_strip(context):
    design = context.design
    rows = bank_rows(context)
    strip = design.um(design.die[3] - max(b.box[3] for b in rows[0]))
    least = strip_least(context)
    return strip >= least - 1e-6, um(strip), ">=" + um(least)


def check_west_margin(context):
    design = context.design
    rows = bank_rows(context)
    margin = design.um(min(b.box[0] for row in rows for b in row) - design.die[0])
    least = plan_constant(context.arguments.plan, "west_least")
    return margin >= least - 1e-6, um(margin), ">=" + um(least)


# ---- Pins ------------------------------------------------------------------

def bank_side(name):
    return "S" if name.startswith("sin_") or name == "sacc_valid" else "N"


def top_side(name):
    if any(name.startswith(g) for g in TOP_NORTH_GROUPS):
        return "N"
    if bus_bit(name)[0] in TOP_WEST_PORTS or any(name.startswith(g) for g in TOP_WEST_GROUPS):
        return "W"
    return None


def placed_signal_pins(context):
    design = context.design
    pins = {}
    unplaced = []
    for name, pin in design.pins.items():
        if is_supply(pin):
            continue
        box = pin_box(pin)
        if box is None:
            unplaced.append(name)
        else:
            pins[name] = box
    if unplaced:
        raise Unmeasured(f"{len(unplaced)} pins have no place, such as {unplaced[0]}")
    return pins


def check_pin_sides(rule):
    def check(context):
        design = context.design
        pins = placed_signal_pins(context)
        faults = []
        for name, box in sorted(pins.items()):
            wanted = rule(name)
            sides = pin_sides(design, box)
            if wanted is None:
                faults.append(f"{name} has no planned side")
            elif wanted not in sides:
                faults.append(f"{name} on {''.join(sorted(sides)) or 'no edge'}, wanted {wanted}")
        explain(faults)
        return not faults, f"{len(faults)}/{len(pins)}", f"0/{len(pins)}"
    return check


def check_clock_pin(context):
    design = context.design
    pins = placed_signal_pins(context)
    if "clk" not in pins:
        raise Unmeasured("the design has no clk port")
    box = pins["clk"]
    middle = (design.die[0] + design.die[2]) / 2
    distance = design.um(abs((box[0] + box[2]) / 2 - middle))
    on_north = "N" in pin_sides(design, box)
    passed = on_north and distance <= CLOCK_PIN_REACH
    return passed, ("N+" if on_north else "off+") + um(distance), "N+<=" + um(CLOCK_PIN_REACH)


def check_north_order(context):
    design = context.design
    pins = placed_signal_pins(context)
    north = []
    for name, box in pins.items():
        group = next((g for g in TOP_NORTH_GROUPS if name.startswith(g)), None)
        if group is not None and "N" in pin_sides(design, box):
            north.append(((box[0] + box[2]) / 2, TOP_NORTH_GROUPS.index(group), name))
    if not north:
        raise Unmeasured("no wide port pin on the north edge")
    north.sort()
    faults = []
    for before, after in zip(north, north[1:]):
        if after[1] < before[1]:
            faults.append(f"{after[2]} east of {before[2]}")
    last_bit = {}
    for _, _, name in north:
        bus, bit = bus_bit(name)
        if bus in last_bit and bit < last_bit[bus]:
            faults.append(f"{name} east of bit {last_bit[bus]}")
        last_bit[bus] = bit
    explain(faults)
    return not faults, str(len(faults)), "0"


def check_north_buses(context):
    """Each wide bus is one run of pins, and a group's buses follow by name."""
    design = context.design
    pins = placed_signal_pins(context)
    north = sorted(((box[0] + box[2]) / 2, name) for name, box in pins.items()
                   if any(name.startswith(g) for g in TOP_NORTH_GROUPS) and "N" in pin_sides(design, box))
    if not north:
        raise Unmeasured("no wide port pin on the north edge")
    runs = []
    for _, name in north:
        bus = bus_bit(name)[0]
        if not runs or runs[-1] != bus:
            runs.append(bus)
    faults = []
    seen = set()
    for bus in runs:
        if bus in seen:
            faults.append(f"{bus} is split")
        seen.add(bus)
    for group in TOP_NORTH_GROUPS:
        order = [bus for bus in dict.fromkeys(runs) if bus.startswith(group)]
        if order != sorted(order):
            faults.append(f"{group} buses run {', '.join(order)}")
    explain(faults)
    return not faults, str(len(faults)), "0"


def check_layer_setting(layer):
    def check(context):
        value = setting(context.config, "MAX_ROUTING_LAYER")
        return value == layer, value, layer
    return check


def check_pin_layers(layer, signals_only):
    def check(context):
        design = context.design
        library = context.library
        highest = None
        faults = []
        for name, pin in design.pins.items():
            if signals_only and is_supply(pin):
                continue
            layers = pin_layers(pin)
            if not layers:
                raise Unmeasured(f"pin {name} has no layer")
            for pin_layer in layers:
                rank = library.layer_rank(pin_layer)
                if highest is None or rank > library.layer_rank(highest):
                    highest = pin_layer
                if rank > library.layer_rank(layer):
                    faults.append(f"{name} on {pin_layer}")
        if highest is None:
            raise Unmeasured("no pins")
        explain(faults)
        return not faults, highest, "<=" + layer
    return check


# ---- Scan ------------------------------------------------------------------

def chain_faults(records):
    for index, record in sorted(records.items()):
        if record["fault"]:
            yield f"scan_in[{index}]: {record['fault']}"
        elif record["end"] != index:
            yield f"scan_in[{index}] ends at scan_out[{record['end']}]"


def check_flop_chains(expected):
    def check(context):
        records, _ = context.chains
        explain(chain_faults(records))
        whole = [r for i, r in records.items()
                 if not r["fault"] and r["end"] == i and r["flops"] and not r["banks"]]
        return len(whole) == expected, str(len(whole)), str(expected)
    return check


def check_bank_chains(context):
    records, _ = context.chains
    used = Counter()
    whole = 0
    for index, record in records.items():
        if record["fault"] or record["end"] != index or record["flops"] or len(record["banks"]) != 1:
            continue
        used[record["banks"][0]] += 1
        whole += 1
    expected = BANK_COUNT * BANK_CHAINS
    faults = [f"{bank}/{pin} in {count} chains" for (bank, pin), count in used.items() if count > 1]
    explain(faults)
    distinct = len(used)
    return whole == expected and distinct == expected, f"{distinct}", str(expected)


def check_register_clock_chain(context):
    """Exactly one top chain holds the reg_clk flops, and nothing else."""
    records, _ = context.chains
    scan = context.scan
    holders = []
    for index, record in sorted(records.items()):
        if record["fault"] or record["banks"] or not record["flops"]:
            continue
        roots = {scan.clock_root(flop) for flop in record["flops"]}
        if "reg_clk" in roots:
            holders.append((index, roots))
    alone = [index for index, roots in holders if roots == {"reg_clk"}]
    passed = len(holders) == 1 and len(alone) == 1
    if not passed:
        explain(f"scan_in[{index}] holds flops of {', '.join(sorted(str(r) for r in roots))}"
                for index, roots in holders)
    return passed, f"{len(alone)}/{len(holders)}", "1/1"


def def_vias(path, required):
    """Via definitions of a DEF, name to the rest of the statement."""
    if not path.is_file():
        raise Unmeasured(f"no {path}")
    match = re.search(r"^VIAS (\d+) ;\n(.*?)^END VIAS", path.read_text(), re.M | re.S)
    if not match:
        if required:
            raise Unmeasured(f"{path.name} has no VIAS section")
        return {}
    vias = {}
    for statement in match.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unmeasured(f"unread via statement in {path.name}: {statement.strip()[:60]}")
        vias[words[1]] = " ".join(words[2:])
    if len(vias) != int(match.group(1)):
        raise Unmeasured(f"{path.name} lists {match.group(1)} vias and defines {len(vias)}")
    return vias


def check_via_names(context):
    """A via that the top and the bank both define is drawn alike in each.

    The GDS merge joins the cells of one name, so a via of the top with the
    name of a different one of the bank's would be drawn into every bank.
    """
    top = context.lazy("top_vias", lambda: def_vias(context.arguments.def_file, True))
    bank = context.lazy("bank_vias", lambda: def_vias(context.arguments.bank_def, False))
    clashes = sorted(name for name in top.keys() & bank.keys() if top[name] != bank[name])
    explain(f"{name} differs between the top and the bank" for name in clashes)
    return not clashes, str(len(clashes)), "0"


def check_scan_flops(context):
    records, owner = context.chains
    scan, _, _ = context.scan.flops()
    if not scan:
        raise Unmeasured("the design has no scan flops")
    loose = [f for f in scan if f not in owner]
    explain(f"{f} in no chain" for f in loose)
    return not loose, f"{len(scan) - len(loose)}/{len(scan)}", f"{len(scan)}/{len(scan)}"


def check_plain_flops(allowed_asynchronous):
    def check(context):
        _, asynchronous, plain = context.scan.flops()
        extra = max(0, len(asynchronous) - allowed_asynchronous)
        explain(plain + asynchronous[allowed_asynchronous:])
        found = len(plain) + extra
        return found == 0, str(len(plain) + len(asynchronous)), f"<={allowed_asynchronous}async"
    return check


# ============================================================================
# Levels
# ============================================================================

BANK_ITEMS = [
    ("die_area",           check_die_matches_settings),
    ("utilization_fp",     check_utilization),
    ("aspect",             check_aspect(BANK_ASPECT)),
    ("macro_kinds",        check_macro_kinds),
    ("version_columns",    check_version_columns),
    ("version_pins",       check_version_pins),
    ("staging_stack",      check_staging),
    ("staging_pins",       check_staging_pins),
    ("keepout_rows",       check_keepout_rows),
    ("keepout_cells",      check_keepout_cells),
    ("pin_sides",          check_pin_sides(bank_side)),
    ("clk_pin",            check_clock_pin),
    ("max_routing_layer",  check_layer_setting(BANK_LAYER)),
    ("pin_layers",         check_pin_layers(BANK_LAYER, False)),
    ("scan_chains",        check_flop_chains(BANK_CHAINS)),
    ("scan_flops",         check_scan_flops),
    ("plain_flops",        check_plain_flops(0)),
]

TOP_ITEMS = [
    ("aspect",             check_aspect(TOP_ASPECT)),
    ("bank_outline",       check_bank_outline),
    ("bank_count",         check_bank_count),
    ("bank_array",         check_bank_array),
    ("column_channels",    check_column_channels),
    ("row_channel",        check_row_channel),
    ("strip_height",       check_strip),
    ("west_margin",        check_west_margin),
    ("keepout_rows",       check_keepout_rows),
    ("keepout_cells",      check_keepout_cells),
    ("pin_sides",          check_pin_sides(top_side)),
    ("north_order",        check_north_order),
    ("north_buses",        check_north_buses),
    ("max_routing_layer",  check_layer_setting(TOP_LAYER)),
    ("pin_layers",         check_pin_layers(TOP_LAYER, True)),
    ("scan_chains",        check_flop_chains(TOP_CHAINS)),
    ("bank_chains",        check_bank_chains),
    ("reg_clk_chain",      check_register_clock_chain),
    ("scan_flops",         check_scan_flops),
    ("plain_flops",        check_plain_flops(SYNCHRONIZER_FLOPS)),
    ("via_names",          check_via_names),
]


def arguments_of(argv):
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("--level", required=True, choices=["occ_bank", "occ_validator"])
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF")
    parser.add_argument("--config", type=Path, help="the level's config.mk")
    parser.add_argument("--netlist", type=Path, help="synthesized netlist that the floorplan read")
    parser.add_argument("--bank-config", type=Path, help="the bank's config.mk")
    parser.add_argument("--bank-lef", type=Path, help="the bank abstract that the top was placed with")
    parser.add_argument("--bank-def", type=Path, help="the bank's placed DEF, for its via definitions")
    parser.add_argument("--plan", type=Path, help="the top's plan script")
    parser.add_argument("--lef", action="append", default=[], help="further LEF")
    arguments = parser.parse_args(argv)

    level = arguments.level
    if arguments.def_file is None:
        arguments.def_file = ROOT / "build" / level / (
            "placed.def" if level == "occ_bank" else f"{level}_placed.def")
    if arguments.config is None:
        arguments.config = ROOT / "flow" / level / "config.mk"
    if arguments.netlist is None:
        arguments.netlist = ROOT / "build" / level / "orfs" / "results" / "asap7" / level / "base" / "1_2_yosys.v"
    if arguments.bank_config is None:
        arguments.bank_config = ROOT / "flow" / "occ_bank" / "config.mk"
    if arguments.bank_lef is None:
        arguments.bank_lef = ROOT / "build" / "occ_bank" / "views" / "occ_bank.lef"
    if arguments.bank_def is None:
        arguments.bank_def = ROOT / "build" / "occ_bank" / "placed.def"
    if arguments.plan is None:
        arguments.plan = ROOT / "flow" / "occ_validator" / "plan.tcl"
    return arguments


def main(argv):
    arguments = arguments_of(argv)
    context = Context(arguments)
    items = BANK_ITEMS if arguments.level == "occ_bank" else TOP_ITEMS
    passed = failed = 0
    for name, check in items:
        notes.clear()
        try:
            ok, value, limit = check(context)
        except Unmeasured as error:
            ok, value, limit = False, "unmeasured", "-"
            notes.append(str(error))
        except Exception:
            ok, value, limit = False, "error", "-"
            notes.append(traceback.format_exc().rstrip())
        print(f"{'PASS' if ok else 'FAIL'} {name} {value} {limit}", flush=True)
        for note in notes:
            print(f"  {name}: {note}", file=sys.stderr, flush=True)
        if ok:
            passed += 1
        else:
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
