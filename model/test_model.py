#!/usr/bin/env python3
# ============================================================================
# test_model.py  Tests of the reference model
# ============================================================================
"""Tests of the model, the schedule proof and the case generator.

Run with python3 -m pytest model, or without pytest as
python3 model/test_model.py (exit 1 on any failure).
"""

import io
import itertools
import math
import random
import subprocess
import sys
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent
ROOT = MODEL_DIR.parent
sys.path.insert(0, str(MODEL_DIR))

import dfts_model as dm  # noqa: E402
import prove_schedule  # noqa: E402

CORNERS = [(re, im) for re in (-32768, 32767) for im in (-32768, 32767)]


def run_script(*arguments):
    return subprocess.run([sys.executable, *arguments], cwd=ROOT, capture_output=True, text=True,
                          timeout=600)


# ----------------------------------------------------------------------------
# Sizes and addresses
# ----------------------------------------------------------------------------

def test_sizes_and_plans():
    assert len(dm.ALLOWED_RB) == 34
    assert dm.plan(100) == (4, 4, 3, 5, 5)
    assert dm.plan(96) == (4, 4, 4, 2, 3, 3)
    for n_rb in dm.ALLOWED_RB:
        radices = dm.plan(n_rb)
        assert math.prod(radices) == dm.points(n_rb)
        assert radices[0] == 4
        assert dm.inv_points(dm.points(n_rb)) == round(2 ** 32 / dm.points(n_rb))


def test_digits_round_trip():
    for n_rb in (1, 48, 100):
        for n in range(dm.points(n_rb)):
            assert dm.index_of(dm.digits(n, n_rb), n_rb) == n


# ----------------------------------------------------------------------------
# Butterflies
# ----------------------------------------------------------------------------

def test_butterfly_range_at_extremes():
    # Each output component is linear in the inputs, so its extremes over the
    # 16-bit input box are reached at the corners tried here.
    for radix in (2, 3, 4, 5):
        low, high = 0, 0
        for inputs in itertools.product(CORNERS, repeat=radix):
            for u in dm.butterfly_unclipped(radix, list(inputs)):
                low, high = min(low, *u), max(high, *u)
            for u in dm.butterfly(radix, list(inputs)):
                assert all(-32768 <= component <= 32767 for component in u)
        assert low >= -32768
        assert high <= (32768 if radix in (2, 4) else 32767)


def test_butterfly_matches_dft():
    import numpy

    rng = random.Random(7)
    for radix in (2, 3, 4, 5):
        for _ in range(200):
            inputs = [(rng.randrange(-32768, 32768), rng.randrange(-32768, 32768)) for _ in range(radix)]
            reference = numpy.fft.fft([re + 1j * im for re, im in inputs]) / 2 ** dm.SHIFT[radix]
            for value, exact in zip(dm.butterfly(radix, inputs), reference):
                assert abs(value[0] - exact.real) <= 1.5
                assert abs(value[1] - exact.imag) <= 1.5


# ----------------------------------------------------------------------------
# Twiddles
# ----------------------------------------------------------------------------

def test_twiddle_within_two_lsb():
    for phi16 in range(65536):
        c, s = dm.twiddle_cs(phi16)
        angle = 2 * math.pi * phi16 / 65536
        assert abs(c - 2048 * math.cos(angle)) <= 2
        assert abs(s - 2048 * math.sin(angle)) <= 2
        assert -2048 <= c <= 2047 and -2048 <= s <= 2047


def test_twiddle_product():
    assert dm.twiddle_mult((1000, -2000), 0, 0, True) == (1000, -2000)
    assert dm.twiddle_mult((32767, 32767), 1448, 1448, False) == (32767, 0)
    stats = {}
    dm.twiddle_mult((-32767, -32767), 1448, 1448, False, stats)
    assert stats["twiddle_sat"] == 1
    assert dm.rotate((123, 456), 0) == (123, 456)


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def test_engine_matches_float_dft():
    for n_rb in dm.ALLOWED_RB:
        error, snr = prove_schedule.accuracy(n_rb)
        assert error <= prove_schedule.ACCURACY_LSB, f"N_RB {n_rb}: error {error:.2f} LSB, SNR {snr:.1f} dB"


def test_engine_images():
    rng = random.Random(3)
    samples = [(rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)) for _ in range(1200)]
    images, bins = dm.engine(samples, 100)
    assert len(images) == 5
    assert [images[-1][dm.bin_index(f, 100)] for f in range(1200)] == bins


# ----------------------------------------------------------------------------
# Mapper
# ----------------------------------------------------------------------------

