"""Bit-exact model of the dpd_adapter block."""

import argparse
import hashlib
import os
import sys

import numpy as np

from dpd_basis import Basis, SLICES, TERMS, observe
from dpd_fixed import hex_field, signed_field
from dpd_rls import BandState, Rls, inverse_lambda


HALF_BEATS = 128
BLOCK = 256
LAMBDA_MIN = 32113
LAMBDA_MAX = 32768

ADDR_CTRL = 0x01
ADDR_LAMBDA = 0x02
ADDR_SET = 0x03
ADDR_THROTTLE = 0x04
ADDR_FLOOR = 0x05
ADDR_THRESHOLD = 0x80


def unpack_beat(word):
    """Return the two samples of a capture beat as ((xI, xQ), (yI, yQ)) pairs."""
    fields = [signed_field(word >> (16 * k), 16) for k in range(8)]
    return [((fields[0], fields[1]), (fields[2], fields[3])),
            ((fields[4], fields[5]), (fields[6], fields[7]))]


def coefficient_beat(w_re, w_im, index, band, held):
    word = int(w_re) & 0xFFFFFFFF
    word |= (int(w_im) & 0xFFFFFFFF) << 32
    word |= index << 64
    word |= int(index == TERMS - 1) << 69
    word |= band << 70
    word |= int(held) << 71
    return word


class Adapter:
    """Ring registers, capture halves, sequencer, basis and both bands' updates.

    A schedule entry (block, n, addr, data) is a ring write whose control
    values are first sampled at the basis request of sample n of that block.
    """

    def __init__(self, fast=False, rls=None, basis=None):
        dtype = np.int64 if fast else object
        self.rls = rls or Rls(dtype)
        self.basis = basis or Basis()
        self.bands = [BandState(self.rls.dtype), BandState(self.rls.dtype)]
        self.thresholds = [[None] * 64, [None] * 64]
        self.lambda_code = 32735
        self.inv_lambda = inverse_lambda(self.lambda_code)
        self.threshold_set = 0
        self.throttle = 0
        self.floor = 1
        self.init_pending = False
        self.control_changed = False
        self.applied_pending = False
        self.updates = 0
        self.applied = None
        self.applied_log = []
        self.counter = {}
        self.coef = []
        self.set_log = []
        self.stop_after = None
        self.observers = []
        self.next_block = 0
        self.silent = [False, False]

    # RING WRITES

    def write(self, addr, data):
        if addr >= ADDR_THRESHOLD:
            band = (addr >> 6) & 1
            self.thresholds[band][addr & 0x3F] = data & 0xFFFFFFF
            return
        if addr == ADDR_CTRL:
            self.init_pending |= bool(data & 2)
        elif addr == ADDR_LAMBDA:
            self.lambda_code = min(LAMBDA_MAX, max(LAMBDA_MIN, data & 0xFFFF))
            self.inv_lambda = inverse_lambda(self.lambda_code)
        elif addr == ADDR_SET:
            self.threshold_set = data & 7
        elif addr == ADDR_THROTTLE:
            self.throttle = data & 0xFFFF
        elif addr == ADDR_FLOOR:
            self.floor = data & 0xFFFF
        else:
            raise ValueError("no such writable register 0x%02X" % addr)
        self.control_changed = True

    def betas(self, band, threshold_set):
        words = self.thresholds[band][threshold_set * 8:threshold_set * 8 + SLICES]
        assert None not in words, "threshold set %d of band %d not written" % (threshold_set, band)
        return [word & 0x1FFFF for word in words]

    # BLOCK WALK

    def run(self, beats0, beats1, schedule=(), blocks=None):
        assert len(beats0) == len(beats1), "capture ports out of step"
        halves = len(beats0) // HALF_BEATS
        if blocks is not None:
            halves = min(halves, blocks)
        events = {}
        for block, n, addr, data in schedule:
            events.setdefault((block, n), []).append((addr, data))

        for half in range(halves):
            if self.updates == self.stop_after:
                break
            span = slice(half * HALF_BEATS, (half + 1) * HALF_BEATS)
            samples = [[], []]
            for band, beats in enumerate((beats0, beats1)):
                for beat in beats[span]:
                    samples[band] += unpack_beat(beat)
            self.run_block(self.next_block, samples, events)
            self.next_block += 1
        return self.coef

    def run_block(self, block, samples, events):

        # Silent flags from the block energy and the floor held at block start
        for band in (0, 1):
            energy = sum(y[0] ** 2 + y[1] ** 2 for _, y in samples[band])
            self.silent[band] = (energy >> 16) < self.floor
        self.basis.start_block()

        for n in range(BLOCK):
            for addr, data in events.get((block, n), []):
                self.write(addr, data)

            # Control values sampled at the basis request
            if self.init_pending:
                for state in self.bands:
                    state.initialize()
                self.init_pending = False
            sampled = (self.lambda_code, self.inv_lambda, self.threshold_set)
            self.applied_pending |= self.control_changed
            self.control_changed = False

            for band in (0, 1):
                x, y = samples[band][n]
                sample = observe(y[0], y[1], (block, n))
                self.basis.push(band, sample)
                self.notify("sample", dict(block=block, n=n, band=band, x=x, sample=sample))

            if not self.basis.ready():
                continue
            for band in (0, 1):
                if self.skipped(band) or self.updates == self.stop_after:
                    continue
                if self.applied_pending:
                    self.applied = self.updates
                    self.applied_log.append((block, n, self.updates))
                    self.applied_pending = False
                self.update(band, block, n, samples[band][n][0], sampled)
        self.notify("block", dict(block=block, bands=self.bands, silent=list(self.silent)))

    def skipped(self, band):
        return self.silent[band]

    def held(self, band):
        return self.silent[1 - band]

    def update(self, band, block, n, d, sampled):
        lambda_code, inv_lambda, threshold_set = sampled
        held = self.held(band)
        before = dict(self.counter)
        phi_re, phi_im, sources = self.basis.terms(
            band, self.betas(band, threshold_set), held, self.counter)
        state = self.bands[band]
        record = self.rls.update(state, phi_re, phi_im, d, lambda_code, inv_lambda, held, self.counter)
        saturations = [site for site, count in self.counter.items() if count != before.get(site, 0)]
        record.update(count=self.updates, band=band, block=block, n=n, threshold_set=threshold_set,
                      sources=sources, state=state, saturations=saturations)

        for index in range(TERMS):
            self.coef.append(coefficient_beat(state.w_re[index], state.w_im[index], index, band, held))
        self.set_log.append((block, n, band))
        self.updates += 1
        self.notify("update", record)

    def notify(self, kind, record):
        for observer in self.observers:
            observer(kind, record)


