#!/usr/bin/env python3
"""Router and slack check of the ECO stage, from its own reports."""

import argparse
import sys
from pathlib import Path

# Figure, and whether it must be at least zero (slack) or exactly zero
RULES = {
    "setup_wns": "min0",
    "hold_wns": "min0",
    "hold_below_margin": "zero",
    "setup_violations": "zero",
    "slew_violations": "zero",
    "capacitance_violations": "zero",
    "router_markers": "zero",
    "cells_moved_or_resized": "zero",
}


def read_figures(path):
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] == "rewired":
            continue
        if len(fields) != 2:
            sys.exit(f"eco check: {path}:{number}: unread line: {line}")
        try:
            figures[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"eco check: {path}:{number}: not a number: {line}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage_dir", type=Path)
    args = parser.parse_args()

    figures = {}
    for name in ("after.rpt", "delta.rpt"):
        path = args.stage_dir / name
        if not path.is_file():
            sys.exit(f"eco check: FAIL, no {path}")
        figures.update(read_figures(path))

    failed = []
    for figure, rule in RULES.items():
        if figure not in figures:
            failed.append(f"{figure} missing")
        elif rule == "min0" and figures[figure] < 0:
            failed.append(f"{figure} {figures[figure]:g}")
        elif rule == "zero" and figures[figure] != 0:
            failed.append(f"{figure} {figures[figure]:g}")
    summary = ", ".join(f"{figure} {figures.get(figure, 'missing')}" for figure in RULES)
    if failed:
        print(f"eco check: FAIL ({'; '.join(failed)})")
        sys.exit(1)
    print(f"eco check: PASS ({summary})")


if __name__ == "__main__":
    main()
