#!/usr/bin/env python3
"""Bit-exact model of the Duckweed-DEMOD core, from ADC frames to output packets.

The demodulator below holds the block sequencing, the detector's held delays,
loops and lock. Its arithmetic comes from an arithmetic object: BitExact here
(model/arith.py, the specification's integer datapath) or the floating-point
one in model/float_reference.py.
"""

import argparse
import json
import os
import re
import sys

import numpy as np

import arith
import channel

PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "duckweed_pkg.sv")


def package_lanes(path=PACKAGE):
    """N_LANES of the RTL package, the one place where the lane count is set."""
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+N_LANES\s*=\s*(\d+)\s*;", handle.read())
    if match is None:
        raise RuntimeError("%s sets no N_LANES" % path)
    return int(match.group(1))


N_LANES = package_lanes()
CHANNELS = 8
SWEEP = 256

# register defaults (interface specification, Registers)
DEFAULT_THRESHOLD = 0x100
DEFAULT_SOFT_SHIFT = 20
DEFAULT_DOPPLER_SHIFT = 8

LOCK_COUNT = 4
DROP_RANGE = 2
LOST_COUNT = 4
TIMING_LOST_COUNT = 6
AHEAD_COUNT = 4
COMPARED_COUNT = 6


def earliest_pick(firsts):
    """The earliest of the channels' first picks (bin, magn, channel).

    Every arrival lies within 224 samples of the earliest, so the widest
    circular gap back to another bin (at least 32) ends at the earliest. The
    gap is 256 when every pick has the same bin; the lower channel wins a tie.
    Returns (bin, magn, channel, gap) or None.
    """
    best = None
    for bin_p, magn_p, channel_p in firsts:
        gap = SWEEP
        for bin_q, _, _ in firsts:
            if bin_q != bin_p:
                gap = min(gap, (bin_p - bin_q) % SWEEP)
        if best is None or gap > best[3]:
            best = (bin_p, magn_p, channel_p, gap)
    return best


class BitExact:
    """Integer datapath of the specification."""

    name = "bit-exact"

    def __init__(self, threshold, soft_shift, dop_shift):
        self.threshold = threshold
        self.soft_shift = soft_shift
        self.dop_shift = dop_shift

    # Doppler phase D and increment, in units of 2^-24 turn
    def phase_zero(self):
        return 0

    def phase_step(self, phase, increment, count):
        return (phase + increment * count) & arith.PHASE_MASK

    def phase_ramp(self, phase, increment, count):
        return (phase + increment * np.arange(count, dtype=np.int64)) & arith.PHASE_MASK

    def dechirp(self, raw, k, phase):
        """raw (count, 8, 2) ADC values; returns (8, count) yI and yQ."""
        y_i, y_q = arith.dechirp_sample(raw[:, :, 0].T, raw[:, :, 1].T, k[np.newaxis, :], phase[np.newaxis, :])
        return y_i, y_q

    def search(self, y_i, y_q, acquire, n_lanes):
        transform = arith.fft256(y_i, y_q)
        picked = arith.pick(transform["magn"], self.threshold, n_lanes)
        detail = {
            "shifts": [int(v) for v in transform["shifts"]],
            "exponent": int(transform["exponent"]),
            "candidates": picked["candidates"],
        }
        return [(int(b), int(m)) for b, m in picked["picks"]], detail

    def lane(self, prev_i, prev_q, cur_i, cur_q, d, s):
        result = arith.lane(prev_i, prev_q, cur_i, cur_q, d, s)
        return result["y16"], {"Y": list(result["Y"]), "y16": list(result["y16"])}

    def combine(self, lane_outputs, references):
        z_i, z_q, soft_i, soft_q, count = arith.combine(lane_outputs, references, self.soft_shift)
        return (z_i, z_q), (soft_i, soft_q), count

    def doppler(self, dop_inc, z):
        error = arith.doppler_error(z[0], z[1])
        return arith.doppler_update(dop_inc, error, self.dop_shift), error


