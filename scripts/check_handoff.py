#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_handoff.py : hand-off views against the netlist and block timing
# ----------------------------------------------------------------------------

import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS    = ("slow", "typ", "fast")
CONDITIONS = {"slow": (1.08, 125.0), "typ": (1.20, 25.0), "fast": (1.32, -40.0)}
MACROS     = 16

SUPPLY_LAYER = "TopMetal1"
SUPPLY_USE   = {"VDD": "POWER", "VSS": "GROUND"}
TAPS         = 5
TAP_WIDTH    = 10.0
TAP_OFFSET   = 10.0
GRID_PITCH   = 20
GRID_OFFSET  = 5.0
SNAP         = 0.005

TOLERANCE       = 0.010
SLACK_TOLERANCE = 0.001

# interfaces whose arcs the block session must time, with the port direction
INTERFACES = {("record", "input"), ("rebuild", "input"), ("compressed", "output"),
              ("register", "input"), ("register", "output")}
CHECK_TYPES = {"setup": ("setup_rising", False), "hold": ("hold_rising", False),
               "late": ("rising_edge", False), "early": ("rising_edge", True)}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout",
              "I": "input", "O": "output", "B": "inout"}


class InputError(Exception):
    pass


def bits(name, high, low):
    step = 1 if high <= low else -1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def statement(table, text, where):
    """Kind and fields of a line, from the first pattern of the table that matches it whole."""
    for pattern, kind in table:
        found = re.fullmatch(pattern, text)
        if found:
            return kind, found.groups()
    raise InputError(f"{where}: unparsed line: {text}")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
def identifier(text):
    return text[1:] if text.startswith("\\") else text


