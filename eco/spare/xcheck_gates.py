#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "tri", "supply0", "supply1", "assign"}
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?")


class CannotRun(Exception):
    pass


def net_names(expression):
    return [name.lstrip("\\").replace(" ", "") for name in NET.findall(expression)]


def read_netlist(path):
    """({instance: (master, {pin: [nets]})}, set of nets that ports or assigns reach)."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
    modules = len(re.findall(r"^\s*module\b", text, re.M))
    if modules != 1:
        raise CannotRun(f"{path} holds {modules} modules, not one flat module")
    instances, outside = {}, set()
    for number, statement in enumerate(text.split(";"), 1):
        words = statement.split()
        if not words:
            continue
        if words[0] in KEYWORDS:
            if words[0] in ("module", "input", "output", "inout", "assign"):
                outside.update(net_names(" ".join(words[1:])))
            continue
        match = INSTANCE.fullmatch(statement)
        if not match:
            raise CannotRun(f"{path}: statement {number} is not read: {' '.join(words)[:80]}")
        pins = {pin: net_names(expression) for pin, expression in CONNECTION.findall(match[3])}
        instances[match[2].lstrip("\\")] = (match[1], pins)
    return instances, outside


def main():
    parser = argparse.ArgumentParser(description="Lists which spare clock gates may stay closed in reset.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="include file for the bench")
    parser.add_argument("--gates", default="spare_g*_icg", help="instance pattern of the spare clock gates")
    parser.add_argument("--spare", default="spare_g*", help="instance pattern of the spare cells")
    parser.add_argument("--scope", default="xcheck_tb.dut", help="path of the netlist's instance in the bench")
    args = parser.parse_args()

    try:
        if args.gates.count("*") != 1 or re.search(r"[?\[\]]", args.gates):
            raise CannotRun(f"--gates {args.gates} must hold one * and no other wildcard")
        instances, outside = read_netlist(args.netlist)
    except (CannotRun, OSError) as error:
        print(f"xcheck_gates: CANNOT RUN: {error}")
        return 2

    loads = {}
    for name, (master, pins) in instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, master, pin))

    # A gate is exempt only if its gated clock reaches spare flops' clock pins
    # and nothing else: no other cell, port or assign.
    exempt, held = [], []
    gates = sorted(name for name, (master, _) in instances.items()
                   if master.startswith("ICG") and fnmatch.fnmatchcase(name, args.gates))
    if not gates:
        print(f"xcheck_gates: CANNOT RUN: no clock gate of {args.netlist} matches {args.gates}")
        return 2
    for gate in gates:
        clock = instances[gate][1].get("GCLK", [])
        if len(clock) != 1:
            held.append(gate)
            print(f"xcheck_gates: {gate} is held open in reset, its GCLK is on {len(clock)} nets")
            continue
        clock = clock[0]
        flops, others = 0, ["a port or assign"] if clock in outside else []
        for name, master, pin in loads.get(clock, []):
            if name == gate and pin == "GCLK":
                continue
            if pin == "CLK" and master.startswith(("SDFH", "DFF")) and fnmatch.fnmatchcase(name, args.spare):
                flops += 1
            else:
                others.append(f"{name}/{pin}")
        if others or not flops:
            held.append(gate)
            print(f"xcheck_gates: {gate} is held open in reset, its gated clock {clock} reaches {', '.join(others[:3]) or 'no flop'}")
        else:
            exempt.append(gate)

    # The probe finds the spare gates by the pattern's two ends, and holds
    # every one that the exempt list below does not name.
    prefix, suffix = args.gates.split("*")
    quoted = [f'    "{args.scope}.{name}"' for name in exempt]
    lines = [f"// Spare clock gates of {args.netlist}",
             f'localparam string XCHECK_SPARE_PREFIX = "{args.scope}.{prefix}";',
             f'localparam string XCHECK_SPARE_SUFFIX = "{suffix}";',
             f"localparam int XCHECK_SPARE_GATES = {len(gates)};",
             f"localparam int XCHECK_SPARE_EXEMPT = {len(exempt)};",
             "",
             "// Gated clock on spare flops alone",
             "function automatic bit xcheck_spare_exempt(input string gate);",
             "  case (gate)",
             *([",\n".join(quoted) + ": return 1'b1;"] if exempt else []),
             "    default: return 1'b0;",
             "  endcase",
             "endfunction",
             ""]
    Path(args.out).write_text("\n".join(lines))
    print(f"xcheck_gates: {len(gates)} spare clock gates in {args.netlist}, {len(exempt)} exempt (gated clock on spare flops alone), "
          f"{len(held)} held open in reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
