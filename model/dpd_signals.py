"""Stimulus for the model and the testbench: two bands through a dual-band PA model."""

from dataclasses import dataclass, field

import numpy as np

from dpd_fixed import hex_field


BLOCK = 256
FULL_SCALE = 32768


@dataclass
class PaModel:
    """Memory FIR, then Rapp AM/AM and AM/PM driven by both bands' envelopes."""
    memory: tuple = (1.0, 0.12 - 0.06j, -0.035 + 0.02j)
    saturation: float = 0.42
    smoothness: float = 2.0
    cross_weight: float = 1.0
    phase_max: float = 0.30
    phase_knee: float = 0.25

    def apply(self, x0, x1):
        u = [np.convolve(x, self.memory)[:len(x)] for x in (x0, x1)]
        outputs = []
        for band in (0, 1):
            drive = np.abs(u[band]) ** 2 + self.cross_weight * np.abs(u[1 - band]) ** 2
            rho = np.sqrt(drive)
            gain = (1 + (rho / self.saturation) ** (2 * self.smoothness)) ** (-1 / (2 * self.smoothness))
            phase = self.phase_max * drive / (drive + self.phase_knee ** 2)
            outputs.append(u[band] * gain * np.exp(1j * phase))
        return outputs


@dataclass
class Stimulus:
    """Band-limited complex noise with a crest factor limit."""
    seed: int = 1
    rms: float = 0.1
    peak: float = 0.316
    bandwidth: float = 0.2
    noise: float = 1e-4
    pa: PaModel = field(default_factory=PaModel)

    def band_signal(self, rng, count):
        taps = 63
        k = np.arange(taps) - (taps - 1) / 2
        lowpass = np.sinc(self.bandwidth * k) * np.hanning(taps)
        white = rng.standard_normal(count + taps) + 1j * rng.standard_normal(count + taps)
        x = np.convolve(white, lowpass)[taps:taps + count]
        x = x * (self.rms / np.sqrt(np.mean(np.abs(x) ** 2)))

        # Crest factor limit
        magnitude = np.abs(x)
        over = magnitude > self.peak
        x[over] *= self.peak / magnitude[over]
        return x

    def generate(self, blocks):
        """Return x and y of both bands as integer I/Q arrays (Q1.15)."""
        rng = np.random.default_rng(self.seed)
        count = blocks * BLOCK
        x = [self.band_signal(rng, count) for _ in (0, 1)]
        y = self.pa.apply(x[0], x[1])
        y = [v + self.noise * (rng.standard_normal(count) + 1j * rng.standard_normal(count)) for v in y]
        return [quantize(v) for v in x], [quantize(v) for v in y]


def quantize(signal):
    parts = np.stack([signal.real, signal.imag], axis=-1) * FULL_SCALE
    return np.clip(np.rint(parts), -FULL_SCALE, FULL_SCALE - 1).astype(np.int64)


def pack_beats(x, y):
    """Pack one band's samples into 128-bit capture beats, earlier sample first."""
    beats = []
    for k in range(0, len(x) - 1, 2):
        word = 0
        for slot, n in enumerate((k, k + 1)):
            fields = (x[n][0], x[n][1], y[n][0], y[n][1])
            for position, value in enumerate(fields):
                word |= (int(value) & 0xFFFF) << (16 * (4 * slot + position))
        beats.append(word)
    return beats


def beat_lines(beats):
    return [hex_field(beat, 128) for beat in beats]


def stress_signals(seed):
    """Full-scale stimulus of two blocks that drives pi, p and e into saturation.

    Block 0 alternates the sign of a real sample of random size, so the
    linear term and the slice terms of tap 1 cancel and that direction of P
    grows to the ceiling. From sample 150 on the sample is held at full scale
    along that direction. Block 1 trains a gain of about 4 on a quarter-scale
    observed signal and then steps the observed signal to full scale.
    """
    rng = np.random.default_rng(seed)
    n = np.arange(BLOCK)
    x = []
    y = []
    for band in (0, 1):
        size = rng.uniform(0.02, 0.99, BLOCK)
        y0 = np.where(n >= 150, 0.99997, size * (-1.0) ** n).astype(complex)
        x0 = 0.8 * y0 * (1 - 0.1 * np.abs(y0) ** 2)

        size = rng.uniform(0.3, 0.99, BLOCK)
        angle = np.exp(1j * rng.uniform(0, 2 * np.pi, BLOCK))
        y1 = np.where(n < 150, 0.25 * size * angle, 0.99 * angle)
        x1 = np.where(n < 150, size * angle, -0.9 * angle)

        x.append(quantize(np.concatenate([x0, x1])))
        y.append(quantize(np.concatenate([y0, y1])))
    return x, y
