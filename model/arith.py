"""Bit-exact integer arithmetic of the Duckweed-DEMOD datapath."""

import math

import numpy as np

# word widths
SAMPLE_BITS = 16
COMBINE_BITS = 38
DOPPLER_BITS = 24
SOFT_BITS = 8

PHASE_BITS = 24
PHASE_MASK = (1 << PHASE_BITS) - 1
TABLE_INDEX_SHIFT = PHASE_BITS - 10

DELAY_ORIGIN = 16
LAST_TRACK_BIN = 241
# Tracking never holds a pick from bin 242 on. The loop keeps dmin at 18 or below, so a supported arrival,
# at most 224 samples after the earliest, is picked at bin 242 only while dmin is 18; a pick more than 225
# bins after dmin lies before the origin.
FIRST_EARLY_BIN = 242
# The supported spread ends at bin 240. An arrival held from there on is either that late or lies 31 or more
# samples before the one at the origin; only its decisions tell, so lock waits for them.
SPREAD_LIMIT_BIN = DELAY_ORIGIN + 224
EARLY_DISTANCE = 225
CANDIDATES = 8
MIN_SEPARATION = 3
RELATIVE_SHIFT = 2


# saturation and shifts

def sat(value, width):
    """Clamp to the symmetric signed range of width bits (scalar or array)."""
    limit = (1 << (width - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, -limit, limit)
    return max(-limit, min(limit, int(value)))


def wrap(value, width):
    """Two's complement wrap to width bits."""
    value = int(value) & ((1 << width) - 1)
    if value >> (width - 1):
        value -= 1 << width
    return value


# sine table

SINE_TABLE = [int(math.floor(8191 * math.sin(math.pi * j / 512) + 0.5)) for j in range(257)]
_TABLE = np.array(SINE_TABLE, dtype=np.int64)


def sin_t(index):
    """sinT of a 10-bit phase index (scalar or int64 array)."""
    index = np.asarray(index, dtype=np.int64) & 1023
    quadrant = index >> 8
    offset = index & 255
    direct = _TABLE[offset]
    mirror = _TABLE[256 - offset]
    value = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [direct, mirror, -direct], -mirror)
    return int(value) if value.ndim == 0 else value


def cos_t(index):
    """cosT of a 10-bit phase index (scalar or int64 array)."""
    index = np.asarray(index, dtype=np.int64) & 1023
    quadrant = index >> 8
    offset = index & 255
    direct = _TABLE[offset]
    mirror = _TABLE[256 - offset]
    value = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [mirror, -direct, -mirror], direct)
    return int(value) if value.ndim == 0 else value


def table_index(phase):
    """10-bit table index of a 24-bit phase."""
    return (np.asarray(phase, dtype=np.int64) & PHASE_MASK) >> TABLE_INDEX_SHIFT


# dechirp

def dechirp_phase(k):
    """Reference phase P(k) in units of 2^-24 turn."""
    k = np.asarray(k, dtype=np.int64)
    return (k * k * (1 << 15) - k * (1 << 23)) & PHASE_MASK


def dechirp_sample(x_i, x_q, k, doppler_phase):
    """Dechirp ADC samples x at block index k with Doppler phase D; returns (yI, yQ)."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    index = table_index(dechirp_phase(k) + np.asarray(doppler_phase, dtype=np.int64))
    cosine = cos_t(index)
    sine = sin_t(index)
    y_i = (x_i * cosine + x_q * sine) >> 10
    y_q = (x_q * cosine - x_i * sine) >> 10
    if np.ndim(y_i) == 0:
        return int(y_i), int(y_q)
    return y_i, y_q


# FFT

def digitrev4(value):
    """Reverse the four base-4 digits of an 8-bit value."""
    result = 0
    for _ in range(4):
        result = (result << 2) | (value & 3)
        value >>= 2
    return result


DIGIT_REVERSE = np.array([digitrev4(m) for m in range(256)], dtype=np.int64)


def stage_shift(largest):
    """Block-floating shift of stages 2 to 4 from the previous stage's largest |re| or |im|."""
    if largest >= 8192:
        return 2
    if largest >= 4096:
        return 1
    return 0


def magnitude(re, im):
    """max + min/2 magnitude estimate."""
    a = np.abs(re)
    b = np.abs(im)
    return np.maximum(a, b) + (np.minimum(a, b) >> 1)


