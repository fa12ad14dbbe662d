#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PIN = r"(\.{pin}\s*\(\s*)(\\\S+\s|[^\s()]+)(\s*\))"


class CannotPlant(Exception):
    pass


def plain(name):
    return name.strip().replace("\\", "")


# DEF

def def_section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {name}\b", text, re.M)
    if not start or not end:
        raise CannotPlant(f"the DEF has no {name} section")
    return start.end(), end.start()


def unlink_def(text, flop, tie):
    """The DEF with the flop's scan input on the tie net and the next flop's scan input on the flop's old one."""
    first, last = def_section(text, "COMPONENTS")
    masters = {plain(match[1]): match[2] for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)", text[first:last], re.M)}
    first, last = def_section(text, "NETS")
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", text[first:last], re.M | re.S):
        connections = re.split(r"\s\+\s", match[2], maxsplit=1)[0]
        nets[plain(match[1])] = (first + match.start(), first + match.end(), [(raw, pin) for raw, pin in CONNECTION.findall(connections)])

    def net_on(inst, pin):
        found = [name for name, (_, _, terms) in nets.items() if (inst, pin) in [(plain(raw), term) for raw, term in terms]]
        if len(found) != 1:
            raise CannotPlant(f"{inst} {pin} is on {len(found)} nets")
        return found[0]

    def driven_by_tie(net):
        return any(masters.get(plain(raw), "").startswith(("TIELO", "TIEHI")) and pin in ("L", "H") for raw, pin in nets[net][2])

    if not masters.get(flop, "").startswith("SDFH"):
        raise CannotPlant(f"{flop} is no scan flop of the DEF")
    if tie not in nets or not driven_by_tie(tie):
        raise CannotPlant(f"no tie cell drives a net {tie}")
    scan_in, scan_out = net_on(flop, "SI"), net_on(flop, "QN")
    if driven_by_tie(scan_in):
        raise CannotPlant(f"{flop} SI is on the tie net {scan_in}, so it is on no chain")
    following = [raw for raw, pin in nets[scan_out][2] if pin == "SI" and masters.get(plain(raw), "").startswith("SDFH")]
    if len(following) != 1:
        raise CannotPlant(f"{flop} QN reaches {len(following)} scan inputs on {scan_out}, not one")

    # Moves of one term each: (term, from net, to net)
    moves = [((flop, "SI"), scan_in, tie), ((following[0], "SI"), scan_out, scan_in)]
    edits = {}
    for (inst, pin), source, target in moves:
        for net, change in ((source, "drop"), (target, "add")):
            edits.setdefault(net, []).append((change, inst, pin))
    pieces, position = [], 0
    for net in sorted(edits, key=lambda name: nets[name][0]):
        start, end, _ = nets[net]
        statement = text[start:end]
        for change, inst, pin in edits[net]:
            if change == "drop":
                statement, count = re.subn(rf"\s*\(\s*{re.escape(inst)}\s+{pin}\s*\)", "", statement, count=1)
                if count != 1:
                    raise CannotPlant(f"( {inst} {pin} ) not found on {net}")
            else:
                statement = re.sub(r"^(\s*-\s+\S+)", lambda match: f"{match[1]} ( {inst} {pin} )", statement, count=1)
        pieces += [text[position:start], statement]
        position = end
    pieces.append(text[position:])
    return "".join(pieces), f"{flop} SI moved from {scan_in} to {tie}, {plain(following[0])} SI from {scan_out} to {scan_in}"


# NETLIST

def statements(text):
    """[(start, end, master, name)] of the instance statements of a flat netlist."""
    found = []
    for match in re.finditer(r"[^;]+;", text):
        head = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", match[0])
        if head and head[1] not in ("module", "assign"):
            found.append((match.start(), match.end(), head[1], plain(head[2])))
    return found


def pin_net(statement, pin):
    match = re.search(PIN.format(pin=pin), statement)
    return match[2] if match else None


def set_pin(statement, pin, raw):
    moved, count = re.subn(PIN.format(pin=pin), lambda match: f"{match[1]}{raw}{match[3]}", statement, count=1)
    if count != 1:
        raise CannotPlant(f"no {pin} connection in {statement.split('(')[0].strip()}")
    return moved


def rewrite(text, changes):
    """The text with whole statements replaced, {start: (end, new text)}."""
    pieces, position = [], 0
    for start in sorted(changes):
        end, new = changes[start]
        pieces += [text[position:start], new]
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def raw_net(raw):
    # An escaped name ends at white space.
    raw = raw.strip()
    return raw + " " if raw.startswith("\\") else raw


