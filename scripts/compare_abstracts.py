#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_abstracts.py : block abstract against a release's outline and pins
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

OUTLINE    = ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
PROPERTIES = ("DIRECTION", "USE", "SHAPE")
SUPPLIES   = ("POWER", "GROUND")
UNIT_KINDS = ("TIME", "CAPACITANCE", "RESISTANCE", "POWER", "CURRENT", "VOLTAGE", "FREQUENCY")
TOKEN      = re.compile(r'"[^"]*"|;|[^\s;]+')


class InputError(Exception):
    pass


def natural(text):
    return [(0, int(part), "") if part.isdigit() else (1, 0, part) for part in re.split(r"(\d+)", text)]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
def statements(path, stack):
    """Statements of a LEF file as (line, words), without the semicolon."""
    words = []
    start = 0
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        for token in TOKEN.findall(line):
            if token.startswith("#"):
                break
            if not words:
                start = number
            words.append(token)
            # A plain END closes a port or an obstruction, a named one
            # everything else, so the parser's open sections decide.
            opened = stack[-1][0] if stack else None
            if (token == ";" or words in (["PORT"], ["OBS"], ["UNITS"])
                    or (words == ["END"] and opened in ("PORT", "OBS"))
                    or (len(words) == 2 and words[0] in ("MACRO", "PIN", "END"))):
                yield start, [word for word in words if word != ";"]
                words = []
    if words:
        raise InputError(f"{path}:{start}: statement without an end: {' '.join(words)}")