def fft_stage(re, im, stage, shift):
    """One radix-4 DIF stage in place. Returns the new (re, im) by position and the
    unrotated, shifted c values (used by stage 4)."""
    size = 256 >> (2 * (stage - 1))
    quarter = size // 4
    bases = np.arange(256, dtype=np.int64)
    bases = bases[(bases % size) < quarter]
    r = bases % size
    a_re = [re[bases + p * quarter] for p in range(4)]
    a_im = [im[bases + p * quarter] for p in range(4)]

    # butterfly with the +j kernel
    b_re = [a_re[0] + a_re[1] + a_re[2] + a_re[3],
            a_re[0] - a_im[1] - a_re[2] + a_im[3],
            a_re[0] - a_re[1] + a_re[2] - a_re[3],
            a_re[0] + a_im[1] - a_re[2] - a_im[3]]
    b_im = [a_im[0] + a_im[1] + a_im[2] + a_im[3],
            a_im[0] + a_re[1] - a_im[2] - a_re[3],
            a_im[0] - a_im[1] + a_im[2] - a_im[3],
            a_im[0] - a_re[1] - a_im[2] + a_re[3]]

    new_re = re.copy()
    new_im = im.copy()
    c_re_all = np.zeros(256, dtype=np.int64)
    c_im_all = np.zeros(256, dtype=np.int64)
    for p in range(4):
        c_re = b_re[p] >> shift
        c_im = b_im[p] >> shift
        position = bases + p * quarter
        c_re_all[position] = c_re
        c_im_all[position] = c_im
        twiddle = p * r * (256 // size)
        cosine = cos_t(4 * twiddle)
        sine = sin_t(4 * twiddle)
        rot_re = (c_re * cosine - c_im * sine) >> 13
        rot_im = (c_re * sine + c_im * cosine) >> 13
        out_re = np.where(twiddle == 0, c_re, rot_re)
        out_im = np.where(twiddle == 0, c_im, rot_im)
        new_re[position] = sat(out_re, SAMPLE_BITS)
        new_im[position] = sat(out_im, SAMPLE_BITS)
    return new_re, new_im, c_re_all, c_im_all


def fft256(block_i, block_q):
    """Search transform of one dechirped block (256 samples, k order).

    Returns a dict: stages (list of (re, im) by position after stages 1 to 3),
    shifts [sh_1..sh_4], exponent e, stage4_re/stage4_im (c values of stage 4
    by position), magn_position (what stage 4 writes at each position) and
    magn (the same indexed by bin m)."""
    re = np.asarray(block_i, dtype=np.int64).copy()
    im = np.asarray(block_q, dtype=np.int64).copy()
    stages = []
    shifts = []
    c_re = c_im = None
    for stage in range(1, 5):
        if stage == 1:
            shift = 2
        else:
            shift = stage_shift(int(max(np.max(np.abs(re)), np.max(np.abs(im)))))
        shifts.append(shift)
        re, im, c_re, c_im = fft_stage(re, im, stage, shift)
        if stage < 4:
            stages.append((re.copy(), im.copy()))
    exponent = sum(shifts)

    # stage 4 writes the normalised magnitude at each position
    magn_position = magnitude(c_re, c_im) >> (8 - exponent)
    magn = magn_position[DIGIT_REVERSE]
    return {
        "stages": stages,
        "shifts": shifts,
        "exponent": exponent,
        "stage4_re": c_re,
        "stage4_im": c_im,
        "magn_position": magn_position,
        "magn": magn,
    }


# peak picking

def pick(magn, threshold, n_lanes):
    """Peak picker on magn indexed by bin. Returns a dict with the candidates,
    the peak list after the split-peak merge and the picks [(bin, magn), ...]."""
    magn = [int(v) for v in magn]
    eligible = [m for m in range(256) if magn[m] >= threshold]
    candidates = sorted(eligible, key=lambda m: (-magn[m], m))[:CANDIDATES]

    # neighbours
    entries = []
    for m in candidates:
        below = magn[(m - 1) % 256]
        above = magn[(m + 1) % 256]
        is_peak = magn[m] > below and magn[m] >= above
        entries.append({"bin": m, "magn": magn[m], "below": below, "above": above, "peak": is_peak})
    peaks = [[entry["bin"], entry["magn"]] for entry in entries if entry["peak"]]

    # split peaks: merge with the first later unmerged peak two bins away of at least half the magnitude
    merged = [False] * len(peaks)
    peak_list = []
    for first in range(len(peaks)):
        if merged[first]:
            continue
        bin_first, magn_first = peaks[first]
        result_bin = bin_first
        for second in range(first + 1, len(peaks)):
            if merged[second]:
                continue
            bin_second, magn_second = peaks[second]
            if 2 * magn_second < magn_first:
                continue
            if (bin_second - bin_first) % 256 == 2:
                result_bin = (bin_first + 1) % 256
            elif (bin_first - bin_second) % 256 == 2:
                result_bin = (bin_second + 1) % 256
            else:
                continue
            merged[second] = True
            break
        merged[first] = True
        peak_list.append((result_bin, magn_first))

    # separation, and at least a quarter of the strongest peak
    picks = []
    for bin_value, magn_value in peak_list:
        if len(picks) == n_lanes:
            break
        if picks and magn_value < (picks[0][1] >> RELATIVE_SHIFT):
            break
        if all(circular_distance(bin_value, taken) >= MIN_SEPARATION for taken, _ in picks):
            picks.append((bin_value, magn_value))
    return {"candidates": entries, "peaks": peak_list, "picks": picks}


def circular_distance(a, b):
    difference = (a - b) % 256
    return min(difference, 256 - difference)


# path lane

def psi24(x):
    """Path phase psi(x) in units of 2^-24 turn."""
    return (x * x * (1 << 15) + x * (1 << 23)) & PHASE_MASK


def lane_phases(d, s):
    """Mixer phases (24-bit) of part A (k = d' .. 255) and part B (k = 0 .. d-1).
    Each part starts at -psi of its own delay, so the output carries the symbol
    without the path phase and stays comparable across a timing correction."""
    d_prev = d + s
    k_a = np.arange(d_prev, 256, dtype=np.int64)
    k_b = np.arange(0, d, dtype=np.int64)
    phase_a = (d_prev * k_a * (1 << 16) - psi24(d_prev)) & PHASE_MASK
    phase_b = (d * k_b * (1 << 16) - psi24(d)) & PHASE_MASK
    return k_a, phase_a, k_b, phase_b


def mix(y_i, y_q, phase):
    """u = y exp(+j phase), each part >>> 13."""
    index = table_index(phase)
    cosine = cos_t(index)
    sine = sin_t(index)
    u_i = (y_i * cosine - y_q * sine) >> 13
    u_q = (y_i * sine + y_q * cosine) >> 13
    return u_i, u_q


def lane(prev_i, prev_q, cur_i, cur_q, d, s):
    """Integrate one held arrival over [d', 256 + d). prev is block n - 1, cur
    block n (dechirped, k order), d the held delay in the frame of block n and
    s the correction applied at the start of block n."""
    d_prev = d + s
    if not (0 <= d_prev <= 255 and 0 <= d <= 255):
        raise ValueError("lane window out of range: d=%d s=%d" % (d, s))
    k_a, phase_a, k_b, phase_b = lane_phases(d, s)
    prev_i = np.asarray(prev_i, dtype=np.int64)
    prev_q = np.asarray(prev_q, dtype=np.int64)
    cur_i = np.asarray(cur_i, dtype=np.int64)
    cur_q = np.asarray(cur_q, dtype=np.int64)
    u_a = mix(prev_i[k_a], prev_q[k_a], phase_a)
    u_b = mix(cur_i[k_b], cur_q[k_b], phase_b)
    u_i = np.concatenate([u_a[0], u_b[0]])
    u_q = np.concatenate([u_a[1], u_b[1]])

    total = (int(np.sum(u_i)), int(np.sum(u_q)))
    return {
        "delay": d,
        "corr": s,
        "window": 256 - s,
        "Y": total,
        "y16": (sat(total[0] >> 8, SAMPLE_BITS), sat(total[1] >> 8, SAMPLE_BITS)),
    }


# combining, decisions and Doppler loop

def combine(lane_outputs, references, soft_shift):
    """Differential combining. lane_outputs and references are lists of
    (valid, (I, Q)); an entry contributes when both are valid. Returns
    (z_i, z_q, soft_i, soft_q, contributions)."""
    z_i = 0
    z_q = 0
    contributions = 0
    for (lane_valid, y), (ref_valid, r) in zip(lane_outputs, references):
        if not (lane_valid and ref_valid):
            continue
        z_i += y[0] * r[0] + y[1] * r[1]
        z_q += y[1] * r[0] - y[0] * r[1]
        contributions += 1
    z_i = wrap(z_i, COMBINE_BITS)
    z_q = wrap(z_q, COMBINE_BITS)
    soft_i = sat(z_i >> soft_shift, SOFT_BITS)
    soft_q = sat(z_q >> soft_shift, SOFT_BITS)
    return z_i, z_q, soft_i, soft_q, contributions


def sign(value):
    return 1 if value >= 0 else -1


def doppler_error(z_i, z_q):
    """Decision-directed rotation of the combined symbol: Im(z conj(a)) with
    a = sign(zI) + j sign(zQ), scaled by 2^-8."""
    return (sign(z_i) * z_q - sign(z_q) * z_i) >> 8


def doppler_update(dop_inc, error, dop_shift):
    """New Doppler increment after one decision."""
    return sat(dop_inc + (error >> dop_shift), DOPPLER_BITS)


def soft_byte(value):
    return value & 0xFF
