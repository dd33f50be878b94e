"""Split the worst static IR drop of a sign-off run along its path to a feed point.

We rebuild the resistor network that the IR analysis solved, taking its nodes and edges
from the current files and each edge's resistance from the routed DEF and the LEFs. The
terminal voltages and the feed points are held, Kirchhoff's current law gives every other
node, and the drop is then followed from the worst pin to a feed point and shared out
among the layers of the grid.
"""

import argparse
import csv
import json
import math
import os
import re
import sys
from pathlib import Path

# one thread is enough for vectors of a million entries
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy as np  # noqa: E402

GRID_SQUARE_UM = 20.0
MACRO_EXTRA_MW = 2.0
SOLVE_TOLERANCE_VOLTS = 1e-10
SOLVE_ITERATIONS = 20000
ROUNDING_VOLTS = 2e-6
CHECK_DROP_VOLTS = 10e-6
CHECK_MEDIAN_LIMIT = 0.02
# The IR analysis keeps nodes of a layer at least ten track pitches apart, and never
# asks for more than 10 um.
NODE_PITCH_TRACKS = 10
MAX_NODE_PITCH = 10000
COORDINATE_BITS = 21

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

PARTS = [
    ("mesh_m9", "M9 stripes"),
    ("mesh_m8", "M8 stripes and M8-M9 crossings"),
    ("stack", "M6-to-M9 stacks"),
    ("strap", "M5 and M6 straps"),
    ("lower", "M2-to-M5 stacks or SRAM M4 to M5"),
    ("rail", "M1 and M2 rails"),
]
LAYER_PARTS = {
    ("M1", "M1"): "rail", ("M1", "M2"): "rail", ("M2", "M2"): "rail",
    ("M2", "M3"): "lower", ("M3", "M3"): "lower", ("M3", "M4"): "lower",
    ("M4", "M4"): "lower", ("M4", "M5"): "lower",
    ("M5", "M5"): "strap", ("M5", "M6"): "strap", ("M6", "M6"): "strap",
    ("M6", "M7"): "stack", ("M7", "M7"): "stack", ("M7", "M8"): "stack",
    ("M9", "M9"): "mesh_m9",
}


class InputError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, type=Path, help="sign-off output folder of the design")
    parser.add_argument("--def", dest="def_file", required=True, type=Path, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, type=Path,
                        help="technology LEF first, then the macro LEFs")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--supply", type=float, default=0.7, help="supply voltage in volts")
    parser.add_argument("--out", required=True, type=Path)
    return parser.parse_args()


def microns_to_dbu(text, dbu=1000):
    return int(round(float(text) * dbu))


def node_keys(level, x, y):
    x, y = np.asarray(x, dtype=np.int64), np.asarray(y, dtype=np.int64)
    if np.any((x < 0) | (x >> COORDINATE_BITS > 0) | (y < 0) | (y >> COORDINATE_BITS > 0)):
        raise InputError("a point lies outside the 0 to 2 mm range")
    return (np.asarray(level, dtype=np.int64) << (2 * COORDINATE_BITS)) | (x << COORDINATE_BITS) | y


def split_keys(keys):
    mask = (1 << COORDINATE_BITS) - 1
    return keys >> (2 * COORDINATE_BITS), (keys >> COORDINATE_BITS) & mask, keys & mask


def describe_node(key, names):
    level, x, y = (int(v) for v in split_keys(key))
    return f"{names.get(level, level)} ({x / 1000:.3f}, {y / 1000:.3f})"


# Analysis settings

def read_analysis_settings(path):
    ohms = sources = None
    with open(path) as script:
        for line in script:
            if line.startswith("set ::so::ohms [list "):
                words = re.findall(r'"([^"]*)"', line)
                if len(words) % 2 or len(words) != line.count('"') // 2:
                    raise InputError(f"{path}: cannot read the ohms line")
                ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
            elif line.startswith("set ::so::sources [list "):
                boxes = re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', line)
                if len(boxes) * 2 != line.count('[list "'):
                    raise InputError(f"{path}: cannot read every feed box of the sources line")
                sources = [(layer, tuple(int(v) for v in box)) for layer, *box in boxes]
    if ohms is None or not sources:
        raise InputError(f"{path}: no ohms or no sources line")
    return ohms, sources


# LEF

def read_technology_lef(path):
    """Routing and cut layers in stack order, with pitch, direction and cut classes."""
    layers = []
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE (\w+)", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"name": name, "type": kind.group(1), "pitch": 0, "cut_classes": []}
        if layer["type"] == "ROUTING":
            direction = re.search(r"^\s*DIRECTION (\w+)", body, re.M)
            pitch = re.search(r"^\s*PITCH ([\d.]+)(?: ([\d.]+))? ;", body, re.M)
            if not direction or not pitch:
                raise InputError(f"{path}: layer {name} has no direction or pitch")
            # of an x and y pitch, the one across the preferred direction counts
            across = pitch.group(2) if pitch.group(2) and direction.group(1) == "HORIZONTAL" else pitch.group(1)
            layer["pitch"] = microns_to_dbu(across)
        for cut_class in re.finditer(r"CUTCLASS \S+ WIDTH ([\d.]+)(?: LENGTH ([\d.]+))?(?: CUTS (\d+))? ;", body):
            width, length, cuts = cut_class.groups()
            if cuts is not None:
                layer["cut_classes"].append(
                    (microns_to_dbu(width), None if length is None else microns_to_dbu(length), int(cuts)))
        layers.append(layer)
    if not any(layer["type"] == "ROUTING" for layer in layers):
        raise InputError(f"{path}: no routing layers")
    return layers


def read_macro_lef(path):
    """Size and supply pin rectangles of every macro, in DBU."""
    macros = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
        origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
        if not size or (origin and (float(origin.group(1)) or float(origin.group(2)))):
            raise InputError(f"{path}: macro {name} has no size or an origin away from 0 0")
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", body, re.M | re.S):
            if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
                continue
            rects = []
            layer = None
            for line in pin.group(2).splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    x1, y1, x2, y2 = (microns_to_dbu(v) for v in words[1:5])
                    rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            pins[pin.group(1)] = rects
        macros[name] = {"size": (microns_to_dbu(size.group(1)), microns_to_dbu(size.group(2))), "pins": pins}
    return macros


