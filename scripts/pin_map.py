#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import defaultdict
from pathlib import Path

SIDES = ("west", "north", "east", "south")
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout", "FEEDTHRU": "feedthrough"}
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
# Pin keywords that take one value and carry nothing the map needs
ONE_VALUE = {"NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "ANTENNAMODEL"}
ANTENNA = {"ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
           "ANTENNAPINDIFFAREA", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR", "ANTENNAPINMAXSIDEAREACAR",
           "ANTENNAPINMAXCUTCAR"}
GENERATOR = "scripts/pin_map.py"
TARGET = "make pin-map"


class DefError(Exception):
    pass


def check_structure(path):
    """Every section closes, holds the items it declares, and each item ends with ';'."""
    section = None
    declared = counted = 0
    open_item = False
    ended = False
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0] == "#":
                continue
            if ended:
                raise DefError(f"line {number}: text after END DESIGN")
            if section is None:
                if words[0] == "END" and words[1:] == ["DESIGN"]:
                    ended = True
                elif words == ["PROPERTYDEFINITIONS"]:
                    section, declared, counted, open_item = "PROPERTYDEFINITIONS", None, 0, False
                elif len(words) == 3 and words[2] == ";" and words[1].isdigit() and words[0].isupper():
                    section, declared, counted, open_item = words[0], int(words[1]), 0, False
                elif words[-1] != ";" and not line.rstrip().endswith(";"):
                    raise DefError(f"line {number}: statement outside a section does not end with ';'")
                continue
            if words[0] == "END":
                if words[1:] != [section]:
                    raise DefError(f"line {number}: '{line.strip()}' inside {section}")
                if open_item:
                    raise DefError(f"line {number}: the last item of {section} does not end with ';'")
                if declared is not None and counted != declared:
                    raise DefError(f"{section} declares {declared} items and holds {counted}")
                section = None
                continue
            if declared is None:
                continue
            if words[0] == "-":
                if open_item:
                    raise DefError(f"line {number}: an item of {section} starts before the one above ends")
                counted += 1
                open_item = True
            elif not open_item:
                raise DefError(f"line {number}: text between items of {section}")
            if line.rstrip().endswith(";"):
                open_item = False
    if section is not None:
        raise DefError(f"the file ends inside {section}")
    if not ended:
        raise DefError("the file ends before END DESIGN")


