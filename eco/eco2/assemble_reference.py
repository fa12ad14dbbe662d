#!/usr/bin/env python3
"""Assemble a reference netlist from two synthesis runs of one design.

Each register, memory and output port is taken from the run that owns it:
the earlier run where its module is unchanged, the later one where a patch
changes the module. The logic before it comes from the same run, back to
registers, memories and input ports, which are shared by name.
"""

import argparse
import gzip
import re
import sys
from collections import Counter
from pathlib import Path

EARLY, LATE = "1.0", "patched"


# LIBERTY PIN DIRECTIONS

def read_outputs(lib_files):
    outputs = {}
    cell = pin = None
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)')
    pin_re = re.compile(r'^\s*(?:pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)')
    dir_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in lib_files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as text:
            for line in text:
                match = cell_re.match(line)
                if match:
                    cell, pin = match.group(1), None
                    outputs.setdefault(cell, set())
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = dir_re.match(line)
                if match and cell and pin and match.group(1) == "output":
                    outputs[cell].add(pin)
    return outputs


# FLAT NETLIST

TOKEN = re.compile(r"\\\S+|\d+'[bh][0-9a-fA-FxzXZ]+|[A-Za-z_][\w$]*(?:\[\d+\])?")


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    header, ports, cells = [], [], {}
    with open(path) as text:
        lines = text.read().split("\n")
    index = 0
    while not lines[index].startswith("module "):
        index += 1
    while True:
        header.append(lines[index])
        if lines[index].rstrip().endswith(");"):
            break
        index += 1
    index += 1
    cell_re = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\($")
    port_re = re.compile(r"^  (input|output) (?:\[(\d+):(\d+)\] )?(\S+);")
    while index < len(lines):
        line = lines[index]
        index += 1
        match = port_re.match(line)
        if match:
            direction, high, low, name = match.groups()
            ports.append((direction, name, None if high is None else (int(high), int(low))))
            continue
        match = cell_re.match(line)
        if not match:
            continue
        kind, name = match.group(1), net_name(match.group(2))
        pins = []
        body = []
        while not lines[index].startswith("  );"):
            body.append(lines[index])
            index += 1
        index += 1
        for pin_text in re.split(r",\n(?=\s*\.)", "\n".join(body)):
            pin_match = re.match(r"\s*\.(\w+)\((.*)\)\s*$", pin_text, re.S)
            if not pin_match:
                raise SystemExit(f"{path}: cannot read pin of {name}: {pin_text.strip()[:80]}")
            bits = [net_name(token) for token in TOKEN.findall(pin_match.group(2))]
            pins.append((pin_match.group(1), bits))
        cells[name] = (kind, pins)
    return header, ports, cells


# HIERARCHY

def read_instances(path):
    modules, current = {}, None
    inst_re = re.compile(r"^  (\S+) (\\\S+|\S+)\s+\($")
    with open(path) as text:
        for line in text:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0]
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current:
                match = inst_re.match(line)
                if match and "_ASAP7_75t_" not in match.group(1):
                    modules[current].append((match.group(1), net_name(match.group(2))))
    tree = {}

    def walk(module, prefix):
        for kind, name in modules.get(module, []):
            path = f"{prefix}.{name}" if prefix else name
            tree[path] = kind
            walk(kind, path)

    walk("dpd_adapter", "")
    return tree


def elaborated(kind):
    return kind.split("$")[0]


def source_module(kind):
    return elaborated(kind).split("__")[0]


# ASSEMBLY

