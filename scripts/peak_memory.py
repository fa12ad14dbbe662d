#!/usr/bin/env python3

import argparse
import os
import subprocess
import sys
import time
from pathlib import Path


def tree_rss_kb(root):
    """Resident memory of a process and all its descendants, in kB."""
    children = {}
    rss = {}
    for entry in Path("/proc").iterdir():
        if not entry.name.isdigit():
            continue
        try:
            fields = (entry / "stat").read_text().rsplit(")", 1)[1].split()
            status = (entry / "status").read_text()
        except OSError:
            continue
        children.setdefault(int(fields[1]), []).append(int(entry.name))
        for line in status.splitlines():
            if line.startswith("VmRSS:"):
                rss[int(entry.name)] = int(line.split()[1])
    total, queue = 0, [root]
    while queue:
        pid = queue.pop()
        total += rss.get(pid, 0)
        queue += children.get(pid, [])
    return total


def main():
    parser = argparse.ArgumentParser(description="Runs a command and records its wall time and the peak resident memory of its process tree.")
    parser.add_argument("--out", required=True, help="file for the figures")
    parser.add_argument("--label", required=True)
    parser.add_argument("--every", type=float, default=2.0, help="seconds between samples")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("peak_memory.py: no command")

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kb(process.pid))
        time.sleep(args.every)
    wall = time.time() - start
    status = process.returncode

    # The samples miss what lives shorter than their interval, so the peak
    # is a lower bound.
    line = f"{args.label}: wall {wall:.0f} s, peak resident memory {peak / 1048576:.1f} GB, exit status {status}\n"
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "a") as out:
        out.write(line)
    sys.stdout.write(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