def header_and_pins(path):
    """Design name, units, die box and the tokens of the PINS section."""
    header = {}
    tokens = []
    declared = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if declared is None:
                if words[0] == "DESIGN":
                    header["design"] = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    header["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise DefError("DIEAREA is not a rectangle")
                    header["die"] = numbers
                elif words[0] == "PINS":
                    declared = int(words[1])
                continue
            if words[:2] == ["END", "PINS"]:
                break
            tokens.extend(words)
    for key in ("design", "units", "die"):
        if key not in header:
            raise DefError(f"no {key.upper() if key != 'die' else 'DIEAREA'} statement before PINS")
    if declared is None:
        raise DefError("no PINS section")
    return header, declared, tokens


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise DefError(f"'{' '.join(tokens[at:at + 4])}' is not a point")
    return (int(tokens[at + 1]), int(tokens[at + 2])), at + 4


def parse_pins(tokens):
    """Pins with net, direction, use and their placed shapes."""
    pins = []
    at = 0
    while at < len(tokens):
        if tokens[at] != "-":
            raise DefError(f"'{tokens[at]}' where a pin should start")
        pin = {"name": tokens[at + 1], "direction": None, "use": "SIGNAL", "ports": []}
        at += 2
        port = None
        while tokens[at] != ";":
            if tokens[at] != "+":
                raise DefError(f"pin {pin['name']}: '{tokens[at]}' where '+' is expected")
            keyword = tokens[at + 1]
            at += 2
            if keyword == "NET":
                pin["net"] = tokens[at]
                at += 1
            elif keyword == "SPECIAL":
                pin["special"] = True
            elif keyword == "DIRECTION":
                if tokens[at] not in DIRECTIONS:
                    raise DefError(f"pin {pin['name']}: unknown direction {tokens[at]}")
                pin["direction"] = DIRECTIONS[tokens[at]]
                at += 1
            elif keyword == "USE":
                pin["use"] = tokens[at]
                at += 1
            elif keyword in ONE_VALUE:
                at += 1
            elif keyword in ANTENNA:
                at += 1
                if tokens[at] == "LAYER":
                    at += 2
            elif keyword == "PORT":
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            elif keyword in ("LAYER", "POLYGON", "VIA"):
                # A pin of one port may give its shapes without PORT.
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                layer = tokens[at]
                at += 1
                while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    at += 2
                corners = []
                while tokens[at] == "(":
                    corner, at = point(tokens, at)
                    corners.append(corner)
                if keyword == "LAYER" and len(corners) != 2 or keyword == "POLYGON" and len(corners) < 3 \
                        or keyword == "VIA" and len(corners) != 1:
                    raise DefError(f"pin {pin['name']}: {keyword} {layer} has {len(corners)} points")
                if keyword == "VIA":
                    raise DefError(f"pin {pin['name']}: a via pin shape needs the via's layers, which this map does not read")
                xs = [x for x, _ in corners]
                ys = [y for _, y in corners]
                port["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
            elif keyword in ("PLACED", "FIXED", "COVER"):
                if port is None:
                    port = {"shapes": [], "place": None}
                    pin["ports"].append(port)
                origin, at = point(tokens, at)
                orientation = tokens[at]
                if orientation not in ORIENTATIONS:
                    raise DefError(f"pin {pin['name']}: unknown orientation {orientation}")
                at += 1
                port["place"] = (origin, orientation)
            else:
                raise DefError(f"pin {pin['name']}: keyword {keyword} is not read by this map")
            if at >= len(tokens):
                raise DefError(f"pin {pin['name']} does not end with ';'")
        at += 1
        if "net" not in pin or pin["direction"] is None:
            raise DefError(f"pin {pin['name']} has no NET or DIRECTION")
        if not pin["ports"]:
            raise DefError(f"pin {pin['name']} has no shape")
        for port in pin["ports"]:
            if port["place"] is None or not port["shapes"]:
                raise DefError(f"pin {pin['name']} has a port without placement or shape")
        pins.append(pin)
    return pins


def placed_shapes(pin):
    """Shapes of every port in die coordinates."""
    shapes = []
    for port in pin["ports"]:
        (x0, y0), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, left, bottom, right, top in port["shapes"]:
            a = turn(left, bottom)
            b = turn(right, top)
            shapes.append((layer, x0 + min(a[0], b[0]), y0 + min(a[1], b[1]), x0 + max(a[0], b[0]), y0 + max(a[1], b[1])))
    return shapes


def side_of(shape, die):
    _, left, bottom, right, top = shape
    die_left, die_bottom, die_right, die_top = die
    touching = [name for name, flag in zip(SIDES, (left <= die_left, top >= die_top, right >= die_right, bottom <= die_bottom)) if flag]
    if len(touching) != 1:
        return None
    return touching[0]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bus_groups(names):
    """Pin names with their bit ranges joined, in name order."""
    buses = defaultdict(list)
    singles = []
    for name in names:
        found = re.fullmatch(r"(.+)\[(\d+)\]", name)
        if found:
            buses[found.group(1)].append(int(found.group(2)))
        else:
            singles.append(name)
    groups = []
    for base, bits in buses.items():
        bits.sort()
        runs = []
        start = previous = bits[0]
        for bit in bits[1:] + [None]:
            if bit is not None and bit == previous + 1:
                previous = bit
                continue
            runs.append(f"{base}[{previous}:{start}]" if previous != start else f"{base}[{start}]")
            if bit is not None:
                start = previous = bit
        groups.extend(runs)
    groups.extend(singles)
    return sorted(groups, key=natural)


def table(header, rows):
    """A simple reStructuredText table, one line a row."""
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in rows], rule]


