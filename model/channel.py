"""Transmitter and multipath channel simulator for the Duckweed-DEMOD test cases."""

import math
from dataclasses import dataclass, field

import numpy as np

SWEEP = 256
CHANNELS = 8
ADC_LIMIT = 2047


def sweep_phase(u):
    """Up-sweep phase phi at transmitter time u (samples, real)."""
    position = np.mod(u, SWEEP)
    return math.pi * position * position / SWEEP - math.pi * position


def qpsk(q):
    """Differential QPSK symbol exp(j(pi/4 + q pi/2))."""
    return np.exp(1j * (math.pi / 4 + np.asarray(q) * math.pi / 2))


@dataclass
class Path:
    """One arrival: delay in samples after the channel's first arrival, complex
    gain, and the receiver frame from which it is present."""
    delay: float
    gain: complex
    start: int = 0


@dataclass
class Scenario:
    """Everything the simulator needs for one stream.

    first_bin is the bin of the earliest arrival of channel 0 in block 0; the
    transmitter time at frame 0 follows from it. channel_offset[c] adds a
    fractional or whole-sample delay per channel (array geometry).
    drift is a list of (frame, rate) pairs: from that frame on the delay grows
    by rate samples per sample (time compression or expansion).
    cfo is a list of (frame, cycles per sample) pairs for the carrier offset.
    cuts is a list of (frame, words) pairs: that receiver frame is cut by the
    next strobe after this many words, and with 0 words it is missing from the
    stream, as an ADC interface reset loses it. The chip processes only whole
    frames, so every cut frame is a sample lost.
    """
    name: str
    paths: list
    channel_offset: list = field(default_factory=lambda: [0.0] * CHANNELS)
    first_bin: float = 100.0
    drift: list = field(default_factory=lambda: [(0, 0.0)])
    cfo: list = field(default_factory=lambda: [(0, 0.0)])
    noise: float = 100.0
    amplitude: float = 400.0
    frames: int = 13 * SWEEP
    seed: int = 1
    data: str = "random"
    rotation: float = 0.0
    cuts: list = field(default_factory=list)


def piecewise_integral(points, count):
    """Running sum over frames of a piecewise constant rate: value at frame k is
    the sum of the rates of frames 0 .. k-1."""
    rate = np.zeros(count)
    for start, value in points:
        rate[start:] = value
    return np.concatenate([[0.0], np.cumsum(rate)[:-1]])


class Transmission:
    """Transmitted symbols and the received ADC frames of one scenario."""

    def __init__(self, scenario):
        self.scenario = scenario
        rng = np.random.default_rng(scenario.seed)
        frames = scenario.frames

        # transmitter time of frame 0 puts channel 0's first arrival in first_bin
        self.start_time = 4 * SWEEP - scenario.first_bin
        self.drift = piecewise_integral(scenario.drift, frames)
        symbol_count = int((self.start_time + frames + 4 * SWEEP) // SWEEP) + 2

        # data: a(n) and s(n) = s(n-1) a(n)
        if scenario.data == "flip":
            self.q = rng.choice([1, 2], size=symbol_count)
        else:
            self.q = rng.integers(0, 4, size=symbol_count)
        self.a = qpsk(self.q)
        self.s = np.cumprod(self.a)

        # received samples
        k = np.arange(frames)
        carrier = 2 * math.pi * piecewise_integral(scenario.cfo, frames)
        received = np.zeros((frames, CHANNELS), dtype=complex)
        for channel in range(CHANNELS):
            for path in scenario.paths[channel]:
                u = self.transmit_time(k) - scenario.channel_offset[channel] - path.delay
                index = np.floor(u / SWEEP).astype(int)
                signal = self.s[index] * np.exp(1j * sweep_phase(u))
                received[:, channel] += path.gain * signal * (k >= path.start)
            received[:, channel] *= np.exp(1j * carrier)
        received *= scenario.amplitude * np.exp(1j * scenario.rotation)
        noise = rng.normal(0.0, scenario.noise, (frames, CHANNELS, 2))
        noise_complex = (noise[:, :, 0] + 1j * noise[:, :, 1]) * np.exp(1j * scenario.rotation)
        received += noise_complex
        self.received = received

        # ADC: round to 12 bits; a rotation by a multiple of 90 degrees stays exact
        adc = np.zeros((frames, CHANNELS, 2), dtype=np.int64)
        adc[:, :, 0] = np.clip(np.round(received.real), -ADC_LIMIT - 1, ADC_LIMIT)
        adc[:, :, 1] = np.clip(np.round(received.imag), -ADC_LIMIT - 1, ADC_LIMIT)
        self.adc = adc
        self.clipped = int(np.sum(np.abs(received.real) > ADC_LIMIT) + np.sum(np.abs(received.imag) > ADC_LIMIT))

        # the whole frames of the stream, as the chip takes them
        self.cuts = dict(scenario.cuts)
        self.kept = np.array([k for k in range(frames) if k not in self.cuts], dtype=np.int64)
        self.stream = adc[self.kept]

    def transmit_time(self, frame):
        """Transmitter time of the earliest arrival of channel 0 at a receiver frame."""
        return self.start_time + np.asarray(frame, dtype=float) - self.drift[np.asarray(frame, dtype=int)]

    def receiver_frame(self, frame):
        """Receiver frame of a whole frame of the stream; past the simulated frames, one a frame."""
        if frame < len(self.kept):
            return int(self.kept[frame])
        return int(self.kept[-1]) + frame - len(self.kept) + 1

    def symbol_at(self, frame):
        """Index n of the symbol whose sweep channel 0's first arrival carries at a whole frame of the stream."""
        return int(math.floor(self.transmit_time(self.receiver_frame(frame)) / SWEEP))

    def adc_words(self, frames=None):
        """ADC word stream of the first frames of the stream (whole frames): 16 words a frame, bit 12 the
        frame strobe, the cut frames before the last one included as they were cut."""
        count = len(self.adc) if frames is None else self.receiver_frame(frames - 1) + 1
        words = (self.adc[:count].reshape(-1, 2 * CHANNELS) & 0xFFF).astype(np.int64)
        words[:, 0] |= 0x1000
        rows = [words[k][:self.cuts.get(k, 2 * CHANNELS)] for k in range(count)]
        return np.concatenate(rows)


def frames_from_words(words):
    """Parse an ADC word stream into complete frames (count, 8, 2) of signed values."""
    words = np.asarray(words, dtype=np.int64)
    frames = []
    current = None
    for word in words:
        if word & 0x1000:
            current = []
        if current is None:
            continue
        value = int(word) & 0xFFF
        current.append(value - 4096 if value & 0x800 else value)
        if len(current) == 2 * CHANNELS:
            frames.append(current)
            current = None
    return np.array(frames, dtype=np.int64).reshape(-1, CHANNELS, 2)
