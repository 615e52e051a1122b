#!/usr/bin/env python3
"""Writes the detector unit bench vectors from the bit-exact model's block records."""

import argparse
import glob
import json
import os
import sys

import numpy as np

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
import channel  # noqa: E402
import duckweed_model  # noqa: E402
import gen_cases  # noqa: E402

MAX_LANES = 4
KIND_ACQUIRE = 0
KIND_IGNORED = 1
KIND_FIRST_TRACK = 2
KIND_TRACK = 3
REQUESTS = {"drop": 2, "repeat": 3}

# blocks taken from each case's records
CASE_BLOCKS = 12


def word_hex(value):
    return "%016x" % (value & ((1 << 64) - 1))


def block_kind(record):
    if record.get("ignored"):
        return KIND_IGNORED
    if record["mode"] == "acquire":
        return KIND_ACQUIRE
    return KIND_TRACK if "lanes" in record else KIND_FIRST_TRACK


def case_words(records, n_lanes, soft_shift, dop_shift):
    """Header word and, per block, one block word and two words per channel and lane slot."""
    words = [n_lanes | (soft_shift << 8) | (dop_shift << 16) | (len(records) << 32)]
    dop_inc = 0
    lock = False
    for record in records:
        kind = block_kind(record)
        dop_inc = record.get("dop_inc", dop_inc)
        lock = record.get("lock", lock)
        request = 0
        slip = 0
        if "acquired" in record:
            request = 1
            slip = record["acquired"]["slip"]
        elif "timing_request" in record:
            request = REQUESTS[record["timing_request"]]
        packet = 0
        soft = (0, 0)
        decision = record.get("decision")
        if decision is not None and decision["contributions"] > 0:
            packet = 1
            soft = decision["soft"]
        block_word = (record["slot"] | ((record["corr"] & 3) << 2) | (kind << 4) | (packet << 6)
                      | (int(lock) << 7) | (int(bool(record.get("lost"))) << 8) | (request << 9)
                      | (slip << 16) | ((soft[0] & 0xFF) << 24) | ((soft[1] & 0xFF) << 32)
                      | ((dop_inc & 0xFFFFFF) << 40))
        words.append(block_word)
        lanes = {(entry["channel"], entry["lane"]): entry for entry in record.get("lanes", [])}
        for c in range(8):
            search = record["channels"][c] if "channels" in record else {"picks": []}
            held = search.get("held", [None] * n_lanes)
            for slot in range(MAX_LANES):
                first = 0
                if slot < len(search["picks"]):
                    bin_value, magn = search["picks"][slot]
                    first = (1 << 25) | (bin_value << 17) | magn
                if slot < n_lanes and held[slot] is not None:
                    first |= (1 << 40) | (held[slot] << 32)
                second = 0
                entry = lanes.get((c, slot))
                if entry is not None and entry["valid"]:
                    first |= int(entry["reference_valid"]) << 48
                    y_i, y_q = entry["y16"]
                    second = (1 << 40) | (entry["delay"] << 32) | ((y_i & 0xFFFF) << 16) | (y_q & 0xFFFF)
                words.append(first)
                words.append(second)
    return words


def model_records(frames, n_lanes, soft_shift, dop_shift):
    arithmetic = duckweed_model.BitExact(duckweed_model.DEFAULT_THRESHOLD, soft_shift, dop_shift)
    demodulator = duckweed_model.Demodulator(arithmetic, n_lanes)
    _packets, records = demodulator.run(frames)
    return records


class ScriptedArithmetic(duckweed_model.BitExact):
    """The model's arithmetic with scripted search picks and lane outputs, so
    that the detector's rules meet cases the channel simulator rarely gives."""

    def __init__(self, soft_shift, dop_shift, seed):
        super().__init__(duckweed_model.DEFAULT_THRESHOLD, soft_shift, dop_shift)
        self.searches = 0
        self.rng = np.random.default_rng(seed)

    def search(self, y_i, y_q, acquire, n_lanes):
        searched_block, c = divmod(self.searches, 8)
        self.searches += 1
        return scripted_picks(searched_block, c, acquire)[:n_lanes], {"shifts": [], "exponent": 0, "candidates": []}

    def lane(self, prev_i, prev_q, cur_i, cur_q, d, s):
        extreme = self.rng.integers(0, 8) == 0
        limit = 32767 if extreme else 20000
        y16 = [int(self.rng.integers(-limit, limit + 1)) for _ in range(2)]
        if extreme:
            y16 = [limit if v >= 0 else -limit for v in y16]
        return tuple(y16), {"Y": [0, 0], "y16": y16}