def read_netlist(path):
    """Ports, cell counts and object names of a flat structural netlist."""
    text = Path(path).read_text()
    if "/*" in text or "//" in text:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", " ", text, flags=re.S)
    statements = text.split(";")
    header = re.fullmatch(r"\s*module\s+(\S+)\s*\((.*)\)\s*", statements[0], re.S)
    if not header:
        raise InputError(f"{path}: no module header")
    netlist = {"top": header.group(1), "ports": {}, "cells": {}, "instances": set(), "nets": set()}
    order = [name.strip() for name in header.group(2).split(",")]

    line = statements[0].count("\n") + 1
    for statement in statements[1:]:
        body = statement.strip()
        here = line + len(statement) - len(statement.lstrip())
        line += statement.count("\n")
        if not body:
            continue
        if body == "endmodule":
            continue
        if body.startswith("endmodule"):
            raise InputError(f"{path}:{here}: more than one module")
        declaration = re.fullmatch(r"(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)", body, re.S)
        instance = re.fullmatch(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", body, re.S)
        if declaration and not instance:
            kind, high, low, names = declaration.groups()
            for name in (identifier(name.strip()) for name in names.split(",")):
                expanded = bits(name, int(high), int(low)) if high is not None else [name]
                if kind == "wire":
                    netlist["nets"].update(expanded)
                elif name in netlist["ports"]:
                    raise InputError(f"{path}:{here}: port {name} declared twice")
                else:
                    netlist["ports"][name] = (kind, expanded)
        elif body.startswith("assign "):
            if not re.fullmatch(r"assign\s+\S+(?:\s*\[\d+\])?\s*=\s*\S+(?:\s*\[\d+\])?", body):
                raise InputError(f"{path}:{here}: unparsed assignment: {body[:80]}")
        elif instance:
            cell, name, pins = instance.groups()
            if pins.strip() and not re.fullmatch(r"(\s*\.\w+\s*\([^()]*\)\s*,)*\s*\.\w+\s*\([^()]*\)\s*", pins):
                raise InputError(f"{path}:{here}: unparsed connections of {identifier(name)}")
            netlist["cells"][cell] = netlist["cells"].get(cell, 0) + 1
            netlist["instances"].add(identifier(name))
        else:
            raise InputError(f"{path}:{here}: unparsed statement: {body[:80]}")

    if sorted(order) != sorted(netlist["ports"]):
        raise InputError(f"{path}: the module header and the port declarations differ")
    netlist["bits"] = {bit: kind for kind, expanded in netlist["ports"].values() for bit in expanded}
    return netlist


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
LEF_STATEMENTS = [
    (r"VERSION \S+ ;", None),
    (r'BUSBITCHARS "\S+" ;', None),
    (r'DIVIDERCHAR "\S+" ;', None),
    (r"UNITS", None),
    (r"DATABASE MICRONS \d+ ;", None),
    (r"END UNITS", None),
    (r"MACRO (\S+)", "macro"),
    (r"FOREIGN \S+ \S+ \S+ ;", None),
    (r"CLASS (\w+) ;", "class"),
    (r"SIZE (\S+) BY (\S+) ;", "size"),
    (r"ORIGIN \S+ \S+ ;", None),
    (r"SYMMETRY [\w ]+ ;", None),
    (r"PIN (\S+)", "pin"),
    (r"DIRECTION (\w+) ;", "direction"),
    (r"USE (\w+) ;", "use"),
    (r"SHAPE \w+ ;", None),
    (r"ANTENNA\w+ [\w. ]+ ;", None),
    (r"PORT", "port"),
    (r"OBS", "obs"),
    (r"LAYER (\S+) ;", "layer"),
    (r"RECT (\S+) (\S+) (\S+) (\S+) ;", "rect"),
    (r"END LIBRARY", None),
    (r"END (\S+)", "end_named"),
    (r"END", "end"),
]


def read_lef(path, top):
    """Size, pins and obstructions of the block's abstract."""
    abstract = {"size": None, "pins": {}, "obstructions": []}
    macro = pin = None
    shapes = layer = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        text = " ".join(raw.split("#", 1)[0].split())
        if not text:
            continue
        kind, values = statement(LEF_STATEMENTS, text, f"{path}:{number}")
        if kind == "macro":
            if macro is not None or values[0] != top:
                raise InputError(f"{path}:{number}: macro {values[0]} where one macro {top} is expected")
            macro = values[0]
        elif kind == "class" and values[0] != "BLOCK" and pin is None:
            raise InputError(f"{path}:{number}: class {values[0]}, not BLOCK")
        elif kind == "size":
            abstract["size"] = (float(values[0]), float(values[1]))
        elif kind == "pin":
            if values[0] in abstract["pins"]:
                raise InputError(f"{path}:{number}: pin {values[0]} given twice")
            pin = values[0]
            abstract["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif kind == "direction":
            abstract["pins"][pin]["direction"] = DIRECTIONS.get(values[0], values[0])
        elif kind == "use":
            abstract["pins"][pin]["use"] = values[0]
        elif kind == "port":
            shapes = abstract["pins"][pin]["shapes"]
        elif kind == "obs":
            shapes = []
            abstract["obstructions"] = shapes
        elif kind == "layer":
            layer = values[0]
        elif kind == "rect":
            if shapes is None or layer is None:
                raise InputError(f"{path}:{number}: RECT outside a port or obstruction")
            x1, y1, x2, y2 = (float(value) for value in values)
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif kind == "end":
            shapes = layer = None
        elif kind == "end_named":
            if values[0] == pin:
                pin = None
            elif values[0] == macro:
                macro = None
            else:
                raise InputError(f"{path}:{number}: END {values[0]} closes nothing open")
    if abstract["size"] is None:
        raise InputError(f"{path}: no macro {top} with a size")
    return abstract


def check_pins(name, pins, netlist, faults):
    """Pin names and directions of a view against the netlist's port bits."""
    ports = netlist["bits"]
    missing = sorted(set(ports) - set(pins))
    extra = sorted(set(pins) - set(ports))
    turned = sorted(bit for bit in set(ports) & set(pins) if pins[bit] != ports[bit])
    for what, items in (("lacks netlist ports", missing), ("has pins that the netlist lacks", extra),
                        ("gives another direction to", turned)):
        if items:
            faults.append(f"{name} {what} {', '.join(items[:6])}{' ...' if len(items) > 6 else ''} ({len(items)})")
    return not (missing or extra or turned)


def check_abstract(path, netlist, faults, notes):
    abstract = read_lef(path, netlist["top"])
    width, height = abstract["size"]
    signals = {name: pin["direction"] for name, pin in abstract["pins"].items() if pin["use"] in ("SIGNAL", "CLOCK")}
    supplies = {name: pin for name, pin in abstract["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    print(f"Abstract {path}")
    print(f"  size                      {width:.2f} x {height:.2f} um")
    print(f"  signal pins               {len(signals):6d} ({len(netlist['bits'])} port bits in the netlist)")
    if check_pins("LEF", signals, netlist, faults):
        print("  signal pins               match the netlist ports")
    unshaped = [name for name in signals if not abstract["pins"][name]["shapes"]]
    if unshaped:
        faults.append(f"LEF pins without a shape: {', '.join(unshaped[:6])}")
    layers = sorted({shape[0] for name in signals for shape in abstract["pins"][name]["shapes"]})
    print(f"  signal pin layers         {', '.join(layers)}")

    if sorted(supplies) != sorted(SUPPLY_USE):
        faults.append(f"LEF supply pins are {', '.join(sorted(supplies)) or 'none'}, not VDD and VSS")
    for name, pin in sorted(supplies.items()):
        if pin["use"] != SUPPLY_USE.get(name) or pin["direction"] != "inout":
            faults.append(f"LEF pin {name} is {pin['direction']} {pin['use']}")
        other_layers = sorted({shape[0] for shape in pin["shapes"] if shape[0] != SUPPLY_LAYER})
        if other_layers:
            faults.append(f"LEF pin {name} has shapes on {', '.join(other_layers)}")

    # Tap straps
    found = set()
    for tap in range(TAPS):
        centre = (2 * tap + 1) * width / 10.0
        for name, x in (("VDD", centre - TAP_OFFSET), ("VSS", centre + TAP_OFFSET)):
            strap = [shape for shape in supplies.get(name, {"shapes": []})["shapes"]
                     if shape[0] == SUPPLY_LAYER and abs((shape[1] + shape[3]) / 2 - x) < SNAP
                     and abs(shape[3] - shape[1] - TAP_WIDTH) < SNAP]
            if not strap:
                faults.append(f"LEF has no {TAP_WIDTH:g} um {name} strap on {SUPPLY_LAYER} centred at x = {x:.2f}")
                continue
            _, x1, y1, x2, y2 = strap[0]
            found.add((name, x1))
            print(f"  {name} tap {tap}                 x {(x1 + x2) / 2:8.2f}  width {x2 - x1:5.2f}  "
                  f"y {y1:7.2f} to {y2:7.2f}  {SUPPLY_LAYER}")
    print(f"  tap straps                {len(found):6d} of {2 * TAPS}")

    # Other supply shapes
    pitch = width / GRID_PITCH
    exposed = 0
    for name, pin in sorted(supplies.items()):
        others = [shape for shape in pin["shapes"] if (name, shape[1]) not in found]
        grid = [shape for shape in others
                if any(abs((shape[1] + shape[3]) / 2 - ((index + 0.5) * pitch + sign * GRID_OFFSET)) < SNAP
                       for index in range(GRID_PITCH) for sign in (-1, 1))]
        rest = [shape for shape in others if shape not in grid]
        exposed += len(others)
        widths = sorted({f"{shape[3] - shape[1]:.2f}" for shape in others})
        print(f"  {name} other shapes          {len(others):6d} on {', '.join(sorted({s[0] for s in others}))}, "
              f"{' and '.join(widths)} um wide: {len(grid)} at a twentieth of the die width, "
              f"{len(rest)} at x = {', '.join(f'{(s[1] + s[3]) / 2:.2f}' for s in sorted(rest, key=lambda s: s[1]))}")

    closed = sorted({shape[0] for shape in abstract["obstructions"]
                     if shape[1] <= 0 and shape[2] <= 0 and shape[3] >= width and shape[4] >= height})
    if closed:
        notes.append(f"the abstract closes {', '.join(closed)} over the whole die, and the supply pins lie under "
                     f"the {SUPPLY_LAYER} obstruction, so the top reaches them by TopVia2 from TopMetal2 alone")
    if exposed:
        notes.append(f"besides the taps the abstract exposes {exposed} further straps of the core grid as supply "
                     f"pin shapes, on which the top must not land its supply")
    return abstract


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();,:])|([^\s{}();,:"]+))', re.S)


def read_liberty(path):
    """The library group of a Liberty file, parsed strictly."""
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", lambda comment: "\n" * comment.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = []
    position = 0
    while position < len(text):
        found = LIBERTY_TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                raise InputError(f"{path}:{line}: unparsed text {text[position:position + 30]!r}")
            break
        if found.lastindex:
            tokens.append((found.group(found.lastindex), found.start(found.lastindex)))
        position = found.end()

    def fail(index, message):
        offset = tokens[min(index, len(tokens) - 1)][1]
        raise InputError(f"{path}:{text.count(chr(10), 0, offset) + 1}: {message}")

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def parse_body(index, group):
        while index < len(tokens) and tokens[index][0] != "}":
            name = tokens[index][0]
            following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
            if following == ":":
                if index + 3 >= len(tokens) or tokens[index + 3][0] != ";":
                    fail(index, f"unparsed attribute {name}")
                group.attributes[name] = value(tokens[index + 2][0])
                index += 4
            elif following == "(":
                arguments = []
                index += 2
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        arguments.append(value(tokens[index][0]))
                    index += 1
                index += 1
                if index < len(tokens) and tokens[index][0] == "{":
                    child = Group(name, arguments)
                    index = parse_body(index + 1, child)
                    if index >= len(tokens) or tokens[index][0] != "}":
                        fail(index, f"group {name} is not closed")
                    group.groups.append(child)
                    index += 1
                elif index < len(tokens) and tokens[index][0] == ";":
                    if not isinstance(group.attributes.setdefault(name, []), list):
                        fail(index, f"{name} is both a simple and a complex attribute")
                    group.attributes[name].append(arguments)
                    index += 1
                else:
                    fail(index, f"unparsed statement {name}")
            else:
                fail(index, f"unparsed statement {name}")
        return index

    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise InputError(f"{path}: no library group")
    root = Group("root", [])
    end = parse_body(0, root)
    if end != len(tokens) or len(root.groups) != 1:
        fail(end, "text after the library group")
    return root.groups[0]


def table_value(group, templates, point):
    """A timing table at a point, interpolated and extrapolated linearly."""
    template = group.arguments[0] if group.arguments else "scalar"
    rows = group.attributes.get("values")
    if not rows:
        raise InputError(f"table {group.kind} has no values")
    numbers = [[float(number) for number in row.split(",")] for row in rows[0]]
    if template == "scalar":
        return numbers[0][0]
    if template not in templates:
        raise InputError(f"table template {template} is not defined")
    axes = []
    for number in (1, 2):
        variable = templates[template].attributes.get(f"variable_{number}")
        if variable is None:
            break
        source = group.attributes.get(f"index_{number}") or templates[template].attributes.get(f"index_{number}")
        if variable not in point or not source:
            raise InputError(f"table {group.kind} needs {variable}")
        axes.append(([float(number) for number in source[0][0].split(",")], point[variable]))

    def along(index, at):
        if len(index) == 1:
            return 0, 0, 0.0
        spot = min(max(bisect.bisect_right(index, at) - 1, 0), len(index) - 2)
        return spot, spot + 1, (at - index[spot]) / (index[spot + 1] - index[spot])

    if len(axes) == 1:
        row = numbers[0] if len(numbers) == 1 else [row[0] for row in numbers]
        low, high, share = along(*axes[0])
        return row[low] + share * (row[high] - row[low])
    low, high, share = along(*axes[0])
    left, right, part = along(*axes[1])
    near = numbers[low][left] + part * (numbers[low][right] - numbers[low][left])
    far = numbers[high][left] + part * (numbers[high][right] - numbers[high][left])
    return near + share * (far - near)


def liberty_pins(cell):
    """Pin groups of the cell by bit, with the bus groups expanded."""
    pins = {}
    for group in cell.find("pin"):
        pins[group.arguments[0]] = group
    for bus in cell.find("bus"):
        for group in bus.find("pin"):
            if "direction" not in group.attributes and "direction" in bus.attributes:
                group.attributes["direction"] = bus.attributes["direction"]
            pins[group.arguments[0]] = group
    return pins


def check_liberty(path, corner, netlist, session, faults, notes):
    library = read_liberty(path)
    top = netlist["top"]
    cells = library.find("cell")
    voltage = float(library.attributes.get("nom_voltage", "nan"))
    temperature = float(library.attributes.get("nom_temperature", "nan"))
    print(f"Liberty {path}")
    print(f"  library {library.arguments[0]}, cells {', '.join(cell.arguments[0] for cell in cells)}, "
          f"{voltage:.2f} V {temperature:g} C")
    if library.arguments[0] != f"{top}_{corner}":
        faults.append(f"{corner} Liberty library is named {library.arguments[0]}")
    if (voltage, temperature) != CONDITIONS[corner]:
        faults.append(f"{corner} Liberty is at {voltage} V {temperature} C, not {CONDITIONS[corner][0]} V {CONDITIONS[corner][1]} C")
    if len(cells) != 1 or cells[0].arguments[0] != top:
        faults.append(f"{corner} Liberty holds {len(cells)} cells, not the one cell {top}")
        return
    cell = cells[0]
    templates = {group.arguments[0]: group for group in library.find("lu_table_template")}
    pins = liberty_pins(cell)
    directions = {name: group.attributes.get("direction") for name, group in pins.items()}
    if check_pins(f"{corner} Liberty", directions, netlist, faults):
        print(f"  pins                      {len(pins):6d}, match the netlist ports")
    supplies = sorted(group.arguments[0] for group in cell.find("pg_pin"))
    if supplies != sorted(SUPPLY_USE):
        faults.append(f"{corner} Liberty supply pins are {', '.join(supplies) or 'none'}, not VDD and VSS")

    # Ports without arcs
    untimed = [name for name, group in pins.items()
               if directions[name] == "input" and not group.attributes.get("clock") == "true"
               and not any(timing.attributes.get("timing_type") == "setup_rising" for timing in group.find("timing"))]
    untimed += [name for name, group in pins.items()
                if directions[name] == "output" and not group.find("timing")]
    notes.append(f"the timing model has no arc at {', '.join(compress(sorted(untimed)))}, "
                 f"from which no path of the functional constraints starts")

    # Arcs against the block
    # Every arc must carry the block's derates. A clock-to-output arc that
    # matches the nominal time instead is named as such, since the model
    # writer leaves these arcs nominal.
    compared = 0
    for arc in session["arcs"]:
        interface, port, clock, kind, rise_fall, block, nominal, slew, clock_slew, load = arc
        timing_type, early = CHECK_TYPES[kind]
        groups = [timing for timing in pins.get(port, Group("pin", [])).find("timing")
                  if timing.attributes.get("related_pin") == clock and timing.attributes.get("timing_type") == timing_type
                  and (("sdf_cond" in timing.attributes) == early)]
        if len(groups) != 1:
            faults.append(f"{corner} Liberty has {len(groups)} {kind} arcs from {clock} at {port}, not 1")
            continue
        table_kind = f"{rise_fall}_constraint" if kind in ("setup", "hold") else f"cell_{rise_fall}"
        tables = groups[0].find(table_kind)
        if len(tables) != 1:
            faults.append(f"{corner} Liberty {kind} arc of {port} has no {table_kind} table")
            continue
        point = {"related_pin_transition": clock_slew, "constrained_pin_transition": slew,
                 "input_net_transition": clock_slew, "total_output_net_capacitance": load}
        model = table_value(tables[0], templates, point)
        difference = model - block
        left_nominal = kind in ("late", "early") and abs(model - nominal) <= TOLERANCE
        verdict = "" if abs(difference) <= TOLERANCE else "  NOT DERATED" if left_nominal else "  MISMATCH"
        print(f"  arc {interface:<10} {port:<13} {clock:<8} {kind:<5} {rise_fall:<4} "
              f"model {model:9.5f}  block {block:9.5f}  difference {difference:+8.5f} ns  nominal {nominal:8.5f}{verdict}")
        if left_nominal and verdict:
            faults.append(f"{corner} {kind} {rise_fall} arc of {port} is not derated: model {model:.5f} ns, "
                          f"block {block:.5f} ns derated and {nominal:.5f} ns nominal")
        elif verdict:
            faults.append(f"{corner} {kind} {rise_fall} arc of {port}: model {model:.5f} ns, "
                          f"block {block:.5f} ns, beyond {TOLERANCE * 1000:g} ps")
        compared += 1
    timed = {(arc[0], "input" if arc[3] in ("setup", "hold") else "output") for arc in session["arcs"]}
    if not INTERFACES <= timed:
        faults.append(f"{corner} block session times no path of "
                      f"{', '.join(f'{name} {direction}' for name, direction in sorted(INTERFACES - timed))}")
    print(f"  arcs compared             {compared:6d}")


def compress(names):
    """Bus bits written as ranges, such as scan_in[15:0]."""
    groups = {}
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if found:
            groups.setdefault(found.group(1), []).append(int(found.group(2)))
        else:
            groups[name] = None
    words = []
    for name, indices in groups.items():
        if indices is None:
            words.append(name)
        elif sorted(indices) == list(range(min(indices), max(indices) + 1)):
            words.append(f"{name}[{max(indices)}:{min(indices)}]" if len(indices) > 1 else f"{name}[{indices[0]}]")
        else:
            words.extend(f"{name}[{index}]" for index in sorted(indices))
    return words


# ----------------------------------------------------------------------------
# Block sessions
# ----------------------------------------------------------------------------
SESSION_LINES = [
    (r"corner (\w+)", "corner"),
    (r"liberty (\S+)", "liberty"),
    (r"link (\d+) cells (\d+) unresolved", "link"),
    (r"parasitics (\d+) unannotated_loaded (\d+) unannotated_dangling", "parasitics"),
    (r"slack setup (\S+) hold (\S+)", "slack"),
    (r"arc (\w+) +(\S+) +(\w+) +(setup|hold|late|early) +(rise|fall) +(\S+) nominal +(\S+) "
     r"slew (\S+) clock_slew (\S+) load (\S+)", "arc"),
    (r"end", "end"),
]


def read_session(path, corner):
    session = {"liberty": [], "arcs": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        kind, values = statement(SESSION_LINES, line.strip(), f"{path}:{number}")
        if kind == "liberty":
            session["liberty"].append(values[0])
        elif kind == "arc":
            session["arcs"].append(values[:5] + tuple(float(value) for value in values[5:]))
        elif kind == "end":
            session["end"] = True
        else:
            session[kind] = values
    for part in ("corner", "link", "parasitics", "slack", "end"):
        if part not in session:
            raise InputError(f"{path}: the session wrote no {part} line")
    if session["corner"][0] != corner:
        raise InputError(f"{path}: session of corner {session['corner'][0]}, not {corner}")
    return session


def check_session(session, corner, log, faults, notes):
    cells, unresolved = (int(value) for value in session["link"])
    print(f"Link {corner}")
    for library in session["liberty"]:
        print(f"  liberty                   {library}")
    print(f"  cells                     {cells:6d}, {unresolved} without a Liberty cell")
    if unresolved or not session["liberty"]:
        faults.append(f"{corner}: {unresolved} cells of the netlist resolve to no Liberty cell")
    if not all(re.search(r"/sg13g2_(stdcell|sram)/lib/[^/]+\.lib$", library) for library in session["liberty"]):
        faults.append(f"{corner}: the link session read Liberty files other than the kit's")

    loaded, dangling = (int(value) for value in session["parasitics"])
    print(f"  drivers without SPEF      {loaded:6d} with loads, {dangling} without")
    if loaded:
        faults.append(f"{corner} SPEF leaves {loaded} loaded drivers without parasitics")
    if dangling:
        notes.append(f"the SPEF leaves out the {dangling} nets that drive no load, such as unused tie cell "
                     f"outputs and macro read data bits")

    # Both sessions read the same copy of the hand-off constraints, whose port
    # budgets name their reference pins, so their worst slacks must agree.
    text = Path(log).read_text()
    model = {label: float(value) for label, value in
             re.findall(rf"handoff: {corner}\s+(setup|hold)\s+worst slack\s+(\S+) ns", text)}
    setup, hold = (float(value) for value in session["slack"])
    print(f"  worst slack               setup {setup:.3f} ns, hold {hold:.3f} ns "
          f"(model session {model.get('setup', float('nan')):.3f} and {model.get('hold', float('nan')):.3f})")
    if set(model) != {"setup", "hold"}:
        faults.append(f"{log} holds no worst slacks of the {corner} model session")
    elif abs(model["setup"] - setup) > SLACK_TOLERANCE or abs(model["hold"] - hold) > SLACK_TOLERANCE:
        faults.append(f"the {corner} worst slacks of the check session (setup {setup:.3f}, hold {hold:.3f} ns) "
                      f"differ from those of the model session (setup {model['setup']:.3f}, hold "
                      f"{model['hold']:.3f} ns)")


# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def check_spef(path, netlist, faults):
    """Ports, names and nodes of a SPEF against the netlist."""
    strays = [0, None]

    def stray(node):
        strays[0] += 1
        strays[1] = strays[1] or node

    names = {}
    ports = {}
    design = None
    section = None
    nets = 0
    with open(path, "rb") as spef:
        for number, raw in enumerate(spef, 1):
            first = raw[:1]
            if first.isdigit() and section == "net":
                for node in raw.split()[1:-1]:
                    if node[:1] == b"*":
                        if node[1:].split(b":", 1)[0] not in names:
                            stray(node.decode())
                    elif unescape(node.decode()) not in ports:
                        stray(node.decode())
                continue
            line = raw.decode().strip()
            if not line or line.startswith("//"):
                continue
            word = line.split(None, 1)[0]
            if word == "*D_NET":
                section = "net"
                nets += 1
                if line.split()[1][1:].encode() not in names:
                    stray(line.split()[1])
            elif section == "net":
                if word in ("*CONN", "*CAP", "*RES", "*END"):
                    continue
                if word in ("*I", "*P"):
                    node = line.split()[1]
                    if node.startswith("*"):
                        known = node[1:].split(":", 1)[0].encode() in names
                    else:
                        known = unescape(node) in ports
                    if not known:
                        stray(node)
                    continue
                raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
            elif word == "*DESIGN":
                design = line.split(None, 1)[1].strip('"')
            elif word in ("*NAME_MAP", "*PORTS"):
                section = word
            elif section == "*NAME_MAP" and re.fullmatch(r"\*\d+ \S+", line):
                key, name = line.split()
                names[key[1:].encode()] = unescape(name)
            elif section == "*PORTS" and re.fullmatch(r"\S+ [IOB]( .*)?", line):
                name, direction = line.split()[:2]
                ports[unescape(name)] = DIRECTIONS[direction]
            elif word.startswith("*") and section is None:
                continue
            else:
                raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    print(f"SPEF {path}")
    if design != netlist["top"]:
        faults.append(f"{path} is of design {design}")
    check_pins("SPEF", ports, netlist, faults)
    known = netlist["nets"] | netlist["instances"] | set(netlist["bits"])
    strangers = sorted(name for name in names.values() if name not in known)
    print(f"  nets                      {nets:6d}, {len(names)} names, {len(strangers)} not in the netlist, "
          f"{strays[0]} nodes of no name or port")
    if strangers:
        faults.append(f"{path} names {len(strangers)} objects that the netlist lacks, such as {strangers[0]}")
    if strays[0]:
        faults.append(f"{path} has {strays[0]} nodes of no named net, cell or port, such as {strays[1]}")
    return nets


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of a block against its netlist and timing.")
    parser.add_argument("--handoff", default="build/aldc_dre/handoff", help="folder of the hand-off views")
    parser.add_argument("--logs", help="folder of the hand-off sessions' logs (default: HANDOFF/run)")
    parser.add_argument("--sessions", help="prefix of the check sessions' results (default: HANDOFF/run/check)")
    parser.add_argument("--top", default="aldc_dre")
    parser.add_argument("--corners", nargs="+", default=list(CORNERS), choices=CORNERS)
    args = parser.parse_args()
    views = Path(args.handoff)
    logs = Path(args.logs) if args.logs else views / "run"
    sessions = args.sessions or str(views / "run" / "check")

    faults = []
    notes = []
    try:
        netlist = read_netlist(views / f"{args.top}.v")
        if netlist["top"] != args.top:
            faults.append(f"the netlist's module is {netlist['top']}, not {args.top}")
        macros = sum(count for cell, count in netlist["cells"].items() if cell.startswith("RM_IHPSG13_"))
        fill = sum(count for cell, count in netlist["cells"].items() if cell.startswith("sg13g2_fill_"))
        print(f"Netlist {views / f'{args.top}.v'}")
        print(f"  ports                     {len(netlist['ports']):6d} ({len(netlist['bits'])} bits)")
        print(f"  cells                     {sum(netlist['cells'].values()):6d} of {len(netlist['cells'])} kinds, "
              f"{macros} macros, {fill} fill cells")
        if macros != MACROS:
            faults.append(f"the netlist holds {macros} macros, not {MACROS}")
        notes.append("the netlist leaves out the fill cells (sg13g2_fill_*), which the layout holds, and has no "
                     "supply nets, so VDD and VSS are pins of the abstract and the Liberty only")

        check_abstract(views / f"{args.top}.lef", netlist, faults, notes)

        for corner in args.corners:
            session = read_session(f"{sessions}_{corner}.txt", corner)
            check_session(session, corner, logs / f"timing_{corner}.log", faults, notes)
            check_liberty(views / f"{args.top}_{corner}.lib", corner, netlist, session, faults, notes)
            check_spef(views / f"{args.top}_{corner}.spef", netlist, faults)

        notes.append("the SPEF has no node of the metal fill, whose coupling the extraction wrote as capacitance "
                     "to ground, so a top-level extraction must not count the block's fill again")
        notes.append("the timing model was made without set_driving_cell, so its input arcs and clock tree delays "
                     "leave out the port drivers, which the top's own timing supplies")
        notes.append("the model carries early clock-to-output times in the rising_edge groups with sdf_cond, "
                     "and late times in those without")
    except (OSError, ValueError, KeyError, IndexError, InputError) as error:
        faults.append(f"cannot check: {error}")

    for note in dict.fromkeys(notes):
        print(f"note: {note}")
    for fault in faults:
        print(f"FAIL: {fault}")
    print("hand-off check", "failed" if faults else "passed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
