#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict
from pathlib import Path

from spare_list import ListError, outline, read_def, read_lefs, spare_groups

SCALE = 5.0  # pixels per um
MARGIN = 12  # pixels around the die
SKIPPED = ("FILLER", "DECAP", "TAPCELL")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--svg", required=True)
    args = parser.parse_args()

    try:
        macros, sites = read_lefs(args.lef)
        layout = read_def(args.def_file, with_nets=False)
        groups = spare_groups(layout)
    except ListError as error:
        sys.exit(f"group picture: {args.def_file}: {error}")
    if not groups:
        sys.exit(f"group picture: no spare_g* cells in {args.def_file}")

    units = layout.units
    die_x0, die_y0, die_x1, die_y1 = (value / units for value in layout.die)
    width = round((die_x1 - die_x0) * SCALE) + 2 * MARGIN
    height = round((die_y1 - die_y0) * SCALE) + 2 * MARGIN

    def px(x):
        return MARGIN + (x - die_x0) * SCALE

    def py(y):
        return MARGIN + (die_y1 - y) * SCALE

    def rect(box, style):
        x0, y0, x1, y1 = box
        return (f'<rect x="{px(x0):.1f}" y="{py(y1):.1f}" width="{(x1 - x0) * SCALE:.1f}" '
                f'height="{(y1 - y0) * SCALE:.1f}" {style}/>')

    # Outlines are drawn as four thin filled bars: the SVG renderer that
    # convert falls back to draws every stroke thin and black.
    def frame(box, colour, thickness):
        x0, y0, x1, y1 = px(box[0]), py(box[3]), px(box[2]), py(box[1])
        bars = [(x0, y0, x1 - x0, thickness), (x0, y1 - thickness, x1 - x0, thickness),
                (x0, y0, thickness, y1 - y0), (x1 - thickness, y0, thickness, y1 - y0)]
        return [f'<rect x="{x:.1f}" y="{y:.1f}" width="{w:.1f}" height="{h:.1f}" fill="{colour}"/>' for x, y, w, h in bars]

    # Standard cells are merged into runs along each row to keep the SVG small.
    runs = defaultdict(list)
    srams = []
    for name, (master, *_rest) in layout.cells.items():
        if master.startswith(SKIPPED) or name.startswith("spare_g"):
            continue
        box = outline(layout, macros, name)
        if macros[master].kind == "BLOCK":
            srams.append(box)
        else:
            runs[(box[1], box[3])].append((box[0], box[2]))
    shapes = []
    for (y0, y1), spans in sorted(runs.items()):
        spans.sort()
        start, end = spans[0]
        for left, right in spans[1:]:
            if left > end + 0.06:
                shapes.append(rect((start, y0, end, y1), 'fill="#dcdcdc"'))
                start = left
            end = max(end, right)
        shapes.append(rect((start, y0, end, y1), 'fill="#dcdcdc"'))
    for box in sorted(srams):
        shapes += [rect(box, 'fill="#6baed6"'), *frame(box, "#2171b5", 1)]

    # Core outline from the rows
    core = (min(row[1] for row in layout.rows) / units, min(row[2] for row in layout.rows) / units,
            max(row[1] + row[3] * row[5] for row in layout.rows) / units,
            max(row[2] / units + sites[row[0]][1] for row in layout.rows))
    shapes += frame(core, "#000000", 1.5)

    # Groups: their cells, a box around them and the number
    for group, cells in groups.items():
        boxes = [outline(layout, macros, f"{group}_{cell}") for cell in sorted(cells)]
        shapes += [rect(box, 'fill="#d62728"') for box in boxes]
        box = (min(b[0] for b in boxes) - 0.5, min(b[1] for b in boxes) - 0.5,
               max(b[2] for b in boxes) + 0.5, max(b[3] for b in boxes) + 0.5)
        shapes += frame(box, "#d62728", 1.5)
        shapes.append(f'<text x="{px(box[2]) + 2:.1f}" y="{py(box[3]) + 2:.1f}" font-family="DejaVu Sans" '
                      f'font-size="13" font-weight="bold" fill="#b01010" dominant-baseline="hanging">{group[-2:]}</text>')

    svg = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width}" height="{height}">',
           '<rect width="100%" height="100%" fill="white"/>',
           *frame((die_x0, die_y0, die_x1, die_y1), "#808080", 1),
           *shapes, "</svg>"]
    Path(args.svg).write_text("\n".join(svg) + "\n")
    print(f"group picture: {args.svg}, {len(groups)} groups, {len(srams)} SRAMs")


if __name__ == "__main__":
    main()
