#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# report_buffers.py : buffers and delay cells of the layout by cause
# ----------------------------------------------------------------------------

import argparse
import math
import os
import re
import sys
from pathlib import Path

STAGES = ["1_floorplan", "2_scan", "3_grid", "4_global", "5_stitch", "6_place",
          "7_cts", "8_groute", "9_route", "10_eco", "11_fill"]

BUFFER   = re.compile(r"sg13g2_buf_\d+$")
DELAY    = re.compile(r"sg13g2_dly\w+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")

CLASSES = ["synthesis", "port buffers", "restart tree", "byte broadcast", "scan enable tree", "clock tree",
           "design repair", "setup repair", "hold repair", "ECO repair"]

# A cell is classed by the stage from which it stays in the layout and by its
# name. The placement's setup repair runs a hold pass of its own, which makes
# the hold cells of that stage.
DESIGN_REPAIR = r"(load_slew|max_cap|max_length|fanout)\d+"
RULES = [
    ("6_place",  r"(input|output)\d+",             "port buffers",  "buffer_ports"),
    ("6_place",  r"restart_(buffer|inverter)_\w+", "restart tree",  "restart tree of place.tcl"),
    ("6_place",  r"byte_(buffer|inverter)_\w+",    "byte broadcast", "byte tree of place.tcl"),
    ("6_place",  r"scan_enable_buffer_\w+",        "scan enable tree", "scan_en tree of place.tcl"),
    ("6_place",  DESIGN_REPAIR,                    "design repair", "repair_design"),
    ("6_place",  r"(rebuffer|remap)\d+",           "setup repair",  "repair_timing -setup"),
    ("6_place",  r"hold\d+",                       "hold repair",   "repair_timing -setup"),
    ("7_cts",    r"clkbuf_\w+",                    "clock tree",    "clock_tree_synthesis"),
    ("7_cts",    r"(rebuffer|remap)\d+",           "setup repair",  "repair_timing -setup"),
    ("7_cts",    r"hold\d+",                       "hold repair",   "repair_timing -setup, -hold"),
    ("8_groute", r"(rebuffer|remap|fanout|load_slew|max_cap|max_length)\d+", "setup repair", "repair_timing -setup"),
    ("8_groute", r"hold\d+",                       "hold repair",   "repair_timing -setup, -hold"),
    ("10_eco",   DESIGN_REPAIR,                    "ECO repair",    "repair_design"),
    ("10_eco",   r"(rebuffer|remap)\d+",           "ECO repair",    "repair_timing -setup"),
    ("10_eco",   r"hold\d+",                       "ECO repair",    "repair_timing -hold"),
]

# component statement of a DEF, with the options that a layout writer gives
OPTION = (r" \+ (?:SOURCE (?:NETLIST|DIST|USER|TIMING)"
          r"|(?:PLACED|FIXED|FIRM|COVER) \( -?\d+ -?\d+ \) [NSEWF]{1,2}"
          r"|UNPLACED|REGION \S+|WEIGHT \d+|EEQMASTER \S+|MASKSHIFT \d+"
          r"|HALO(?: SOFT)?(?: -?\d+){4})")
COMPONENT = re.compile(rf"- (\S+) (\S+)(?:{OPTION})* ;$")
POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def plain(name):
    return name.replace("\\", "")


def read_components(path):
    """Cells of a DEF as {name: master}, names without their escapes."""
    components = {}
    expected = None
    statement = ""
    start = 0
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if expected is None:
                header = re.match(r"COMPONENTS (\d+) ;", line)
                if header:
                    expected = int(header.group(1))
                continue
            text = line.strip()
            if text.startswith("END COMPONENTS"):
                break
            if not text:
                continue
            if not statement:
                start = number
            statement = f"{statement} {text}".strip()
            if not statement.endswith(";"):
                continue
            match = COMPONENT.match(" ".join(statement.split()))
            if not match:
                raise ReportError(f"{path}:{start}: component not parsed: {statement[:120]}")
            name = plain(match.group(1))
            if name in components:
                raise ReportError(f"{path}:{start}: component {name} given twice")
            components[name] = match.group(2)
            statement = ""
        else:
            raise ReportError(f"{path}: no COMPONENTS section" if expected is None
                              else f"{path}: COMPONENTS section does not end")
    if statement:
        raise ReportError(f"{path}:{start}: component not ended: {statement[:120]}")
    if len(components) != expected:
        raise ReportError(f"{path}: {len(components)} components read, header gives {expected}")
    return components


def read_netlist(path):
    """Cells of the synthesized netlist as {name: master}."""
    cells = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text.endswith("(") or text.startswith("."):
                continue
            match = re.match(r"([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($", text)
            if not match:
                raise ReportError(f"{path}:{number}: cell not parsed: {text[:120]}")
            cells[match.group(2).lstrip("\\")] = match.group(1)
    if not cells:
        raise ReportError(f"{path}: no cells")
    return cells


