#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_model.py : Self-checks of the reference model
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys
import traceback
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dcr_fit
import dcr_frontend
import dcr_reference
from dcr_store import CoefStore

FIT_TOLERANCE = 16
CORDIC_TOLERANCE = 2
LOOP_NOISE = 8.0


# ============================================================================
# NCO
# ============================================================================

def test_nco(fault=False):
    """Forward differences against the binomial sum and against the stated LSB weights."""
    generator = random.Random(1)
    for trial in range(3):
        words = [generator.randrange(-1 << 31, 1 << 31) for _ in range(6)]
        if_word = generator.randrange(0, 1 << 32)
        count = 4096
        phases = dcr_frontend.nco_phases(if_word, words, count)
        start = dcr_frontend.nco_start(words)
        if fault:
            start[3] ^= 1 << 40
        for n in [0, 1, 2, 5, 77, 1000, count - 1]:
            d0 = sum(math.comb(n, j) * start[j] for j in range(6)) % (1 << 91)
            expected = (n * if_word + (d0 >> 59)) % (1 << 32)
            assert phases[n] == expected, f"NCO phase at sample {n}"

    small = [generator.randrange(-3000, 3000) for _ in range(6)]
    if fault:
        small[2] += 1000
    count = 131072
    phases = dcr_frontend.nco_phases(0, small, count)
    for n in [0, 999, 65536, count - 1]:
        cycles = sum(dcr_fit.wrap(small[j], 32) * 2.0 ** -(16 + 15 * j) * math.comb(n, j) for j in range(6))
        error = ((phases[n] / 2.0 ** 32 - cycles) + 0.5) % 1.0 - 0.5
        assert abs(error) < 2.0 ** -20, f"NCO weights at sample {n}: {error}"


def test_nco_run(fault=False):
    """Start from a clear NCO_RUN against n IF_WORD from each rise, and against a zero restart."""
    generator = random.Random(8)
    if_word = generator.randrange(0, 1 << 32)
    run = [False] * 100 + [True] * 700 + [False] * 50 + [True] + [False] * 3 + [True] * 300
    phases, enabled = dcr_frontend.nco_run_phases(if_word, run)
    lead = 1 if fault else 0
    rise = None
    for c, flag in enumerate(run):
        if flag and (c == 0 or not run[c - 1]):
            rise = c
        expected = ((c - rise + lead) * if_word) % (1 << 32) if flag else 0
        assert bool(enabled[c]) == flag, f"LO enable at sample {c}"
        assert phases[c] == expected, f"NCO phase at sample {c} after NCO_RUN rose at {rise}"

    restart = dcr_frontend.nco_phases(if_word, [0] * 6, 700)
    assert np.array_equal(phases[100:800], restart), "start from clear against a restart with zero words"


# ============================================================================
# Table, quadrant restore and mixer
# ============================================================================

def test_table_and_mixer(fault=False):
    cosine, sine = dcr_frontend.table_arrays(dcr_frontend.table_words())
    generator = np.random.default_rng(2)
    phases = generator.integers(0, 1 << 32, 20000, dtype=np.int64)
    c_lo, s_lo = dcr_frontend.local_oscillator(phases, cosine, sine)
    if fault:
        c_lo = c_lo.copy()
        c_lo[17] += 2
    centre = 2 * np.pi * ((phases >> 21) + 0.5) / 2048.0
    assert np.max(np.abs(c_lo - 32767 * np.cos(centre))) <= 0.5, "LO cosine"
    assert np.max(np.abs(s_lo - 32767 * np.sin(centre))) <= 0.5, "LO sine"

    samples = generator.integers(-2048, 2048, 20000)
    samples[:4] = [-2048, -2048, 2047, 2047]
    in_phase, quadrature = dcr_frontend.mix(samples, c_lo, s_lo)
    for k in range(0, 20000, 37):
        expected_i = max(-32768, min(32767, math.floor(int(samples[k]) * int(c_lo[k]) / 2048)))
        expected_q = max(-32768, min(32767, math.floor(-int(samples[k]) * int(s_lo[k]) / 2048)))
        assert in_phase[k] == expected_i and quadrature[k] == expected_q, f"mixer at {k}"