class Demodulator:
    """Block sequencer and detector of the specification."""

    def __init__(self, arithmetic, n_lanes=None, keep_samples=False):
        self.arithmetic = arithmetic
        self.n_lanes = N_LANES if n_lanes is None else n_lanes
        self.keep_samples = keep_samples

    def reset_tracking(self):
        self.held = [[None] * self.n_lanes for _ in range(CHANNELS)]
        self.reference = [[None] * self.n_lanes for _ in range(CHANNELS)]
        self.previous_picks = [None] * CHANNELS
        self.lock_count = 0
        self.lock = False
        self.miss_count = 0
        self.timing_miss_count = 0
        self.quadrant = [[None] * self.n_lanes for _ in range(CHANNELS)]
        self.ahead = [[0] * self.n_lanes for _ in range(CHANNELS)]
        self.compared = [[0] * self.n_lanes for _ in range(CHANNELS)]

    def run(self, frames, blocks_wanted=None):
        """Process complete ADC frames (count, 8, 2). Returns (packets, block records)."""
        ar = self.arithmetic
        self.mode = "acquire"
        self.track_start = None
        self.dop_inc = 0
        self.reset_tracking()

        # boundary requests: block number -> (frames to drop, repeat)
        self.requests = {}
        self.last_request_block = None
        self.last_request_step = 0

        packets = []
        records = []
        stored = {}

        next_frame = 0
        phase_next = ar.phase_zero()
        increment = 0
        last_raw = None
        last_phase = None
        block = 0
        total = len(frames)
        while blocks_wanted is None or block < blocks_wanted:
            drop, repeat = self.requests.pop(block, (0, False))

            # dropped frames still advance D
            next_frame += drop
            phase_next = ar.phase_step(phase_next, increment, drop)
            count = SWEEP - (1 if repeat else 0)
            if next_frame + count > total:
                break
            raw = frames[next_frame:next_frame + count]
            phases = ar.phase_ramp(phase_next, increment, count)
            frame_index = np.arange(next_frame, next_frame + count)
            if repeat:
                raw = np.concatenate([last_raw[np.newaxis], raw])
                phases = np.concatenate([[last_phase], phases])
                frame_index = np.concatenate([[frame_index[0] - 1], frame_index])
            k = np.arange(SWEEP, dtype=np.int64)
            y_i, y_q = ar.dechirp(raw, k, phases)
            corr = 1 if drop == 1 else (-1 if repeat else 0)
            stored[block] = {"i": y_i, "q": y_q, "corr": corr, "frames": frame_index}
            last_raw = frames[next_frame + count - 1]
            last_phase = phases[-1]

            # advance past the block with the increment it was written with
            next_frame += count
            phase_next = ar.phase_step(last_phase, increment, 1)

            # boundary: the dechirp loads dop_inc decided while this block was written
            increment_used = increment
            increment = self.dop_inc
            record = {
                "block": block,
                "slot": block % 3,
                "first_frame": int(frame_index[0]),
                "dropped": int(drop),
                "repeat": bool(repeat),
                "corr": corr,
                "dop_inc_written": to_json(increment_used),
            }
            if self.keep_samples:
                record["samples_i"] = [[to_json(v) for v in row] for row in y_i]
                record["samples_q"] = [[to_json(v) for v in row] for row in y_q]
            packet = self.process(block, stored, record)
            if packet is not None:
                packets.append(packet)
            records.append(record)
            stored.pop(block - 2, None)
            block += 1
        self.blocks_processed = block
        self.frames_used = next_frame
        return packets, records

    def process(self, block, stored, record):
        """Searches of one block, detector update, lanes on the block before and the decision."""
        ar = self.arithmetic
        current = stored[block]
        record["mode"] = self.mode
        packet = None

        # acquisition
        if self.mode == "acquire":
            firsts = []
            channels = []
            for c in range(CHANNELS):
                picks, detail = ar.search(current["i"][c], current["q"][c], True, self.n_lanes)
                channels.append({"picks": picks, "search": detail})
                if picks:
                    firsts.append((picks[0][0], picks[0][1], c))
            record["channels"] = channels
            best = earliest_pick(firsts)
            if best is not None:
                slip = (best[0] - arith.DELAY_ORIGIN) % SWEEP
                self.requests[block + 2] = (slip, False)
                self.mode = "track"
                self.track_start = block + 2
                record["acquired"] = {"bin": best[0], "magn": best[1], "channel": best[2], "gap": best[3],
                                      "slip": slip}
            return None

        if block < self.track_start:
            record["ignored"] = True
            return None

        # searches and held delays
        shift = current["corr"] if block > self.track_start else 0
        channels = []
        any_pick = False
        for c in range(CHANNELS):
            picks, detail = ar.search(current["i"][c], current["q"][c], False, self.n_lanes)
            any_pick = any_pick or bool(picks)
            replaced = self.update_held(c, [b for b, _ in picks], shift)
            channels.append({"picks": picks, "search": detail, "held": list(self.held[c]), "replaced": replaced,
                             "reference_valid": [r is not None for r in self.reference[c]]})
        record["channels"] = channels

        # loss of signal: it ends tracking whatever the loops find below
        self.miss_count = 0 if any_pick else self.miss_count + 1
        signal_lost = self.miss_count >= LOST_COUNT

        # lanes, decision and loops from the second searched block of tracking
        if block >= self.track_start + 1:
            previous = stored[block - 1]
            lane_outputs = []
            references = []
            lanes = []
            for c in range(CHANNELS):
                for lane_index in range(self.n_lanes):
                    d = self.held[c][lane_index]
                    if d is None:
                        lane_outputs.append((False, (0, 0)))
                        references.append((False, (0, 0)))
                        lanes.append({"channel": c, "lane": lane_index, "valid": False})
                        continue
                    y16, detail = ar.lane(previous["i"][c], previous["q"][c], current["i"][c], current["q"][c], d, current["corr"])
                    reference = self.reference[c][lane_index]
                    lane_outputs.append((True, y16))
                    references.append((reference is not None, reference if reference is not None else (0, 0)))
                    lanes.append({"channel": c, "lane": lane_index, "valid": True, "delay": d,
                                  "corr": current["corr"], "reference_valid": reference is not None,
                                  **detail})
            record["lanes"] = lanes
            z, soft, count = ar.combine(lane_outputs, references)
            record["decision"] = {"z": [to_json(z[0]), to_json(z[1])], "soft": [to_json(soft[0]), to_json(soft[1])],
                                  "contributions": count}

            # quadrants of each lane's y conj(r), then references for the next symbol
            previous_quadrant = self.quadrant
            self.quadrant = [[None] * self.n_lanes for _ in range(CHANNELS)]
            for c in range(CHANNELS):
                for lane_index in range(self.n_lanes):
                    entry = c * self.n_lanes + lane_index
                    (valid, y16), (reference_valid, r) = lane_outputs[entry], references[entry]
                    if valid and reference_valid:
                        product_i = y16[0] * r[0] + y16[1] * r[1]
                        product_q = y16[1] * r[0] - y16[0] * r[1]
                        self.quadrant[c][lane_index] = (product_i < 0, product_q < 0)
                    self.reference[c][lane_index] = y16 if valid else None

            if count > 0:
                middle = self.window_middle(previous, current)
                packet = {"block": block, "soft": soft, "z": z, "frame": middle}
                self.dop_inc, error = ar.doppler(self.dop_inc, z)
                record["decision"]["doppler_error"] = to_json(error)
            record["dop_inc"] = to_json(self.dop_inc)

            # timing loop
            entries = [(self.held[c][lane_index], c, lane_index) for c in range(CHANNELS)
                       for lane_index in range(self.n_lanes) if self.held[c][lane_index] is not None]
            timing_miss = True
            timing_locked = False
            request = None
            if entries:
                dmin = min(d for d, _, _ in entries)
                record["dmin"] = dmin
                # a block right after a request judges dmin as moved by that request
                effective = dmin
                if self.last_request_block == block - 1:
                    effective = dmin - self.last_request_step
                if arith.DELAY_ORIGIN < effective <= arith.DELAY_ORIGIN + DROP_RANGE:
                    request = ((1, False), 1, "drop")
                elif effective < arith.DELAY_ORIGIN:
                    request = ((0, True), -1, "repeat")
                timing_miss = effective > arith.DELAY_ORIGIN + DROP_RANGE
                timing_locked = abs(dmin - arith.DELAY_ORIGIN) <= 1

            # symbol alignment against the earliest arrival compared in this block (the first in
            # channel and lane order on a tie)
            compared = [(d, c, lane_index) for d, c, lane_index in entries
                        if self.quadrant[c][lane_index] is not None and previous_quadrant[c][lane_index] is not None]
            first = None
            if compared:
                _, c, lane_index = min(compared)
                first = self.quadrant[c][lane_index]
            for c in range(CHANNELS):
                for lane_index in range(self.n_lanes):
                    now = self.quadrant[c][lane_index]
                    before = previous_quadrant[c][lane_index]
                    if self.held[c][lane_index] is None:
                        self.ahead[c][lane_index] = 0
                        self.compared[c][lane_index] = 0
                    elif first is not None and now is not None and before is not None:
                        self.compared[c][lane_index] = min(self.compared[c][lane_index] + 1, COMPARED_COUNT)
                        if before == first and now != first:
                            self.ahead[c][lane_index] = min(self.ahead[c][lane_index] + 1, AHEAD_COUNT)
                        elif before != first:
                            self.ahead[c][lane_index] = 0
            early_pick = bool(entries) and any(b >= arith.FIRST_EARLY_BIN and b - dmin > arith.EARLY_DISTANCE
                                               for ch in channels for b, _ in ch["picks"])
            timing_miss = timing_miss or early_pick
            timing_locked = timing_locked and not early_pick
            record["ahead"] = [list(row) for row in self.ahead]

            # an arrival one symbol ahead of the one at dmin is the earliest: slip it to the origin
            ahead = [(d, c, lane_index) for d, c, lane_index in entries if self.ahead[c][lane_index] >= AHEAD_COUNT]
            if ahead and not signal_lost:
                d, c, lane_index = min(ahead)
                slip = (d - arith.DELAY_ORIGIN) % SWEEP
                self.requests[block + 2] = (slip, False)
                self.track_start = block + 2
                self.reset_tracking()
                record["aligned"] = {"bin": d, "channel": c, "lane": lane_index, "slip": slip}
                record["lock"] = self.lock
                return packet

            if request is not None:
                self.requests[block + 2] = request[0]
                self.last_request_block = block
                self.last_request_step = request[1]
                record["timing_request"] = request[2]

            # lock, kept as it was in a block without held delays; to rise it also needs every held arrival
            # compared in six blocks and no arrival counted ahead, and it needs that always of an arrival
            # held from the end of the supported spread on
            if entries:
                self.lock_count = self.lock_count + 1 if timing_locked else 0
                no_ahead = not any(a for row in self.ahead for a in row)
                compared = all(self.compared[c][lane_index] >= COMPARED_COUNT for _, c, lane_index in entries)
                limit_checked = all(self.compared[c][lane_index] >= COMPARED_COUNT and self.ahead[c][lane_index] == 0
                                    for d, c, lane_index in entries if d >= arith.SPREAD_LIMIT_BIN)
                self.lock = (self.lock_count >= LOCK_COUNT and limit_checked
                             and (self.lock or (no_ahead and compared)))

            # timing lost: the earliest arrival is not held near the origin
            self.timing_miss_count = self.timing_miss_count + 1 if timing_miss else 0
            if self.timing_miss_count >= TIMING_LOST_COUNT and not signal_lost:
                self.mode = "acquire"
                self.reset_tracking()
                record["timing_lost"] = True
                record["lock"] = self.lock
                return packet

        if signal_lost:
            self.mode = "acquire"
            self.reset_tracking()
            record["lost"] = True
        record["lock"] = self.lock
        return packet

    def update_held(self, c, picks, shift):
        """Held delay update of one channel after its search. Returns the slots replaced."""
        held = self.held[c]
        previous = self.previous_picks[c] or []

        # timing correction at the start of this block
        # It moves every delay by -shift. A delay moved out of 0 to 255 is dropped, because no lane window fits it.
        if shift:
            held[:] = [None if d is None or not 0 <= d - shift < SWEEP else d - shift for d in held]
            previous = [p - shift for p in previous if 0 <= p - shift < SWEEP]
        # picks after bin 241 are not held: a timing correction could move them across the block boundary
        confirmed = [p for p in picks if p in previous and p <= arith.LAST_TRACK_BIN]
        kept = [d is not None and d in picks for d in held]
        replaced = [False] * self.n_lanes
        for pick in confirmed:
            if pick in held:
                continue

            # The same arrival moved by one bin keeps its slot and reference. Moved by two bins (drift
            # and a correction's shift) it keeps its slot and counts and loses its reference. A new
            # arrival takes the lowest free slot with neither.
            free = [slot for slot in range(self.n_lanes) if not kept[slot] and not replaced[slot]]
            near = [slot for slot in free if held[slot] is not None and abs(held[slot] - pick) == 1]
            step = [slot for slot in free if held[slot] is not None and abs(held[slot] - pick) == 2]
            if near:
                slot = near[0]
            elif step:
                slot = step[0]
                self.reference[c][slot] = None
            elif free:
                slot = free[0]
                self.reference[c][slot] = None
                self.compared[c][slot] = 0
            else:
                continue
            held[slot] = pick
            replaced[slot] = True
        self.previous_picks[c] = list(picks)
        return replaced

    def window_middle(self, previous, current):
        """ADC frame at the middle of the earliest window, for checking against the transmitter."""
        delays = [d for c in range(CHANNELS) for d in self.held[c] if d is not None]
        start = min(delays) + current["corr"]
        return int(previous["frames"][start] + 128)


