#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# front_check.py : Stimulus and model check for the receive datapath bench
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import numpy as np

REPOSITORY = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(REPOSITORY, "model"))

from dcr_frontend import cic, fir, fir_taps, local_oscillator, mix, nco_phases, table_arrays, table_words  # noqa: E402
from gen_cases import compensation_registers  # noqa: E402

SAMPLES = 6000
CHIRP_STARTS = [2100, 3343, 4848]
CHIRP_PROFILES = [3, 5, 3]
LOAD_AHEAD = 20
NCO_AHEAD = 8
CIC_LATENCY = 26
BLOCK = 16


# ============================================================================
# Scenario
# ============================================================================

def scenario(name, taps, seed):
    random = np.random.default_rng(seed)
    hot = name == "hot"
    words = {}
    for profile in range(8):
        residual = [int(random.integers(0, 1 << 16))] + [int(random.integers(0, 1 << 32)) for _ in range(5)]
        if not hot:
            # small polynomial terms, as a calibrated profile would hold
            residual[1:] = [int(random.integers(-(1 << 20), 1 << 20)) & 0xFFFFFFFF for _ in range(5)]
        words[profile] = residual
    if hot:
        table = [int(w) for w in random.integers(0, 1 << 32, 512)]
        table[0:8] = [0x80008000] * 8
        coef = [int(c) for c in random.integers(-32768, 32768, (taps + 1) // 2)]
        coef[0] = -32768
    else:
        table = table_words()
        coef = compensation_registers(taps)
    if_word = int(random.integers(0, 1 << 32))
    if hot:
        # the second chirp holds phase 0 on a full-scale input, so that the
        # mixers and the FIR run into their limits
        if_word = 0
        words[CHIRP_PROFILES[1]] = [0] * 6

    data = np.zeros((SAMPLES, 5), dtype=np.int64)
    valid = np.zeros(SAMPLES, dtype=np.int64)
    first = CHIRP_STARTS[0]
    if hot:
        data[first:] = random.choice([-2048, 2047, -2048, 0], (SAMPLES - first, 5))
        data[first:] += random.integers(-4, 4, (SAMPLES - first, 5)) * (data[first:] == 0)
    else:
        data[first:] = random.integers(-2048, 2048, (SAMPLES - first, 5))
    valid[first:] = random.random(SAMPLES - first) < 0.9
    if hot:
        data[CHIRP_STARTS[1]:CHIRP_STARTS[2]] = -2048
        valid[CHIRP_STARTS[1]:CHIRP_STARTS[2]] = 1

    # Credits: initial burst, a steady rate, a stall and a burst past saturation
    credit = np.zeros(SAMPLES + 300, dtype=np.int64)
    credit[2:14] = 1
    credit[20:SAMPLES:5] = 1
    credit[2600:3100] = 0
    credit[4000:4090] = 1
    credit[4090:4400] = 0
    credit[SAMPLES:] = 0
    return {"words": words, "table": table, "coef": coef, "if_word": if_word, "data": data,
            "valid": valid, "credit": credit, "taps": taps}


# ============================================================================
# Stimulus files
# ============================================================================

def write_stimulus(folder, case):
    os.makedirs(folder, exist_ok=True)
    control = np.zeros(SAMPLES, dtype=object)
    for c in range(SAMPLES):
        control[c] = 0
    for start, profile in zip(CHIRP_STARTS, CHIRP_PROFILES):
        control[start - LOAD_AHEAD] |= (1 << 66) | (profile << 63)
        control[start - NCO_AHEAD] |= 1 << 61
        control[start] |= (1 << 62) | (profile << 63)
    with open(os.path.join(folder, "stimulus.hex"), "w") as out:
        for c in range(SAMPLES):
            word = int(control[c]) | (int(case["credit"][c]) << 67) | (int(case["valid"][c]) << 60)
            for k in range(5):
                word |= (int(case["data"][c, k]) & 0xFFF) << (12 * k)
            out.write("%017x\n" % word)
    with open(os.path.join(folder, "words.hex"), "w") as out:
        for profile in range(8):
            value = 0
            for k, w in enumerate(case["words"][profile]):
                value |= (w & 0xFFFFFFFF) << (32 * k)
            out.write("%048x\n" % value)
    coef = 0
    for m, h in enumerate(case["coef"]):
        coef |= (h & 0xFFFF) << (16 * m)
    with open(os.path.join(folder, "setup.hex"), "w") as out:
        out.write("%064x\n" % ((case["if_word"] << 192) | coef))
    with open(os.path.join(folder, "table.hex"), "w") as out:
        for w in case["table"]:
            out.write("%08x\n" % w)


# ============================================================================
# Expected streams
# ============================================================================

def signed16(values):
    values = np.asarray(values, dtype=np.int64) & 0xFFFF
    return np.where(values >= 32768, values - 65536, values)


def expected(case):
    cosine, sine = table_arrays(case["table"])
    inputs = case["data"] * case["valid"][:, None]
    mixed = np.zeros((10, SAMPLES), dtype=np.int64)
    bounds = CHIRP_STARTS + [SAMPLES]
    for index, (start, profile) in enumerate(zip(CHIRP_STARTS, CHIRP_PROFILES)):
        stop = bounds[index + 1]
        phases = nco_phases(case["if_word"], case["words"][profile], stop - start)
        c_lo, s_lo = local_oscillator(phases, cosine, sine)
        for k in range(5):
            in_phase, quadrature = mix(inputs[start:stop, k], c_lo, s_lo)
            mixed[k, start:stop] = in_phase
            mixed[k + 5, start:stop] = quadrature
    blocks = SAMPLES // BLOCK
    decimated = np.array([cic(mixed[k, :blocks * BLOCK]) for k in range(10)])
    taps = fir_taps(case["coef"], case["taps"])
    filtered = np.array([fir(decimated[k], taps) for k in range(10)])
    tags = []
    for b in range(blocks):
        end = BLOCK * b + BLOCK - 1
        chirps = [i for i, start in enumerate(CHIRP_STARTS) if start <= end]
        if not chirps:
            tags.append((0, 0, b, 0))
        else:
            i = chirps[-1]
            start = CHIRP_STARTS[i]
            tags.append((CHIRP_PROFILES[i], 15 - start % BLOCK, min(b - start // BLOCK, 65535), i + 1))
    return mixed, decimated, filtered, tags


# ============================================================================
# Check
# ============================================================================

def split16(word, count):
    return [(word >> (16 * k)) & 0xFFFF for k in range(count)]


def check(folder, case):
    mixed, decimated, filtered, tags = expected(case)
    failures = []
    mix_lines = {}
    cic_lines = []
    fir_lines = []
    beats = []
    drops = []
    with open(os.path.join(folder, "rtl.log")) as log:
        for line in log:
            field = line.split()
            key = int(field[1])
            if field[0] == "mix":
                mix_lines[key] = (int(field[2], 16), int(field[3], 16))
            elif field[0] == "cic":
                cic_lines.append((key, int(field[2], 16), int(field[3], 16), int(field[4], 16), int(field[5], 16)))
            elif field[0] == "fir":
                fir_lines.append((key, int(field[2], 16), int(field[3], 16), int(field[4], 16), int(field[5], 16)))
            elif field[0] == "beat":
                beats.append((key, int(field[2], 16)))
            elif field[0] == "drop":
                drops.append(key)
            elif field[0] == "idle_data":
                failures.append("fft_data not low while idle at %d" % key)

    # Mixers, two cycles after the sample is in smp
    mix_errors = 0
    for c in range(SAMPLES):
        got_i, got_q = mix_lines.get(c + 2, (None, None))
        if got_i is None:
            failures.append("no mixer output for sample %d" % c)
            break
        want_i = [int(v) & 0xFFFF for v in mixed[0:5, c]]
        want_q = [int(v) & 0xFFFF for v in mixed[5:10, c]]
        if split16(got_i, 5) != want_i or split16(got_q, 5) != want_q:
            if mix_errors < 5:
                failures.append("mixer sample %d: %s %s, model %s %s"
                                % (c, split16(got_i, 5), split16(got_q, 5), want_i, want_q))
            mix_errors += 1

    # CIC blocks and tags
    for n, (key, value_i, value_q, tag_rx, tag_ref) in enumerate(cic_lines):
        b = n
        if key != BLOCK * b + CIC_LATENCY:
            failures.append("CIC block %d at %d, expected %d" % (b, key, BLOCK * b + CIC_LATENCY))
        if b >= decimated.shape[1]:
            continue
        want = [int(decimated[k, b]) & 0xFFFF for k in range(10)]
        if split16(value_i, 5) + split16(value_q, 5) != want:
            failures.append("CIC block %d: %s, model %s" % (b, split16(value_i, 5) + split16(value_q, 5), want))
        profile, rho, j, _ = tags[b]
        want_tag = (profile << 21) | (rho << 17) | (int(j == 0) << 16) | j
        if tag_rx != want_tag or tag_ref != want_tag:
            failures.append("CIC block %d tag %06x %06x, model %06x" % (b, tag_rx, tag_ref, want_tag))

    # FIR blocks, one frame apart
    fir_latency = None
    for n, (key, value_i, value_q, tag_rx, tag_ref) in enumerate(fir_lines):
        b = n
        latency = key - (BLOCK * b + CIC_LATENCY)
        if fir_latency is None:
            fir_latency = latency
        elif latency != fir_latency:
            failures.append("FIR block %d latency %d, first was %d" % (b, latency, fir_latency))
        if b >= filtered.shape[1]:
            continue
        want = [int(filtered[k, b]) & 0xFFFF for k in range(10)]
        got = split16(value_i, 5) + split16(value_q, 5)
        if got != want and len([f for f in failures if f.startswith("FIR")]) < 5:
            failures.append("FIR block %d: %s, model %s" % (b, got, want))
        profile, rho, j, _ = tags[b]
        want_tag = (profile << 21) | (rho << 17) | (int(j == 0) << 16) | j
        if tag_rx != want_tag or tag_ref != want_tag:
            failures.append("FIR block %d tag %06x %06x, model %06x" % (b, tag_rx, tag_ref, want_tag))
    if fir_latency is not None and fir_latency > BLOCK + 4:
        failures.append("FIR latency %d cycles" % fir_latency)

    # Link: a credit at the pin is in the count two cycles later, through the
    # port register
    held = 0
    sent = []
    fir_keys = [line[0] for line in fir_lines]
    decisions = {key: n for n, key in enumerate(fir_keys)}
    for cycle in range(0, SAMPLES + 200):
        if cycle in decisions:
            send = held >= 3
            sent.append(send)
        else:
            send = False
        pulse = int(case["credit"][cycle - 1]) if cycle >= 1 else 0
        held = min(63, held - 3 * int(send) + pulse)
    frames = [beats[i:i + 3] for i in range(0, len(beats), 3)]
    drop_count = 0
    flag = 0
    frame_index = 0
    for b, send in enumerate(sent):
        if not send:
            drop_count = min(drop_count + 1, 65535)
            flag = 1
            if fir_keys[b] + 1 not in drops:
                failures.append("no drop pulse for block %d" % b)
            continue
        if frame_index >= len(frames):
            failures.append("frame of block %d missing" % b)
            break
        frame = frames[frame_index]
        frame_index += 1
        if b >= len(tags):
            continue
        keys = [beat[0] for beat in frame]
        if keys != [fir_keys[b] + 1, fir_keys[b] + 2, fir_keys[b] + 3]:
            failures.append("frame of block %d on cycles %s" % (b, keys))
        profile, rho, j, chirp = tags[b]
        header = ((0xA5 << 56) | (rho << 52) | (profile << 49) | (flag << 48) | (drop_count << 32)
                  | (chirp << 16) | j)
        want = [header]
        if b < filtered.shape[1]:
            values = [int(v) & 0xFFFF for v in filtered[:, b]]
            want.append(values[0] | (values[5] << 16) | (values[1] << 32) | (values[6] << 48))
            want.append(values[2] | (values[7] << 16) | (values[3] << 32) | (values[8] << 48))
            if [beat[1] for beat in frame] != want:
                failures.append("frame of block %d: %s, model %s"
                                % (b, ["%016x" % beat[1] for beat in frame], ["%016x" % w for w in want]))
        flag = 0
    if frame_index != len(frames):
        failures.append("%d frames sent, %d expected" % (len(frames), frame_index))
    if len(drops) != sent.count(False):
        failures.append("%d drop pulses, %d drops expected" % (len(drops), sent.count(False)))

    checked = (SAMPLES, len(cic_lines), len(fir_lines), len(frames), sent.count(False))
    print("front_check: %d samples, %d CIC blocks, %d FIR blocks, %d frames, %d drops, FIR latency %s"
          % (checked + (fir_latency,)))
    print("front_check: %d mixer and %d FIR outputs at the rails"
          % (np.sum(np.abs(mixed + 0.5) >= 32767), np.sum(np.abs(filtered + 0.5) >= 32767)))
    if mix_errors:
        failures.append("%d mixer samples differ" % mix_errors)
    if len(cic_lines) < 300 or len(fir_lines) < 300 or sent.count(False) == 0:
        failures.append("run too short to check")
    for failure in failures[:20]:
        print("front_check: FAIL " + failure)
    print("front_check: %s" % ("failed" if failures else "passed"))
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["gen", "check"])
    parser.add_argument("folder")
    parser.add_argument("--taps", type=int, default=15)
    parser.add_argument("--scenario", default="normal", choices=["normal", "hot"])
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    case = scenario(args.scenario, args.taps, args.seed)
    if args.mode == "gen":
        write_stimulus(args.folder, case)
        return 0
    return 0 if check(args.folder, case) else 1


if __name__ == "__main__":
    sys.exit(main())
