#!/usr/bin/env python3
"""Writes the test cases of tests/cases from the channel simulator and the bit-exact model."""

import argparse
import math
import os
import subprocess
import sys
import time

import numpy as np

import arith
import channel
import duckweed_model
import float_reference
from channel import Path, Scenario

BLOCKS = 12
SWEEP = 256
CHANNELS = 8

TESTS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests")

# register values of the cases that do not run with the defaults
CASE_REGISTERS = {"drift_fine": {"soft_shift": 14}}

# cases longer than BLOCKS blocks: about 16 packets after lock, and 30 blocks after lock for a loss of samples;
# the wide_spread cases give lock 34 blocks and then 16 packets, the long_loss cases lock and 40 blocks after a loss
CASE_BLOCKS = {"early_arrival": 28, "lost_samples": 40, "cut_frames": 34, "loss_drift": 40,
               "wide_spread_a": 52, "wide_spread_b": 52, "wide_spread_c": 52, "wide_spread_c_drift": 52,
               "long_loss_1": 50, "long_loss_2": 50, "long_loss_3": 50,
               "first_arrival_1": 58, "first_arrival_2": 58, "first_arrival_3": 58, "drift_lock": 40}

# Cases of the regression benches alone. The detector unit vectors leave them out, because the cases before
# them fill the unit bench's 16,384 words.
REGRESSION_ONLY = ["wide_spread_a", "wide_spread_b", "wide_spread_c", "wide_spread_c_drift",
                   "long_loss_1", "long_loss_2", "long_loss_3",
                   "first_arrival_1", "first_arrival_2", "first_arrival_3", "drift_lock"]

# pairs of cut frames in the case cut_frames
CUT_PAIRS = 40

# Latest block of the model in which lock of the case drift_lock may first be high: acquisition, its slip and
# the block searched without lanes (4 blocks), six compared blocks after the first decisions with a reference
# (8), and two blocks without a decision for each of up to four two-bin steps of a held arrival (8): 20.
DRIFT_LOCK_BY = 20


def case_blocks(name):
    """Blocks of a case, BLOCKS unless CASE_BLOCKS says otherwise."""
    return CASE_BLOCKS.get(name, BLOCKS)


def case_frames(name):
    """ADC frames simulated for a case: its blocks, one more for the acquisition slip and one more for the
    alignment slip of the wide_spread cases, and a margin."""
    slips = 2 if name.startswith("wide_spread") else 1
    return (case_blocks(name) + slips) * SWEEP + 64


def case_registers(name):
    """THRESHOLD, SOFT_SHIFT and DOPPLER_SHIFT of a case, the defaults unless CASE_REGISTERS says otherwise."""
    registers = {"threshold": duckweed_model.DEFAULT_THRESHOLD,
                 "soft_shift": duckweed_model.DEFAULT_SOFT_SHIFT,
                 "doppler_shift": duckweed_model.DEFAULT_DOPPLER_SHIFT}
    registers.update(CASE_REGISTERS.get(name, {}))
    return registers


def array_paths(seed, profile, phases=None):
    """Paths of all channels from one delay and gain profile, with random phases
    unless given as phases[channel][path] in degrees."""
    return channel_paths(seed, [profile] * CHANNELS, phases)


def channel_paths(seed, profiles, phases=None):
    """Paths from a delay and gain profile per channel (profiles[channel]); an
    entry may add the frame from which its path is present."""
    rng = np.random.default_rng(seed)
    paths = []
    for c in range(CHANNELS):
        row = []
        for index, (delay, gain, *start) in enumerate(profiles[c]):
            if phases is None:
                angle = rng.uniform(0, 2 * math.pi)
            else:
                angle = math.radians(phases[c][index])
            row.append(Path(delay, gain * complex(math.cos(angle), math.sin(angle)), *start))
        paths.append(row)
    return paths


def wide_spread_draw(seed):
    """Bin of arrival A in block 0, at a random sweep phase, and the spread s of arrival B, 130 to 220 samples."""
    rng = np.random.default_rng(seed)
    first_bin = round(float(rng.uniform(0.0, SWEEP)), 2)
    spread = round(float(rng.uniform(130.0, 220.0)), 2)
    return first_bin, spread


def long_loss_draw(seed):
    """Bin of the first arrival in block 0, at a random sweep phase, and per channel its gain (400 to 600 LSB
    per component) and that of one echo (100 to 250 LSB) 8 to 128 samples later, the same on every channel."""
    rng = np.random.default_rng(seed)
    first_bin = round(float(rng.uniform(0.0, SWEEP)), 2)
    echo = round(float(rng.uniform(8.0, 128.0)), 1)
    profiles = []
    for _ in range(CHANNELS):
        first_gain = round(float(rng.uniform(400.0, 600.0)))
        echo_gain = round(float(rng.uniform(100.0, 250.0)))
        profiles.append([(0.0, first_gain), (echo, echo_gain)])
    return first_bin, profiles


def first_arrival_draw(seed):
    """Bin of the first arrival in block 0, at a random sweep phase, the delay of one echo (31 to 33 samples, the
    same on every channel), and per channel the gain of the first arrival (400 to 600 LSB per component) and of
    the echo (0.3 to 0.5 of it)."""
    rng = np.random.default_rng(seed)
    first_bin = round(float(rng.uniform(0.0, SWEEP)), 2)
    echo = round(float(rng.uniform(31.0, 33.0)), 2)
    profiles = []
    for _ in range(CHANNELS):
        first_gain = round(float(rng.uniform(400.0, 600.0)))
        echo_gain = round(first_gain * float(rng.uniform(0.3, 0.5)))
        profiles.append([(0.0, first_gain), (echo, echo_gain)])
    return first_bin, profiles


