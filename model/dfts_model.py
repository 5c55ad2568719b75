#!/usr/bin/env python3
# ============================================================================
# dfts_model.py  Bit-exact reference model of the precoder
# ============================================================================
"""Bit-exact model of Lectoure-DFTS.

Samples are (re, im) tuples of Python integers. Every function follows the
rules of the specification (Lectoure-DFTS DFT-spread precoder, sections 3 to
6 and 11). The names and signatures below are used by other scripts and the
testbench generator, so they are kept stable.
"""

import itertools
import sys
from functools import lru_cache
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from gen_tables import allowed_rb, pass_plan, twiddle_table  # noqa: E402

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ALLOWED_RB = tuple(allowed_rb())
BAND_RB = 100
BEATS = 300
LANES = 4

SHIFT = {2: 1, 4: 2, 3: 2, 5: 3}
DEPTH = {4: 8, 2: 9, 3: 10, 5: 12}
OVERLAP_MIN_POINTS = 96

K3 = 14189
C1 = 5063
C2 = -13255
S1 = 15582
S2 = 9630

TWIDDLE_ROWS = tuple(twiddle_table())

# Latency budget steps around the engine, in edges
LOAD_TO_WRITE = 3
WRITE_TO_FIRST_READ = 2
MAPPER_READ_TO_OUTPUT = 7

ALLOC_BIT = 1 << 0
CLUSTER_BIT = 1 << 1
FIRST_BIT = 1 << 2
LAST_BIT = 1 << 3


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def sat16(value):
    """Clip an integer to -32768 ... 32767."""
    return max(-32768, min(32767, value))


def _count(stats, key, amount=1):
    if stats is not None and amount:
        stats[key] = stats.get(key, 0) + amount


def points(n_rb):
    """Transform size M = 12 N_RB."""
    return 12 * n_rb


def check_size(n_rb):
    if n_rb not in ALLOWED_RB:
        raise ValueError(f"N_RB {n_rb} is not one of the 34 allowed values")


# ----------------------------------------------------------------------------
# Sizes, digits and bank map
# ----------------------------------------------------------------------------

@lru_cache(maxsize=None)
def plan(n_rb):
    """Pass plan of N_RB: tuple of radices r_1 ... r_P (first is 4)."""
    check_size(n_rb)
    return tuple(pass_plan(points(n_rb)))


@lru_cache(maxsize=None)
def strides(n_rb):
    """Digit weights L_1 ... L_P, with L_P = 1 and L_p = r_(p+1) L_(p+1)."""
    radices = plan(n_rb)
    weights = [1] * len(radices)
    for p in range(len(radices) - 2, -1, -1):
        weights[p] = radices[p + 1] * weights[p + 1]
    return tuple(weights)


