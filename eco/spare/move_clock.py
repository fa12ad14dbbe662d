#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path


def pin_net(statement, pin):
    match = re.search(rf"\.{pin}\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)", statement)
    return match[1].strip() if match else None


def main():
    parser = argparse.ArgumentParser(description="Copy of a netlist with a functional flop clocked by a spare clock gate, as a planted fault.")
    parser.add_argument("source", help="netlist read")
    parser.add_argument("target", help="netlist written")
    parser.add_argument("gate", help="spare clock gate whose gated clock the flop takes")
    parser.add_argument("--spare", default="spare_g*", help="instance pattern of the spare cells")
    args = parser.parse_args()

    text = Path(args.source).read_text()
    statements = list(re.finditer(r"[^;]+;", text))
    heads = [re.match(r"\s*(\w+)\s+(\\\S+|\w+)", statement[0]) for statement in statements]
    gate = next((statement[0] for statement, head in zip(statements, heads) if head and head[2] == args.gate), None)
    if gate is None:
        sys.exit(f"move_clock.py: no instance {args.gate} in {args.source}")
    leaf, gated = pin_net(gate, "CLK"), pin_net(gate, "GCLK")
    if not leaf or not gated:
        sys.exit(f"move_clock.py: {args.gate} lacks a CLK or GCLK net")
    # An escaped name ends at white space.
    gated += " " if gated.startswith("\\") else ""

    # The first functional flop on the gate's own leaf net
    for statement, head in zip(statements, heads):
        if head and head[1].startswith("SDFH") and not fnmatch.fnmatchcase(head[2].lstrip("\\"), args.spare) \
                and pin_net(statement[0], "CLK") == leaf:
            flop = head[2].lstrip("\\")
            moved = re.sub(rf"(\.CLK\s*\(\s*){re.escape(leaf)}(\s*\))", lambda match: f"{match[1]}{gated}{match[2]}", statement[0], count=1)
            Path(args.target).write_text(text[:statement.start()] + moved + text[statement.end():])
            print(f"move_clock.py: {flop}/CLK moved from {leaf} to {gated}")
            return 0
    sys.exit(f"move_clock.py: no functional flop on {leaf}")


if __name__ == "__main__":
    sys.exit(main())
