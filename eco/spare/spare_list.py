#!/usr/bin/env python3
import argparse
import difflib
import hashlib
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy as np

GENERATOR = "eco/spare/spare_list.py"
TARGET = "spare-list"

# CELLS OF A GROUP
GROUP_CELLS = {
    "inv0": "INVx2_ASAP7_75t_L",
    "inv1": "INVx2_ASAP7_75t_L",
    "nand0": "NAND2x1_ASAP7_75t_L",
    "nand1": "NAND2x1_ASAP7_75t_L",
    "nor0": "NOR2x1_ASAP7_75t_L",
    "nor1": "NOR2x1_ASAP7_75t_L",
    "aoi22": "AOI22x1_ASAP7_75t_L",
    "oai22": "OAI22x1_ASAP7_75t_L",
    "xor": "XOR2x1_ASAP7_75t_L",
    "buf": "BUFx4_ASAP7_75t_L",
    "ff0": "SDFHx1_ASAP7_75t_L",
    "ff1": "SDFHx1_ASAP7_75t_L",
    "icg": "ICGx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_L",
}
SPARE_NAME = re.compile(r"^spare_g(\d{2})_(\w+)$")
UNIT_RADIUS = 10.0  # um around a group centre
STANDARD = "standard"

ROTATED = {"E", "W", "FE", "FW"}
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


class ListError(Exception):
    pass


# LEF
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        macro = pin = site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro, pin = Macro(words[1]), None
                macros[macro.name] = macro
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "END" and len(words) > 1:
                if macro and words[1] == macro.name:
                    macro = None
                elif pin and words[1] == pin:
                    pin = None
                elif site and words[1] == site:
                    site = None
            elif macro and words[0] == "CLASS" and pin is None and not macro.kind:
                macro.kind = words[1]
            elif macro and words[0] == "SIZE" and pin is None:
                macro.size = (float(words[1]), float(words[3]))
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN" and len(words) > 1:
                pin = words[1]
                macro.pins[pin] = ""
            elif macro and pin and words[0] == "DIRECTION":
                macro.pins[pin] = words[1]
    return macros, sites


# DEF
class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.rows = []
        self.cells = {}
        self.nets = {}
        self.pins_of = defaultdict(dict)


def statements(lines):
    text = []
    for line in lines:
        text.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise ListError("a statement in the DEF does not end with ';'")


def read_def(path, with_nets=True):
    layout = Layout()
    declared = {}
    section = None
    ended = False
    net = None
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout.units = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    layout.die = tuple(numbers[:4])
                elif words[0] == "ROW":
                    match = ROW.match(line.strip())
                    if not match:
                        raise ListError(f"ROW not read: {line.strip()}")
                    site, x, y, count_x, count_y, step_x, step_y = match.groups()
                    layout.rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
                elif words[0] in ("COMPONENTS", "NETS") and len(words) == 3:
                    section = words[0]
                    declared[section] = int(words[1])
                    pending = []
                elif words[:2] == ["END", "DESIGN"]:
                    ended = True
                continue
            if words[:2] == ["END", section]:
                if section == "COMPONENTS":
                    for statement in statements(pending):
                        match = COMPONENT.match(statement.strip())
                        if not match:
                            raise ListError(f"component not read: {statement.strip()[:120]}")
                        name, master, x, y, orient = match.groups()
                        layout.cells[name] = (master, int(x), int(y), orient)
                    if len(layout.cells) != declared[section]:
                        raise ListError(f"COMPONENTS declares {declared[section]} cells, {len(layout.cells)} read")
                elif with_nets and len(layout.nets) != declared[section]:
                    raise ListError(f"NETS declares {declared[section]} nets, {len(layout.nets)} read")
                section = None
                continue
            if section == "COMPONENTS":
                pending.append(line)
                continue
            if not with_nets:
                continue

            # Connections stand between the net name and its first '+' or ';'.
            if words[0] == "-":
                net = words[1]
                layout.nets[net] = []
                body = line.split(None, 2)[2] if len(words) > 2 else ""
            elif net and words[0] == "(":
                body = line
            else:
                net = None if words[0] in ("+", "NEW") or ";" in words else net
                continue
            stop = min((body.find(mark) for mark in ("+", ";") if mark in body), default=-1)
            closed = stop >= 0
            if closed:
                body = body[:stop]
            for inst, pin in CONNECTION.findall(body):
                layout.nets[net].append((inst, pin))
                if inst != "PIN":
                    layout.pins_of[inst][pin] = net
            if closed:
                net = None
    if not ended:
        raise ListError("no END DESIGN, the DEF is cut short")
    if layout.units is None or layout.die is None or not layout.rows:
        raise ListError("no UNITS, DIEAREA or ROW in the DEF")
    return layout