def digits(n, n_rb):
    """Mixed-radix digits [d_1, ..., d_P] of index n, d_1 most significant."""
    return [(n // weight) % radix for weight, radix in zip(strides(n_rb), plan(n_rb))]


def index_of(digit_list, n_rb):
    """Index n whose digits are digit_list (inverse of digits)."""
    return sum(d * weight for d, weight in zip(digit_list, strides(n_rb)))


def bank(n, n_rb):
    """Bank of index n: sum of its digits mod 4."""
    return sum(digits(n, n_rb)) % 4


def word(n, n_rb):
    """Word address of index n: n mod M/4."""
    return n % (points(n_rb) // 4)


def bin_index(f, n_rb):
    """Index that holds bin X[f] after the last pass (digits reversed)."""
    radices = plan(n_rb)
    digit_list = []
    rest = f
    for radix in radices:
        digit_list.append(rest % radix)
        rest //= radix
    return index_of(digit_list, n_rb)


# ----------------------------------------------------------------------------
# Butterflies
# ----------------------------------------------------------------------------

def _add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def _sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def _scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def _times_i(a):
    return (-a[1], a[0])


def butterfly_exact(radix, xs):
    """Exact outputs Y_0 ... Y_(r-1) at a scale of 2^14 (integer tuples)."""
    one = 1 << 14
    half = 1 << 13
    if radix == 2:
        return [_scale(_add(xs[0], xs[1]), one), _scale(_sub(xs[0], xs[1]), one)]

    if radix == 4:
        x0, x1, x2, x3 = xs
        even_sum = _add(x0, x2)
        even_diff = _sub(x0, x2)
        odd_sum = _add(x1, x3)
        odd_diff = _times_i(_sub(x1, x3))
        return [_scale(_add(even_sum, odd_sum), one),
                _scale(_sub(even_diff, odd_diff), one),
                _scale(_sub(even_sum, odd_sum), one),
                _scale(_add(even_diff, odd_diff), one)]

    if radix == 3:
        x0, x1, x2 = xs
        sum_a = _add(x1, x2)
        diff_b = _sub(x1, x2)
        base = _sub(_scale(x0, one), _scale(sum_a, half))
        rotated = _times_i(_scale(diff_b, K3))
        return [_scale(_add(x0, sum_a), one), _sub(base, rotated), _add(base, rotated)]

    if radix == 5:
        x0, x1, x2, x3, x4 = xs
        a1 = _add(x1, x4)
        b1 = _sub(x1, x4)
        a2 = _add(x2, x3)
        b2 = _sub(x2, x3)
        head = _scale(x0, one)
        real_1 = _add(head, _add(_scale(a1, C1), _scale(a2, C2)))
        real_2 = _add(head, _add(_scale(a1, C2), _scale(a2, C1)))
        imag_1 = _times_i(_add(_scale(b1, S1), _scale(b2, S2)))
        imag_2 = _times_i(_sub(_scale(b1, S2), _scale(b2, S1)))
        total = _add(x0, _add(a1, a2))
        return [_scale(total, one),
                _sub(real_1, imag_1),
                _sub(real_2, imag_2),
                _add(real_2, imag_2),
                _add(real_1, imag_1)]

    raise ValueError(f"radix {radix} is not 2, 3, 4 or 5")


def butterfly_unclipped(radix, xs):
    """Rounded outputs before the 16-bit clip (can reach +32768 for radix 2 and 4)."""
    shift = 14 + SHIFT[radix]
    bias = 1 << (shift - 1)
    return [((y[0] + bias) >> shift, (y[1] + bias) >> shift) for y in butterfly_exact(radix, xs)]


def butterfly(radix, xs, stats=None):
    """Scaled butterfly outputs u_0 ... u_(r-1) of inputs x_0 ... x_(r-1).

    Each component is floor((Y + 2^(13+s)) / 2^(14+s)), clipped to 16 bits.
    The clip acts only on +32768, which radix 2 and 4 reach when two or more
    inputs sit at the negative full scale. stats["butterfly_sat"] counts clips.
    """
    outputs = []
    for value in butterfly_unclipped(radix, xs):
        clipped = (sat16(value[0]), sat16(value[1]))
        _count(stats, "butterfly_sat", (clipped[0] != value[0]) + (clipped[1] != value[1]))
        outputs.append(clipped)
    return outputs


# ----------------------------------------------------------------------------
# Twiddles
# ----------------------------------------------------------------------------

def inv_points(m):
    """INV_M = round(2^32 / M)."""
    return ((1 << 33) + m) // (2 * m)


def phase16(j, k, r_p, m):
    """16-bit phase of the twiddle of output k at position j.

    r_p is R_p, the product of the radices of the passes before pass p
    (1 in pass 1), and m is the transform size M.
    """
    phase32 = (j * k * r_p * inv_points(m)) & 0xFFFFFFFF
    return ((phase32 + (1 << 15)) >> 16) & 0xFFFF


def twiddle_cs(phi16):
    """(C, S) of a 16-bit phase, 12-bit signed with 2048 for 1.0, W = C - iS."""
    octant = phi16 >> 13
    fraction = phi16 & 0x1FFF
    folded = fraction if octant % 2 == 0 else 8192 - fraction
    row = folded >> 7
    step = folded & 0x7F
    table_cos, table_sin, slope_cos, slope_sin = TWIDDLE_ROWS[row]
    cos15 = table_cos - ((slope_sin * step + 128) >> 8)
    sin15 = table_sin + ((slope_cos * step + 128) >> 8)
    cos11 = min((cos15 + 8) >> 4, 2047)
    sin11 = min((sin15 + 8) >> 4, 2047)
    if octant % 2 == 0:
        cos_base, sin_base = cos11, sin11
    else:
        cos_base, sin_base = sin11, cos11
    quadrant = octant >> 1
    if quadrant == 0:
        return (cos_base, sin_base)
    if quadrant == 1:
        return (-sin_base, cos_base)
    if quadrant == 2:
        return (-cos_base, -sin_base)
    return (sin_base, -cos_base)


def twiddle_mult(u, c, s, one, stats=None):
    """Rounded, saturated product u (C - iS); u is returned unchanged when one is set.

    stats["twiddle_sat"] counts saturated components.
    """
    if one:
        return u
    product_re = u[0] * c + u[1] * s
    product_im = u[1] * c - u[0] * s
    rounded = ((product_re + 1024) >> 11, (product_im + 1024) >> 11)
    result = (sat16(rounded[0]), sat16(rounded[1]))
    _count(stats, "twiddle_sat", (result[0] != rounded[0]) + (result[1] != rounded[1]))
    return result


def rotate(u, phi16, stats=None):
    """Twiddle product of u by the phase phi16, skipped when the phase is 0."""
    if phi16 == 0:
        return u
    c, s = twiddle_cs(phi16)
    return twiddle_mult(u, c, s, False, stats)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def total_shift(n_rb):
    """Right shift of the whole transform (sum of the pass shifts)."""
    return sum(SHIFT[radix] for radix in plan(n_rb))


def engine(samples, n_rb, stats=None):
    """Run the in-place DIF transform of one symbol.

    samples is the list of M input samples in order. Returns (images, bins):
    images[p] is the memory image after pass p+1 as a dict index -> sample,
    and bins is the list of M bins X[0] ... X[M-1] in natural order, scaled
    down by 2^total_shift(n_rb). stats, when given, collects the counts
    "butterfly_sat" and "twiddle_sat".
    """
    m = points(n_rb)
    if len(samples) != m:
        raise ValueError(f"{len(samples)} samples given for M = {m}")
    radices = plan(n_rb)
    weights = strides(n_rb)
    memory = list(samples)
    images = []
    product = 1

    for radix, weight in zip(radices, weights):
        span = radix * weight
        for base in range(0, m, span):
            for j in range(weight):
                indices = [base + d * weight + j for d in range(radix)]
                outputs = butterfly(radix, [memory[n] for n in indices], stats)
                for k, (n, u) in enumerate(zip(indices, outputs)):
                    memory[n] = rotate(u, phase16(j, k, product, m), stats)
        images.append(dict(enumerate(memory)))
        product *= radix

    bins = [memory[bin_index(f, n_rb)] for f in range(m)]
    return images, bins


# ----------------------------------------------------------------------------
# Read order and pass schedule
# ----------------------------------------------------------------------------

def _settings(radices, free):
    """Every setting of the digits in free, the lowest pass index slowest."""
    return itertools.product(*[range(radices[q]) for q in free])


def read_order(n_rb, p):
    """Read cycles of pass p (from 1): a list of cycles, each the indices of lanes 0 to 3."""
    radices = plan(n_rb)
    count = len(radices)
    pass_index = p - 1
    cycles = []

    if radices[pass_index] == 4:
        free = [q for q in range(count) if q != pass_index]
        for setting in _settings(radices, free):
            digit_list = [0] * count
            for q, d in zip(free, setting):
                digit_list[q] = d
            lanes = []
            for lane in range(LANES):
                digit_list[pass_index] = lane
                lanes.append(index_of(digit_list, n_rb))
            cycles.append(lanes)
        return cycles

    lane_pass = max(q for q in range(count) if radices[q] == 4)
    free = [q for q in range(count) if q not in (pass_index, lane_pass)]
    for setting in _settings(radices, free):
        digit_list = [0] * count
        for q, d in zip(free, setting):
            digit_list[q] = d
        for cycle in range(radices[pass_index]):
            digit_list[pass_index] = cycle
            lanes = []
            for lane in range(LANES):
                digit_list[lane_pass] = lane
                lanes.append(index_of(digit_list, n_rb))
            cycles.append(lanes)
    return cycles


def pass_starts(n_rb, overlap_rule=None):
    """First read edges T_1 ... T_P (T_1 = 0) and the first mapper read edge.

    overlap_rule(p, m) decides whether pass p+1 starts right after the last
    read of pass p. The default is the specification's rule (p >= 2 and
    M >= 96).
    """
    if overlap_rule is None:
        overlap_rule = spec_overlap
    m = points(n_rb)
    radices = plan(n_rb)
    quarter = m // 4
    starts = [0]
    for p, radix in enumerate(radices[:-1], start=1):
        gap = 0 if overlap_rule(p, m) else DEPTH[radix]
        starts.append(starts[-1] + quarter + gap)
    mapper_start = starts[-1] + quarter + DEPTH[radices[-1]]
    return starts, mapper_start


def spec_overlap(p, m):
    return p >= 2 and m >= OVERLAP_MIN_POINTS


def latency(n_rb, overlap_rule=None):
    """Edges from the last input pair's transfer to the first output transfer."""
    _, mapper_start = pass_starts(n_rb, overlap_rule)
    return LOAD_TO_WRITE + WRITE_TO_FIRST_READ + mapper_start + MAPPER_READ_TO_OUTPUT


# ----------------------------------------------------------------------------
# Mapper
# ----------------------------------------------------------------------------

def taper_weight(taper, entry, i, flat_single=False):
    """Taper weight w of subcarrier i (0 ... 11) of an allocated block.

    flat_single is CTRL.FLAT_SINGLE of revisions A1 and B1, under which a
    block that is both the first and the last of its cluster is untapered.
    """
    first = bool(entry & FIRST_BIT)
    last = bool(entry & LAST_BIT)
    if first and last:
        if flat_single:
            return 32768
        return (taper[i] * taper[11 - i] + 16384) >> 15
    if first:
        return taper[i]
    if last:
        return taper[11 - i]
    return 32768


def mapper(bins, n_rb, entries, gain0, gain1, taper, stats=None, flat_single=False):
    """Map the bins of one symbol into the band.

    entries holds the 100 map entries of resource blocks 0 ... 99 (bits 31:4
    are ignored), gain0 and gain1 are G_0 and G_1 (256 is 1.0) and taper the
    twelve weights T[0] ... T[11] (32768 is 1.0). flat_single is the value of
    CTRL.FLAT_SINGLE that every block of the symbol sees (off on A0 and B0).
    Returns 300 beats, each a list of four samples (subcarriers 4b ...
    4b+3). stats["mapper_sat"] counts saturated components.
    """
    m = points(n_rb)
    if len(bins) != m:
        raise ValueError(f"{len(bins)} bins given for M = {m}")
    if len(entries) != BAND_RB or len(taper) != 12:
        raise ValueError("100 map entries and 12 taper weights are needed")
    gains = (gain0, gain1)
    band = []
    allocated = 0

    for entry in entries:
        if not entry & ALLOC_BIT:
            band.extend([(0, 0)] * 12)
            continue
        gain = gains[1 if entry & CLUSTER_BIT else 0]
        for i in range(12):
            f = 12 * allocated + i
            if f >= m:
                band.append((0, 0))
                continue
            factor = (gain * taper_weight(taper, entry, i, flat_single) + 16384) >> 15
            scaled = [(component * factor + 128) >> 8 for component in bins[f]]
            result = (sat16(scaled[0]), sat16(scaled[1]))
            _count(stats, "mapper_sat", (result[0] != scaled[0]) + (result[1] != scaled[1]))
            band.append(result)
        allocated += 1

    return [band[4 * b:4 * b + 4] for b in range(BEATS)]


def zero_symbol():
    """The 300 beats of zeros sent for a symbol with an error."""
    return [[(0, 0)] * 4 for _ in range(BEATS)]


def precode(samples, n_rb, entries, gain0, gain1, taper, stats=None, flat_single=False):
    """Engine and mapper of one symbol: the 300 output beats."""
    _, bins = engine(samples, n_rb, stats)
    return mapper(bins, n_rb, entries, gain0, gain1, taper, stats, flat_single)


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

def pack_sample(sample):
    """32-bit word of a sample: I in bits 15:0, Q in bits 31:16."""
    return ((sample[1] & 0xFFFF) << 16) | (sample[0] & 0xFFFF)


def unpack_sample(value):
    def signed(field):
        return field - 0x10000 if field & 0x8000 else field
    return (signed(value & 0xFFFF), signed((value >> 16) & 0xFFFF))


def pack_pair(sample_even, sample_odd):
    """64-bit in_data of a pair, sample 2n in bits 31:0."""
    return (pack_sample(sample_odd) << 32) | pack_sample(sample_even)


def pack_beat(beat):
    """128-bit out_data of a beat, subcarrier 4b+i in bits 32i+31:32i."""
    value = 0
    for lane, sample in enumerate(beat):
        value |= pack_sample(sample) << (32 * lane)
    return value
