#!/usr/bin/env python3
"""Static IR drop of the top's supply grid with each partition's current drawn along its M6 straps.

The drop of the top's grid is added to the drop of the partition's own sign-off run for each rail and
held to the limit of the plan. Exit 0 on pass, 1 on fail and 2 when an input can't be read in full.
"""
import argparse
import json
import os
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

# one thread for the vector products, so that the check keeps to its share of the machine
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

# The M2 rails share the current of the top's own cells among its M5 straps. Without them each
# strap drew only its nearest cells, which overstated the drop in the north of the hub. M1, which
# lies under M2 along every rail, is left out.
MODEL_BOTTOM = "M2"
MODEL_TOP = "M9"
PARTITION_GRID = "M5"
PARTITION_MASTER = "drumfish_chan"
BIN = 5000


class InputError(Exception):
    pass


def statements(path, sections):
    """Yield (section, statement tokens) for the DEF sections named, stopping after the last one."""
    pending = set(sections)
    section = None
    tokens = []
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("UNITS", "DIEAREA"):
                    yield words[0], words
                elif words[0] in pending:
                    section = words[0]
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    break
                if not pending:
                    break
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if tokens:
                    raise InputError(f"{path}: unterminated statement at the end of {section}")
                pending.discard(section)
                section = None
                if not pending:
                    break
                continue
            for word in words:
                if word == ";":
                    yield section, tokens
                    tokens = []
                elif word.endswith(";") and not word.startswith("("):
                    tokens.append(word[:-1])
                    yield section, tokens
                    tokens = []
                else:
                    tokens.append(word)
    if pending:
        raise InputError(f"{path}: no section {', '.join(sorted(pending))}")


def read_tech_lef(path):
    """Layer order, cut classes and the plain vias of the technology LEF."""
    order = []
    classes = defaultdict(list)
    vias = {}
    layer = None
    via = None
    via_layer = None
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    for line in lines:
        words = line.replace('"', " ").split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
            continue
        if layer and words[0] == "TYPE" and words[1].rstrip(";") in ("ROUTING", "CUT") and layer not in order:
            order.append(layer)
        if layer and words[0] == "CUTCLASS" and "WIDTH" in words and "LENGTH" in words:
            width = float(words[words.index("WIDTH") + 1])
            length = float(words[words.index("LENGTH") + 1].rstrip(";"))
            cuts = int(words[words.index("CUTS") + 1].rstrip(";")) if "CUTS" in words else 1
            classes[layer].append((width, length, cuts))
        if words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
        if words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = defaultdict(list)
            continue
        if via is not None:
            if words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT" and via_layer:
                vias[via][via_layer].append(tuple(float(v) for v in words[1:5]))
            elif words[0] == "END" and words[1:2] == [via]:
                via = None
                via_layer = None
    if not order:
        raise InputError(f"{path}: no routing or cut layers")
    return order, classes, vias


def class_cuts(classes, layer, width, length):
    """Cuts that one drawn cut counts for, by the kit's cut classes."""
    low, high = sorted((width, length))
    for class_width, class_length, cuts in classes.get(layer, []):
        if abs(low - class_width) < 1e-4 and abs(high - class_length) < 1e-4:
            return cuts
    return 1


def via_table(def_vias, tech_vias, order, classes, units):
    """Bottom metal, cut layer, top metal and cut count of every via the DEF can name."""
    table = {}

    def from_rects(name, rects):
        cut_layers = [layer for layer in rects if layer.startswith("V")]
        metals = [layer for layer in rects if layer in order and not layer.startswith("V")]
        if len(cut_layers) != 1 or len(metals) != 2:
            raise InputError(f"via {name}: expected one cut and two metals, got {sorted(rects)}")
        cut = cut_layers[0]
        bottom, top = sorted(metals, key=order.index)
        cuts = sum(class_cuts(classes, cut, abs(r[2] - r[0]), abs(r[3] - r[1])) for r in rects[cut])
        table[name] = (bottom, cut, top, cuts)

    for name, rects in tech_vias.items():
        from_rects(name, rects)
    for name, tokens in def_vias.items():
        if "VIARULE" in tokens:
            bottom, cut, top = tokens[tokens.index("LAYERS") + 1:tokens.index("LAYERS") + 4]
            size = tokens[tokens.index("CUTSIZE") + 1:tokens.index("CUTSIZE") + 3]
            rows, columns = (1, 1)
            if "ROWCOL" in tokens:
                rows, columns = (int(v) for v in tokens[tokens.index("ROWCOL") + 1:tokens.index("ROWCOL") + 3])
            each = class_cuts(classes, cut, int(size[0]) / units, int(size[1]) / units)
            table[name] = (bottom, cut, top, rows * columns * each)
        else:
            rects = defaultdict(list)
            position = 0
            while position < len(tokens):
                if tokens[position] == "RECT":
                    layer = tokens[position + 1]
                    numbers = [v for v in tokens[position + 2:position + 10] if v not in "()"]
                    rects[layer].append(tuple(int(v) / units for v in numbers[:4]))
                    position += 10
                elif tokens[position] in ("+", "MASK"):
                    position += 1
                elif tokens[position] == "POLYGON":
                    raise InputError(f"via {name}: polygons are not read")
                else:
                    position += 1
            from_rects(name, rects)
    return table


