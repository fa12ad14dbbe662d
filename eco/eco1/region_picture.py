#!/usr/bin/env python3
"""Draws the region of the ECO as SVG: 1.0 cells in grey, new cells in red."""

import argparse
import re
import sys
from pathlib import Path


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            fields = line.split()
            if len(fields) >= 2 and fields[0] == "MACRO":
                name = fields[1]
            elif fields[:1] == ["SIZE"] and name:
                sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def components(def_file):
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"region picture: no COMPONENTS in {def_file}")
    cells = []
    for entry in section.group(1).split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            cells.append((name, master, int(x) / units, int(y) / units, orient))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--new", required=True, help="new_cells.txt of the ECO stage")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--svg", required=True)
    parser.add_argument("--margin", type=float, default=4.0)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    new = {line.split(" ")[0].replace("\\", "") for line in Path(args.new).read_text().splitlines() if line.strip()}
    cells = components(args.def_file)
    placed = {name.replace("\\", ""): (master, x, y) for name, master, x, y, orient in cells}
    missing = [name for name in new if name not in placed]
    if missing:
        sys.exit(f"region picture: {len(missing)} new cells not in the DEF, first {missing[0]}")

    # The box of the new cells, the farthest 5% in each direction aside
    # (the scan link buffers at the far chains).
    xs = sorted(placed[name][1] for name in new)
    ys = sorted(placed[name][2] for name in new)
    cut = len(xs) // 20
    x0, x1 = xs[cut] - args.margin, xs[-1 - cut] + args.margin
    y0, y1 = ys[cut] - args.margin, ys[-1 - cut] + args.margin
    scale = 1200 / (x1 - x0)
    width, height = 1200, int((y1 - y0) * scale)

    shapes = []
    drawn_new = 0
    for name, master, x, y, orient in cells:
        plain = name.replace("\\", "")
        if master not in sizes:
            continue
        w, h = sizes[master]
        if x + w < x0 or x > x1 or y + h < y0 or y > y1:
            continue
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        is_new = plain in new
        drawn_new += is_new
        colour = "#d62728" if is_new else ("#9ecae1" if master.startswith("fake") else "#c8c8c8")
        shapes.append(f'<rect x="{(x - x0) * scale:.1f}" y="{(y1 - y - h) * scale:.1f}" '
                      f'width="{w * scale:.1f}" height="{h * scale:.1f}" fill="{colour}" stroke="#606060" stroke-width="0.3"/>')
    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
           '<rect width="100%" height="100%" fill="white"/>', *shapes, "</svg>"]
    Path(args.svg).write_text("\n".join(svg) + "\n")
    print(f"region picture: x {x0:.1f}..{x1:.1f} um, y {y0:.1f}..{y1:.1f} um, {drawn_new} of {len(new)} new cells drawn")


if __name__ == "__main__":
    main()
