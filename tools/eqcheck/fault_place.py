#!/usr/bin/env python3
"""Tells whether a failed eqcheck run points into one instance of the design.

It does where the log suspects a cell of the instance among differing
points, or names a register of the golden without partner whose output net
lies in the instance.
"""

import argparse
import re
import sys


def golden_outputs(reference):
    outputs, cell = {}, None
    for line in open(reference):
        match = re.match(r"\s*\) (\S+) \($", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*\.Q\((\\?\S+)\s*\)", line)
        if match and cell:
            outputs[cell] = match.group(1).lstrip("\\")
            cell = None
    return outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--reference", required=True)
    parser.add_argument("--instance", required=True)
    args = parser.parse_args()

    text = open(args.log).read()
    prefix = args.instance + "."
    evidence = []
    if "diagnosis: points that differ" in text:
        evidence += [s for s in re.findall(r"diagnosis: suspect: (\S+)", text) if s.startswith(prefix)]
    unpartnered = re.findall(r"diagnosis: registers without partner \(none found\): (.*)", text)
    if unpartnered:
        outputs = golden_outputs(args.reference)
        for name in re.findall(r"golden (\S+?)(?:\[\d+\])?(?:,|$| and)", unpartnered[0]):
            if outputs.get(name, "").startswith(prefix):
                evidence.append(f"golden register {outputs[name]} without partner")
    for item in sorted(set(evidence)):
        print(f"  {item}")
    sys.exit(0 if evidence else 1)


if __name__ == "__main__":
    main()
