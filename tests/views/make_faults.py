#!/usr/bin/env python3
import argparse
import os
import re
import sys

# Each fault: the file it changes and the line that the check must print.
FAULTS = {
    "pin_moved": ("dpd_adapter.lef", r"^FAIL pin cap0_tvalid: LEF M6 \(0 [0-9.]+ 0\.069 [0-9.]+\) against DEF M6"),
    "strap_dropped": ("dpd_adapter.lef", r"^FAIL supply VDD: DEF strap \(136\.28 "),
    "obstruction_hole": ("dpd_adapter.lef", r"^FAIL obstruction M3: 2 rectangles"),
    "setup_edited": ("dpd_adapter_slow.lib", r"^FAIL slow bare +setup +cap0_tvalid +rise "),
    "output_edited": ("dpd_adapter_fast.lib", r"^FAIL fast bare +clk-to-out max +cap0_tready +rise "),
    "missing_lib": ("dpd_adapter_typical.lib", r"dpd_adapter_typical\.lib is missing"),
    "unparsed_line": ("dpd_adapter.lef", r"^FAIL .*dpd_adapter\.lef:[0-9]+: line not understood: PROPERTY"),
    # Caught only against a reference LEF
    "obstruction_added": ("dpd_adapter.lef", r"^FAIL abstract differs from the reference LEF: obstruction M8 has 2 rectangles"),
}


def replace_once(text, pattern, replacement, flags=0):
    match = re.search(pattern, text, flags)
    if not match:
        sys.exit(f"make_faults: {pattern!r} not found")
    return text[:match.start()] + match.expand(replacement) + text[match.end():]


def pin_block(text, name):
    start = text.index(f'    pin("{name}") {{')
    end = text.index('\n    pin("', start + 1)
    return start, end


def edit(fault, text):
    if fault == "pin_moved":
        # One pin moved up by two M6 tracks (0.128 um) along its edge
        match = re.search(r"PIN cap0_tvalid\n(?:.*\n)*?\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;", text)
        if not match:
            sys.exit("make_faults: pin cap0_tvalid not found")
        moved = f"{float(match.group(2)) + 0.128:.3f} {match.group(3)} {float(match.group(4)) + 0.128:.3f}"
        return text[:match.start(2)] + moved + text[match.end(4):]
    if fault == "strap_dropped":
        return replace_once(text, r"\n\s+RECT\s+136\.28 2\.151 136\.96 130\.149 ;", "")
    if fault == "obstruction_hole":
        return replace_once(text, r"(LAYER M3 ;\n)(\s+)RECT\s+0 0 264\.6 132\.3 ;",
                            r"\1\2RECT 0 0 100 132.3 ;\n\2RECT 110 0 264.6 132.3 ;")
    if fault == "obstruction_added":
        return replace_once(text, r"(LAYER M8 ;\n)(\s+)(RECT\s+0 0 264\.6 132\.3 ;\n)", r"\1\2\3\2RECT 0 0 20 20 ;\n")
    if fault == "unparsed_line":
        return replace_once(text, r"(PIN cap0_tvalid\n)", r"\1    PROPERTY pinAccess 1 ;\n")
    if fault == "setup_edited":
        # The setup arc's first entry, read at zero slews, 20 ps longer
        start, end = pin_block(text, "cap0_tvalid")
        block = text[start:end]
        setup = re.search(r'timing_type : setup_rising;\s+rise_constraint\(\w+\) \{\s+values\("(-?[0-9.]+),', block)
        if not setup:
            sys.exit("make_faults: setup arc of cap0_tvalid not found")
        value = float(setup.group(1)) + 20.0
        block = block[:setup.start(1)] + f"{value:.2f}" + block[setup.end(1):]
        return text[:start] + block + text[end:]
    if fault == "output_edited":
        # The late clock-to-output arc (the group without sdf_cond), 15 ps longer
        start, end = pin_block(text, "cap0_tready")
        block = text[start:end]
        late = re.search(r'timing_type : rising_edge;\n\s+cell_rise\(\w+\) \{\n\s+values\("([0-9.]+),', block)
        if not late:
            sys.exit("make_faults: late arc of cap0_tready not found")
        value = float(late.group(1)) + 15.0
        block = block[:late.start(1)] + f"{value:.2f}" + block[late.end(1):]
        return text[:start] + block + text[end:]
    sys.exit(f"make_faults: no fault {fault}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("fault", choices=sorted(FAULTS))
    args = parser.parse_args()

    target, expected = FAULTS[args.fault]
    os.makedirs(args.out, exist_ok=True)
    for name in sorted(os.listdir(args.views)):
        source = os.path.abspath(os.path.join(args.views, name))
        link = os.path.join(args.out, name)
        if os.path.lexists(link):
            os.remove(link)
        if name == target:
            continue
        os.symlink(source, link)
    if args.fault != "missing_lib":
        with open(os.path.join(args.views, target)) as handle:
            text = handle.read()
        with open(os.path.join(args.out, target), "w") as handle:
            handle.write(edit(args.fault, text))
    with open(os.path.join(args.out, "expected.txt"), "w") as handle:
        handle.write(expected + "\n")


if __name__ == "__main__":
    main()
