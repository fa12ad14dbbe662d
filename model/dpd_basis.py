"""Basis generator: CORDICs, block-local tap history and the 24 basis terms."""

from dataclasses import dataclass

from dpd_cordic import rotation, vectoring
from dpd_fixed import count_sat, rne


TAPS = 3
TERMS_PER_TAP = 8
TERMS = TAPS * TERMS_PER_TAP
CROSS_TERMS = (7, 15, 23)
SLICES = 6


@dataclass
class Sample:
    y_re: int
    y_im: int
    magnitude: int
    theta: int
    phasor: tuple
    source: tuple  # (block, n) that the sample came from


def observe(y_re, y_im, source):
    magnitude, theta = vectoring(y_re, y_im)
    return Sample(y_re, y_im, magnitude, theta, rotation(theta), source)


class Basis:
    """Tap history of both bands and the terms formed from it."""

    def __init__(self):
        self.history = [[], []]

    def start_block(self):
        self.history = [[], []]

    def push(self, band, sample):
        self.history[band] = [sample] + self.history[band][:TAPS - 1]

    def ready(self):
        return all(len(taps) == TAPS for taps in self.history)

    def terms(self, band, betas, other_silent, counter=None):
        """Return phi as lists of real and imaginary parts, and the tap sources."""
        other = 1 - band
        own = self.history[band]
        c_re, c_im = own[0].phasor
        phi_re = []
        phi_im = []

        for m in range(TAPS):
            tap = own[m]

            # Linear
            phi_re.append(tap.y_re * 2)
            phi_im.append(tap.y_im * 2)

            # Envelope slices
            for beta in betas:
                s = max(tap.magnitude - beta, 0)
                phi_re.append(count_sat(rne(s * c_re, 16), 18, counter, "phi"))
                phi_im.append(count_sat(rne(s * c_im, 16), 18, counter, "phi"))

            # Cross-band envelope
            if other_silent:
                phi_re.append(0)
                phi_im.append(0)
            else:
                a_other = self.history[other][m].magnitude
                phi_re.append(count_sat(rne(a_other * c_re, 16), 18, counter, "phi"))
                phi_im.append(count_sat(rne(a_other * c_im, 16), 18, counter, "phi"))

        sources = [tap.source for tap in own]
        if not other_silent:
            sources += [tap.source for tap in self.history[other]]
        return phi_re, phi_im, sources