def write_map(path, def_path, digest, header, pins, title):
    units = header["units"]
    die = header["die"]
    um = lambda value: f"{value / units:.3f}"
    signal_rows = []
    by_side = defaultdict(list)
    supplies = []
    for pin in pins:
        shapes = placed_shapes(pin)
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((pin, shapes))
            continue
        if len(shapes) != 1:
            raise DefError(f"signal pin {pin['name']} has {len(shapes)} shapes, the map gives one position")
        shape = shapes[0]
        side = side_of(shape, die)
        if side is None:
            raise DefError(f"signal pin {pin['name']} does not lie on exactly one edge of the die")
        x = (shape[1] + shape[3]) / 2
        y = (shape[2] + shape[4]) / 2
        along = y if side in ("west", "east") else x
        by_side[side].append((along, pin, shape[0]))
        signal_rows.append((SIDES.index(side), along, [f"``{pin['name']}``", pin["direction"], shape[0], side, um(x), um(y)]))
    signal_rows.sort(key=lambda row: (row[0], row[1]))

    lines = [
        f".. Generated by {GENERATOR} with `{TARGET}` from {def_path}. Edits by hand are lost at the next run.",
        "",
        title,
        "=" * len(title),
        "",
        f"The pins of ``{header['design']}`` as the final layout places them. The die is "
        f"{um(die[2] - die[0])} x {um(die[3] - die[1])} um with its origin at the lower left corner, "
        f"and positions are pin centres in um. The DEF read has SHA-256 ``{digest[:16]}``.",
        "",
        "Edges",
        "-----",
        "",
    ]
    side_rows = []
    for side in SIDES:
        members = sorted(by_side.get(side, []), key=lambda entry: entry[0])
        if not members:
            continue
        layers = ", ".join(sorted({layer for _, _, layer in members}))
        span = f"{um(members[0][0])} to {um(members[-1][0])}"
        side_rows.append([side, str(len(members)), layers, span, ", ".join(f"``{name}``" for name in bus_groups([pin['name'] for _, pin, _ in members]))])
    lines += table(["Edge", "Pins", "Layer", "Span along the edge (um)", "Ports"], side_rows)
    lines += ["", "Supply pins", "-----------", ""]
    supply_rows = []
    for pin, shapes in sorted(supplies, key=lambda entry: entry[0]["name"]):
        layers = sorted({shape[0] for shape in shapes})
        widths = sorted({shape[3] - shape[1] for shape in shapes})
        centres = sorted((shape[1] + shape[3]) / 2 for shape in shapes)
        steps = {round(b - a) for a, b in zip(centres, centres[1:])}
        pitch = um(steps.pop()) if len(steps) == 1 else "not uniform"
        bottom = min(shape[2] for shape in shapes)
        top = max(shape[4] for shape in shapes)
        width = um(widths[0]) if len(widths) == 1 else f"{um(widths[0])} to {um(widths[-1])}"
        supply_rows.append([f"``{pin['name']}``", pin["use"].lower(), ", ".join(layers), str(len(shapes)), width, pitch,
                            f"{um(centres[0])} to {um(centres[-1])}", f"{um(bottom)} to {um(top)}"])
    lines += table(["Pin", "Use", "Layer", "Straps", "Width (um)", "Pitch (um)", "Centres, x (um)", "Span, y (um)"], supply_rows)
    lines += ["", "Signal pins", "-----------", "",
              "In order along each edge: west and east from south to north, north and south from west to east.", ""]
    lines += table(["Pin", "Direction", "Layer", "Edge", "x (um)", "y (um)"], [row[2] for row in signal_rows])
    Path(path).write_text("\n".join(lines) + "\n")
    return len(signal_rows), len(supplies)


def main():
    parser = argparse.ArgumentParser(description="Pin map of the final layout as a reStructuredText page.")
    parser.add_argument("--def", dest="def_path", default="build/flow/final/dpd_adapter.def")
    parser.add_argument("--out", default="doc/pin_map.rst")
    parser.add_argument("--title", default="Macquarie-DPD pin map")
    args = parser.parse_args()
    def_path = Path(args.def_path)
    if not def_path.is_file():
        sys.exit(f"pin_map: no DEF at {def_path}")
    try:
        check_structure(def_path)
        header, declared, tokens = header_and_pins(def_path)
        pins = parse_pins(tokens)
        if len(pins) != declared:
            raise DefError(f"PINS declares {declared} pins and holds {len(pins)}")
        names = [pin["name"] for pin in pins]
        if len(set(names)) != len(names):
            raise DefError("a pin name appears twice")
        digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
        signals, supplies = write_map(args.out, args.def_path, digest, header, pins, args.title)
    except (DefError, IndexError, ValueError) as error:
        detail = str(error) if isinstance(error, DefError) else f"unexpected end or value in PINS ({error})"
        sys.exit(f"pin_map: {def_path} not read: {detail}")
    print(f"pin_map: {signals} signal pins and {supplies} supply pins of {header['design']} written to {args.out}")


if __name__ == "__main__":
    main()
