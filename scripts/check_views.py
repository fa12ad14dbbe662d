#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

DBU = 1000
CLOCK_PORTS = ("clk", "ring_clk")
SIGNAL_LAYERS = [f"M{index}" for index in range(1, 8)]
SUPPLY_LAYER = "M9"
# On the recorded views every arc stayed within 0.75 ps of the block's own
# timing. A real shift of a pin's timing is far larger.
ARC_TOLERANCE = 1.0
# The flow's own worst slacks are printed to 0.01 ps.
WNS_TOLERANCE = 0.01


class CheckError(Exception):
    pass


def to_dbu(text, where):
    value = float(text) * DBU
    rounded = round(value)
    if abs(value - rounded) > 1e-6:
        raise CheckError(f"{where}: {text} is off the {1.0 / DBU} um grid")
    return rounded


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# LEF OF THE BLOCK
def parse_lef(path):
    macro = {"pins": {}, "obs": [], "size": None, "name": None, "class": None}
    state = "top"
    pin = None
    layer = None
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        line = " ".join(raw.split("#", 1)[0].split())
        where = f"{path}:{number}"
        if not line:
            continue
        if state == "top":
            if re.fullmatch(r'(VERSION \S+|BUSBITCHARS "\S+"|DIVIDERCHAR "\S+") ;', line):
                continue
            if line == "UNITS":
                state = "units"
                continue
            match = re.fullmatch(r"MACRO (\S+)", line)
            if match and macro["name"] is None:
                macro["name"] = match.group(1)
                state = "macro"
                continue
            if line == "END LIBRARY":
                state = "done"
                continue
        elif state == "units":
            match = re.fullmatch(r"DATABASE MICRONS (\d+) ;", line)
            if match:
                if int(match.group(1)) != DBU:
                    raise CheckError(f"{where}: {match.group(1)} database units per micron, {DBU} expected")
                continue
            if line == "END UNITS":
                state = "top"
                continue
        elif state == "macro":
            if re.fullmatch(r"(FOREIGN \S+ 0 0|SYMMETRY [XY R90 ]+|ORIGIN 0 0) ;", line):
                continue
            match = re.fullmatch(r"CLASS (\S+) ;", line)
            if match:
                macro["class"] = match.group(1)
                continue
            match = re.fullmatch(r"SIZE (\S+) BY (\S+) ;", line)
            if match:
                macro["size"] = (to_dbu(match.group(1), where), to_dbu(match.group(2), where))
                continue
            match = re.fullmatch(r"PIN (\S+)", line)
            if match:
                pin = {"name": match.group(1), "direction": None, "use": None, "shapes": []}
                if pin["name"] in macro["pins"]:
                    raise CheckError(f"{where}: pin {pin['name']} given twice")
                macro["pins"][pin["name"]] = pin
                state = "pin"
                continue
            if line == "OBS":
                state = "obs"
                layer = None
                continue
            if line == f"END {macro['name']}":
                state = "top"
                continue
        elif state == "pin":
            match = re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT) ;", line)
            if match:
                pin["direction"] = match.group(1)
                continue
            match = re.fullmatch(r"USE (SIGNAL|POWER|GROUND|CLOCK) ;", line)
            if match:
                pin["use"] = match.group(1)
                continue
            if re.fullmatch(r"SHAPE ABUTMENT ;", line):
                continue
            if line == "PORT":
                state = "port"
                layer = None
                continue
            if line == f"END {pin['name']}":
                state = "macro"
                continue
        elif state in ("port", "obs"):
            match = re.fullmatch(r"LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.fullmatch(r"RECT (\S+) (\S+) (\S+) (\S+) ;", line)
            if match and layer is not None:
                box = tuple(to_dbu(value, where) for value in match.groups())
                if state == "port":
                    pin["shapes"].append((layer, box))
                else:
                    macro["obs"].append((layer, box))
                continue
            if line == "END":
                state = "pin" if state == "port" else "macro"
                continue
        raise CheckError(f"{where}: line not understood: {raw.strip()}")
    if state != "done" or macro["size"] is None:
        raise CheckError(f"{path}: ends before END LIBRARY")
    return macro


# FINAL DEF
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def orient(box, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turned = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (-x, -y)
        elif orientation == "E":
            point = (-y, x)
        elif orientation == "W":
            point = (y, -x)
        elif orientation == "FN":
            point = (-x, y)
        elif orientation == "FS":
            point = (x, -y)
        elif orientation == "FE":
            point = (y, x)
        else:
            point = (-y, -x)
        turned.append(point)
    (ax, ay), (bx, by) = turned
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS", "BLOCKAGES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS")


def parse_def(path):
    design = {"die": None, "rows": [], "pins": {}, "special": defaultdict(list)}
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    section = None
    pin = None
    net = None
    ended = False
    with handle:
        for number, raw in enumerate(handle, 1):
            line = " ".join(raw.split())
            where = f"{path}:{number}"
            if not line:
                continue
            if section in SKIPPED_SECTIONS:
                if line == f"END {section}":
                    section = None
                continue
            if section is None:
                if re.fullmatch(r'(VERSION \S+|DIVIDERCHAR "\S+"|BUSBITCHARS "\S+"|DESIGN \S+) ;', line):
                    continue
                if re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", line):
                    if int(line.split()[3]) != DBU:
                        raise CheckError(f"{where}: DEF units differ from {DBU}")
                    continue
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line)
                if match:
                    design["die"] = tuple(int(value) for value in match.groups())
                    continue
                match = re.fullmatch(r"ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", line)
                if match:
                    x, y, _, count_x, count_y, step_x, step_y = match.groups()
                    design["rows"].append((int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
                    continue
                if re.fullmatch(r"(TRACKS [XY] -?\d+ DO \d+ STEP \d+ LAYER \S+|GCELLGRID [XY] -?\d+ DO \d+ STEP \d+) ;", line):
                    continue
                match = re.fullmatch(r"(\w+)(?: \d+)? ;", line)
                if match and match.group(1) in SKIPPED_SECTIONS + ("PINS", "SPECIALNETS"):
                    section = match.group(1)
                    continue
                if line == "END DESIGN":
                    ended = True
                    continue
            elif section == "PINS":
                match = re.fullmatch(r"- (\S+) \+ NET (\S+)( \+ SPECIAL)? \+ DIRECTION (\S+) \+ USE (\S+)", line)
                if match:
                    pin = {"name": match.group(1), "direction": match.group(4), "use": match.group(5),
                           "shapes": [], "placed": None}
                    design["pins"][pin["name"]] = pin
                    continue
                if line == "+ PORT" and pin is not None:
                    continue
                match = re.fullmatch(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match and pin is not None:
                    pin["shapes"].append((match.group(1), tuple(int(value) for value in match.groups()[1:])))
                    continue
                match = re.fullmatch(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                if match and pin is not None and match.group(4) in ORIENTATIONS:
                    x, y = int(match.group(2)), int(match.group(3))
                    orientation = match.group(4)
                    placed = []
                    for layer, box in pin["shapes"]:
                        x1, y1, x2, y2 = orient(box, orientation)
                        placed.append((layer, (x1 + x, y1 + y, x2 + x, y2 + y)))
                    pin["shapes"] = placed
                    pin["placed"] = (x, y, orientation)
                    pin = None
                    continue
                if line == "END PINS":
                    section = None
                    continue
            elif section == "SPECIALNETS":
                match = re.fullmatch(r"- (\S+)( \( .* \))* \+ USE (POWER|GROUND)", line)
                if match:
                    net = match.group(1)
                    continue
                match = re.fullmatch(
                    r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) (?:\( (\S+) (\S+) \)|(\S+))( ;)?", line)
                if match and net is not None:
                    layer, width = match.group(1), int(match.group(2))
                    x1, y1 = int(match.group(4)), int(match.group(5))
                    if match.group(6) is not None:
                        x2 = x1 if match.group(6) == "*" else int(match.group(6))
                        y2 = y1 if match.group(7) == "*" else int(match.group(7))
                        if x1 == x2:
                            box = (x1 - width // 2, min(y1, y2), x1 + width // 2, max(y1, y2))
                        elif y1 == y2:
                            box = (min(x1, x2), y1 - width // 2, max(x1, x2), y1 + width // 2)
                        else:
                            raise CheckError(f"{where}: diagonal special wire")
                        design["special"][net].append((layer, match.group(3), box))
                    if match.group(9):
                        net = None
                    continue
                if line == ";":
                    net = None
                    continue
                if line == "END SPECIALNETS":
                    section = None
                    continue
            raise CheckError(f"{where}: line not understood: {line}")
    if not ended or design["die"] is None:
        raise CheckError(f"{path}: ends before END DESIGN")
    return design


def core_of(rows):
    if not rows:
        raise CheckError("the DEF has no rows")
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        # The DEF gives no site height, so the top row takes the row pitch.
        boxes.append((x, y, x + count_x * step_x, y))
    ys = sorted({box[1] for box in boxes})
    pitch = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes) + pitch)


# AREA COVER
# Parts of a region that no box covers, as cells of a coordinate grid
def uncovered(region, boxes):
    rx1, ry1, rx2, ry2 = region
    clipped = []
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = max(x1, rx1), max(y1, ry1), min(x2, rx2), min(y2, ry2)
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    xs = sorted({rx1, rx2} | {box[0] for box in clipped} | {box[2] for box in clipped})
    ys = sorted({ry1, ry2} | {box[1] for box in clipped} | {box[3] for box in clipped})
    holes = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not any(b[0] <= x1 and b[2] >= x2 and b[1] <= y1 and b[3] >= y2 for b in clipped):
                holes.append((x1, y1, x2, y2))
    return holes


def area(boxes):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in boxes)


def microns(box):
    return "(" + " ".join(f"{value / DBU:g}" for value in box) + ")"


def side_of(shapes, die):
    sides = set()
    for _, (x1, y1, x2, y2) in shapes:
        if x1 == die[0]:
            sides.add("west")
        if x2 == die[2]:
            sides.add("east")
        if y1 == die[1]:
            sides.add("south")
        if y2 == die[3]:
            sides.add("north")
    return "+".join(sorted(sides)) if sides else "inside"


class Report:
    def __init__(self, path):
        self.lines = []
        self.failures = 0
        self.path = path

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def fail(self, text):
        self.failures += 1
        self.say(f"FAIL {text}")

    def write(self):
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")


# PINS, SUPPLY AND OBSTRUCTIONS
def check_abstract(report, lef, design):
    die = design["die"]
    report.say(f"die {microns(die)} um, LEF size {lef['size'][0] / DBU:g} x {lef['size'][1] / DBU:g} um")
    if (die[0], die[1]) != (0, 0) or (die[2], die[3]) != lef["size"]:
        report.fail(f"LEF size {lef['size']} differs from the DEF die {die}")
    if lef["class"] != "BLOCK":
        report.fail(f"LEF class {lef['class']}, BLOCK expected")

    lef_names = set(lef["pins"])
    def_names = set(design["pins"])
    for name in sorted(def_names - lef_names):
        report.fail(f"pin {name}: in the DEF, not in the LEF")
    for name in sorted(lef_names - def_names):
        report.fail(f"pin {name}: in the LEF, not in the DEF")

    signal = 0
    matched = 0
    sides = defaultdict(int)
    layers = defaultdict(int)
    for name in sorted(lef_names & def_names):
        lef_pin = lef["pins"][name]
        def_pin = design["pins"][name]
        if lef_pin["use"] in ("POWER", "GROUND"):
            continue
        signal += 1
        faults = []
        if lef_pin["direction"] != def_pin["direction"]:
            faults.append(f"direction {lef_pin['direction']} against {def_pin['direction']}")
        if sorted(lef_pin["shapes"]) != sorted(def_pin["shapes"]):
            lef_shapes = ", ".join(f"{layer} {microns(box)}" for layer, box in sorted(lef_pin["shapes"]))
            def_shapes = ", ".join(f"{layer} {microns(box)}" for layer, box in sorted(def_pin["shapes"]))
            faults.append(f"LEF {lef_shapes} against DEF {def_shapes}")
        lef_side = side_of(lef_pin["shapes"], die)
        def_side = side_of(def_pin["shapes"], die)
        if lef_side != def_side:
            faults.append(f"on the {lef_side} edge in the LEF, {def_side} in the DEF")
        if lef_side not in ("west", "east", "south", "north"):
            faults.append(f"not on one edge of the block ({lef_side})")
        if faults:
            report.fail(f"pin {name}: " + "; ".join(faults))
        else:
            matched += 1
        sides[lef_side] += 1
        for layer, _ in lef_pin["shapes"]:
            layers[layer] += 1
    report.say(f"signal pins: {matched} of {signal} match the DEF exactly (name, direction, layer, edge, "
               f"rectangle to 1 nm)")
    report.say("  by edge: " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items())))
    report.say("  by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))

    # Supply pins must be the M9 straps, shape for shape.
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        lef_pin = lef["pins"].get(net)
        if lef_pin is None:
            report.fail(f"supply {net}: no LEF pin")
            continue
        if lef_pin["use"] != use:
            report.fail(f"supply {net}: LEF use {lef_pin['use']}, {use} expected")
        off_layer = [layer for layer, _ in lef_pin["shapes"] if layer != SUPPLY_LAYER]
        if off_layer:
            report.fail(f"supply {net}: {len(off_layer)} LEF shapes on {sorted(set(off_layer))}, only {SUPPLY_LAYER} expected")
        lef_straps = sorted(box for layer, box in lef_pin["shapes"] if layer == SUPPLY_LAYER)
        wires = sorted(box for layer, _, box in design["special"].get(net, []) if layer == SUPPLY_LAYER)
        pin_shapes = sorted(box for layer, box in design["pins"].get(net, {"shapes": []})["shapes"] if layer == SUPPLY_LAYER)
        missing = sorted(set(wires) - set(lef_straps))
        extra = sorted(set(lef_straps) - set(wires))
        for box in missing[:5]:
            report.fail(f"supply {net}: DEF strap {microns(box)} has no LEF pin shape")
        for box in extra[:5]:
            report.fail(f"supply {net}: LEF pin shape {microns(box)} is no strap of the DEF")
        if len(missing) > 5 or len(extra) > 5:
            report.fail(f"supply {net}: {len(missing)} straps without LEF shapes, {len(extra)} LEF shapes without straps")
        if pin_shapes != lef_straps:
            report.fail(f"supply {net}: the DEF's own pin shapes ({len(pin_shapes)}) differ from the LEF's ({len(lef_straps)})")
        if not wires:
            report.fail(f"supply {net}: the DEF has no {SUPPLY_LAYER} straps")
            continue
        centres = sorted((box[0] + box[2]) / 2 / DBU for box in wires)
        widths = sorted({(box[2] - box[0]) / DBU for box in wires})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        report.say(f"supply {net}: {len(lef_straps)} LEF shapes on {SUPPLY_LAYER}, {len(wires)} DEF straps, "
                   f"{len(set(wires) & set(lef_straps))} identical; width {'/'.join(f'{w:g}' for w in widths)} um, "
                   f"x {centres[0]:g} to {centres[-1]:g} um, pitch {'/'.join(f'{p:g}' for p in pitches)} um")

    # Signal layers must be blocked over the core, holes only at pins.
    core = core_of(design["rows"])
    report.say(f"core (rows) {microns(core)} um")
    pin_boxes = defaultdict(list)
    for pin in lef["pins"].values():
        for layer, box in pin["shapes"]:
            pin_boxes[layer].append(box)
    obs = defaultdict(list)
    for layer, box in lef["obs"]:
        obs[layer].append(box)
    for layer in SIGNAL_LAYERS:
        holes = uncovered(core, obs[layer])
        open_area = []
        for hole in holes:
            open_area.extend(uncovered(hole, pin_boxes[layer]))
        covered = 1 - area(holes) / area([core])
        die_cover = 1 - area(uncovered(die, obs[layer])) / area([die])
        text = (f"obstruction {layer}: {len(obs[layer])} rectangles, core {covered * 100:.3f}% covered, "
                f"die {die_cover * 100:.3f}%, open core area outside pins {area(open_area) / DBU ** 2:g} um2")
        if open_area:
            report.fail(text + f", first hole {microns(open_area[0])}")
        else:
            report.say(text)
    others = sorted(set(obs) - set(SIGNAL_LAYERS))
    report.say("obstructions also on: " + " ".join(others))


# SAME ABSTRACT AS A REFERENCE
# A change of the layout that keeps the block's outline and pins must leave
# the abstract as it was: size, pins and obstructions alike, comments aside.
def check_reference(report, lef, lef_path, reference_path):
    reference = parse_lef(reference_path)
    differences = []
    for key in ("name", "class", "size"):
        if lef[key] != reference[key]:
            differences.append(f"{key} {lef[key]} against {reference[key]}")
    for name in sorted(set(lef["pins"]) | set(reference["pins"])):
        pin, old = lef["pins"].get(name), reference["pins"].get(name)
        if pin is None or old is None:
            differences.append(f"pin {name} only in the {'reference' if pin is None else 'new LEF'}")
            continue
        for key in ("direction", "use"):
            if pin[key] != old[key]:
                differences.append(f"pin {name} {key} {pin[key]} against {old[key]}")
        if sorted(pin["shapes"]) != sorted(old["shapes"]):
            differences.append(f"pin {name} shapes differ ({len(pin['shapes'])} against {len(old['shapes'])})")
    for layer in sorted({layer for layer, _ in lef["obs"] + reference["obs"]}):
        new_boxes = sorted(box for name, box in lef["obs"] if name == layer)
        old_boxes = sorted(box for name, box in reference["obs"] if name == layer)
        if new_boxes != old_boxes:
            differences.append(f"obstruction {layer} has {len(new_boxes)} rectangles against {len(old_boxes)}, "
                               f"first new {next((microns(box) for box in new_boxes if box not in old_boxes), 'none')}")
    report.say(f"REFERENCE {lef_path} against {reference_path}")
    for text in differences[:10]:
        report.fail(f"abstract differs from the reference LEF: {text}")
    if len(differences) > 10:
        report.fail(f"abstract differs from the reference LEF in {len(differences)} places")
    if not differences:
        same_text = read_text(lef_path) == read_text(reference_path)
        report.say(f"reference: equal in size, {len(lef['pins'])} pins and {len(lef['obs'])} obstructions"
                   f"{', and the files are identical' if same_text else ', the files differing in comments or spacing only'}")


# The abstract as the layout tool loaded it must equal the file.
def check_loaded(report, lef, loaded_path, corner):
    pins = defaultdict(list)
    obs = []
    lib_pins = {}
    master = None
    for number, raw in enumerate(read_text(loaded_path).splitlines(), 1):
        fields = raw.split()
        if fields and fields[0] == "libpin" and len(fields) == 3:
            lib_pins[fields[1]] = fields[2].upper()
        elif fields and fields[0] == "master" and len(fields) == 5:
            master = (fields[1], int(fields[2]), int(fields[3]), fields[4])
        elif fields and fields[0] == "pin" and len(fields) == 9:
            pins[fields[1]].append((fields[4], tuple(int(value) for value in fields[5:9])))
        elif fields and fields[0] == "obs" and len(fields) == 6:
            obs.append((fields[1], tuple(int(value) for value in fields[2:6])))
    if master is None:
        report.fail(f"{corner}: the layout tool did not load the block's LEF")
        return
    if master[1:3] != lef["size"]:
        report.fail(f"{corner}: loaded size {master[1:3]} against the LEF's {lef['size']}")
    file_pins = {name: sorted(pin["shapes"]) for name, pin in lef["pins"].items()}
    loaded_pins = {name: sorted(shapes) for name, shapes in pins.items()}
    differ = sorted(name for name in set(file_pins) | set(loaded_pins) if file_pins.get(name) != loaded_pins.get(name))
    if differ:
        report.fail(f"{corner}: loaded pins differ from the LEF file for {len(differ)} pins, first {differ[0]}")
    if sorted(obs) != sorted(lef["obs"]):
        report.fail(f"{corner}: loaded obstructions ({len(obs)}) differ from the LEF file ({len(lef['obs'])})")

    # The Liberty view must carry the LEF's signal pins, no more and no fewer.
    signal = {name: pin["direction"] for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    differ = sorted(name for name in set(signal) | set(lib_pins) if signal.get(name) != lib_pins.get(name))
    for name in differ[:5]:
        report.fail(f"{corner}: pin {name} is {signal.get(name, 'missing')} in the LEF, {lib_pins.get(name, 'missing')} in the Liberty view")
    if not differ:
        report.say(f"{corner}: the layout tool loaded {len(loaded_pins)} pins and {len(obs)} obstructions as the "
                   f"LEF gives them, and the Liberty view has its {len(signal)} signal pins, directions alike")


# TIMING FIGURES
def parse_figures(path):
    figures = {}
    facts = {"clock": {}, "flow": {}, "core": None, "copies": None, "master": None}
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        fields = raw.split()
        where = f"{path}:{number}"
        if not fields:
            continue
        kind = fields[0]
        if kind == "figure" and len(fields) in (10, 13):
            side, corner, condition, instance, arc, port, edge, value = fields[1:9]
            key = (corner, condition, arc, port, edge)
            figures.setdefault(key, {})[instance] = None if value == "none" else float(value)
            if value != "none" and arc in ("setup", "hold") and float(fields[12]) != 0.0:
                raise CheckError(f"{where}: path starts at {fields[12]} ps, not at the clock edge")
            continue
        if kind == "clock" and len(fields) == 3:
            facts["clock"][fields[1]] = float(fields[2])
            continue
        if kind == "flow" and len(fields) == 3:
            facts["flow"][fields[1]] = float(fields[2])
            continue
        if kind == "core" and len(fields) == 5:
            facts["core"] = tuple(int(value) for value in fields[1:])
            continue
        if kind == "copies" and len(fields) == 2:
            facts["copies"] = int(fields[1])
            continue
        if kind in ("master", "pin", "obs", "sdc", "libpin"):
            continue
        raise CheckError(f"{where}: line not understood: {raw}")
    return figures, facts


def parse_flow_timing(path):
    values = {}
    for number, raw in enumerate(read_text(path).splitlines(), 1):
        fields = raw.split()
        if len(fields) == 3 and fields[0] in ("setup_wns", "hold_wns"):
            values[fields[0]] = float(fields[2])
        elif len(fields) == 2 and re.fullmatch(r"\w+", fields[0]):
            values[fields[0]] = float(fields[1])
        else:
            raise CheckError(f"{path}:{number}: line not understood: {raw}")
    return values


ARC_NAMES = {"setup": "setup", "hold": "hold", "output_max": "clk-to-out max", "output_min": "clk-to-out min"}


def check_timing(report, corner, view_path, block_path, flow_path, design, copies_expected):
    view, view_facts = parse_figures(view_path)
    block, block_facts = parse_figures(block_path)
    flow = parse_flow_timing(flow_path)

    if view_facts["copies"] != copies_expected:
        report.fail(f"{corner}: the top holds {view_facts['copies']} copies of the block, {copies_expected} expected")
    if view_facts["clock"] != block_facts["clock"] or not view_facts["clock"]:
        report.fail(f"{corner}: clocks at the top {view_facts['clock']} differ from the block's {block_facts['clock']}")
    core = core_of(design["rows"])
    if block_facts["core"] != core:
        report.fail(f"{corner}: the database's core {block_facts['core']} differs from the DEF's rows {core}")
    for name in ("setup_wns", "hold_wns"):
        own = block_facts["flow"].get(name)
        if own is None or name not in flow or abs(own - flow[name]) > WNS_TOLERANCE:
            report.fail(f"{corner}: {name} {own} in this session, {flow.get(name)} in the flow's report")
    report.say(f"{corner}: block session setup WNS {block_facts['flow'].get('setup_wns')} ps, hold WNS "
               f"{block_facts['flow'].get('hold_wns')} ps (flow report {flow.get('setup_wns')}, {flow.get('hold_wns')})")

    if not block:
        report.fail(f"{corner}: no timing figures from the block")
    report.say(f"{'condition':<8} {'arc':<15} {'port':<16} {'edge':<5} {'view':>9} {'block':>9} {'diff':>7}  spread over copies")
    worst = defaultdict(float)
    for key in sorted(block):
        _, condition, arc, port, edge = key
        own = block[key].get("-")
        copies = view.get(key, {})
        tolerance = ARC_TOLERANCE
        label = f"{condition:<8} {ARC_NAMES[arc]:<15} {port:<16} {edge:<5}"
        if own is None:
            report.fail(f"{corner} {label} no path in the block")
            continue
        if len(copies) != copies_expected or any(value is None for value in copies.values()):
            report.fail(f"{corner} {label} no arc in the view for {copies_expected - len([v for v in copies.values() if v is not None])} copies")
            continue
        values = list(copies.values())
        spread = max(values) - min(values)
        diff = values[0] - own
        worst[condition] = max(worst[condition], max(abs(value - own) for value in values))
        text = f"{label} {values[0]:9.2f} {own:9.2f} {diff:7.2f}  spread {spread:.2f}"
        if any(abs(value - own) > tolerance for value in values):
            report.fail(f"{corner} {text} (tolerance {tolerance} ps)")
        else:
            report.say(f"{corner} {text}")
    for key in sorted(set(view) - set(block)):
        report.fail(f"{corner}: view arc {key} has no block figure")
    report.say(f"{corner}: worst difference " + ", ".join(f"{condition} {value:.2f} ps" for condition, value in sorted(worst.items())))


# A warning in a view session would meet integration too, and one in a
# block session puts its figures in doubt.
def check_logs(report, paths):
    for path in paths:
        for number, raw in enumerate(read_text(path).splitlines(), 1):
            if re.search(r"\[(WARNING|ERROR)\b|^Error", raw):
                report.fail(f"{path}:{number}: {raw.strip()}")


# TOP FOR THE VIEW SESSIONS
def write_top(lef_path, copies, out_path):
    lef = parse_lef(lef_path)
    buses = {}
    for name, pin in lef["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        entry = buses.setdefault(base, {"direction": pin["direction"], "bits": set()})
        entry["bits"].add(index)
    ports = []
    declarations = []
    for copy in range(copies):
        for base, entry in sorted(buses.items()):
            if base in CLOCK_PORTS and copy:
                continue
            name = base if base in CLOCK_PORTS else f"{base}_{copy}"
            bits = entry["bits"]
            if bits == {None}:
                width = ""
            else:
                if None in bits or bits != set(range(max(bits) + 1)):
                    raise CheckError(f"{lef_path}: bus {base} has gaps")
                width = f"[{max(bits)}:0] "
            direction = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}[entry["direction"]]
            ports.append(name)
            declarations.append(f"  {direction} {width}{name};")
    lines = [f"module views_top ({', '.join(ports)});"] + declarations
    for copy in range(copies):
        connections = ", ".join(f".{base}({base if base in CLOCK_PORTS else f'{base}_{copy}'})" for base in sorted(buses))
        lines.append(f"  {lef['name']} u_block{copy} ({connections});")
    lines.append("endmodule")
    with open(out_path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    top = commands.add_parser("top")
    top.add_argument("--lef", required=True)
    top.add_argument("--copies", type=int, default=4)
    top.add_argument("--out", required=True)
    check = commands.add_parser("check")
    check.add_argument("--lef", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--corners", nargs="+", required=True)
    check.add_argument("--figures", required=True, help="folder of the sessions' figure files")
    check.add_argument("--flow-timing", required=True, help="folder of the flow's timing_CORNER.rpt")
    check.add_argument("--copies", type=int, default=4)
    check.add_argument("--report")
    check.add_argument("--reference-lef", help="an earlier abstract that the LEF must equal")
    args = parser.parse_args()

    if args.command == "top":
        try:
            write_top(args.lef, args.copies, args.out)
        except CheckError as error:
            print(f"FAIL {error}")
            return 1
        return 0

    report = Report(args.report)
    try:
        lef = parse_lef(args.lef)
        design = parse_def(args.def_file)
        report.say(f"ABSTRACT {args.lef} against {args.def_file}")
        check_abstract(report, lef, design)
        if args.reference_lef:
            check_reference(report, lef, args.lef, args.reference_lef)
        for corner in args.corners:
            check_loaded(report, lef, f"{args.figures}/view_{corner}.txt", corner)
        check_logs(report, [f"{args.figures}/{side}_{corner}.log" for corner in args.corners for side in ("view", "block")])
        for corner in args.corners:
            report.say()
            report.say(f"TIMING {corner}")
            check_timing(report, corner, f"{args.figures}/view_{corner}.txt", f"{args.figures}/block_{corner}.txt",
                         f"{args.flow_timing}/timing_{corner}.rpt", design, args.copies)
    except CheckError as error:
        report.fail(str(error))
    report.say()
    report.say(f"views: {'FAIL, ' + str(report.failures) + ' faults' if report.failures else 'PASS'}")
    report.write()
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