def scenarios(n_lanes=None):
    """The case table: one scenario per case, plus what each must show with n_lanes lanes."""
    n_lanes = duckweed_model.N_LANES if n_lanes is None else n_lanes
    frames = (BLOCKS + 1) * SWEEP + 64
    cases = []

    # sustained traffic: three arrivals a channel, array offsets, small Doppler
    cases.append((Scenario(
        name="workload",
        paths=array_paths(11, [(0.0, 1.0), (23.4, 0.7), (77.8, 0.45)]),
        channel_offset=list(np.round(np.random.default_rng(12).uniform(0.0, 1.2, CHANNELS), 2)),
        first_bin=100.3,
        drift=[(0, 2e-5)],
        cfo=[(0, 0.01 / SWEEP)],
        noise=120.0,
        frames=frames,
        seed=13), {}))

    # delay grows by 0.35 samples a block, then shrinks by 0.45: a drop and then a repeat
    # With one lane only the first arrival is held here, so delay_limit covers corrections inside far windows.
    drift_checks = {"drop": True, "repeat": True}
    if n_lanes >= 2:
        drift_checks["straddle"] = {1: 128, -1: 128}
    cases.append((Scenario(
        name="drift",
        paths=array_paths(21, [(0.0, 1.0), (121.0, 0.8)]),
        channel_offset=list(np.round(np.random.default_rng(22).uniform(0.0, 0.3, CHANNELS), 2)),
        first_bin=60.15,
        drift=[(0, 0.35 / SWEEP), (6 * SWEEP, -0.45 / SWEEP)],
        cfo=[(0, 0.005 / SWEEP)],
        noise=100.0,
        frames=frames,
        seed=23), drift_checks))

    # carrier offset steps from 0.01 to 0.07 bin in block 6
    cases.append((Scenario(
        name="doppler_step",
        paths=array_paths(31, [(0.0, 1.0), (40.2, 0.6)]),
        channel_offset=list(np.round(np.random.default_rng(32).uniform(0.0, 0.4, CHANNELS), 2)),
        first_bin=180.0,
        cfo=[(0, 0.01 / SWEEP), (6 * SWEEP, 0.07 / SWEEP)],
        noise=100.0,
        frames=frames,
        seed=33), {}))

    # tracking starts with arrivals held at bins 16 (channels 0 to 3), 239 (4 and 5) and 240 (6 and 7, whose
    # stronger echo lies at the end of the supported spread)
    # The late arrivals begin with block 1, after the acquisition block: with them, the channels' first
    # picks (bins 3, 226 and 227) would read as one cluster from bin 226, whose widest gap ends there.
    limit_profiles = ([[(0.0, 1.0), (223.0, 0.5, SWEEP)]] * 4
                      + [[(0.0, 0.4), (223.0, 0.85, SWEEP)]] * 2
                      + [[(0.0, 0.4), (200.0, 0.7, SWEEP), (224.0, 0.8, SWEEP)]] * 2)
    cases.append((Scenario(
        name="delay_limit",
        paths=channel_paths(41, limit_profiles),
        first_bin=3.0,
        drift=[(0, 0.0), (5 * SWEEP, -0.35 / SWEEP), (7 * SWEEP, 0.4 / SWEEP)],
        cfo=[(0, 0.005 / SWEEP)],
        noise=100.0,
        frames=frames,
        seed=43), {"delay_held": 240,
                   "drop": True, "repeat": True, "straddle": {1: 200, -1: 224}, "acquired_bin": 3}))

    # every symbol turns by 135 or 225 degrees; the split echo at bin 128 is held on channels 4 to 7
    flip_profiles = [[(0.0, 1.0), (112.0, 0.5)]] * 4 + [[(0.0, 0.45), (112.0, 0.9)]] * 4
    cases.append((Scenario(
        name="phase_flip",
        paths=channel_paths(51, flip_profiles),
        first_bin=200.0,
        noise=100.0,
        frames=frames,
        seed=53,
        data="flip"), {"delay_held": 128, "merged_held": 30, "no_corrections": True, "lock": True}))

    # first arrival in bin 236 at start, echo 36 samples later (bin 16 before the slip)
    cases.append((Scenario(
        name="startup_phase",
        paths=array_paths(61, [(0.0, 1.0), (36.0, 0.7)]),
        first_bin=236.0,
        noise=100.0,
        frames=frames,
        seed=63), {"acquired_bin": 236}))

    # a single arrival in bin 245 at start
    cases.append((Scenario(
        name="startup_single",
        paths=array_paths(71, [(0.0, 1.0)]),
        first_bin=245.0,
        noise=100.0,
        frames=frames,
        seed=73), {"acquired_bin": 245}))

    # channel phases spread over the full circle; rotated copies must decide the same
    phases = [[45.0 * c + 10.0, 45.0 * c + 190.0] for c in range(CHANNELS)]
    cases.append((Scenario(
        name="channel_phase",
        paths=array_paths(81, [(0.0, 1.0), (57.3, 0.6)], phases),
        first_bin=120.0,
        cfo=[(0, 0.01 / SWEEP)],
        noise=100.0,
        frames=frames,
        seed=83), {"rotations": [90, 180, 270]}))

    # the first arrival in bin 16 at start, so acquisition asks for no slip
    cases.append((Scenario(
        name="startup_aligned",
        paths=array_paths(91, [(0.0, 1.0), (64.0, 0.5)]),
        first_bin=16.0,
        noise=100.0,
        frames=frames,
        seed=93), {"acquired_bin": 16, "slip": 0, "early_tracking_differs": True}))

    # delay shrinking from the start, so repeats come early; SOFT_SHIFT 14 and a weaker signal give soft
    # values fine enough that the repeated sample changes them
    cases.append((Scenario(
        name="drift_fine",
        paths=array_paths(101, [(0.0, 1.0), (121.0, 0.8)]),
        channel_offset=list(np.round(np.random.default_rng(102).uniform(0.0, 0.3, CHANNELS), 2)),
        first_bin=60.15,
        drift=[(0, -0.45 / SWEEP)],
        cfo=[(0, 0.005 / SWEEP)],
        noise=20.0,
        amplitude=80.0,
        frames=frames,
        seed=103), {"repeat": True, "zero_repeat_differs": True}))

    # an arrival earlier than the strongest one: path A in bin 236 of block 0, path B 36 samples later;
    # A is the stronger on channels 0 to 3, B on channels 4 to 7 and the strongest of all on channel 4
    early_profiles = ([[(0.0, 560.0), (36.0, 250.0)]] * 4
                      + [[(0.0, 250.0), (36.0, 620.0)]]
                      + [[(0.0, 250.0), (36.0, 560.0)]] * 3)
    cases.append((Scenario(
        name="early_arrival",
        paths=channel_paths(111, early_profiles),
        first_bin=236.0,
        noise=40.0,
        amplitude=1.0,
        frames=case_frames("early_arrival"),
        seed=113), {"acquired_bin": 236, "lock": True}))

    # a clean signal for losing samples after lock: the strongest arrival of every channel at bin 16
    # after acquisition and one weaker echo
    cases.append((Scenario(
        name="lost_samples",
        paths=array_paths(121, [(0.0, 1.0), (48.0, 0.5)]),
        first_bin=90.0,
        noise=50.0,
        amplitude=500.0,
        frames=case_frames("lost_samples"),
        seed=123), {"acquired_bin": 90, "no_corrections": True, "lock": True}))

    # the same signal with pairs of cut frames written into the stream after lock: frame f cut by the next
    # strobe after 9 words, frame f + 1 after 2 words, then whole frames; 40 pairs 40 to 120 frames (20 to
    # 60 us) apart from block 12.4, 0.4 block periods after lock rises at the ports. The 80 samples lost in
    # about 13 blocks outrun the timing loop.
    gaps = np.random.default_rng(124).integers(40, 121, CUT_PAIRS)
    pair_frames = int(12.4 * SWEEP) + np.concatenate([[0], np.cumsum(gaps[1:] + 2)])
    pair_cuts = [cut for frame in pair_frames for cut in ((int(frame), 9), (int(frame) + 1, 2))]
    cases.append((Scenario(
        name="cut_frames",
        paths=array_paths(121, [(0.0, 1.0), (48.0, 0.5)]),
        first_bin=90.0,
        noise=50.0,
        amplitude=500.0,
        frames=case_frames("cut_frames") + len(pair_cuts),
        seed=123,
        cuts=pair_cuts), {"acquired_bin": 90, "lock": True, "errors_at_cuts": True, "symbols_skipped": 2,
                          "delay_held": 192}))

    # the same signal losing 4 frames at block 9.4, as an ADC interface reset can, and from there drifting
    # earlier by 1/640 sample a sample
    loss_frame = int(9.4 * SWEEP)
    cases.append((Scenario(
        name="loss_drift",
        paths=array_paths(121, [(0.0, 1.0), (48.0, 0.5)]),
        first_bin=90.0,
        drift=[(0, 0.0), (loss_frame, -1.0 / 640)],
        noise=50.0,
        amplitude=500.0,
        frames=case_frames("loss_drift") + 4,
        seed=123,
        cuts=[(loss_frame + k, 0) for k in range(4)]), {"acquired_bin": 90, "repeat": True, "lock": True,
                                                        "lock_at_end": True, "symbols_skipped": 1}))

    # first picks at three bins: the first arrival (bin 200 of block 0) the strongest on channel 7 alone, one
    # 30 samples later on channels 3 to 6 and one 70 samples later (bin 14) on channels 0 to 2. Only the
    # last row of the earliest-pick compare, channel 7's, finds the widest gap (186).
    spread_profiles = ([[(0.0, 0.35), (30.0, 0.5), (70.0, 1.0)]] * 3
                       + [[(0.0, 0.35), (30.0, 1.0), (70.0, 0.5)]] * 4
                       + [[(0.0, 1.0), (30.0, 0.5), (70.0, 0.5)]])
    cases.append((Scenario(
        name="startup_spread",
        paths=channel_paths(131, spread_profiles),
        first_bin=200.0,
        noise=100.0,
        frames=frames,
        seed=133), {"acquired_bin": 200, "lock": True, "first_channel_differs": True}))

    # Two arrivals 130 to 220 samples apart from start-up, gains in LSB per component: A at a random sweep
    # phase and B s samples later, A the strongest arrival of all (620 on channel 0). Acquisition must slip A
    # to bin 16, and the channels whose strongest arrival is B must hold it at 16 + s. Case a has both on
    # every channel, b has A alone on channels 0 to 3 and B alone on 4 to 7, c has B alone on channel 7.
    spread_layouts = [
        ("wide_spread_a", 141, lambda s: ([[(0.0, 620.0), (s, 250.0)]] + [[(0.0, 560.0), (s, 250.0)]] * 3
                                          + [[(0.0, 250.0), (s, 560.0)]] * 4)),
        ("wide_spread_b", 161, lambda s: [[(0.0, 620.0)]] + [[(0.0, 560.0)]] * 3 + [[(s, 560.0)]] * 4),
        ("wide_spread_c", 301, lambda s: [[(0.0, 620.0)]] + [[(0.0, 560.0)]] * 6 + [[(s, 560.0)]])]
    for name, seed, layout in spread_layouts:
        first_bin, spread = wide_spread_draw(seed)
        profiles = layout(spread)
        held = [max(profile, key=lambda path: path[1])[0] for profile in profiles]
        cases.append((Scenario(
            name=name,
            paths=channel_paths(seed + 1, profiles),
            first_bin=first_bin,
            noise=40.0,
            amplitude=1.0,
            frames=case_frames(name),
            seed=seed + 2), {"lock": True, "held_at_end": held, "alignment_slip": True}))

    # case c with channel 7's arrival 222.6 samples after the others (350 LSB), every arrival drifting earlier
    # by 1/512 sample a sample (0.5 samples a block)
    first_bin, _ = wide_spread_draw(311)
    drift_profiles = [[(0.0, 620.0)]] + [[(0.0, 560.0)]] * 6 + [[(222.6, 350.0)]]
    cases.append((Scenario(
        name="wide_spread_c_drift",
        paths=channel_paths(312, drift_profiles),
        first_bin=first_bin,
        drift=[(0, -1.0 / 512)],
        noise=40.0,
        amplitude=1.0,
        frames=case_frames("wide_spread_c_drift"),
        seed=313), {"lock": True, "held_at_end": [0.0] * 7 + [222.6], "repeat": True,
                        "alignment_slip": True}))

    # A clean signal for losing more than 16 samples after lock: on every channel an arrival of 400 to 600 LSB
    # per component and one echo 8 to 128 samples later (100 to 250 LSB), noise 50 LSB. The loss itself is
    # made by the bench at the ports.
    for name, seed in (("long_loss_1", 171), ("long_loss_2", 181), ("long_loss_3", 471)):
        first_bin, profiles = long_loss_draw(seed)
        cases.append((Scenario(
            name=name,
            paths=channel_paths(seed + 1, profiles),
            first_bin=first_bin,
            noise=50.0,
            amplitude=1.0,
            frames=case_frames(name),
            seed=seed + 2), {"lock": True, "lock_at_end": True}))

    # A clean signal for losing 32 samples after lock with an echo 31 to 33 samples after the first arrival, so
    # that the loss leaves the first arrival at bin 240 and the echo within a bin of the origin. Acquisition must
    # take the first arrival, the strongest on every channel. The loss is made by the bench at the ports.
    for name, seed in (("first_arrival_1", 521), ("first_arrival_2", 531), ("first_arrival_3", 541)):
        first_bin, profiles = first_arrival_draw(seed)
        cases.append((Scenario(
            name=name,
            paths=channel_paths(seed + 1, profiles),
            first_bin=first_bin,
            noise=40.0,
            amplitude=1.0,
            frames=case_frames(name),
            seed=seed + 2), {"acquired_bin": round(first_bin) % SWEEP, "lock": True, "lock_at_end": True}))

    # Drift with held arrivals that step two bins: channels 0 to 3 one arrival 28.1 samples from the first
    # sample (620 LSB per component on channel 0, 560 on channels 1 to 3), channels 4 to 7 one arrival 105.5
    # samples later (560 LSB), every delay moving earlier by 1/512 sample a sample, noise 40 LSB. The timing
    # loop repeats a sample about every second block, and a held delay then stands two bins from its own
    # arrival's confirmed pick. Lock must rise by block DRIFT_LOCK_BY of the model and hold to the end.
    drift_lock_profiles = [[(0.0, 620.0)]] + [[(0.0, 560.0)]] * 3 + [[(105.5, 560.0)]] * 4
    cases.append((Scenario(
        name="drift_lock",
        paths=channel_paths(19, drift_lock_profiles),
        first_bin=28.1,
        drift=[(0, -1.0 / 512)],
        noise=40.0,
        amplitude=1.0,
        frames=case_frames("drift_lock"),
        seed=20), {"lock": True, "lock_by": DRIFT_LOCK_BY, "lock_at_end": True, "repeat": True}))
    return cases


