#!/usr/bin/env python3
import argparse
import multiprocessing
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from collections import Counter
from concurrent.futures import ProcessPoolExecutor
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

# LAYERS OF THE KIT
# Names are those of the ASAP7 platform's KLayout layer properties
# (asap7.lyp), or of its technology's layer map (asap7.lyt) where the
# properties give none. Base layers are every layer below M1, V0 included.
BASE_LAYERS = {
    (1, 0): "well drawing",
    (1, 251): "well pin",
    (2, 0): "fin drawing",
    (3, 251): "P_SUB pin",
    (7, 0): "Gate drawing",
    (7, 2): "Gate label",
    (7, 3): "Gate net",
    (7, 251): "Gate pin",
    (8, 0): "Dummy drawing",
    (10, 0): "GCut drawing",
    (11, 0): "Active drawing",
    (12, 0): "Nselect drawing",
    (13, 0): "Pselect drawing",
    (16, 0): "LIG drawing",
    (16, 2): "LIG label",
    (16, 3): "LIG net",
    (16, 4): "LIG blockage",
    (16, 251): "LIG pin",
    (17, 0): "LISD drawing",
    (17, 2): "LISD label",
    (17, 3): "LISD net",
    (17, 4): "LISD blockage",
    (17, 251): "LISD pin",
    (18, 0): "V0 drawing",
    (18, 4): "V0 blockage",
    (18, 251): "V0 PIN",
    (29, 0): "V0.LABEL",
    (88, 0): "SDT drawing",
    (88, 4): "SDT blockage",
    (97, 0): "SLVT drawing",
    (98, 0): "LVT drawing",
    (99, 0): "SRAMDRC drawing",
    (110, 0): "SRAMVT drawing",
}

# The cell outlines and the die area are no masks, but they move only where a
# cell is added, moved or resized, so they are held to the old GDS as well.
PLACEMENT_LAYERS = {
    (100, 0): "BOUNDARY drawing",
    (101, 0): "TEXT drawing",
    (235, 0): "DIEAREA",
    (235, 5): "Die Area",
}

METALS = [("M1", 19), ("M2", 20), ("M3", 30), ("M4", 40), ("M5", 50), ("M6", 60), ("M7", 70), ("M8", 80), ("M9", 90)]
VIAS = [("V1", 21), ("V2", 25), ("V3", 35), ("V4", 45), ("V5", 55), ("V6", 65), ("V7", 75), ("V8", 85), ("V9", 95)]
METAL_LAYERS = {}
for metal, number in METALS:
    METAL_LAYERS.update({(number, 0): f"{metal} drawing", (number, 2): f"{metal} label", (number, 3): f"{metal} net",
                         (number, 4): f"{metal} blockage", (number, 251): f"{metal} pin"})
for via, number in VIAS:
    METAL_LAYERS.update({(number, 0): f"{via} drawing", (number, 4): f"{via} blockage", (number, 251): f"{via} PIN"})

# The change may use M1 to M7 and the vias up to V7, which lands on M8.
CHANGE_LAYERS = {number for _metal, number in METALS[:7]} | {number for _via, number in VIAS[:7]}

CLASSES = [("base", BASE_LAYERS), ("placement", PLACEMENT_LAYERS), ("metal", METAL_LAYERS)]
FIXED = {"base", "placement"}


def classify(spec):
    for name, table in CLASSES:
        if spec in table:
            return name, table[spec]
    return "unknown", "unknown"


def text_of(spec):
    return f"{spec[0]}/{spec[1]}"


# KIT CROSS-CHECK
def kit_names(lyp, lyt):
    """Layer names of the kit's layer properties and technology layer map, by layer and datatype."""
    names = {}
    if lyt:
        text = ElementTree.parse(lyt).find("./reader-options/lefdef/layer-map").text
        for entry in re.findall(r"'([^']*)'", text):
            name, number = (part.strip() for part in entry.split(":"))
            layer, datatype = number.split("/")
            names[(int(layer), int(datatype))] = name
    if lyp:
        for properties in ElementTree.parse(lyp).iter("properties"):
            source = properties.findtext("source") or ""
            match = re.fullmatch(r"(\d+)/(\d+)@\d+", source.strip())
            label = re.sub(r"^\d+\s*/\s*\d+\s*", "", (properties.findtext("name") or "").strip())
            if match and label:
                names[(int(match.group(1)), int(match.group(2)))] = label
    return names


def check_tables(lyp, lyt):
    names = kit_names(lyp, lyt)
    problems = []
    for _class_name, table in CLASSES:
        for spec, name in table.items():
            if spec not in names:
                problems.append(f"{name} ({text_of(spec)}) is not a layer of the kit")
            elif names[spec] != name:
                problems.append(f"the kit names {text_of(spec)} '{names[spec]}', the table '{name}'")
    for spec in sorted(names):
        if classify(spec)[0] == "unknown":
            problems.append(f"the kit's layer {names[spec]} ({text_of(spec)}) is in no table")
    return problems


