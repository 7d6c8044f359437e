#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# est_vectors.py : Fit and block vectors for the estimator benches
# ----------------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from dcr_fit import (entry_times, evaluate, moments, normalized_time, powers, run_fit, sat,  # noqa: E402
                     signed32, solve, to_nco, weight_of)
from dcr_reference import cordic, deviations  # noqa: E402

# Abort requests of the fit bench
ABORT_NONE = 0
ABORT_AT_CYCLE = 1
ABORT_IN_WRITEOUT = 2
ABORT_WITH_COMMIT = 3
ABORT_BEFORE_COMMIT = 4


# ============================================================================
# Fits
# ============================================================================

def polynomial_entries(rng, count, amplitude, noise, outliers):
    order = rng.randint(0, 5)
    coeffs = [rng.uniform(-1, 1) * amplitude / (i + 1) for i in range(order + 1)]
    entries = []
    for k in range(count):
        v = 2.0 * k / max(count - 1, 1) - 1.0
        value = sum(c * v ** i for i, c in enumerate(coeffs)) + rng.gauss(0, noise)
        if rng.random() < outliers:
            value += rng.choice([-1, 1]) * rng.uniform(300, 40000)
        entries.append(sat(int(round(value)), 18))
    return entries


def pass_one_weights(entries, shift, rho, taps, threshold):
    rows = [powers(normalized_time(t, shift)) for t in entry_times(len(entries), shift, rho, taps)]
    coeffs = solve(*moments(rows, entries, [4] * len(entries)))
    if coeffs is None:
        return set()
    return {weight_of(d - evaluate(coeffs, row), threshold) for d, row in zip(entries, rows)}


def edge_snapshot(rng, coeffs, shift):
    """Snapshot words that put the totals on the rounding tie and on both saturation limits."""
    correction = to_nco(coeffs, shift)
    snapshot = [rng.getrandbits(32) for _ in range(14)]
    for j in range(6):
        if j == 1:
            snapshot[j], snapshot[8 + j] = 0x80000000, 0x80000000
        elif j == 4:
            snapshot[j], snapshot[8 + j] = 0x7FFF0000, 0x7FFFFFFF
        else:
            generator = rng.randint(-0x4000, 0x4000) << 16
            low = (generator + correction[j]) & 0xFFFF
            residual = (0x8000 - low) & 0xFFFF
            snapshot[j], snapshot[8 + j] = generator & 0xFFFFFFFF, residual
            assert (signed32(snapshot[j]) + signed32(snapshot[8 + j]) + correction[j]) & 0xFFFF == 0x8000
    return snapshot