def decision_errors(transmission, packets, exempt=()):
    """Compare packet decisions with the transmitted a(n), except the packets of the blocks in exempt.
    Returns (errors, symbols)."""
    errors = 0
    symbols = []
    for packet in packets:
        n = transmission.symbol_at(packet["frame"])
        a = transmission.a[n]
        soft_i, soft_q = packet["soft"]
        wrong = (soft_i >= 0) != (a.real > 0) or (soft_q >= 0) != (a.imag > 0)
        errors += int(wrong and packet["block"] not in exempt)
        symbols.append(n)
    return errors, symbols


def cut_blocks(transmission, records):
    """Blocks whose packet comes from lanes on two blocks of which one holds a lost sample (a cut or
    missing frame)."""
    lost = sorted(set(int(np.searchsorted(transmission.kept, frame)) for frame in transmission.cuts))
    blocks = set()
    for previous, current in zip(records, records[1:]):
        first = previous["first_frame"]
        last = current["first_frame"] + SWEEP
        if any(first <= position < last for position in lost):
            blocks.add(current["block"])
    return blocks


def alignment_slip_block(records):
    """The block whose alignment check slipped an arrival one symbol ahead to the origin, or None."""
    return next((record["block"] for record in records if "aligned" in record), None)


def exempt_blocks(expectations, transmission, records):
    """Blocks whose decisions are not checked against the transmitted symbols: with errors_at_cuts, those
    whose lanes take a window with samples lost faster than the timing loop follows; with alignment_slip,
    those up to the slip, which combine an arrival one symbol ahead while lock is low."""
    if expectations.get("errors_at_cuts"):
        return cut_blocks(transmission, records)
    slip = alignment_slip_block(records)
    if expectations.get("alignment_slip") and slip is not None:
        return set(record["block"] for record in records if record["block"] <= slip)
    return set()


