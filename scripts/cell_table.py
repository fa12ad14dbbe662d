#!/usr/bin/env python3

import argparse
import collections
import re
import sys

MODULE = re.compile(r"^\s*module\s+(\\\S+|[\w$]+)", re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[\w$]+)\s+(\\\S+|[\w$.\[\]]+)\s*\(", re.M)
USAGE = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")


def cell_areas(usage_text):
    """Area of one cell of each library type, from the synthesis cell usage report."""
    areas = {}
    for line in usage_text.splitlines():
        match = USAGE.match(line)
        if match and match[3] != "cells":
            count, area, cell = int(match[1]), float(match[2]), match[3]
            areas[cell] = area / count
    return areas


def modules(netlist_text):
    """{module: [instance types]} of a structural netlist."""
    found = {}
    starts = [(match.start(), match[1].lstrip("\\")) for match in MODULE.finditer(netlist_text)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(netlist_text)
        body = netlist_text[start:end]
        body = body[body.find(";") + 1:]
        found[name] = [match[1].lstrip("\\") for match in INSTANCE.finditer(body)
                       if match[1] not in ("input", "output", "inout", "wire", "assign", "endmodule", "reg")]
    return found


def base_name(module):
    """The source module of a variant (name$1, name__hash)."""
    return re.sub(r"__[0-9a-f]{6,}$", "", re.sub(r"\$\d+$", "", module))


def main():
    parser = argparse.ArgumentParser(description="Cells and area by module of a netlist with kept hierarchy.")
    parser.add_argument("netlist", help="hierarchical netlist")
    parser.add_argument("usage", help="cell usage report of the same run")
    parser.add_argument("--top", default="dpd_adapter")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.usage) as stream:
        areas = cell_areas(stream.read())
    with open(args.netlist) as stream:
        tree = modules(stream.read())
    if args.top not in tree:
        sys.exit(f"cell_table: no module {args.top} in {args.netlist}")
    unknown = sorted({kind for kinds in tree.values() for kind in kinds if kind not in tree and kind not in areas})
    if unknown:
        sys.exit(f"cell_table: no area for {', '.join(unknown[:5])}")

    instances, cells, area, macros = (collections.Counter() for _ in range(4))

    def visit(module):
        name = base_name(module)
        instances[name] += 1
        for kind in tree[module]:
            if kind in tree:
                visit(kind)
            elif kind.startswith(("fakeram", "fakeregfile")):
                macros[name] += 1
                area[name] += areas[kind]
            else:
                cells[name] += 1
                area[name] += areas[kind]

    visit(args.top)
    rows = sorted(instances, key=lambda name: (name != args.top, -cells[name], name))
    lines = [f"{'module':<24} {'instances':>9} {'cells':>8} {'macros':>6} {'area_um2':>10} {'cells_each':>10}"]
    for name in rows:
        each = cells[name] / instances[name]
        lines.append(f"{name:<24} {instances[name]:>9} {cells[name]:>8} {macros[name]:>6} {area[name]:>10.1f} {each:>10.0f}")
    lines.append(f"{'total':<24} {'':>9} {sum(cells.values()):>8} {sum(macros.values()):>6} {sum(area.values()):>10.1f}")
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
