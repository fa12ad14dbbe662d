#!/usr/bin/env python3

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--port", action="append", required=True)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    header_end = text.index(");")
    header, body = text[:header_end + 2], text[header_end + 2:]
    for port in args.port:
        # Port list of the module header
        names = re.escape(port)
        header, listed = re.subn(r"(\(|,)\s*%s\s*(?=,|\);)" % names, lambda m: "" if m.group(1) == "," else "(", header, count=1)
        header = header.replace("(,", "(")

        # Direction declaration
        body, declared = re.subn(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?%s\s*;)" % names, r"\1wire\2", body, count=1, flags=re.M)
        if listed != 1 or declared != 1:
            sys.exit("remove_port.py: output %s not found in %s" % (port, args.netlist))

    with open(args.output, "w") as target:
        target.write(header + body)


if __name__ == "__main__":
    main()