def skipped_symbols(symbols):
    """Symbols between the first and the last decided one that no packet decides, or None if the packets
    do not decide ascending symbols."""
    if not symbols or any(b <= a for a, b in zip(symbols, symbols[1:])):
        return None
    return symbols[-1] - symbols[0] + 1 - len(symbols)


class SearchProbe(duckweed_model.BitExact):
    """The bit-exact arithmetic, counting the tracking searches whose strongest bin lies in
    bins 242 to 255, where tracking holds no pick."""

    def __init__(self, *registers):
        super().__init__(*registers)
        self.ignored_strongest = 0

    def search(self, y_i, y_q, acquire, n_lanes):
        if not acquire:
            magn = arith.fft256(y_i, y_q)["magn"]
            strongest = int(np.argmax(magn))
            if strongest > arith.LAST_TRACK_BIN and magn[strongest] >= self.threshold:
                self.ignored_strongest += 1
        return super().search(y_i, y_q, acquire, n_lanes)


class ZeroRepeat(duckweed_model.Demodulator):
    """The model with the repeated sample of a timing correction taken as 0, as a design that
    never stores the last frame of a block would give it. For checking that a case sees that sample."""

    def process(self, block, stored, record):
        current = stored[block]
        if current["corr"] == -1:
            current["i"][:, 0] = 0
            current["q"][:, 0] = 0
        return super().process(block, stored, record)


