# ============================================================================
# hrpd_env.py  Behavioural PA and feedback receiver closing the loop
# ============================================================================

import cmath
import math

import numpy as np

from . import hrpd_arith as arith

TURN = 2.0 * math.pi / 65536.0
BESSEL_J0_ZERO = 2.404825557695773
STREAM_BLOCK = 65536


class Environment:
    """Feedback of each core cycle from the samples the block emitted.

    The model pushes every sample with its codes and replica vectors when the
    sample enters stage 0, and asks for the feedback of cycle t before it
    pushes sample t, so the delay must reach back past the interpolator.
    """

    def __init__(self,
                 delay=24.375,
                 gain=0.60,
                 cell_gain=(1.04, 0.97, 1.05, 0.98, 1.03, 1.06, 0.96, 1.02),
                 rotation=0.15,
                 harmonic3=(142.0, 2.6),
                 harmonic5=(287.0, -2.5),
                 coupling3=0.133,
                 coupling5=0.268,
                 noise=0.5,
                 seed=1,
                 period=2043,
                 amplitude_mean=0.62,
                 amplitude_swing=0.28,
                 tones=(41, 97, 7),
                 reference="periodic",
                 stream_seed=1,
                 carrier=0.0,
                 delay_eighths=None):
        self.delay = delay if delay_eighths is None else delay_eighths / 8.0
        self.gain = gain
        self.cell_gain = tuple(cell_gain)
        self.rotation = rotation
        self.harmonic3 = cmath.rect(*harmonic3)
        self.harmonic5 = cmath.rect(*harmonic5)
        self.coupling3 = coupling3
        self.coupling5 = coupling5
        self.noise = noise
        self.seed = seed
        self.period = period
        self.amplitude_mean = amplitude_mean
        self.amplitude_swing = amplitude_swing
        self.tones = tones
        if reference not in ("periodic", "autoregressive"):
            raise ValueError("reference must be periodic or autoregressive")
        self.reference = reference
        self.stream_seed = stream_seed
        self.carrier = carrier
        self.delay_eighths = delay_eighths
        self._process = np.zeros(0, dtype=np.complex128)
        self._process_rng = None

        if delay_eighths is None:
            self.whole = int(math.floor(delay))
            self.taps = self._fractional_taps(delay - self.whole)
        else:
            self.whole = delay_eighths >> 3
            self.taps = self._cubic_taps(delay_eighths & 7)
        if self.whole < 4:
            raise ValueError("the loop delay must be at least 4 samples")
        self.cells = [gain * g * cmath.exp(1j * math.pi * p / 4) for p, g in enumerate(self.cell_gain)]
        self.loop = cmath.exp(1j * rotation)
        self.output = None
        self.noise_i = None
        self.noise_q = None

    # ------------------------------------------------------------------
    @staticmethod
    def _fractional_taps(fraction):
        taps = []
        for m in range(-3, 5):
            x = m - fraction
            window = math.cos(math.pi * x / 9.0) ** 2
            sinc = 1.0 if x == 0 else math.sin(math.pi * x) / (math.pi * x)
            taps.append((m, sinc * window))
        total = sum(t for _, t in taps)
        return [(m, t / total) for m, t in taps]

    # The block reads fb[n + i - 1 .. n + i + 2] with h0..h3 of fraction j to
    # advance by j eighths. The same row, mirrored, delays by j eighths, so a
    # delay estimate of exactly D eighths undoes it.
    @staticmethod
    def _cubic_taps(fraction):
        row = arith.CATMULL_ROM_TAPS[fraction]
        return [(m, row[m + 1] / 1024.0) for m in range(-1, 3)]

    # ==================================================================
    # Reference stream
    # ==================================================================
    def stream(self, n, start=0):
        """Amplitude and phase words of samples start .. start + n - 1."""
        if self.reference == "autoregressive":
            return self._autoregressive_stream(n, start)
        return self._periodic_stream(n, start)

    def _periodic_stream(self, n, start):
        """Both phase tones have modulation indices at zeros of J0 (2 beta1 and
        4 beta2), so the fundamental, third and fifth harmonic are orthogonal
        over any 2043 consecutive samples.
        """
        index = np.arange(start, start + n, dtype=np.float64)
        omega = 2.0 * np.pi / self.period
        tone1, tone2, tone_am = self.tones
        beta1 = BESSEL_J0_ZERO / 2.0
        beta2 = BESSEL_J0_ZERO / 4.0
        phase = beta1 * np.sin(omega * tone1 * index + 0.4) + beta2 * np.sin(omega * tone2 * index + 1.3)
        amplitude = self.amplitude_mean + self.amplitude_swing * np.cos(omega * tone_am * index + 0.7)
        amplitude_word = np.clip(np.floor(amplitude * 4096.0 + 0.5), 0, 4095).astype(np.int64)
        theta_word = (np.floor(phase / (2.0 * np.pi) * 65536.0 + 0.5).astype(np.int64)) & 0xFFFF
        return amplitude_word, theta_word

    def process(self, end):
        """x[0 .. end - 1] of x[n] = 0.8 x[n-1] + 0.6 w[n], with x[0] = w[0] of unit variance."""
        if self._process_rng is None:
            self._process_rng = np.random.default_rng(self.stream_seed)
        while self._process.size < end:
            drawn = self._process_rng.normal(0.0, math.sqrt(0.5), (STREAM_BLOCK, 2))
            innovation = 0.6 * (drawn[:, 0] + 1j * drawn[:, 1])
            block = np.empty(STREAM_BLOCK, dtype=np.complex128)
            previous = self._process[-1] if self._process.size else None
            for index, value in enumerate(innovation.tolist()):
                previous = value / 0.6 if previous is None else 0.8 * previous + value
                block[index] = previous
            self._process = np.concatenate((self._process, block))
        return self._process[:end]

    def _autoregressive_stream(self, n, start):
        """The carrier offset, in turns a sample, moves the spectrum off zero frequency."""
        x = self.process(start + n)[start:start + n]
        index = np.arange(start, start + n, dtype=np.float64)
        turns = np.angle(x) / (2.0 * np.pi) + self.carrier * index
        amplitude_word = np.minimum(4000, np.floor(1400.0 * np.abs(x) + 300.0 + 0.5)).astype(np.int64)
        theta_word = np.floor(turns * 65536.0 + 0.5).astype(np.int64) & 0xFFFF
        return amplitude_word, theta_word

    # ==================================================================
    # Closed loop
    # ==================================================================
    def reset(self, n):
        self.output = np.zeros(n, dtype=np.complex128)
        rng = np.random.default_rng(self.seed)
        self.noise_i = rng.normal(0.0, self.noise, n)
        self.noise_q = rng.normal(0.0, self.noise, n)

    def push(self, sample, amplitude, theta, codes, replica3, replica5):
        if amplitude == 0 and not any(codes):
            self.output[sample] = 0.0
            return
        angle = theta * TURN
        carrier = cmath.exp(1j * angle)
        projection3 = arith.project(*replica3)
        projection5 = arith.project(*replica5)

        fundamental = 0.0
        for p in range(8):
            level = codes[p] - (projection3[p] + projection5[p]) / 16.0
            fundamental += self.cells[p] * level
        fundamental *= carrier

        a = amplitude / 4096.0
        third = self.harmonic3 * a ** 3 * carrier ** 3 + self.coupling3 * complex(*replica3)
        fifth = self.harmonic5 * a ** 5 * carrier ** 5 + self.coupling5 * complex(*replica5)
        self.output[sample] = self.loop * (fundamental + third + fifth)

    def feedback(self, cycle):
        base = cycle - self.whole
        value = 0j
        for m, tap in self.taps:
            index = base - m
            if index >= 0:
                value += tap * self.output[index]
        fb_i = int(math.floor(value.real + self.noise_i[cycle] + 0.5))
        fb_q = int(math.floor(value.imag + self.noise_q[cycle] + 0.5))
        return arith.clamp(fb_i, -2048, 2047), arith.clamp(fb_q, -2048, 2047)