# TRACE

TRACE_HEADER = """\
# Per-update trace of the dpd_adapter model. Every number is hex, two's
# complement at the width of its signal unless it is unsigned. Complex
# vectors are written as re0 im0 re1 im1 ... re23 im23.
#
# S block(4) n(2) band(1) xI xQ yI yQ(4 each) a(5) theta(4) cI cQ(5 each)
#     one line a sample and band, CORDIC outputs of the observed sample
# U count(8) band(1) block(4) n(2) set(1) held(1) ceiling(1) lambda_eff(4) inv_lambda_eff(5)
#     start of an update; count is the number of updates run before it
# phi   24 x 2 x 18 bits (5 digits)      basis vector
# d     2 x 16 bits (4 digits)           desired value, Q1.15
# pi    24 x 2 x 24 bits (6 digits)      step 1
# w_hi  24 x 2 x 24 bits (6 digits)      step 2, w before the update narrowed
# yhat  2 x 32 bits (8 digits)           step 2, LSB 2**-16
# e     2 x 18 bits (5 digits)           step 2
# alpha 31 bits unsigned (8 digits)      step 3, after the clamp at zero
# den   32 bits unsigned (8 digits)      step 3
# recip k(2) m24(6) y0 y1 y2(5 each)    step 3, reciprocal seed and Newton steps
# r     18 bits unsigned (5 digits)      step 3
# g     24 x 2 x 24 bits (6 digits)      step 4
# p     24 x 2 x 18 bits (5 digits)      step 5, pi narrowed
# w     24 x 2 x 32 bits (8 digits)      step 6, w after the update
# pdiag 24 x 24 bits (6 digits)          real parts of the diagonal of P after the update
# phash 16 digits                        first 64 bits of the SHA-256 of the 24 prow
#                                        lines below, each with its newline
# prow  row(2) 24 x 2 x 24 bits (6 digits)
#     P after the update, one line a row, written only with --full-p
"""


def vector_text(pair, bits):
    re, im = pair
    return " ".join(hex_field(re[i], bits) + " " + hex_field(im[i], bits) for i in range(len(re)))


def matrix_rows(state):
    rows = []
    for i in range(TERMS):
        rows.append("prow %s %s\n" % (hex_field(i, 8), vector_text((state.p_re[i], state.p_im[i]), 24)))
    return rows