def to_json(value):
    if isinstance(value, (np.integer, int)):
        return int(value)
    return float(value)


def run_words(words, threshold=DEFAULT_THRESHOLD, soft_shift=DEFAULT_SOFT_SHIFT, dop_shift=DEFAULT_DOPPLER_SHIFT,
              n_lanes=None, blocks=None, keep_samples=False):
    """Bit-exact model on an ADC word stream. Returns (packets, block records, demodulator)."""
    frames = channel.frames_from_words(words)
    demodulator = Demodulator(BitExact(threshold, soft_shift, dop_shift), n_lanes, keep_samples)
    packets, records = demodulator.run(frames, blocks)
    return packets, records, demodulator


def write_records(handle, records, header=None):
    """JSON list of block records, one block a line."""
    handle.write("{\n" if header is not None else "[\n")
    if header is not None:
        for key, value in header.items():
            handle.write(" %s: %s,\n" % (json.dumps(key), json.dumps(value)))
        handle.write(' "blocks": [\n')
    for index, record in enumerate(records):
        handle.write("  " + json.dumps(record) + ("," if index + 1 < len(records) else "") + "\n")
    handle.write(" ]\n}\n" if header is not None else "]\n")


def packet_word(packet):
    soft_i, soft_q = packet["soft"]
    return ((soft_i & 0xFF) << 8) | (soft_q & 0xFF)


def main():
    parser = argparse.ArgumentParser(description="Run the bit-exact model on an adc.hex stream.")
    parser.add_argument("adc", help="ADC word file, one hex word a line")
    parser.add_argument("--blocks-json", help="write the per-block results here")
    parser.add_argument("--samples", action="store_true", help="add the dechirped samples of every block")
    parser.add_argument("--threshold", type=lambda v: int(v, 0), default=DEFAULT_THRESHOLD)
    parser.add_argument("--soft-shift", type=int, default=DEFAULT_SOFT_SHIFT)
    parser.add_argument("--doppler-shift", type=int, default=DEFAULT_DOPPLER_SHIFT)
    parser.add_argument("--lanes", type=int, default=N_LANES,
                        help="path lanes (default %d, from the RTL package); other counts are for studies" % N_LANES)
    args = parser.parse_args()
    with open(args.adc) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    packets, records, _ = run_words(words, args.threshold, args.soft_shift, args.doppler_shift, args.lanes,
                                    keep_samples=args.samples)
    for packet in packets:
        print("%04x" % packet_word(packet))
    if args.blocks_json:
        with open(args.blocks_json, "w") as handle:
            write_records(handle, records)
    return 0


if __name__ == "__main__":
    sys.exit(main())
