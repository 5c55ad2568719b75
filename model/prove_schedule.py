#!/usr/bin/env python3
# ============================================================================
# prove_schedule.py  Exhaustive proof of the engine schedule
# ============================================================================
"""Proves the bank map, read orders, write timing and pass overlap.

Run from the project root: python3 model/prove_schedule.py [--bank-map=naive]
Every allowed size is checked exhaustively, one line is printed per size,
and the script exits 1 when any check fails or cannot run.
"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import dfts_model as dm  # noqa: E402

LATENCY_LIMIT = 1560
LATENCY_POINTS = 1200
ACCURACY_LSB = 2.0
ACCURACY_AMPLITUDE = 8192
ACCURACY_SEED = 20


# ----------------------------------------------------------------------------
# Bank maps
# ----------------------------------------------------------------------------

def spec_map(n, n_rb):
    return dm.bank(n, n_rb), dm.word(n, n_rb)


def naive_map(n, n_rb):
    return n % 4, n // 4


BANK_MAPS = {"spec": spec_map, "naive": naive_map}


# ----------------------------------------------------------------------------
# Static checks
# ----------------------------------------------------------------------------

def check_pairs(n_rb, address):
    """Samples 2n and 2n+1 of an input pair go to different banks."""
    m = dm.points(n_rb)
    bad = [n for n in range(0, m, 2) if address(n, n_rb)[0] == address(n + 1, n_rb)[0]]
    return [f"pair {n // 2} puts samples {n} and {n + 1} in one bank" for n in bad[:3]]


def check_addresses(n_rb, address):
    """(bank, word) is unique and every word is below M/4."""
    m = dm.points(n_rb)
    errors = []
    seen = {}
    for n in range(m):
        bank, word = address(n, n_rb)
        if not 0 <= bank < 4 or not 0 <= word < m // 4:
            errors.append(f"index {n} maps to bank {bank} word {word}")
        if (bank, word) in seen:
            errors.append(f"indices {seen[(bank, word)]} and {n} share bank {bank} word {word}")
        seen[(bank, word)] = n
    return errors[:3]


def check_read_order(n_rb, address):
    """Each pass reads every index once, in butterflies, four banks a cycle."""
    m = dm.points(n_rb)
    radices = dm.plan(n_rb)
    weights = dm.strides(n_rb)
    errors = []

    for p, (radix, weight) in enumerate(zip(radices, weights), start=1):
        cycles = dm.read_order(n_rb, p)
        flat = [n for cycle in cycles for n in cycle]
        if len(cycles) != m // 4 or sorted(flat) != list(range(m)):
            errors.append(f"pass {p} does not read every index exactly once in M/4 cycles")
            continue

        for number, cycle in enumerate(cycles):
            banks = {address(n, n_rb)[0] for n in cycle}
            if len(banks) != 4:
                errors.append(f"pass {p} cycle {number} reads banks {sorted(banks)}")
            if radix != 4 and len({n % weight for n in cycle}) != 1:
                errors.append(f"pass {p} cycle {number} needs more than one twiddle")

        # butterfly membership
        if radix == 4:
            groups = list(cycles)
        else:
            groups = []
            for start in range(0, len(cycles), radix):
                block = cycles[start:start + radix]
                groups.extend([[block[c][lane] for c in range(radix)] for lane in range(4)])
        for group in groups:
            members = [n - (dm.digits(n, n_rb)[p - 1] * weight) for n in group]
            order = [dm.digits(n, n_rb)[p - 1] for n in group]
            if len(set(members)) != 1 or order != list(range(radix)):
                errors.append(f"pass {p} reads {group}, which is not one butterfly in order")
                break

    return errors[:3]


def check_mapper_groups(n_rb, address):
    """Bins 4m ... 4m+3 lie at one word in banks (b + l) mod 4."""
    m = dm.points(n_rb)
    errors = []
    for group in range(m // 4):
        places = [address(dm.bin_index(4 * group + lane, n_rb), n_rb) for lane in range(4)]
        first_bank, first_word = places[0]
        expected = [((first_bank + lane) % 4, first_word) for lane in range(4)]
        if places != expected:
            errors.append(f"bins {4 * group} to {4 * group + 3} sit at {places}")
    return errors[:3]


# ----------------------------------------------------------------------------
# Timeline checks
# ----------------------------------------------------------------------------

def timeline(n_rb, address, overlap_rule):
    """Reads and writes of one symbol as (edge, kind, bank, index) tuples.

    The load set is written one pair a cycle, the last pair two edges before
    T_1. Mapper groups are read one a cycle from the first mapper edge.
    """
    m = dm.points(n_rb)
    radices = dm.plan(n_rb)
    starts, mapper_start = dm.pass_starts(n_rb, overlap_rule)
    events = []

    last_load = starts[0] - dm.WRITE_TO_FIRST_READ
    for pair in range(m // 2):
        edge = last_load - (m // 2 - 1 - pair)
        for n in (2 * pair, 2 * pair + 1):
            events.append((edge, "write", address(n, n_rb)[0], n, 0))

    for p, (radix, start) in enumerate(zip(radices, starts), start=1):
        for number, cycle in enumerate(dm.read_order(n_rb, p)):
            for n in cycle:
                bank = address(n, n_rb)[0]
                events.append((start + number, "read", bank, n, p))
                events.append((start + number + dm.DEPTH[radix], "write", bank, n, p))

    for group in range(m // 4):
        for lane in range(4):
            n = dm.bin_index(4 * group + lane, n_rb)
            events.append((mapper_start + group, "read", address(n, n_rb)[0], n, len(radices) + 1))

    return events, last_load, mapper_start


def check_timeline(n_rb, address, overlap_rule):
    """Port use per bank and edge, and read-after-write order per address."""
    events, _, _ = timeline(n_rb, address, overlap_rule)
    errors = []

    ports = {}
    for edge, kind, bank, n, _ in events:
        ports.setdefault((edge, kind, bank), []).append(n)
    for (edge, kind, bank), users in sorted(ports.items()):
        if len(users) > 1:
            errors.append(f"edge {edge}: bank {bank} takes {len(users)} {kind}s ({users[:4]})")

    by_address = {}
    for edge, kind, bank, n, step in events:
        by_address.setdefault(n, []).append((step, 0 if kind == "read" else 1, edge, kind))
    for n, history in sorted(by_address.items()):
        history.sort()
        for before, after in zip(history, history[1:]):
            if after[2] <= before[2]:
                errors.append(f"index {n}: {after[3]} of step {after[0]} at edge {after[2]} "
                              f"is not after {before[3]} of step {before[0]} at edge {before[2]}")
                break

    touched = {}
    for edge, kind, bank, n, _ in events:
        touched.setdefault((edge, n), set()).add(kind)
    for (edge, n), kinds in sorted(touched.items()):
        if len(kinds) == 2:
            errors.append(f"edge {edge}: index {n} is read and written")

    return errors[:3]


def schedule_latency(n_rb, address, overlap_rule):
    """Edges from the last pair's transfer to the first output transfer."""
    _, last_load, mapper_start = timeline(n_rb, address, overlap_rule)
    last_transfer = last_load - dm.LOAD_TO_WRITE
    return mapper_start + dm.MAPPER_READ_TO_OUTPUT - last_transfer


