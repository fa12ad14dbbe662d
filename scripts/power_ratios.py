#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LIMITS = {"idle": 0.15, "quarter": 0.40}
SUSTAINED = "workload"
LENGTH = re.compile(r"^(\w+): \d+ core cycles, \d+ ring cycles, ([\d.]+) us$", re.M)
FIGURE = re.compile(r"^FIGURE (\w+) (\d+)$", re.M)


CLOCK_GATE = """// Clock gate: the enable is latched while the clock is low.
module {name} (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
  logic enable;
  always_latch
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""

DUMP = """`timescale 1ns/1ps
// Bench wrapper that dumps the design's activity for a window of the run.
module power_dump;
  dpd_adapter_tb bench ();
  string file = "activity.vcd";
  longint start_ns = 0;
  longint length_ns = 2000;
  initial begin
    void'($value$plusargs("vcd=%s", file));
    void'($value$plusargs("dump_start_ns=%d", start_ns));
    void'($value$plusargs("dump_ns=%d", length_ns));
    #(start_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(length_ns);
    $dumpoff;
  end
endmodule
"""


def write_gate_files(args, work):
    """Cell models, clock gate and wrapper, and the file list of the bench on the netlist."""
    work.mkdir(parents=True, exist_ok=True)
    reads = "; ".join(f"read_liberty -ignore_miss_func {lib}" for lib in args.libs)
    written = work / "cells_liberty.v"
    status = subprocess.run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr {written}"],
                            stdout=open(work / "cells.log", "w"), stderr=subprocess.STDOUT).returncode
    if status != 0:
        sys.exit(f"power_ratios: cell models failed, see {work / 'cells.log'}")
    models = work / "cells.v"
    models.write_text(re.sub(r"^(\s*)reg (\w+);", r"\1reg \2 = 1'b0;", written.read_text(), flags=re.M))
    # The macro models' words start at zero too: a chain that ends on a read
    # register would otherwise show an unwritten word on scan_out, which the
    # RTL ties low and the bench takes for a fault.
    macros = []
    for model in args.macro_models:
        copy = work / Path(model).name
        copy.write_text(re.sub(r"^(\s*logic\s*\[[^]]+\]\s*mem\s*\[[^]]+\])\s*;", r"\1 = '{default: '0};",
                               Path(model).read_text(), flags=re.M))
        macros.append(str(copy))
    gates = work / "clock_gates.sv"
    gates.write_text("".join(CLOCK_GATE.format(name=f"ICGx1_ASAP7_75t_{vt}") for vt in ("R", "L", "SL")))
    dump = work / "power_dump.sv"
    dump.write_text(DUMP)
    files = Path(args.gate_files)
    files.parent.mkdir(parents=True, exist_ok=True)
    # Include files are found beside the bench.
    include = "-I" + os.path.dirname(args.bench[0])
    files.write_text("\n".join([str(models), str(gates), *macros, args.netlist, include, *args.bench, str(dump)]) + "\n")


def vcd_steps_per_ns(vcd):
    """Time steps of the dump per nanosecond, from its $timescale."""
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    head = ""
    with open(vcd) as dump:
        for line in dump:
            head += line
            if "$enddefinitions" in line or len(head) > 1 << 20:
                break
    found = re.search(r"\$timescale\s+(\d+)\s*(s|ms|us|ns|ps|fs)\s+\$end", head)
    if not found:
        sys.exit(f"power_ratios: no $timescale in {vcd}")
    return 1.0 / (int(found.group(1)) * units[found.group(2)])


def run(command, log, env=None):
    with open(log, "w") as out:
        status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, env=env, shell=isinstance(command, str)).returncode
    text = Path(log).read_text()
    passed = status == 0 and "BENCH FAIL" not in text and "%Error" not in text
    return passed, text


def bench_passed(text):
    lines = text.splitlines()
    return "BENCH PASS" in lines and not any(line.startswith(("BENCH FAIL", "ERROR")) for line in lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--figures", help="judge this figures file (test, cell, macro and total watts) alone")
    parser.add_argument("--netlist", help="final netlist")
    parser.add_argument("--libs", nargs="+", help="typical Liberty of the cells")
    parser.add_argument("--macro-models", nargs="+")
    parser.add_argument("--bench", nargs="+", default=["tb/dpd_adapter_tb.sv"])
    parser.add_argument("--gate-files", help="file list that the netlist simulation reads")
    parser.add_argument("--gate-sim", help="command line of the netlist simulation")
    parser.add_argument("--window-ns", type=int, default=4500, help="activity window; the whole intervals that fit in it")
    parser.add_argument("--period-ns", default="0.851")
    parser.add_argument("--tests", nargs="+", default=["workload", "quarter", "idle"])
    parser.add_argument("--out", help="folder for logs, activity and figures")
    parser.add_argument("--pnr", help="command line of the power session")
    parser.add_argument("--db")
    parser.add_argument("--spef")
    parser.add_argument("--scope", default="power_dump/bench/dut")
    parser.add_argument("--keep", action="store_true", help="keep the activity files")
    args = parser.parse_args()
    if args.figures:
        sys.exit(judge(args.figures, None))
    missing = [name for name in ("netlist", "libs", "macro_models", "gate_files", "gate_sim", "out", "pnr", "db", "spef")
               if not getattr(args, name)]
    if missing:
        parser.error("needed without --figures: " + ", ".join("--" + name.replace("_", "-") for name in missing))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # RUN LENGTHS AND ACTIVITY
    # Each test runs twice on the netlist: once to learn its length, then
    # with the activity dumped for a window that starts halfway through the
    # training (the bench's train_from_ns and train_to_ns, with the test's name
    # in front for quarter rate), or halfway
    # through the run where it prints none, so that reset, configuration and
    # the first block stay out of the figures. Where the bench prints the
    # interval between coefficient sets (update_cycles, quarter_cycles), the
    # window spans a whole number of intervals, so that it holds the same
    # share of update and wait whatever its phase. The cell models' state
    # starts at zero, as in a two-state simulator, so that flops without a
    # reset hold no unknown value.
    write_gate_files(args, out / "gate")
    windows = {}
    for test in args.tests:
        command = f"{args.gate_sim} +test={test} +period_ns={args.period_ns} +dump_start_ns={1 << 60}"
        passed, text = run(command, out / f"{test}.length.log")
        found = {name: float(us) for name, us in LENGTH.findall(text)}
        if not passed or not bench_passed(text) or test not in found:
            sys.exit(f"power_ratios: the netlist run of {test} failed or printed no length, see {out / test}.length.log")
        figures = {name: int(value) for name, value in FIGURE.findall(text)}
        begin_ns = figures.get("train_from_ns", figures.get(f"{test}_train_from_ns", 0))
        end_ns = figures.get("train_to_ns", figures.get(f"{test}_train_to_ns", int(found[test] * 1000)))
        start_ns = (begin_ns + end_ns) // 2
        length_ns = min(args.window_ns, end_ns - start_ns)
        interval = figures.get("quarter_cycles", figures.get("update_cycles"))
        if interval:
            interval_ns = interval * float(args.period_ns)
            count = max(1, int(args.window_ns // interval_ns))
            length_ns = int(round(count * interval_ns))
            if start_ns + length_ns > end_ns:
                sys.exit(f"power_ratios: {count} intervals of {test} do not fit in its training window")
        vcd = out / f"{test}.vcd"
        vcd.unlink(missing_ok=True)
        command = (f"{args.gate_sim} +test={test} +period_ns={args.period_ns} +vcd={vcd} "
                   f"+dump_start_ns={start_ns} +dump_ns={length_ns}")
        passed, text = run(command, out / f"{test}.gate.log")
        if not passed or not bench_passed(text) or not vcd.is_file():
            sys.exit(f"power_ratios: the netlist run of {test} failed, see {out / test}.gate.log")
        # The dump's times count from the start of the run, so the power
        # session reads only the window; activity over the whole time axis
        # would be diluted by the undumped time before it.
        steps_per_ns = vcd_steps_per_ns(vcd)
        windows[test] = (int(start_ns * steps_per_ns), int((start_ns + length_ns) * steps_per_ns))
        print(f"power_ratios: {test} runs {found[test]:.3f} us, activity from {start_ns} ns for {length_ns} ns")

    # POWER
    figures = out / "power.txt"
    figures.unlink(missing_ok=True)
    env = dict(os.environ, INPUT_DB=args.db, SPEF=args.spef, CORNERS="typical", STAGE_DIR=str(out),
               POWER_DIR=str(out), POWER_TESTS=" ".join(args.tests), POWER_OUT=str(figures), ACTIVITY_SCOPE=args.scope,
               POWER_WINDOWS=" ".join(f"{test} {begin} {end}" for test, (begin, end) in windows.items()))
    status = subprocess.run(args.pnr, shell=True, env=env, stdout=open(out / "power.log", "w"), stderr=subprocess.STDOUT).returncode
    if not args.keep:
        for test in args.tests:
            (out / f"{test}.vcd").unlink(missing_ok=True)
    if status != 0 or not figures.is_file():
        sys.exit(f"power_ratios: the power session failed, see {out / 'power.log'}")
    sys.exit(judge(figures, out / "ratios.txt"))


def judge(figures, report):
    """Ratios of standard-cell power from the figures file; 1 if one is over its limit."""
    cells = {}
    for number, line in enumerate(Path(figures).read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) != 4:
            sys.exit(f"power_ratios: line {number} of {figures} is not 'test cells macros total'")
        test, cell_watts = fields[0], float(fields[1])
        cells[test] = cell_watts
    if SUSTAINED not in cells or cells[SUSTAINED] <= 0:
        sys.exit("power_ratios: no power for the sustained workload")

    # RATIOS
    failed = False
    lines = [f"{test} {1000 * watts:.3f} mW" for test, watts in cells.items()]
    for test, limit in LIMITS.items():
        if test not in cells:
            sys.exit(f"power_ratios: no power for {test}")
        ratio = cells[test] / cells[SUSTAINED]
        verdict = "PASS" if ratio <= limit else "FAIL"
        failed |= verdict == "FAIL"
        lines.append(f"{test}/{SUSTAINED} {100 * ratio:.1f} % (limit {100 * limit:.0f} %) {verdict}")
    lines.append(f"power_ratios: {'FAIL' if failed else 'PASS'}")
    if report:
        Path(report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    main()
