# ----------------------------------------------------------------------------
# dcr_reference.py : Reference phase, unwrap, deviation and history
# ----------------------------------------------------------------------------

import math

from dcr_fit import check_width, sat, wrap

ATAN = [math.floor((1 << 20) * math.atan(2.0 ** -n) / (2.0 * math.pi) + 0.5) for n in range(16)]
HISTORY_DEPTH = 1024


# ============================================================================
# Vectoring CORDIC
# ============================================================================

def cordic(in_phase, quadrature):
    """Phase of (I, Q) as theta16, in units of 2^-16 cycle."""
    if in_phase < 0:
        x, y, z = -in_phase, -quadrature, 1 << 19
    else:
        x, y, z = in_phase, quadrature, 0
    for n in range(16):
        if y < 0:
            x, y, z = x - (y >> n), y + (x >> n), z - ATAN[n]
        else:
            x, y, z = x + (y >> n), y - (x >> n), z + ATAN[n]
        check_width(x, 20, "CORDIC x")
        check_width(y, 20, "CORDIC y")
        z = wrap(z, 20)
    return wrap((z + 8) >> 4, 16)


# ============================================================================
# Unwrap and deviation from the ideal ramp
# ============================================================================

def deviations(phases, ref_slope):
    """d(j) for the blocks j = 0, 1, ... of one chirp from their theta16."""
    slope = wrap(ref_slope, 24)
    result = []
    unwrapped = 0
    for j, theta in enumerate(phases):
        if j == 0:
            unwrapped = theta
        else:
            unwrapped = wrap(unwrapped + wrap(theta - phases[j - 1], 16), 32)
        ramp = (j * slope) >> 8
        result.append(sat(unwrapped - ramp, 18))
    return result


# ============================================================================
# History entries
# ============================================================================

def history_entries(chirp_deviations, shift):
    step = 1 << shift
    return chirp_deviations[0:step * HISTORY_DEPTH:step]


def history_sum(entries):
    return sum(entries) & 0xFFFFFFFF
