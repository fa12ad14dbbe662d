#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

MODES = ("func", "shift")
# Each stage that writes the checks, with the logs of its two mode sessions
STAGES = {"route": ("route.log", "shift.log"), "final": ("final.log", "shift.log")}
NO_MATCH = re.compile(r"\[WARNING STA-\d+\].*(not found|does nothing|matches nothing)")


class Report:
    def __init__(self):
        self.items = {}

    def add(self, key, failures, missing=None):
        """failures: list of text; missing: why the check could not run."""
        self.items[key] = (failures, missing)


def read_lines(path):
    return path.read_text().splitlines() if path.is_file() else None


def unconstrained(checks):
    # An endpoint counts only where no mode constrains it.
    found = None
    for mode in MODES:
        lines = read_lines(checks / f"unconstrained_{mode}.rpt")
        if lines is None:
            return None, f"unconstrained_{mode}.rpt is missing"
        names = {line.strip() for line in lines if line.startswith("  ")}
        found = names if found is None else found & names
    return sorted(found), None


def constraint_matches(stage_dir):
    failures = []
    for name in STAGES[stage_dir.name]:
        lines = read_lines(stage_dir / name)
        if lines is None:
            return None, f"{name} is missing"
        failures += [f"{name}: {line.strip()}" for line in lines if NO_MATCH.search(line)]
    return failures, None


def listed(path, word, least=0):
    lines = read_lines(path)
    if lines is None:
        return None, f"{path.name} is missing"
    if len([line for line in lines if line.strip()]) < least:
        return None, f"{path.name} lists fewer than {least} entries"
    return [line for line in lines if word in line], None


def router_markers(checks):
    lines = read_lines(checks / "drc.rpt")
    if lines is None:
        return None, "drc.rpt is missing"
    count = sum(1 for line in lines if line.startswith("violation type:"))
    return ([f"{count} router markers"] if count else []), None


def slacks(checks, kind):
    failures = []
    for mode in MODES:
        lines = read_lines(checks / f"timing_{mode}.rpt")
        if lines is None:
            return None, f"timing_{mode}.rpt is missing"
        values = [line.split() for line in lines if line.startswith(f"{kind}_wns ")]
        if not values:
            return None, f"timing_{mode}.rpt has no {kind}_wns"
        for _, corner, slack in values:
            if float(slack) < 0:
                failures.append(f"{mode} {corner}: {kind} slack {slack} ps")
    return failures, None


def latest_stage(reports):
    """The stage whose checks were written last, since a later routing run
    makes the final stage's checks stale."""
    written = {}
    for stage in STAGES:
        files = list((reports / stage / "checks").glob("*.rpt"))
        if files:
            written[stage] = max(path.stat().st_mtime for path in files)
    return max(written, key=written.get) if written else "route"


def pending_keys(path):
    keys = {}
    if path is None or not path.is_file():
        return keys
    for line in path.read_text().splitlines():
        fields = line.split(None, 1)
        if fields and not fields[0].startswith("#") and ":" not in fields[0]:
            keys[fields[0]] = fields[1].strip() if len(fields) > 1 else ""
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", default="build/flow", help="the flow's build folder")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    stage = Path(args.reports) / latest_stage(Path(args.reports))
    checks = stage / "checks"
    print(f"check_flow: reports of the {stage.name} stage")

    report = Report()
    report.add("flow_unconstrained", *unconstrained(checks))
    report.add("flow_constraint_match", *constraint_matches(stage))
    report.add("flow_macros", *listed(checks / "macros.rpt", "illegal", least=1))
    report.add("flow_supplies", *listed(checks / "supplies.rpt", "unconnected"))
    report.add("flow_unrouted", *listed(checks / "routing.rpt", "unrouted"))
    report.add("flow_router_drc", *router_markers(checks))
    report.add("flow_setup_slack", *slacks(checks, "setup"))
    report.add("flow_hold_slack", *slacks(checks, "hold"))

    pending = pending_keys(Path(args.pending))
    failed = 0
    for key, (failures, missing) in report.items.items():
        if missing:
            print(f"FAIL {key}: cannot run, {missing}")
            failed += 1
        elif failures and key in pending:
            print(f"PENDING {key}: {len(failures)} open ({pending[key]})")
        elif failures:
            print(f"FAIL {key}: {len(failures)} open")
            for text in failures[:10]:
                print(f"    {text}")
            failed += 1
        elif key in pending:
            print(f"FAIL {key}: listed in {args.pending} but nothing is open; remove the row")
            failed += 1
        else:
            print(f"PASS {key}")
    print(f"check_flow: {'FAIL' if failed else 'PASS'} ({failed} of {len(report.items)} checks failed)")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
