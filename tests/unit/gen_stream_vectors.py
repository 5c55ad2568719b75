#!/usr/bin/env python3
# ============================================================================
# gen_stream_vectors.py  Input and mapper vectors from the reference model
# ============================================================================
"""Writes the vectors of the input and mapper unit testbenches.

Run from the project root: python3 tests/unit/gen_stream_vectors.py [OUT]
OUT defaults to build/stream.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dfts_model as model  # noqa: E402

SEED = 3100
SET_WORDS = 512
BANKS = 4


# ----------------------------------------------------------------------------
# Input unit
# ----------------------------------------------------------------------------

def write_input(out, n_rb):
    """Bank and word of both samples of every pair, one pair a line."""
    m = model.points(n_rb)
    with open(out / f"input_{n_rb:03d}.hex", "w") as handle:
        for n in range(0, m, 2):
            fields = (model.bank(n, n_rb), model.word(n, n_rb),
                      model.bank(n + 1, n_rb), model.word(n + 1, n_rb))
            handle.write("{:x}{:03x}{:x}{:03x}\n".format(*fields))


# ----------------------------------------------------------------------------
# Mapper
# ----------------------------------------------------------------------------

def allocate(entries, first_rb, count, cluster, junk=0):
    for rb in range(first_rb, first_rb + count):
        entry = model.ALLOC_BIT | (model.CLUSTER_BIT if cluster else 0) | (junk << 4)
        if rb == first_rb:
            entry |= model.FIRST_BIT
        if rb == first_rb + count - 1:
            entry |= model.LAST_BIT
        entries[rb] = entry


def random_samples(rng, count, amplitude):
    return [(rng.randint(-amplitude, amplitude - 1), rng.randint(-amplitude, amplitude - 1))
            for _ in range(count)]


def random_allocation(rng, n_rb):
    """One cluster, or two with a gap, holding exactly n_rb blocks."""
    entries = [rng.getrandbits(28) << 4 for _ in range(model.BAND_RB)]
    if n_rb == model.BAND_RB or rng.getrandbits(1):
        start = rng.randint(0, model.BAND_RB - n_rb)
        allocate(entries, start, n_rb, rng.getrandbits(1), rng.getrandbits(8))
        return entries
    lower = rng.randint(1, n_rb - 1) if n_rb > 1 else 1
    upper = n_rb - lower
    gap = rng.randint(1, model.BAND_RB - n_rb) if upper else 0
    start = rng.randint(0, model.BAND_RB - n_rb - gap)
    allocate(entries, start, lower, 0, rng.getrandbits(8))
    if upper:
        allocate(entries, start + lower + gap, upper, 1, rng.getrandbits(8))
    return entries


def write_mapper_case(out, name, case):
    n_rb = case["n_rb"]
    m = model.points(n_rb)
    rng = random.Random(case["seed"])

    # bank contents: bin f at the index whose digits are those of f reversed
    memory = [rng.getrandbits(32) for _ in range(BANKS * SET_WORDS)]
    for f, sample in enumerate(case["bins"]):
        n = model.bin_index(f, n_rb)
        address = model.bank(n, n_rb) * SET_WORDS + model.word(n, n_rb)
        memory[address] = model.pack_sample(sample)

    if case["zero"]:
        beats = model.zero_symbol()
    else:
        beats = model.mapper(case["bins"], n_rb, case["entries"], case["gain0"],
                             case["gain1"], case["taper"])

    config = [n_rb, case["zero"], case["page"], case["gain0"], case["gain1"], case["stall"]]
    config += case["taper"] + case["entries"]
    assert len(config) == 6 + 12 + model.BAND_RB and len(case["bins"]) == m
    with open(out / f"mapper_{name}.cfg.hex", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in config)
    with open(out / f"mapper_{name}.mem.hex", "w") as handle:
        handle.writelines(f"{value:08x}\n" for value in memory)
    with open(out / f"mapper_{name}.out.hex", "w") as handle:
        handle.writelines(f"{model.pack_beat(beat):032x}\n" for beat in beats)


def mapper_cases(rng):
    cases = {}

    # every size, random clusters, taper and stalls
    for n_rb in model.ALLOWED_RB:
        m = model.points(n_rb)
        cases[f"size_{n_rb:03d}"] = dict(
            n_rb=n_rb, zero=0, page=rng.getrandbits(1),
            gain0=rng.randint(1, 400), gain1=rng.randint(1, 400),
            stall=rng.choice((0, 250, 600)),
            taper=[rng.randint(0, 65535) for _ in range(12)],
            entries=random_allocation(rng, n_rb),
            bins=random_samples(rng, m, 32768))

    # two clusters at the band edges, sink always ready
    entries = [0] * model.BAND_RB
    allocate(entries, 0, 30, 0)
    allocate(entries, 80, 20, 1)
    cases["band_edges"] = dict(
        n_rb=50, zero=0, page=1, gain0=256, gain1=96, stall=0,
        taper=[(32768 * (i + 1) + 6) // 13 for i in range(12)],
        entries=entries, bins=random_samples(rng, 600, 4096))

    # one-block cluster beside a two-block cluster
    entries = [0] * model.BAND_RB
    allocate(entries, 10, 1, 0)
    allocate(entries, 11, 2, 1)
    cases["one_block"] = dict(
        n_rb=3, zero=0, page=0, gain0=300, gain1=200, stall=400,
        taper=[16384, 24576, 32768, 40960, 49152, 65535, 65535, 49152, 40960, 32768, 24576, 16384],
        entries=entries, bins=random_samples(rng, 36, 16384))

    # more allocated blocks than N_RB: the rest are zeros
    entries = [rng.getrandbits(28) << 4 for _ in range(model.BAND_RB)]
    allocate(entries, 5, 12, 1, 0xAB)
    allocate(entries, 40, 8, 0, 0x5C)
    cases["over_alloc"] = dict(
        n_rb=8, zero=0, page=1, gain0=512, gain1=128, stall=250,
        taper=[rng.randint(0, 65535) for _ in range(12)],
        entries=entries, bins=random_samples(rng, 96, 32768))

    # full-scale bins and the largest gains saturate almost every component
    entries = [0] * model.BAND_RB
    allocate(entries, 0, 1, 1)
    allocate(entries, 1, 99, 0)
    bins = [(rng.choice((-32768, 32767)), rng.choice((-32768, 32767))) for _ in range(1200)]
    cases["saturate"] = dict(
        n_rb=100, zero=0, page=0, gain0=65535, gain1=65535, stall=100,
        taper=[65535] * 12, entries=entries, bins=bins)

    # a symbol with an error reads nothing
    entries = [0] * model.BAND_RB
    allocate(entries, 0, 100, 0)
    cases["zero"] = dict(
        n_rb=100, zero=1, page=0, gain0=256, gain1=256, stall=250,
        taper=[32768] * 12, entries=entries, bins=random_samples(rng, 1200, 8192))

    for case in cases.values():
        case["seed"] = rng.getrandbits(32)
    return cases


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "stream"
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)

    for n_rb in model.ALLOWED_RB:
        write_input(out, n_rb)

    cases = mapper_cases(rng)
    for name, case in cases.items():
        write_mapper_case(out, name, case)
    with open(out / "mapper_cases.txt", "w") as handle:
        handle.writelines(f"{name}\n" for name in cases)

    print(f"wrote {len(model.ALLOWED_RB)} input tables and {len(cases)} mapper cases to {out}")


if __name__ == "__main__":
    main()
