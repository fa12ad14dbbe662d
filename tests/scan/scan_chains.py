#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

# Pins that drive a net in the ASAP7 cells and the SRAM macros.
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE(LO|HI)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self):
        self.cells = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        self.parent = {}
        self.ports = {}

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[other] = one


def parse(path, top):
    with open(path) as handle:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = TOKEN.findall(text)
    netlist = Netlist()
    position = 0
    inside = False
    statement = []
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "module":
            inside = tokens[position] == top
            statement = []
            continue
        if token == "endmodule":
            inside = False
            statement = []
            continue
        if not inside:
            continue
        if token != ";":
            statement.append(token)
            continue
        read_statement(netlist, statement)
        statement = []
    if not netlist.cells:
        sys.exit(f"scan-check: no cells of module {top} in {path}")
    build_maps(netlist)
    return netlist


def bit_names(tokens):
    """Net names of a connection: a name, a bit select or a concatenation."""
    names = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in "{},":
            index += 1
            continue
        if index + 3 < len(tokens) and tokens[index + 1] == "[" and tokens[index + 3] == "]":
            names.append(f"{plain(token)}[{tokens[index + 2]}]")
            index += 4
            continue
        names.append(token if "'" in token else plain(token))
        index += 1
    return names


def read_statement(netlist, statement):
    if not statement:
        return
    head = statement[0]
    if head in ("input", "output", "inout"):
        width = None
        names = statement[1:]
        if names and names[0] == "[":
            width = (int(names[1]), int(names[3]))
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            netlist.ports[plain(name)] = (head, width)
        return
    if head in ("wire", "supply0", "supply1", "tri"):
        return
    if head == "assign":
        equal = statement.index("=")
        left = bit_names(statement[1:equal])
        right = bit_names(statement[equal + 1:])
        for one, other in zip(left, right):
            netlist.join(one, other)
        return
    if len(statement) < 3 or statement[2] != "(":
        return
    master, name = statement[0], plain(statement[1])
    pins = {}
    index = 3
    while index < len(statement):
        if statement[index] == "." and index + 2 < len(statement) and statement[index + 2] == "(":
            pin = statement[index + 1]
            depth = 0
            end = index + 2
            while True:
                if statement[end] == "(":
                    depth += 1
                elif statement[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            pins[pin] = bit_names(statement[index + 3:end])
            index = end + 1
        else:
            index += 1
    netlist.cells[name] = (master, pins)


def build_maps(netlist):
    for name, (master, pins) in netlist.cells.items():
        for pin, nets in pins.items():
            for net in nets:
                if "'" in net:
                    continue
                net = netlist.find(net)
                if pin in OUTPUT_PINS or pin.endswith("_out"):
                    netlist.drivers[net] = (name, pin)
                else:
                    netlist.loads[net].append((name, pin))


def single(netlist, name, pin):
    nets = netlist.cells[name][1].get(pin, [])
    if len(nets) != 1 or "'" in nets[0]:
        return None
    return netlist.find(nets[0])


def scan_sinks(netlist, net, port_of):
    """Scan inputs and scan ports reached from a net through buffers and inverters."""
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, invert = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in port_of:
            sinks.append(("port", port_of[net], invert))
        for name, pin in netlist.loads.get(net, []):
            master = netlist.cells[name][0]
            if pin == "SI" and SCAN_FLOP.match(master):
                sinks.append(("flop", name, invert))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                out = single(netlist, name, "Y")
                if out is not None:
                    stack.append((out, invert ^ (1 if INVERTER.match(master) else 0)))
    return sinks


def clock_port(netlist, net, clocks):
    for _ in range(64):
        if net in clocks:
            return clocks[net]
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        master = netlist.cells[driver[0]][0]
        if CLOCK_GATE.match(master):
            net = single(netlist, driver[0], "CLK")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = single(netlist, driver[0], "A")
        else:
            return None
        if net is None:
            return None
    return None


def used_cells(path):
    """Instance names of a list of used spare cells, one a line; a line that starts with # is a comment."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"scan-check: cannot read the used cell list: {error}")
    names = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if len(text.split()) != 1:
            sys.exit(f"scan-check: {path} line {number} is not one instance name: {text[:60]}")
        names.append(plain(text))
    if not names:
        sys.exit(f"scan-check: {path} names no cell")
    if len(set(names)) != len(names):
        sys.exit(f"scan-check: {path} names {sorted(name for name in names if names.count(name) > 1)[0]} more than once")
    return names


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate-level netlist and check their structure.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dpd_adapter")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--ring-chains", type=int, default=1, help="the last chains, on ring_clk")
    parser.add_argument("--sync-first-stage", default="*.stage1*")
    parser.add_argument("--stitch-log", help="log with the stitcher's 'SCAN chain lengths:' line")
    parser.add_argument("--spare", help="name pattern of spare flops, which must be on no chain")
    parser.add_argument("--spare-used", metavar="FILE", help="list of spare cells taken as logic; their flops must be on a chain")
    parser.add_argument("--hex", required=True, help="chain table for the bench")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    if args.spare_used and not args.spare:
        sys.exit("scan-check: --spare-used needs --spare")
    netlist = parse(args.netlist, args.top)
    used = used_cells(args.spare_used) if args.spare_used else []
    strangers = [name for name in used if name not in netlist.cells or not fnmatch.fnmatchcase(name, args.spare)]
    if strangers:
        sys.exit(f"scan-check: {args.spare_used} names {strangers[0]}, which is no spare cell ({args.spare}) of {args.netlist}"
                 + (f", and {len(strangers) - 1} more" if len(strangers) > 1 else ""))
    port_of = {netlist.find(f"scan_out[{k}]"): k for k in range(args.chains)}
    clocks = {netlist.find("clk"): "clk", netlist.find("ring_clk"): "ring_clk"}
    flops = {name for name, (master, _) in netlist.cells.items() if SCAN_FLOP.match(master)}
    errors = []
    owner = {}
    table = []

    # TRACE
    for chain in range(args.chains):
        domain = "ring_clk" if chain >= args.chains - args.ring_chains else "clk"
        net = netlist.find(f"scan_in[{chain}]")
        invert = 0
        members = []
        while True:
            sinks = scan_sinks(netlist, net, port_of)
            if len(sinks) != 1:
                what = "is cut" if not sinks else "forks to " + ", ".join(f"{kind} {name}" for kind, name, _ in sinks[:4])
                errors.append(f"chain {chain} {what} after {len(members)} flops (net {net})")
                members = None
                break
            kind, name, through = sinks[0]
            invert ^= through
            if kind == "port":
                if name != chain:
                    errors.append(f"chain {chain} ends on scan_out[{name}] after {len(members)} flops")
                    members = None
                break
            if name in owner:
                errors.append(f"chain {chain} reaches flop {name} of chain {owner[name]} again")
                members = None
                break
            owner[name] = chain
            members.append(name)
            invert ^= 1
            clock = clock_port(netlist, single(netlist, name, "CLK"), clocks)
            if clock != domain:
                errors.append(f"chain {chain} flop {name} is clocked from {clock}, not {domain}")
            net = single(netlist, name, "QN")
            if net is None:
                errors.append(f"chain {chain} flop {name} has no QN net")
                members = None
                break
        if members is None:
            table.append(None)
            continue
        if not members:
            errors.append(f"chain {chain} holds no flop")
        elif fnmatch.fnmatchcase(members[-1], args.sync_first_stage):
            errors.append(f"chain {chain} ends on the synchronizer first stage {members[-1]}")
        table.append((len(members), invert, members))

    # COVERAGE
    loose = sorted(flops - set(owner))
    spare = []
    used_flops = sorted(name for name in used if name in flops)
    if args.spare:
        spare = [name for name in loose if fnmatch.fnmatchcase(name, args.spare) and name not in used]
        loose = [name for name in loose if not fnmatch.fnmatchcase(name, args.spare)]
        for name, chain in sorted(owner.items()):
            if fnmatch.fnmatchcase(name, args.spare) and name not in used:
                errors.append(f"spare flop {name} is on chain {chain}")
    # A used spare flop is the design's own, so it is on a chain and no pin
    # of its data, scan input or scan enable is on a tie.
    for name in used_flops:
        if name not in owner:
            errors.append(f"used spare flop {name} is on no chain")
        for pin in ("D", "SI", "SE"):
            net = single(netlist, name, pin)
            driver = netlist.drivers.get(net) if net is not None else None
            if net is None:
                errors.append(f"used spare flop {name} {pin} is on a constant or on no net")
            elif driver and TIE.match(netlist.cells[driver[0]][0]):
                errors.append(f"used spare flop {name} {pin} is tied by {driver[0]}")
    if loose:
        errors.append(f"{len(loose)} scan flops on no chain, first {loose[0]}")

    # BALANCE
    # Each domain's chains are balanced to within one flop.
    for first, last in ((0, args.chains - args.ring_chains), (args.chains - args.ring_chains, args.chains)):
        lengths = [entry[0] for entry in table[first:last] if entry]
        if lengths and max(lengths) - min(lengths) > 1:
            errors.append(f"chains {first} to {last - 1} are {min(lengths)} to {max(lengths)} flops long")

    # STITCHER'S FIGURES
    if args.stitch_log:
        stated = None
        with open(args.stitch_log) as handle:
            for line in handle:
                match = re.search(r"SCAN chain lengths:\s*([\d ]+)", line)
                if match:
                    stated = [int(value) for value in match.group(1).split()]
        traced = [entry[0] if entry else None for entry in table]
        if stated is None:
            errors.append(f"no chain lengths in {args.stitch_log}")
        elif stated != traced:
            errors.append(f"traced lengths {traced} differ from the stitcher's {stated}")

    # OUTPUT
    with open(args.hex, "w") as handle:
        handle.write("// generated by tests/scan/scan_chains.py: polarity in bit 31, length in bits 23:0\n")
        for entry in table:
            length, invert = (entry[0], entry[1]) if entry else (0, 0)
            handle.write(f"{(invert << 31) | length:08x}\n")
    with open(args.report, "w") as handle:
        handle.write(f"netlist {args.netlist}: {len(flops)} scan flops\n")
        if args.spare:
            handle.write(f"spare flops ({args.spare}) on no chain: {len(spare)}\n")
        if args.spare_used:
            handle.write(f"used spare cells ({args.spare_used}): {len(used)}, of them flops on a chain: "
                         f"{sum(name in owner for name in used_flops)} of {len(used_flops)}\n")
        handle.write("chain  length  inverted  first flop -> last flop\n")
        for chain, entry in enumerate(table):
            if entry:
                length, invert, members = entry
                handle.write(f"{chain:5d}  {length:6d}  {invert:8d}  {members[0]} -> {members[-1]}\n")
            else:
                handle.write(f"{chain:5d}  broken\n")
        for error in errors:
            handle.write(f"ERROR {error}\n")

    for error in errors[:20]:
        print(f"scan-check: {error}")
    if errors:
        sys.exit(1)
    lengths = " ".join(str(entry[0]) for entry in table)
    apart = f", {len(spare)} spare flops on no chain" if args.spare else ""
    apart += f", {len(used_flops)} used spare flops on chains" if args.spare_used else ""
    print(f"scan-check: {len(flops)} scan flops in {args.chains} chains of {lengths}{apart}")


if __name__ == "__main__":
    main()
