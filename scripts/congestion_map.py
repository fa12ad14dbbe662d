#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

# MACRO PIN EDGES
# Every macro of the kit has its pins on the west edge of its own outline, so
# the orientation tells which side of the placed outline they face.
PIN_SIDE = {"N": "west", "FS": "west", "FN": "east", "S": "east"}
SCALE = 4


def parse_args():
    parser = argparse.ArgumentParser(description="Map the global router's overflowing gcell edges on the floorplan.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--lef-dir", required=True, help="folder of the macros' LEF files")
    parser.add_argument("--bank-channel", type=float, required=True)
    parser.add_argument("--capture-channel", type=float, required=True)
    parser.add_argument("--svg", required=True)
    return parser.parse_args()


def fail(message):
    print(f"congestion map: {message}")
    sys.exit(1)


def read_macros(def_text, lef_dir):
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", def_text)
    if not units or not die:
        fail("the DEF has no units or die area")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())
    sizes = {}
    macros = []
    for name, master, x, y, orient in re.findall(r"- (\S+) (fake\S+) \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\w+)", def_text):
        if master not in sizes:
            lef = os.path.join(lef_dir, master + ".lef")
            match = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", open(lef).read())
            if not match:
                fail(f"no SIZE in {lef}")
            sizes[master] = (float(match.group(1)), float(match.group(2)))
        if orient not in PIN_SIDE:
            fail(f"{name} has orientation {orient}")
        width, height = sizes[master]
        left, bottom = int(x) / scale, int(y) / scale
        macros.append((name, master, (left, bottom, left + width, bottom + height), PIN_SIDE[orient]))
    if not macros:
        fail("the DEF has no macros")
    return die_box, macros


def read_edges(report_text):
    edges = []
    blocks = report_text.split("violation type: ")[1:]
    for block in blocks:
        kind = block.split()[0]
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        over = re.search(r"congestion:(\d+)", block)
        if kind not in ("Horizontal", "Vertical") or not box or not over:
            fail(f"unparsed entry: {block.splitlines()[0]}")
        edges.append((kind, tuple(float(value) for value in box.groups()), int(over.group(1))))
    return edges


def classify(box, macros, bank_channel, capture_channel):
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    for name, master, (left, bottom, right, top), side in macros:
        if left <= x <= right and bottom <= y <= top:
            return "over a macro"
    for name, master, (left, bottom, right, top), side in macros:
        width = capture_channel if master.startswith("fakeram_") else bank_channel
        role = "capture" if master.startswith("fakeram_") else "threshold" if master.startswith("fakeram7") else "bank"
        in_rows = bottom <= y <= top
        if side == "west" and in_rows and left - width <= x < left:
            return f"{role} pin channel"
        if side == "east" and in_rows and right < x <= right + width:
            return f"{role} pin channel"
    return "logic"


def main():
    args = parse_args()
    die_box, macros = read_macros(open(args.def_file).read(), args.lef_dir)
    edges = read_edges(open(args.report).read())

    # CLASSES
    counts = collections.Counter()
    tracks = collections.Counter()
    for kind, box, over in edges:
        where = classify(box, macros, args.bank_channel, args.capture_channel)
        counts[where] += 1
        tracks[where] += over
    print(f"{'where':<24} {'edges':>6} {'tracks':>7}")
    for where in sorted(counts, key=lambda key: -counts[key]):
        print(f"{where:<24} {counts[where]:>6} {tracks[where]:>7}")
    print(f"{'all':<24} {len(edges):>6} {sum(tracks.values()):>7}")

    # PICTURE
    width = die_box[2] * SCALE
    height = die_box[3] * SCALE
    lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width:.0f}" height="{height:.0f}">',
             f'<rect width="{width:.0f}" height="{height:.0f}" fill="white" stroke="black"/>']
    for name, master, (left, bottom, right, top), side in macros:
        lines.append(f'<rect x="{left * SCALE:.1f}" y="{height - top * SCALE:.1f}" width="{(right - left) * SCALE:.1f}" '
                     f'height="{(top - bottom) * SCALE:.1f}" fill="#9cf" stroke="#036"/>')
        edge = left if side == "west" else right
        lines.append(f'<line x1="{edge * SCALE:.1f}" y1="{height - top * SCALE:.1f}" x2="{edge * SCALE:.1f}" '
                     f'y2="{height - bottom * SCALE:.1f}" stroke="#036" stroke-width="4"/>')
    for kind, box, over in edges:
        colour = "red" if kind == "Horizontal" else "green"
        lines.append(f'<rect x="{box[0] * SCALE - 3:.1f}" y="{height - box[3] * SCALE - 3:.1f}" '
                     f'width="{(box[2] - box[0]) * SCALE + 6:.1f}" height="{(box[3] - box[1]) * SCALE + 6:.1f}" fill="{colour}"/>')
    lines.append("</svg>")
    with open(args.svg, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
