"""Vectoring and rotation CORDICs of the basis generator."""

import math

from dpd_fixed import rne, sat, usat


ITERATIONS = 14
DATA_BITS = 20

ANGLE = [round(math.atan(2.0 ** -i) * 2 ** 16 / (2 * math.pi)) for i in range(ITERATIONS)]
GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(ITERATIONS))
KINV = round(2 ** 16 / GAIN)
START = round(2 ** 18 / GAIN)


def _check_width(*values):
    limit = 1 << (DATA_BITS - 1)
    for value in values:
        assert -limit <= value < limit, "CORDIC data path overflow"


def vectoring(y_re, y_im):
    """Return the magnitude a (unsigned Q1.16) and angle theta (2pi / 2**16)."""

    # Zero sample: the iterations would leave z at the sum of the angles,
    # but the specification asks for angle 0 here.
    if y_re == 0 and y_im == 0:
        return 0, 0

    x = y_re * 4
    y = y_im * 4
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << 15

    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE[i]
        _check_width(x, y)

    magnitude = usat(rne(x * KINV, 17), 17)
    return magnitude, z % (1 << 16)


def rotation(theta):
    """Return the phasor (Q2.16 pair) of an angle in units of 2pi / 2**16."""
    t = theta - (1 << 16) if theta >= 1 << 15 else theta

    # Quadrant fold
    if t >= 1 << 14:
        x = -START
        t -= 1 << 15
    elif t < -(1 << 14):
        x = -START
        t += 1 << 15
    else:
        x = START
    y = 0

    for i in range(ITERATIONS):
        if t >= 0:
            x, y, t = x - (y >> i), y + (x >> i), t - ANGLE[i]
        else:
            x, y, t = x + (y >> i), y - (x >> i), t + ANGLE[i]
        _check_width(x, y)

    return sat(rne(x, 2), 18), sat(rne(y, 2), 18)
