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


def used_cells(path):
    """Instance names of a list of used spare cells, one a line; a line that starts with # is a comment."""
    names = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            raise CannotRun(f"{path} line {number} is not one instance name: {text[:60]}")
        names.append(text.lstrip("\\"))
    if not names:
        raise CannotRun(f"{path} names no cell")
    if len(set(names)) != len(names):
        raise CannotRun(f"{path} names {sorted(name for name in names if names.count(name) > 1)[0]} more than once")
    return names


def main():
    parser = argparse.ArgumentParser(description="Lists which spare clock gates may stay closed in reset.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="include file for the bench")
    parser.add_argument("--gates", default="spare_g*_icg", help="instance pattern of the spare clock gates")
    parser.add_argument("--spare", default="spare_g*", help="instance pattern of the spare cells")
    parser.add_argument("--spare-used", metavar="FILE", help="list of spare cells taken as logic, which are held like the design's own")
    parser.add_argument("--scope", default="xcheck_tb.dut", help="path of the netlist's instance in the bench")
    args = parser.parse_args()

    try:
        if args.gates.count("*") != 1 or re.search(r"[?\[\]]", args.gates):
            raise CannotRun(f"--gates {args.gates} must hold one * and no other wildcard")
        instances, outside = read_netlist(args.netlist)
        used = set(used_cells(args.spare_used)) if args.spare_used else set()
        strangers = sorted(name for name in used if name not in instances or not fnmatch.fnmatchcase(name, args.spare))
        if strangers:
            raise CannotRun(f"{args.spare_used} names {strangers[0]}, which is no spare cell ({args.spare}) of {args.netlist}"
                            + (f", and {len(strangers) - 1} more" if len(strangers) > 1 else ""))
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
    exempt, idle, held = [], [], []
    gates = sorted(name for name, (master, _) in instances.items()
                   if master.startswith("ICG") and fnmatch.fnmatchcase(name, args.gates))
    if not gates:
        print(f"xcheck_gates: CANNOT RUN: no clock gate of {args.netlist} matches {args.gates}")
        return 2
    for gate in gates:
        clock = instances[gate][1].get("GCLK", [])
        if gate in used:
            held.append(gate)
            print(f"xcheck_gates: {gate} is used as logic, so it is held open in reset")
            continue
        # With spare cells in use, a gate whose flops were taken can be left
        # with nothing on its gated clock. No flop misses its reset behind it.
        if used and not clock:
            idle.append(gate)
            print(f"xcheck_gates: {gate} is exempt, its GCLK is on no net")
            continue
        if len(clock) != 1:
            held.append(gate)
            print(f"xcheck_gates: {gate} is held open in reset, its GCLK is on {len(clock)} nets")
            continue
        clock = clock[0]
        flops, others = 0, ["a port or assign"] if clock in outside else []
        for name, master, pin in loads.get(clock, []):
            if name == gate and pin == "GCLK":
                continue
            if pin == "CLK" and master.startswith(("SDFH", "DFF")) and fnmatch.fnmatchcase(name, args.spare) and name not in used:
                flops += 1
            else:
                others.append(f"{name}/{pin}")
        if used and not others and not flops:
            idle.append(gate)
            print(f"xcheck_gates: {gate} is exempt, its gated clock {clock} reaches no cell")
        elif others or not flops:
            held.append(gate)
            print(f"xcheck_gates: {gate} is held open in reset, its gated clock {clock} reaches {', '.join(others[:3]) or 'no flop'}")
        else:
            exempt.append(gate)

    # The probe finds the spare gates by the pattern's two ends, and holds
    # every one that the exempt list below does not name.
    prefix, suffix = args.gates.split("*")
    quoted = [f'    "{args.scope}.{name}"' for name in sorted(exempt + idle)]
    lines = [f"// Spare clock gates of {args.netlist}",
             f'localparam string XCHECK_SPARE_PREFIX = "{args.scope}.{prefix}";',
             f'localparam string XCHECK_SPARE_SUFFIX = "{suffix}";',
             f"localparam int XCHECK_SPARE_GATES = {len(gates)};",
             f"localparam int XCHECK_SPARE_EXEMPT = {len(exempt) + len(idle)};",
             "",
             "// Gated clock on spare flops alone" + (" or on no cell" if used else ""),
             "function automatic bit xcheck_spare_exempt(input string gate);",
             "  case (gate)",
             *([",\n".join(quoted) + ": return 1'b1;"] if quoted else []),
             "    default: return 1'b0;",
             "  endcase",
             "endfunction",
             ""]
    Path(args.out).write_text("\n".join(lines))
    if used:
        print(f"xcheck_gates: {len(gates)} spare clock gates in {args.netlist}, {len(exempt)} exempt (gated clock on spare flops alone), "
              f"{len(idle)} exempt (gated clock on no cell), {len(held)} held open in reset; {len(used)} cells of {args.spare_used} used, "
              f"{len(used & set(gates))} of them clock gates")
    else:
        print(f"xcheck_gates: {len(gates)} spare clock gates in {args.netlist}, {len(exempt)} exempt (gated clock on spare flops alone), "
              f"{len(held)} held open in reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