def read_lef(path):
    """Canonical outline and pins of the one macro of a LEF abstract."""
    abstract = {"macro": None, "outline": {}, "pins": {}}
    units = digits = None
    stack = []
    pin = port = layer = None

    def micron(text, where):
        try:
            value = Decimal(text)
        except InvalidOperation:
            raise InputError(f"{where}: {text} is not a number") from None
        if units is None:
            return format(value.normalize(), "f")
        if (value * units) % 1:
            raise InputError(f"{where}: {text} is off the database grid")
        return str(value.quantize(Decimal(1).scaleb(-digits)))

    for number, words in statements(path, stack):
        where = f"{path}:{number}"
        section = stack[-1][0] if stack else "LIBRARY"
        keyword = words[0]
        text = " ".join(words)

        # Closing
        if keyword == "END":
            name = words[1] if len(words) > 1 else None
            if not stack:
                if name != "LIBRARY":
                    raise InputError(f"{where}: {text} closes nothing open")
                continue
            kind, opened = stack.pop()
            if name != opened:
                raise InputError(f"{where}: {text} where {kind} {opened or ''} is open")
            if kind == "PORT":
                abstract["pins"][pin]["ports"].append(port)
                port = layer = None
            elif kind == "PIN":
                pin = None
            continue

        # Obstructions are left out on purpose. The block closes every used
        # layer over the whole die, and that bloat may change with the layers
        # that a release routes on without breaking a drop-in replacement.
        if section == "OBS":
            continue

        if section == "LIBRARY":
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE") and len(words) == 2:
                continue
            if words == ["UNITS"]:
                stack.append(("UNITS", "UNITS"))
                continue
            if keyword == "MACRO" and len(words) == 2:
                if abstract["macro"] is not None:
                    raise InputError(f"{where}: second macro {words[1]}, where one block is expected")
                abstract["macro"] = words[1]
                stack.append(("MACRO", words[1]))
                continue

        elif section == "UNITS":
            if words[:2] == ["DATABASE", "MICRONS"] and len(words) == 3 and words[2].isdigit():
                units = Decimal(words[2])
                digits = max(0, -(1 / units).normalize().as_tuple().exponent)
                continue
            if keyword in UNIT_KINDS and len(words) == 3:
                continue

        elif section == "MACRO":
            outline = abstract["outline"]
            if keyword in OUTLINE and keyword in outline:
                raise InputError(f"{where}: {keyword} given twice")
            if keyword == "CLASS" and len(words) in (2, 3):
                outline["CLASS"] = " ".join(words[1:])
                continue
            if keyword == "FOREIGN" and len(words) in (2, 4, 5):
                point = [micron(value, where) for value in words[2:4]]
                outline["FOREIGN"] = " ".join([words[1]] + point + words[4:])
                continue
            if keyword == "ORIGIN" and len(words) == 3:
                outline["ORIGIN"] = " ".join(micron(value, where) for value in words[1:])
                continue
            if keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
                outline["SIZE"] = f"{micron(words[1], where)} BY {micron(words[3], where)}"
                continue
            if keyword == "SYMMETRY" and 1 < len(words) <= 4 and set(words[1:]) <= {"X", "Y", "R90"}:
                outline["SYMMETRY"] = " ".join(sorted(words[1:]))
                continue
            if keyword == "SITE" and len(words) == 2:
                outline["SITE"] = words[1]
                continue
            if keyword == "PIN" and len(words) == 2:
                pin = words[1]
                if pin in abstract["pins"]:
                    raise InputError(f"{where}: pin {pin} given twice")
                abstract["pins"][pin] = {"properties": {"USE": "SIGNAL"}, "ports": []}
                stack.append(("PIN", pin))
                continue
            if words == ["OBS"]:
                stack.append(("OBS", None))
                continue

        elif section == "PIN":
            properties = abstract["pins"][pin]["properties"]
            if keyword in PROPERTIES and len(words) in (2, 3):
                properties[keyword] = " ".join(words[1:])
                continue
            # Antenna figures follow the routing inside the block and are
            # checked by sign-off, not held to the release.
            if keyword.startswith("ANTENNA"):
                continue
            if words == ["PORT"]:
                port = []
                stack.append(("PORT", None))
                continue

        elif section == "PORT":
            if keyword == "CLASS" and len(words) == 2:
                port.append(("", "CLASS", words[1]))
                continue
            if keyword == "LAYER" and len(words) == 2:
                layer = words[1]
                continue
            if keyword == "RECT" and len(words) == 5 and layer:
                x1, y1, x2, y2 = (Decimal(micron(value, where)) for value in words[1:])
                corners = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                port.append((layer, "RECT", corners))
                continue
            if keyword == "POLYGON" and len(words) >= 7 and len(words) % 2 and layer:
                values = [Decimal(micron(value, where)) for value in words[1:]]
                port.append((layer, "POLYGON", polygon(list(zip(values[::2], values[1::2])))))
                continue

        raise InputError(f"{where}: unknown statement in {section}: {text}")

    if stack:
        raise InputError(f"{path}: {stack[-1][0]} {stack[-1][1] or ''} is never closed")
    if abstract["macro"] is None:
        raise InputError(f"{path}: no macro")
    abstract["outline"].setdefault("ORIGIN", " ".join([micron("0", path)] * 2))
    for name, pin in abstract["pins"].items():
        if not pin["ports"]:
            raise InputError(f"{path}: pin {name} has no port")
        pin["shapes"] = port_lines(pin["ports"])
    return abstract


def polygon(points):
    """Points counter-clockwise from the lowest-left one, without a closing repeat."""
    if len(points) > 1 and points[0] == points[-1]:
        points = points[:-1]
    area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points = points[::-1]
    first = points.index(min(points))
    return tuple(value for point in points[first:] + points[:first] for value in point)


def port_lines(ports):
    """Shape lines of a pin, ports and shapes in a fixed order."""
    def shape(item):
        layer, kind, values = item
        return f"CLASS {values}" if kind == "CLASS" else f"{layer} {kind} {' '.join(str(value) for value in values)}"

    ordered = sorted(sorted(port, key=lambda item: (item[0], item[1], item[2])) for port in ports)
    return [f"PORT {index} {shape(item)}" for index, port in enumerate(ordered, 1) for item in port]


# ----------------------------------------------------------------------------
# Canonical text
# ----------------------------------------------------------------------------
def canonical(abstract):
    lines = [f"MACRO {abstract['macro']}"]
    lines += [f"{key} {abstract['outline'][key]}" for key in OUTLINE if key in abstract["outline"]]
    for name in sorted(abstract["pins"], key=natural):
        pin = abstract["pins"][name]
        lines += [f"PIN {name} {key} {pin['properties'][key]}" for key in PROPERTIES if key in pin["properties"]]
        lines += [f"PIN {name} {shape}" for shape in pin["shapes"]]
    return lines


