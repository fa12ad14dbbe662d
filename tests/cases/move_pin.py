#!/usr/bin/env python3

import argparse
import re
import sys


def track_step(text, layer, axis):
    """Pitch of the layer's tracks that lie across the given axis."""
    found = re.search(rf"^TRACKS {axis} -?\d+ DO \d+ STEP (\d+) LAYER {re.escape(layer)} ;", text, re.M)
    if not found:
        sys.exit(f"move_pin.py: no {axis} tracks on {layer}")
    return int(found[1])


def main():
    parser = argparse.ArgumentParser(description="Copy of a DEF with one pin moved, as a planted fault.")
    parser.add_argument("source", help="DEF read")
    parser.add_argument("target", help="DEF written")
    parser.add_argument("pin")
    parser.add_argument("--tracks", type=int, help="move the pin this many tracks along its own edge (default: onto the east edge)")
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    entry = re.compile(rf"(^\s*-\s+{re.escape(args.pin)}\s+\+\s+NET.*?\+\s+LAYER\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)(\s*\)\s*)(\w+)",
                       re.M | re.S)

    def moved_pin(match):
        x, y = int(match[3]), int(match[5])
        if args.tracks is None:
            return f"{match[1]}{die[2]}{match[4]}{y}{match[6]}W"
        # A pin on the west or east edge moves across the layer's Y tracks.
        if min(x - die[0], die[2] - x) < min(y - die[1], die[3] - y):
            y += args.tracks * track_step(text, match[2], "Y")
        else:
            x += args.tracks * track_step(text, match[2], "X")
        return f"{match[1]}{x}{match[4]}{y}{match[6]}{match[7]}"

    moved, count = entry.subn(moved_pin, text, count=1)
    if not count:
        sys.exit(f"move_pin.py: no placed pin {args.pin} in {args.source}")
    with open(args.target, "w") as stream:
        stream.write(moved)


if __name__ == "__main__":
    main()