def macro_pin_rects(macro, pin, x, y, orientation):
    width, height = macro["size"]
    placed = []
    for layer, x1, y1, x2, y2 in macro["pins"].get(pin, []):
        if orientation in ("FN", "S"):
            x1, x2 = width - x2, width - x1
        elif orientation not in ("N", "FS"):
            raise InputError(f"macro orientation {orientation} is not handled")
        if orientation in ("FS", "S"):
            y1, y2 = height - y2, height - y1
        placed.append((layer, x + x1, y + y1, x + x2, y + y2))
    return placed


# DEF

VIA_RULE_FIELDS = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4,
                   "ROWCOL": 2, "ORIGIN": 2}
WIRE_LINE = re.compile(
    r"^(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \)"
    r"(?: \( (-?\d+|\*) (-?\d+|\*) \))?(?: ([^\s;]+))?(?: ;)?$")
NET_LINE = re.compile(r"^- (\S+) (?:\( \S+ \S+ \) )*\+ USE (POWER|GROUND)$")
COMPONENT_LINE = re.compile(r"^- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;$")


def via_shapes(name, words):
    """Layer and cut rectangles of one DEF via, about its origin."""
    if "VIARULE" not in words:
        text = " ".join(words)
        found = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if len(found) != text.count("+"):
            raise InputError(f"via {name}: cannot read {text}")
        rects = []
        for layer, *corners in found:
            x1, y1, x2, y2 = (int(v) for v in corners)
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        return rects

    fields = {}
    i = 0
    while i < len(words):
        count = VIA_RULE_FIELDS.get(words[i + 1]) if words[i] == "+" and i + 1 < len(words) else None
        if count is None:
            raise InputError(f"via {name}: cannot read {' '.join(words[i:i + 3])}")
        fields[words[i + 1]] = words[i + 2:i + 2 + count]
        i += 2 + count
    cut_width, cut_height = (int(v) for v in fields["CUTSIZE"])
    space_x, space_y = (int(v) for v in fields["CUTSPACING"])
    rows, columns = (int(v) for v in fields["ROWCOL"])
    bottom_x, bottom_y, top_x, top_y = (int(v) for v in fields["ENCLOSURE"])
    origin_x, origin_y = (int(v) for v in fields.get("ORIGIN", ["0", "0"]))
    bottom, cut, top = fields["LAYERS"]
    array_width = columns * cut_width + (columns - 1) * space_x
    array_height = rows * cut_height + (rows - 1) * space_y
    if array_width % 2 or array_height % 2:
        raise InputError(f"via {name}: a cut array of odd size has no centre on the DBU grid")
    left, low = origin_x - array_width // 2, origin_y - array_height // 2
    right, high = left + array_width, low + array_height
    rects = [(cut, left + column * (cut_width + space_x), low + row * (cut_height + space_y),
              left + column * (cut_width + space_x) + cut_width, low + row * (cut_height + space_y) + cut_height)
             for row in range(rows) for column in range(columns)]
    rects.append((bottom, left - bottom_x, low - bottom_y, right + bottom_x, high + bottom_y))
    rects.append((top, left - top_x, low - top_y, right + top_x, high + top_y))
    return rects


