#!/usr/bin/env python3
"""Copies a netlist with some cell instances renamed, from a map of old and new names."""

import argparse
import re
import sys


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--map", required=True, help="lines of old and new instance name; # starts a comment")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    pairs = []
    with open(args.map) as source:
        for number, line in enumerate(source, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 2:
                sys.exit("rename_instances.py: %s:%d: want an old and a new name: %s" % (args.map, number, line))
            pairs.append(fields)
    if not pairs:
        sys.exit("rename_instances.py: no names in %s" % args.map)

    with open(args.netlist) as source:
        text = source.read()
    for old, new in pairs:
        if re.search(r"^\s*\S+\s+%s\s*\(" % re.escape(verilog_name(new).rstrip()), text, re.M):
            sys.exit("rename_instances.py: %s is already an instance of %s" % (new, args.netlist))
        text, count = re.subn(r"^(\s*\S+\s+)%s(\s*\()" % re.escape(verilog_name(old).rstrip()),
                              lambda match: match.group(1) + verilog_name(new) + match.group(2).lstrip(), text, flags=re.M)
        if count != 1:
            sys.exit("rename_instances.py: %d instances named %s in %s" % (count, old, args.netlist))
    with open(args.output, "w") as target:
        target.write(text)
    print("rename_instances.py: %d instances renamed into %s" % (len(pairs), args.output))


if __name__ == "__main__":
    main()