def read_reference(path):
    abstract = {"macro": None, "outline": {}, "pins": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(" ", 3)
        if words[0] == "MACRO" and len(words) == 2 and abstract["macro"] is None:
            abstract["macro"] = words[1]
        elif words[0] in OUTLINE and len(words) > 1 and words[0] not in abstract["outline"]:
            abstract["outline"][words[0]] = line.split(" ", 1)[1]
        elif words[0] == "PIN" and len(words) == 4 and words[2] in PROPERTIES:
            pin = abstract["pins"].setdefault(words[1], {"properties": {}, "shapes": []})
            pin["properties"][words[2]] = words[3]
        elif words[0] == "PIN" and len(words) == 4 and words[2] == "PORT":
            pin = abstract["pins"].setdefault(words[1], {"properties": {}, "shapes": []})
            pin["shapes"].append(f"PORT {words[3]}")
        else:
            raise InputError(f"{path}:{number}: unparsed line: {line[:80]}")
    if abstract["macro"] is None:
        raise InputError(f"{path}: no macro")
    return abstract


def summary(abstract):
    pins = abstract["pins"]
    supplies = sum(pin["properties"].get("USE") in SUPPLIES for pin in pins.values())
    shapes = sum(not shape.split()[2] == "CLASS" for pin in pins.values() for shape in pin["shapes"])
    return (f"macro {abstract['macro']} {abstract['outline'].get('SIZE', 'of no size')}, {len(pins)} pins "
            f"({len(pins) - supplies} signal, {supplies} supply), {shapes} pin shapes")


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(reference, abstract):
    faults = []
    if reference["macro"] != abstract["macro"]:
        faults.append(f"macro {abstract['macro']}, not {reference['macro']}")
    for key in OUTLINE:
        before, after = reference["outline"].get(key), abstract["outline"].get(key)
        if before != after:
            faults.append(f"changed outline: {key} {before or '(none)'} became {after or '(none)'}")

    for name in sorted(set(reference["pins"]) | set(abstract["pins"]), key=natural):
        if name not in abstract["pins"]:
            faults.append(f"missing pin {name}")
            continue
        if name not in reference["pins"]:
            faults.append(f"extra pin {name}")
            continue
        before, after = reference["pins"][name], abstract["pins"][name]
        for key in PROPERTIES:
            if before["properties"].get(key) != after["properties"].get(key):
                faults.append(f"pin {name}: changed {key} {before['properties'].get(key, '(none)')} "
                              f"became {after['properties'].get(key, '(none)')}")
        lost = [shape for shape in before["shapes"] if shape not in after["shapes"]]
        gained = [shape for shape in after["shapes"] if shape not in before["shapes"]]
        if len(lost) == 1 and len(gained) == 1:
            faults.append(f"pin {name}: changed shape {lost[0]} became {gained[0]}")
            continue
        faults += [f"pin {name}: lost shape {shape}" for shape in lost]
        faults += [f"pin {name}: gained shape {shape}" for shape in gained]
    return faults


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Compare a block abstract's outline and pins with a release's.")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--write", metavar="FILE", help="write the canonical text of the abstract to FILE")
    action.add_argument("--reference", metavar="FILE", help="canonical text of the release to compare with")
    parser.add_argument("lef", help="LEF abstract of the block")
    args = parser.parse_args()

    try:
        abstract = read_lef(args.lef)
        if not abstract["pins"]:
            raise InputError(f"{args.lef}: macro {abstract['macro']} has no pins")
        if args.write:
            header = (f"# generated by scripts/compare_abstracts.py from {args.lef}, "
                      f"regenerate with: python3 scripts/compare_abstracts.py --write {args.write} {args.lef}")
            Path(args.write).write_text("\n".join([header] + canonical(abstract)) + "\n")
            print(f"wrote {args.write}: {summary(abstract)}")
            return 0
        reference = read_reference(args.reference)
        if not reference["pins"]:
            raise InputError(f"{args.reference}: no pins")
        faults = compare(reference, abstract)
    except (OSError, InputError) as error:
        print(f"FAIL: cannot compare: {error}")
        return 1

    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        print(f"abstract {args.lef} differs from {args.reference} in {len(faults)} {'item' if len(faults) == 1 else 'items'}")
        return 1
    print(f"abstract {args.lef} matches {args.reference}: {summary(abstract)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
