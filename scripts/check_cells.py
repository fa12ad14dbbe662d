#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SLVT_LIMIT = 0.32
GATED_LEAST = 0.90
MACROS = ("fakeram", "fakeregfile")
OUTPUTS = ("Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")


def statements(text):
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    return [part for part in body.split(";") if part.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--out", help="file for the figures")
    args = parser.parse_args()

    path = Path(args.netlist)
    if not path.is_file():
        sys.exit(f"check_cells: {path} is missing")

    # INSTANCES
    cells = {}
    pins = {}
    for statement in statements(path.read_text()):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("input", "output", "inout", "wire", "assign"):
            continue
        master, name, body = match.groups()
        cells[name] = master
        pins[name] = {pin: (net or "").strip() for pin, net in CONNECTION.findall(body)}
    standard = {name: master for name, master in cells.items() if not master.startswith(MACROS)}
    if not standard:
        sys.exit(f"check_cells: no cells read from {path}")

    # THRESHOLD SHARE
    slvt = sum(1 for master in standard.values() if master.endswith("_SL"))
    slvt_share = slvt / len(standard)

    # CLOCK GATING
    # Each flop's clock is traced back through buffers and inverters; it is
    # gated when a clock gate drives that path.
    driver = {}
    for name, connections in pins.items():
        for pin, net in connections.items():
            if pin in OUTPUTS and net:
                driver[net] = name

    def gated(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return False
            master = cells[source]
            if master.startswith("ICG"):
                return True
            if not master.startswith(("BUF", "INV", "HB")):
                return False
            net = pins[source].get("A", "")
        return False

    flops = [name for name, master in standard.items() if master.startswith(("DFF", "SDF", "ASYNC_DFF"))]
    if not flops:
        sys.exit(f"check_cells: no flops found in {path}")
    gated_count = sum(1 for name in flops if gated(pins[name].get("CLK", "")))
    gated_share = gated_count / len(flops)

    by_vt = defaultdict(int)
    for master in standard.values():
        by_vt[master.rsplit("_", 1)[-1]] += 1
    lines = [
        f"cells {len(standard)}",
        *(f"cells_{vt} {count}" for vt, count in sorted(by_vt.items())),
        f"slvt_share {100 * slvt_share:.1f} % (limit {100 * SLVT_LIMIT:.0f} %)",
        f"flops {len(flops)}",
        f"flops_gated {gated_count}",
        f"gated_share {100 * gated_share:.1f} % (least {100 * GATED_LEAST:.0f} %)",
    ]
    failed = []
    if slvt_share > SLVT_LIMIT:
        failed.append("SLVT share over its limit")
    if gated_share < GATED_LEAST:
        failed.append("too few flops behind clock gates")
    lines.append(f"check_cells: {'FAIL: ' + ', '.join(failed) if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    print(text, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
