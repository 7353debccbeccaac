#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_current_density.py : DC current density of the power grid
# ----------------------------------------------------------------------------

import argparse
import bisect
import os
import re
import sys
from pathlib import Path

NETS       = ("VDD", "VSS")
TAPS       = 5
TAP_OFFSET = 10.0
TAP_REACH  = 100.0
BUCKET     = 20000
TOLERANCE  = 5
SNAP       = 2000
BALANCE    = 0.001
HEADER     = ("Node0 Layer", "Node0 X", "Node0 Y", "Node1 Layer", "Node1 X", "Node1 Y", "Current")
VOLTAGES   = ("Instance", "Terminal", "Layer", "X location", "Y location", "Voltage")


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------
def via_rects(rows, columns, cut, spacing, enclosure, origin=(0, 0), offset=(0, 0, 0, 0)):
    """Bottom and top metal rectangles of a generated via array, in database units."""
    width = columns * cut[0] + (columns - 1) * spacing[0]
    height = rows * cut[1] + (rows - 1) * spacing[1]
    bottom = (origin[0] + offset[0] - width // 2 - enclosure[0], origin[1] + offset[1] - height // 2 - enclosure[1],
              origin[0] + offset[0] + width - width // 2 + enclosure[0], origin[1] + offset[1] + height - height // 2 + enclosure[1])
    top = (origin[0] + offset[2] - width // 2 - enclosure[2], origin[1] + offset[3] - height // 2 - enclosure[3],
           origin[0] + offset[2] + width - width // 2 + enclosure[2], origin[1] + offset[3] + height - height // 2 + enclosure[3])
    return bottom, top


def read_lef(path, units):
    """Layer order, density limits and fixed via definitions of the technology LEF."""
    text = Path(path).read_text()
    layers = []
    limits = {}
    for name, body in re.findall(r"^\s*LAYER (\S+)\s*\n(.*?)^\s*END \1\b", text, re.M | re.S):
        kind = re.search(r"TYPE\s+(\w+)", body)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layers.append((name, kind.group(1)))
        limit = re.search(r"DCCURRENTDENSITY AVERAGE ([\d.]+)", body)
        if limit:
            limits[name] = float(limit.group(1))

    vias = {}
    for name, body in re.findall(r"^\s*VIA (\S+)[^\n]*\n(.*?)^\s*END \1\b", text, re.M | re.S | re.I):
        shapes = {}
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.setdefault(layer, []).append(tuple(round(float(value) * units) for value in words[1:5]))
        vias[name] = shapes
    return layers, limits, vias


def via_definition(shapes, kinds):
    """Cut layer, cut count and metal rectangles of a via given as explicit rectangles."""
    cuts = [layer for layer in shapes if kinds.get(layer) == "CUT"]
    metals = [layer for layer in shapes if kinds.get(layer) == "ROUTING"]
    if len(cuts) != 1 or len(metals) != 2:
        raise InputError(f"via with layers {sorted(shapes)} is not one cut between two metals")
    pads = {}
    for layer in metals:
        boxes = shapes[layer]
        pads[layer] = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    return cuts[0], len(shapes[cuts[0]]), pads


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def def_sections(path, wanted):
    """Text of the named DEF sections and the header lines, reading no further than needed."""
    found = {"HEADER": []}
    current = "HEADER"
    with open(path) as stream:
        for line in stream:
            word = line.split(" ", 1)[0].strip()
            if current == "HEADER" and word in wanted:
                current = word
                found[current] = []
            elif current != "HEADER" and line.startswith(f"END {current}"):
                current = "HEADER"
                if all(name in found for name in wanted):
                    break
                continue
            elif current == "HEADER" and word in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "VIAS"):
                current = f"skip {word}"
            elif current.startswith("skip") and line.startswith(f"END {current[5:]}"):
                current = "HEADER"
                continue
            if not current.startswith("skip"):
                found[current].append(line)
    missing = [name for name in wanted if name not in found]
    if missing:
        raise InputError(f"DEF has no {', '.join(missing)} section")
    return {name: "".join(lines) for name, lines in found.items()}


def def_vias(text, kinds, lef_vias):
    """Cut layer, cut count and pads of every via the layout can use."""
    vias = {}
    for name, shapes in lef_vias.items():
        try:
            vias[name] = via_definition(shapes, kinds)
        except InputError:
            continue
    for block in text.split(";")[1:]:
        name = re.search(r"^\s*- (\S+)", block)
        if not name:
            continue
        name = name.group(1)
        if "+ VIARULE" in block:
            if "+ PATTERN" in block:
                raise InputError(f"via {name} has a cut pattern, which is not handled")
            numbers = lambda key, count: [int(v) for v in re.search(rf"\+ {key}" + r"\s+(-?\d+)" * count, block).groups()]
            bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", block).groups()
            rows, columns = numbers("ROWCOL", 2) if "+ ROWCOL" in block else (1, 1)
            origin = numbers("ORIGIN", 2) if "+ ORIGIN" in block else (0, 0)
            offset = numbers("OFFSET", 4) if "+ OFFSET" in block else (0, 0, 0, 0)
            lower, upper = via_rects(rows, columns, numbers("CUTSIZE", 2), numbers("CUTSPACING", 2),
                                     numbers("ENCLOSURE", 4), origin, offset)
            vias[name] = (cut, rows * columns, {bottom: lower, top: upper})
        else:
            shapes = {}
            for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                shapes.setdefault(layer, []).append((int(x1), int(y1), int(x2), int(y2)))
            if not shapes:
                raise InputError(f"via {name} has neither a rule nor rectangles")
            vias[name] = via_definition(shapes, kinds)
    return vias


def point_list(words):
    """Points and via names of a DEF routing statement, with '*' resolved."""
    items = []
    last = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "(":
            x, y = words[index + 1], words[index + 2]
            if words[index + 3] != ")":
                raise InputError(f"cannot read point {' '.join(words[index:index + 5])}")
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            last = (x, y)
            items.append(last)
            index += 4
        elif word in ("N", "+", "MASK"):
            raise InputError(f"via orientation or mask in '{' '.join(words)}' is not handled")
        else:
            items.append(word)
            index += 1
    return items


def grid_shapes(specialnets, pins, vias, units):
    """Wire rectangles and via instances of VDD and VSS, per net."""
    wires = {net: [] for net in NETS}
    placed = {net: [] for net in NETS}

    # special wiring
    for block in specialnets.split(";"):
        start = re.search(r"^\s*- (\S+)", block, re.M)
        if not start or start.group(1) not in NETS:
            continue
        net = start.group(1)
        for statement in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", block)[1:]:
            statement = re.split(r"\+ USE|\+ SOURCE|\+ WEIGHT|\+ PROPERTY", statement)[0]
            words = statement.split()
            layer, width = words[0], int(words[1])
            rest = words[2:]
            shape = "WIRE"
            while rest and rest[0] == "+":
                if rest[1] == "SHAPE":
                    shape = rest[2]
                    rest = rest[3:]
                elif rest[1] in ("STYLE", "MASK"):
                    raise InputError(f"{net} {layer} wire with {rest[1]} is not handled")
                else:
                    break
            items = point_list(rest)
            points = [item for item in items if isinstance(item, tuple)]
            for item in items:
                if isinstance(item, str):
                    if item not in vias:
                        raise InputError(f"via {item} has no definition in the DEF or LEF")
                    placed[net].append((item, points[-1]))
            for first, second in zip(points, points[1:]):
                half = width // 2
                if first[1] == second[1]:
                    box = (min(first[0], second[0]), first[1] - half, max(first[0], second[0]), first[1] + half)
                elif first[0] == second[0]:
                    box = (first[0] - half, min(first[1], second[1]), first[0] + half, max(first[1], second[1]))
                else:
                    raise InputError(f"{net} {layer} wire from {first} to {second} is not rectilinear")
                wires[net].append((layer, box, width, shape))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            box = (int(x1), int(y1), int(x2), int(y2))
            wires[net].append((layer, box, min(box[2] - box[0], box[3] - box[1]), "RECT"))

    # supply pins, which sign-off turns into wires
    for block in pins.split(";"):
        start = re.search(r"^\s*- (\S+) \+ NET (\S+)", block, re.M)
        if not start or start.group(2) not in NETS:
            continue
        net = start.group(2)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not place or place.group(3) != "N":
            raise InputError(f"pin {start.group(1)} is not placed upright")
        x, y = int(place.group(1)), int(place.group(2))
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
            box = (x + int(x1), y + int(y1), x + int(x2), y + int(y2))
            wires[net].append((layer, box, min(box[2] - box[0], box[3] - box[1]), "PIN"))

    # via pads count as wire on their own metal
    for net in NETS:
        for name, (x, y) in placed[net]:
            for layer, pad in vias[name][2].items():
                box = (x + pad[0], y + pad[1], x + pad[2], y + pad[3])
                wires[net].append((layer, box, min(box[2] - box[0], box[3] - box[1]), "VIA PAD"))
    return wires, placed


def instance_boxes(components, sizes, units):
    """Footprints of the placed instances, bucketed for point queries."""
    buckets = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", components, re.M):
        if master not in sizes:
            raise InputError(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (int(x), int(y), int(x) + width, int(y) + height)
        for column in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for row in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                buckets.setdefault((column, row), []).append(box)
    return buckets


def cell_sizes(paths, units):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (round(float(width) * units), round(float(height) * units))
    return sizes


# ----------------------------------------------------------------------------
# Shape index
# ----------------------------------------------------------------------------
class ShapeIndex:
    """Rectangles of one layer set, found by point."""

    def __init__(self, boxes, tolerance=TOLERANCE):
        self.boxes = boxes
        self.tolerance = tolerance
        self.buckets = {}
        for number, (key, box) in enumerate(boxes):
            for column in range((box[0] - tolerance) // BUCKET, (box[2] + tolerance) // BUCKET + 1):
                for row in range((box[1] - tolerance) // BUCKET, (box[3] + tolerance) // BUCKET + 1):
                    self.buckets.setdefault((key, column, row), []).append(number)
        self.cache = {}

    def find(self, key, x, y):
        token = (key, x, y)
        hit = self.cache.get(token)
        if hit is None:
            hit = []
            for number in self.buckets.get((key, x // BUCKET, y // BUCKET), ()):
                box = self.boxes[number][1]
                reach = self.tolerance
                if box[0] - reach <= x <= box[2] + reach and box[1] - reach <= y <= box[3] + reach:
                    hit.append(number)
            hit = frozenset(hit)
            self.cache[token] = hit
        return hit


def inside_instance(buckets, x, y):
    for box in buckets.get((x // BUCKET, y // BUCKET), ()):
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return True
    return False


# ----------------------------------------------------------------------------
# Segments
# ----------------------------------------------------------------------------
def read_segments(path, units, known):
    """Node pairs in database units and currents in amperes of one current report."""
    segments = []
    with open(path) as stream:
        header = [word.strip() for word in stream.readline().split(",")]
        if len(header) != len(HEADER) or any(not word.startswith(want) for word, want in zip(header, HEADER)):
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.split(",")
            try:
                if len(fields) != 7 or fields[0] not in known or fields[3] not in known:
                    raise ValueError
                segments.append((fields[0], round(float(fields[1]) * units), round(float(fields[2]) * units),
                                 fields[3], round(float(fields[4]) * units), round(float(fields[5]) * units),
                                 abs(float(fields[6]))))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'") from None
    if not segments:
        raise InputError(f"{path}: no segments")
    return segments


def cross_section(box, horizontal):
    return box[3] - box[1] if horizontal else box[2] - box[0]


def check_net(net, segments, wires, placed, vias, cut_between, instances, units):
    """Density of every wire piece and via of one net, with the segments that fit no shape."""
    wire_index = ShapeIndex([(layer, box) for layer, box, _, _ in wires])
    via_boxes = [(vias[name][0], (x + min(p[0] for p in vias[name][2].values()),
                                  y + min(p[1] for p in vias[name][2].values()),
                                  x + max(p[2] for p in vias[name][2].values()),
                                  y + max(p[3] for p in vias[name][2].values())))
                 for name, (x, y) in placed]
    via_index = ShapeIndex(via_boxes)
    via_reach = ShapeIndex(via_boxes, SNAP)
    along = {}
    lateral = []
    via_current = {}
    pin_pieces = {}
    orphans = []
    straddling = 0
    snapped = 0

    for layer0, x0, y0, layer1, x1, y1, current in segments:

        # via pieces
        if layer0 != layer1:
            cut = cut_between.get((layer0, layer1))
            if cut is None:
                orphans.append(f"{net} via {layer0}-{layer1} at ({x0 / units:.3f}, {y0 / units:.3f}) joins no adjacent layers")
                continue
            lower = via_index.find(cut, x0, y0)
            upper = via_index.find(cut, x1, y1)
            candidates = (lower & upper) or (lower | upper)
            if not candidates:
                candidates = via_reach.find(cut, x0, y0) | via_reach.find(cut, x1, y1)
                snapped += bool(candidates)
            if not candidates:
                orphans.append(f"{net} {cut} piece ({x0 / units:.3f}, {y0 / units:.3f})-({x1 / units:.3f}, {y1 / units:.3f}) lies on no via")
                continue

            # The solver may join a node of one array to the nearest node of its neighbour, so
            # a piece with its ends in two vias is charged to the one with fewer cuts.
            if not lower & upper:
                straddling += 1
            middle = ((x0 + x1) / 2, (y0 + y1) / 2)
            number = min(candidates, key=lambda n: (vias[placed[n][0]][1], abs(placed[n][1][0] - middle[0]) + abs(placed[n][1][1] - middle[1])))
            via_current[number] = via_current.get(number, 0.0) + current
            continue

        # wire pieces
        both = wire_index.find(layer0, x0, y0) & wire_index.find(layer0, x1, y1)
        if not both:
            outside = [(x, y) for x, y in ((x0, y0), (x1, y1)) if not wire_index.find(layer0, x, y)]
            if all(inside_instance(instances, x, y) for x, y in outside):
                pin_pieces.setdefault(layer0, []).append((current, x0, y0))
            else:
                orphans.append(f"{net} {layer0} piece ({x0 / units:.3f}, {y0 / units:.3f})-({x1 / units:.3f}, {y1 / units:.3f}) lies on no grid shape")
            continue
        horizontal = y0 == y1 and x0 != x1
        vertical = x0 == x1 and y0 != y1
        parallel = []
        for number in both:
            box = wire_index.boxes[number][1]
            long_side_horizontal = box[2] - box[0] >= box[3] - box[1]
            long_side_vertical = box[3] - box[1] >= box[2] - box[0]
            if (horizontal and long_side_horizontal) or (vertical and long_side_vertical):
                parallel.append(number)
        if parallel:
            number = max(parallel, key=lambda n: (cross_section(wire_index.boxes[n][1], horizontal),
                                                  -cross_section(wire_index.boxes[n][1], not horizontal)))
            start, end = (x0, x1) if horizontal else (y0, y1)
            along.setdefault(number, []).append((min(start, end), max(start, end), current))
        else:
            number = max(both, key=lambda n: wires[n][2])
            lateral.append((number, current, (x0 + x1) / 2, (y0 + y1) / 2))

    # wire density from the current through each cross-section
    items = []
    for number, pieces in along.items():
        layer, box, _, shape = wires[number]
        horizontal = box[2] - box[0] >= box[3] - box[1]
        width = cross_section(box, horizontal) / units
        starts = sorted(piece[0] for piece in pieces)
        ends = sorted(piece[1] for piece in pieces)
        by_start = sorted(pieces)
        by_end = sorted(pieces, key=lambda piece: piece[1])
        start_sum = [0.0]
        for piece in by_start:
            start_sum.append(start_sum[-1] + piece[2])
        end_sum = [0.0]
        for piece in by_end:
            end_sum.append(end_sum[-1] + piece[2])
        for low, high, current in pieces:
            middle = (low + high) / 2
            through = start_sum[bisect.bisect_left(starts, middle)] - end_sum[bisect.bisect_right(ends, middle)]
            through = max(through, current)
            x, y = (middle, (box[1] + box[3]) / 2) if horizontal else ((box[0] + box[2]) / 2, middle)
            items.append((layer, through * 1000.0 / width, x / units, y / units, shape))
    for number, current, x, y in lateral:
        layer, _, width, shape = wires[number]
        items.append((layer, current * 1000.0 / (width / units), x / units, y / units, shape))

    # via density per cut
    for number, current in via_current.items():
        name, (x, y) = placed[number]
        cut, count, _ = vias[name]
        items.append((cut, current * 1000.0 / count, x / units, y / units, name))
    return items, pin_pieces, orphans, (straddling, snapped)


# ----------------------------------------------------------------------------
# Drop analysis
# ----------------------------------------------------------------------------
def printed(value, text):
    """True when a figure printed to three digits is the value rounded."""
    digits = re.fullmatch(r"(\d)\.(\d\d)e([+-]\d+)", text)
    if not digits:
        raise InputError(f"cannot read the figure '{text}'")
    step = 10.0 ** (int(digits.group(3)) - 2)
    return abs(value - float(text)) <= step * 0.5001


def read_run(folder, net):
    """Supply voltage, load power and feed boxes of one drop analysis, checked against its log."""
    path = Path(folder, f"{net}.tcl")
    script = path.read_text()
    volts = re.search(r'^set ::so::volts "([^"]+)"$', script, re.M)
    watts = re.search(r"^set ::so::watts \[list (.*)\]$", script, re.M)
    sources = re.search(r"^set ::so::sources \[list (.*)\]$", script, re.M)
    if not (volts and watts and sources):
        raise InputError(f"{path}: no supply voltage, instance power or source list")
    words = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
    if not words or len(words) % 2:
        raise InputError(f"{path}: instance power list is not name and value pairs")
    power = sum(float(value) for value in words[1::2])
    boxes = [(layer, tuple(int(value) for value in box)) for layer, *box in re.findall(
        r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', sources.group(1))]
    if not boxes or sources.group(1).count("[list") != 2 * len(boxes):
        raise InputError(f"{path}: cannot read every source box")

    path = Path(folder, f"{net}.log")
    log = path.read_text()
    fields = {}
    for name in ("Total power", "Supply voltage", "Worstcase IR drop"):
        found = re.search(rf"^{name}\s*: (\S+) ", log, re.M)
        if not found:
            raise InputError(f"{path}: no '{name}' line")
        fields[name] = found.group(1)
    if not printed(power, fields["Total power"]):
        raise InputError(f"{path}: total power {fields['Total power']} W differs from the instance power sum {power:.6g} W")
    return {"volts": float(volts.group(1)), "power": power, "boxes": boxes,
            "supply": float(fields["Supply voltage"]), "worst": fields["Worstcase IR drop"]}


def read_voltages(path, units):
    """Location in database units and voltage of every supply pin the analysis reports."""
    nodes = []
    with open(path) as stream:
        header = [word.strip() for word in stream.readline().split(",")]
        if tuple(header) != VOLTAGES:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.split(",")
            try:
                if len(fields) != len(VOLTAGES):
                    raise ValueError
                nodes.append((round(float(fields[3]) * units), round(float(fields[4]) * units), float(fields[5])))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse '{line.strip()}'") from None
    if not nodes:
        raise InputError(f"{path}: no voltages")
    return nodes


def feed_currents(net, segments, boxes, units):
    """Current that each source box of the analysis drives into the grid, in amperes."""
    index = ShapeIndex(boxes, 0)
    layers = {layer for layer, _ in boxes}
    feeds = [0.0] * len(boxes)
    nodes = [0] * len(boxes)

    # A source holds the highest voltage of VDD and the lowest of VSS, so the
    # pieces at its nodes all carry current the same way and their unsigned
    # currents add up to its own.
    for layer0, x0, y0, layer1, x1, y1, current in segments:
        first = index.find(layer0, x0, y0) if layer0 in layers else frozenset()
        second = index.find(layer1, x1, y1) if layer1 in layers else frozenset()
        for number in first | second:
            nodes[number] += 1
        if first and second:
            if first != second:
                raise InputError(f"{net} piece ({x0 / units:.3f}, {y0 / units:.3f})-({x1 / units:.3f}, {y1 / units:.3f}) joins two sources")
            continue
        for number in first | second:
            feeds[number] += current

    for number, (layer, box) in enumerate(boxes):
        if not nodes[number]:
            raise InputError(f"{net} source on {layer} at ({box[0] / units:.3f}, {box[1] / units:.3f}) has no grid node")
    return feeds


def tap_straps(net, boxes, feeds, die, units):
    """Span, feed current and box count of each tap strap, by tap."""
    straps = {}
    for (layer, box), current in zip(boxes, feeds):
        straps.setdefault((layer, box[0], box[2]), []).append(current)
    width = die[2] - die[0]
    found = {}
    for (layer, left, right), currents in straps.items():
        middle = (left + right) / 2 / units
        for tap in range(TAPS):
            centre = die[0] + (2 * tap + 1) * width / (2 * TAPS)
            expected = centre - TAP_OFFSET if net == "VDD" else centre + TAP_OFFSET
            if abs(middle - expected) <= TOLERANCE / units:
                if tap in found:
                    raise InputError(f"{net} tap {tap} has two source columns")
                found[tap] = {"layer": layer, "left": left / units, "right": right / units,
                              "current": sum(currents), "feeds": len(currents)}
                break
        else:
            raise InputError(f"{net} sources on {layer} at x = {middle:.3f} belong to no tap")
    missing = [str(tap) for tap in range(TAPS) if tap not in found]
    if missing:
        raise InputError(f"{net} has no feed points at tap {', '.join(missing)}")
    return found


def share_drops(run, nodes, die, units):
    """Worst drop and its place in each tap's share of the strip."""
    width = die[2] - die[0]
    worst = [None] * TAPS
    for x, y, volts in nodes:
        share = min(int((x / units - die[0]) * TAPS // width), TAPS - 1)
        drop = abs(volts - run["supply"])
        if worst[share] is None or drop > worst[share][0]:
            worst[share] = (drop, x / units, y / units)
    for tap, found in enumerate(worst):
        if found is None:
            raise InputError(f"no supply pin in the share of tap {tap}")
    overall = max(found[0] for found in worst)
    if not printed(overall, run["worst"]):
        raise InputError(f"worst drop {overall * 1000:.3f} mV in the voltage report differs from the log's {run['worst']} V")
    return worst


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
def layer_table(results, wires, placed, vias, limits, layer_order, scale, margin):
    faults = []
    grid = {layer for net in NETS for layer, _, _, _ in wires[net]}
    grid |= {vias[name][0] for net in NETS for name, _ in placed[net]}
    print(f"{'layer':<10} {'limit':>7} {'items':>8} {'worst density':>14} {'ratio':>7}  location")
    worst_overall = None
    for layer in layer_order:
        if layer not in grid:
            continue
        rows = [(density * scale / limits[layer], density * scale, net, x, y, kind)
                for net, items in results.items() for name, density, x, y, kind in items if name == layer]

        # Metal2 and Metal3 of the grid are the pads of the via stacks, which
        # the analysis crosses by the cuts alone.
        if not rows:
            kinds = {kind for net in NETS for name, _, _, kind in wires[net] if name == layer}
            if kinds == {"VIA PAD"}:
                print(f"{layer:<10} {limits[layer]:>7g} {0:>8} {'-':>14} {'-':>7}  via pads only, crossed by the cuts")
            else:
                faults.append(f"{layer} holds grid shapes but no piece of the drop analysis")
            continue

        ratio, density, net, x, y, kind = max(rows)
        unit = "mA/um" if kind in ("STRIPE", "FOLLOWPIN", "DRCFILL", "RECT", "PIN", "VIA PAD", "WIRE") else "mA/cut"
        print(f"{layer:<10} {limits[layer]:>7g} {len(rows):>8} {density:>8.4f} {unit:<6} {ratio:>6.3f}  {net} ({x:.3f}, {y:.3f}) {kind}")
        if worst_overall is None or ratio > worst_overall[0]:
            worst_overall = (ratio, layer, net, x, y)
        over = [row for row in rows if row[0] > margin]
        if over:
            faults.append(f"{len(over)} {layer} items exceed {margin:.2f} of the LEF limit, worst {ratio:.3f} at ({x:.3f}, {y:.3f})")
    return faults, worst_overall


def tap_table(results, runs, straps, drops, limits, cut_between, scale):
    faults = []
    strap_layer = straps["VDD"][0]["layer"]
    columns = [(strap_layer, False), (cut_between[("Metal5", strap_layer)], False), ("Metal5", True), ("Metal1", True)]
    ratios = {net: {layer: [(x, density * scale / limits[layer]) for name, density, x, _, _ in results[net] if name == layer]
                    for layer, _ in columns} for net in NETS}
    volts = runs["VDD"]["volts"]

    print(f"Taps at {scale:g} times the reported load. A tap's share of the strip is the fifth of the die")
    print("width around it, reaching halfway to each neighbouring tap, and its drop is the worst at a")
    print(f"supply pin of a cell or macro there, against {volts:g} V. The strap and its cuts are read")
    print(f"within the strap's width, Metal5 and the Metal1 rails within {TAP_REACH:g} um of its centre.")
    print()
    heading = "".join(f" {layer:>9}" for layer, _ in columns)
    print(f"{'tap':<4} {'net':<4} {'strap x':>9} {'feeds':>6} {'current':>8} {'drop':>8} {'drop':>6}  {'drop location':<22}{heading}")
    print(f"{'':<4} {'':<4} {'um':>9} {'':>6} {'mA':>8} {'mV':>8} {'%':>6}  {'um':<22}{' ratio to LEF limit':>40}")
    for tap in range(TAPS):
        for net in NETS:
            strap = straps[net][tap]
            middle = (strap["left"] + strap["right"]) / 2
            worst = []
            for layer, beside in columns:
                if beside:
                    found = [ratio for x, ratio in ratios[net][layer] if abs(x - middle) <= TAP_REACH]
                else:
                    found = [ratio for x, ratio in ratios[net][layer] if strap["left"] <= x <= strap["right"]]
                if not found:
                    faults.append(f"tap {tap} {net} has no {layer} item {'beside' if beside else 'on'} its strap")
                    worst.append("-")
                else:
                    worst.append(f"{max(found):.3f}")
            drop, x, y = drops[net][tap]
            place = f"({x:.1f}, {y:.1f})"
            print(f"{tap:<4} {net:<4} {middle:>9.3f} {strap['feeds']:>6} {strap['current'] * scale * 1000:>8.3f} "
                  f"{drop * scale * 1000:>8.3f} {drop * scale / volts * 100:>6.3f}  {place:<22}"
                  + "".join(f" {value:>9}" for value in worst))

    print()
    for net in NETS:
        run = runs[net]
        fed = sum(strap["current"] for strap in straps[net].values())
        load = run["power"] / run["volts"]
        apart = abs(fed - load) / load
        print(f"{net}: the taps feed {fed * scale * 1000:.3f} mA, the loads draw {load * scale * 1000:.3f} mA "
              f"({run['power'] * 1000:.3f} mW at {run['volts']:g} V, times {scale:g}), {apart * 100:.4f}% apart, allowed {BALANCE * 100:g}%")
        if apart > BALANCE:
            faults.append(f"{net} tap currents add up to {fed * scale * 1000:.3f} mA against {load * scale * 1000:.3f} mA of load")
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def add_arguments(parser):
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref")
    parser.add_argument("--ir", default="build/signoff/ir", help="folder of the sign-off drop analysis")
    parser.add_argument("--def", dest="layout", default="build/aldc_dre/final.def", help="routed DEF")
    parser.add_argument("--lef", default="/opt/orfs/flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", help="technology LEF")
    parser.add_argument("--cells", nargs="*", default=[
        kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
        kit / "sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
        kit / "sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef"], help="cell and macro LEFs, for footprints")
    parser.add_argument("--scale", type=float, default=1.25, help="factor on the reported currents and drops")
    parser.add_argument("--margin", type=float, default=0.70, help="allowed fraction of the LEF limit")


def run(args):
    faults = []
    try:
        sections = def_sections(args.layout, ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS"))
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", sections["HEADER"]).group(1))
        die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", sections["HEADER"]).groups()]

        layers, limits, lef_vias = read_lef(args.lef, units)
        kinds = dict(layers)
        cut_between = {}
        metals = [name for name, kind in layers if kind == "ROUTING"]
        for index, (name, kind) in enumerate(layers):
            if kind == "CUT" and 0 < index < len(layers) - 1 and layers[index - 1][1] == layers[index + 1][1] == "ROUTING":
                cut_between[(layers[index - 1][0], layers[index + 1][0])] = name
                cut_between[(layers[index + 1][0], layers[index - 1][0])] = name
        missing = [name for name, _ in layers if name not in limits and name in metals + list(cut_between.values())]
        if missing:
            raise InputError(f"LEF gives no DCCURRENTDENSITY for {', '.join(missing)}")

        vias = def_vias(sections["VIAS"], kinds, lef_vias)
        wires, placed = grid_shapes(sections["SPECIALNETS"], sections["PINS"], vias, units)
        instances = instance_boxes(sections["COMPONENTS"], cell_sizes(args.cells, units), units)

        results = {}
        runs = {}
        straps = {}
        drops = {}
        for net in NETS:
            segments = read_segments(Path(args.ir, f"{net}.current.csv"), units, kinds)
            items, pin_pieces, orphans, (straddling, snapped) = check_net(net, segments, wires[net], placed[net], vias, cut_between, instances, units)
            results[net] = items
            print(f"{net}: {len(segments)} segments, {len(wires[net])} grid shapes, {len(placed[net])} vias, "
                  f"{straddling} via pieces between two vias, {snapped} beside a via, {sum(len(p) for p in pin_pieces.values())} pieces inside cell pins")
            for layer, pieces in sorted(pin_pieces.items()):
                current, x, y = max(pieces)
                print(f"    {layer:<10} {len(pieces):>7} cell pin pieces, largest {current * 1000:.4f} mA at ({x / units:.3f}, {y / units:.3f})")
            for orphan in orphans[:10]:
                print(f"    {orphan}")
            if orphans:
                faults.append(f"{len(orphans)} {net} segments lie on no grid shape or via")

            # taps and drop
            runs[net] = read_run(args.ir, net)
            feeds = feed_currents(net, segments, runs[net]["boxes"], units)
            straps[net] = tap_straps(net, runs[net]["boxes"], feeds, die, units)
            drops[net] = share_drops(runs[net], read_voltages(Path(args.ir, f"{net}.voltage.csv"), units), die, units)
            del segments

        print()
        found, worst_overall = layer_table(results, wires, placed, vias, limits, [name for name, _ in layers], args.scale, args.margin)
        faults += found
        print()
        faults += tap_table(results, runs, straps, drops, limits, cut_between, args.scale)
        print()
        if worst_overall:
            ratio, layer, net, x, y = worst_overall
            print(f"worst ratio {ratio:.3f} of the LEF limit on {layer}, {net} at ({x:.3f}, {y:.3f}); allowed {args.margin:.2f}")
        else:
            faults.append("no grid item was checked")
    except (OSError, InputError, AttributeError, KeyError, IndexError, ValueError) as error:
        faults.append(f"cannot check: {error}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check DC current density of the VDD and VSS grid.")
    add_arguments(parser)
    faults = run(parser.parse_args())
    for fault in faults:
        print(f"FAIL: {fault}")
    print("current density check", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