def read_lef_sizes(paths):
    """Width, height and class of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        names = re.findall(r"^MACRO (\S+)\s*$", text, re.M)
        for name, body in re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
            kind = re.search(r"^\s*CLASS (\w+(?: \w+)?) ;", body, re.M)
            if not size or not kind:
                raise ReportError(f"{path}: macro {name} has no SIZE or CLASS")
            sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1))
        if not names:
            raise ReportError(f"{path}: no MACRO")
        missing = [name for name in names if name not in sizes]
        if missing:
            raise ReportError(f"{path}: macro {missing[0]} not parsed")
    return sizes


def read_power(path):
    """Total power of every instance in watts, and its cell."""
    power = {}
    with open(path) as lines:
        header = next(lines, "").rstrip("\n").split("\t")
        if header != POWER_HEADER:
            raise ReportError(f"{path}:1: header is not {' '.join(POWER_HEADER)}")
        for number, line in enumerate(lines, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(POWER_HEADER):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
                if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                    raise ValueError
            except ValueError:
                raise ReportError(f"{path}:{number}: line not parsed: {line.strip()[:120]}") from None
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise ReportError(f"{path}:{number}: total of {fields[0]} is not the sum of its parts")
            if fields[0] in power:
                raise ReportError(f"{path}:{number}: instance {fields[0]} given twice")
            power[fields[0]] = (fields[1], total)
    if not power:
        raise ReportError(f"{path}: no instances")
    return power


# ----------------------------------------------------------------------------
# Provenance
# ----------------------------------------------------------------------------
def kind_of(master):
    if BUFFER.match(master):
        return "buffer"
    if DELAY.match(master):
        return "delay"
    if INVERTER.match(master):
        return "inverter"
    return None


def stem_of(name):
    stem = re.sub(r"\d.*$", "", name).rstrip("_")
    return f"{stem}*" if stem else "_N_"


def classify(name, stage, synthesized):
    if stage == STAGES[0]:
        return ("synthesis", "synthesis") if name in synthesized else None
    for rule_stage, pattern, cause, step in RULES:
        if rule_stage == stage and re.fullmatch(pattern, name):
            return cause, step
    return None


def provenance(cells, layers):
    """Stage from which each cell stays in the layout without a break."""
    origin = {}
    for name in cells:
        stage = len(layers) - 1
        while stage > 0 and name in layers[stage - 1][1]:
            stage -= 1
        origin[name] = layers[stage][0]
    return origin


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def mw(value):
    return f"{1e3 * value:9.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:6.2f}"


def add(table, key, kind, area, power):
    """Buffers, delay cells, area and power of one row."""
    entry = table.setdefault(key, [0, 0, 0.0, 0.0])
    entry[0 if kind != "delay" else 1] += 1
    entry[2] += area
    entry[3] += power


def print_tables(sources, rows, totals):
    by_class = {cause: [0, 0, 0.0, 0.0] for cause in CLASSES}
    by_step = {}
    inverters = {}
    for name, (kind, cause, step, stage, area, power) in rows.items():
        key = (STAGES.index(stage), step, stem_of(name), cause)
        if kind == "inverter":
            add(inverters, key, kind, area, power)
        else:
            add(by_class, cause, kind, area, power)
            add(by_step, key, kind, area, power)
    cell_area = totals["cell area"]
    power_total = totals["power"]

    # by class
    print("Buffers and delay cells of the routed layout by cause")
    print()
    for label, path in sources:
        print(f"{label:<10} {path}")
    print()
    print(f"{'class':<16} {'buffers':>8} {'delay':>7} {'total':>7} {'area um2':>11} {'area %':>6} {'power mW':>9} {'power %':>7}")
    print("-" * 79)
    total = [0, 0, 0.0, 0.0]
    for cause in CLASSES:
        buffers, delays, area, power = by_class[cause]
        total = [total[0] + buffers, total[1] + delays, total[2] + area, total[3] + power]
        print(f"{cause:<16} {buffers:8d} {delays:7d} {buffers + delays:7d} {area:11.1f} {share(area, cell_area)} "
              f"{mw(power)} {share(power, power_total):>7}")
    print("-" * 79)
    print(f"{'total':<16} {total[0]:8d} {total[1]:7d} {total[0] + total[1]:7d} {total[2]:11.1f} {share(total[2], cell_area)} "
          f"{mw(total[3])} {share(total[3], power_total):>7}")
    print()

    # by stage and step
    print("By the stage and step that made them")
    print()
    print(f"{'stage':<12} {'step':<28} {'names':<18} {'buffers':>8} {'delay':>7} {'area um2':>11} {'power mW':>9}")
    print("-" * 97)
    for (index, step, stem, _), (buffers, delays, area, power) in sorted(by_step.items()):
        print(f"{STAGES[index]:<12} {step:<28} {stem:<18} {buffers:8d} {delays:7d} {area:11.1f} {mw(power)}")
    print()

    # inverters
    print("Inverters, outside the totals above")
    print()
    print(f"{'stage':<12} {'step':<28} {'names':<18} {'class':<14} {'cells':>7} {'area um2':>11} {'power mW':>9}")
    print("-" * 103)
    for (index, step, stem, cause), (count, _, area, power) in sorted(inverters.items()):
        print(f"{STAGES[index]:<12} {step:<28} {stem:<18} {cause:<14} {count:7d} {area:11.1f} {mw(power)}")
    print()

    # totals
    kept = by_class["synthesis"][0] + by_class["synthesis"][1]
    print(f"{'layout cells':<24} {totals['layout cells']:13d} without fill, macros included")
    print(f"{'buffers and delay cells':<24} {totals['census']:13d} "
          f"({share(totals['census'], totals['synthesized cells']).strip()}% of {totals['synthesized cells']} synthesized cells)")
    print(f"{'synthesized buffers':<24} {totals['synthesized buffers']:13d} made, {kept} kept")
    print(f"{'cell area um2':<24} {cell_area:13.1f} without fill and macros")
    print(f"{'peak-window power mW':<24} {1e3 * power_total:13.3f} of every instance")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    parser = argparse.ArgumentParser(description="Report the buffers and delay cells of aldc_dre by cause.")
    parser.add_argument("--build", default="build/aldc_dre", help="folder of the stage DEFs")
    parser.add_argument("--layout", help="routed DEF, the build folder's final.def by default")
    parser.add_argument("--netlist", help="synthesized netlist, the build folder's synth.v by default")
    parser.add_argument("--power", default="build/signoff/power/instances.tsv",
                        help="power of every instance in the peak window, as sign-off writes it")
    parser.add_argument("--lef", action="append", help="cell and macro LEF files")
    args = parser.parse_args()
    lefs = args.lef or [Path(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
                        kit / "RM_IHPSG13_2P_256x32_c2_bm_bist.lef", kit / "RM_IHPSG13_1P_256x16_c2_bm_bist.lef"]
    build = Path(args.build)
    layout = Path(args.layout or build / "final.def")
    netlist = Path(args.netlist or build / "synth.v")

    try:
        sizes = read_lef_sizes(lefs)
        synthesized = read_netlist(netlist)
        layers = [(stage, read_components(build / f"{stage}.def")) for stage in STAGES]
        final = read_components(layout)
        layers.append(("final", final))
        power = read_power(args.power)

        faults = []
        unknown = sorted({master for master in list(final.values()) + list(synthesized.values()) if master not in sizes})
        if unknown:
            raise ReportError(f"no LEF size for {', '.join(unknown[:5])}")

        # cells that count
        cells = {}
        cell_area = 0.0
        layout_cells = 0
        for name, master in final.items():
            width, height, kind = sizes[master]
            if kind in ("CORE SPACER", "COVER"):
                continue
            layout_cells += 1
            if kind != "BLOCK":
                cell_area += width * height
            if kind_of(master):
                cells[name] = master

        # provenance and power of each
        origin = provenance(cells, layers)
        rows = {}
        unclassified = []
        for name, master in cells.items():
            found = classify(name, origin[name], synthesized)
            if found is None:
                unclassified.append(f"{name} ({master}, from {origin[name]})")
                continue
            width, height, _ = sizes[master]
            rows[name] = (kind_of(master), *found, origin[name], width * height, power.get(name, ("", 0.0))[1])
        if unclassified:
            faults.append(f"{len(unclassified)} cells of no known cause, such as {', '.join(unclassified[:3])}")
        other = [name for name, master in final.items() if name in power and power[name][0] != master]
        if other:
            faults.append(f"{len(other)} cells have power of another cell, such as {other[0]} ({power[other[0]][0]}, "
                          f"the layout has {final[other[0]]})")
        missing = [name for name in final if name not in power]
        if missing:
            faults.append(f"{len(missing)} layout cells have no power, such as {missing[0]}")
        if len(power) != len(final):
            faults.append(f"power report holds {len(power)} instances, the layout {len(final)}")

        # totals
        census = sum(1 for master in cells.values() if kind_of(master) in ("buffer", "delay"))
        classed = sum(1 for row in rows.values() if row[0] in ("buffer", "delay"))
        if classed != census:
            faults.append(f"{classed} buffers and delay cells classed, the layout holds {census}")
        if faults:
            raise ReportError("; ".join(faults))

        totals = {
            "layout cells":        layout_cells,
            "census":              census,
            "cell area":           cell_area,
            "power":               sum(total for _, total in power.values()),
            "synthesized cells":   sum(1 for master in synthesized.values() if sizes[master][2] != "BLOCK"),
            "synthesized buffers": sum(1 for master in synthesized.values() if kind_of(master) in ("buffer", "delay")),
        }
        sources = [("layout", layout), ("stages", build), ("netlist", netlist), ("power", args.power)]
        print_tables(sources, rows, totals)
    except (OSError, ValueError, ReportError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        print("buffer report failed", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