# READING
class CannotRun(Exception):
    pass


def read_gds(path, top_name):
    if not Path(path).is_file():
        raise CannotRun(f"no GDS at {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CannotRun(f"cannot read {path}: {error}")
    top = layout.cell(top_name)
    if top is None:
        raise CannotRun(f"{path} has no cell {top_name}")

    # Bounding boxes and shape trees are built here once, because every worker
    # process would otherwise build them again for itself.
    layout.update()
    return layout, top


def texts_of(layout, top, index):
    """Flat texts of a layer as a count of (string, x, y), or None where no cell holds a text."""
    for cell in layout.each_cell():
        for _text in cell.shapes(index).each(db.Shapes.STexts):
            return Counter((text.string, text.x, text.y) for text in db.Texts(top.begin_shapes_rec(index)).each())
    return None


# COMPARISON
def compare_layer(store, old, new, spec):
    row = {"spec": spec, "old": 0, "new": 0, "xor": 0, "area": 0.0}
    regions = []
    for side, (layout, top) in (("old", old), ("new", new)):
        index = layout.find_layer(*spec)
        if index is None:
            regions.append(db.Region())
            continue
        region = db.Region(top.begin_shapes_rec(index), store)
        regions.append(region)
        row[side] = region.count()
    difference = regions[0] ^ regions[1]
    row["xor"] = difference.count()
    row["area"] = difference.area() * old[0].dbu ** 2

    texts = []
    for layout, top in (old, new):
        index = layout.find_layer(*spec)
        texts.append(texts_of(layout, top, index) if index is not None else None)
    if any(count is not None for count in texts):
        old_texts, new_texts = (count or Counter() for count in texts)
        row["old"] += sum(old_texts.values())
        row["new"] += sum(new_texts.values())
        row["texts"] = sum(((old_texts - new_texts) + (new_texts - old_texts)).values())
    row["differs"] = row["xor"] > 0 or row.get("texts", 0) > 0
    return row


LAYOUTS = []


def compare_in_worker(spec):
    store = db.DeepShapeStore()
    store.threads = 1
    try:
        return compare_layer(store, *LAYOUTS, spec), None
    except Exception as error:
        return None, f"{type(error).__name__}: {error}"


def layer_specs(layout):
    return {(info.layer, info.datatype) for info in (layout.get_info(index) for index in layout.layer_indexes())}


# REPORTS
def xor_text(row):
    text = f"{row['xor']} shapes {row['area']:.4f} um2"
    if "texts" in row:
        text += f", {row['texts']} texts"
    return text


def rst_table(header, rows):
    widths = [max(len(str(line[column])) for line in [header, *rows]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(line, widths)).rstrip() for line in rows]
    return [*lines, rule]


def report_rows(rows):
    ordered = sorted(rows, key=lambda row: (not row["differs"], [name for name, _ in CLASSES].index(row["class"])
                                            if row["class"] != "unknown" else -1, row["spec"]))
    return [["differs" if row["differs"] else "same", row["class"], text_of(row["spec"]), row["name"],
             row["old"], row["new"], row["xor"], f"{row['area']:.4f}", row.get("texts", "-")] for row in ordered]


HEADER = ["Result", "Class", "GDS", "Name", "Old shapes", "New shapes", "XOR shapes", "XOR area (um2)", "Texts changed"]


# PLANTED FAULTS
def plant(args):
    """Copies a GDS with one box added to the top cell, clear of every shape of its layer."""
    layout, top = read_gds(args.gds, args.top)
    layer, datatype = (int(number) for number in args.layer.split("/"))
    index = layout.layer(layer, datatype)
    width, height = (round(float(size) / layout.dbu) for size in args.size.split("x"))
    area = top.bbox()
    clearance = round(0.1 / layout.dbu)
    for step in range(1, 200):
        x = area.left + area.width() * step // 200
        y = area.bottom + area.height() * (step * 37 % 200) // 200
        box = db.Box(x, y, x + width, y + height)
        search = box.enlarged(clearance, clearance)
        if db.Region(top.begin_shapes_rec_touching(index, search)).is_empty():
            break
    else:
        raise CannotRun(f"no free place for a box on {args.layer}")
    top.shapes(index).insert(box)
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    layout.write(args.out)
    print(f"masks.py: planted a {args.size} um box on {args.layer} at ({box.left * layout.dbu:.3f}, "
          f"{box.bottom * layout.dbu:.3f}) in {args.out}")


def compare(args):
    start = time.monotonic()
    lines = [f"Mask comparison of {args.top}", f"old: {args.old}", f"new: {args.new}", ""]
    problems, failures, rows = [], [], []

    # TABLES AGAINST THE KIT
    if args.lyp or args.lyt:
        problems += check_tables(args.lyp, args.lyt)

    # LAYOUTS
    try:
        old = read_gds(args.old, args.top)
        new = read_gds(args.new, args.top)
    except CannotRun as error:
        problems.append(str(error))
        old = new = None
    if old and old[0].dbu != new[0].dbu:
        problems.append(f"database units differ: {old[0].dbu} um old, {new[0].dbu} um new")

    # LAYER BY LAYER
    # Worker processes share the two layouts read above, so each takes whole
    # layers and the threads of one deep shape store stay at one. A worker
    # that dies breaks the pool, which then fails the run instead of waiting.
    results = []
    if not problems:
        LAYOUTS.extend([old, new])
        specs = sorted(layer_specs(old[0]) | layer_specs(new[0]))
        try:
            with ProcessPoolExecutor(args.threads, mp_context=multiprocessing.get_context("fork")) as pool:
                results = list(zip(specs, pool.map(compare_in_worker, specs)))
        except BrokenProcessPool as error:
            problems.append(f"a worker process died: {error}")
        for spec, (row, error) in results:
            class_name, name = classify(spec)
            if error:
                problems.append(f"layer {text_of(spec)} cannot be compared: {error}")
                continue
            row.update({"class": class_name, "name": name})
            rows.append(row)
            if class_name == "unknown":
                problems.append(f"unknown layer {text_of(spec)}, in no table of the kit's layers")
            elif class_name in FIXED and row["differs"]:
                failures.append(f"{class_name} layer {name} ({text_of(spec)}) differs, XOR {xor_text(row)}")

    # REPORT
    differing = [row for row in rows if row["differs"]]
    if not rows:
        lines.append("Layers: not compared")
    else:
        lines.append(f"Differing layers: {len(differing)}")
    for row in differing:
        note = ""
        if row["class"] == "metal" and row["spec"][0] not in CHANGE_LAYERS:
            note = ", above the change's M1 to M7"
        lines.append(f"  {row['name']} ({text_of(row['spec'])}, {row['class']}): "
                     f"{row['old']} old, {row['new']} new shapes, XOR {xor_text(row)}{note}")
    same = [row for row in rows if not row["differs"]]
    if rows:
        lines.append(f"Same layers: {len(same)}")
        lines += [f"  {row['name']} ({text_of(row['spec'])}, {row['class']}): {row['old']} shapes" for row in same]
        lines += ["", *rst_table(HEADER, report_rows(rows))]
    lines.append("")
    elapsed = time.monotonic() - start
    if problems:
        result = [f"masks.py: FAIL, {problem}" for problem in problems]
        result += [f"masks.py: FAIL, {failure}" for failure in failures]
        result.append("masks.py: FAIL, the comparison cannot run as asked")
    elif failures:
        result = [f"masks.py: FAIL, {failure}" for failure in failures]
    else:
        result = [f"masks.py: PASS, every base and placement layer is as in the old GDS "
                  f"({len(differing)} metal layers differ, {len(same)} layers are the same)"]
    lines += result
    lines.append(f"Run time {elapsed:.0f} s, {args.threads} worker processes")

    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text("\n".join(lines) + "\n")
    if args.rst and rows:
        Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        Path(args.rst).write_text("\n".join(rst_table(HEADER, report_rows(rows))) + "\n")
    for row in differing:
        print(f"masks.py: differs, {row['name']} ({text_of(row['spec'])}, {row['class']}), XOR {xor_text(row)}")
    print("\n".join(result))
    print(f"masks.py: report {args.report}, {elapsed:.0f} s")
    sys.exit(2 if problems else 1 if failures else 0)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("compare", help="compare two GDS files layer by layer")
    check.add_argument("--old", required=True, help="GDS of the released layout")
    check.add_argument("--new", required=True, help="GDS of the metal-only change")
    check.add_argument("--top", default="dpd_adapter")
    check.add_argument("--lyp", help="the platform's KLayout layer properties, to check the tables against")
    check.add_argument("--lyt", help="the platform's KLayout technology, to check the tables against")
    check.add_argument("--threads", type=int, default=4)
    check.add_argument("--report", required=True)
    check.add_argument("--rst", help="table of the layers for a document")
    fault = commands.add_parser("plant", help="copy a GDS with one box added")
    fault.add_argument("--gds", required=True)
    fault.add_argument("--layer", required=True, help="layer/datatype")
    fault.add_argument("--size", default="0.02x0.2", help="width x height in um")
    fault.add_argument("--top", default="dpd_adapter")
    fault.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "plant":
        try:
            plant(args)
        except CannotRun as error:
            sys.exit(f"masks.py: {error}")
    else:
        compare(args)


# A crash must not pass for a differing layer, which exits with 1.
if __name__ == "__main__":
    try:
        main()
    except Exception:
        traceback.print_exc()
        print("masks.py: FAIL, the script stopped on an error")
        sys.exit(2)
