#!/usr/bin/env python3
"""Router, slack and delta check of release 1.3's metal-only stage."""

import argparse
import re
import sys
from pathlib import Path

SPARE = re.compile(r"^spare_g\d+_\w+$")


def fail(message):
    print(f"eco2 check: FAIL, {message}")
    sys.exit(1)


def read_def(path):
    """Components {name: placement text}, nets {name: (pins, routing)} and the special nets' text."""
    text = Path(path).read_text()
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for entry in section.group(1).split(";"):
        fields = entry.split()
        if not fields:
            continue
        if fields[0] != "-" or len(fields) < 3:
            fail(f"unread component in {path}: {entry.strip()[:80]}")
        components[fields[1]] = " ".join(fields[2:])
    nets = {}
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.S | re.M)
    if not section:
        fail(f"no NETS in {path}")
    for entry in section.group(1).split(";\n"):
        entry = entry.strip()
        if not entry:
            continue
        fields = entry.split(None, 2)
        if fields[0] != "-" or len(fields) < 2:
            fail(f"unread net in {path}: {entry[:80]}")
        routing = entry.find("+ ROUTED")
        head = entry[:routing] if routing >= 0 else entry
        pins = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
        nets[fields[1]] = (pins, entry[routing:] if routing >= 0 else "")
    special = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail(f"no SPECIALNETS in {path}")
    return components, nets, special.group(1)


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 2:
            fail(f"{path}:{number}: unread line: {line}")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            fail(f"{path}:{number}: not a number: {line}")
    return figures


def read_names(path):
    return [line.strip() for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of release 1.2's final layout")
    parser.add_argument("--stage", required=True, help="folder of the delta stage")
    parser.add_argument("--out", help="file for the figures")
    args = parser.parse_args()
    stage = Path(args.stage)

    for name in ("before.rpt", "after.rpt", "delta.rpt", "touched_nets.txt", "spares_used.txt", "rewired.txt",
                 "dpd_adapter.def"):
        if not (stage / name).is_file():
            fail(f"no {stage / name}")
    before = read_figures(stage / "before.rpt")
    after = read_figures(stage / "after.rpt")
    delta = read_figures(stage / "delta.rpt")
    touched = set(read_names(stage / "touched_nets.txt"))
    used = read_names(stage / "spares_used.txt")
    removed_listed = set(re.findall(r"^# net removed: (\S+)$", (stage / "rewired.txt").read_text(), re.M))

    start_cells, start_nets, start_special = read_def(args.start)
    cells, nets, special = read_def(stage / "dpd_adapter.def")

    # CELLS: every component, fill included, as in 1.2
    added = sorted(set(cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(cells))
    changed = sorted(name for name in cells if name in start_cells and cells[name] != start_cells[name])
    not_spare = [name for name in used if not SPARE.match(name) or name not in cells]

    # NETS
    new_nets = sorted(set(nets) - set(start_nets))
    lost = sorted(set(start_nets) - set(nets))
    rerouted = sorted(name for name in nets if name in start_nets and nets[name] != start_nets[name])
    other = [name for name in rerouted if name not in touched]
    repinned = [name for name in other if nets[name][0] != start_nets[name][0]]
    untouched_new = [name for name in new_nets if name not in touched]

    figures = {
        "spares_used": len(used),
        "cells_added": len(added),
        "cells_removed": len(removed),
        "cells_changed": len(changed),
        "nets_touched": len(touched),
        "nets_new": len(new_nets),
        "nets_lost": len(lost),
        "nets_rerouted": len(new_nets) + len(rerouted) + len(lost),
        "other_nets_rerouted": len(other),
        "special_nets_changed": int(special != start_special),
        "router_markers": delta.get("router_markers"),
        "setup_wns_before": before.get("setup_wns"),
        "setup_wns": after.get("setup_wns"),
        "hold_wns_before": before.get("hold_wns"),
        "hold_wns": after.get("hold_wns"),
        "setup_violations": after.get("setup_violations"),
        "slew_violations": after.get("slew_violations"),
        "capacitance_violations": after.get("capacitance_violations"),
    }

    failed = []
    if not used:
        failed.append("no spare cell used")
    if not_spare:
        failed.append(f"used cells that are not spare cells of the DEF: {' '.join(not_spare[:5])}")
    for figure in ("cells_added", "cells_removed", "cells_changed", "special_nets_changed", "router_markers",
                   "setup_violations", "slew_violations", "capacitance_violations"):
        if figures[figure] is None or figures[figure] != 0:
            failed.append(f"{figure} {figures[figure]}")
    if set(lost) != removed_listed:
        failed.append(f"nets lost {' '.join(lost[:5])} against the stage's list {' '.join(sorted(removed_listed)[:5])}")
    if repinned:
        failed.append(f"nets whose pins changed outside the touched list: {' '.join(repinned[:5])}")
    if untouched_new:
        failed.append(f"new nets outside the touched list: {' '.join(untouched_new[:5])}")
    for figure in ("setup_wns", "hold_wns"):
        if figures[figure] is None or figures[figure] < 0:
            failed.append(f"{figure} {figures[figure]}")

    lines = [f"{name} {value}" for name, value in figures.items()]
    lines += [f"rerouted_other {name}" for name in other]
    lines += [f"changed {name}" for name in changed[:20]]
    if args.out:
        Path(args.out).write_text("\n".join(lines) + "\n")
    summary = ", ".join(f"{name} {figures[name]}" for name in
                        ("spares_used", "cells_added", "cells_removed", "cells_changed", "nets_touched", "nets_rerouted",
                         "other_nets_rerouted", "router_markers", "setup_wns", "hold_wns"))
    if failed:
        fail("; ".join(failed))
    print(f"eco2 check: PASS ({summary})")


if __name__ == "__main__":
    main()
