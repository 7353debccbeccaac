#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# derate_model.py : block derates on a timing model's output arcs
# ----------------------------------------------------------------------------

# The router's model writer builds the clock-to-output tables from nominal
# stage delays, which set_timing_derate does not reach, while the setup, hold
# and clock tree arcs of the same model carry the derates. With one factor on
# every cell and wire of a side, the derated delay of a path is that factor
# times its nominal delay, so the tables are scaled here after the session.

import argparse
import re
import sys
from pathlib import Path

EARLY_NOTE  = "Early times stand in the groups with an sdf_cond."
SCALED_NOTE = "Clock-to-output tables carry the block's derates"
EDGES       = ("rising_edge", "falling_edge")
TABLES      = ("cell_rise", "cell_fall")

GROUP     = re.compile(r"\s*([A-Za-z_]\w*)\s*\((.*)\)\s*\{\s*")
CLOSE     = re.compile(r"\s*\}\s*")
SIMPLE    = re.compile(r"\s*([A-Za-z_]\w*)\s*:\s*(.*?)\s*;\s*")
COMPLEX   = re.compile(r"\s*([A-Za-z_]\w*)\s*\((.*)\)\s*;\s*")
OPENING   = re.compile(r"\s*([A-Za-z_]\w*)\s*\((.*)\\\s*")
COMMENT   = re.compile(r"\s*/\*(.*)\*/\s*")
NUMBER    = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")
QUOTED    = re.compile(r'"([^"]*)"')


class ModelError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, parent):
        self.kind = kind
        self.arguments = arguments.strip().strip('"')
        self.parent = parent
        self.attributes = {}
        self.groups = []
        self.values = None

    def direction(self):
        group = self
        while group is not None and "direction" not in group.attributes:
            group = group.parent if group.kind in ("pin", "bus") else None
        return group.attributes["direction"] if group is not None else None


def read_model(lines, path):
    """Group tree of a Liberty file as the model writer lays it out, a statement a line."""
    root = Group("root", "", None)
    group = root
    comments = []
    continued = None
    for number, line in enumerate(lines, 1):
        if continued is not None:
            if line.rstrip().endswith(");"):
                if continued == "values":
                    group.values = (group.values[0], number)
                continued = None
            elif not line.rstrip().endswith("\\"):
                raise ModelError(f"{path}:{number}: unparsed continuation: {line.strip()[:60]}")
            continue
        if not line.strip():
            continue
        for pattern, kind in ((COMMENT, "comment"), (GROUP, "group"), (CLOSE, "close"),
                              (SIMPLE, "simple"), (COMPLEX, "complex"), (OPENING, "opening")):
            found = pattern.fullmatch(line)
            if found:
                break
        else:
            raise ModelError(f"{path}:{number}: unparsed line: {line.strip()[:60]}")
        if kind == "comment":
            comments.append((number, found.group(1).strip()))
        elif kind == "group":
            child = Group(found.group(1), found.group(2), group)
            group.groups.append(child)
            group = child
        elif kind == "close":
            if group is root:
                raise ModelError(f"{path}:{number}: brace closes no group")
            group = group.parent
        elif kind == "simple":
            group.attributes[found.group(1)] = found.group(2).strip('"')
        elif found.group(1) == "values":
            group.values = (number, number)
            continued = "values" if kind == "opening" else None
        elif kind == "opening":
            continued = found.group(1)
    if group is not root or continued is not None:
        raise ModelError(f"{path}: ends inside a group or statement")
    if len(root.groups) != 1 or root.groups[0].kind != "library":
        raise ModelError(f"{path}: no single library group")
    return root.groups[0], comments


def output_arcs(group):
    """Clock-to-output timing groups under a group, with their output pin."""
    for child in group.groups:
        if child.kind == "timing" and child.attributes.get("timing_type") in EDGES and group.direction() == "output":
            yield group, child
        else:
            yield from output_arcs(child)


def scale(text, factor):
    def number(found):
        return f"{float(found.group(0)) * factor:.5f}".rstrip("0").rstrip(".")

    return QUOTED.sub(lambda found: '"' + NUMBER.sub(number, found.group(1)) + '"', text)


def main():
    parser = argparse.ArgumentParser(description="Scale the clock-to-output tables of a timing model by the block's derates.")
    parser.add_argument("--early", type=float, required=True, help="early derate, for the tables of sdf_cond groups")
    parser.add_argument("--late", type=float, required=True, help="late derate, for the other tables")
    parser.add_argument("model", help="Liberty file of the model writer")
    parser.add_argument("output", help="Liberty file to write")
    args = parser.parse_args()

    try:
        lines = Path(args.model).read_text().splitlines()
        library, comments = read_model(lines, args.model)
        notes = {text: number for number, text in comments}
        if any(text.startswith(SCALED_NOTE) for text in notes):
            raise ModelError(f"{args.model}: the output arcs are derated already")
        if EARLY_NOTE not in notes:
            raise ModelError(f"{args.model}: no note that early times stand in the sdf_cond groups, "
                             f"so early and late arcs can't be told apart")

        # Early and late arcs of each output
        sides = {}
        tables = 0
        for pin, timing in output_arcs(library):
            side = "early" if "sdf_cond" in timing.attributes else "late"
            key = (pin.arguments, timing.attributes.get("related_pin"), timing.attributes["timing_type"])
            sides.setdefault(key, []).append(side)
            factor = args.early if side == "early" else args.late
            found = [table for table in timing.groups if table.kind in TABLES]
            if not found or any(table.values is None for table in found):
                raise ModelError(f"{args.model}: {side} arc of {pin.arguments} has no delay table")
            for table in found:
                first, last = table.values
                for index in range(first - 1, last):
                    lines[index] = scale(lines[index], factor)
                tables += 1
        unpaired = sorted(f"{pin} from {clock}" for (pin, clock, _), found in sides.items()
                          if sorted(found) != ["early", "late"])
        if not sides or unpaired:
            raise ModelError(f"{args.model}: outputs without one early and one late arc: "
                             f"{', '.join(unpaired[:4]) or 'no output arcs at all'}")

        indent = re.match(r"\s*", lines[notes[EARLY_NOTE] - 1]).group(0)
        lines.insert(notes[EARLY_NOTE], f"{indent}/* {SCALED_NOTE}, early {args.early:g} and late {args.late:g}. */")
        Path(args.output).write_text("\n".join(lines) + "\n")
    except (OSError, ValueError, ModelError) as error:
        print(f"derate_model: {error}", file=sys.stderr)
        return 1

    outputs = len({pin for pin, _, _ in sides})
    print(f"derate_model: {tables} tables of {len(sides) * 2} clock-to-output arcs at {outputs} outputs scaled, "
          f"early {args.early:g}, late {args.late:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