class EarlyTracking(duckweed_model.Demodulator):
    """The model with the block between acquisition and tracking searched as the first tracking block.
    For checking that a case tells the two apart; with a slip they differ only in sample positions."""

    def process(self, block, stored, record):
        acquiring = self.mode == "acquire"
        packet = super().process(block, stored, record)
        if acquiring and self.mode == "track":
            self.track_start = block + 1
        return packet


class FirstChannelPick(duckweed_model.Demodulator):
    """The model with acquisition taking the first pick of the lowest channel that has one instead of the
    pick after the widest gap. For checking that a case has its earliest pick on another channel."""

    def process(self, block, stored, record):
        if self.mode != "acquire":
            return super().process(block, stored, record)
        search = self.arithmetic.search
        found = []

        def first_channel_only(y_i, y_q, acquire, n_lanes):
            picks, detail = search(y_i, y_q, acquire, n_lanes)
            if found:
                return [], detail
            if picks:
                found.append(True)
            return picks, detail

        self.arithmetic.search = first_channel_only
        try:
            return super().process(block, stored, record)
        finally:
            del self.arithmetic.search


def run_variant(variant, words, registers, n_lanes):
    """Packets of a model variant on a word stream."""
    arithmetic = duckweed_model.BitExact(registers["threshold"], registers["soft_shift"], registers["doppler_shift"])
    demodulator = variant(arithmetic, n_lanes)
    packets, _ = demodulator.run(channel.frames_from_words(words))
    return packets


def run_case(scenario, n_lanes=None):
    """Simulate, run the bit-exact model, cut the stream after the case's blocks and rerun. Returns a dict."""
    transmission = channel.Transmission(scenario)
    registers = case_registers(scenario.name)
    probe = SearchProbe(registers["threshold"], registers["soft_shift"], registers["doppler_shift"])
    demodulator = duckweed_model.Demodulator(probe, n_lanes)
    blocks = case_blocks(scenario.name)
    demodulator.run(transmission.stream, blocks)
    frames_used = demodulator.frames_used
    if demodulator.blocks_processed < blocks:
        raise RuntimeError("%s: stream too short for %d blocks" % (scenario.name, blocks))
    words = transmission.adc_words(frames_used)

    # the words, parsed as the interface specification frames them, give the whole frames back
    if not np.array_equal(channel.frames_from_words(words), transmission.stream[:frames_used]):
        raise RuntimeError("%s: the framing of the word stream loses or adds frames" % scenario.name)
    packets, records, _ = duckweed_model.run_words(words, registers["threshold"], registers["soft_shift"],
                                                   registers["doppler_shift"], n_lanes=n_lanes)
    float_packets, float_records, _ = float_reference.run_frames(transmission.stream[:frames_used],
                                                                 registers["threshold"],
                                                                 registers["soft_shift"], registers["doppler_shift"],
                                                                 n_lanes=n_lanes)
    return {"transmission": transmission, "words": words, "packets": packets, "records": records,
            "float_packets": float_packets, "float_records": float_records, "n_lanes": demodulator.n_lanes,
            "ignored_strongest": probe.ignored_strongest, "registers": registers}


def case_facts(records):
    """Acquisition bin, held delays, merged picks held and lock seen in a run."""
    facts = {"held": set(), "acquired_bin": None, "slip": None, "lock": False, "merged_held": 0}
    for record in records:
        if "acquired" in record and facts["acquired_bin"] is None:
            facts["acquired_bin"] = record["acquired"]["bin"]
            facts["slip"] = record["acquired"]["slip"]
        for entry in record.get("channels", []):
            held = [delay for delay in entry.get("held", []) if delay is not None]
            facts["held"].update(held)

            # a pick that is no candidate peak came from the split-peak merge
            peaks = [candidate["bin"] for candidate in entry["search"].get("candidates", []) if candidate["peak"]]
            merged = [b for b, _ in entry["picks"] if b not in peaks]
            if record["mode"] == "track" and any(b in held for b in merged):
                facts["merged_held"] += 1
        facts["lock"] = facts["lock"] or record.get("lock", False)
    return facts


def timing_corrections(records):
    """(block, s) of the timing corrections applied; the first tracking block's slip is not one."""
    tracking = [r for r in records if r["mode"] == "track" and not r.get("ignored")]
    return [(r["block"], r["corr"]) for r in tracking[1:] if r["corr"]]


def straddling_delays(records, s):
    """Held delays of the lanes whose window holds a boundary corrected by s."""
    return [lane["delay"] for r in records for lane in r.get("lanes", []) if lane["valid"] and lane["corr"] == s]


def held_misses(records, delays):
    """Channels whose held delays, in the last block with lock, miss their arrival, given in delays[channel] in
    samples after the earliest arrival: a channel of delay 0 must hold one within 1 bin of 16, any other one
    within 1.5 bins of the first such channel's delay plus its own, because drift can leave the earliest arrival
    one bin off 16 and each held delay rounds an arrival between two bins. Returns (block, [(channel, held)]),
    or (None, []) without lock."""
    locked = [r for r in records if r.get("lock")]
    if not locked:
        return None, []
    record = locked[-1]
    held = [[d for d in entry["held"] if d is not None] for entry in record["channels"]]
    near = [d for d in held[delays.index(0.0)] if abs(d - arith.DELAY_ORIGIN) <= 1]
    origin = min(near, key=lambda d: abs(d - arith.DELAY_ORIGIN)) if near else arith.DELAY_ORIGIN
    misses = []
    for c, delay in enumerate(delays):
        target = arith.DELAY_ORIGIN if delay == 0 else origin + delay
        if not any(abs(d - target) <= (1 if delay == 0 else 1.5) for d in held[c]):
            misses.append((c, held[c]))
    return record["block"], misses


