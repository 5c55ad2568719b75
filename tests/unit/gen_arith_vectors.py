#!/usr/bin/env python3
# ============================================================================
# gen_arith_vectors.py  Vectors for the arithmetic unit testbenches
# ============================================================================
"""Writes cycle-by-cycle vectors for the butterfly, twiddle and twiddle
product testbenches, with the expected outputs taken from the reference
model. Each line holds the inputs of one cycle and the outputs expected in
that cycle, as hexadecimal fields.

Usage: python3 tests/unit/gen_arith_vectors.py OUT_DIR [--seed N]
"""

import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dfts_model as model  # noqa: E402

RADIX_CODE = {4: 0, 2: 1, 3: 2, 5: 3}
FULL_SCALE = (-32768, -32767, 32767, 0)
TWIDDLE_EDGES = (-2048, -2047, 2047, 0, 1, -1)


# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

def pack_lanes(samples):
    """128-bit word of four samples, lane l in bits 32l+31:32l."""
    value = 0
    for lane, sample in enumerate(samples):
        value |= model.pack_sample(sample) << (32 * lane)
    return value


def pack_fields(values, width):
    value = 0
    for lane, field in enumerate(values):
        value |= (field & ((1 << width) - 1)) << (width * lane)
    return value


def random_component(rng):
    draw = rng.random()
    if draw < 0.70:
        return rng.randint(-32768, 32767)
    if draw < 0.85:
        return rng.choice(FULL_SCALE)
    return rng.randint(-64, 64)


def random_sample(rng):
    return (random_component(rng), random_component(rng))


# ----------------------------------------------------------------------------
# Butterfly
# ----------------------------------------------------------------------------

class ButterflyStream:
    """Input cycles and expected outputs of the butterfly.

    Outputs of a radix-4 butterfly appear two cycles after its input, and
    output c of a radix-r group r + 1 cycles after group cycle c.
    """

    def __init__(self):
        self.inputs = []
        self.expected = {}
        self.groups = 0

    def idle(self, cycles):
        for _ in range(cycles):
            self.inputs.append((0, 0, 0, 0))

    def expect(self, cycle, outputs):
        if cycle in self.expected:
            raise ValueError(f"two outputs scheduled in cycle {cycle}")
        self.expected[cycle] = pack_lanes(outputs)

    def group(self, radix, butterflies):
        """butterflies: one list of four samples (radix 4), or four lists of r."""
        self.groups += 1
        start = len(self.inputs)
        if radix == 4:
            samples = butterflies[0]
            self.inputs.append((1, RADIX_CODE[4], 0, pack_lanes(samples)))
            self.expect(start + 2, model.butterfly(4, samples))
            return
        outputs = [model.butterfly(radix, lane_samples) for lane_samples in butterflies]
        for cycle in range(radix):
            lane_samples = [butterflies[lane][cycle] for lane in range(4)]
            self.inputs.append((1, RADIX_CODE[radix], cycle, pack_lanes(lane_samples)))
            self.expect(start + cycle + radix + 1, [outputs[lane][cycle] for lane in range(4)])

    def random_group(self, rng, radix, make_sample=random_sample):
        if radix == 4:
            self.group(4, [[make_sample(rng) for _ in range(4)]])
        else:
            self.group(radix, [[make_sample(rng) for _ in range(radix)] for _ in range(4)])

    def lines(self):
        total = max(len(self.inputs), max(self.expected) + 1)
        for cycle in range(total):
            valid, radix, group_cycle, data = self.inputs[cycle] if cycle < len(self.inputs) \
                else (0, 0, 0, 0)
            expected = self.expected.get(cycle)
            yield (f"{valid:x} {radix:x} {group_cycle:x} {data:032x} "
                   f"{int(expected is not None):x} {expected or 0:032x}")


def latency(radix):
    return 2 if radix == 4 else radix + 1


def butterfly_vectors(rng):
    stream = ButterflyStream()
    stream.idle(3)

    # corner groups of each radix
    for radix in (4, 2, 3, 5):
        for value in FULL_SCALE:
            stream.random_group(rng, radix, lambda _rng, v=value: (v, v))
            stream.idle(8)
        stream.random_group(rng, radix, lambda r: (r.choice(FULL_SCALE), r.choice(FULL_SCALE)))
        stream.idle(8)

    # radix 2 and 4 reach +32768, which is clipped
    stream.group(2, [[(32767, -32768), (-32768, 32767)]] * 4)
    stream.idle(8)
    stream.group(4, [[(32767, 32767), (-32768, 32767), (-32768, -32768), (32767, -32768)]])
    stream.idle(8)
    for lane_first in range(4):
        samples = [(-32768, -32768)] * 4
        samples[lane_first] = (32767, 32767)
        stream.group(4, [samples])
    stream.idle(8)

    # pass changes without a gap, the latency rising
    for sequence in ((4, 2), (3, 5), (4, 3), (2, 3), (2, 5), (4, 5), (3, 3), (5, 5), (2, 2)):
        for radix in sequence:
            for _ in range(3):
                stream.random_group(rng, radix)
        stream.idle(8)

    # groups with gaps of every length up to eight
    for radix in (4, 2, 3, 5):
        for gap in range(9):
            stream.random_group(rng, radix)
            stream.idle(gap)
        stream.idle(8)

    # random pass plans of the allowed sizes
    previous = None
    while stream.groups < 24000:
        n_rb = rng.choice(model.ALLOWED_RB)
        for radix in model.plan(n_rb):
            if previous is not None and latency(radix) < latency(previous):
                stream.idle(latency(previous) + rng.randint(0, 4))
            groups = rng.randint(1, 16)
            gap_chance = rng.choice((0.0, 0.0, 0.2, 0.6))
            for _ in range(groups):
                stream.random_group(rng, radix)
                if rng.random() < gap_chance:
                    stream.idle(rng.randint(1, 6))
            previous = radix
        if rng.random() < 0.5:
            stream.idle(rng.randint(0, 12))

    stream.idle(8)
    return list(stream.lines()), stream.groups