class TraceWriter:
    def __init__(self, stream, full_p=False, limit=None):
        self.stream = stream
        self.full_p = full_p
        self.limit = limit
        self.done = False
        self.stream.write(TRACE_HEADER)

    def __call__(self, kind, record):
        if kind == "update" and self.limit is not None and record["count"] >= self.limit:
            self.done = True
        if self.done or kind == "block":
            return
        out = self.stream
        if kind == "sample":
            s = record["sample"]
            x = record["x"]
            out.write("S %s %s %d %s %s %s %s %s %s %s %s\n" % (
                hex_field(record["block"], 16), hex_field(record["n"], 8), record["band"],
                hex_field(x[0], 16), hex_field(x[1], 16), hex_field(s.y_re, 16), hex_field(s.y_im, 16),
                hex_field(s.magnitude, 17), hex_field(s.theta, 16),
                hex_field(s.phasor[0], 18), hex_field(s.phasor[1], 18)))
            return

        r = record
        out.write("U %s %d %s %s %d %d %d %s %s\n" % (
            hex_field(r["count"], 32), r["band"], hex_field(r["block"], 16), hex_field(r["n"], 8),
            r["threshold_set"], int(r["held"]), int(r["ceiling"]),
            hex_field(r["lambda_eff"], 16), hex_field(r["inv_lambda_eff"], 18)))
        out.write("phi %s\n" % vector_text(r["phi"], 18))
        out.write("d %s %s\n" % (hex_field(r["d"][0], 16), hex_field(r["d"][1], 16)))
        out.write("pi %s\n" % vector_text(r["pi"], 24))
        out.write("w_hi %s\n" % vector_text(r["w_hi"], 24))
        out.write("yhat %s %s\n" % (hex_field(r["yhat"][0], 32), hex_field(r["yhat"][1], 32)))
        out.write("e %s %s\n" % (hex_field(r["e"][0], 18), hex_field(r["e"][1], 18)))
        out.write("alpha %s\n" % hex_field(r["alpha"], 32))
        out.write("den %s\n" % hex_field(r["den"], 32))
        recip = r["recip"]
        out.write("recip %s %s %s\n" % (hex_field(recip["k"], 8), hex_field(recip["m24"], 24),
                                        " ".join(hex_field(y, 18) for y in recip["y"])))
        out.write("r %s\n" % hex_field(r["r"], 18))
        out.write("g %s\n" % vector_text(r["g"], 24))
        out.write("p %s\n" % vector_text(r["p"], 18))
        out.write("w %s\n" % vector_text(r["w"], 32))
        state = r["state"]
        out.write("pdiag %s\n" % " ".join(hex_field(state.p_re[i, i], 24) for i in range(TERMS)))
        rows = matrix_rows(state)
        digest = hashlib.sha256("".join(rows).encode("ascii")).hexdigest()[:16].upper()
        out.write("phash %s\n" % digest)
        if self.full_p:
            out.writelines(rows)


# COMMAND LINE

def run_case(case, fast=False, observers=(), blocks=None, stop_after=None):
    adapter = Adapter(fast=fast)
    adapter.stop_after = stop_after
    adapter.observers.extend(observers)
    for addr, data in case.registers:
        adapter.write(addr, data)
    adapter.run(case.beats[0], case.beats[1], case.schedule, blocks)
    return adapter


def main(argv=None):
    import dpd_cases

    parser = argparse.ArgumentParser(description="Run the dpd_adapter model on a named case.")
    parser.add_argument("--case", required=True, choices=sorted(dpd_cases.CASES))
    parser.add_argument("--trace", help="write the per-update trace to this file")
    parser.add_argument("--full-p", action="store_true", help="add every entry of P to the trace")
    parser.add_argument("--updates", type=int, help="trace only the first N updates")
    parser.add_argument("--blocks", type=int, help="run only the first N blocks")
    parser.add_argument("--landing", default="K", choices=("K", "K1"),
                        help="sample at which a scheduled control change applies")
    args = parser.parse_args(argv)

    case = dpd_cases.CASES[args.case]()
    if case.schedule_at:
        case.schedule = case.schedule_at[args.landing]
    observers = []
    stream = None
    if args.trace:
        os.makedirs(os.path.dirname(os.path.abspath(args.trace)), exist_ok=True)
        stream = open(args.trace, "w")
        observers.append(TraceWriter(stream, args.full_p, args.updates))
    adapter = run_case(case, observers=observers, blocks=args.blocks)
    if stream:
        stream.close()
    print("case %s: %d updates, %d coefficient beats" % (args.case, adapter.updates, len(adapter.coef)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