def check_case(scenario, expectations, results):
    """Print and return the problems of one case."""
    transmission = results["transmission"]
    packets = results["packets"]
    records = results["records"]
    float_packets = results["float_packets"]
    problems = []
    exempt = exempt_blocks(expectations, transmission, records)
    errors, symbols = decision_errors(transmission, packets, exempt)
    float_errors, _ = decision_errors(transmission, float_packets, exempt)
    all_errors, _ = decision_errors(transmission, packets)
    corrections = timing_corrections(records)
    drops = sum(1 for _, s in corrections if s == 1)
    repeats = sum(1 for _, s in corrections if s == -1)
    facts = case_facts(records)
    soft = np.array([packet["soft"] for packet in packets]) if packets else np.zeros((0, 2))
    saturated = int(np.sum(np.abs(soft) >= 127))
    print("%-15s words %6d  packets %2d (float %2d)  errors %d (float %d)  drops %d  repeats %d  "
          "|soft| mean %5.1f  saturated %d  clipped ADC %d" % (
              scenario.name, len(results["words"]), len(packets), len(float_packets), errors, float_errors,
              drops, repeats, float(np.mean(np.abs(soft))) if len(soft) else 0.0, saturated,
              transmission.clipped))
    if transmission.cuts:
        missing = sum(1 for words in transmission.cuts.values() if words == 0)
        unchecked = [packet for packet in packets if packet["block"] in exempt]
        print("%-15s frames cut %d (%d missing), symbols without a packet %s, %d packets of blocks with lost "
              "samples not checked (%d of their decisions wrong)" % (
                  "", len(transmission.cuts), missing, skipped_symbols(symbols), len(unchecked),
                  all_errors - errors))
    if errors:
        problems.append("bit-exact model: %d decision errors" % errors)
    if float_errors:
        problems.append("float reference: %d decision errors" % float_errors)
    if len(packets) < 8:
        problems.append("only %d packets" % len(packets))
    # with an alignment slip, the packets after it must cover consecutive symbols
    slip = alignment_slip_block(records)
    if expectations.get("alignment_slip"):
        if slip is None:
            problems.append("no alignment slip")
        symbols = [symbol for packet, symbol in zip(packets, symbols) if slip is None or packet["block"] > slip]
    skipped = skipped_symbols(symbols)
    if skipped != expectations.get("symbols_skipped", 0):
        problems.append("packets do not cover consecutive symbols: %s" % symbols)
    if expectations.get("drop") and drops == 0:
        problems.append("no drop")
    if expectations.get("repeat") and repeats == 0:
        problems.append("no repeat")
    if expectations.get("no_corrections") and corrections:
        problems.append("timing corrections %s" % corrections)
    if expectations.get("lock") and not facts["lock"]:
        problems.append("no lock")
    if "lock_by" in expectations:
        rise = next((index for index, record in enumerate(records) if record.get("lock")), None)
        if rise is None or rise > expectations["lock_by"]:
            problems.append("lock first high in block %s, after block %d" % (rise, expectations["lock_by"]))
    if expectations.get("lock_at_end") and not records[-1].get("lock"):
        problems.append("no lock in the last block")
    for s, least in expectations.get("straddle", {}).items():
        if max(straddling_delays(records, s), default=-1) < least:
            problems.append("no lane at %d or more on a boundary corrected by %+d" % (least, s))
    if "delay_held" in expectations and expectations["delay_held"] not in facts["held"]:
        problems.append("delay %d never held" % expectations["delay_held"])
    if expectations.get("held_beyond_limit") and max(facts["held"], default=0) <= arith.LAST_TRACK_BIN:
        problems.append("no held delay beyond bin %d" % arith.LAST_TRACK_BIN)
    if results["ignored_strongest"] < expectations.get("ignored_strongest", 0):
        problems.append("strongest bin in 242 to 255 in only %d searches" % results["ignored_strongest"])
    if facts["merged_held"] < expectations.get("merged_held", 0):
        problems.append("a merged split peak held in only %d searches" % facts["merged_held"])
    if "acquired_bin" in expectations and facts["acquired_bin"] != expectations["acquired_bin"]:
        problems.append("acquired at bin %s" % facts["acquired_bin"])
    if "slip" in expectations and facts["slip"] != expectations["slip"]:
        problems.append("acquisition slip %s" % facts["slip"])
    variants = [("zero_repeat_differs", ZeroRepeat, "repeated sample taken as 0"),
                ("early_tracking_differs", EarlyTracking, "block after acquisition searched for tracking"),
                ("first_channel_differs", FirstChannelPick, "first pick of the lowest channel acquired")]
    for key, variant, label in variants:
        if not expectations.get(key):
            continue
        words = [duckweed_model.packet_word(p) for p in packets]
        variant_packets = run_variant(variant, results["words"], results["registers"], results["n_lanes"])
        variant_words = [duckweed_model.packet_word(p) for p in variant_packets]
        differing = sum(1 for a, b in zip(words, variant_words) if a != b) + abs(len(words) - len(variant_words))
        print("%-15s %s: %d packets (model %d), %d differ" % ("", label, len(variant_words), len(words), differing))
        if differing == 0:
            problems.append("the packets do not show the %s" % label)
    for rotation in expectations.get("rotations", []):
        rotated = Scenario(**{**scenario.__dict__, "rotation": math.radians(rotation)})
        rotated_results = run_case(rotated, results["n_lanes"])
        rotated_packets = rotated_results["packets"]
        same = [np.sign(p["soft"][0]) == np.sign(q["soft"][0]) and np.sign(p["soft"][1]) == np.sign(q["soft"][1])
                for p, q in zip(packets, rotated_packets)]
        rotated_errors = decision_errors(rotated_results["transmission"], rotated_packets)[0]
        print("%-15s rotated by %3d degrees: packets %d, same decisions %d, errors %d" % (
            "", rotation, len(rotated_packets), sum(same), rotated_errors))
        if len(rotated_packets) != len(packets) or not all(same) or rotated_errors:
            problems.append("rotation by %d degrees changes the decisions" % rotation)
    last = [r for r in records if "dop_inc" in r]
    print("%-15s acquired bin %s, held delays %s, corrections (block, s) %s, dop_inc %s, lock %s" % (
        "", facts["acquired_bin"], " ".join(str(d) for d in sorted(facts["held"])),
        " ".join("%d%+d" % correction for correction in corrections) or "none",
        last[-1]["dop_inc"] if last else "-", "yes" if facts["lock"] else "no"))
    if facts["merged_held"] or results["ignored_strongest"]:
        print("%-15s merged split peaks held %d, strongest bin ignored %d" % (
            "", facts["merged_held"], results["ignored_strongest"]))
    if "held_at_end" in expectations:
        block, misses = held_misses(records, expectations["held_at_end"])
        if block is None:
            problems.append("no block with lock for the held delays")
        for c, held in misses:
            problems.append("channel %d holds %s in block %d, its arrival lies %.2f samples after the earliest" % (
                c, held, block, expectations["held_at_end"][c]))

    for problem in problems:
        print("%-15s PROBLEM: %s" % ("", problem))
    return problems


