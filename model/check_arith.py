#!/usr/bin/env python3
"""Floating-point checks of the bit-exact arithmetic in model/arith.py."""

import math
import sys

import numpy as np

import arith


def up_sweep_phase(t):
    """Transmitted sweep phase at (possibly fractional) sample time t."""
    t = np.mod(t, 256.0)
    return math.pi * t * t / 256 - math.pi * t


def check_table():
    errors = 0
    for i in range(1024):
        angle = 2 * math.pi * i / 1024
        if abs(arith.sin_t(i) - 8191 * math.sin(angle)) > 0.5 or abs(arith.cos_t(i) - 8191 * math.cos(angle)) > 0.5:
            errors += 1
    print("sine table: %d of 1024 indices off by more than 0.5" % errors)
    return errors == 0


def check_fft(rng):
    """fft256 scaled by 2^e against 256 * ifft, for random and tone blocks."""
    worst = 0.0
    ok = True
    for trial in range(40):
        if trial % 2 == 0:
            amplitude = [30, 300, 3000, 20000][trial // 2 % 4]
            block = rng.normal(0, amplitude / 2, 256) + 1j * rng.normal(0, amplitude / 2, 256)
        else:
            amplitude = [100, 1000, 8000, 16000][trial // 2 % 4]
            bin_value = int(rng.integers(0, 256))
            block = amplitude * np.exp(-2j * math.pi * np.arange(256) * bin_value / 256 + 1j * rng.uniform(0, 2 * math.pi))
        block_i = np.clip(np.round(block.real), -23170, 23170).astype(np.int64)
        block_q = np.clip(np.round(block.imag), -23170, 23170).astype(np.int64)
        result = arith.fft256(block_i, block_q)
        reference = np.fft.ifft(block_i + 1j * block_q) * 256

        # stage 4 values by bin, scaled by the exponent
        by_bin = (result["stage4_re"] + 1j * result["stage4_im"])[arith.DIGIT_REVERSE] * 2.0 ** result["exponent"]
        rms_error = math.sqrt(np.mean(np.abs(by_bin - reference) ** 2))
        rms_reference = math.sqrt(np.mean(np.abs(reference) ** 2))

        # each stage floors at its own scale, and later stages add up to 4^(4-s) such errors
        scale = np.cumsum(result["shifts"])
        bound = 2 * sum(2.0 ** scale[s] * 2 ** (3 - s) for s in range(4)) + 2e-3 * rms_reference
        worst = max(worst, rms_error / bound)
        if rms_error > bound:
            ok = False
            print("fft mismatch trial %d: rms error %.1f above %.1f" % (trial, rms_error, bound))
    print("fft256 against 256*ifft: worst rms error %.2f of its quantisation bound over 40 blocks" % worst)
    return ok


def check_delay_bins(rng):
    """A delayed up-sweep, dechirped bit-exactly, peaks in bin d."""
    ok = True
    for d in list(range(0, 256, 17)) + [16, 128, 239, 240, 255]:
        k = np.arange(256)
        phase = up_sweep_phase(k - d) + rng.uniform(0, 2 * math.pi)
        x = 1500 * np.exp(1j * phase)
        x_i = np.round(x.real).astype(np.int64)
        x_q = np.round(x.imag).astype(np.int64)
        y_i, y_q = arith.dechirp_sample(x_i, x_q, k, 0)
        result = arith.fft256(y_i, y_q)
        peak = int(np.argmax(result["magn"]))
        if peak != d:
            ok = False
            print("delay %d peaks in bin %d" % (d, peak))
        picks = arith.pick(result["magn"], 64, 2)["picks"]
        if not picks or picks[0][0] != d:
            ok = False
            print("delay %d picked as %s" % (d, picks))
    print("delayed sweeps land in bin d: %s" % ("yes" if ok else "no"))
    return ok


def check_lane(rng):
    """A lane on a path at delay d returns the symbol of its window, path phase removed."""
    ok = True
    for d, s in [(16, 0), (16, 1), (17, -1), (128, 0), (128, 1), (200, -1), (239, 1), (0, 0)]:
        d_prev = d + s
        symbol_a = np.exp(1j * rng.uniform(0, 2 * math.pi))
        symbol_b = np.exp(1j * rng.uniform(0, 2 * math.pi))
        k = np.arange(256)

        # block n-1: path at d', symbol a from k = d'; block n: path at d
        prev = 1000 * np.where(k >= d_prev, symbol_a, symbol_b) * np.exp(1j * (up_sweep_phase(k - d_prev) - up_sweep_phase(k)))
        cur = 1000 * np.where(k >= d, symbol_b, symbol_a) * np.exp(1j * (up_sweep_phase(k - d) - up_sweep_phase(k)))
        result = arith.lane(np.round(prev.real), np.round(prev.imag), np.round(cur.real), np.round(cur.imag), d, s)
        expected = 1000 * (256 - s) / 256 * symbol_a * 8191 / 8192
        got = result["y16"][0] + 1j * result["y16"][1]
        if abs(got - expected) > 8:
            ok = False
            print("lane d=%d s=%d: got %s expected %s" % (d, s, got, expected))
    print("lane integrates the symbol of the window: %s" % ("yes" if ok else "no"))
    return ok


def main():
    rng = np.random.default_rng(7)
    results = [check_table(), check_fft(rng), check_delay_bins(rng), check_lane(rng)]
    print("ARITH PASS" if all(results) else "ARITH FAIL")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
