#!/usr/bin/env python3

import argparse
import collections
import fnmatch
import os
import re
import sys
from pathlib import Path

PORT_SIDES = [("cap*", "west"), ("coef*", "east"), ("ring*", "north"), ("clk", "south"), ("rst_n", "south"),
              ("scan*", "south")]
SIGNAL_TOP = 7
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
TIE_OUTPUTS = {("TIELO", "L"), ("TIEHI", "H")}
ROLE_PATTERNS = ["capture_band_pattern", "threshold_band_pattern", "bank_band_pattern", "bank_lane_pattern", "bank_local_pattern"]


class CannotRun(Exception):
    pass


# INPUTS

def tcl_settings(path):
    """The plain 'set name value' lines of a Tcl settings file; computed values are left out."""
    found = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{[^{}]*\}|[^\s\[\]$;#]+)\s*(;.*|#.*)?$", line)
        if match:
            found[match[1]] = match[2].strip("{}").strip()
    return found


def merged_settings(paths):
    """Settings of several files, each overriding those before it."""
    found = {}
    for path in paths:
        found.update(tcl_settings(path))
    return found


def lef_masters(paths):
    """{master: (width, height, symmetry, class)} in um."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            symmetry = re.search(r"SYMMETRY\s+([^;]*);", body)
            kind = re.search(r"CLASS\s+([^;]*);", body)
            if size:
                masters.setdefault(name, (float(size[1]), float(size[2]), symmetry[1].split() if symmetry else [],
                                          kind[1].strip() if kind else ""))
    return masters


def macro_pin_edge(path, name):
    """The edge of the macro (in R0) that holds its signal pins."""
    text = Path(path).read_text()
    body = re.search(rf"^MACRO {re.escape(name)}\s*\n(.*?)^END {re.escape(name)}", text, re.M | re.S)[1]
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    width, height = float(size[1]), float(size[2])
    xs, ys = [], []
    for pin, pin_body in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
        if "USE POWER" in pin_body or "USE GROUND" in pin_body:
            continue
        for box in re.findall(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", pin_body):
            xs.append((float(box[0]) + float(box[2])) / 2)
            ys.append((float(box[1]) + float(box[3])) / 2)
    edges = {"west": max(xs), "east": width - min(xs), "south": max(ys), "north": height - min(ys)}
    return min(edges, key=edges.get)


def def_sections(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        return match[1] if match else ""

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        name, master, rest = match[1].replace("\\", ""), match[2], match[3]
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        halo = re.search(r"\+\s+HALO\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)", rest)
        components[name] = {"master": master, "at": (int(place[2]), int(place[3])) if place else None,
                            "orient": place[4] if place else None,
                            "halo": tuple(int(value) for value in halo.groups()) if halo else None}
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*?);", section("PINS"), re.M | re.S):
        rest = match[3]
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        pins[match[1].replace("\\", "")] = {"net": match[2], "layers": layers, "special": "SPECIAL" in rest,
                                            "at": (int(place[1]), int(place[2])) if place else None}
    nets = {}
    # A net's connections come before its options, and a routed DEF's wire
    # points after them would read as pins.
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section("NETS"), re.M | re.S):
        connections = re.split(r"\s\+\s", match[2], maxsplit=1)[0]
        nets[match[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    # Supply wires by layer and shape; a width of 0 is a via, DRCFILL a via's landing patch.
    special = collections.Counter()
    for layer, width, shape in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)", section("SPECIALNETS")):
        if int(width) and shape != "DRCFILL":
            special[layer, shape] += 1
    rows = [tuple(int(value) for value in row) for row in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M)]
    return {"units": units, "die": die, "components": components, "pins": pins, "nets": nets, "special": special, "rows": rows}


def used_cells(path):
    """Instance names of a list of used spare cells, one a line; a line that starts with # is a comment."""
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            raise CannotRun(f"{path} line {number} is not one instance name: {text[:60]}")
        names.append(text.replace("\\", ""))
    if not names:
        raise CannotRun(f"{path} names no cell")
    if len(set(names)) != len(names):
        twice = sorted({name for name in names if names.count(name) > 1})
        raise CannotRun(f"{path} names {twice[0]} more than once")
    return names


def outline_parts(path, masters):
    """What a speed grade keeps of a floorplan: die, rows, pin shapes and places, macro places and supply wires."""
    text = Path(path).read_text()

    def section(name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not match:
            raise CannotRun(f"{path} has no {name} section")
        return match[1]

    die = re.search(r"^DIEAREA\s*(.*?)\s*;", text, re.M)
    rows = sorted(" ".join(row.split()) for row in re.findall(r"^ROW\s+(.*?);", text, re.M))
    if not die or not rows:
        raise CannotRun(f"{path} has no {'DIEAREA' if not die else 'ROW'} lines")
    pins = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?);", section("PINS"), re.M | re.S):
        ports = []
        for port in re.split(r"\+\s+PORT\b", match[2]):
            shapes = sorted(re.findall(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port))
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", port)
            if shapes or place:
                ports.append((tuple(shapes), place.groups() if place else None))
        pins[match[1].replace("\\", "")] = sorted(ports, key=repr)
    macros = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section("COMPONENTS"), re.M | re.S):
        if masters.get(match[2], (0, 0, [], ""))[3].startswith("BLOCK"):
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match[3])
            macros[match[1].replace("\\", "")] = (match[2], place.groups() if place else None)
    # Each supply net's wires and vias as a count of their normalized statements
    supplies = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section("SPECIALNETS"), re.M | re.S):
        wires = re.split(r"\+\s+ROUTED\b|\bNEW\b", match[2])[1:]
        supplies[match[1]] = collections.Counter(" ".join(wire.split()) for wire in wires)
    if not pins or not any(supplies.values()):
        raise CannotRun(f"{path} has no {'pins' if not pins else 'supply wires'}")
    return {"die": " ".join(die[1].split()), "rows": rows, "pins": pins, "macros": macros, "supplies": supplies}


