#!/usr/bin/env python3

import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT..")
    stamp, inputs = Path(sys.argv[1]), sys.argv[2:]
    lines = []
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"stamp.py: input {name} is missing")
        lines.append(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}\n")
    text = "".join(lines)
    # A stage depends on its stamp, so it is redone when an input's content
    # changes, and not when a file is only touched or written again alike.
    if not stamp.is_file() or stamp.read_text() != text:
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(text)


if __name__ == "__main__":
    main()
