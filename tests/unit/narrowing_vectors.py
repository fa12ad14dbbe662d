"""Write the engine bench's narrowing vectors from the model's rounding and saturation."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from dpd_fixed import hex_field, rne, rne_array, sat, sat_array  # noqa: E402


# SITES
# name: input width, shift, output width, as in the model's update steps
ROUNDED = {
    "pi":   (48, 16, 24),
    "w_hi": (32, 8, 24),
    "g":    (44, 17, 24),
    "p":    (24, 6, 18),
    "t":    (55, 25, 25),
    "P":    (44, 17, 24),
}

# Largest |g_re * e_re + g_im * e_im| of step 6, from saturated g and e
STEP6_PRODUCT = 2 * ((1 << 23) - 1) * ((1 << 17) - 1)


def model_rounded(x, shift, bits, counter):
    """sat(rne(x, shift), bits) in the array form that the update steps use."""
    value = np.array([x], dtype=object)
    return int(sat_array(rne_array(value, shift), bits, counter, "site")[0])


def model_difference(entry, t, counter):
    value = np.array([entry], dtype=object) - np.array([t], dtype=object)
    return int(sat_array(value, 25, counter, "site")[0])


def model_coefficient(w, product, counter):
    value = np.array([w], dtype=object) + rne_array(np.array([product], dtype=object), 12)
    return int(sat_array(value, 32, counter, "site")[0])


# INPUTS
def rounded_inputs(width, shift, bits):
    top = (1 << (bits - 1)) - 1
    step = 1 << shift
    half = step >> 1
    even = 0x5A5A5A5A5A5A5A5A & ((1 << (bits - 3)) - 2)
    odd = even + 1
    ones = (1 << (bits - 2)) - 1
    return [
        ("pos_exact_top", top * step),
        ("pos_last", top * step + half - 1),
        ("pos_first_clip", top * step + half),
        ("pos_clip_exact", (top + 1) * step),
        ("pos_max_input", (1 << (width - 1)) - 1),
        ("neg_exact_top", -top * step),
        ("neg_last", -top * step - half + 1),
        ("neg_first_clip", -top * step - half),
        ("neg_clip_exact", -(top + 1) * step),
        ("neg_min_input", -(1 << (width - 1))),
        ("tie_half", half),
        ("tie_one_and_half", 3 * half),
        ("tie_minus_half", -half),
        ("tie_minus_one_and_half", -3 * half),
        ("tie_pos_to_even_below", even * step + half),
        ("tie_pos_to_even_above", odd * step + half),
        ("tie_neg_to_even_above", -(even * step + half)),
        ("tie_neg_to_even_below", -(odd * step + half)),
        ("tie_carry", ones * step + half),
        ("near_pos_tie_below", even * step + half - 1),
        ("near_pos_tie_above", even * step + half + 1),
        ("near_neg_tie_above", -(odd * step + half) + 1),
        ("near_neg_tie_below", -(odd * step + half) - 1),
        ("mid_zero", 0),
        ("mid_minus_lsb", -1),
    ]


def difference_inputs():
    top24 = (1 << 23) - 1
    top25 = (1 << 24) - 1
    return [
        ("pos_exact_top", top24, top24 - top25),
        ("pos_first_clip", top24, top24 - top25 - 1),
        ("pos_max_input", top24, -(1 << 24)),
        ("neg_exact_top", -top24, top25 - top24),
        ("neg_first_clip", -top24, top25 - top24 + 1),
        ("neg_min_input", -(1 << 23), top25),
        ("mid_positive", 0x2A5A5A, -0x35A5A5),
        ("mid_negative", -0x2A5A5A, 0x35A5A5),
        ("mid_zero", 0x123456, 0x123456),
    ]


def coefficient_inputs():
    top = (1 << 31) - 1
    step = 1 << 12
    half = step >> 1
    return [
        ("pos_exact_top", top - 1, step),
        ("pos_tie_stays", top, half),
        ("pos_first_clip", top, step),
        ("pos_tie_clip", top, 3 * half),
        ("pos_max_input", top, STEP6_PRODUCT),
        ("neg_exact_top", -top + 1, -step),
        ("neg_tie_stays", -top, -half),
        ("neg_first_clip", -top, -step),
        ("neg_tie_clip", -top, -3 * half),
        ("neg_max_input", -top, -STEP6_PRODUCT),
        ("neg_min_input", -(1 << 31), 0),
        ("tie_half", 0, half),
        ("tie_one_and_half", 0, 3 * half),
        ("tie_minus_half", 0, -half),
        ("tie_minus_one_and_half", 0, -3 * half),
        ("tie_pos_to_even_below", 0x1234567, 0x2468 * step + half),
        ("tie_pos_to_even_above", -0x1234567, 0x2469 * step + half),
        ("tie_neg_to_even_above", 0x7654321, -(0x2468 * step + half)),
        ("tie_neg_to_even_below", -0x7654321, -(0x2469 * step + half)),
        ("near_pos_tie_below", 0, 0x2468 * step + half - 1),
        ("near_pos_tie_above", 0, 0x2468 * step + half + 1),
        ("near_neg_tie_above", 0, -(0x2469 * step + half) + 1),
        ("near_neg_tie_below", 0, -(0x2469 * step + half) - 1),
    ]


# CHECKS OF THE VECTORS
# Each label must hold for its value, so that a vector named for a clip or a
# tie really is one.
def check_label(site, label, clipped, remainder, half):
    clip_expected = "clip" in label or label.endswith("max_input") or label.endswith("min_input")
    assert clipped == clip_expected, "%s %s: clipped %s" % (site, label, clipped)
    if label.startswith(("tie", "pos_tie", "neg_tie")):
        assert remainder == half, "%s %s is no tie" % (site, label)
    if label.startswith("near"):
        assert remainder != half, "%s %s is a tie" % (site, label)


def rounded_lines(site, width, shift, bits):
    lines = []
    for label, x in rounded_inputs(width, shift, bits):
        # Where the input is too narrow to hold an exact clip, that vector is left out
        if not -(1 << (width - 1)) <= x < 1 << (width - 1):
            continue
        counter = {}
        want = model_rounded(x, shift, bits, counter)
        assert want == sat(rne(x, shift), bits), "%s %s: scalar and array forms differ" % (site, label)
        remainder = x & ((1 << shift) - 1)
        check_label(site, label, "site" in counter, remainder, 1 << (shift - 1))
        lines.append((site, label, hex_field(x, width), "0", hex_field(want, bits)))
    return lines


def difference_lines():
    lines = []
    for label, entry, t in difference_inputs():
        assert -(1 << 23) <= entry < 1 << 23 and -(1 << 24) <= t < 1 << 24
        counter = {}
        want = model_difference(entry, t, counter)
        assert want == sat(entry - t, 25)
        check_label("u", label, "site" in counter, None, None)
        lines.append(("u", label, hex_field(entry, 24), hex_field(t, 25), hex_field(want, 25)))
    return lines


def coefficient_lines():
    lines = []
    for label, w, product in coefficient_inputs():
        assert -(1 << 31) <= w < 1 << 31 and abs(product) <= STEP6_PRODUCT
        counter = {}
        want = model_coefficient(w, product, counter)
        assert want == sat(w + rne(product, 12), 32)
        check_label("w", label, "site" in counter, product & 0xFFF, 0x800)
        lines.append(("w", label, hex_field(w, 32), hex_field(product, 44), hex_field(want, 32)))
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = []
    for site in ("t", "P", "g", "w_hi", "pi", "p"):
        lines += rounded_lines(site, *ROUNDED[site])
    lines += difference_lines()
    lines += coefficient_lines()

    with open(args.out, "w") as stream:
        stream.write("# generated by tests/unit/narrowing_vectors.py from the model's rne and sat\n")
        stream.write("# site label input_a input_b model (hex, two's complement at each width)\n")
        for line in lines:
            stream.write(" ".join(line) + "\n")
    print("%d narrowing vectors over %d sites" % (len(lines), len({line[0] for line in lines})))


if __name__ == "__main__":
    main()
