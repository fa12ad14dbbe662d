#!/usr/bin/env python3

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: move_pin.py IN.def OUT.def PIN")
    source, target, pin = sys.argv[1:]
    with open(source) as stream:
        text = stream.read()
    right = re.search(r"DIEAREA\s*\(\s*-?\d+\s+-?\d+\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)[1]
    entry = re.compile(rf"(^\s*-\s+{re.escape(pin)}\s+\+\s+NET.*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\)\s*)(\w+)", re.M | re.S)
    moved, count = entry.subn(lambda match: f"{match[1]}{right}{match[3]}W", text, count=1)
    if not count:
        sys.exit(f"move_pin.py: no placed pin {pin} in {source}")
    with open(target, "w") as stream:
        stream.write(moved)


if __name__ == "__main__":
    main()
