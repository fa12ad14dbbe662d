"""Rounding, saturation and hex helpers shared by every part of the model."""

import numpy as np


# SCALAR FORMS

def rne(x, s):
    if s == 0:
        return x
    q = x >> s
    rem = x - (q << s)
    half = 1 << (s - 1)
    if rem > half or (rem == half and q & 1):
        q += 1
    return q


def sat(x, n):
    top = (1 << (n - 1)) - 1
    return max(-top, min(top, x))


def usat(x, n):
    return max(0, min((1 << n) - 1, x))


def rne_div(num, den):
    """Quotient num / den rounded to nearest, ties to even, for den > 0."""
    q, rem = divmod(num, den)
    if 2 * rem > den or (2 * rem == den and q & 1):
        q += 1
    return q


# ARRAY FORMS

# These take int64 or object arrays. With object arrays every element is a
# Python integer, so the result is exact whatever the width.

def rne_array(x, s):
    if s == 0:
        return x
    q = x >> s
    rem = x - (q << s)
    half = 1 << (s - 1)
    up = (rem > half) | ((rem == half) & ((q & 1) == 1))
    return q + up.astype(x.dtype)


def sat_array(x, n, counter=None, name=None):
    top = (1 << (n - 1)) - 1
    if counter is not None:
        hits = int(np.count_nonzero((x > top) | (x < -top)))
        if hits:
            counter[name] = counter.get(name, 0) + hits
    return np.minimum(np.maximum(x, -top), top)


def count_sat(value, n, counter, name):
    top = (1 << (n - 1)) - 1
    result = max(-top, min(top, value))
    if counter is not None and result != value:
        counter[name] = counter.get(name, 0) + 1
    return result


# HEX TEXT

def hex_field(value, bits):
    digits = (bits + 3) // 4
    return format(int(value) & ((1 << bits) - 1), "0%dX" % digits)


def signed_field(word, bits):
    word &= (1 << bits) - 1
    if word >> (bits - 1):
        word -= 1 << bits
    return word