def symbol_bits(transmission, packet):
    """The bits of the transmitted a(n) that a packet decides: b1 (Im a < 0) in bit 1, b0 (Re a < 0) in bit 0."""
    a = transmission.a[transmission.symbol_at(packet["frame"])]
    return (int(a.imag < 0) << 1) | int(a.real < 0)


def write_case(directory, scenario, results, expectations):
    transmission = results["transmission"]
    words = results["words"]
    packets = results["packets"]
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, "adc.hex"), "w") as handle:
        handle.write("".join("%04x\n" % int(word) for word in words))
    with open(os.path.join(directory, "expected.hex"), "w") as handle:
        handle.write("".join("%04x\n" % duckweed_model.packet_word(packet) for packet in packets))
    with open(os.path.join(directory, "counts.hex"), "w") as handle:
        handle.write("%x\n%x\n" % (len(words), len(packets)))
    with open(os.path.join(directory, "symbols.hex"), "w") as handle:
        handle.write("".join("%04x\n" % symbol_bits(transmission, packet) for packet in packets))
    if "held_at_end" in expectations:
        with open(os.path.join(directory, "delays.hex"), "w") as handle:
            handle.write("".join("%04x\n" % int(round(delay * 256)) for delay in expectations["held_at_end"]))
    registers = results["registers"]
    with open(os.path.join(directory, "registers.hex"), "w") as handle:
        handle.write("%04x\n%04x\n%04x\n" % (registers["threshold"], registers["soft_shift"], registers["doppler_shift"]))
    header = {
        "case": scenario.name,
        "registers": dict(registers),
        "n_lanes": results["n_lanes"],
        "adc_words": len(words),
        "packets": [{"block": p["block"], "soft": [int(p["soft"][0]), int(p["soft"][1])],
                     "word": "%04x" % duckweed_model.packet_word(p),
                     "symbol": int(transmission.symbol_at(p["frame"])),
                     "transmitted_q": int(transmission.q[transmission.symbol_at(p["frame"])])}
                    for p in packets],
    }
    with open(os.path.join(directory, "blocks.json"), "w") as handle:
        duckweed_model.write_records(handle, results["records"], header)


# unit testbench vectors, each written by its own generator into the same folder
UNIT_VECTORS = [
    ("gen_dechirp_vectors.py", "dechirp_vectors.hex"),
    ("gen_search_vectors.py", os.path.join("search", "vectors.hex")),
    ("gen_path_lane_vectors.py", "path_lane_vectors.hex"),
    ("gen_detector_vectors.py", "detector_vectors.hex"),
]