def scripted_picks(searched_block, c, acquire):
    """Picks (bin, magn) of channel c in the searched_block-th searched block."""
    k = searched_block
    if k == 0:
        return []
    if k == 1:
        # the earliest first pick (after the widest gap, 206 bins) is the weakest: channel 2 sets the slip
        return {2: [(40, 3000), (120, 900)], 5: [(90, 5000)], 6: [(60, 4000)]}.get(c, [])
    if 2 <= k <= 5:
        return [(16, 3000), (100 + c, 2000)]
    # first picks, so that one lane sees them too
    if c == 3 and 6 <= k <= 9:
        # a far pick replaces a held delay and drops its reference
        return [(180, 3500), (16, 3000)]
    if c == 4 and 8 <= k <= 9:
        # a pick one bin from a held delay moves it and keeps the reference
        return [(17, 3500), (105, 2000)]
    if 6 <= k <= 9:
        return [(16, 3000), (100 + c, 2000)]
    if 10 <= k <= 13:
        # the earliest arrival is lost: dmin far from the origin, no correction
        return [(20, 3000), (120, 1500)] if c != 7 else [(120, 1500)]
    if 14 <= k <= 17:
        return [(18, 3000), (120, 1500)]
    if 18 <= k <= 21:
        return []
    if k == 22:
        return [(17, 2500)] if c == 0 else []
    if k <= 26:
        return [(15 + (c % 3), 3000), (150, 1000)] if c != 1 else []
    # dmin below the window of the timing loop
    return [(13, 3000), (150, 1000)]


def scripted_records(n_lanes, soft_shift, dop_shift, blocks):
    arithmetic = ScriptedArithmetic(soft_shift, dop_shift, 5)
    demodulator = duckweed_model.Demodulator(arithmetic, n_lanes)
    frames = np.zeros(((blocks + 2) * 256, 8, 2), dtype=np.int64)
    _packets, records = demodulator.run(frames, blocks)
    return records


def read_frames(cases, case):
    with open(os.path.join(cases, case, "adc.hex")) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    return channel.frames_from_words(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=os.path.join(HERE, "cases", "detector_vectors.hex"))
    parser.add_argument("--cases", default=os.path.join(HERE, "cases"), help="folder of the model's cases")
    parser.add_argument("--lanes", type=int, default=duckweed_model.N_LANES,
                        help="path lanes (default %d, from the RTL package)" % duckweed_model.N_LANES)
    args = parser.parse_args()

    cases = []
    for path in sorted(glob.glob(os.path.join(args.cases, "*", "blocks.json"))):
        if os.path.basename(os.path.dirname(path)) in gen_cases.REGRESSION_ONLY:
            continue
        with open(path) as handle:
            content = json.load(handle)
        registers = content["registers"]
        if content["n_lanes"] != args.lanes:
            raise SystemExit("%s was written for %d lanes, not %d" % (path, content["n_lanes"], args.lanes))
        # the unit bench holds 16,384 words, so a longer case gives its first CASE_BLOCKS
        cases.append((os.path.basename(os.path.dirname(path)), content["blocks"][:CASE_BLOCKS], content["n_lanes"],
                      registers["soft_shift"], registers["doppler_shift"]))

    # The signal stops for seven blocks and comes back at another sweep phase:
    # acquisition without picks, loss of signal and a second acquisition.
    workload = read_frames(args.cases, "workload")
    silence = np.zeros((1, 8, 2), dtype=np.int64)
    frames = np.concatenate([np.repeat(silence, 384, axis=0), workload[:7 * 256],
                             np.repeat(silence, 7 * 256, axis=0), workload[7 * 256:]])
    cases.append(("loss", model_records(frames, args.lanes, 20, 8), args.lanes, 20, 8))

    # other loop settings on the drift case
    drift = read_frames(args.cases, "drift")
    cases.append(("drift_settings", model_records(drift, args.lanes, 17, 3), args.lanes, 17, 3))

    # scripted picks and lane outputs; the loop gains saturate the Doppler increment
    cases.append(("scripted", scripted_records(args.lanes, 30, 0, 40), args.lanes, 30, 0))

    lines = ["// detector unit vectors, written by tests/gen_detector_vectors.py from the model's block records",
             "// word 0: case count; per case a header {blocks[15:0] at 47:32, dop_shift 20:16,",
             "// soft_shift 13:8, n_lanes 3:0}; per block a block word {dop_inc 63:40, soft_q 39:32,",
             "// soft_i 31:24, slip 23:16, request 10:9 (1 slip, 2 drop, 3 repeat), lost 8, lock 7,",
             "// packet 6, kind 5:4 (0 acquire, 1 ignored, 2 first tracking, 3 tracking), corr 3:2,",
             "// slot 1:0}, then per channel and lane slot (4 a channel) the words {reference valid 48,",
             "// held valid 40, held delay 39:32, pick valid 25, pick bin 24:17, pick magn 16:0} and",
             "// {lane valid 40, lane delay 39:32, y_i 31:16, y_q 15:0}"]
    lines.append(word_hex(len(cases)))
    for name, records, n_lanes, soft_shift, dop_shift in cases:
        lines.append("// case " + name)
        lines.extend(word_hex(word) for word in case_words(records, n_lanes, soft_shift, dop_shift))
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