def read_top_def(path):
    """Units, die, via definitions, placements and the supply nets' wires and vias of the top."""
    units = None
    die = None
    def_vias = {}
    components = {}
    wires = []
    vias = []
    for section, tokens in statements(path, ("VIAS", "COMPONENTS", "SPECIALNETS")):
        if section == "UNITS":
            units = int(tokens[3])
        elif section == "DIEAREA":
            numbers = [int(v) for v in tokens if re.fullmatch(r"-?\d+", v)]
            if len(numbers) != 4:
                raise InputError(f"{path}: a DIEAREA that is not a rectangle")
            die = numbers
        elif section == "VIAS":
            if tokens and tokens[0] == "-":
                def_vias[tokens[1]] = tokens[2:]
        elif section == "COMPONENTS":
            if not tokens or tokens[0] != "-":
                continue
            name, master = re.sub(r"\\(.)", r"\1", tokens[1]), tokens[2]
            for keyword in ("PLACED", "FIXED", "COVER"):
                if keyword in tokens:
                    at = tokens.index(keyword)
                    components[name] = (master, int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5])
                    break
        elif section == "SPECIALNETS":
            if tokens and tokens[0] == "-":
                special_net(path, tokens, wires, vias)
    if units is None or die is None:
        raise InputError(f"{path}: no UNITS or DIEAREA line")
    return units, die, def_vias, components, wires, vias


NET_KEYWORDS = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "PATTERN": 1, "VOLTAGE": 1, "ESTCAP": 1, "ORIGINAL": 1,
                "FIXEDBUMP": 0}