def plain(name):
    return name.replace("\\", "")


def unit_of(name):
    name = plain(name)
    return name.split(".", 1)[0] if "." in name else None


def outline(layout, macros, name):
    master, x, y, orient = layout.cells[name]
    if master not in macros or macros[master].size is None:
        raise ListError(f"no LEF size for {master} ({plain(name)})")
    width, height = macros[master].size
    if orient in ROTATED:
        width, height = height, width
    scale = layout.units
    return x / scale, y / scale, x / scale + width, y / scale + height


# CLOCK TRACE
def trace_clock(layout, macros, leaf):
    """Walks from a leaf net to a top-level port, through buffers and the CLK pin of clock gates."""
    gates = []
    net = leaf
    for _ in range(64):
        connections = layout.nets.get(net)
        if connections is None:
            raise ListError(f"net {plain(net)} not in the DEF")
        ports = [pin for inst, pin in connections if inst == "PIN"]
        if ports:
            return ports[0], gates
        drivers = [(inst, pin) for inst, pin in connections
                   if macros[layout.cells[inst][0]].pins.get(pin) == "OUTPUT"]
        if len(drivers) != 1:
            raise ListError(f"net {plain(net)} has {len(drivers)} drivers")
        inst = drivers[0][0]
        macro = macros[layout.cells[inst][0]]
        inputs = [pin for pin, direction in macro.pins.items() if direction == "INPUT" and pin in layout.pins_of[inst]]
        if len(inputs) == 1:
            net = layout.pins_of[inst][inputs[0]]
        elif "CLK" in inputs:
            gates.append(plain(inst))
            net = layout.pins_of[inst]["CLK"]
        else:
            raise ListError(f"clock of {plain(leaf)} lost at {plain(inst)} ({macro.name})")
    raise ListError(f"clock of {plain(leaf)} not traced to a port in 64 steps")