# ============================================================================
# CIC and FIR
# ============================================================================

def test_cic(fault=False):
    """Recursive CIC against the order-3 boxcar kernel, over enough samples to wrap often."""
    generator = np.random.default_rng(3)
    stream = generator.integers(-32768, 32768, 16 * 4000)
    stream[:64] = 32767
    stream[64:128] = -32768
    blocks = dcr_frontend.cic(stream)
    kernel = np.convolve(np.convolve(np.ones(16), np.ones(16)), np.ones(16))
    if fault:
        kernel = np.convolve(np.convolve(np.ones(16), np.ones(16)), np.ones(15))
    direct = np.convolve(stream.astype(np.float64), kernel)[15::16][:len(blocks)]
    expected = np.floor(direct / 4096.0).astype(np.int64)
    assert np.array_equal(blocks, expected), "CIC against direct convolution"


def test_fir(fault=False):
    generator = np.random.default_rng(4)
    for taps in (11, 15, 23):
        registers = [int(v) for v in generator.integers(-32768, 32768, (taps + 1) // 2)]
        blocks = generator.integers(-32768, 32768, 3000)
        blocks[100:140] = 32767
        output = dcr_frontend.fir(blocks, dcr_frontend.fir_taps(registers, taps))
        full = registers + registers[-2::-1]
        if fault:
            full[0] += 1
        direct = np.convolve(blocks.astype(np.float64), np.array(full, dtype=np.float64))[:len(blocks)]
        expected = np.clip(np.floor(direct / 32768.0 + 0.5), -32768, 32767)
        assert np.array_equal(output, expected), f"FIR with {taps} taps"


# ============================================================================
# Link frames
# ============================================================================

def test_link(fault=False):
    header = dcr_frontend.header_beat(9, 5, 1, 300, 0x1234, 1023)
    fields = {"sync": header >> 56, "rho": (header >> 52) & 15, "profile": (header >> 49) & 7,
              "flag": (header >> 48) & 1, "drops": (header >> 32) & 0xFFFF,
              "chirp": (header >> 16) & 0xFFFF, "block": header & 0xFFFF}
    expected = {"sync": 0xA5, "rho": 9, "profile": 5, "flag": 1, "drops": 300, "chirp": 0x1234, "block": 1023}
    if fault:
        expected["profile"] = 4
    assert fields == expected, "header fields"
    beat = dcr_frontend.data_beat(-1, 2, -3, 4)
    assert beat == 0x0004FFFD0002FFFF, "data beat order"

    prompt = dcr_frontend.link_credits(100, [8] + [3] * 99)
    assert all(prompt), "prompt credits send every frame"
    starved = dcr_frontend.link_credits(5, [8, 0, 0, 1, 0])
    assert starved == [True, True, False, True, False], "drop rule"


# ============================================================================
# CORDIC
# ============================================================================

def test_cordic(fault=False):
    generator = random.Random(5)
    worst = 0.0
    for _ in range(20000):
        angle = generator.uniform(-math.pi, math.pi)
        radius = generator.uniform(30000, 46000)
        in_phase = max(-32768, min(32767, round(radius * math.cos(angle))))
        quadrature = max(-32768, min(32767, round(radius * math.sin(angle))))
        theta = dcr_reference.cordic(in_phase, quadrature)
        if fault:
            quadrature = -quadrature
        exact = math.atan2(quadrature, in_phase) / (2 * math.pi) * 65536
        error = (theta - exact + 32768) % 65536 - 32768
        worst = max(worst, abs(error))
    assert worst <= CORDIC_TOLERANCE, f"CORDIC error {worst:.2f} LSB"


def test_unwrap(fault=False):
    truth = [int(round(65536 * (0.37 * j / 50.0 + 0.2 * math.sin(j / 9.0)))) for j in range(400)]
    phases = [dcr_fit.wrap(v, 16) for v in truth]
    slope = 1200
    if fault:
        slope += 1
    result = dcr_reference.deviations(phases, 1200)
    expected = [max(-(1 << 17), min((1 << 17) - 1, truth[j] - truth[0] + dcr_fit.wrap(truth[0], 16)
                                     - ((j * slope) >> 8))) for j in range(400)]
    assert result == expected, "unwrap and deviation"


# ============================================================================
# Fit
# ============================================================================

def fit_curves(shift, rho, taps, count):
    times = dcr_fit.entry_times(count, shift, rho, taps)
    v = np.array([dcr_fit.normalized_time(t, shift) for t in times]) / 65536.0
    basis = np.vander(v, 6, increasing=True)
    return basis, v


def test_fit(fault=False):
    """Weighted fit against numpy.linalg.lstsq, and the NCO form against the polynomial."""
    generator = np.random.default_rng(6)
    for trial in range(8):
        shift = trial % 4
        rho = int(generator.integers(0, 16))
        taps = [11, 15, 23][trial % 3]
        count = 1024
        basis, v = fit_curves(shift, rho, taps, count)
        curve = 0.3 * v ** 3 - 0.1 * v ** 2 + 0.05 * v + 0.1 + 0.02 * v ** 5
        deviations = np.round(curve * 65536 + generator.normal(0, 20, count))
        outliers = generator.choice(count, 30, replace=False)
        deviations[outliers] += generator.normal(0, 20000, 30)
        deviations = np.clip(deviations, -(1 << 17), (1 << 17) - 1).astype(int)
        snapshot = [int(x) for x in generator.integers(0, 1 << 32, 14)]
        result = dcr_fit.run_fit([int(d) for d in deviations], shift, rho, taps, 4, 0x400, snapshot)
        assert result["status"] == "commit", "fit committed"

        weights = np.sqrt(np.array(result["weights"], dtype=np.float64))
        target = deviations.astype(np.float64)
        if fault:
            target = target + 40.0 * v ** 2
        exact, *_ = np.linalg.lstsq(basis * weights[:, None], target * weights, rcond=None)
        model = np.array(result["coeffs"], dtype=np.float64) / 2.0 ** 14
        difference = np.max(np.abs(basis @ model - basis @ exact))
        assert difference <= FIT_TOLERANCE, f"fit differs from lstsq by {difference:.1f} LSB"

        # NCO form reproduces the fitted polynomial in chirp samples, each of the 6 - j
        # terms of corr(j) losing less than one LSB in its shift
        coeffs = result["coeffs"]
        correction = dcr_fit.to_nco(coeffs, shift)
        if fault:
            correction[2] += 1 << 12
        span = 1 << (14 + shift)
        for n in [0, 1000, span // 2, span - 1]:
            polynomial = sum(Fraction(coeffs[i], 1 << 30) * Fraction(2 * n - span, span) ** i for i in range(6))
            differences = sum(Fraction(correction[j] * math.comb(n, j), 1 << (16 + 15 * j)) for j in range(6))
            bound = sum(Fraction((6 - j) * math.comb(n, j), 1 << (16 + 15 * j)) for j in range(6))
            assert abs(polynomial - differences) <= bound, f"NCO form at sample {n}"

        # write-out splits each total exactly
        words = result["words"]
        for j in range(6):
            total = dcr_fit.sat(dcr_fit.signed32(snapshot[j]) + dcr_fit.signed32(snapshot[8 + j]) + correction[j], 32)
            generator_part = dcr_fit.signed32(words[j])
            assert generator_part % 65536 == 0 or generator_part == (1 << 31) - 1, "P' on the generator grid"
            assert generator_part + dcr_fit.signed32(words[8 + j]) == total, "P' + R' = T"
        assert words[6] == (snapshot[6] + 1) & 0xFFFFFFFF and words[7] == snapshot[7], "words 6 and 7"


def test_fit_limits(fault=False):
    short = [0] * (dcr_fit.MIN_ENTRIES - (0 if fault else 1))
    result = dcr_fit.run_fit(short, 0, 0, 15, 4, 0x400, [0] * 14)
    assert result["reason"] == "count", "fewer than 64 entries are skipped before any pass"

    clean = [int(round(20000 * ((k / 512.0) - 1) ** 3)) for k in range(1024)]
    result = dcr_fit.run_fit(clean, 0, 3, 15, 4, 0x4000, [0] * 14)
    assert result["early_end"] and result["passes_run"] == 2 and result["solves"] == 1, "early end"


# ============================================================================
# Store
# ============================================================================

def test_store(fault=False):
    store = CoefStore()
    assert store.load(4) == [0] * 14, "invalid profile loads zeros"
    first = list(range(100, 114))
    second = list(range(200, 214))
    store.write_set(4, first, 0)
    for word in range(13):
        store.write(4, word, second[word], 1)
    assert store.load(4) == first, "uncommitted words stay in the inactive bank"
    store.write(4, 13, second[13], 2)
    expected = second if not fault else first
    assert store.load(4) == expected, "commit at word 13"
    writes = store.chirp_writes()
    assert [a for a, _ in writes] == [32 + w for w in range(8)] * 2, "chirp writer order"
    assert [d for _, d in writes[8:]] == second[:8], "chirp writer data"


# ============================================================================
# Closed loop at the level of chirps
# ============================================================================

def applied_phase(words, n):
    """Phase in cycles applied by a set, the generator part and the NCO part together."""
    total = np.zeros(len(n))
    binomial = np.ones(len(n))
    for j in range(6):
        if j > 0:
            binomial = binomial * (n - (j - 1)) / j
        value = dcr_fit.signed32(words[j]) + dcr_fit.signed32(words[8 + j])
        total += value * 2.0 ** -(16 + 15 * j) * binomial
    return total


def test_closed_loop(fault=False):
    """A fixed cubic error falls to noise by chirp 4 with the two-chirp delay and snapshots."""
    generator = np.random.default_rng(7)
    shift, rho, taps, count = 0, 6, 15, 1024
    times = np.array(dcr_fit.entry_times(count, shift, rho, taps), dtype=np.float64)
    v = 2.0 * times / 16384.0 - 1.0
    error = 0.3 * v ** 3 + 0.04 * v ** 2 + 0.21
    noise = 3.0
    profile_set = [0] * 14
    snapshots = {}
    history = {}
    committed = {}
    worst = []
    for chirp in range(10):

        # ramp start loads the fit of chirp n - 2, committed during chirp n - 1
        if chirp - 2 in committed:
            profile_set = committed.pop(chirp - 2)
        snapshots[chirp] = list(profile_set)

        # fit of the previous chirp runs during this one
        if chirp - 1 in history:
            base = profile_set if fault else snapshots[chirp - 1]
            result = dcr_fit.run_fit(history.pop(chirp - 1), shift, rho, taps, 4, 0x400, base)
            committed[chirp - 1] = result["words"]

        measured = error - applied_phase(profile_set, times)
        deviations = np.round(measured * 65536 + generator.normal(0, noise, count))
        deviations = np.clip(deviations, -(1 << 17), (1 << 17) - 1).astype(int)
        history[chirp] = [int(d) for d in deviations]
        worst.append(int(np.max(np.abs(deviations - np.round(np.mean(deviations))))))
    assert worst[0] > 10000, "initial error is large"
    limit = 6 * noise + LOOP_NOISE
    assert max(worst[3:]) <= limit, f"deviation from chirp 4 on: {worst}"


# ============================================================================
# Runner
# ============================================================================

CHECKS = [test_nco, test_nco_run, test_table_and_mixer, test_cic, test_fir, test_link, test_cordic,
          test_unwrap, test_fit, test_fit_limits, test_store, test_closed_loop]


def main():
    parser = argparse.ArgumentParser(description="Self-checks of the reference model.")
    parser.add_argument("--break", dest="broken", action="store_true",
                        help="feed every check a wrong input; each must fail")
    arguments = parser.parse_args()
    failures = 0
    for check in CHECKS:
        try:
            check(fault=arguments.broken)
            outcome = "pass"
        except AssertionError as error:
            outcome = f"FAIL ({error})"
        except Exception:
            outcome = "ERROR\n" + traceback.format_exc()
        if outcome != "pass":
            failures += 1
        print(f"{check.__name__:24s} {outcome}")
    if arguments.broken:
        print(f"{failures} of {len(CHECKS)} checks failed on wrong inputs")
        sys.exit(0 if failures == len(CHECKS) else 1)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