def test_mapper_rules():
    bins = [(f + 1, -(f + 1)) for f in range(12)]
    taper = [16384] * 6 + [32768] * 6
    entries = [0] * 100
    entries[3] = dm.ALLOC_BIT | dm.FIRST_BIT | dm.LAST_BIT
    entries[4] = dm.ALLOC_BIT | dm.CLUSTER_BIT
    beats = dm.mapper(bins, 1, entries, 256, 512, taper)
    band = [sample for beat in beats for sample in beat]
    assert len(beats) == 300 and len(band) == 1200
    assert band[:36] == [(0, 0)] * 36
    assert band[36] == (1, 0)
    assert band[36 + 6] == (4, -3)
    assert band[48:60] == [(0, 0)] * 12
    assert dm.taper_weight(taper, entries[3], 0) == 16384
    assert dm.taper_weight(taper, dm.ALLOC_BIT | dm.LAST_BIT, 0) == 32768
    assert dm.zero_symbol() == [[(0, 0)] * 4 for _ in range(300)]


def test_mapper_saturates():
    stats = {}
    entries = [dm.ALLOC_BIT] + [0] * 99
    beats = dm.mapper([(30000, -30000)] * 12, 1, entries, 1024, 0, [32768] * 12, stats)
    assert beats[0][0] == (32767, -32768)
    assert stats["mapper_sat"] == 24


def test_mapper_flat_single():
    # T[i] T[11-i] lies far from 2^30 for every i, so each untapered
    # subcarrier shows.
    steep = [0, 65535, 4096, 65535, 1, 49152, 65535, 2, 65535, 16384, 65535, 65535]
    bins = [(100 * (f + 1), -50 * (f + 1)) for f in range(60)]
    entries = [0] * 100
    entries[2] = dm.ALLOC_BIT | dm.FIRST_BIT | dm.LAST_BIT
    entries[5] = dm.ALLOC_BIT | dm.CLUSTER_BIT | dm.FIRST_BIT
    entries[6] = dm.ALLOC_BIT | dm.CLUSTER_BIT
    entries[7] = dm.ALLOC_BIT | dm.CLUSTER_BIT | dm.LAST_BIT
    entries[9] = dm.ALLOC_BIT | dm.CLUSTER_BIT | dm.FIRST_BIT | dm.LAST_BIT
    gains = (300, 520)

    weights = [dm.taper_weight(steep, entries[2], i) for i in range(12)]
    assert weights == [0, 131068, 2048, 131068, 0, 98303, 98303, 0, 131068, 2048, 131068, 0]
    assert [dm.taper_weight(steep, entries[2], i, True) for i in range(12)] == [32768] * 12
    for entry in entries[5:8]:
        for i in range(12):
            assert dm.taper_weight(steep, entry, i, True) == dm.taper_weight(steep, entry, i)

    tapered = dm.mapper(bins, 5, entries, *gains, steep)
    assert dm.mapper(bins, 5, entries, *gains, steep, flat_single=False) == tapered
    flat = dm.mapper(bins, 5, entries, *gains, steep, flat_single=True)

    # Each one-block cluster is sent as a middle block with its own gain,
    # and every other beat is unchanged.
    middle = list(entries)
    middle[2] = dm.ALLOC_BIT
    middle[9] = dm.ALLOC_BIT | dm.CLUSTER_BIT
    assert flat == dm.mapper(bins, 5, middle, *gains, steep)
    for b in range(300):
        if b // 3 in (2, 9):
            assert flat[b] != tapered[b]
        else:
            assert flat[b] == tapered[b]
    assert flat[6][0] == ((100 * 300 + 128) >> 8, (-50 * 300 + 128) >> 8)
    assert flat[27][0] == ((4900 * 520 + 128) >> 8, (-2450 * 520 + 128) >> 8)

    samples = [(1000 * (n % 7) - 3000, 500 - 250 * (n % 5)) for n in range(60)]
    assert dm.precode(samples, 5, entries, *gains, steep, flat_single=True) == \
        dm.mapper(dm.engine(samples, 5)[1], 5, middle, *gains, steep)


# ----------------------------------------------------------------------------
# Schedule proof and generated cases
# ----------------------------------------------------------------------------

def test_proof_passes():
    result = run_script("model/prove_schedule.py")
    assert result.returncode == 0, result.stdout + result.stderr
    assert "PROOF PASS" in result.stdout


def test_proof_fails_on_naive_bank_map():
    result = run_script("model/prove_schedule.py", "--bank-map=naive")
    assert result.returncode == 1, result.stdout + result.stderr
    assert "PROOF FAIL" in result.stdout


def test_proof_fails_on_unsafe_overlap():
    assert prove_schedule.check_timeline(6, prove_schedule.spec_map, prove_schedule.overlap_always)
    assert not prove_schedule.check_timeline(8, prove_schedule.spec_map, prove_schedule.overlap_always)
    assert not prove_schedule.prove("naive", check_accuracy=False, out=io.StringIO())


def test_generator_reproduces_cases():
    result = run_script("model/gen_cases.py", "--check")
    assert result.returncode == 0, result.stdout + result.stderr


# ----------------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------------

def main():
    tests = [(name, function) for name, function in sorted(globals().items())
             if name.startswith("test_") and callable(function)]
    failures = 0
    for name, function in tests:
        try:
            function()
            print(f"pass  {name}")
        except Exception as error:  # noqa: BLE001
            failures += 1
            print(f"FAIL  {name}: {type(error).__name__}: {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
