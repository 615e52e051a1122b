#!/usr/bin/env python3
"""Noise-only blocks through the search arithmetic: bin magnitudes, block maxima and picks at a threshold.

    python3 model/noise_floor.py --levels 60 70 80 90 100 110 120 --seeds 40 --blocks 50 --jobs 4
"""

import argparse
import math
import multiprocessing
import sys

import numpy as np

import arith
import channel
import duckweed_model

CHANNELS = 8
SWEEP = 256
LOST_COUNT = duckweed_model.LOST_COUNT


def noise_blocks(level, seed, blocks, threshold, n_lanes):
    """Search results of one noise-only stream: per block the largest magn of the bins that tracking can pick,
    whether any channel picks, and the sum of magn squared over every bin."""
    scenario = channel.Scenario(name="noise", paths=[[] for _ in range(CHANNELS)], amplitude=0.0,
                                noise=float(level), frames=blocks * SWEEP, seed=seed)
    adc = channel.Transmission(scenario).adc
    k = np.arange(SWEEP, dtype=np.int64)
    block_max = []
    picked = []
    square_sum = 0
    bins = 0
    for block in range(blocks):
        raw = adc[block * SWEEP:(block + 1) * SWEEP]

        # dechirp at zero Doppler, as after a reset of the core datapath
        y_i, y_q = arith.dechirp_sample(raw[:, :, 0].T, raw[:, :, 1].T, k[np.newaxis, :], 0)
        largest = 0
        any_pick = False
        for c in range(CHANNELS):
            magn = arith.fft256(y_i[c], y_q[c])["magn"]
            square_sum += int(np.sum(magn * magn))
            bins += SWEEP
            largest = max(largest, int(np.max(magn)))

            # loss of signal counts searches of tracking, over all bins
            picks = arith.pick(magn, threshold, n_lanes)["picks"]
            any_pick = any_pick or bool(picks)
        block_max.append(largest)
        picked.append(any_pick)
    return level, seed, block_max, picked, square_sum, bins


def expected_wait(free):
    """Expected blocks up to and including the fourth consecutive pick-free one, for independent
    blocks that are pick-free with probability free."""
    if free <= 0.0:
        return math.inf
    return (1.0 - free ** LOST_COUNT) / ((1.0 - free) * free ** LOST_COUNT) if free < 1.0 else float(LOST_COUNT)


def measured_waits(picked):
    """Blocks to each fourth consecutive pick-free block, restarting after each, along the sequence."""
    waits = []
    run = 0
    count = 0
    for any_pick in picked:
        count += 1
        run = 0 if any_pick else run + 1
        if run == LOST_COUNT:
            waits.append(count)
            run = 0
            count = 0
    return waits


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--levels", type=float, nargs="+", default=[60, 70, 80, 90, 100, 110, 120],
                        help="noise in LSB rms per ADC component")
    parser.add_argument("--seeds", type=int, default=40, help="independent streams per level")
    parser.add_argument("--blocks", type=int, default=50, help="blocks per stream")
    parser.add_argument("--threshold", type=lambda v: int(v, 0), default=duckweed_model.DEFAULT_THRESHOLD)
    parser.add_argument("--lanes", type=int, default=duckweed_model.N_LANES)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if not 1 <= args.jobs <= 4:
        parser.error("--jobs must be 1 to 4")

    # seeds start at 1000 so that no stream repeats the noise of a test case
    work = [(level, 1000 + seed, args.blocks, args.threshold, args.lanes)
            for level in args.levels for seed in range(args.seeds)]
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.starmap(noise_blocks, work)

    print("threshold %d (0x%04x), %d lane(s), %d streams of %d blocks per level, seeds 1000 to %d"
          % (args.threshold, args.threshold, args.lanes, args.seeds, args.blocks, 999 + args.seeds))
    print("%6s  %8s  %9s  %9s  %9s  %9s  %12s  %9s  %12s"
          % ("noise", "blocks", "magn rms", "max mean", "max 5%", "max 95%", "pick blocks", "expected", "measured"))
    for level in args.levels:
        rows = [row for row in results if row[0] == level]
        block_max = np.array([value for row in rows for value in row[2]])
        picked = [value for row in rows for value in row[3]]
        square_sum = sum(row[4] for row in rows)
        bins = sum(row[5] for row in rows)

        # magn is a magnitude of two components, so its rms per component is sqrt(mean(magn^2) / 2)
        component_rms = math.sqrt(square_sum / bins / 2.0)
        pick_count = sum(picked)
        fraction = pick_count / len(picked)
        waits = measured_waits(picked)
        measured = "%.2f (%d)" % (sum(waits) / len(waits), len(waits)) if waits else "none"
        print("%6.0f  %8d  %9.1f  %9.1f  %9d  %9d  %5d %5.1f%%  %9.2f  %12s"
              % (level, len(picked), component_rms, float(np.mean(block_max)),
                 int(np.percentile(block_max, 5)), int(np.percentile(block_max, 95)),
                 pick_count, 100.0 * fraction, expected_wait(1.0 - fraction), measured))
    return 0


if __name__ == "__main__":
    sys.exit(main())
