#!/usr/bin/env python3
# ============================================================================
# gen_engine_vectors.py  Engine test vectors from the reference model
# ============================================================================
"""Writes the engine testbench's vectors for every allowed size.

Run from the project root: python3 tests/unit/gen_engine_vectors.py [OUT]
OUT defaults to build/engine.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import dfts_model as model  # noqa: E402

SEED = 1200


def pass_phases(n_rb, p, lanes):
    """phi16 of each lane's output for one read cycle of pass p (from 1)."""
    radices = model.plan(n_rb)
    weights = model.strides(n_rb)
    product = 1
    for radix in radices[:p - 1]:
        product *= radix
    m = model.points(n_rb)
    phases = []
    for n in lanes:
        k = model.digits(n, n_rb)[p - 1]
        j = n % weights[p - 1]
        phases.append(model.phase16(j, k, product, m))
    return phases


def write_size(out, n_rb, rng):
    m = model.points(n_rb)
    samples = [(rng.randint(-32768, 32767), rng.randint(-32768, 32767)) for _ in range(m)]
    _, bins = model.engine(samples, n_rb)

    # input writes, one sample a line: bank, word, data
    with open(out / f"load_{n_rb}.hex", "w") as handle:
        for n, sample in enumerate(samples):
            bank = model.bank(n, n_rb)
            word = model.word(n, n_rb)
            handle.write(f"{bank:x}{word:03x}{model.pack_sample(sample):08x}\n")

    # read cycles of every pass: bank of lane 0, four words, four phases
    reads = 0
    with open(out / f"order_{n_rb}.hex", "w") as order, \
            open(out / f"phase_{n_rb}.hex", "w") as phase:
        for p in range(1, len(model.plan(n_rb)) + 1):
            for lanes in model.read_order(n_rb, p):
                banks = [model.bank(n, n_rb) for n in lanes]
                if any((banks[0] + lane) % 4 != banks[lane] for lane in range(4)):
                    raise SystemExit(f"N_RB {n_rb} pass {p}: lane banks are not a rotation")
                words = [model.word(n, n_rb) for n in lanes]
                order.write(f"{banks[0]:x}" + "".join(f"{w:03x}" for w in reversed(words)) + "\n")
                phase.write("".join(f"{v:04x}" for v in reversed(pass_phases(n_rb, p, lanes))) + "\n")
                reads += 1

    # natural-order bins, four a line: bank of bin 4m, word, data of lanes 3 ... 0
    with open(out / f"bins_{n_rb}.hex", "w") as handle:
        for group in range(m // 4):
            n = model.bin_index(4 * group, n_rb)
            bank = model.bank(n, n_rb)
            word = model.word(n, n_rb)
            for lane in range(4):
                other = model.bin_index(4 * group + lane, n_rb)
                if model.word(other, n_rb) != word or model.bank(other, n_rb) != (bank + lane) % 4:
                    raise SystemExit(f"N_RB {n_rb}: bins {4 * group} to {4 * group + 3} are not one word")
            data = "".join(f"{model.pack_sample(bins[4 * group + lane]):08x}" for lane in (3, 2, 1, 0))
            handle.write(f"{bank:x}{word:03x}{data}\n")

    _, mapper_start = model.pass_starts(n_rb)
    return reads, mapper_start - 1


def main():
    out = Path(sys.argv[1]) if len(sys.argv) > 1 else ROOT / "build" / "engine"
    out.mkdir(parents=True, exist_ok=True)
    rng = random.Random(SEED)
    with open(out / "sizes.hex", "w") as sizes:
        for n_rb in model.ALLOWED_RB:
            reads, schedule = write_size(out, n_rb, rng)
            sizes.write(f"{n_rb:02x}{reads:04x}{schedule:04x}\n")
    print(f"wrote vectors of {len(model.ALLOWED_RB)} sizes to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