def write_fits(path, cases, seed, taps):
    rng = random.Random(seed)
    lines = []
    tally = {}
    while len(lines) < 5 * cases:
        kind = (len(lines) // 5) % 10
        count = rng.choice([1024, 1024, rng.randint(64, 1024), rng.randint(20, 70)])
        shift = rng.randint(0, 3)
        rho = rng.randint(0, 15)
        passes = rng.randint(1, 4)
        threshold = rng.choice([0x400, 0x100, 0x40, rng.randint(1, 0x3FFFF)])
        amplitude = rng.choice([2000.0, 20000.0, 100000.0])
        noise = rng.choice([0.0, 3.0, 50.0])
        outliers = rng.choice([0.0, 0.02, 0.1, 0.3])
        abort, abort_cycle = ABORT_NONE, 0

        # Kinds that aim at one outcome
        if kind == 1:
            noise, outliers, passes, threshold = 0.0, 0.0, rng.randint(2, 4), 0x400
        if kind == 2:
            threshold, noise, passes = 0, 20.0, 2
        if kind in (5, 6) and count >= 64:
            abort = ABORT_WITH_COMMIT if kind == 5 else ABORT_BEFORE_COMMIT
            noise, outliers = 3.0, 0.0
        if kind == 7:
            abort, abort_cycle = ABORT_AT_CYCLE, rng.randint(1, 2 * count * passes + 500)
        if kind == 8:
            abort, abort_cycle = ABORT_IN_WRITEOUT, rng.randint(0, 60)

        entries = polynomial_entries(rng, count, amplitude, noise, outliers)
        snapshot = [rng.getrandbits(32) for _ in range(14)] if rng.random() < 0.7 else [0] * 14
        try:
            result = run_fit(entries, shift, rho, taps, passes, threshold, snapshot)
        except OverflowError:
            continue
        committed = result["status"] == "commit"
        if kind == 3 and committed:
            snapshot = edge_snapshot(rng, result["coeffs"], shift)
            result = run_fit(entries, shift, rho, taps, passes, threshold, snapshot)
            tally["rounding edges"] = tally.get("rounding edges", 0) + 1
        if abort in (ABORT_IN_WRITEOUT, ABORT_WITH_COMMIT, ABORT_BEFORE_COMMIT) and not committed:
            abort = ABORT_NONE
        if count >= 64 and passes >= 2 and result["solves"] >= 1:
            for weight in pass_one_weights(entries, shift, rho, taps, threshold):
                tally[f"weight {weight}"] = tally.get(f"weight {weight}", 0) + 1
        tally["commit" if committed else "skip"] = tally.get("commit" if committed else "skip", 0) + 1
        tally["early end"] = tally.get("early end", 0) + int(result["early_end"])

        words = result["words"] or [0] * 14
        lines.append(f"{count} {shift} {rho} {passes} {threshold} {rng.randint(0, 1)} {rng.randint(0, 7)} "
                     f"{abort} {abort_cycle}")
        lines.append(" ".join(f"{d & 0x3FFFF:x}" for d in entries))
        lines.append(" ".join(f"{w:x}" for w in snapshot))
        lines.append(f"{0 if committed else 1} {result['deviation']:x} {result['residual']:x} "
                     f"{result['passes_run']} {result['solves']}")
        lines.append(" ".join(f"{w:x}" for w in words))
    with open(path, "w") as handle:
        handle.write(f"{cases}\n" + "\n".join(lines) + "\n")
    print(f"{cases} fits:", ", ".join(f"{key} {value}" for key, value in sorted(tally.items())))


# ============================================================================
# Reference blocks
# ============================================================================

def write_blocks(path, seed):
    rng = random.Random(seed)
    lines = []
    while len(lines) < 6000:
        length = rng.choice([3, 20, 200, 700, rng.randint(1, 400)])
        slope = rng.choice([0, 3072, -3072, rng.randint(-(1 << 23), (1 << 23) - 1), (1 << 23) - 1, -(1 << 23)])
        profile = rng.randint(0, 7)
        rho = rng.randint(0, 15)
        amplitude = rng.choice([32767, 20000, 1500, 40, 3])
        rate = rng.uniform(-0.4, 0.4)
        samples = []
        for j in range(length):
            angle = 2 * math.pi * (rate * j + rng.uniform(-0.02, 0.02))
            i = max(-32768, min(32767, int(round(amplitude * math.cos(angle)))))
            q = max(-32768, min(32767, int(round(amplitude * math.sin(angle)))))
            if rng.random() < 0.01:
                i, q = rng.choice([(-32768, -32768), (-32768, 32767), (32767, -32768), (0, 0), (-1, 0)])
            samples.append((i, q))
        phases = [cordic(i, q) for i, q in samples]
        for j, ((i, q), d) in enumerate(zip(samples, deviations(phases, slope))):
            tag = (profile << 21) | (rho << 17) | (int(j == 0) << 16) | j
            gap = rng.choice([16, 16, 16, 17, 40])
            lines.append(f"{gap} {slope & 0xFFFFFF:x} {i & 0xFFFF:x} {q & 0xFFFF:x} {tag:x} {d & 0x3FFFF:x}")
    with open(path, "w") as handle:
        handle.write(f"{len(lines)}\n" + "\n".join(lines) + "\n")
    print(f"{len(lines)} blocks")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["fits", "blocks"])
    parser.add_argument("path")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cases", type=int, default=60)
    parser.add_argument("--taps", type=int, default=15)
    args = parser.parse_args()
    if args.kind == "fits":
        write_fits(args.path, args.cases, args.seed, args.taps)
    else:
        write_blocks(args.path, args.seed)


if __name__ == "__main__":
    main()
