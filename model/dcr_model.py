# ----------------------------------------------------------------------------
# dcr_model.py : Bolsena-DCR reference model, whole block
# ----------------------------------------------------------------------------

import numpy as np

from dcr_fit import run_fit
from dcr_frontend import (cic, data_beat, fir, fir_taps, header_beat, local_oscillator, mix,
                          nco_phases, table_arrays, table_words)
from dcr_reference import HISTORY_DEPTH, cordic, deviations, history_entries, history_sum
from dcr_store import TIMING_BUDGET, CoefStore, CorrectionLoop

__all__ = ["run_fit", "simulate", "table_words", "TIMING_BUDGET"]

RAMP_LATENCY = 48
RAMP_SPACING = 64
BLOCK = 16
BLOCK_INDEX_LIMIT = 65535
ID_VALUE = 0x44435201


# ============================================================================
# Register addresses
# ============================================================================

ADDRESS = {
    "ID": 0x000, "CTRL": 0x001, "IF_WORD": 0x002, "REF_SLOPE": 0x003, "FIT_THRESH": 0x004,
    "STATUS": 0x005, "FIT_COUNT": 0x006, "FIT_ABORTS": 0x007, "FIT_SKIPS": 0x008,
    "FIT_DEVIATION": 0x009, "FIT_RESIDUAL": 0x00A, "FIT_PASSES_RUN": 0x00B, "LINK_DROPS": 0x00C,
    "CHIRP_COUNT": 0x00D, "RAMP_IGNORED": 0x00E, "HIST_COUNT_A": 0x010, "HIST_SUM_A": 0x011,
    "HIST_COUNT_B": 0x012, "HIST_SUM_B": 0x013,
}


def profile_cfg_address(profile):
    return 0x020 + profile


def fir_coef_address(index):
    return 0x030 + index


def table_address(index):
    return 0x200 + index


def coef_address(profile, word):
    return 0x400 + 16 * profile + word


def snap_address(buffer, word):
    return 0x500 + 16 * buffer + word


def ctrl_value(nco_run, corr_en, passes):
    return (nco_run & 1) | ((corr_en & 1) << 1) | (((passes - 1) & 3) << 4)


# ============================================================================
# Ramp starts
# ============================================================================

def accept_ramps(first_ramp, ramps):
    """Absolute ramp starts with their profiles, and the count of ignored ones."""
    accepted = []
    ignored = 0
    for offset, profile in ramps:
        time = first_ramp + offset
        if accepted and time - accepted[-1][0] < RAMP_SPACING:
            ignored += 1
            continue
        accepted.append((time, profile))
    return accepted, ignored


# ============================================================================
# Whole run
# ============================================================================