def special_net(path, tokens, wires, vias):
    """Wires (net, layer, width, x1, y1, x2, y2, shape) and vias (net, name, x, y) of one net."""
    net = tokens[1]
    position = 2
    while position < len(tokens) and tokens[position] != "+":
        position += 1
    while position < len(tokens):
        if tokens[position] != "+":
            raise InputError(f"{path}: net {net}: unparsed '{tokens[position]}'")
        keyword = tokens[position + 1]
        position += 2
        if keyword in NET_KEYWORDS:
            position += NET_KEYWORDS[keyword]
        elif keyword in ("ROUTED", "FIXED", "COVER"):
            position = routing(path, net, tokens, position, wires, vias)
        elif keyword == "RECT":
            layer = tokens[position]
            numbers = [int(v) for v in tokens[position + 1:position + 9] if v not in "()"]
            x1, y1, x2, y2 = numbers[:4]
            if x2 - x1 >= y2 - y1:
                wires.append((net, layer, abs(y2 - y1), min(x1, x2), (y1 + y2) // 2, max(x1, x2), (y1 + y2) // 2, "RECT"))
            else:
                wires.append((net, layer, abs(x2 - x1), (x1 + x2) // 2, min(y1, y2), (x1 + x2) // 2, max(y1, y2), "RECT"))
            position += 9
        else:
            raise InputError(f"{path}: net {net}: unparsed '+ {keyword}'")


def routing(path, net, tokens, position, wires, vias):
    """Read wiring from ROUTED to the end of its last NEW part; return the position after it."""
    while True:
        layer = tokens[position]
        width = int(tokens[position + 1])
        position += 2
        shape = ""
        points = []
        while position < len(tokens):
            word = tokens[position]
            if word == "+" and tokens[position + 1] in ("SHAPE", "STYLE", "MASK"):
                if tokens[position + 1] == "SHAPE":
                    shape = tokens[position + 2]
                position += 3
            elif word == "(":
                end = tokens.index(")", position)
                fields = tokens[position + 1:end]
                if len(fields) not in (2, 3):
                    raise InputError(f"{path}: net {net}: unparsed point {' '.join(fields)}")
                x = points[-1][0] if fields[0] == "*" else int(fields[0])
                y = points[-1][1] if fields[1] == "*" else int(fields[1])
                points.append((x, y))
                position = end + 1
            elif word in ("NEW", "+"):
                break
            elif word == "DO":
                raise InputError(f"{path}: net {net}: via arrays (DO ... BY) are not read")
            else:
                if not points:
                    raise InputError(f"{path}: net {net}: via {word} without a point")
                vias.append((net, word, points[-1][0], points[-1][1]))
                position += 1
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if x1 != x2 and y1 != y2:
                raise InputError(f"{path}: net {net}: diagonal wire on {layer}")
            wires.append((net, layer, width, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), shape))
        if position < len(tokens) and tokens[position] == "NEW":
            position += 1
            continue
        return position


def read_macro_lef(path, master, units):
    """Size and supply pin rectangles (pin, layer, box in database units) of one macro."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    start = text.find(f"MACRO {master}")
    end = text.find(f"END {master}", start)
    if start < 0 or end < 0:
        raise InputError(f"{path}: no macro {master}")
    body = text[start:end]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise InputError(f"{path}: {master} has no SIZE")
    width, height = (round(float(v) * units) for v in size.groups())
    pins = []
    for pin in re.finditer(r"\n\s*PIN\s+(\S+)(.*?)\n\s*END\s+\1\b", body, re.S):
        if not re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        layer = None
        for line in pin.group(2).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                if len(words) != 5:
                    raise InputError(f"{path}: pin {pin.group(1)}: unparsed '{line.strip()}'")
                box = [round(float(v) * units) for v in words[1:5]]
                pins.append((pin.group(1), layer, box))
    return width, height, pins


def placed_box(box, origin_x, origin_y, orient, width, height):
    x1, y1, x2, y2 = box
    if orient in ("FN", "S"):
        x1, x2 = width - x2, width - x1
    if orient in ("FS", "S"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "FN", "S", "FS"):
        raise InputError(f"partition orientation {orient} is not handled")
    return x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y


def read_sheet_resistance(order, setrc_path, rcx_path, tech_lef_path):
    """Ohms per square of each modelled metal and ohms per cut of each modelled cut layer, from the kit."""
    widths = {}
    layer = None
    for line in Path(tech_lef_path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif layer and words[:1] == ["WIDTH"] and layer not in widths:
            widths[layer] = float(words[1])
    try:
        setrc = Path(setrc_path).read_text()
        rcx = Path(rcx_path).read_text()
    except OSError as error:
        raise InputError(f"can't read {error.filename}: {error.strerror}")
    per_length = {}
    for name, value in re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", setrc):
        per_length[name] = float(value)
    per_cut = {name: float(value) * 1000 for name, value in
               re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", setrc)}
    # the kit's correlated figures stop at M7; above it the extraction rules' figure at minimum width
    for name in order:
        if name.startswith("M") and name not in per_length:
            match = re.search(rf"Metal {name[1:]} RESOVER 0\s*\nDIST count \d+ width \S+\s*\n\S+ \S+ \S+ (\S+)", rcx)
            if match:
                per_length[name] = float(match.group(1))
    sheet = {}
    for name in modelled(order):
        if name.startswith("V"):
            if name not in per_cut:
                raise InputError(f"no resistance for cut layer {name} in {setrc_path}")
            sheet[name] = per_cut[name]
        else:
            if name not in per_length or name not in widths:
                raise InputError(f"no resistance or width for {name} in the kit's files")
            sheet[name] = per_length[name] * widths[name] * 1000
    return sheet


def modelled(order):
    return order[order.index(MODEL_BOTTOM):order.index(MODEL_TOP) + 1]


def config_value(path, name):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    match = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.M)
    if not match:
        raise InputError(f"{path}: no {name}")
    return float(match.group(1))


def read_instance_power(path):
    power = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"can't read {path}: {error.strerror}")
    if not lines:
        raise InputError(f"{path}: empty")
    header = lines[0].split("\t")
    if "instance" not in header or "total_w" not in header:
        raise InputError(f"{path}: no instance or total_w column")
    name_at, total_at = header.index("instance"), header.index("total_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise InputError(f"{path}:{number}: unparsed line")
        try:
            power[fields[name_at]] = float(fields[total_at])
        except ValueError:
            raise InputError(f"{path}:{number}: unparsed power '{fields[total_at]}'")
    return power


def read_partition_report(path):
    """The partition's power in W and its drop in % of the supply for each net."""
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"can't read {path}: {error}")
    figures = report.get("figures", {})
    if "power_mw" not in figures or "ir_drop_pct" not in figures:
        raise InputError(f"{path}: no power_mw or ir_drop_pct figure")
    drops = defaultdict(lambda: float(figures["ir_drop_pct"]))
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        value = re.match(r"\s*([\d.]+)\s*%", item.get("text", ""))
        if match and value:
            drops[match.group(1)] = float(value.group(1))
    return float(figures["power_mw"]) / 1000, drops


class Grid:
    """Resistor network of one supply net on the modelled layers."""

    def __init__(self, net, layers, sheet):
        self.net = net
        self.layers = layers
        self.sheet = sheet
        self.wires = []
        self.bins = defaultdict(list)
        self.points = []
        self.keys = {}
        self.parent = []
        self.edges = []

    def add_wire(self, layer, width, x1, y1, x2, y2, owner=None):
        horizontal = y1 == y2 and x1 != x2
        if horizontal:
            wire = (layer, True, y1, x1, x2, width / 2, width, owner)
            box = (x1, y1 - width // 2, x2, y1 + width // 2)
        else:
            wire = (layer, False, x1, y1, y2, width / 2, width, owner)
            box = (x1 - width // 2, y1, x1 + width // 2, y2)
        index = len(self.wires)
        self.wires.append(wire)
        self.points.append({wire[3], wire[4]})
        for bx in range(box[0] // BIN, box[2] // BIN + 1):
            for by in range(box[1] // BIN, box[3] // BIN + 1):
                self.bins[(layer, bx, by)].append(index)
        return index

    def box(self, index):
        layer, horizontal, centre, low, high, half, _, _ = self.wires[index]
        if horizontal:
            return low, centre - half, high, centre + half
        return centre - half, low, centre + half, high

    def wires_at(self, layer, x, y):
        found = []
        for index in self.bins.get((layer, x // BIN, y // BIN), []):
            x1, y1, x2, y2 = self.box(index)
            if x1 <= x <= x2 and y1 <= y <= y2:
                found.append(index)
        return found

    def node(self, key):
        if key not in self.keys:
            self.keys[key] = len(self.parent)
            self.parent.append(len(self.parent))
        return self.keys[key]

    def find(self, item):
        root = item
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[item] != root:
            self.parent[item], item = root, self.parent[item]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def point_on(self, index, x, y):
        """Node of a wire at the projection of (x, y) onto its centre line."""
        layer, horizontal, centre, low, high, _, _, _ = self.wires[index]
        along = min(max(x if horizontal else y, low), high)
        self.points[index].add(along)
        return self.node((layer, along, centre) if horizontal else (layer, centre, along))

    def landing(self, layer, x, y):
        """One node for (x, y) on the layer, joined across every wire there; a stub when there is none."""
        found = self.wires_at(layer, x, y)
        if not found:
            return self.node((layer, x, y)), False
        nodes = [self.point_on(index, x, y) for index in found]
        for other in nodes[1:]:
            self.join(nodes[0], other)
        return nodes[0], True

    def connect_layers(self):
        """Join wires of one layer where they touch."""
        seen = set()
        for cell, members in self.bins.items():
            for position, first in enumerate(members):
                for second in members[position + 1:]:
                    if (first, second) in seen:
                        continue
                    seen.add((first, second))
                    a, b = self.box(first), self.box(second)
                    if a[0] > b[2] or b[0] > a[2] or a[1] > b[3] or b[1] > a[3]:
                        continue
                    x = (max(a[0], b[0]) + min(a[2], b[2])) // 2
                    y = (max(a[1], b[1]) + min(a[3], b[3])) // 2
                    self.join(self.point_on(first, x, y), self.point_on(second, x, y))
                    for index, other in ((first, second), (second, first)):
                        layer, horizontal, centre, low, high, _, _, _ = self.wires[index]
                        o = self.wires[other]
                        if o[1] == horizontal and o[2] == centre:
                            for end in (low, high):
                                if o[3] <= end <= o[4]:
                                    self.points[other].add(end)

    def add_via(self, bottom, cut, top, cuts, x, y):
        low, _ = self.landing(bottom, x, y)
        high, _ = self.landing(top, x, y)
        self.edges.append((low, high, cuts / self.sheet[cut]))

    def wire_edges(self):
        for index, (layer, horizontal, centre, _, _, _, width, _) in enumerate(self.wires):
            along = sorted(self.points[index])
            nodes = [self.node((layer, a, centre) if horizontal else (layer, centre, a)) for a in along]
            for (a, first), (b, second) in zip(zip(along, nodes), zip(along[1:], nodes[1:])):
                self.edges.append((first, second, width / (self.sheet[layer] * (b - a))))

    def places(self):
        """(layer, x, y) of every node."""
        found = [None] * len(self.parent)
        for key, index in self.keys.items():
            found[index] = key
        return found

    def wire_nodes(self, select):
        """Nodes on the wires that select(wire) takes."""
        found = set()
        for index, wire in enumerate(self.wires):
            if select(wire):
                layer, horizontal, centre = wire[:3]
                found.update(self.node((layer, along, centre) if horizontal else (layer, centre, along))
                             for along in self.points[index])
        return found


def pieces(count, first, second):
    """Connected piece of every node, by union-find over the edges."""
    parent = list(range(count))

    def find(item):
        root = item
        while parent[root] != root:
            root = parent[root]
        while parent[item] != root:
            parent[item], item = root, parent[item]
        return root

    for a, b in zip(first.tolist(), second.tolist()):
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[rb] = ra
    return np.array([find(i) for i in range(count)])


def solve(grid, feeds, loads, tolerance=1e-10, limit=50000):
    """Drop (V) at every node for loads {node: A}, the feed nodes held at 0, by conjugate gradients."""
    count = len(grid.parent)
    roots = np.array([grid.find(i) for i in range(count)])
    edges = np.array([(a, b, g) for a, b, g in grid.edges])
    first, second = roots[edges[:, 0].astype(int)], roots[edges[:, 1].astype(int)]
    keep = first != second
    first, second, conductance = first[keep], second[keep], edges[keep, 2]

    # pieces that no bump feeds
    piece = pieces(count, first, second)
    current = np.zeros(count)
    for node, amps in loads.items():
        current[roots[node]] += amps
    fed = np.zeros(count, bool)
    fed[roots[list(feeds)]] = True
    fed_piece = np.zeros(count, bool)
    fed_piece[piece[fed]] = True
    live = fed_piece[piece] & (np.arange(count) == roots)
    loaded = np.bincount(piece, weights=current, minlength=count)
    islands = [(int(p), float(loaded[p])) for p in np.nonzero(loaded > 0)[0] if not fed_piece[p]]

    # reduced system of the free nodes
    free = live & ~fed
    index = -np.ones(count, int)
    index[free] = np.arange(int(free.sum()))
    diagonal = np.zeros(int(free.sum()))
    for side in (first, second):
        mask = free[side]
        np.add.at(diagonal, index[side[mask]], conductance[mask])
    both = free[first] & free[second]
    i, j, g = index[first[both]], index[second[both]], conductance[both]
    b = current[free]

    def apply(x):
        return diagonal * x - np.bincount(i, g * x[j], len(x)) - np.bincount(j, g * x[i], len(x))

    x = np.zeros_like(b)
    residual = b.copy()
    inverse = 1 / diagonal
    z = inverse * residual
    direction = z.copy()
    rz = residual @ z
    norm = np.linalg.norm(b)
    steps = 0
    while np.linalg.norm(residual) > tolerance * norm and steps < limit:
        q = apply(direction)
        alpha = rz / (direction @ q)
        x += alpha * direction
        residual -= alpha * q
        z = inverse * residual
        rz, previous = residual @ z, rz
        direction = z + (rz / previous) * direction
        steps += 1
    converged = bool(np.linalg.norm(apply(x) - b) <= 10 * tolerance * norm)
    drop = np.full(count, np.nan)
    drop[live] = 0.0
    drop[free] = x
    drop = drop[roots]

    # current into the bumps, which must equal the load of the fed pieces
    into_feeds = float(current[fed].sum())
    for a, c in ((first, second), (second, first)):
        mask = fed[a] & free[c]
        into_feeds += float(np.sum(conductance[mask] * drop[c[mask]]))
    stats = {"steps": steps, "converged": converged, "nodes": int(free.sum()), "edges": int(len(g)),
             "fed_load": float(current[live].sum()), "into_feeds": into_feeds}
    return drop, islands, piece[roots], stats


def nearest_nodes(grid, candidates, points):
    """Nearest candidate node to each point, by a bucket search outwards."""
    places = grid.places()
    buckets = defaultdict(list)
    for node in candidates:
        _, x, y = places[node]
        buckets[(x // BIN, y // BIN)].append((x, y, node))
    found = []
    for px, py in points:
        bx, by = px // BIN, py // BIN
        best = None
        ring = 0
        while ring < 400:
            for cx in range(bx - ring, bx + ring + 1):
                for cy in range(by - ring, by + ring + 1):
                    if max(abs(cx - bx), abs(cy - by)) != ring:
                        continue
                    for x, y, node in buckets.get((cx, cy), ()):
                        distance = (x - px) ** 2 + (y - py) ** 2
                        if best is None or distance < best[0]:
                            best = (distance, node)
            if best is not None and best[0] ** 0.5 <= ring * BIN:
                break
            ring += 1
        found.append(None if best is None else best[1])
    return found


def build_grid(net, layers, sheet, wires, skipped):
    """The top's own wires of one net."""
    grid = Grid(net, layers, sheet)
    for wire_net, layer, width, x1, y1, x2, y2, _ in wires:
        if wire_net != net:
            continue
        if layer not in layers:
            skipped[f"{layer} wires"] += 1
        elif (x1, y1) != (x2, y2):
            grid.add_wire(layer, width, x1, y1, x2, y2)
    return grid


def add_vias(grid, vias, via_kinds, skipped):
    """Vias between modelled layers; those from below that reach the bottom layer leave a node there.
    A via end on no wire is a node of its own, which joins the next via of a stack at the same point."""
    for net, name, x, y in vias:
        if net != grid.net:
            continue
        if name not in via_kinds:
            raise InputError(f"via {name} is not defined")
        bottom, cut, top, cuts = via_kinds[name]
        if cut in grid.layers:
            grid.add_via(bottom, cut, top, cuts, x, y)
        elif top == MODEL_BOTTOM and grid.wires_at(top, x, y):
            grid.landing(top, x, y)
        else:
            skipped[f"{cut} vias"] += 1


def add_straps(grid, partitions, pins, width, height, source):
    """Each partition's supply pin shapes on M6 as wires of the grid."""
    straps = defaultdict(list)
    for name, (_, origin_x, origin_y, orient) in sorted(partitions.items()):
        for pin, layer, box in pins:
            if pin != grid.net or layer != "M6":
                continue
            x1, y1, x2, y2 = placed_box(box, origin_x, origin_y, orient, width, height)
            if x2 - x1 >= y2 - y1:
                index = grid.add_wire(layer, y2 - y1, x1, (y1 + y2) // 2, x2, (y1 + y2) // 2, owner=name)
            else:
                index = grid.add_wire(layer, x2 - x1, (x1 + x2) // 2, y1, (x1 + x2) // 2, y2, owner=name)
            straps[name].append(index)
        if not straps[name]:
            raise InputError(f"{name} has no M6 {grid.net} strap in {source}")
    return straps


# A bump lands on the two straps under it, split either side of its column, at one point each.
def add_bumps(grid, die, units, first_x, pitch, split, rows, notes):
    feeds = []
    missed = 0
    x0, y0, x1, y1 = die
    column = 0
    while x0 + round((first_x + column * pitch) * units) <= x1:
        centre = first_x + column * pitch
        for row in rows:
            y = y0 + round(row * units)
            if y > y1:
                raise InputError(f"bump row {row} um lies above the die")
            landed = 0
            for offset in sorted({-split, split}):
                x = x0 + round((centre + offset) * units)
                if grid.wires_at(MODEL_TOP, x, y):
                    feeds.append(grid.landing(MODEL_TOP, x, y)[0])
                    landed += 1
            if landed == 0:
                missed += 1
        column += 1
    if missed:
        notes.append(f"{grid.net}: {missed} bumps stand over no {MODEL_TOP} strap of the net and feed nothing")
    return feeds


def partition_loads(grid, partitions, straps, chan_m5, amps, width, height, source):
    """Spread: each partition's current at the crossings of its M5 straps with its M6 straps.
    Lumped: the same current at the centres of its M6 straps."""
    spread = defaultdict(float)
    lumped = defaultdict(float)
    for name, (_, origin_x, origin_y, orient) in sorted(partitions.items()):
        crossings = []
        for index in straps[name]:
            x1, y1, x2, y2 = grid.box(index)
            for x, low, high in chan_m5[grid.net]:
                px, py1, _, py2 = placed_box((x, low, x, high), origin_x, origin_y, orient, width, height)
                if x1 <= px <= x2 and py1 <= (y1 + y2) // 2 <= py2:
                    crossings.append(grid.point_on(index, px, (y1 + y2) // 2))
        if not crossings:
            raise InputError(f"{name}: no {PARTITION_GRID} {grid.net} strap of {source} crosses its M6 straps")
        for node in crossings:
            spread[node] += amps[name] / len(crossings)
        for index in straps[name]:
            x1, y1, x2, y2 = grid.box(index)
            lumped[grid.point_on(index, (x1 + x2) // 2, (y1 + y2) // 2)] += amps[name] / len(straps[name])
    return spread, lumped


def cell_loads(grid, components, instance_power, supply):
    """The top's own cells at the nearest node of the bottom layer outside the partitions."""
    candidates = grid.wire_nodes(lambda wire: wire[7] is None and wire[0] == MODEL_BOTTOM)
    if not candidates:
        raise InputError(f"the top has no {MODEL_BOTTOM} wire of {grid.net} for its cells")
    cells = [(name, power) for name, power in sorted(instance_power.items())
             if components[name][0] != PARTITION_MASTER and power > 0]
    targets = nearest_nodes(grid, sorted(candidates), [components[name][1:3] for name, _ in cells])
    loads = defaultdict(float)
    for (name, power), node in zip(cells, targets):
        if node is None:
            raise InputError(f"{name} lands on no node of {grid.net}")
        loads[node] += power / supply
    return loads


def worst_place(grid, drop, partitions, width, height):
    node = int(np.nanargmax(drop))
    layer, x, y = grid.places()[node]
    inside = "outside the partitions"
    for name, (_, origin_x, origin_y, _) in partitions.items():
        if origin_x <= x <= origin_x + width and origin_y <= y <= origin_y + height:
            inside = name
    return float(drop[node]), f"({x / 1000:.3f}, {y / 1000:.3f}) {layer}, {inside}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", default="build/top/final/final.def")
    parser.add_argument("--chan-lef", default="build/chan/views/drumfish_chan.lef")
    parser.add_argument("--chan-def", default="build/chan/final/final.def")
    parser.add_argument("--power-run", default="build/signoff/drumfish_top")
    parser.add_argument("--chan-report", default="build/signoff/drumfish_chan/report.json")
    parser.add_argument("--config", default="flow/top/config.mk")
    parser.add_argument("--platform", help="the kit's platform folder, by default $FLOW_HOME/platforms/asap7")
    parser.add_argument("--bump-rows", type=float, nargs="+", default=[20.0, 60.0],
                        help="rows of bumps in um from the die's south edge")
    parser.add_argument("--resistance", action="append", default=[], metavar="LAYER=OHMS",
                        help="a layer's ohms per square or per cut in place of the kit's figure")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()
    try:
        return check(args)
    except InputError as error:
        print(f"IR SPREAD ERROR {error}")
        return 2


def check(args):
    started = time.time()
    platform = Path(args.platform or Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7")
    tech_lef = next(iter(sorted(platform.glob("lef/asap7_tech_*.lef"))), None)
    if tech_lef is None:
        raise InputError(f"no technology LEF in {platform}/lef")
    order, classes, tech_vias = read_tech_lef(tech_lef)
    for name in (MODEL_BOTTOM, MODEL_TOP):
        if name not in order:
            raise InputError(f"{tech_lef}: no layer {name}")
    layers = modelled(order)
    sheet = read_sheet_resistance(order, platform / "setRC.tcl", platform / "rcx_patterns.rules", tech_lef)
    for item in args.resistance:
        name, _, value = item.partition("=")
        if name not in sheet:
            raise InputError(f"--resistance {item}: {name} is not a modelled layer")
        sheet[name] = float(value)
    print("resistance: " + ", ".join(f"{name} {sheet[name]:.3f} ohm/{'cut' if name.startswith('V') else 'sq'}"
                                     for name in layers))

    units, die, def_vias, components, wires, vias = read_top_def(args.top_def)
    via_kinds = via_table(def_vias, tech_vias, order, classes, units)
    width, height, pins = read_macro_lef(args.chan_lef, PARTITION_MASTER, units)
    partitions = {name: place for name, place in components.items() if place[0] == PARTITION_MASTER}
    if not partitions:
        raise InputError(f"{args.top_def}: no instance of {PARTITION_MASTER}")

    # the partition's own M5 straps, in its coordinates
    chan_units, _, _, _, chan_wires, _ = read_top_def(args.chan_def)
    chan_m5 = defaultdict(list)
    for net, layer, _, x1, y1, x2, y2, shape in chan_wires:
        if layer == PARTITION_GRID and shape == "STRIPE" and x1 == x2 and y2 > y1:
            chan_m5[net].append(tuple(round(v * units / chan_units) for v in (x1, y1, y2)))

    # power
    instance_power = read_instance_power(Path(args.power_run) / "power/instances.tsv")
    missing = sorted(set(instance_power) - set(components))
    if missing:
        raise InputError(f"{len(missing)} instances of the power run are not in the layout, first {missing[0]}")
    missing = sorted(set(components) - set(instance_power))
    if missing:
        raise InputError(f"{len(missing)} instances of the layout have no power, first {missing[0]}")
    chan_power, chan_drops = read_partition_report(args.chan_report)
    amps = {}
    for name in partitions:
        power = instance_power.get(name, 0.0)
        amps[name] = (power if power > 0 else chan_power) / args.supply
    sources = {"the top's power run" if instance_power.get(name, 0.0) > 0 else "the partition's sign-off run"
               for name in partitions}
    print(f"partition current: {' '.join(f'{name} {amps[name] * 1e3:.2f} mA' for name in sorted(partitions))} "
          f"on each rail, from {' and '.join(sorted(sources))}")

    bump_pitch = config_value(args.config, "TOP_BUMP_PITCH")
    bump_x = {"VDD": config_value(args.config, "TOP_VDD_BUMP_X"), "VSS": config_value(args.config, "TOP_VSS_BUMP_X")}
    bump_split = config_value(args.config, "TOP_M9_SPLIT")

    notes = []
    skipped = defaultdict(int)
    failed = []
    for net in ("VDD", "VSS"):
        grid = build_grid(net, layers, sheet, wires, skipped)
        straps = add_straps(grid, partitions, pins, width, height, args.chan_lef)
        add_vias(grid, vias, via_kinds, skipped)
        grid.connect_layers()
        feeds = add_bumps(grid, die, units, bump_x[net], bump_pitch, bump_split, args.bump_rows, notes)
        spread, lumped = partition_loads(grid, partitions, straps, chan_m5, amps, width, height, args.chan_def)
        grid.wire_edges()
        cells = cell_loads(grid, components, instance_power, args.supply)

        results = {}
        for model, loads in (("spread", spread), ("lumped", lumped)):
            total = defaultdict(float, cells)
            for node, value in loads.items():
                total[node] += value
            drop, islands, piece, stats = solve(grid, feeds, total)
            if not stats["converged"]:
                raise InputError(f"{net} {model}: the solver did not converge in {stats['steps']} steps")
            if abs(stats["into_feeds"] - stats["fed_load"]) > 1e-6 * max(stats["fed_load"], 1e-9):
                raise InputError(f"{net} {model}: {stats['into_feeds'] * 1e3:.4f} mA leave the bumps "
                                 f"against {stats['fed_load'] * 1e3:.4f} mA of load")
            results[model] = (drop, islands, piece, stats)
        stats = results["spread"][3]
        print(f"{net}: {len(feeds)} bumps, {stats['nodes']} nodes, {stats['edges']} resistors, "
              f"{(sum(amps.values()) + sum(cells.values())) * 1e3:.2f} mA of which {sum(cells.values()) * 1e3:.2f} mA "
              f"in the top's own cells, solved in {stats['steps']} and {results['lumped'][3]['steps']} steps")

        # islands that no bump feeds
        drop, islands, piece, _ = results["spread"]
        for island, current in islands:
            owners = [name for name in sorted(partitions) + [None]
                      if any(piece[node] == island for node in grid.wire_nodes(lambda wire, name=name: wire[7] == name))]
            places = ", ".join(name or "the top's own grid" for name in owners)
            failed.append(f"{net} {current * 1e3:.2f} mA in {places or 'vias alone'} reach no bump")

        if np.all(np.isnan(drop)):
            failed.append(f"{net} no bump feeds the grid")
            continue
        top_drop, where = worst_place(grid, drop, partitions, width, height)
        top_pct = top_drop * 100 / args.supply
        total_pct = top_pct + chan_drops[net]
        print(f"IR SPREAD {net} top {top_pct:.3f}% ({top_drop * 1e3:.2f} mV) at {where} + partition "
              f"{chan_drops[net]:.3f}% = {total_pct:.3f}% (limit {args.limit_pct}%)")
        if total_pct > args.limit_pct:
            failed.append(f"{net} {total_pct:.3f}% at {where}")
        lumped_drop, lumped_where = worst_place(grid, results["lumped"][0], partitions, width, height)
        print(f"lumped cross-check: {net} top {lumped_drop * 100 / args.supply:.3f}% ({lumped_drop * 1e3:.2f} mV) "
              f"at {lumped_where}")
        print(f"{net} worst drop on each partition's straps in mV, spread and lumped:")
        for name in sorted(partitions):
            nodes = sorted(grid.wire_nodes(lambda wire, name=name: wire[7] == name))
            values = [results[model][0][nodes] * 1e3 for model in ("spread", "lumped")]
            print(f"  {name} " + " ".join("unfed" if np.all(np.isnan(v)) else f"{np.nanmax(v):7.3f}" for v in values))

    for kind, count in sorted(skipped.items()):
        notes.append(f"{count} {kind} of the supply nets are below {MODEL_BOTTOM} and not modelled")
    notes.append(f"the top's own cells draw at the nearest {MODEL_BOTTOM} node of their net to their placement "
                 f"origin, mostly a via stack on their rail")
    notes.append("cut counts follow the kit's cut classes, in which a bar cut counts as several")
    notes.append("the lumped cross-check puts each partition's current at the centres of its straps and is not judged")
    for note in notes:
        print(f"note: {note}")
    print(f"run time {time.time() - started:.0f} s")
    if failed:
        print("IR SPREAD FAIL " + "; ".join(failed))
        return 1
    print(f"IR SPREAD PASS every rail within {args.limit_pct}% of {args.supply} V")
    return 0


if __name__ == "__main__":
    sys.exit(main())
