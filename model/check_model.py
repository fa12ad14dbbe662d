"""Checks of the model's own properties; --break plants a fault that the named check must catch."""

import argparse
import sys
import time

import numpy as np

import dpd_cases
from dpd_basis import Basis
from dpd_cases import LAMBDA_098, LAMBDA_0999, SET0, beats_of, control_writes, threshold_writes
from dpd_fixed import rne_array, sat_array
from dpd_model import Adapter, run_case
from dpd_rls import CROSS, Rls
from dpd_signals import BLOCK, Stimulus, quantize


UPDATES_PER_BAND = 20000
LONG_BLOCKS = -(-UPDATES_PER_BAND // (BLOCK - 2))
P_LIMIT = (1 << 23) - 1


# PLANTED FAULTS

class AsymmetricRls(Rls):
    """Step 5 as (P - g p^H) / lambda with g rounded first."""

    def step5(self, state, p_re, p_im, g_re, g_im, r, inv_lambda, counter):
        q_re = np.multiply.outer(g_re, p_re) + np.multiply.outer(g_im, p_im)
        q_im = np.multiply.outer(g_im, p_re) - np.multiply.outer(g_re, p_im)
        t_re = sat_array(rne_array(q_re, 14), 25)
        t_im = sat_array(rne_array(q_im, 14), 25)
        u_re = sat_array(state.p_re - t_re, 25)
        u_im = sat_array(state.p_im - t_im, 25)
        return (sat_array(rne_array(u_re * inv_lambda, 17), 24),
                sat_array(rne_array(u_im * inv_lambda, 17), 24))


class CarryBasis(Basis):
    """Tap history kept across the block boundary."""

    def start_block(self):
        pass


class NoSilenceAdapter(Adapter):
    """Silent bands still update and the cross-band terms are never held."""

    def skipped(self, band):
        return False

    def held(self, band):
        return False


class HoldCouplingRls(Rls):
    """Coupling entries held instead of written as zero."""

    def hold_cross(self, old_re, old_im, new_re, new_im):
        rows = np.logical_or.outer(CROSS, CROSS)
        new_re[rows] = old_re[rows]
        new_im[rows] = old_im[rows]


class NoCeilingRls(Rls):
    """No ceiling rule."""

    def ceiling(self, state):
        return False


class FloorFastRls(Rls):
    """Fast form that truncates t instead of rounding it."""

    def step5(self, state, p_re, p_im, g_re, g_im, r, inv_lambda, counter):
        q_re = np.multiply.outer(p_re, p_re) + np.multiply.outer(p_im, p_im)
        q_im = np.multiply.outer(p_im, p_re) - np.multiply.outer(p_re, p_im)
        t_re = sat_array((r * q_re) >> 25, 25)
        t_im = sat_array((r * q_im) >> 25, 25)
        u_re = sat_array(state.p_re - t_re, 25)
        u_im = sat_array(state.p_im - t_im, 25)
        return (sat_array(rne_array(u_re * inv_lambda, 17), 24),
                sat_array(rne_array(u_im * inv_lambda, 17), 24))


# HELPERS

def start(adapter, lambda_code, betas=SET0):
    for band in (0, 1):
        for addr, data in threshold_writes(band, 0, betas[band]):
            adapter.write(addr, data)
    for addr, data in control_writes(lambda_code):
        adapter.write(addr, data)
    return adapter


def error_power(records, band, block):
    values = [r for r in records if r[0] == band and r[1] == block]
    return float(np.mean([v[2] for v in values]))


def db(value):
    return 10 * np.log10(value)


# CHECKS

def check_agreement(fault):
    """The int64 form of the update equals the exact form bit for bit."""
    fast_rls = FloorFastRls(np.int64) if fault else Rls(np.int64)
    mismatches = []
    sets = 0
    for name in ("saturation", "silent", "workload"):
        case = dpd_cases.CASES[name]()
        exact = run_case(case, blocks=2)
        fast = Adapter(rls=fast_rls)
        for addr, data in case.registers:
            fast.write(addr, data)
        fast.run(case.beats[0], case.beats[1], case.schedule, blocks=2)
        sets += exact.updates
        same = exact.coef == fast.coef and all(
            np.array_equal(np.asarray(a.p_re, dtype=np.int64), b.p_re)
            and np.array_equal(np.asarray(a.p_im, dtype=np.int64), b.p_im)
            for a, b in zip(exact.bands, fast.bands))
        if not same:
            mismatches.append(name)
    passed = not mismatches
    figure = "%d sets compared over saturation, silent and workload; mismatch in %s" % (
        sets, ", ".join(mismatches) or "none")
    return passed, figure


def check_hermitian(fault):
    """P stays exactly Hermitian at lambda = 0.98 over 20,000 updates per band."""
    x, y = Stimulus(seed=21, rms=0.12).generate(LONG_BLOCKS)
    adapter = start(Adapter(rls=AsymmetricRls(np.int64) if fault else Rls(np.int64)), LAMBDA_098)
    worst = [0, None]
    counts = [0, 0]

    def observe(kind, record):
        if kind != "update":
            return
        state = record["state"]
        counts[record["band"]] += 1
        skew = max(int(np.abs(state.p_re - state.p_re.T).max()),
                   int(np.abs(state.p_im + state.p_im.T).max()))
        if skew > worst[0]:
            worst[0] = skew
            if worst[1] is None:
                worst[1] = record["count"]

    adapter.observers.append(observe)
    beats = beats_of(x, y)
    adapter.run(beats[0], beats[1])
    passed = worst[0] == 0 and min(counts) >= UPDATES_PER_BAND
    figure = "max |P - P^H| = %d LSB over %d + %d updates" % (worst[0], counts[0], counts[1])
    if worst[1] is not None:
        figure += ", first seen at update %d" % worst[1]
    return passed, figure


def check_block_local(fault):
    """Every regression row uses only samples of its own block."""
    x, y = Stimulus(seed=22, rms=0.12).generate(4)
    adapter = start(Adapter(fast=True, basis=CarryBasis() if fault else None), LAMBDA_0999)
    crossings = []
    per_block = {}

    def observe(kind, record):
        if kind != "update":
            return
        key = (record["block"], record["band"])
        per_block[key] = per_block.get(key, 0) + 1
        if any(source[0] != record["block"] for source in record["sources"]):
            crossings.append(record["count"])

    adapter.observers.append(observe)
    beats = beats_of(x, y)
    adapter.run(beats[0], beats[1])
    sizes = sorted(set(per_block.values()))
    passed = not crossings and sizes == [BLOCK - 2]
    figure = "%d updates, %d rows with a tap from another block, sets per block and band %s" % (
        adapter.updates, len(crossings), sizes)
    return passed, figure


def silent_run(adapter_class, silent_block, blocks, lambda_code):
    x, y = Stimulus(seed=23, rms=0.12).generate(blocks)
    if silent_block is not None:
        span = slice(silent_block * BLOCK, (silent_block + 1) * BLOCK)
        x[1][span] = 0
        y[1][span] = 0
    adapter = start(adapter_class(fast=True), lambda_code)
    errors = []
    diagonals = []
    silent = []
    saturated = [0]

    def observe(kind, record):
        if kind == "block":
            diagonals.append([state.p_re.diagonal().astype(np.int64) for state in record["bands"]])
            silent.append(record["silent"])
        if kind != "update":
            return
        e_re, e_im = record["e"]
        errors.append((record["band"], record["block"], (e_re ** 2 + e_im ** 2) / 2.0 ** 32))
        state = record["state"]
        if max(int(np.abs(state.p_re).max()), int(np.abs(state.p_im).max())) >= P_LIMIT:
            saturated[0] += 1

    adapter.observers.append(observe)
    beats = beats_of(x, y)
    adapter.run(beats[0], beats[1])
    expected = [[False, block == silent_block] for block in range(blocks)]
    assert silent == expected, "silent flags %s, not as planned" % silent
    return adapter, errors, diagonals, saturated[0]


def check_silent(fault):
    """A silent band winds up neither band's P, and band 0 still converges."""
    blocks = 8
    quiet = 3
    adapter_class = NoSilenceAdapter if fault else Adapter
    _, reference, _, _ = silent_run(Adapter, None, blocks, LAMBDA_0999)
    adapter, errors, diagonals, saturated = silent_run(adapter_class, quiet, blocks, LAMBDA_0999)

    # Wind-up over the silent block: band 1 all terms, band 0 the cross-band terms
    growth_other = float(np.max(diagonals[quiet][1] / diagonals[quiet - 1][1]))
    cross = list(np.flatnonzero(CROSS))
    growth_cross = float(np.max(diagonals[quiet][0][cross] / diagonals[quiet - 1][0][cross]))

    # Band 0 error power after the silent block against the run with both bands active
    excess = max(db(error_power(errors, 0, b)) - db(error_power(reference, 0, b))
                 for b in range(quiet + 1, blocks))
    fall = db(error_power(errors, 0, blocks - 1)) - db(error_power(errors, 0, 0))

    passed = (saturated == 0 and growth_other <= 1.01 and growth_cross <= 1.01
              and excess <= 1.0 and fall <= -10.0)
    figure = ("P diagonal growth over the silent block: band 1 %.3f, band 0 cross-band %.3f "
              "(limit 1.01); saturated updates %d; band 0 error power after it at most %+.2f dB "
              "against both active (limit +1 dB), %+.1f dB from block 0 to block %d (limit -10 dB)"
              % (growth_other, growth_cross, saturated, excess, fall, blocks - 1))
    return passed, figure


def definite_stimulus(blocks):
    """Band 1 carries band 0's envelope with its own phase, so the cross-band terms couple strongly."""
    stimulus = Stimulus(seed=24, rms=0.12)
    rng = np.random.default_rng(24)
    count = blocks * BLOCK
    x0 = stimulus.band_signal(rng, count)
    drift = np.cumsum(rng.normal(0, 0.3, count))
    x1 = x0 * np.exp(1j * drift)
    y = stimulus.pa.apply(x0, x1)
    return [quantize(x0), quantize(x1)], [quantize(v) for v in y]


def check_definite(fault):
    """After the other band returns, band 0's P stays positive definite."""
    blocks = 6
    quiet = 2
    x, y = definite_stimulus(blocks)
    span = slice(quiet * BLOCK, (quiet + 1) * BLOCK)
    x[1][span] = 0
    y[1][span] = 0
    adapter = start(Adapter(rls=HoldCouplingRls(np.int64) if fault else Rls(np.int64)), LAMBDA_098)
    smallest = [np.inf]
    clamp = [None, 0]
    silent = []
    counted = [0]

    def observe(kind, record):
        if kind == "block":
            silent.append(record["silent"][1])
        if kind != "update" or record["band"] != 0:
            return
        counted[0] += 1
        state = record["state"]
        matrix = (state.p_re.astype(float) + 1j * state.p_im.astype(float)) / 2.0 ** 20
        smallest[0] = min(smallest[0], float(np.linalg.eigvalsh(matrix)[0]))

        # Rounding bound of alpha: half an LSB of every pi part, weighted by phi
        phi_re, phi_im = record["phi"]
        bound = int(np.sum(np.abs(phi_re) + np.abs(phi_im))) // (2 << 16) + 1
        clamp[0] = record["alpha_raw"] if clamp[0] is None else min(clamp[0], record["alpha_raw"])
        if record["alpha_raw"] < -bound:
            clamp[1] += 1

    adapter.observers.append(observe)
    beats = beats_of(x, y)
    adapter.run(beats[0], beats[1])
    assert silent == [block == quiet for block in range(blocks)], "band 1 silent flags %s" % silent
    passed = smallest[0] > 0 and clamp[1] == 0
    figure = ("band 0 smallest eigenvalue of P %.3g over %d updates; smallest alpha before "
              "the clamp %d LSB, %d updates below minus the rounding bound" % (
                  smallest[0], counted[0], clamp[0], clamp[1]))
    return passed, figure


def check_windup(fault):
    """With the top slices never excited, the ceiling rule keeps P below saturation."""
    x, y = Stimulus(seed=25, rms=0.12).generate(LONG_BLOCKS)
    betas = ([2500, 5000, 7500, 10000, 60000, 80000], [2600, 5200, 7700, 10200, 60000, 80000])
    adapter = start(Adapter(rls=NoCeilingRls(np.int64) if fault else Rls(np.int64)), LAMBDA_0999, betas)
    largest = [0]
    top = [0]
    counts = [0, 0]

    def observe(kind, record):
        if kind == "sample":
            top[0] = max(top[0], record["sample"].magnitude)
        if kind != "update":
            return
        counts[record["band"]] += 1
        largest[0] = max(largest[0], int(record["state"].p_re.diagonal().max()))

    adapter.observers.append(observe)
    beats = beats_of(x, y)
    adapter.run(beats[0], beats[1])
    passed = top[0] < 60000 and largest[0] < P_LIMIT and min(counts) >= UPDATES_PER_BAND
    figure = "largest envelope %d against thresholds 60000; max diagonal of P %.4f over %d + %d updates" % (
        top[0], largest[0] / 2.0 ** 20, counts[0], counts[1])
    return passed, figure


CHECKS = {
    "agreement": check_agreement,
    "hermitian": check_hermitian,
    "block_local": check_block_local,
    "silent": check_silent,
    "definite": check_definite,
    "windup": check_windup,
}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run the model checks.")
    parser.add_argument("--break", dest="fault", choices=sorted(CHECKS),
                        help="plant the fault of this check and pass only if the check fails")
    parser.add_argument("checks", nargs="*", help="checks to run, all by default")
    args = parser.parse_args(argv)

    if args.fault:
        begin = time.time()
        passed, figure = CHECKS[args.fault](True)
        print("%-12s %s with the fault planted (%.0f s): %s" % (
            args.fault, "PASSED" if passed else "FAILED", time.time() - begin, figure))
        if passed:
            print("fault %s was not caught" % args.fault)
            return 1
        return 0

    failed = []
    for name in args.checks or CHECKS:
        begin = time.time()
        passed, figure = CHECKS[name](False)
        print("%-12s %s (%.0f s): %s" % (name, "PASSED" if passed else "FAILED", time.time() - begin, figure))
        if not passed:
            failed.append(name)
    if failed:
        print("failed: " + " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