def standard_cell_area(path):
    """The top's chip area in a synthesis cell usage report, less the SRAM macros listed beside it, in um2."""
    text = Path(path).read_text()
    tops = list(re.finditer(r"^\s*Chip area for top module '([^']*)':\s*([\d.]+)\s*$", text, re.M))
    if len(tops) != 1:
        raise CannotRun(f"{path} has {len(tops)} lines with the top's chip area, not one")
    headers = [match for match in re.finditer(r"^=== (.+) ===\s*$", text, re.M) if match.start() < tops[0].start()]
    if not headers:
        raise CannotRun(f"{path} has no block header before the top's chip area")
    block = text[headers[-1].end():tops[0].start()]
    macros = [float(area) for _, area, cell in re.findall(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", block, re.M)
              if cell.startswith(("fakeram", "fakeregfile"))]
    if not macros:
        raise CannotRun(f"{path} lists no SRAM macro in the block of the top's chip area")
    area = float(tops[0][2]) - sum(macros)
    if area <= 0:
        raise CannotRun(f"{path}: the SRAM macros take all of the chip area")
    return area


# CHECKS

class Report:
    def __init__(self):
        self.failed = 0

    def item(self, ok, name, text):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
        self.failed += not ok


def utilization(report, start, masters, settings):
    die = start["die"]
    core = [min(row[0] for row in start["rows"]), min(row[1] for row in start["rows"])]
    margin = core[0] - die[0]
    core_area = ((die[2] - die[0] - 2 * margin) * (die[3] - die[1] - 2 * margin)) / start["units"] ** 2
    used = 0.0
    for component in start["components"].values():
        width, height, _, _ = masters[component["master"]]
        used += width * height
    share = 100 * used / core_area
    # A speed grade keeps the released outline, so its utilization is bounded
    # from above only.
    if "utilization_max" in settings:
        ceiling = 100 * float(settings["utilization_max"])
        report.item(share <= ceiling, "utilization", f"{share:.2f}% of the core at the start of placement (at most {ceiling:g})")
        return
    target = 100 * float(settings["utilization"])
    report.item(abs(share - target) <= 1, "utilization", f"{share:.2f}% of the core at the start of placement (target {target:g} +- 1)")


def outline(report, placed, settings):
    die = placed["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    wanted = float(settings["aspect_ratio"])
    report.item(abs(ratio / wanted - 1) <= 0.01, "outline",
                f"die {(die[2] - die[0]) / placed['units']:.3f} x {(die[3] - die[1]) / placed['units']:.3f} um, ratio {ratio:.4f} (target {wanted:g}:1, long edge east-west)")


def halos(report, placed, masters, settings):
    units = placed["units"]
    wanted = round(float(settings["macro_halo"]) * units)
    macros = {name: one for name, one in placed["components"].items() if masters[one["master"]][3].startswith("BLOCK")}
    missing = [name for name, one in macros.items() if not one["halo"] or min(one["halo"]) < wanted]
    report.item(not missing and len(macros) == 20, "halos", f"{len(macros) - len(missing)} of {len(macros)} macros have a halo of at least {wanted / units:g} um"
                + (f"; missing on {', '.join(missing[:3])}" if missing else ""))
    boxes = []
    for name, one in macros.items():
        width, height, _, _ = masters[one["master"]]
        if one["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        x, y = one["at"]
        boxes.append((name, x - wanted, y - wanted, x + round(width * units) + wanted, y + round(height * units) + wanted))
    intruders = []
    for name, one in placed["components"].items():
        kind = masters[one["master"]][3]
        if kind.startswith("BLOCK") or not one["at"]:
            continue
        width, height, _, _ = masters[one["master"]]
        x, y = one["at"]
        right, top = x + round(width * units), y + round(height * units)
        for macro, left, bottom, far, high in boxes:
            if x < far and right > left and y < high and top > bottom:
                intruders.append(f"{name} in the keep-out of {macro}")
                break
    report.item(not intruders, "keep-outs", f"{len(intruders)} cells inside a macro keep-out" + (f", such as {intruders[0]}" if intruders else ""))


def pin_sides(report, placed):
    die = placed["die"]
    wrong, unplaced = [], []
    for name, pin in placed["pins"].items():
        if pin["special"]:
            continue
        if not pin["at"]:
            unplaced.append(name)
            continue
        x, y = pin["at"]
        side = min((("west", abs(x - die[0])), ("east", abs(die[2] - x)), ("south", abs(y - die[1])), ("north", abs(die[3] - y))), key=lambda pair: pair[1])[0]
        wanted = next((edge for pattern, edge in PORT_SIDES if fnmatch.fnmatchcase(name, pattern)), None)
        if wanted != side:
            wrong.append(f"{name} on the {side} edge (wanted {wanted})")
    signals = sum(not pin["special"] for pin in placed["pins"].values())
    report.item(not wrong and not unplaced, "pins", f"{signals - len(wrong) - len(unplaced)} of {signals} signal pins on their edges"
                + (f"; {len(wrong)} wrong, such as {wrong[0]}" if wrong else "") + (f"; unplaced: {', '.join(unplaced[:3])}" if unplaced else ""))


DEF_ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
# Where an edge of the macro in R0 lands after each orientation.
TURNED = {"R0": {"west": "west", "east": "east"}, "MY": {"west": "east", "east": "west"},
          "MX": {"west": "west", "east": "east"}, "R180": {"west": "east", "east": "west"}}


def macros(report, placed, masters, lefs, settings):
    units = placed["units"]
    lanes = int(settings["lanes"])
    patterns = {name: re.compile(settings[name]) for name in ROLE_PATTERNS}
    core_top = max(row[1] for row in placed["rows"]) + round(float(settings["row_height"]) * units)
    core_bottom = min(row[1] for row in placed["rows"])
    core_left = min(row[0] for row in placed["rows"])

    def index(pattern, name):
        match = patterns[pattern].search(name)
        if not match:
            raise CannotRun(f"{name} does not match {pattern}")
        return int(match[1])

    problems, count = [], 0
    for name, one in placed["components"].items():
        master = one["master"]
        _, height, symmetry, kind = masters[master]
        if not kind.startswith("BLOCK"):
            continue
        count += 1
        orient = DEF_ORIENT[one["orient"]]
        legal = {"R0"} | ({"MX"} if "X" in symmetry else set()) | ({"MY"} if "Y" in symmetry else set()) | ({"R180"} if {"X", "Y"} <= set(symmetry) else set())
        if "R90" in symmetry:
            legal |= {"R90", "R270", "MXR90", "MYR90"}
        if orient not in legal:
            problems.append(f"{name} in {orient}, which its LEF does not allow")
            continue
        x, y = one["at"]
        top = y + round(height * units)
        facing = TURNED.get(orient, {}).get(macro_pin_edge(lefs[master], master))
        if master == "fakeram_256x128":
            index("capture_band_pattern", name)
            planned_facing, planned_place = "east", x - core_left < 50 * units
        elif master == "fakeram7_64x28":
            band = index("threshold_band_pattern", name)
            planned_facing = "east"
            planned_place = core_top - top < units if band == 0 else y - core_bottom < units
        elif master == "fakeregfile_128x64":
            band = index("bank_band_pattern", name)
            local = index("bank_local_pattern", name)
            planned_facing = "west" if local % 2 == 0 else "east"
            planned_place = core_top - top < units if band == 0 else y - core_bottom < units
        else:
            problems.append(f"{name}: no plan for {master}")
            continue
        if facing != planned_facing:
            problems.append(f"{name} in {orient} has its pins to the {facing}, planned {planned_facing}")
        if not planned_place:
            problems.append(f"{name} at ({x / units:g}, {y / units:g}) is not where it is planned")
    report.item(not problems and count == 20, "macros", f"{count} macros in legal orientations, placed and turned as planned"
                + (f"; {len(problems)} problems, such as {problems[0]}" if problems else ""))


def layers(report, placed, settings):
    signal = settings.get("signal_layers", "")
    power = settings.get("power_layers", "").split()
    problems = []
    if not re.fullmatch(r"M1-M7", signal):
        problems.append(f"signal_layers is {signal or 'unset'}, not M1-M7")
    if power != ["M8", "M9"]:
        problems.append(f"power_layers is {' '.join(power) or 'unset'}, not M8 M9")
    for name, pin in placed["pins"].items():
        for layer in pin["layers"]:
            level = int(layer[1:])
            if pin["special"] and layer not in power:
                problems.append(f"supply pin {name} on {layer}")
            elif not pin["special"] and level > SIGNAL_TOP:
                problems.append(f"signal pin {name} on {layer}")
    rails = sorted({layer for layer, shape in placed["special"] if shape == "FOLLOWPIN"})
    straps = sorted({layer for layer, shape in placed["special"] if shape != "FOLLOWPIN"})
    if rails != ["M1", "M2"]:
        problems.append(f"rails on {' '.join(rails) or 'no layer'}, not M1 M2")
    if not straps or set(straps) - set(power):
        problems.append(f"supply straps on {' '.join(straps) or 'no layer'}, not only on {' '.join(power)}")
    supply_pins = sorted({layer for pin in placed["pins"].values() if pin["special"] for layer in pin["layers"]})
    report.item(not problems, "layers", f"signals {signal}, supply straps and pins on {' '.join(supply_pins)}, rails on M1 M2"
                + (f"; {len(problems)} problems, such as {problems[0]}" if problems else ""))


def scan(report, placed, settings, spare=None, used=()):
    components, nets = placed["components"], placed["nets"]
    loads = collections.defaultdict(list)
    driven = {}
    for net, terms in nets.items():
        for inst, pin in terms:
            driven.setdefault((inst, pin), net)
    by_net = {net: terms for net, terms in nets.items()}

    def next_links(net, seen=()):
        """The scan inputs and scan outputs that a net reaches through buffers."""
        found = []
        for inst, pin in by_net.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("port", pin))
                continue
            master = components[inst]["master"]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", inst))
            elif PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                output = driven.get((inst, "Y"))
                if output:
                    found += next_links(output, seen + (inst,))
        return found

    def clock_of(inst):
        net = driven.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            terms = by_net.get(net, [])
            ports = [pin for kind, pin in terms if kind == "PIN"]
            if ports:
                return ports[0]
            drivers = [(name, pin) for name, pin in terms if name != "PIN" and pin in ("Y", "GCLK")]
            if not drivers:
                return None
            name, pin = drivers[0]
            net = driven.get((name, "CLK" if pin == "GCLK" else "A"))
        return None

    core_chains, ring_chains = int(settings["core_chains"]), int(settings["ring_chains"])
    first_stage = settings["sync_first_stage"]
    flops = {name for name, one in components.items() if one["master"].startswith("SDFH")}
    spares = sorted(name for name in flops if spare and fnmatch.fnmatchcase(name, spare) and name not in used)
    used_flops = sorted(name for name in flops if name in used)
    flops -= set(spares)
    plain = [name for name, one in components.items() if re.match(r"DFF|DFFH|DFFL", one["master"])]
    chains, problems = [], []
    for index in range(core_chains + ring_chains):
        net = placed["pins"].get(f"scan_in[{index}]", {}).get("net")
        chain = []
        while net:
            links = next_links(net)
            if len(links) != 1:
                problems.append(f"chain {index} branches or stops after {len(chain)} flops ({len(links)} next links)")
                break
            kind, name = links[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    problems.append(f"chain {index} ends at {name}")
                break
            if name in chain:
                problems.append(f"chain {index} loops at {name}")
                break
            chain.append(name)
            net = driven.get((name, "QN"))
        chains.append(chain)
    lengths = [len(chain) for chain in chains]
    stitched = {name for chain in chains for name in chain}
    loose = sorted(flops - stitched - set(used_flops))
    if loose:
        problems.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    if plain:
        problems.append(f"{len(plain)} flops have no scan twin, such as {plain[0]}")
    core_lengths = lengths[:core_chains]
    if core_lengths and max(core_lengths) - min(core_lengths) > 1:
        problems.append(f"clk chains are {min(core_lengths)} to {max(core_lengths)} flops long")
    for index, chain in enumerate(chains):
        wanted = "clk" if index < core_chains else "ring_clk"
        wrong = [name for name in chain if clock_of(name) != wanted]
        if wrong:
            problems.append(f"chain {index} holds {len(wrong)} flops not on {wanted}, such as {wrong[0]}")
        if chain and fnmatch.fnmatchcase(chain[-1], first_stage):
            problems.append(f"chain {index} ends on the synchronizer first stage {chain[-1]}")
    # Spare flops stay off the chains, with D, SI and SE on a tie cell's net.
    spare_text, spare_problems = "", []
    if spare:
        ties = {net for net, terms in nets.items()
                if any((components.get(inst, {}).get("master", "")[:5], pin) in TIE_OUTPUTS for inst, pin in terms)}
        for name in spares:
            if name in stitched:
                spare_problems.append(f"{name} is on a chain")
            for pin in ("D", "SI", "SE"):
                net = driven.get((name, pin))
                if net is None:
                    spare_problems.append(f"{name} {pin} is on no net")
                elif net not in ties:
                    spare_problems.append(f"{name} {pin} is on {net}, which no tie cell drives")
        if not spares:
            spare_problems.append(f"no scan flop matches {spare}")
        failing = {problem.split()[0] for problem in spare_problems} & set(spares)
        spare_text = (f"; {len(spares)} spare flops ({spare}) apart from the chains, {len(spares) - len(failing)} pass"
                      + (f", {len(spare_problems)} spare problems: {'; '.join(spare_problems[:3])}" if spare_problems else ""))
    # Used spare flops are the design's own: on a chain, with no pin on a tie.
    used_problems = []
    if used:
        for name in used_flops:
            if name not in stitched:
                used_problems.append(f"{name} is on no chain")
            for pin in ("D", "SI", "SE"):
                net = driven.get((name, pin))
                if net is None:
                    used_problems.append(f"{name} {pin} is on no net")
                elif net in ties:
                    used_problems.append(f"{name} {pin} is on {net}, which a tie cell drives")
        failing = {problem.split()[0] for problem in used_problems}
        spare_text += (f"; {len(used_flops)} used spare flops on the chains, {len(used_flops) - len(failing)} pass"
                       + (f", {len(used_problems)} used problems: {'; '.join(used_problems[:3])}" if used_problems else ""))
    report.item(not problems and not spare_problems and not used_problems, "scan", f"{len(chains)} chains ({core_chains} on clk, {ring_chains} on ring_clk), lengths {' '.join(map(str, lengths))}"
                + spare_text + (f"; {len(problems)} problems, such as {problems[0]}" if problems else ""))


def released(report, start, reference, reference_path):
    problems = []
    if start["die"] != reference["die"]:
        problems.append(f"die area {start['die']}, released {reference['die']}")
    if start["rows"] != reference["rows"]:
        problems.append(f"{len(set(start['rows']) ^ set(reference['rows']))} rows differ")
    for key in ("pins", "macros"):
        names = sorted(set(start[key]) | set(reference[key]))
        moved = [name for name in names if start[key].get(name) != reference[key].get(name)]
        if moved:
            problems.append(f"{key} differ on {len(moved)}: {', '.join(moved[:3])}")
    for net in sorted(set(start["supplies"]) | set(reference["supplies"])):
        ours, theirs = start["supplies"].get(net, collections.Counter()), reference["supplies"].get(net, collections.Counter())
        if ours != theirs:
            problems.append(f"{net} differs in {sum(((ours - theirs) + (theirs - ours)).values())} wires")
    wires = sum(sum(counts.values()) for counts in reference["supplies"].values())
    report.item(not problems, "released", f"die, {len(reference['rows'])} rows, {len(reference['pins'])} pins, {len(reference['macros'])} macros "
                f"and {wires} supply wires against {reference_path}" + (f"; {'; '.join(problems)}" if problems else ""))


def area(report, cells, reference, budget):
    ratio = cells / reference
    report.item(ratio <= 1 + budget / 100, "area", f"standard cells {cells:.1f} um2 against {reference:.1f} um2 in the reference, ratio {ratio:.4f} (budget +{budget:g}%)")


def main():
    # Exit status 0 when every check passes, 1 when one fails, 2 when one cannot run.
    parser = argparse.ArgumentParser(description="Holds the placed design and the flow settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan", help="DEF at the start of placement (default: the floorplan stage beside the placed DEF)")
    parser.add_argument("--settings", action="append", help="flow settings; each file given again overrides those before it (default: flow/settings.tcl)")
    parser.add_argument("--released", help="floorplan DEF of the release whose outline, pins, macros and supply straps the floorplan keeps")
    parser.add_argument("--area", help="cell usage report of the synthesis run")
    parser.add_argument("--area-reference", help="cell usage report that the standard-cell area is held to")
    parser.add_argument("--area-budget", type=float, help="growth of the standard-cell area allowed over the reference, in percent")
    parser.add_argument("--spare", metavar="PATTERN", help="scan flops whose names match are spare cells, held off the chains with their inputs tied")
    parser.add_argument("--spare-used", metavar="FILE", help="list of spare cells taken as logic, one name a line; their flops are held to the chain rules")
    args = parser.parse_args()
    args.settings = args.settings or ["flow/settings.tcl"]

    try:
        floorplan = Path(args.floorplan) if args.floorplan else Path(args.placed).parent.parent / "floorplan" / Path(args.placed).name
        area_files = [args.area, args.area_reference] if args.area or args.area_reference else []
        if area_files and (None in area_files or args.area_budget is None):
            raise CannotRun("--area, --area-reference and --area-budget go together")
        if args.spare_used and not args.spare:
            raise CannotRun("--spare-used needs --spare")
        inputs = [args.placed, floorplan, *args.settings, *([args.released] if args.released else []), *area_files,
                  *([args.spare_used] if args.spare_used else [])]
        for path in map(Path, inputs):
            if not path.is_file():
                raise CannotRun(f"{path} is missing")
        settings = merged_settings(args.settings)
        needed = ["utilization", "aspect_ratio", "macro_halo", "lanes", "row_height", "core_chains", "ring_chains",
                  "sync_first_stage", "signal_layers", "power_layers"] + ROLE_PATTERNS
        if missing := [name for name in needed if name not in settings]:
            raise CannotRun(f"settings {', '.join(args.settings)} lack {', '.join(missing)}")
        platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
        macro_names = ["fakeram_256x128", "fakeram7_64x28", "fakeregfile_128x64"]
        lef_paths = [platform / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")] + [platform / f"{name}.lef" for name in macro_names]
        if missing := [str(path) for path in lef_paths if not path.is_file()]:
            raise CannotRun(f"kit LEF missing: {missing[0]}")
        masters = lef_masters(lef_paths)
        lefs = {name: platform / f"{name}.lef" for name in macro_names}
        placed, start = def_sections(args.placed), def_sections(floorplan)
        used = used_cells(args.spare_used) if args.spare_used else []
        if strangers := [name for name in used if name not in placed["components"] or not fnmatch.fnmatchcase(name, args.spare)]:
            raise CannotRun(f"{args.spare_used} names {strangers[0]}, which is no spare cell ({args.spare}) of {args.placed}"
                            + (f", and {len(strangers) - 1} more" if len(strangers) > 1 else ""))
        unknown = sorted({one["master"] for one in list(placed["components"].values()) + list(start["components"].values())} - masters.keys())
        if unknown:
            raise CannotRun(f"no LEF size for {', '.join(unknown[:3])}")
        if args.released:
            outlines = outline_parts(floorplan, masters), outline_parts(args.released, masters)
        if area_files:
            areas = [standard_cell_area(path) for path in area_files]
    except (CannotRun, OSError, TypeError, AttributeError, ValueError) as error:
        print(f"CANNOT RUN: {error}")
        return 2

    report = Report()
    try:
        utilization(report, start, masters, settings)
        outline(report, placed, settings)
        halos(report, placed, masters, settings)
        pin_sides(report, placed)
        macros(report, placed, masters, lefs, settings)
        layers(report, placed, settings)
        scan(report, placed, settings, args.spare, set(used))
        if args.released:
            released(report, *outlines, args.released)
        if area_files:
            area(report, *areas, args.area_budget)
    except (CannotRun, ValueError) as error:
        print(f"CANNOT RUN: {error}")
        return 2
    print(f"check_floorplan: {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
