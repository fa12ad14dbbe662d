#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("net", help="net driven by the gate to change")
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # Gate instance whose Y pin drives the net
    pattern = re.compile(r"(\n\s*)(AND(\d)x(\w+))(\s+\S+\s*\(\s*[^;]*?\.Y\(\s*%s\s*\))" % re.escape(args.net))
    match = pattern.search(text)
    if not match:
        sys.exit("swap_gate.py: no AND gate drives %s" % args.net)
    gate = match.group(2)
    swapped = "OR" + gate[3:]
    text = text[:match.start(2)] + swapped + text[match.end(2):]

    with open(args.output, "w") as target:
        target.write(text)
    print("swap_gate.py: %s driving %s is now %s" % (gate, args.net, swapped))


if __name__ == "__main__":
    main()
