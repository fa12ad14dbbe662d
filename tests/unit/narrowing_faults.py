"""Plant one narrowing fault in a copy of the RTL, and judge the bench run against it."""

import argparse
import os
import re
import sys


# FAULTS
# site: RTL file and function of its saturation, and of its rounding
SITES = {
    "t":    ("rtl/dpd_lane.sv", "narrow_t", "narrow_t"),
    "u":    ("rtl/dpd_lane.sv", "narrow_u", None),
    "P":    ("rtl/dpd_lane.sv", "narrow_entry", "narrow_entry"),
    "g":    ("rtl/dpd_lane.sv", "narrow_g", "narrow_g"),
    "w":    ("rtl/dpd_hub.sv", "add_w", "narrow_delta"),
    "w_hi": ("rtl/dpd_hub.sv", "narrow_w", "narrow_w"),
    "pi":   ("rtl/dpd_lane.sv", "narrow_pi", "narrow_pi"),
    "p":    ("rtl/dpd_lane.sv", "narrow_p", "narrow_p"),
}
ROUNDING_FILE = {"narrow_delta": "rtl/dpd_lane.sv"}

# kind: label prefix of the vectors that must catch it
KINDS = {"pos": "pos_", "neg": "neg_", "even": "tie_"}


def fault_list():
    names = []
    for site, (_, _, rounding) in SITES.items():
        for kind in KINDS:
            if kind != "even" or rounding:
                names.append("%s-%s" % (site, kind))
    return names


def parse(fault):
    site, _, kind = fault.rpartition("-")
    if site not in SITES or kind not in KINDS or fault not in fault_list():
        sys.exit("unknown fault %s (known: %s)" % (fault, " ".join(fault_list())))
    return site, kind


def function_body(text, name):
    pattern = re.compile(r"function automatic [^\n]*\b%s\(.*?endfunction" % name, re.S)
    found = list(pattern.finditer(text))
    if len(found) != 1:
        sys.exit("function %s found %d times" % (name, len(found)))
    return found[0]


def replace_once(body, pattern, replacement, what):
    changed, count = re.subn(pattern, replacement, body)
    if count != 1:
        sys.exit("%s: %d matches" % (what, count))
    return changed


# PATCH
# Saturation is taken out by deleting its clip line and return. Round half
# to even becomes round half up by dropping the sticky and odd terms.
def patch(fault, file_list, out):
    site, kind = parse(fault)
    rtl, saturation, rounding = SITES[site]
    if kind == "even":
        rtl = ROUNDING_FILE.get(rounding, rtl)
        name = rounding
    else:
        name = saturation
    text = open(rtl).read()
    match = function_body(text, name)
    body = match.group(0)
    if kind == "pos":
        body = replace_once(body, r"\n[ \t]*if \(\w+ > [^\n]*\)\n[ \t]*return [^\n]*;", "", fault)
    elif kind == "neg":
        body = replace_once(body, r"\n[ \t]*if \(\w+ < -[^\n]*\)\n[ \t]*return [^\n]*;", "", fault)
    else:
        body = replace_once(body, r"round_up = (\w+\[\d+\]) & \([^;]*\);", r"round_up = \1;", fault)
    patched = os.path.join(out, os.path.basename(rtl))
    with open(patched, "w") as stream:
        stream.write(text[:match.start()] + body + text[match.end():])

    lines = open(file_list).read().split("\n")
    if lines.count(rtl) != 1:
        sys.exit("%s is not listed once in %s" % (rtl, file_list))
    lines[lines.index(rtl)] = patched
    with open(os.path.join(out, "engine.f"), "w") as stream:
        stream.write("\n".join(lines))

    print("fault %s: %s in %s" % (fault, name, patched))
    print(body)


# VERDICT
# A fault is caught only if the run failed, its own site has a wrong count,
# and a vector of the expected kind is among the mismatches. A run that fails
# for another reason (a build error, a lost vector file) is not a catch.
def verdict(fault, log, status):
    site, kind = parse(fault)
    text = open(log).read() if os.path.exists(log) else ""
    summary = re.search(r"^narrowing %s: (\d+) vectors, (\d+) wrong$" % re.escape(site), text, re.M)
    labels = re.findall(r"^narrowing %s (\w+): " % re.escape(site), text, re.M)
    others = [line for line in re.findall(r"^narrowing (\S+): \d+ vectors, [1-9]\d* wrong$", text, re.M)
              if line != site]
    kind_hits = [label for label in labels if label.startswith(KINDS[kind])]
    caught = (status != 0 and "ENGINE UNIT PASS" not in text and summary is not None
              and int(summary.group(2)) > 0 and kind_hits)
    if summary:
        detail = "%s of %s %s vectors wrong (%s)" % (summary.group(2), summary.group(1), site, " ".join(labels))
    else:
        detail = "no summary line for %s" % site
    if others:
        detail += "; other sites wrong: %s" % " ".join(others)
    print("fault %s: %s, exit %d, %s" % (fault, "caught" if caught else "MISSED", status, detail))
    return 0 if caught else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("patch", "verdict", "list"))
    parser.add_argument("--fault")
    parser.add_argument("--list", help="file list of the bench")
    parser.add_argument("--out", help="folder of the patched copy")
    parser.add_argument("--log")
    parser.add_argument("--status", type=int)
    args = parser.parse_args()
    if args.action == "list":
        print(" ".join(fault_list()))
        return 0
    if args.action == "patch":
        patch(args.fault, args.list, args.out)
        return 0
    return verdict(args.fault, args.log, args.status)


if __name__ == "__main__":
    sys.exit(main())
