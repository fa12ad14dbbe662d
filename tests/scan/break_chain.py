#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a netlist with one scan fault.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=["swap", "cut", "enable"], required=True,
                        help="swap two scan inputs, tie one scan input low, or tie one scan enable low")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()
    pin = "SE" if args.fault == "enable" else "SI"
    # The faults go on flops one seventh and five sevenths down the file, which
    # lie in different chains of the stitched layout.
    flops = list(re.finditer(r"\b(SDF[HL]x\w+)\s+(\\\S+|\S+)\s*\(([^;]*?)\);", text, flags=re.S))
    if len(flops) < 4:
        sys.exit(f"break_chain: only {len(flops)} scan flops in {args.netlist}")

    def pin_span(flop):
        match = re.search(rf"\.{pin}\(\s*([^)]*?)\s*\)", flop.group(3))
        if match is None:
            sys.exit(f"break_chain: flop {flop.group(2)} has no {pin} pin")
        start = flop.start(3) + match.start(1)
        return start, flop.start(3) + match.end(1), match.group(1)

    edits = []
    first = flops[len(flops) // 7]
    if args.fault == "swap":
        second = flops[(len(flops) * 5) // 7]
        one, other = pin_span(first), pin_span(second)
        edits = [(one[0], one[1], other[2]), (other[0], other[1], one[2])]
        note = f"SI of {first.group(2)} ({one[2]}) and {second.group(2)} ({other[2]}) swapped"
    else:
        span = pin_span(first)
        edits = [(span[0], span[1], "1'b0")]
        note = f"{pin} of {first.group(2)} ({span[2]}) tied low"

    for start, end, value in sorted(edits, reverse=True):
        text = text[:start] + value + text[end:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"break_chain: {note}")


if __name__ == "__main__":
    main()
