#!/usr/bin/env python3
"""Floating-point reference of the Duckweed-DEMOD demodulator.

The same algorithm as the bit-exact model, without quantisation: exact complex
exponentials instead of the sine table, the FFT magnitude |X|/256 instead of
max + min/2, and no rounding, shifts or saturation in the lanes and combiner.
The nominal gains of the integer datapath are kept so that the registers mean
the same here.
"""

import math

import numpy as np

import arith
import channel
from duckweed_model import DEFAULT_DOPPLER_SHIFT, DEFAULT_SOFT_SHIFT, DEFAULT_THRESHOLD, Demodulator

DECHIRP_GAIN = 8191 / 1024
TABLE_GAIN = 8191 / 8192


def path_phase(delay):
    return math.pi * delay * delay / 256 + math.pi * delay


class FloatArithmetic:
    """Exact arithmetic; phases in turns."""

    name = "float"

    def __init__(self, threshold, soft_shift, dop_shift):
        self.threshold = threshold
        self.soft_shift = soft_shift
        self.dop_shift = dop_shift

    def phase_zero(self):
        return 0.0

    def phase_step(self, phase, increment, count):
        return (phase + increment * count / 2 ** 24) % 1.0

    def phase_ramp(self, phase, increment, count):
        return (phase + increment * np.arange(count) / 2 ** 24) % 1.0

    def dechirp(self, raw, k, phase):
        x = raw[:, :, 0].T + 1j * raw[:, :, 1].T
        reference = 2 * math.pi * ((k * k / 512.0 - k / 2.0)[np.newaxis, :] + phase[np.newaxis, :])
        y = DECHIRP_GAIN * x * np.exp(-1j * reference)
        return y.real, y.imag

    def search(self, y_i, y_q, acquire, n_lanes):
        spectrum = np.fft.ifft(y_i + 1j * y_q) * 256
        magn = np.abs(spectrum) / 256
        picked = arith.pick(magn, self.threshold, n_lanes)
        return [(int(b), float(m)) for b, m in picked["picks"]], {}

    def lane(self, prev_i, prev_q, cur_i, cur_q, d, s):
        d_prev = d + s
        k_a = np.arange(d_prev, 256)
        k_b = np.arange(0, d)
        part_a = (prev_i[k_a] + 1j * prev_q[k_a]) * np.exp(1j * (2 * math.pi * d_prev * k_a / 256 - path_phase(d_prev)))
        part_b = (cur_i[k_b] + 1j * cur_q[k_b]) * np.exp(1j * (2 * math.pi * d * k_b / 256 - path_phase(d)))
        total = TABLE_GAIN * (np.sum(part_a) + np.sum(part_b))
        y = total / 256
        return (y.real, y.imag), {"y": [float(y.real), float(y.imag)]}

    def combine(self, lane_outputs, references):
        z = 0j
        count = 0
        for (lane_valid, y), (ref_valid, r) in zip(lane_outputs, references):
            if lane_valid and ref_valid:
                z += complex(*y) * complex(*r).conjugate()
                count += 1
        scale = 2.0 ** self.soft_shift
        soft = (float(np.clip(z.real / scale, -127, 127)), float(np.clip(z.imag / scale, -127, 127)))
        return (z.real, z.imag), soft, count

    def doppler(self, dop_inc, z):
        sign_i = 1.0 if z[0] >= 0 else -1.0
        sign_q = 1.0 if z[1] >= 0 else -1.0
        error = (sign_i * z[1] - sign_q * z[0]) / 256
        return dop_inc + error / 2.0 ** self.dop_shift, error


def run_frames(frames, threshold=DEFAULT_THRESHOLD, soft_shift=DEFAULT_SOFT_SHIFT, dop_shift=DEFAULT_DOPPLER_SHIFT,
               n_lanes=None, blocks=None):
    demodulator = Demodulator(FloatArithmetic(threshold, soft_shift, dop_shift), n_lanes)
    packets, records = demodulator.run(frames, blocks)
    return packets, records, demodulator


def run_words(words, **options):
    return run_frames(channel.frames_from_words(words), **options)