# GROUPS
def spare_groups(layout):
    groups = defaultdict(dict)
    for name, (master, *_rest) in layout.cells.items():
        if not name.startswith("spare_g"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            raise ListError(f"spare cell {plain(name)} is not named spare_gNN_<cell>")
        groups[f"spare_g{match.group(1)}"][match.group(2)] = master
    return dict(sorted(groups.items()))


def read_used(path, groups):
    """Spare cells that a metal fix uses, one instance name a line, '#' starting a comment line."""
    if not Path(path).is_file():
        raise ListError(f"no list of used spare cells at {path}")
    in_def = {f"{group}_{cell}" for group, cells in groups.items() for cell in cells}
    used = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not SPARE_NAME.match(line):
            raise ListError(f"line {number} of {path} is not a spare cell name: {line[:80]}")
        if line in used:
            raise ListError(f"{path} names {line} twice")
        if line not in in_def:
            raise ListError(f"{path} names {line}, which is not a spare cell of the DEF")
        used.append(line)
    return sorted(used)


def wiring(layout, macros, groups, used):
    """Spare cells whose outputs disagree with the list of used cells.

    An output is wired where its net is not one of the group's own nets
    (tie-low, tie-high, gated clock) or reaches a cell outside the group.
    """
    problems = []
    for group, cells in groups.items():
        own = {f"{group}_lo", f"{group}_hi", f"{group}_gclk"}
        for cell, master in sorted(cells.items()):
            name = f"{group}_{cell}"
            wired = []
            for pin, direction in macros[master].pins.items():
                net = layout.pins_of.get(name, {}).get(pin)
                if direction != "OUTPUT" or net is None:
                    continue
                outside = any(inst == "PIN" or not inst.startswith(f"{group}_") for inst, _pin in layout.nets[net])
                if plain(net) not in own or outside:
                    wired.append(plain(net))
            if name in used and not wired:
                problems.append(f"used cell {name} drives no net outside its group in the DEF")
            elif name not in used and wired:
                problems.append(f"spare cell {name} drives {wired[0]} in the DEF, but the used list does not name it")
    return problems


def farthest_site(layout, sites, points):
    """Largest Manhattan distance from a site centre to the nearest point, and where it is."""

    # Half DEF units keep every centre an integer, so the figures do not depend on rounding.
    half = 2 * layout.units
    points = np.rint(points * half).astype(np.int64)
    order = np.argsort(points[:, 0], kind="stable")
    xs, ys = points[order, 0], points[order, 1]
    worst = (-1, 0, 0)
    for site, x0, y0, count_x, count_y, step_x, step_y in layout.rows:
        width, height = (round(size * half) for size in sites[site])
        for index in range(count_y):
            y = 2 * (y0 + index * step_y) + height // 2
            along = 2 * x0 + 2 * step_x * np.arange(count_x, dtype=np.int64) + width // 2
            reach = np.abs(ys - y)
            left = np.minimum.accumulate(reach - xs)
            right = np.minimum.accumulate((reach + xs)[::-1])[::-1]
            at = np.searchsorted(xs, along, side="right")
            distance = np.full(along.shape, np.iinfo(np.int64).max)
            has_left = at > 0
            distance[has_left] = along[has_left] + left[at[has_left] - 1]
            has_right = at < len(xs)
            distance[has_right] = np.minimum(distance[has_right], right[at[has_right]] - along[has_right])
            far = int(np.argmax(distance))
            if distance[far] > worst[0]:
                worst = (int(distance[far]), int(along[far]), y)
    return tuple(value / half for value in worst)


def build(def_path, lef_paths, used_path=None):
    macros, sites = read_lefs(lef_paths)
    layout = read_def(def_path)
    for site, *_rest in layout.rows:
        if site not in sites:
            raise ListError(f"site {site} of the ROWs is in no LEF")
    groups = spare_groups(layout)
    if not groups:
        raise ListError("no spare_g* cells in the DEF")
    used = read_used(used_path, groups) if used_path else None

    # Functional cells are the placed cells of a unit, spare cells aside.
    units, centres = [], []
    for name in layout.cells:
        unit = unit_of(name)
        if unit:
            x0, y0, x1, y1 = outline(layout, macros, name)
            units.append(unit)
            centres.append(((x0 + x1) / 2, (y0 + y1) / 2))
    centres = np.array(centres)
    units = np.array(units)

    rows, spare_points, area = [], [], 0.0
    masters = Counter()
    for group, cells in groups.items():
        boxes = []
        for cell, master in sorted(cells.items()):
            box = outline(layout, macros, f"{group}_{cell}")
            boxes.append(box)
            spare_points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            area += (box[2] - box[0]) * (box[3] - box[1])
            masters[master] += 1
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)

        near = units[np.hypot(centres[:, 0] - centre[0], centres[:, 1] - centre[1]) <= UNIT_RADIUS]
        counts = Counter(near.tolist())
        leader, count = min(counts.items(), key=lambda item: (-item[1], item[0])) if counts else ("none", 0)

        icg = f"{group}_icg"
        leaf = layout.pins_of.get(icg, {}).get("CLK") if icg in layout.cells else None
        if leaf is None:
            clock, gates, leaf = "none", [], "none"
        else:
            clock, gates = trace_clock(layout, macros, leaf)
            leaf = plain(leaf)
            root = re.sub(r"^clknet_leaf_\d+_", "", leaf)
            if (root not in ("clk", "ring_clk") and not root.startswith("clk_")) != bool(gates):
                raise ListError(f"{group}: the name of leaf {leaf} and its traced path disagree on gating")

        rows.append({
            "group": group, "centre": centre, "box": box, "unit": leader,
            "share": count / len(near) if len(near) else 0.0, "clock": clock, "leaf": leaf, "gates": gates,
            "cells": STANDARD if cells == GROUP_CELLS else ", ".join(f"{cell} ({master})" for cell, master in sorted(cells.items())),
            "used": [cell for cell in sorted(cells) if used and f"{group}_{cell}" in used],
        })

    by_centre = farthest_site(layout, sites, np.array([row["centre"] for row in rows]))
    by_cell = farthest_site(layout, sites, np.array(spare_points))
    cell_count = sum(masters.values())
    result = {"groups": groups, "rows": rows, "area": area, "cells": cell_count, "masters": masters,
              "by_centre": by_centre, "by_cell": by_cell, "macros": macros, "die": [v / layout.units for v in layout.die]}
    if used is not None:
        result["used"] = []
        for name in used:
            master = layout.cells[name][0]
            x0, y0, x1, y1 = outline(layout, macros, name)
            outputs = [f"{pin} {plain(layout.pins_of[name][pin])}" for pin, direction in macros[master].pins.items()
                       if direction == "OUTPUT" and pin in layout.pins_of.get(name, {})]
            result["used"].append([name, master, f"{(x0 + x1) / 2:.3f}", f"{(y0 + y1) / 2:.3f}",
                                   ", ".join(outputs) if outputs else "none"])
        result["wiring"] = wiring(layout, macros, groups, used)
    return result