def overlap_always(p, m):
    return p >= 2


def overlap_from_first(p, m):
    return p >= 1


def no_overlap(p, m):
    return False


# ----------------------------------------------------------------------------
# Accuracy against a floating-point DFT
# ----------------------------------------------------------------------------

def accuracy(n_rb, amplitude=ACCURACY_AMPLITUDE, seed=ACCURACY_SEED):
    """Largest component error in LSB and SNR in dB of the engine's bins."""
    import numpy

    m = dm.points(n_rb)
    rng = random.Random(seed * 1000 + n_rb)
    samples = [(rng.randrange(-amplitude, amplitude), rng.randrange(-amplitude, amplitude))
               for _ in range(m)]
    _, bins = dm.engine(samples, n_rb)

    data = numpy.array([re + 1j * im for re, im in samples])
    reference = numpy.fft.fft(data) / 2 ** dm.total_shift(n_rb)
    result = numpy.array([re + 1j * im for re, im in bins])
    error = result - reference
    worst = float(max(numpy.max(numpy.abs(error.real)), numpy.max(numpy.abs(error.imag))))
    snr = float(10 * numpy.log10(numpy.sum(numpy.abs(reference) ** 2) / numpy.sum(numpy.abs(error) ** 2)))
    return worst, snr


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def prove(bank_map="spec", check_accuracy=True, out=sys.stdout):
    """Runs every check on every size. Returns True when all pass."""
    address = BANK_MAPS[bank_map]
    passed = True
    overlap_failures = []
    first_pass_failures = []
    worst_snr = None
    worst_error = 0.0

    print(f"bank map: {bank_map}", file=out)
    print(f"{'N_RB':>4} {'M':>5}  {'plan':<14} {'pairs':<5} {'addr':<5} {'reads':<5} "
          f"{'sched':<5} {'map':<5} {'ovl':<5} {'latency':>7} {'err':>5} {'SNR':>6}  result",
          file=out)

    for n_rb in dm.ALLOWED_RB:
        m = dm.points(n_rb)
        results = {
            "pairs": check_pairs(n_rb, address),
            "addr": check_addresses(n_rb, address),
            "reads": check_read_order(n_rb, address),
            "sched": check_timeline(n_rb, address, None),
            "map": check_mapper_groups(n_rb, address),
        }

        overlap_errors = check_timeline(n_rb, address, overlap_always)
        overlap_text = "ok" if not overlap_errors else "fail"
        if overlap_errors:
            overlap_failures.append(m)
        if check_timeline(n_rb, address, overlap_from_first):
            first_pass_failures.append(m)

        size_latency = schedule_latency(n_rb, address, None)
        if size_latency != dm.latency(n_rb):
            results["sched"].append(f"latency {size_latency} differs from the model's {dm.latency(n_rb)}")

        error_text, snr_text = "-", "-"
        if check_accuracy:
            error, snr = accuracy(n_rb)
            error_text, snr_text = f"{error:.2f}", f"{snr:.1f}"
            worst_error = max(worst_error, error)
            worst_snr = snr if worst_snr is None else min(worst_snr, snr)
            if error > ACCURACY_LSB:
                results["dft"] = [f"bin error {error:.2f} LSB exceeds {ACCURACY_LSB}"]

        failed = [name for name, errors in results.items() if errors]
        plan_text = ",".join(str(radix) for radix in dm.plan(n_rb))
        marks = {name: ("fail" if results[name] else "ok") for name in ("pairs", "addr", "reads", "sched", "map")}
        print(f"{n_rb:>4} {m:>5}  {plan_text:<14} {marks['pairs']:<5} {marks['addr']:<5} {marks['reads']:<5} "
              f"{marks['sched']:<5} {marks['map']:<5} {overlap_text:<5} {size_latency:>7} {error_text:>5} "
              f"{snr_text:>6}  {'FAIL' if failed else 'pass'}", file=out)
        for name in failed:
            for message in results[name]:
                print(f"      {name}: {message}", file=out)
        if failed:
            passed = False

    # overlap threshold
    sizes = sorted(dm.points(n_rb) for n_rb in dm.ALLOWED_RB)
    largest_failure = max(overlap_failures, default=0)
    safe = [m for m in sizes if m > largest_failure]
    smallest_safe = min(safe) if safe else None
    print(f"overlap from pass 2 on fails for M = {', '.join(map(str, overlap_failures)) or 'none'}", file=out)
    print(f"smallest safe threshold: M >= {smallest_safe} (rule uses {dm.OVERLAP_MIN_POINTS})", file=out)
    print(f"overlap from pass 1 on fails for M = {', '.join(map(str, first_pass_failures)) or 'none'}", file=out)
    if smallest_safe != dm.OVERLAP_MIN_POINTS:
        print("overlap threshold is not the smallest safe one", file=out)
        passed = False

    # latency of the largest symbol
    n_rb = LATENCY_POINTS // 12
    with_overlap = schedule_latency(n_rb, address, None)
    without_overlap = schedule_latency(n_rb, address, no_overlap)
    print(f"latency of {LATENCY_POINTS} points: {with_overlap} cycles with overlap, "
          f"{without_overlap} without (limit {LATENCY_LIMIT})", file=out)
    if with_overlap > LATENCY_LIMIT:
        passed = False

    if check_accuracy:
        print(f"accuracy: worst bin error {worst_error:.2f} LSB (limit {ACCURACY_LSB}), "
              f"worst SNR {worst_snr:.1f} dB at amplitude {ACCURACY_AMPLITUDE}", file=out)

    print("PROOF PASS" if passed else "PROOF FAIL", file=out)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Exhaustive proof of the engine schedule")
    parser.add_argument("--bank-map", choices=sorted(BANK_MAPS), default="spec")
    args = parser.parse_args()
    return 0 if prove(args.bank_map) else 1


if __name__ == "__main__":
    sys.exit(main())