def simulate(case, timing=TIMING_BUDGET):
    """Run one case and return its expected outputs.

    case keys: fir_taps, fir_coef, if_word, ref_slope, fit_thresh, profile_shift (8),
    nco_run, corr_en, passes, coef_sets {profile: 14 words}, first_ramp (stream sample
    of the first ramp start), ramps [(offset, profile)], adc_lines, tail, stimulus and
    optionally table (512 words).  stimulus(chirp, profile, generator_words, count)
    returns (samples[count][5], valid[count]) for the chirp's first count samples.
    """
    taps = fir_taps(case["fir_coef"], case["fir_taps"])
    cosine, sine = table_arrays(case.get("table", table_words()))
    store = CoefStore()
    for profile, words in sorted(case.get("coef_sets", {}).items()):
        store.write_set(profile, words, -1)
    loop = CorrectionLoop(store, case["fir_taps"], case["passes"], case["fit_thresh"], timing)

    ramps, ignored = accept_ramps(case["first_ramp"], case["ramps"])
    first_sample = ramps[0][0] + RAMP_LATENCY
    adc_end = first_sample + case["adc_lines"]
    run_end = adc_end + case["tail"]
    base = first_sample - first_sample % BLOCK
    total = run_end - base
    mixed = np.zeros((10, total), dtype=np.int64)
    adc_words = np.zeros((case["adc_lines"], 5), dtype=np.int64)
    adc_valid = np.zeros(case["adc_lines"], dtype=np.int64)

    chirps = []
    buffers = [None, None]
    recorded = 0
    for index, (ramp, profile) in enumerate(ramps):

        # loop events up to the ramp start
        loop.advance(ramp)
        buffer = None
        if case["corr_en"]:
            buffer = recorded % 2
            recorded += 1
            loop.reuse(buffer, ramp, index)

        # loader and snapshot
        loaded = store.load(profile)
        if buffer is not None:
            store.snapshots[buffer] = list(loaded)
        generator_words = store.generator_set(profile, ramp, timing["writer_cycles"])

        # stimulus of the chirp
        start = ramp + RAMP_LATENCY
        stop = ramps[index + 1][0] + RAMP_LATENCY if index + 1 < len(ramps) else run_end
        count = stop - start
        stimulus_count = max(0, min(stop, adc_end) - start)
        samples, valid = case["stimulus"](index, profile, generator_words, stimulus_count)
        samples = np.asarray(samples, dtype=np.int64).reshape(stimulus_count, 5)
        valid = np.asarray(valid, dtype=np.int64).reshape(stimulus_count)
        line = start - first_sample
        adc_words[line:line + stimulus_count] = samples
        adc_valid[line:line + stimulus_count] = valid

        # NCO and mixers
        if case["nco_run"]:
            phases = nco_phases(case["if_word"], loaded[8:14], count)
            c_lo, s_lo = local_oscillator(phases, cosine, sine)
        else:
            c_lo = np.zeros(count, dtype=np.int64)
            s_lo = np.zeros(count, dtype=np.int64)
        inputs = np.zeros((count, 5), dtype=np.int64)
        inputs[:stimulus_count] = samples * valid[:, None]
        for channel in range(5):
            in_phase, quadrature = mix(inputs[:, channel], c_lo, s_lo)
            mixed[2 * channel, start - base:stop - base] = in_phase
            mixed[2 * channel + 1, start - base:stop - base] = quadrature

        # reference chain over the chirp's blocks
        first_block = (start - base) // BLOCK
        last_block = (stop - base) // BLOCK - 1
        ref_i = fir(cic(mixed[8, :stop - base]), taps)
        ref_q = fir(cic(mixed[9, :stop - base]), taps)
        phases16 = [cordic(int(ref_i[b]), int(ref_q[b])) for b in range(first_block, last_block + 1)]
        chirp_deviations = deviations(phases16, case["ref_slope"])
        shift = case["profile_shift"][profile]
        rho = 15 - start % BLOCK
        chirp = {"index": index, "ramp": ramp, "start": start, "stop": stop, "profile": profile,
                 "rho": rho, "shift": shift, "loaded": loaded, "generator": generator_words,
                 "first_block": first_block, "last_block": last_block, "buffer": buffer,
                 "deviations": chirp_deviations}

        # history and buffer close
        if buffer is not None:
            entries = history_entries(chirp_deviations, shift)
            record = {"chirp": index, "buffer": buffer, "entries": entries, "shift": shift,
                      "rho": rho, "profile": profile}
            chirp["entries"] = entries
            if len(entries) == HISTORY_DEPTH:
                full_block = first_block + (HISTORY_DEPTH - 1) * (1 << shift)
                closed = base + BLOCK * full_block + BLOCK - 1 + timing["close_latency"]
            elif index + 1 < len(ramps):
                closed = stop + timing["close_latency"]
            else:
                closed = None
            chirp["closed"] = closed
            if closed is not None:
                record["closed"] = closed
                loop.close(record, closed)
            buffers[buffer] = chirp
        chirps.append(chirp)

    loop.advance(run_end)

    # link frames of every block that ends before the end of the run
    streams = [fir(cic(mixed[k]), taps) for k in range(10)]
    beats = []
    chirp_of_block = {}
    for chirp in chirps:
        for b in range(chirp["first_block"], chirp["last_block"] + 1):
            chirp_of_block[b] = chirp
    link_blocks = range(chirps[0]["first_block"], (run_end - base) // BLOCK)
    for b in link_blocks:
        chirp = chirp_of_block[b]
        j = min(b - chirp["first_block"], BLOCK_INDEX_LIMIT)
        beats.append(header_beat(chirp["rho"], chirp["profile"], 0, 0, (chirp["index"] + 1) & 0xFFFF, j))
        beats.append(data_beat(streams[0][b], streams[1][b], streams[2][b], streams[3][b]))
        beats.append(data_beat(streams[4][b], streams[5][b], streams[6][b], streams[7][b]))

    # registers after the run
    status = {
        "ID": ID_VALUE,
        "CTRL": ctrl_value(case["nco_run"], case["corr_en"], case["passes"]),
        "IF_WORD": case["if_word"] & 0xFFFFFFFF,
        "REF_SLOPE": case["ref_slope"] & 0xFFFFFF,
        "FIT_THRESH": case["fit_thresh"] & 0x3FFFF,
        "STATUS": (int(loop.busy()) | (((recorded - 1) % 2 if recorded else 0) << 1)
                   | (sum(int(v) << p for p, v in enumerate(store.valid)) << 8)),
        "FIT_COUNT": loop.fit_count,
        "FIT_ABORTS": loop.aborts,
        "FIT_SKIPS": loop.skips,
        "FIT_DEVIATION": loop.last_deviation,
        "FIT_RESIDUAL": loop.last_residual,
        "FIT_PASSES_RUN": loop.last_passes,
        "LINK_DROPS": 0,
        "CHIRP_COUNT": len(ramps) & 0xFFFFFFFF,
        "RAMP_IGNORED": ignored,
    }
    settled = {}
    for buffer, name in ((0, "A"), (1, "B")):
        chirp = buffers[buffer]
        entries = chirp["entries"] if chirp else []
        status["HIST_COUNT_" + name] = len(entries)
        status["HIST_SUM_" + name] = history_sum(entries)
        settled[name] = chirp is None or (chirp["closed"] is not None and chirp["closed"] < run_end)

    return {
        "chirps": chirps,
        "beats": beats,
        "chirp_writes": store.chirp_writes(),
        "sends": store.sends,
        "status": status,
        "settled": settled,
        "store": store,
        "loop": loop,
        "adc_words": adc_words,
        "adc_valid": adc_valid,
        "first_sample": first_sample,
        "run_end": run_end,
        "streams": streams,
        "base": base,
    }