class Run:
    def __init__(self, label, netlist, hierarchy, outputs):
        self.label = label
        self.header, self.ports, self.cells = read_netlist(netlist)
        self.tree = read_instances(hierarchy)
        self.outputs = outputs
        self.driver = {}
        for name, (kind, pins) in self.cells.items():
            out_pins = outputs.get(kind)
            if out_pins is None:
                raise SystemExit(f"{netlist}: no library cell {kind} ({name})")
            for pin, bits in pins:
                if pin in out_pins:
                    for bit in bits:
                        self.driver[bit] = name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--early", required=True, help="flat netlist of the earlier run")
    parser.add_argument("--early-hier", required=True)
    parser.add_argument("--late", required=True, help="flat netlist of the patched run")
    parser.add_argument("--late-hier", required=True)
    parser.add_argument("--patch", action="append", default=[], help="RTL patch; its files' modules are changed")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--wrong-side", default=None, help="instance whose side is turned over (fault case)")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--record", required=True)
    args = parser.parse_args()

    outputs = read_outputs(args.lib)
    early = Run(EARLY, args.early, args.early_hier, outputs)
    late = Run(LATE, args.late, args.late_hier, outputs)
    runs = {EARLY: early, LATE: late}
    if early.header != late.header or early.ports != late.ports:
        raise SystemExit("the two runs' top-level ports differ")

    # Changed modules, from the files that the patches touch
    changed_files = []
    for patch in args.patch:
        for line in open(patch):
            if line.startswith("+++ b/rtl/"):
                changed_files.append(Path(line.split()[1]).name)
    changed_files = sorted(set(changed_files))
    changed_modules = set()
    for name in changed_files:
        path = Path("rtl") / name
        if not path.exists():
            raise SystemExit(f"patched file {name} is not in rtl/")
        changed_modules.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))

    # Side of each instance
    side = {"": LATE if "dpd_adapter" in changed_modules else EARLY}
    reasons = {"": "dpd_adapter (top) is patched"}
    for path in sorted(set(early.tree) | set(late.tree)):
        kind_early, kind_late = early.tree.get(path), late.tree.get(path)
        kind = kind_late or kind_early
        if kind in outputs:
            continue
        if source_module(kind) in changed_modules:
            side[path], reasons[path] = LATE, f"{source_module(kind)} is patched"
        elif kind_early is None:
            side[path], reasons[path] = LATE, "instance is new in the patched RTL"
        elif kind_late is None:
            side[path], reasons[path] = EARLY, "instance is gone from the patched RTL"
        elif elaborated(kind_early) != elaborated(kind_late):
            side[path], reasons[path] = LATE, f"parameters differ ({elaborated(kind_early)} / {elaborated(kind_late)})"
        else:
            side[path], reasons[path] = EARLY, "unchanged"
    if args.wrong_side:
        if args.wrong_side not in side:
            raise SystemExit(f"no instance {args.wrong_side}")
        side[args.wrong_side] = EARLY if side[args.wrong_side] == LATE else LATE
        reasons[args.wrong_side] += ", turned over as a fault"
    instances = sorted((p for p in side if p), key=len, reverse=True)

    def owner(name):
        for path in instances:
            if name.startswith(path + "."):
                return path
        return ""

    def is_state(kind):
        return kind.startswith("DFF") or kind in ("fakeram_256x128", "fakeram7_64x28", "fakeregfile_128x64")

    # Registers and memories of each side
    state = {}
    for label, run in runs.items():
        for name, (kind, _) in run.cells.items():
            if is_state(kind) and side[owner(name)] == label:
                state[name] = label
    for label, run in runs.items():
        other = runs[LATE if label == EARLY else EARLY]
        for name, (kind, _) in run.cells.items():
            if is_state(kind) and side[owner(name)] == label and name in other.cells \
                    and other.cells[name][0][:6] != kind[:6]:
                raise SystemExit(f"{name}: {kind} against {other.cells[name][0]}")

    # Nets: shared ports, state outputs by the owning run's name, the rest per run
    port_bits = set()
    for direction, name, width in early.ports:
        if width is None:
            port_bits.add(name)
        else:
            high, low = width
            port_bits.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
    input_bits = {b for b in port_bits if b.split("[")[0] in {n for d, n, _ in early.ports if d == "input"}}
    used_names = set(port_bits)
    rename = {EARLY: {}, LATE: {}}
    port_side = side[""]

    def reference_net(label, bit):
        if bit in input_bits or "'" in bit:
            return bit
        run = runs[label]
        driver = run.driver.get(bit)
        if driver is not None and is_state(run.cells[driver][0]) and state.get(driver) != label:
            if driver not in state:
                raise SystemExit(f"{driver}: read by the {label} run, kept by neither run")
            holder = runs[state[driver]]
            pin = next(p for p, bits in run.cells[driver][1] if bit in bits)
            position = next(bits for p, bits in run.cells[driver][1] if p == pin).index(bit)
            if driver not in holder.cells:
                raise SystemExit(f"{driver}: read by the {label} run, missing from the {holder.label} run")
            bit = next(bits for p, bits in holder.cells[driver][1] if p == pin)[position]
            label = holder.label
        if bit in port_bits and label == port_side:
            return bit
        table = rename[label]
        if bit not in table:
            name = bit
            if name in used_names:
                name = f"{bit}${'early' if label == EARLY else 'patched'}"
            used_names.add(name)
            table[bit] = name
        return table[bit]

    # Early names first, so that only the patched run's clashes change
    kept = {EARLY: [], LATE: []}
    seen = {EARLY: set(), LATE: set()}
    for label in (EARLY, LATE):
        run = runs[label]
        stack = [n for n, (k, _) in run.cells.items() if is_state(k) and state.get(n) == label]
        if label == port_side:
            for direction, name, width in run.ports:
                if direction != "output":
                    continue
                bits = [name] if width is None else [f"{name}[{b}]" for b in range(min(width), max(width) + 1)]
                stack.extend(run.driver[b] for b in bits if b in run.driver)
        while stack:
            name = stack.pop()
            if name in seen[label]:
                continue
            seen[label].add(name)
            kept[label].append(name)
            kind, pins = run.cells[name]
            for pin, bits in pins:
                if pin in outputs[kind]:
                    continue
                for bit in bits:
                    driver = run.driver.get(bit)
                    if driver is None or driver in seen[label]:
                        continue
                    if is_state(run.cells[driver][0]) and state.get(driver) != label:
                        if driver not in state:
                            raise SystemExit(f"{driver}: read by the {label} run, kept by neither run")
                        continue
                    stack.append(driver)

    for label in (EARLY, LATE):
        for name in sorted(kept[label]):
            for pin, bits in runs[label].cells[name][1]:
                for bit in bits:
                    reference_net(label, bit)

    # Cell names: a cell keeps its name in the run of its own side
    def cell_name(label, name):
        if side[owner(name)] == label:
            return name
        return f"{name}${'early' if label == EARLY else 'patched'}"

    lines = ["/* Assembled reference: written by eco/eco2/assemble_reference.py */"] + early.header
    for direction, name, width in early.ports:
        lines.append(f"  {direction} {'' if width is None else f'[{width[0]}:{width[1]}] '}{name};")
    nets = sorted(set(rename[EARLY].values()) | set(rename[LATE].values()))
    lines.extend(f"  wire \\{net} ;" for net in nets)
    names = set()
    counts = Counter()
    for label in (EARLY, LATE):
        for name in sorted(kept[label]):
            kind, pins = runs[label].cells[name]
            new_name = cell_name(label, name)
            if new_name in names:
                raise SystemExit(f"cell name {new_name} twice")
            names.add(new_name)
            counts[(label, side[owner(name)] == label)] += 1
            connections = []
            for pin, bits in pins:
                mapped = [reference_net(label, bit) for bit in bits]
                text = [m if m in port_bits or "'" in m else f"\\{m} " for m in mapped]
                connections.append(f"    .{pin}({text[0] if len(text) == 1 else '{ ' + ', '.join(text) + ' }'})")
            lines.append(f"  {kind} \\{new_name}  (")
            lines.append(",\n".join(connections))
            lines.append("  );")
    lines.append("endmodule")
    Path(args.output).write_text("\n".join(lines) + "\n")

    # RECORD
    with open(args.record, "w") as record:
        record.write("# changed files: " + " ".join(changed_files) + "\n")
        record.write("# changed modules: " + " ".join(sorted(changed_modules)) + "\n")
        record.write("instance\tside\tearly module\tpatched module\treason\n")
        for path in sorted(side):
            record.write(f"{path or '(top)'}\t{side[path]}\t{early.tree.get(path, '-') if path else 'dpd_adapter'}"
                         f"\t{late.tree.get(path, '-') if path else 'dpd_adapter'}\t{reasons[path]}\n")
        for (label, own), count in sorted(counts.items()):
            record.write(f"# cells from the {label} run, {'of its own side' if own else 'across a module border'}: {count}\n")
        dropped = {label: sum(1 for n in runs[label].cells if n not in seen[label]) for label in runs}
        for label, count in dropped.items():
            record.write(f"# cells of the {label} run left out: {count}\n")
        record.write(f"# registers and memories: {sum(1 for v in state.values() if v == EARLY)} from 1.0, "
                     f"{sum(1 for v in state.values() if v == LATE)} from the patched run\n")
        record.write(f"# patched nets renamed for a clash: {sum(1 for k, v in rename[LATE].items() if k != v)}\n")
    print(f"{args.output}: {len(names)} cells", file=sys.stderr)


if __name__ == "__main__":
    main()