# DOCUMENT
def table(header, rows):
    widths = [max(len(str(line[column])) for line in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return [*lines, rule]


def document(def_path, digest, result, target=TARGET, used=None):
    """The list as reStructuredText; used holds the release, path and digest of a list of used cells."""
    rows = result["rows"]
    die = result["die"]
    macros = result["macros"]
    by_centre, by_cell = result["by_centre"], result["by_cell"]
    gated = sum(1 for row in rows if row["gates"])
    summary = [
        ["Groups", len(rows)],
        ["Spare cells", result["cells"]],
        ["Spare cell area (um2)", f"{result['area']:.3f}"],
        ["Largest distance to the nearest group centre (um)", f"{by_centre[0]:.3f}"],
        ["Largest distance to the nearest spare cell (um)", f"{by_cell[0]:.3f}"],
        ["Groups on a gated clock leaf", gated],
    ]
    title = "Macquarie-DPD spare cells"
    source = f".. (SHA-256 {digest})."
    introduction = ""
    if used:
        release = used["release"]
        used_groups = sum(1 for row in rows if row["used"])
        title += f" of release {release}"
        source = f".. (SHA-256 {digest}) and the used spare cells {used['path']} (SHA-256 {used['digest']})."
        introduction = (f" Release {release} changes metal and vias alone, and its fix uses {len(result['used'])} "
                        f"of these cells in {used_groups} groups, listed under Used spare cells and marked in the groups table.")
        summary += [[f"Spare cells used by release {release}", len(result["used"])], ["Groups with a used cell", used_groups]]
    lines = [
        f".. Generated by {GENERATOR} with `make {target}` from the final DEF {def_path}",
        f"{source} It must not be edited by hand, because `make {target}-check` fails on any difference.",
        "",
        title,
        "=" * len(title),
        "",
        f"Release 1.2 of ``dpd_adapter`` contains {len(rows)} groups of spare cells, placed in free sites of "
        "release 1.1's routed layout so that a later metal-only fix can use them. "
        f"Positions are in um from the lower left corner of the die ({die[2]:.3f} x {die[3]:.3f} um), "
        f"and areas are the cells' LEF sizes.{introduction}",
        "",
        "Summary",
        "-------",
        "",
        *table(["Item", "Value"], summary),
        "",
        "Distances are Manhattan distances from the centre of every site of every ROW in the DEF. "
        "The first is measured to the centre of the nearest group's bounding box "
        f"and is largest at ({by_centre[1]:.3f}, {by_centre[2]:.3f}). "
        "The second is measured to the centre of the nearest spare cell of any group "
        f"and is largest at ({by_cell[1]:.3f}, {by_cell[2]:.3f}).",
        "",
        "Cells of a group",
        "----------------",
        "",
        "A group ``spare_gNN`` contains the cells below, named ``spare_gNN_<cell>``. "
        "Net ``spare_gNN_lo`` from the tie-low cell drives every low input, and net ``spare_gNN_gclk`` "
        "from the clock gate drives the CLK pin of both flops. "
        "The clock gate's own CLK pin is on a leaf net of the clock tree.",
        "",
        *table(["Cell", "Master", "Area (um2)"], [
            [cell, master, f"{macros[master].size[0] * macros[master].size[1]:.5f}"] for cell, master in GROUP_CELLS.items()
        ]),
        "",
    ]
    if used:
        lines += ["Used spare cells", "----------------", ""]
        if result["used"]:
            lines += [f"The fix of release {release} uses the cells below, at their centres. "
                      "Output nets are those of the DEF, and ``none`` marks a cell whose outputs the DEF leaves unconnected.",
                      "", *table(["Cell", "Master", "x (um)", "y (um)", "Output nets"], result["used"]), ""]
        else:
            lines += [f"The fix of release {release} uses no spare cell.", ""]
    lines += [
        "Groups",
        "------",
        "",
        "The place of a group is the centre of its cells' bounding box. "
        "Its unit region is the unit with the most functional cells whose centres lie within "
        f"{UNIT_RADIUS:.0f} um of that centre, and the share is that unit's part of those cells. "
        "A unit is the first part of an instance name, and a lane keeps its index.",
        "",
        "The clock is traced in the DEF's netlist from the clock gate's leaf net to a top-level port, "
        "through each driver's only input or, for a clock gate, its CLK pin. "
        "A leaf is gated when a functional clock gate lies on that path, and the gates are named from the leaf "
        "towards the port. The flops of such a group only see clock edges while its gates are enabled. "
        "The trace agrees with the leaf's name, whose part after ``clknet_leaf_<n>_`` is the net that the tree "
        "branch starts from, so a root other than ``ring_clk`` or a ``clk_`` net marks a gated leaf. "
        f"Cells ``{STANDARD}`` means exactly the cells of the table above, and a group with other cells lists them."
        + (f" Used names the cells of the group that release {release} uses." if used else ""),
        "",
    ]
    group_rows = []
    for row in rows:
        box = row["box"]
        group_rows.append([
            row["group"], f"{row['centre'][0]:.3f}", f"{row['centre'][1]:.3f}",
            f"{box[0]:.3f} {box[1]:.3f} {box[2]:.3f} {box[3]:.3f}",
            row["unit"], f"{100 * row['share']:.0f} %", row["clock"], row["leaf"],
            ", ".join(row["gates"]) if row["gates"] else "no",
            *([", ".join(row["used"]) or "none"] if used else []), row["cells"],
        ])
    lines += table(["Group", "x (um)", "y (um)", "Box x0 y0 x1 y1 (um)", "Unit region", "Share", "Clock",
                    "Leaf net", "Gated by", *(["Used"] if used else []), "Cells"], group_rows)
    return "\n".join(lines) + "\n"


# CHECK
def listed_cells(text):
    """Spare cells that a committed list names, group by group."""
    cells = set()
    for line in text.splitlines():
        words = line.split()
        if not words or not re.fullmatch(r"spare_g\d{2}", words[0]):
            continue
        group = words[0]
        if words[-1] == STANDARD:
            cells.update(f"{group}_{cell}" for cell in GROUP_CELLS)
        else:
            last = line.rsplit("  ", 1)[-1]
            cells.update(f"{group}_{cell}" for cell in re.findall(r"(\w+) \(\w+\)", last))
    return cells


def marked_cells(text):
    """Spare cells that the used table of a committed list names."""
    return {line.split()[0] for line in text.splitlines() if re.match(r"spare_g\d{2}_\w+\s", line)}


def check(path, text, result):
    problems = []
    committed_path = Path(path)
    if not committed_path.is_file():
        return [f"{path} does not exist"]
    committed = committed_path.read_text()
    in_def = {f"{group}_{cell}" for group, cells in result["groups"].items() for cell in cells}
    in_list = listed_cells(committed)
    missing = sorted(in_def - in_list)
    extra = sorted(in_list - in_def)
    if missing:
        problems.append(f"the DEF has {len(missing)} spare cell(s) that {path} lacks, first {missing[0]}")
    if extra:
        problems.append(f"{path} lists {len(extra)} spare cell(s) that are not in the DEF, first {extra[0]}")
    if "used" in result:
        used = {row[0] for row in result["used"]}
        marked = marked_cells(committed)
        unmarked = sorted(used - marked)
        stale = sorted(marked - used)
        if unmarked:
            problems.append(f"the used list names {len(unmarked)} cell(s) that {path} does not mark as used, first {unmarked[0]}")
        if stale:
            problems.append(f"{path} marks {len(stale)} cell(s) as used that the used list does not name, first {stale[0]}")
    if committed != text:
        diff = list(difflib.unified_diff(committed.splitlines(), text.splitlines(), path, "from the DEF", lineterm="", n=0))
        problems.append(f"{path} differs from the list made from the DEF; first lines of the difference:\n"
                        + "\n".join(diff[:12]))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    output = parser.add_mutually_exclusive_group(required=True)
    output.add_argument("--out")
    output.add_argument("--check", metavar="LIST")
    parser.add_argument("--used", help="spare cells that a metal fix uses, one name a line")
    parser.add_argument("--release", help="release of the fix, with --used")
    parser.add_argument("--target", default=TARGET, help="make target named in the list")
    parser.add_argument("--wired", action="store_true", help="fail where the DEF's wiring disagrees with --used")
    args = parser.parse_args()
    if args.used and not args.release:
        parser.error("--used needs --release")
    if args.wired and not args.used:
        parser.error("--wired needs --used")

    def_path = Path(args.def_file)
    if not def_path.is_file():
        sys.exit(f"spare list: no DEF at {def_path}")
    try:
        digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
        result = build(def_path, args.lef, args.used)
        used = None
        if args.used:
            used = {"release": args.release, "path": args.used,
                    "digest": hashlib.sha256(Path(args.used).read_bytes()).hexdigest()}
        text = document(args.def_file, digest, result, args.target, used)
    except ListError as error:
        sys.exit(f"spare list: {def_path}: {error}")

    summary = (f"{len(result['rows'])} groups, {result['cells']} cells, {result['area']:.3f} um2, "
               f"largest distance {result['by_centre'][0]:.3f} um to a group centre, "
               f"{result['by_cell'][0]:.3f} um to a spare cell")
    if args.used:
        summary += f", {len(result['used'])} used"

    # A used list that disagrees with the DEF fails only with --wired, because
    # a trial on an older DEF has no fix wired in.
    wiring_problems = result.get("wiring", [])
    for problem in wiring_problems:
        print(f"spare list{' check' if args.check else ''}: {'FAIL' if args.wired else 'note'}, {problem}")
    if args.wired and wiring_problems:
        sys.exit(1)
    if args.check:
        problems = check(args.check, text, result)
        if problems:
            for problem in problems:
                print(f"spare list check: FAIL, {problem}")
            sys.exit(1)
        print(f"spare list check: PASS, {args.check} matches {def_path} ({summary})")
        return
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)
    print(f"spare list: wrote {args.out} ({summary})")


if __name__ == "__main__":
    main()
