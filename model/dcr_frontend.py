# ----------------------------------------------------------------------------
# dcr_frontend.py : NCO, table, mixers, CIC, FIR and link frames
# ----------------------------------------------------------------------------

import math

import numpy as np

from dcr_fit import signed32, wrap

MASK_32 = (1 << 32) - 1
MASK_91 = (1 << 91) - 1
MASK_28 = (1 << 28) - 1
SYNC = 0xA5


# ============================================================================
# Sine table
# ============================================================================

def table_values():
    cosine = []
    sine = []
    for i in range(512):
        angle = 2.0 * math.pi * (i + 0.5) / 2048.0
        cosine.append(math.floor(32767.0 * math.cos(angle) + 0.5))
        sine.append(math.floor(32767.0 * math.sin(angle) + 0.5))
    return cosine, sine


def table_words():
    cosine, sine = table_values()
    return [((c & 0xFFFF) << 16) | (s & 0xFFFF) for c, s in zip(cosine, sine)]


def table_arrays(words):
    words = np.asarray(words, dtype=np.int64)
    cosine = ((words >> 16) & 0xFFFF).astype(np.int64)
    sine = (words & 0xFFFF).astype(np.int64)
    cosine = np.where(cosine >= 32768, cosine - 65536, cosine)
    sine = np.where(sine >= 32768, sine - 65536, sine)
    return cosine, sine


# ============================================================================
# NCO
# ============================================================================

def nco_start(residual_words):
    """Difference registers D0 to D5 at chirp sample 0 from words R0 to R5."""
    words = [signed32(w) for w in residual_words]
    start = [((words[0] & 0xFFFF) << 75) & MASK_91]
    for k in range(1, 6):
        start.append((words[k] << (75 - 15 * k)) & MASK_91)
    return start


def nco_phases(if_word, residual_words, count):
    """Phase words phi of chirp samples 0 .. count-1, restarting at sample 0."""
    diffs = nco_start(residual_words)
    d0, d1, d2, d3, d4, d5 = diffs
    theta = 0
    step = if_word & MASK_32
    phases = np.empty(count, dtype=np.int64)
    for n in range(count):
        phases[n] = (theta + (d0 >> 59)) & MASK_32
        theta = (theta + step) & MASK_32
        d0 = (d0 + d1) & MASK_91
        d1 = (d1 + d2) & MASK_91
        d2 = (d2 + d3) & MASK_91
        d3 = (d3 + d4) & MASK_91
        d4 = (d4 + d5) & MASK_91
    return phases


def nco_run_phases(if_word, run):
    """Phase words of stream samples before the first ramp start, and where the LO is on.

    run[c] is NCO_RUN as it applies to stream sample c. Without a restart the
    difference registers stay at zero, so phi is theta alone, and theta is
    zero at the first sample of each run.
    """
    step = if_word & MASK_32
    theta = 0
    phases = np.zeros(len(run), dtype=np.int64)
    enabled = np.zeros(len(run), dtype=bool)
    for c, flag in enumerate(run):
        if flag:
            phases[c] = theta
            enabled[c] = True
            theta = (theta + step) & MASK_32
        else:
            theta = 0
    return phases, enabled


# ============================================================================
# Quadrant restore and mixers
# ============================================================================

def negate16(values):
    values = (-values) & 0xFFFF
    return np.where(values >= 32768, values - 65536, values)


def local_oscillator(phases, cosine, sine):
    quadrant = (phases >> 30) & 3
    index = (phases >> 21) & 511
    c_table = cosine[index]
    s_table = sine[index]
    c_out = np.select([quadrant == 0, quadrant == 1, quadrant == 2, quadrant == 3],
                      [c_table, negate16(s_table), negate16(c_table), s_table])
    s_out = np.select([quadrant == 0, quadrant == 1, quadrant == 2, quadrant == 3],
                      [s_table, c_table, negate16(s_table), negate16(c_table)])
    return c_out, s_out


def saturate(values, bits):
    return np.clip(values, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)


def mix(samples, c_lo, s_lo):
    samples = np.asarray(samples, dtype=np.int64)
    in_phase = saturate((samples * c_lo) >> 11, 16)
    quadrature = saturate((-(samples * s_lo)) >> 11, 16)
    return in_phase, quadrature


# ============================================================================
# CIC, order 3, decimation 16
# ============================================================================

def cic(stream):
    """Block outputs o(b) of a stream that starts at a block boundary from rest."""
    stream = np.asarray(stream, dtype=np.int64)
    blocks = len(stream) // 16
    level = np.cumsum(stream) & MASK_28
    level = np.cumsum(level) & MASK_28
    level = np.cumsum(level) & MASK_28
    z = level[15:16 * blocks:16]
    comb = z
    for _ in range(3):
        previous = np.concatenate(([0], comb[:-1]))
        comb = (comb - previous) & MASK_28
    comb = np.where(comb >= (1 << 27), comb - (1 << 28), comb)
    return comb >> 12


# ============================================================================
# Compensation FIR
# ============================================================================

def fir_taps(registers, taps):
    half = (taps - 1) // 2
    if taps % 2 == 0 or len(registers) != half + 1:
        raise ValueError("FIR_TAPS must be odd and match the register count")
    values = [wrap(r, 16) for r in registers]
    return values + values[half - 1::-1]


def fir(blocks, taps):
    blocks = np.asarray(blocks, dtype=np.int64)
    accumulated = np.convolve(blocks, np.asarray(taps, dtype=np.int64))[:len(blocks)]
    return saturate((accumulated + (1 << 14)) >> 15, 16)


# ============================================================================
# Link frames
# ============================================================================

def header_beat(rho, profile, dropped_flag, dropped_count, chirp, block):
    return ((SYNC << 56) | ((rho & 15) << 52) | ((profile & 7) << 49) | ((dropped_flag & 1) << 48)
            | ((dropped_count & 0xFFFF) << 32) | ((chirp & 0xFFFF) << 16) | (block & 0xFFFF))


def data_beat(i_low, q_low, i_high, q_high):
    return (((int(q_high) & 0xFFFF) << 48) | ((int(i_high) & 0xFFFF) << 32)
            | ((int(q_low) & 0xFFFF) << 16) | (int(i_low) & 0xFFFF))


def link_credits(frame_count, credit_returns, initial=0):
    """Send or drop decisions for frames, with credit_returns[b] credits arriving before frame b."""
    held = initial
    sent = []
    for b in range(frame_count):
        held = min(63, held + credit_returns[b])
        if held >= 3:
            held -= 3
            sent.append(True)
        else:
            sent.append(False)
    return sent
