#!/usr/bin/env python3
"""Checks the written test cases against the transmitted symbols.

For every case the stimulus is simulated again from the case table. The ADC
file must match it, the expected packets must match the bit-exact model, and
the decisions of the expected packets and of the floating-point reference
must equal the transmitted symbols, except in the blocks that a case marks as
taking windows with samples lost faster than the timing loop follows.
"""

import argparse
import json
import os
import sys

import channel
import duckweed_model
import float_reference
import gen_cases
from channel import Scenario

LONG_BLOCKS = 48


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def soft_values(word):
    soft_i = (word >> 8) & 0xFF
    soft_q = word & 0xFF
    return (soft_i - 256 if soft_i & 0x80 else soft_i, soft_q - 256 if soft_q & 0x80 else soft_q)


def check_case(directory, scenario, expectations, corrupt, n_lanes):
    """Returns a list of problems of one case directory."""
    problems = []
    results = gen_cases.run_case(scenario, n_lanes)
    transmission = results["transmission"]
    exempt = gen_cases.exempt_blocks(expectations, transmission, results["records"])
    words = results["words"]
    packets = results["packets"]
    float_packets = results["float_packets"]
    adc = read_hex(os.path.join(directory, "adc.hex"))
    expected = read_hex(os.path.join(directory, "expected.hex"))
    counts = read_hex(os.path.join(directory, "counts.hex"))
    symbols = read_hex(os.path.join(directory, "symbols.hex"))
    with open(os.path.join(directory, "blocks.json")) as handle:
        written_lanes = json.load(handle)["n_lanes"]
    if corrupt and len(expected) > 2:
        soft_i, soft_q = soft_values(expected[2])
        expected[2] = ((-soft_i & 0xFF) << 8) | (soft_q & 0xFF)

    # files against the simulation and the model
    if written_lanes != n_lanes:
        problems.append("blocks.json was written for %d lanes, not %d" % (written_lanes, n_lanes))
    if adc != [int(word) for word in words]:
        problems.append("adc.hex differs from the simulated stream")
    if counts != [len(adc), len(expected)]:
        problems.append("counts.hex says %s, files hold %d words and %d packets" % (counts, len(adc), len(expected)))
    model_words = [gen_cases.duckweed_model.packet_word(packet) for packet in packets]
    if expected != model_words:
        differing = sum(1 for a, b in zip(expected, model_words) if a != b) + abs(len(expected) - len(model_words))
        problems.append("expected.hex differs from the bit-exact model in %d packets" % differing)

    sent = [gen_cases.symbol_bits(transmission, packet) for packet in packets]
    if symbols != sent:
        differing = sum(1 for a, b in zip(symbols, sent) if a != b) + abs(len(symbols) - len(sent))
        problems.append("symbols.hex differs from the transmitted symbols in %d packets" % differing)

    # decisions against the transmitted symbols
    if len(expected) == len(packets):
        file_packets = [{**packet, "soft": soft_values(word)} for packet, word in zip(packets, expected)]
        errors, symbols = gen_cases.decision_errors(transmission, file_packets, exempt)
        if errors:
            problems.append("expected.hex: %d decisions differ from the transmitted symbols" % errors)
    float_errors, _ = gen_cases.decision_errors(transmission, float_packets, exempt)
    if float_errors:
        problems.append("float reference: %d decisions differ from the transmitted symbols" % float_errors)
    if len(float_packets) != len(packets):
        problems.append("float reference gives %d packets, bit-exact model %d" % (len(float_packets), len(packets)))
    print("%-15s packets %2d  float packets %2d  %s" % (
        scenario.name, len(expected), len(float_packets), "ok" if not problems else "; ".join(problems)))
    return problems


def check_long(scenario, expectations, n_lanes):
    """The case's channel for LONG_BLOCKS blocks: decisions of both models, and
    dop_inc against the final carrier offset (within 1/100 bin)."""
    problems = []
    long_scenario = Scenario(**{**scenario.__dict__, "frames": (LONG_BLOCKS + 2) * gen_cases.SWEEP})
    transmission = channel.Transmission(long_scenario)
    demodulator = duckweed_model.Demodulator(duckweed_model.BitExact(
        duckweed_model.DEFAULT_THRESHOLD, duckweed_model.DEFAULT_SOFT_SHIFT, duckweed_model.DEFAULT_DOPPLER_SHIFT),
        n_lanes)
    packets, records = demodulator.run(transmission.stream, LONG_BLOCKS)
    float_packets, _, _ = float_reference.run_frames(transmission.stream, n_lanes=n_lanes, blocks=LONG_BLOCKS)
    exempt = gen_cases.exempt_blocks(expectations, transmission, records)
    errors, symbols = gen_cases.decision_errors(transmission, packets, exempt)
    float_errors, _ = gen_cases.decision_errors(transmission, float_packets, exempt)
    target = scenario.cfo[-1][1] * 2 ** 24
    final = [r["dop_inc"] for r in records if "dop_inc" in r][-1]
    corrections = sum(1 for r in records if r["mode"] == "track" and r["corr"])
    if errors or float_errors:
        problems.append("decision errors %d (float %d)" % (errors, float_errors))
    # Tracking that starts again (a slip of the alignment check, or acquisition after a loss of timing or
    # of signal) skips symbols; between two such starts the packets must cover consecutive symbols.
    restarts = [r["block"] for r in records if any(key in r for key in ("aligned", "timing_lost", "lost"))]
    skipped = 0
    for first, last in zip([-1] + restarts, restarts + [LONG_BLOCKS]):
        segment = [symbol for packet, symbol in zip(packets, symbols) if first < packet["block"] <= last]
        segment_skipped = gen_cases.skipped_symbols(segment) if segment else 0
        skipped = None if segment_skipped is None or skipped is None else skipped + segment_skipped
    if skipped != expectations.get("symbols_skipped", 0):
        problems.append("packets skip symbols")
    if abs(final - target) > 2 ** 24 / 256 / 100:
        problems.append("dop_inc %d, carrier offset %.0f" % (final, target))
    print("%-15s %d blocks: packets %d, errors %d (float %d), timing corrections %d, dop_inc %d for %.0f  %s" % (
        scenario.name, LONG_BLOCKS, len(packets), errors, float_errors, corrections, final, target,
        "ok" if not problems else "; ".join(problems)))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Check the test cases against the transmitted symbols.")
    parser.add_argument("--cases", default="tests/cases", help="directory written by model/gen_cases.py")
    parser.add_argument("--case", action="append", help="only this case (repeatable)")
    parser.add_argument("--corrupt", action="store_true", help="invert soft_I of the third expected packet")
    parser.add_argument("--long", action="store_true", help="also run every channel for %d blocks" % LONG_BLOCKS)
    parser.add_argument("--lanes", type=int, default=duckweed_model.N_LANES,
                        help="path lanes (default %d, from the RTL package)" % duckweed_model.N_LANES)
    args = parser.parse_args()

    problems = 0
    for scenario, expectations in gen_cases.scenarios(args.lanes):
        if args.case and scenario.name not in args.case:
            continue
        directory = os.path.join(args.cases, scenario.name)
        if not os.path.isdir(directory):
            print("%-15s missing %s" % (scenario.name, directory))
            problems += 1
            continue
        problems += len(check_case(directory, scenario, expectations, args.corrupt, args.lanes))
        if args.long:
            problems += len(check_long(scenario, expectations, args.lanes))
    print("CHECK PASS" if problems == 0 else "CHECK FAIL (%d problems)" % problems)
    return 0 if problems == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
