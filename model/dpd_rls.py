"""One RLS update of one band, steps 1 to 6 of the specification."""

import numpy as np

from dpd_basis import CROSS_TERMS, TERMS
from dpd_fixed import count_sat, rne, rne_array, rne_div, sat_array, usat


ONE = 1 << 20
CEILING = 1 << 22
UNITY_LAMBDA = 1 << 15
UNITY_INV_LAMBDA = 1 << 17
SEED = [rne_div(1 << 24, 129 + 2 * i) for i in range(64)]

CROSS = np.zeros(TERMS, dtype=bool)
CROSS[list(CROSS_TERMS)] = True
CROSS_BLOCK = np.outer(CROSS, CROSS)
COUPLING = np.logical_xor.outer(CROSS, CROSS)


def inverse_lambda(lambda_code):
    return rne_div(1 << 32, lambda_code)


def count_usat(value, n, counter, name):
    result = usat(value, n)
    if counter is not None and result != value:
        counter[name] = counter.get(name, 0) + 1
    return result


def reciprocal(den, counter=None):
    """Return r = 1 / den (unsigned Q1.17) and the intermediate values."""
    k = den.bit_length() - 1
    assert 19 <= k <= 31, "den out of range"
    m24 = (den << (31 - k)) >> 8
    y = SEED[(m24 >> 17) & 63]
    steps = [y]

    for _ in range(2):
        t = rne(m24 * y, 23)
        u = (1 << 18) - t
        y = count_usat(rne(y * u, 17), 18, counter, "y")
        steps.append(y)

    if k == 19:
        r = count_usat(y * 2, 18, counter, "r")
    else:
        r = count_usat(rne(y, k - 20), 18, counter, "r")
    return r, dict(k=k, m24=m24, y=steps)


class BandState:
    """P and w of one band."""

    def __init__(self, dtype):
        self.dtype = dtype
        self.initialize()

    def initialize(self):
        self.p_re = np.zeros((TERMS, TERMS), dtype=self.dtype)
        self.p_im = np.zeros((TERMS, TERMS), dtype=self.dtype)
        for i in range(TERMS):
            self.p_re[i, i] = ONE
        self.w_re = np.zeros(TERMS, dtype=self.dtype)
        self.w_im = np.zeros(TERMS, dtype=self.dtype)


class Rls:
    """Steps 1 to 6 on object arrays (exact) or int64 arrays (fast).

    Every operand of a product is the output of a saturation, so the widest
    intermediate is r * q in step 5 at 18 + 36 bits, and int64 cannot
    overflow. The exact and fast forms are compared in the model checks.
    """

    def __init__(self, dtype=object):
        self.dtype = dtype

    def ceiling(self, state):
        return bool(np.any(state.p_re.diagonal() > CEILING))

    def hold_cross(self, old_re, old_im, new_re, new_im):
        new_re[CROSS_BLOCK] = old_re[CROSS_BLOCK]
        new_im[CROSS_BLOCK] = old_im[CROSS_BLOCK]
        new_re[COUPLING] = 0
        new_im[COUPLING] = 0

    def step5(self, state, p_re, p_im, g_re, g_im, r, inv_lambda, counter):
        q_re = np.multiply.outer(p_re, p_re) + np.multiply.outer(p_im, p_im)
        q_im = np.multiply.outer(p_im, p_re) - np.multiply.outer(p_re, p_im)
        t_re = sat_array(rne_array(r * q_re, 25), 25, counter, "t")
        t_im = sat_array(rne_array(r * q_im, 25), 25, counter, "t")
        u_re = sat_array(state.p_re - t_re, 25, counter, "u")
        u_im = sat_array(state.p_im - t_im, 25, counter, "u")
        new_re = sat_array(rne_array(u_re * inv_lambda, 17), 24, counter, "P")
        new_im = sat_array(rne_array(u_im * inv_lambda, 17), 24, counter, "P")
        return new_re, new_im

    def update(self, state, phi_re, phi_im, d, lambda_code, inv_lambda, held, counter=None):
        dtype = self.dtype
        f_re = np.array(phi_re, dtype=dtype)
        f_im = np.array(phi_im, dtype=dtype)
        limit = 1 << 17
        assert all(-limit < v < limit for v in list(phi_re) + list(phi_im)), "phi out of range"

        at_ceiling = self.ceiling(state)
        if at_ceiling:
            lambda_eff, inv_lambda_eff = UNITY_LAMBDA, UNITY_INV_LAMBDA
        else:
            lambda_eff, inv_lambda_eff = lambda_code, inv_lambda

        # Step 1
        acc_re = state.p_re.dot(f_re) - state.p_im.dot(f_im)
        acc_im = state.p_re.dot(f_im) + state.p_im.dot(f_re)

        # While the other band is silent the coupling entries are read as
        # zero, so pi_X = 0 and w_X holds already in the first such update,
        # when those entries have not yet been written as zero.
        if held:
            acc_re[CROSS] = 0
            acc_im[CROSS] = 0

        pi_re = sat_array(rne_array(acc_re, 16), 24, counter, "pi")
        pi_im = sat_array(rne_array(acc_im, 16), 24, counter, "pi")

        # Step 2
        w_hi_re = sat_array(rne_array(state.w_re, 8), 24, counter, "w_hi")
        w_hi_im = sat_array(rne_array(state.w_im, 8), 24, counter, "w_hi")
        yhat_re = rne(int(np.sum(w_hi_re * f_re + w_hi_im * f_im)), 16)
        yhat_im = rne(int(np.sum(w_hi_re * f_im - w_hi_im * f_re)), 16)
        e_re = count_sat(2 * d[0] - yhat_re, 18, counter, "e")
        e_im = count_sat(2 * d[1] - yhat_im, 18, counter, "e")

        # Step 3
        alpha_raw = rne(int(np.sum(f_re * pi_re + f_im * pi_im)), 16)
        alpha = max(0, alpha_raw)
        assert alpha < 1 << 31, "alpha out of range"
        den = lambda_eff * 32 + alpha
        r, recip = reciprocal(den, counter)

        # Step 4
        g_re = sat_array(rne_array(r * pi_re, 17), 24, counter, "g")
        g_im = sat_array(rne_array(r * pi_im, 17), 24, counter, "g")

        # Step 5
        p_re = sat_array(rne_array(pi_re, 6), 18, counter, "p")
        p_im = sat_array(rne_array(pi_im, 6), 18, counter, "p")
        new_re, new_im = self.step5(state, p_re, p_im, g_re, g_im, r, inv_lambda_eff, counter)
        if held:
            self.hold_cross(state.p_re, state.p_im, new_re, new_im)

        # Step 6
        ge_re = g_re * e_re + g_im * e_im
        ge_im = g_im * e_re - g_re * e_im
        w_re = sat_array(state.w_re + rne_array(ge_re, 12), 32, counter, "w")
        w_im = sat_array(state.w_im + rne_array(ge_im, 12), 32, counter, "w")

        state.p_re, state.p_im = new_re, new_im
        state.w_re, state.w_im = w_re, w_im

        return dict(
            ceiling=at_ceiling, held=held,
            lambda_eff=lambda_eff, inv_lambda_eff=inv_lambda_eff,
            phi=(f_re, f_im), d=d, pi=(pi_re, pi_im), w_hi=(w_hi_re, w_hi_im),
            yhat=(yhat_re, yhat_im), e=(e_re, e_im),
            alpha_raw=alpha_raw, alpha=alpha, den=den, r=r, recip=recip,
            g=(g_re, g_im), p=(p_re, p_im), w=(w_re, w_im),
        )