def read_def(path, nets, macro_masters):
    """Die, via definitions, placed macros, and the supply wires and vias of the named nets."""
    design = {"die": None, "vias": {}, "macros": {}, "uses": {},
              "wires": {net: [] for net in nets}, "via_places": {net: [] for net in nets}}
    section = net = None
    pending = ""
    with open(path) as def_file:
        for number, raw in enumerate(def_file, 1):
            line = raw.strip()
            if section is None:
                if line.startswith("DIEAREA "):
                    design["die"] = tuple(int(v) for v in re.findall(r"-?\d+", line)[:4])
                elif line.split(" ")[0] in ("VIAS", "COMPONENTS", "SPECIALNETS"):
                    section = line.split(" ")[0]
                continue
            if line == f"END {section}":
                if section == "SPECIALNETS":
                    break
                section = None
                continue

            if section == "VIAS":
                pending = f"{pending} {line}".strip()
                if pending.endswith(";"):
                    words = pending.rstrip(";").split()
                    if words[0] != "-":
                        raise InputError(f"{path}:{number}: cannot read via {pending}")
                    design["vias"][words[1]] = via_shapes(words[1], words[2:])
                    pending = ""

            elif section == "COMPONENTS":
                if any(master in line for master in macro_masters):
                    found = COMPONENT_LINE.match(line)
                    if not found:
                        raise InputError(f"{path}:{number}: cannot read component {line}")
                    instance, master, x, y, orientation = found.groups()
                    design["macros"][instance] = (master, int(x), int(y), orientation)

            else:
                found = NET_LINE.match(line)
                if found:
                    design["uses"][found.group(1)] = found.group(2)
                    net = found.group(1) if found.group(1) in nets else None
                    continue
                if net is None:
                    continue
                found = WIRE_LINE.match(line)
                if not found:
                    raise InputError(f"{path}:{number}: cannot read special wiring {line}")
                layer, width, _, x1, y1, x2, y2, via = found.groups()
                x1, y1, width = int(x1), int(y1), int(width)
                if via is not None:
                    if via not in design["vias"]:
                        raise InputError(f"{path}:{number}: via {via} is not defined")
                    design["via_places"][net].append((via, x1, y1))
                if x2 is not None:
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    if (x1 != x2) == (y1 != y2) or width % 2:
                        raise InputError(f"{path}:{number}: cannot make a rectangle of {line}")
                    # special wires stop at their end points, with no half-width extension
                    half_x, half_y = (0, width // 2) if y1 == y2 else (width // 2, 0)
                    design["wires"][net].append((layer, min(x1, x2) - half_x, min(y1, y2) - half_y,
                                                 max(x1, x2) + half_x, max(y1, y2) + half_y))

    if section != "SPECIALNETS" or design["die"] is None:
        raise InputError(f"{path}: no DIEAREA or no complete SPECIALNETS section")
    for name in nets:
        if name not in design["uses"] or not design["wires"][name]:
            raise InputError(f"{path}: net {name} has no special wiring")
    return design


# Analysis results

def read_currents(path, levels):
    """Edges of the solved grid as two (level, x, y) ends in DBU, and their currents."""
    columns = [[] for _ in range(7)]
    parsers = (levels.__getitem__, microns_to_dbu, microns_to_dbu) * 2 + (float,)
    with open(path) as table:
        header = table.readline().rstrip("\n").split(",")
        if header != CURRENT_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 7:
                    raise ValueError
                for column, parse, field in zip(columns, parsers, fields):
                    column.append(parse(field))
            except (KeyError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {line.strip()}") from None
    if not columns[0]:
        raise InputError(f"{path}: no edges")
    ends = [np.array(column, dtype=np.int64) for column in columns[:6]]
    return ends[:3], ends[3:], np.array(columns[6])


def read_voltages(path, net, levels):
    """Instance, level, x, y and voltage of every supply terminal of the net."""
    instances, layers, xs, ys, volts = [], [], [], [], []
    with open(path) as table:
        header = table.readline().rstrip("\n").split(",")
        if header != VOLTAGE_HEADER:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            try:
                if len(fields) != 6 or fields[1] != net:
                    raise ValueError
                layers.append(levels[fields[2]])
                xs.append(microns_to_dbu(fields[3]))
                ys.append(microns_to_dbu(fields[4]))
                volts.append(float(fields[5]))
                instances.append(fields[0])
            except (KeyError, ValueError):
                raise InputError(f"{path}:{number}: cannot read {line.strip()}") from None
    if not instances:
        raise InputError(f"{path}: no terminals")
    return instances, np.array(layers), np.array(xs), np.array(ys), np.array(volts)


# Shapes and nodes

class ShapeIndex:
    """Rectangles of one net by routing level: wires, via pads and macro supply pins."""

    CELL = 2000

    def __init__(self, rects):
        self.rects = np.array([r[:5] for r in rects], dtype=np.int64)
        self.kind = np.array([r[5] for r in rects])
        level, x1, y1, x2, y2 = self.rects.T
        self.area = (x2 - x1) * (y2 - y1)
        entries = [(int(node_keys(lv, cell_x, cell_y)), index)
                   for index, (lv, a, b, c, d) in enumerate(self.rects)
                   for cell_x in range(a // self.CELL, c // self.CELL + 1)
                   for cell_y in range(b // self.CELL, d // self.CELL + 1)]
        entries = np.array(entries, dtype=np.int64)
        order = np.argsort(entries[:, 0], kind="stable")
        self.cells = entries[order, 0]
        self.members = entries[order, 1]

    def largest_holding(self, level, x0, y0, x1, y1):
        """Index of the largest rectangle holding both points, or -1."""
        cell = node_keys(level, x0 // self.CELL, y0 // self.CELL)
        low = np.searchsorted(self.cells, cell, "left")
        high = np.searchsorted(self.cells, cell, "right")
        best = np.full(len(level), -1)
        best_area = np.full(len(level), -1)
        offset = 0
        while True:
            active = np.flatnonzero(low + offset < high)
            if not len(active):
                return best
            rect = self.members[low[active] + offset]
            lv, a, b, c, d = self.rects[rect].T
            holds = ((lv == level[active])
                     & (a <= x0[active]) & (x0[active] <= c) & (b <= y0[active]) & (y0[active] <= d)
                     & (a <= x1[active]) & (x1[active] <= c) & (b <= y1[active]) & (y1[active] <= d))
            better = holds & (self.area[rect] > best_area[active])
            best[active[better]] = rect[better]
            best_area[active[better]] = self.area[rect[better]]
            offset += 1


def net_shapes(net, design, macro_lef, levels):
    rects = [(levels[layer], x1, y1, x2, y2, "wire") for layer, x1, y1, x2, y2 in design["wires"][net]]
    for name, x, y in design["via_places"][net]:
        for layer, x1, y1, x2, y2 in design["vias"][name]:
            if layer in levels:
                rects.append((levels[layer], x + x1, y + y1, x + x2, y + y2, "pad"))
    for master, x, y, orientation in design["macros"].values():
        for layer, x1, y1, x2, y2 in macro_pin_rects(macro_lef[master], net, x, y, orientation):
            rects.append((levels[layer], x1, y1, x2, y2, "pin"))
    return ShapeIndex(rects)


class NodeTable:
    """Nodes of the solved grid, found by exact place or by the node that absorbed a place.

    The IR analysis merges every node that lies within half the minimum node pitch of an
    earlier node on the same shape into that node, taking the nodes on a shape's centre
    line first and the rest in (x, y) order. Terminals, via cuts and feed points that the
    current file does not name are looked up here by that rule.
    """

    def __init__(self, keys, names, radius, rank):
        self.keys = keys
        self.names = names
        self.level, self.x, self.y = split_keys(keys)
        self.radius = radius
        self.rank = rank
        cells = node_keys(self.level, self.x // radius[self.level], self.y // radius[self.level])
        self.cell_order = np.argsort(cells, kind="stable")
        self.sorted_cells = cells[self.cell_order]

    def find(self, level, x, y):
        wanted = node_keys(level, x, y)
        index = np.minimum(np.searchsorted(self.keys, wanted), len(self.keys) - 1)
        return np.where(self.keys[index] == wanted, index, -1)

    def absorber(self, level, x, y):
        level, x, y = (np.asarray(v, dtype=np.int64) for v in (level, x, y))
        best = self.find(level, x, y)
        open_queries = np.flatnonzero(best < 0)
        qx, qy, ql = x[open_queries], y[open_queries], level[open_queries]
        radius = self.radius[ql]
        best_rank = np.full(len(open_queries), np.iinfo(np.int64).max)
        chosen = np.full(len(open_queries), -1)
        for step_x in (-1, 0, 1):
            for step_y in (-1, 0, 1):
                cell = node_keys(ql, np.maximum(qx // radius + step_x, 0), np.maximum(qy // radius + step_y, 0))
                low = np.searchsorted(self.sorted_cells, cell, "left")
                high = np.searchsorted(self.sorted_cells, cell, "right")
                offset = 0
                while True:
                    active = np.flatnonzero(low + offset < high)
                    if not len(active):
                        break
                    node = self.cell_order[low[active] + offset]
                    inside = ((np.abs(self.x[node] - qx[active]) <= radius[active])
                              & (np.abs(self.y[node] - qy[active]) <= radius[active]))
                    better = inside & (self.rank[node] < best_rank[active])
                    best_rank[active[better]] = self.rank[node[better]]
                    chosen[active[better]] = node[better]
                    offset += 1
        best[open_queries] = chosen
        return best


# Network

def routing_levels(layers):
    """Level of each routing layer from 1 up, and the cut layer above each level."""
    levels = {}
    cut_above = {}
    for layer in layers:
        if layer["type"] == "ROUTING":
            levels[layer["name"]] = len(levels) + 1
        elif levels:
            cut_above[len(levels)] = layer["name"]
    return levels, cut_above


def effective_cuts(layer, width, height):
    """Cuts that one cut rectangle counts for; a bar cut counts as its cut class says."""
    for class_width, class_length, cuts in layer["cut_classes"]:
        if width == class_width and class_length in (None, height):
            return cuts
        if height == class_width and class_length in (None, width):
            return cuts
    return 1


def via_cut_points(rects, layer_info, levels, min_pitch):
    """Levels below and above a via, and its cut nodes as (dx, dy, cuts) about its origin.

    A via smaller than the node pitch of both of its layers is one node with all of its
    cuts, and a larger one has a node on every cut.
    """
    routing = [r for r in rects if r[0] in levels]
    bottom = min(levels[r[0]] for r in routing)
    top = max(levels[r[0]] for r in routing)
    cuts = [((a + c) // 2, (b + d) // 2, effective_cuts(layer_info[layer], c - a, d - b))
            for layer, a, b, c, d in rects if layer not in levels]
    span = max(max(r[3] for r in rects) - min(r[1] for r in rects),
               max(r[4] for r in rects) - min(r[2] for r in rects))
    if span < min(min_pitch[bottom], min_pitch[top]):
        return bottom, top, [(0, 0, sum(cut[2] for cut in cuts))]
    return bottom, top, cuts


def via_cut_counts(net, table, design, layer_info, levels, min_pitch, lower, upper):
    """Cuts of every via edge, from the nodes that each cut of each via ended on."""
    if not len(lower):
        return np.zeros(0), 0
    by_name = {}
    for name, x, y in design["via_places"][net]:
        by_name.setdefault(name, []).append((x, y))
    if not by_name:
        raise InputError(f"{net}: the current file has via edges but the DEF places no vias")
    points = {"bottom": [], "top": [], "x": [], "y": [], "cuts": []}
    for name, places in by_name.items():
        bottom, top, offsets = via_cut_points(design["vias"][name], layer_info, levels, min_pitch)
        places = np.array(places, dtype=np.int64)
        offsets = np.array(offsets, dtype=np.int64)
        count = len(places) * len(offsets)
        points["bottom"].append(np.full(count, bottom))
        points["top"].append(np.full(count, top))
        points["x"].append((places[:, None, 0] + offsets[None, :, 0]).ravel())
        points["y"].append((places[:, None, 1] + offsets[None, :, 1]).ravel())
        points["cuts"].append(np.tile(offsets[:, 2], len(places)))
    points = {key: np.concatenate(value) for key, value in points.items()}

    below = table.absorber(points["bottom"], points["x"], points["y"])
    above = table.absorber(points["top"], points["x"], points["y"])
    if np.any((below < 0) | (above < 0)):
        raise InputError(f"{net}: {np.count_nonzero((below < 0) | (above < 0))} via cuts reach no node")
    size = len(table.keys)
    pairs, pair_index = np.unique(below * size + above, return_inverse=True)
    pair_cuts = np.bincount(pair_index, weights=points["cuts"])
    wanted = lower * size + upper
    found = np.minimum(np.searchsorted(pairs, wanted), len(pairs) - 1)
    matched = pairs[found] == wanted
    if not matched.all():
        lost = np.flatnonzero(~matched)[0]
        raise InputError(f"{net}: {np.count_nonzero(~matched)} via edges meet no via, the first from "
                         f"{describe_node(table.keys[lower[lost]], table.names)} to "
                         f"{describe_node(table.keys[upper[lost]], table.names)}")
    if len(np.unique(found)) != len(pairs):
        raise InputError(f"{net}: {len(pairs) - len(np.unique(found))} via cuts join nodes that no edge joins")
    return pair_cuts[found], len(points["x"])


def build_network(net, ends, amps, design, macro_lef, layers, levels, cut_above, ohms):
    layer_info = {layer["name"]: layer for layer in layers}
    names = {level: name for name, level in levels.items()}
    top_level = max(levels.values())
    min_pitch = np.zeros(top_level + 1, dtype=np.int64)
    for name, level in levels.items():
        min_pitch[level] = min(MAX_NODE_PITCH, NODE_PITCH_TRACKS * max(1, layer_info[name]["pitch"]))

    # edges with the lower level first
    (l0, x0, y0), (l1, x1, y1) = ends
    swap = l0 > l1
    l0, l1 = np.where(swap, l1, l0), np.where(swap, l0, l1)
    x0, x1 = np.where(swap, x1, x0), np.where(swap, x0, x1)
    y0, y1 = np.where(swap, y1, y0), np.where(swap, y0, y1)
    if np.any(l1 - l0 > 1):
        raise InputError(f"{net}: an edge skips a level")
    edge_count = len(amps)
    keys, inverse = np.unique(np.concatenate([node_keys(l0, x0, y0), node_keys(l1, x1, y1)]),
                              return_inverse=True)
    first, second = inverse[:edge_count], inverse[edge_count:]

    # shape of every node and every metal edge
    shapes = net_shapes(net, design, macro_lef, levels)
    node_level, node_x, node_y = split_keys(keys)
    node_shape = shapes.largest_holding(node_level, node_x, node_y, node_x, node_y)
    if np.any(node_shape < 0):
        lost = np.flatnonzero(node_shape < 0)[0]
        raise InputError(f"{net}: node {describe_node(keys[lost], names)} lies on no wire, via or pin")
    metal = l0 == l1
    edge_shape = np.full(edge_count, -1)
    edge_shape[metal] = shapes.largest_holding(l0[metal], x0[metal], y0[metal], x1[metal], y1[metal])
    if np.any(metal & (edge_shape < 0)):
        lost = np.flatnonzero(metal & (edge_shape < 0))[0]
        raise InputError(f"{net}: the edge from {describe_node(keys[first[lost]], names)} to "
                         f"{describe_node(keys[second[lost]], names)} lies on no single shape")

    # merge order: centre-line nodes first
    centre = shapes.rects[node_shape]
    on_centre = (node_x == (centre[:, 1] + centre[:, 3]) // 2) | (node_y == (centre[:, 2] + centre[:, 4]) // 2)
    rank = node_keys(np.where(on_centre, 0, 1), node_x, node_y)
    table = NodeTable(keys, names, np.maximum(min_pitch // 2, 1), rank)

    # Metal, long side of the edge over the width of its shape across that side. An edge
    # that runs across its shape, as between two cut nodes inside a mesh crossing, takes
    # the shape's length as its width. The IR analysis does the same.
    sheet = np.array([ohms.get(names.get(level), np.nan) for level in range(top_level + 1)])
    if np.isnan(sheet[np.unique(l0[metal])]).any():
        raise InputError(f"{net}: a layer of the grid has no sheet resistance in the ohms line")
    rect = shapes.rects[edge_shape[metal]]
    dx, dy = np.abs(x1[metal] - x0[metal]), np.abs(y1[metal] - y0[metal])
    width = np.where(dx > dy, rect[:, 4] - rect[:, 2], rect[:, 3] - rect[:, 1])
    ohm = np.zeros(edge_count)
    ohm[metal] = sheet[l0[metal]] * np.maximum(dx, dy) / width

    # vias, ohms per cut over the cuts that ended on the edge's two nodes
    via = ~metal
    cuts, via_points = via_cut_counts(net, table, design, layer_info, levels, min_pitch, first[via], second[via])
    per_cut = np.array([ohms.get(cut_above.get(level), np.nan) for level in range(top_level + 1)])
    if np.isnan(per_cut[np.unique(l0[via])]).any():
        raise InputError(f"{net}: a cut layer of the grid has no resistance in the ohms line")
    ohm[via] = per_cut[l0[via]] / cuts

    # part of the grid, for the split and the model check
    part = np.full(edge_count, "", dtype=object)
    for (lower_layer, upper_layer), name in LAYER_PARTS.items():
        if lower_layer in levels and upper_layer in levels:
            part[(l0 == levels[lower_layer]) & (l1 == levels[upper_layer])] = name
    m8, m9 = levels.get("M8"), levels.get("M9")
    if m8 is None or m9 is None:
        raise InputError("the technology has no M8 or M9")
    upper_mesh = (l0 >= m8) & (l1 <= m9) & ~((l0 == m9) & (l1 == m9))
    m8_end = np.where(l0 == m8, first, second)[upper_mesh]
    part[upper_mesh] = np.where(shapes.kind[node_shape[m8_end]] == "wire", "mesh_m8", "stack")
    if np.any(part == ""):
        raise InputError(f"{net}: an edge belongs to no part of the grid")
    metal_names = np.array([names.get(level, "") for level in range(top_level + 1)])
    cut_names = np.array([cut_above.get(level, "") for level in range(top_level + 1)])

    return {
        "net": net, "keys": keys, "names": names, "first": first, "second": second, "amps": amps,
        "ohm": ohm, "part": part, "check_class": np.where(metal, metal_names[l0], cut_names[l0]),
        "table": table, "via_points": via_points,
    }


# Held nodes

def terminal_nodes(network, terminals, macros, macro_lef, levels):
    """Node of every terminal row, and the rows of the extra nodes of macros.

    The voltage file places an SRAM's terminal at the middle of the macro on M1, which is
    only the point that ties its pins together. Every M4 supply stripe of the SRAM joins
    that point with next to no resistance, so we hold the node at the centre of each stripe.
    """
    instances, level, x, y, _ = terminals
    table = network["table"]
    node = table.absorber(level, x, y)
    terminal_of = np.arange(len(instances))
    extra_nodes, extra_rows = [], []
    for row, name in enumerate(instances):
        if name not in macros:
            continue
        master, macro_x, macro_y, orientation = macros[name]
        pins = macro_pin_rects(macro_lef[master], network["net"], macro_x, macro_y, orientation)
        if not pins:
            raise InputError(f"macro {name} has no {network['net']} pin")
        found = table.absorber([levels[p[0]] for p in pins], [(p[1] + p[3]) // 2 for p in pins],
                               [(p[2] + p[4]) // 2 for p in pins])
        node[row] = found[0]
        extra_nodes.append(found[1:])
        extra_rows.append(np.full(len(found) - 1, row))
    node = np.concatenate([node] + extra_nodes)
    terminal_of = np.concatenate([terminal_of] + extra_rows)
    if np.any(node < 0):
        row = terminal_of[np.flatnonzero(node < 0)[0]]
        raise InputError(f"{network['net']}: terminal {instances[row]} at "
                         f"({x[row] / 1000:.3f}, {y[row] / 1000:.3f}) matches no node")
    return node, terminal_of


def source_nodes(network, sources, levels):
    level, x, y = split_keys(network["keys"])
    inside = np.zeros(len(level), dtype=bool)
    for layer, (x1, y1, x2, y2) in sources:
        inside |= (level == levels[layer]) & (x >= x1) & (x <= x2) & (y >= y1) & (y <= y2)
    if not inside.any():
        raise InputError(f"{network['net']}: no node lies in a feed box")
    return np.flatnonzero(inside)


# Solve

def solve_free_nodes(network, fixed, fixed_volts):
    """Conjugate gradients with a Jacobi preconditioner over the nodes that are not held."""
    first, second = network["first"], network["second"]
    conductance = 1.0 / network["ohm"]
    size = len(network["keys"])
    free = np.ones(size, dtype=bool)
    free[fixed] = False

    def product(volts):
        flow = conductance * (volts[first] - volts[second])
        result = np.bincount(first, flow, size) - np.bincount(second, flow, size)
        result[~free] = 0.0
        return result

    held = np.zeros(size)
    held[fixed] = fixed_volts
    right = -product(held)
    diagonal = np.bincount(first, conductance, size) + np.bincount(second, conductance, size)
    inverse = np.where(free & (diagonal > 0), 1.0 / np.where(diagonal > 0, diagonal, 1.0), 0.0)

    # stop when no node's residual current would move it by more than the tolerance
    guess = np.where(free, fixed_volts.mean(), 0.0)
    residual = right - product(guess)
    step = inverse * residual
    direction = step.copy()
    rho = residual @ step
    for iteration in range(1, SOLVE_ITERATIONS + 1):
        moved = product(direction)
        alpha = rho / (direction @ moved)
        guess += alpha * direction
        residual -= alpha * moved
        step = inverse * residual
        if np.abs(step).max() < SOLVE_TOLERANCE_VOLTS:
            break
        rho, rho_old = residual @ step, rho
        direction = step + (rho / rho_old) * direction
    else:
        raise InputError(f"{network['net']}: the solve did not reach {SOLVE_TOLERANCE_VOLTS:g} V "
                         f"in {SOLVE_ITERATIONS} iterations")
    true_residual = np.abs(inverse * (right - product(guess))).max()
    if true_residual > 10 * SOLVE_TOLERANCE_VOLTS:
        raise InputError(f"{network['net']}: the solve drifted to a residual of {true_residual:.1e} V")
    return np.where(free, guess, held), iteration, true_residual


# Worst path

def adjacency(network):
    first, second = network["first"], network["second"]
    ends = np.concatenate([first, second])
    order = np.argsort(ends, kind="stable")
    start = np.searchsorted(ends[order], np.arange(len(network["keys"]) + 1))
    others = np.concatenate([second, first])[order]
    edges = np.concatenate([np.arange(len(first))] * 2)[order]
    return start, others, edges


def climb(network, volts, start_node, sources, sign, links):
    """Nodes and edges from a pin to a feed point, each step along the edge that brings the
    most current into the node, so the walk follows the supply current back to its source.

    Terminal voltages come rounded to 1 uV, so a rail can show a flat stretch or a dip of
    that size. The walk therefore accepts a step back of up to ROUNDING_VOLTS, and where it
    runs into a dead end it backs up to the last node with another way on.
    """
    start, others, edges = links
    conductance = 1.0 / network["ohm"]
    is_source = np.zeros(len(volts), dtype=bool)
    is_source[sources] = True
    visited = {start_node}
    path, steps = [start_node], []
    while not is_source[path[-1]]:
        node = path[-1]
        around = slice(start[node], start[node + 1])
        neighbours = others[around]
        inflow = conductance[edges[around]] * sign * (volts[neighbours] - volts[node])
        rise = sign * (volts[neighbours] - volts[node])
        choices = [k for k in np.argsort(-inflow)
                   if neighbours[k] not in visited and rise[k] >= -ROUNDING_VOLTS]
        if len(visited) > 200000:
            raise InputError(f"{network['net']}: the path finds no feed point from "
                             f"{describe_node(network['keys'][start_node], network['names'])}")
        if not choices:
            if len(path) == 1:
                raise InputError(f"{network['net']}: the path stalls at "
                                 f"{describe_node(network['keys'][node], network['names'])}")
            path.pop()
            steps.pop()
            continue
        best = int(choices[0])
        visited.add(int(neighbours[best]))
        steps.append(edges[start[node] + best])
        path.append(int(neighbours[best]))
    return path, steps


def pin_start(network, volts, nodes, sign, links):
    """Of the pin nodes of one SRAM, all at one voltage, the one that draws the most current."""
    start, others, edges = links
    conductance = 1.0 / network["ohm"]
    drawn = []
    for node in nodes:
        around = slice(start[node], start[node + 1])
        drawn.append(sign * np.sum(conductance[edges[around]] * (volts[others[around]] - volts[node])))
    return nodes[int(np.argmax(drawn))]


def split_lines(network, volts, path, steps, sign, feed_volts, supply):
    names, keys = network["names"], network["keys"]
    drops = {part: 0.0 for part, _ in PARTS}
    for edge, a, b in zip(steps, path, path[1:]):
        drops[network["part"][edge]] += sign * (volts[b] - volts[a])
    total = sign * (volts[path[-1]] - volts[path[0]])

    # path, by the first and last node of each run on one layer
    lines = [f"{'layer':6} {'x um':>9} {'y um':>9} {'volts':>9}"]
    level, x, y = split_keys(keys[path])
    turns = [i for i in range(1, len(path)) if level[i] != level[i - 1]]
    for i in sorted({0, len(path) - 1} | set(turns) | {i - 1 for i in turns}):
        lines.append(f"{names[int(level[i])]:6} {x[i] / 1000:9.3f} {y[i] / 1000:9.3f} {volts[path[i]]:9.6f}")
    lines.append(f"({len(path)} nodes; a run on one layer is shown by its two ends)")
    lines.append("")

    lines.append(f"{'part':36} {'mV':>7} {'% of supply':>12}")
    for part, label in PARTS:
        lines.append(f"{label:36} {drops[part] * 1000:7.2f} {100 * drops[part] / supply:12.2f}")
    lines.append(f"{'total, feed point to pin':36} {total * 1000:7.2f} {100 * total / supply:12.2f}")

    # the M9 node straight above the pin, for comparison
    m9 = np.flatnonzero(split_keys(keys)[0] == level.max())
    _, m9_x, m9_y = split_keys(keys[m9])
    above = m9[np.argmin((m9_x - x[0]) ** 2 + (m9_y - y[0]) ** 2)]
    above_drop = sign * (feed_volts - volts[above])
    lines.append(f"The M9 node above the pin, at {describe_node(keys[above], names)}, is "
                 f"{above_drop * 1000:.2f} mV from the feed voltage, and the other "
                 f"{(total - above_drop) * 1000:.2f} mV lies below it.")
    lines.append("")
    return lines


# Report sections

def model_check(network, volts):
    """Ratio of the model's edge current to the current file's, by layer.

    A median that strays from 1 on edges well above the voltage rounding means that the
    resistances are wrong, and then a split would mislead, so we stop.
    """
    lines = [f"{'':6} {'all edges with current':>32}   {'edges that drop 10 uV or more':>32}",
             f"{'class':6} {'edges':>8} {'median':>7} {'p5':>7} {'p95':>7}   "
             f"{'edges':>8} {'median':>7} {'p5':>7} {'p95':>7}"]
    amps = network["amps"]
    carried = amps > 0
    model = np.abs(volts[network["first"]] - volts[network["second"]]) / network["ohm"]
    ratio = model / np.where(carried, amps, 1.0)
    large = carried & (amps * network["ohm"] >= CHECK_DROP_VOLTS)
    classes = sorted(set(network["check_class"]), key=lambda c: (c[0] == "V", int(c[1:]) if c[1:].isdigit() else 0))
    failed = []
    for name in classes:
        row = f"{name:6}"
        for chosen in (carried, large):
            values = ratio[chosen & (network["check_class"] == name)]
            if not len(values):
                row += f" {0:8d} {'-':>7} {'-':>7} {'-':>7}  "
                continue
            p5, median, p95 = np.percentile(values, [5, 50, 95])
            row += f" {len(values):8d} {median:7.3f} {p5:7.3f} {p95:7.3f}  "
            if chosen is large and abs(median - 1) > CHECK_MEDIAN_LIMIT:
                failed.append(f"{name} {median:.3f}")
        lines.append(row.rstrip())
    if failed:
        raise InputError(f"{network['net']}: the model does not match the current file, median ratio "
                         + ", ".join(failed) + "\n" + "\n".join(lines))
    return lines


def drop_map(terminals, die, sign, supply, sources):
    _, _, x, y, volts = terminals
    drop = (supply - volts) * 1000 if sign > 0 else volts * 1000
    size = GRID_SQUARE_UM * 1000
    columns = math.ceil((die[2] - die[0]) / size)
    rows = math.ceil((die[3] - die[1]) / size)
    row_of = np.minimum((y - die[1]) // size, rows - 1).astype(int)
    column_of = np.minimum((x - die[0]) // size, columns - 1).astype(int)
    worst = np.full(rows * columns, -np.inf)
    np.maximum.at(worst, row_of * columns + column_of, drop)
    worst = worst.reshape(rows, columns)
    fed = np.zeros((rows, columns), dtype=bool)
    for _, (x1, y1, x2, y2) in sources:
        fed[min(int(((y1 + y2) / 2 - die[1]) // size), rows - 1),
            min(int(((x1 + x2) / 2 - die[0]) // size), columns - 1)] = True

    lines = ["y um \\ x um" + "".join(f"{column * GRID_SQUARE_UM:7.0f}" for column in range(columns))]
    for row in reversed(range(rows)):
        cells = [(f"{'-':>6}" if np.isinf(worst[row, column]) else f"{worst[row, column]:6.1f}")
                 + ("*" if fed[row, column] else " ") for column in range(columns)]
        lines.append(f"{row * GRID_SQUARE_UM:11.0f}" + "".join(cells).rstrip())
    return lines


def power_split(signoff, macro_masters):
    try:
        figures = json.loads((signoff / "report.json").read_text())["figures"]
    except (ValueError, KeyError):
        raise InputError("report.json has no figures") from None
    wanted = ["power_mw", "clock_power_mw", "macro_power_mw", "sequential_power_mw",
              "combinational_power_mw", "internal_power_mw", "switching_power_mw",
              "leakage_power_mw", "ir_drop_pct", "ir_drop_mv"]
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"report.json lacks {', '.join(missing)}")

    macro_watts = 0.0
    macro_count = 0
    with open(signoff / "power" / "instances.tsv") as table:
        reader = csv.reader(table, delimiter="\t")
        header = next(reader, [])
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            raise InputError(f"instances.tsv: unexpected header {header}")
        total_column = header.index("total_w")
        for number, row in enumerate(reader, 2):
            try:
                if len(row) != len(header):
                    raise ValueError
                watts = float(row[total_column])
            except ValueError:
                raise InputError(f"instances.tsv:{number}: cannot read {row}") from None
            if row[1] in macro_masters:
                macro_watts += watts
                macro_count += 1

    liberty_mw = macro_watts * 1000
    rest = figures["power_mw"] - figures["clock_power_mw"] - figures["macro_power_mw"]
    lines = [f"{'figure':46} {'mW':>8}"]
    for label, value in (("total (power_mw)", figures["power_mw"]),
                         ("clock (clock_power_mw)", figures["clock_power_mw"]),
                         ("SRAMs (macro_power_mw)", figures["macro_power_mw"]),
                         ("rest", rest),
                         ("  sequential_power_mw", figures["sequential_power_mw"]),
                         ("  combinational_power_mw", figures["combinational_power_mw"]),
                         ("internal_power_mw", figures["internal_power_mw"]),
                         ("switching_power_mw", figures["switching_power_mw"]),
                         ("leakage_power_mw", figures["leakage_power_mw"]),
                         (f"{macro_count} SRAMs by Liberty (instances.tsv)", liberty_mw),
                         (f"{macro_count} SRAMs x {MACRO_EXTRA_MW:.1f} mW added for the IR analysis",
                          macro_count * MACRO_EXTRA_MW)):
        lines.append(f"{label:46} {value:8.2f}")
    lines.append("")
    lines.append(f"macro_power_mw less the Liberty SRAM power is {figures['macro_power_mw'] - liberty_mw:.2f} mW, "
                 f"against {macro_count * MACRO_EXTRA_MW:.2f} mW for the added SRAM power. The report gives "
                 f"{figures['ir_drop_mv']:.3f} mV ({figures['ir_drop_pct']:.2f} %) as the worst drop.")
    return lines, figures, macro_count


# Nets

def analyse_net(net, arguments, design, layers, levels, cut_above, macro_lef, power_mw):
    ir_dir = arguments.signoff / "ir"
    ohms, sources = read_analysis_settings(ir_dir / f"{net}.tcl")
    ends_first, ends_second, amps = read_currents(ir_dir / f"{net}.current.csv", levels)
    terminals = read_voltages(ir_dir / f"{net}.voltage.csv", net, levels)
    sign = 1 if design["uses"][net] == "POWER" else -1
    supply = arguments.supply
    feed_volts = supply if sign > 0 else 0.0
    network = build_network(net, (ends_first, ends_second), amps, design, macro_lef, layers, levels, cut_above, ohms)

    # terminals at their reported voltage, feed points at the supply
    node, terminal_of = terminal_nodes(network, terminals, design["macros"], macro_lef, levels)
    instances, _, _, _, terminal_volts = terminals
    size = len(network["keys"])
    high = np.full(size, -np.inf)
    low = np.full(size, np.inf)
    np.maximum.at(high, node, terminal_volts[terminal_of])
    np.minimum.at(low, node, terminal_volts[terminal_of])
    held = np.flatnonzero(np.isfinite(high))
    feeds = source_nodes(network, sources, levels)
    if np.intersect1d(held, feeds).size:
        raise InputError(f"{net}: a terminal node lies in a feed box")
    fixed = np.concatenate([held, feeds])
    fixed_volts = np.concatenate([(high[held] + low[held]) / 2, np.full(len(feeds), feed_volts)])
    volts, iterations, residual = solve_free_nodes(network, fixed, fixed_volts)

    flow = (volts[network["first"]] - volts[network["second"]]) / network["ohm"]
    feed_current = np.bincount(network["second"], flow, size) - np.bincount(network["first"], flow, size)
    lines = [f"== {net} ==", ""]
    lines.append(f"The grid has {size} nodes and {len(amps)} edges. {len(instances)} terminals hold "
                 f"{len(held)} nodes (terminals that share a node differ by up to "
                 f"{(high[held] - low[held]).max() * 1e6:.1f} uV), and {len(feeds)} nodes in the "
                 f"{len(sources)} feed boxes are held at {feed_volts:.2f} V. All {network['via_points']} "
                 f"via cut nodes land on edges of the current file.")
    lines.append(f"The solve took {iterations} iterations, leaving no node more than {residual:.1e} V from balance. "
                 f"{abs(feed_current[feeds].sum()) * 1000:.2f} mA enter at the feed points, against "
                 f"{power_mw / supply:.2f} mA for power_mw at {supply:.2f} V.")
    lines.append("")
    lines.append("Model check, |V0 - V1| / R over the current in the current file. The terminal voltages "
                 "are rounded to 1 uV, so only the right-hand columns test the resistances.")
    lines += model_check(network, volts)
    lines.append("")

    # worst terminal, then the worst of the other kind
    links = adjacency(network)
    is_macro = np.array([name in design["macros"] for name in instances])
    badness = -sign * terminal_volts
    worst = int(np.argmax(badness))
    other_kind = np.flatnonzero(is_macro != is_macro[worst])
    chosen = [worst] + ([int(other_kind[np.argmax(badness[other_kind])])] if len(other_kind) else [])
    for row in chosen:
        kind = "SRAM" if is_macro[row] else "standard cell"
        start_node = (pin_start(network, volts, node[terminal_of == row], sign, links)
                      if is_macro[row] else node[row])
        path, steps = climb(network, volts, start_node, feeds, sign, links)
        rank = "worst terminal" if row == worst else f"worst {kind} terminal"
        lines.append(f"{net} {rank}: {instances[row]} ({kind}) at {terminal_volts[row]:.6f} V, "
                     f"{abs(feed_volts - terminal_volts[row]) * 1000:.2f} mV from the feed voltage")
        lines.append("")
        lines += split_lines(network, volts, path, steps, sign, feed_volts, supply)

    lines.append(f"{net} worst drop in mV per {GRID_SQUARE_UM:.0f} um square, from the terminal voltages, "
                 "with north at the top and * on a square with a feed point:")
    lines += drop_map(terminals, design["die"], sign, supply, sources)
    lines.append("Feed points (um): " + ", ".join(
        f"({(x1 + x2) / 2000:.2f}, {(y1 + y2) / 2000:.2f})" for _, (x1, y1, x2, y2) in sources))
    lines.append("")
    return lines


def main():
    arguments = parse_arguments()
    try:
        inputs = [arguments.def_file, arguments.signoff / "report.json", arguments.signoff / "power" / "instances.tsv"]
        inputs += [arguments.signoff / "ir" / f"{net}.{kind}" for net in arguments.nets
                   for kind in ("tcl", "current.csv", "voltage.csv")]
        for path in inputs + arguments.lef:
            if not path.is_file():
                raise InputError(f"missing {path}")

        layers = read_technology_lef(arguments.lef[0])
        levels, cut_above = routing_levels(layers)
        macro_lef = {}
        for path in arguments.lef[1:]:
            macro_lef.update(read_macro_lef(path))
        if not macro_lef:
            raise InputError("no macro LEF follows the technology LEF")
        design = read_def(arguments.def_file, arguments.nets, list(macro_lef))
        power_lines, figures, macro_count = power_split(arguments.signoff, set(macro_lef))
        if macro_count != len(design["macros"]):
            raise InputError(f"instances.tsv lists {macro_count} macros and the DEF places {len(design['macros'])}")

        lines = [f"Static IR drop split of {arguments.signoff}", f"Layout {arguments.def_file}", ""]
        for net in arguments.nets:
            lines += analyse_net(net, arguments, design, layers, levels, cut_above, macro_lef, figures["power_mw"])
        lines += ["== Workload power ==", ""] + power_lines
    except (InputError, OSError) as error:
        sys.exit(f"ir_split: {error}")

    text = "\n".join(lines) + "\n"
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
