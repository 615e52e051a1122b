#!/usr/bin/env python3
"""Writes the search unit bench vectors from the bit-exact model."""

import argparse
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import arith  # noqa: E402

CASE_WORDS = 8 + 128 + 4 * 128
MAX_PICKS = 4
FULL_SCALE = 23170


def word_hex(value):
    return "%016x" % (value & ((1 << 64) - 1))


def sample_bits(re, im):
    return ((int(re) & 0xFFFF) << 16) | (int(im) & 0xFFFF)


def pack_words(re, im):
    """Two samples a word, position 2a in bits 31:0 and 2a + 1 in bits 63:32."""
    return [sample_bits(re[2 * a], im[2 * a]) | (sample_bits(re[2 * a + 1], im[2 * a + 1]) << 32) for a in range(128)]


def quantize(block):
    re = np.clip(np.round(block.real), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    im = np.clip(np.round(block.imag), -FULL_SCALE, FULL_SCALE).astype(np.int64)
    return re, im


def tone(bin_value, amplitude, phase=0.0):
    """A path of delay d seen through the dechirp: it lands in bin d."""
    k = np.arange(256)
    return amplitude * np.exp(-2j * math.pi * k * bin_value / 256 + 1j * phase)


def noise(rng, sigma):
    return rng.normal(0, sigma, 256) + 1j * rng.normal(0, sigma, 256)


def dechirped_paths(rng, paths, doppler_inc, sigma):
    """ADC samples of delayed up-sweeps with QPSK symbols, dechirped by the model."""
    k = np.arange(256)
    samples = np.zeros(256, dtype=complex)
    for delay, amplitude in paths:
        symbols = np.exp(1j * (math.pi / 4 + math.pi / 2 * rng.integers(0, 4, 2)))
        t = k - delay
        phase = math.pi * np.mod(t, 256) ** 2 / 256 - math.pi * np.mod(t, 256)
        symbol = np.where(k < delay, symbols[0], symbols[1])
        samples += amplitude * symbol * np.exp(1j * phase)
    samples += noise(rng, sigma)
    x_i = np.clip(np.round(samples.real), -2048, 2047).astype(np.int64)
    x_q = np.clip(np.round(samples.imag), -2048, 2047).astype(np.int64)
    doppler = (np.arange(256) * doppler_inc) & arith.PHASE_MASK
    return arith.dechirp_sample(x_i, x_q, k, doppler)


def build_cases():
    rng = np.random.default_rng(20261222)
    cases = []

    def add(name, re, im, channel, slot, acquire, threshold):
        cases.append({"name": name, "re": np.asarray(re, dtype=np.int64), "im": np.asarray(im, dtype=np.int64),
                      "channel": channel, "slot": slot, "acquire": acquire, "threshold": threshold})

    k = np.arange(256)

    # single tone and two paths
    add("tone", *quantize(tone(40, 3000, 0.3)), 0, 0, 0, 64)
    add("two paths", *quantize(tone(16, 8000, 1.0) + tone(70, 3000, 2.0) + noise(rng, 30)), 1, 1, 0, 64)

    # a 180 degree data change at k = d splits the peak of d = 128
    symbol = np.where(k < 128, 1.0, -1.0) * np.exp(1j * math.pi / 4)
    add("split peak", *quantize(tone(128, 6000) * symbol + tone(30, 1500, 0.7) + noise(rng, 20)), 2, 2, 0, 64)

    # amplitudes for every block-floating shift
    add("noise", *quantize(noise(rng, 2000)), 3, 0, 1, 64)
    add("small", *quantize(tone(100, 40, 0.5) + noise(rng, 5)), 4, 1, 0, 2)
    add("tiny", *quantize(tone(7, 3, 0.5) + noise(rng, 1)), 5, 1, 1, 0)
    add("large", *quantize(tone(20, 12000, 0.1) + tone(90, 6000, 1.2) + tone(200, 4000, 2.5)), 6, 2, 0, 64)
    add("medium", *quantize(tone(55, 700, 0.9) + noise(rng, 200)), 7, 0, 0, 64)
    add("full scale", rng.integers(-32768, 32768, 256), np.where(k % 37 == 0, -32768, rng.integers(-32768, 32768, 256)),
        0, 2, 1, 0)
    add("negative full scale", np.full(256, -32768), np.full(256, -32768), 1, 0, 1, 0)

    # bins 240 to 255 are eligible in both block kinds
    edge = tone(250, 9000, 0.4) + tone(0, 5000, 1.1) + tone(5, 3000, 2.2) + noise(rng, 30)
    add("acquisition edge", *quantize(edge), 2, 1, 1, 64)
    add("tracking edge", *quantize(edge), 3, 2, 0, 64)
    add("threshold above all", *quantize(tone(40, 3000, 0.3)), 4, 0, 0, 0xFFFF)

    # split-peak chains and separation
    comb = tone(10, 5000, 0.0) + tone(12, 4000, math.pi) + tone(14, 4500, 0.0) + tone(16, 3000, math.pi)
    comb += tone(60, 3500, 0.5) + tone(62, 3500, 0.5 + math.pi)
    add("peak chain", *quantize(comb + noise(rng, 10)), 5, 0, 1, 16)
    add("weak neighbour peak", *quantize(tone(50, 6000) + tone(52, 2000, math.pi) + noise(rng, 10)), 6, 2, 0, 64)
    chain = tone(10, 5000) + tone(12, 2000, math.pi) + tone(8, 4000, math.pi) + noise(rng, 10)
    add("half rule chain", *quantize(chain), 7, 1, 0, 64)
    add("relative limit", *quantize(tone(80, 8000) + tone(120, 1900) + tone(160, 2500) + noise(rng, 10)), 0, 0, 0, 64)

    # a 135 degree data change lowers the true bin below two equal neighbours
    symbol = np.where(k < 128, 1.0, np.exp(3j * math.pi / 4)) * np.exp(1j * math.pi / 4)
    add("135 degree change", *quantize(tone(128, 7000) * symbol + noise(rng, 20)), 1, 1, 0, 64)

    # ties: an impulse has a flat spectrum; an all-zero block ties at zero
    impulse_re = np.zeros(256, dtype=np.int64)
    impulse_re[0] = 20000
    add("impulse", impulse_re, np.zeros(256, dtype=np.int64), 6, 1, 1, 0)
    add("zero", np.zeros(256, dtype=np.int64), np.zeros(256, dtype=np.int64), 7, 2, 0, 0)
    add("equal tones", *quantize(tone(30, 4000) + tone(90, 4000) + tone(150, 4000)), 0, 1, 0, 64)

    # dechirped multipath with Doppler, as the dechirp delivers it
    re, im = dechirped_paths(rng, [(16, 900), (47, 500), (131, 350)], 2000, 40)
    add("multipath", re, im, 1, 2, 0, 64)
    re, im = dechirped_paths(rng, [(200, 1500), (16, 700)], -3000, 60)
    add("multipath acquisition", re, im, 2, 0, 1, 64)

    # the last bin of tracking, next to an ignored stronger arrival
    add("bin 239", *quantize(tone(239, 5000, 0.2) + tone(242, 8000, 1.4) + noise(rng, 10)), 2, 2, 0, 64)

    # rotated stage 1 outputs beyond 16 bits, of both signs, saturate
    amplitude = np.where(np.arange(64) % 2 == 0, 32767, -32767)
    quarter = np.array([1 + 1j, 1 - 1j, -1 - 1j, -1 + 1j])
    block = np.concatenate([amplitude * value for value in quarter])
    add("saturation", block.real.astype(np.int64), block.imag.astype(np.int64), 3, 0, 1, 64)

    # a peak exactly 3 bins below a pick is taken
    add("separation 3", *quantize(tone(80, 8000, 0.3) + tone(77, 5000, 1.9) + noise(rng, 10)), 5, 0, 0, 64)

    # largest written value exactly at a scaling level
    impulse_re = np.zeros(256, dtype=np.int64)
    impulse_re[0] = 16384
    add("level 4096", impulse_re, np.zeros(256, dtype=np.int64), 6, 1, 0, 64)
    impulse_im = np.zeros(256, dtype=np.int64)
    impulse_im[0] = -32768
    add("level 8192", np.zeros(256, dtype=np.int64), impulse_im, 7, 2, 0, 64)

    # a partner peak of exactly half the magnitude still merges (magn 4000 and 2000)
    add("half partner", *quantize(tone(100, 4001) + tone(102, 2001, math.pi)), 0, 0, 0, 64)

    # a peak of exactly a quarter of the first pick is taken (magn 4000 and 1000)
    add("quarter", *quantize(tone(100, 4001) + tone(150, 1001)), 1, 1, 0, 64)

    # a candidate equal to its upper neighbour is a peak, one equal to its lower is not
    for attempt in range(200):
        spectrum = rng.integers(0, 3, 256) * 2000.0 * np.exp(1j * rng.uniform(0, 2 * math.pi, 256))
        re, im = quantize(np.fft.fft(spectrum) / 256 * 8)
        result = arith.fft256(re, im)
        magn = [int(v) for v in result["magn"]]
        picked = arith.pick(magn, 64, MAX_PICKS)
        if any(entry["peak"] and entry["magn"] == entry["above"] for entry in picked["candidates"]):
            add("plateau", re, im, 4, 1, 0, 64)
            break

    # random spectra with plateaus and near-equal neighbours
    for index in range(3):
        spectrum = np.zeros(256, dtype=complex)
        levels = rng.integers(0, 4, 256) * 1500.0
        spectrum[:] = levels * np.exp(1j * rng.uniform(0, 2 * math.pi, 256))
        block = np.fft.fft(spectrum) / 256 * 16
        add("random spectrum %d" % index, *quantize(block), 3 + index, index % 3, index % 2, 256)
    return cases


def expected(case):
    result = arith.fft256(case["re"], case["im"])
    words = []
    for stage_re, stage_im in result["stages"]:
        words += pack_words(stage_re, stage_im)
    magn = result["magn_position"]
    words += [int(magn[2 * a]) | (int(magn[2 * a + 1]) << 32) for a in range(128)]
    picked = arith.pick(result["magn"], case["threshold"], MAX_PICKS)
    return result, words, picked


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases", "search", "vectors.hex"))
    args = parser.parse_args()

    cases = build_cases()
    lines = ["// search unit vectors, written by tests/gen_search_vectors.py from model/arith.py",
             "// case layout: header, 4 picks, 3 spare, 128 input words, 4 x 128 stage words",
             word_hex(len(cases))]
    shifts_seen = {stage: set() for stage in (2, 3, 4)}
    for case in cases:
        result, words, picked = expected(case)
        picks = picked["picks"]
        for stage in (2, 3, 4):
            shifts_seen[stage].add(result["shifts"][stage - 1])
        header = (case["channel"] | (case["slot"] << 3) | (int(case["acquire"]) << 5) | (case["threshold"] << 6)
                  | (len(picks) << 22) | (result["exponent"] << 25))
        block = [header]
        block += [(bin_value | (magn_value << 8)) for bin_value, magn_value in picks]
        block += [0] * (8 - len(block))
        block += pack_words(case["re"], case["im"])
        block += words
        assert len(block) == CASE_WORDS
        lines.append("// %s: shifts %s, exponent %d, candidates %s, picks %s" % (
            case["name"], result["shifts"], result["exponent"],
            [(entry["bin"], entry["magn"], int(entry["peak"])) for entry in picked["candidates"]], picks))
        lines += [word_hex(word) for word in block]
    for stage, seen in shifts_seen.items():
        if seen != {0, 1, 2}:
            print("warning: stage %d shifts seen %s" % (stage, sorted(seen)))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%d cases written to %s" % (len(cases), args.out))


if __name__ == "__main__":
    main()