def unlink_netlist(text, flop, tie):
    cells = statements(text)
    by_name = {name: (start, end, master) for start, end, master, name in cells}
    if flop not in by_name or not by_name[flop][2].startswith("SDFH"):
        raise CannotPlant(f"{flop} is no scan flop of the netlist")
    start, end, _ = by_name[flop]
    scan_in, scan_out = pin_net(text[start:end], "SI"), pin_net(text[start:end], "QN")
    if scan_in is None or scan_out is None:
        raise CannotPlant(f"{flop} has no SI or QN net")
    ties = {plain(pin_net(text[begin:stop], pin) or ""): name for begin, stop, master, name in cells
            for pin in ("L", "H") if master.startswith(("TIELO", "TIEHI"))}
    if tie not in ties:
        raise CannotPlant(f"no tie cell drives a net {tie}")
    if plain(scan_in) in ties:
        raise CannotPlant(f"{flop} SI is on the tie net {plain(scan_in)}, so it is on no chain")
    following = [(begin, stop, name) for begin, stop, master, name in cells
                 if master.startswith("SDFH") and plain(pin_net(text[begin:stop], "SI") or "") == plain(scan_out)]
    if len(following) != 1:
        raise CannotPlant(f"{flop} QN reaches {len(following)} scan inputs on {plain(scan_out)}, not one")
    begin, stop, name = following[0]
    changes = {start: (end, set_pin(text[start:end], "SI", raw_net(tie))),
               begin: (stop, set_pin(text[begin:stop], "SI", raw_net(scan_in)))}
    return rewrite(text, changes), f"{flop} SI moved from {plain(scan_in)} to {tie}, {name} SI from {plain(scan_out)} to {plain(scan_in)}"


def clock_netlist(text, gate, flops):
    """The netlist with the flops clocked by the gate's gated clock."""
    cells = {name: (start, end, master) for start, end, master, name in statements(text)}
    if gate not in cells or not cells[gate][2].startswith("ICG"):
        raise CannotPlant(f"{gate} is no clock gate of the netlist")
    gated = pin_net(text[cells[gate][0]:cells[gate][1]], "GCLK")
    if gated is None:
        raise CannotPlant(f"{gate} GCLK is on no net")
    changes, notes = {}, []
    for flop in flops:
        if flop not in cells or not cells[flop][2].startswith("SDFH"):
            raise CannotPlant(f"{flop} is no scan flop of the netlist")
        start, end, _ = cells[flop]
        clock = pin_net(text[start:end], "CLK")
        if clock is None:
            raise CannotPlant(f"{flop} CLK is on no net")
        if plain(clock) == plain(gated):
            notes.append(f"{flop} CLK already on {plain(gated)}")
            continue
        changes[start] = (end, set_pin(text[start:end], "CLK", raw_net(gated)))
        notes.append(f"{flop} CLK moved from {plain(clock)} to {plain(gated)}")
    return rewrite(text, changes), ", ".join(notes)


def main():
    parser = argparse.ArgumentParser(description="Copy of a layout with a used spare cell broken, as a planted fault.")
    parser.add_argument("fault", choices=["unlink", "clock"],
                        help="unlink: the flop off its chain, its SI on the tie net; clock: the flops on the gate's gated clock")
    parser.add_argument("source", help="DEF or netlist read (unlink), netlist read (clock)")
    parser.add_argument("target", help="file written")
    parser.add_argument("--flop", action="append", required=True, help="used flop; once for unlink, once a flop for clock")
    parser.add_argument("--tie", help="tie cell's net that takes the scan input (unlink)")
    parser.add_argument("--gate", help="spare clock gate whose gated clock the flops take (clock)")
    args = parser.parse_args()

    try:
        text = Path(args.source).read_text()
        if args.fault == "unlink":
            if len(args.flop) != 1 or not args.tie:
                raise CannotPlant("unlink takes one --flop and --tie")
            edit = unlink_def if args.source.endswith(".def") else unlink_netlist
            faulty, what = edit(text, args.flop[0], args.tie)
        else:
            if not args.gate or args.source.endswith(".def"):
                raise CannotPlant("clock takes a netlist and --gate")
            faulty, what = clock_netlist(text, args.gate, args.flop)
        if faulty == text:
            raise CannotPlant("the copy equals the source")
        Path(args.target).write_text(faulty)
    except (CannotPlant, OSError) as error:
        print(f"used_fault.py: cannot plant the {args.fault} fault in {args.source}: {error}")
        return 2
    print(f"used_fault.py: {what}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
