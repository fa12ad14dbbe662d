#!/usr/bin/env python3

import argparse
import glob
import os
import sys


def quoted(items):
    return "[" + ", ".join("'%s'" % item for item in items) + "]"


def liberty_files(lib_dir):
    # Same libraries as synthesis: LVT and SLVT in full, RVT for the clock
    # gate and the port driver, then the macros.
    files = []
    for vt in ("LVT", "SLVT"):
        found = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_%s_SS_nldm_2*.lib*" % vt)))
        if not found:
            sys.exit("job.py: no %s libraries under %s" % (vt, lib_dir))
        files += found
    files += [os.path.join(lib_dir, name) for name in (
        "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
        "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
        "fakeram_256x128.lib",
        "fakeram7_64x28.lib",
        "fakeregfile_128x64.lib",
    )]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit("job.py: libraries missing: %s" % " ".join(missing))
    return files


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir", required=True, help="folder the check runs in")
    parser.add_argument("--golden", required=True, help="reference, relative to the run folder")
    parser.add_argument("--netlist", required=True, help="netlist, relative to the run folder")
    parser.add_argument("--hints", action="append", default=[], help="hint folder, relative to the run folder")
    parser.add_argument("--name", required=True, help="stem of the job, report and log")
    parser.add_argument("--scan", action="store_true", help="the netlist holds the scan chains")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM"))
    args = parser.parse_args()

    # The checker refuses a path through a symbolic link and inputs in its
    # own folder, so every input must lie in a real folder below it.
    run_dir = os.path.realpath(args.run_dir)
    inputs = [args.golden, args.golden + ".boxes", args.netlist] + args.hints
    for name in inputs:
        path = os.path.join(run_dir, name)
        if not os.path.exists(path):
            sys.exit("job.py: missing input %s" % path)
        below = os.path.isdir(path) or os.path.dirname(os.path.normpath(name)) not in ("", ".")
        if not below or os.path.normpath(path) == run_dir:
            sys.exit("job.py: %s must lie in a folder below %s" % (name, run_dir))

    boxes = args.golden + ".boxes"
    lines = [
        "input_paths:",
        "  - %s" % quoted([args.golden, boxes]),
        "  - %s" % quoted([args.netlist, boxes]),
        "verilog_design1_top: 'dpd_adapter'",
        "verilog_design2_top: 'dpd_adapter'",
        "liberty_files: %s" % quoted(liberty_files(args.lib_dir)),
        "mode: replace",
        "coarse_cells: true",
        # Two asynchronous clocks, so the pulse guards are off and the
        # crossings are left to the sign-off's own check.
        "clock: ['clk', 'ring_clk']",
        "control_rule: off",
        "clock_gates: as_enables",
    ]
    if args.scan:
        lines.append("constants: {scan_en: 0}")
    if args.hints:
        lines.append("hints: %s" % quoted(args.hints))
    lines += [
        "threads: %d" % args.threads,
        "budget_wall_s: %d" % args.wall,
        "report_json: '%s.json'" % args.name,
        "log_file: '%s.log'" % args.name,
        "trace_vcd: '%s.vcd'" % args.name,
    ]
    with open(os.path.join(run_dir, args.name + ".yaml"), "w") as job:
        job.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