# ----------------------------------------------------------------------------
# Twiddle
# ----------------------------------------------------------------------------

def twiddle_vectors(rng):
    """Every phase in every lane, then random phases with idle cycles."""
    phases = []
    for index in range(65536):
        phases.append([(index + 16411 * lane) & 0xFFFF for lane in range(4)])
    for _ in range(4000):
        phases.append([rng.randrange(65536) for _ in range(4)])

    lines = []
    loaded = None
    shown = None
    cycle_inputs = []
    for phase_set in phases:
        while rng.random() < 0.05:
            cycle_inputs.append(None)
        cycle_inputs.append(phase_set)
    cycle_inputs.extend([None] * 3)

    # stage 1 loads on a valid input, stage 2 follows stage 1 on every edge
    for phase_set in cycle_inputs:
        if shown is None:
            expected = "0 " + "0" * 12 + " " + "0" * 12 + " 0"
        else:
            cos_sin = [model.twiddle_cs(phase) for phase in shown]
            expected = (f"1 {pack_fields([c for c, _ in cos_sin], 12):012x} "
                        f"{pack_fields([s for _, s in cos_sin], 12):012x} "
                        f"{pack_fields([int(phase == 0) for phase in shown], 1):x}")
        valid = phase_set is not None
        lines.append(f"{int(valid):x} {pack_fields(phase_set or [0] * 4, 16):016x} {expected}")
        shown = loaded
        if valid:
            loaded = phase_set
    return lines, len(phases)


# ----------------------------------------------------------------------------
# Twiddle product
# ----------------------------------------------------------------------------

def random_twiddle(rng):
    draw = rng.random()
    if draw < 0.6:
        return model.twiddle_cs(rng.randrange(1, 65536))
    if draw < 0.9:
        return (rng.randint(-2048, 2047), rng.randint(-2048, 2047))
    return (rng.choice(TWIDDLE_EDGES), rng.choice(TWIDDLE_EDGES))


def twiddle_mult_vectors(rng):
    cycles = []

    # full-scale inputs against every edge twiddle, then every octant edge
    for u in ((32767, 32767), (-32768, -32768), (32767, -32768), (-32768, 32767), (0, 0)):
        for c in TWIDDLE_EDGES:
            for s in TWIDDLE_EDGES:
                cycles.append([(u, c, s, False)] * 4)
    for octant in range(8):
        for offset in (-1, 0, 1):
            c, s = model.twiddle_cs((octant * 8192 + offset) & 0xFFFF)
            cycles.append([(random_sample(rng), c, s, False) for _ in range(4)])
    cycles.append([((rng.randint(-32768, 32767), -32768), 2047, 0, True) for _ in range(4)])

    while len(cycles) < 30000:
        lanes = []
        for _ in range(4):
            c, s = random_twiddle(rng)
            lanes.append((random_sample(rng), c, s, rng.random() < 0.1))
        cycles.append(lanes)

    stream = []
    for lanes in cycles:
        while rng.random() < 0.05:
            stream.append(None)
        stream.append(lanes)
    stream.extend([None] * 3)

    lines = []
    for index, lanes in enumerate(stream):
        source = stream[index - 2] if index >= 2 else None
        if source is None:
            expected = "0 " + "0" * 32
        else:
            products = [model.twiddle_mult(u, c, s, one) for u, c, s, one in source]
            expected = f"1 {pack_lanes(products):032x}"
        if lanes is None:
            lines.append("0 " + "0" * 32 + " " + "0" * 12 + " " + "0" * 12 + " 0 " + expected)
            continue
        data = pack_lanes([u for u, _, _, _ in lanes])
        cos = pack_fields([c for _, c, _, _ in lanes], 12)
        sin = pack_fields([s for _, _, s, _ in lanes], 12)
        one = pack_fields([int(flag) for _, _, _, flag in lanes], 1)
        lines.append(f"1 {data:032x} {cos:012x} {sin:012x} {one:x} {expected}")
    return lines, len(cycles)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def write(path, lines):
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    arguments.out_dir.mkdir(parents=True, exist_ok=True)

    lines, groups = butterfly_vectors(random.Random(arguments.seed))
    write(arguments.out_dir / "butterfly.vec", lines)
    print(f"butterfly.vec     {groups} groups, {len(lines)} cycles")

    lines, count = twiddle_vectors(random.Random(arguments.seed + 1))
    write(arguments.out_dir / "twiddle.vec", lines)
    print(f"twiddle.vec       {count} phase sets, {len(lines)} cycles")

    lines, count = twiddle_mult_vectors(random.Random(arguments.seed + 2))
    write(arguments.out_dir / "twiddle_mult.vec", lines)
    print(f"twiddle_mult.vec  {count} products of four lanes, {len(lines)} cycles")


if __name__ == "__main__":
    main()