def write_unit_vectors(out, n_lanes):
    """Runs the unit vector generators; the detector's generator reads the case records written before it."""
    for script, name in UNIT_VECTORS:
        path = os.path.join(out, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        command = [sys.executable, os.path.join(TESTS, script), "--out", path]
        if script == "gen_detector_vectors.py":
            command += ["--cases", out, "--lanes", str(n_lanes)]
        subprocess.run(command, check=True)


README = """Test cases
==========

The case directories are generated by ``model/gen_cases.py`` (``make cases``)
from the channel simulator and the bit-exact model, and are not edited by
hand. Generation is deterministic, and ``model/check_model.py`` checks the
files against the transmitted symbols. The cases and their results are
described in the reference model document (section Test cases).

The same command writes the unit testbench vectors beside them, each by its
own generator in ``tests/``: ``dechirp_vectors.hex``, ``search/vectors.hex``,
``path_lane_vectors.hex`` and ``detector_vectors.hex``. This file is written
by it too, and ``make cases-check`` compares the whole folder with a fresh
run, leaving out the two inputs written by hand for other checks:
``pending_scope/`` (pending-list scope, ``scripts/pending_scope.py``) and
``topmetal2_space.txt`` (TopMetal2 layouts for ``scripts/topmetal2_drc.py``,
``make topmetal2-cases``).

Every case directory holds six files:

=============  ================================================================
file           content
=============  ================================================================
adc.hex        one ADC word a line, four hex digits: bit 12 is the frame strobe
               (high with channel 0 I), bits 11:0 the two's complement sample;
               frames of 16 words, channel 0 I, channel 0 Q, ... channel 7 Q
expected.hex   one output packet a line, four hex digits: soft_I in bits 15:8,
               soft_Q in bits 7:0
counts.hex     line 1: number of ADC words, line 2: number of packets (hex)
registers.hex  the register values of the case, one a line (hex): THRESHOLD,
               SOFT_SHIFT, DOPPLER_SHIFT
symbols.hex    one line a packet, the transmitted symbol ``a(n)`` that the
               packet decides: bit 1 is b1 (``Im a < 0``), bit 0 is b0
               (``Re a < 0``)
blocks.json    the register values used, every packet with its block and
               transmitted symbol, and the per-block results of the model
=============  ================================================================

The cases ``wide_spread_*`` hold a seventh, ``delays.hex``: one line a
channel, in 1/256 sample (hex), how much later than the earliest arrival of
the case the arrival lies that the channel must hold.

The hex files hold data only, for ``$readmemh``. The stream starts right after
a chip reset and ends with the last word of block {last_block}, or of the last
block of a longer case below; the words may be fed back to back at the ADC
clock. Every frame is whole except in ``cut_frames``, which holds 40 pairs of
frames cut by the next strobe, the first after 9 words and the second after 2;
``loss_drift`` lacks 4 frames, as an ADC interface reset loses them. The
model processes only the whole frames, as the interface specification
(section ADC bus) gives it, and ``expected.hex`` and ``symbols.hex`` follow
from them. Every case runs with ``N_LANES = {lanes}``, the
value of the RTL package, and with the register defaults of the interface
specification except {exceptions}.

``startup_spread`` has the earliest first pick of its acquisition block on
the last channel alone. The first picks lie at bin 14 (channels 0 to 2), bin
230 (channels 3 to 6) and bin 200 (channel 7), with gaps of 40, 30 and 186,
so acquisition must slip bin 200 to bin 16, and only channel 7's row of the
earliest-pick compare finds it. Taking channel 0's first pick instead gives
6 packets, none equal to its line of ``expected.hex``. The top-level
testbench runs the case as ``+test=out_timing +case=startup_spread``.

``wide_spread_a``, ``wide_spread_b`` and ``wide_spread_c`` start with
arrival A at a random sweep phase and arrival B s samples later (s from 130
to 220), A the strongest of all. The first picks of one block cannot tell s
from 256 - s, and in every one of these cases acquisition takes B for the
earliest arrival. The symbol alignment check must then slip A to bin 16, and
the channels whose strongest arrival is B must hold it at 16 + s.
``wide_spread_c_drift`` has B 222.6 samples after A on channel 7 alone, and
every arrival drifting earlier by 1/512 sample a sample.
``long_loss_1`` to ``long_loss_3``
are a clean signal with one echo, 8 to 128 samples after the first arrival,
for a bench that loses more than 16 samples after lock. These seven serve
the regression benches alone, and ``detector_vectors.hex`` leaves them out.
``first_arrival_1`` to ``first_arrival_3`` are a clean signal with one
echo 31 to 33 samples after the first arrival, at 0.3 to 0.5 of its
amplitude, for a bench that loses 32 samples after lock. They too serve the
regression benches alone. ``drift_lock`` has one arrival on channels 0 to 3
and one 105.5 samples later on channels 4 to 7, every arrival drifting
earlier by 1/512 sample a sample, so that a held arrival steps two bins
after a timing correction; the model's lock must rise by block 20 and hold
to the end. It serves the regression benches alone.

In ``blocks.json`` each block record gives, in this order of processing: the
frames dropped and the repeat at its start (``corr`` is +1, -1 or 0 as the
dechirp reports it), the detector mode, each channel's search (block
exponent, stage shifts, the eight candidates with their neighbours, the picks)
and held delays after the search, the lanes on the previous block (delay,
correction, ``Y``, ``y16``, whether the reference was valid), the combined
decision (``z``, soft values, contributions, Doppler error), ``dop_inc``,
``dmin``, the timing request and lock. Blocks before tracking carry only the
fields that apply.

Cases longer than {blocks} blocks:

{longer}"""


def readme_longer():
    """The cases longer than BLOCKS blocks, as a README table."""
    width = max([len("case")] + [len(case) for case in CASE_BLOCKS])
    rule = "=" * width + "  ======\n"
    rows = "".join("%-*s  %d\n" % (width, case, blocks) for case, blocks in sorted(CASE_BLOCKS.items()))
    return rule + "%-*s  blocks\n" % (width, "case") + rule + rows + rule


def readme_exceptions():
    """The cases with other register values, as README text."""
    names = {"threshold": "THRESHOLD", "soft_shift": "SOFT_SHIFT", "doppler_shift": "DOPPLER_SHIFT"}
    parts = []
    for case, values in sorted(CASE_REGISTERS.items()):
        settings = ", ".join("%s %d" % (names[key], value) for key, value in sorted(values.items()))
        parts.append("``%s`` (%s)" % (case, settings))
    return " and ".join(parts) if parts else "none"


def main():
    parser = argparse.ArgumentParser(description="Generate the test cases and the unit testbench vectors.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--case", action="append", help="only this case (repeatable); writes no unit vectors")
    parser.add_argument("--cases-only", action="store_true", help="write no unit vectors")
    parser.add_argument("--lanes", type=int, default=duckweed_model.N_LANES,
                        help="path lanes (default %d, from the RTL package); other counts are for studies"
                        % duckweed_model.N_LANES)
    args = parser.parse_args()

    started = time.time()
    failures = 0
    os.makedirs(args.out, exist_ok=True)
    for scenario, expectations in scenarios(args.lanes):
        if args.case and scenario.name not in args.case:
            continue
        results = run_case(scenario, args.lanes)
        problems = check_case(scenario, expectations, results)
        failures += len(problems)
        write_case(os.path.join(args.out, scenario.name), scenario, results, expectations)
    with open(os.path.join(args.out, "README.rst"), "w") as handle:
        handle.write(README.format(lanes=args.lanes, exceptions=readme_exceptions(),
                                     last_block=BLOCKS - 1, blocks=BLOCKS,
                                     longer=readme_longer()))
    if not args.case and not args.cases_only:
        write_unit_vectors(args.out, args.lanes)
    print("generated in %.1f s, %d problems" % (time.time() - started, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
