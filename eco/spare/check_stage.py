#!/usr/bin/env python3
"""Router, slack and delta check of the spare routing stage."""

import argparse
import re
import sys
from pathlib import Path

FILL = re.compile(r"^(DECAPx\d+|FILLER|FILLERxp5)_ASAP7_75t_(L|SL|R)$")
SPARE = re.compile(r"^spare_g\d+_")
CELLS_PER_GROUP = 15


def read_def(path):
    """Components {name: (master, x, y, orient)} and nets {name: routing text}."""
    text = Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare check: FAIL, no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            sys.exit(f"spare check: FAIL, unread component in {path}: {entry.strip()[:80]}")
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        components[fields[1]] = (fields[2],) + (place.groups() if place else (None, None, None))
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        sys.exit(f"spare check: FAIL, no NETS in {path}")
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        fields = entry.split(None, 2)
        if fields[0] != "-" or len(fields) < 2:
            sys.exit(f"spare check: FAIL, unread net in {path}: {entry[:80]}")
        routing = entry.find("+ ROUTED")
        nets[fields[1]] = entry[routing:] if routing >= 0 else ""
    return components, nets


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"spare check: FAIL, {path}:{number}: unread line: {line}")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"spare check: FAIL, {path}:{number}: not a number: {line}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start layout")
    parser.add_argument("--stage", required=True, help="folder of the routing stage")
    parser.add_argument("--out", help="file for the figures")
    args = parser.parse_args()
    stage = Path(args.stage)

    for name in ("before.rpt", "after.rpt", "delta.rpt", "connections.txt", "dpd_adapter.def"):
        if not (stage / name).is_file():
            sys.exit(f"spare check: FAIL, no {stage / name}")
    before = read_figures(stage / "before.rpt")
    after = read_figures(stage / "after.rpt")
    delta = read_figures(stage / "delta.rpt")

    start_cells, start_nets = read_def(args.start)
    cells, nets = read_def(stage / "dpd_adapter.def")

    # CELLS
    added = [name for name, record in cells.items() if name not in start_cells and not FILL.match(record[0])]
    other_added = [name for name in added if not SPARE.match(name)]
    removed = [name for name, record in start_cells.items() if name not in cells and not FILL.match(record[0])]
    resized = [name for name, record in start_cells.items() if name in cells and cells[name][0] != record[0]]
    moved = [name for name, record in start_cells.items() if name in cells and cells[name][1:] != record[1:]]

    # NETS
    leaves = set()
    for line in (stage / "connections.txt").read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            sys.exit(f"spare check: FAIL, unread line in connections.txt: {line}")
        leaves.add(fields[3])
    new_nets = [name for name in nets if name not in start_nets]
    changed = [name for name in nets if name in start_nets and nets[name] != start_nets[name]]
    lost = [name for name in start_nets if name not in nets]
    changed_leaves = [name for name in changed if name in leaves]
    changed_other = [name for name in changed if name not in leaves]

    groups = int(delta.get("groups", -1))
    figures = {
        "groups": groups,
        "cells_added": len(added),
        "cells_added_not_spare": len(other_added),
        "cells_removed": len(removed),
        "cells_resized": len(resized),
        "cells_moved": len(moved),
        "nets_new": len(new_nets),
        "nets_lost": len(lost),
        "leaf_nets_rerouted": len(changed_leaves),
        "other_nets_rerouted": len(changed_other),
        "nets_rerouted": len(new_nets) + len(changed),
        "router_markers": delta.get("router_markers", -1),
        "setup_wns_before": before.get("setup_wns"),
        "setup_wns": after.get("setup_wns"),
        "hold_wns_before": before.get("hold_wns"),
        "hold_wns": after.get("hold_wns"),
        "setup_violations": after.get("setup_violations"),
        "slew_violations": after.get("slew_violations"),
        "capacitance_violations": after.get("capacitance_violations"),
    }

    failed = []
    if groups <= 0:
        failed.append("no groups in delta.rpt")
    if len(added) != CELLS_PER_GROUP * groups:
        failed.append(f"cells_added {len(added)} against {CELLS_PER_GROUP} x {groups}")
    for figure in ("cells_added_not_spare", "cells_removed", "cells_resized", "cells_moved", "nets_lost", "router_markers",
                   "setup_violations", "slew_violations", "capacitance_violations"):
        if figures[figure] is None or figures[figure] != 0:
            failed.append(f"{figure} {figures[figure]}")
    if len(new_nets) != 3 * groups:
        failed.append(f"nets_new {len(new_nets)} against three a group")
    for figure in ("setup_wns", "hold_wns"):
        if figures[figure] is None or figures[figure] < 0:
            failed.append(f"{figure} {figures[figure]}")

    lines = [f"{name} {value}" for name, value in figures.items()]
    lines += [f"rerouted_other {name}" for name in sorted(changed_other)]
    lines += [f"moved {name}" for name in sorted(moved)[:20]]
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    summary = ", ".join(f"{name} {figures[name]}" for name in
                        ("groups", "cells_added", "cells_moved", "cells_removed", "cells_resized", "nets_rerouted",
                         "leaf_nets_rerouted", "other_nets_rerouted", "router_markers", "setup_wns", "hold_wns"))
    if failed:
        print(f"spare check: FAIL ({'; '.join(failed)})")
        sys.exit(1)
    print(f"spare check: PASS ({summary})")


if __name__ == "__main__":
    main()
