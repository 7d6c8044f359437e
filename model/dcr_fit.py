# ----------------------------------------------------------------------------
# dcr_fit.py : Estimator fit, moments to written set
# ----------------------------------------------------------------------------

from math import comb, factorial

FRACTION = 30
MIN_ENTRIES = 64


# ============================================================================
# Integer arithmetic
# ============================================================================

def check_width(value, bits, name):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if not low <= value <= high:
        raise OverflowError(f"{name} = {value} leaves {bits} bits")
    return value


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def div_trunc(numerator, denominator):
    quotient = abs(numerator) // abs(denominator)
    if (numerator < 0) != (denominator < 0):
        quotient = -quotient
    return quotient


def signed32(word):
    return wrap(word, 32)


def unsigned32(value):
    return value & 0xFFFFFFFF


def stirling2(m, j):
    if m == j:
        return 1
    if j == 0 or j > m:
        return 0
    return j * stirling2(m - 1, j) + stirling2(m - 1, j - 1)


# ============================================================================
# Time base and powers
# ============================================================================

def group_delay(fir_taps):
    return 8 * (fir_taps - 1) + 22


def entry_times(count, shift, rho, fir_taps):
    delay = group_delay(fir_taps)
    return [16 * (1 << shift) * k + rho - delay for k in range(count)]


def normalized_time(t, shift):
    span = 1 << (14 + shift)
    if shift < 3:
        value = (2 * t - span) << (2 - shift)
    else:
        value = (2 * t - span) >> 1
    return check_width(value, 19, "V")


def powers(v):
    row = [1 << 16, v]
    for m in range(2, 11):
        row.append((row[m - 1] * v) >> 16)
    return row


# ============================================================================
# Moments and solve
# ============================================================================

def moments(power_rows, deviations, weights):
    gram = [0] * 11
    right = [0] * 6
    for row, d, w in zip(power_rows, deviations, weights):
        if w == 0:
            continue
        for m in range(11):
            gram[m] += w * row[m]
        for i in range(6):
            right[i] += w * ((row[i] * d) >> 16)
    for m in range(11):
        check_width(gram[m], 48, f"G({m})")
    for i in range(6):
        check_width(right[i], 48, f"B({i})")
    return gram, right


def solve(gram, right, trace=None):
    """LDL^T solve of A a = B with A(i,j) = G(i+j); None when a pivot is not positive."""
    matrix = [[gram[i + j] for j in range(6)] for i in range(6)]
    scaled = [[0] * 6 for _ in range(6)]
    lower = [[0] * 6 for _ in range(6)]
    pivot = [0] * 6

    # factor
    for j in range(6):
        for i in range(j, 6):
            value = matrix[i][j]
            for k in range(j):
                value -= (scaled[i][k] * lower[j][k]) >> FRACTION
            scaled[i][j] = check_width(value, 48, f"E({i},{j})")
        pivot[j] = scaled[j][j]
        if trace is not None:
            trace["D"] = pivot[:j + 1]
        if pivot[j] <= 0:
            return None
        for i in range(j + 1, 6):
            lower[i][j] = check_width(div_trunc(scaled[i][j] << FRACTION, pivot[j]), 48, f"L({i},{j})")

    # forward
    forward = [0] * 6
    for i in range(6):
        value = right[i]
        for k in range(i):
            value -= (lower[i][k] * forward[k]) >> FRACTION
        forward[i] = check_width(value, 48, f"y({i})")

    # diagonal
    middle = [check_width(div_trunc(forward[i] << FRACTION, pivot[i]), 56, f"z({i})") for i in range(6)]

    # backward
    coeffs = [0] * 6
    for i in range(5, -1, -1):
        value = middle[i]
        for k in range(i + 1, 6):
            value -= (lower[k][i] * coeffs[k]) >> FRACTION
        coeffs[i] = check_width(value, 56, f"a({i})")
    if trace is not None:
        trace.update({"L": [row[:] for row in lower], "y": forward, "z": middle, "a": coeffs})
    return coeffs


def evaluate(coeffs, row):
    return sum(coeffs[i] * row[i] for i in range(6)) >> FRACTION


def weight_of(residual, threshold):
    magnitude = abs(residual)
    if magnitude <= threshold:
        return 4
    if magnitude <= 2 * threshold:
        return 2
    if magnitude <= 4 * threshold:
        return 1
    return 0


# ============================================================================
# Conversion to NCO form and write-out
# ============================================================================

def to_nco(coeffs, shift):
    origin = [sum(comb(i, m) * (-1) ** (i - m) * coeffs[i] for i in range(m, 6)) for m in range(6)]
    result = []
    for j in range(6):
        total = 0
        for m in range(j, 6):
            term = origin[m] * factorial(j) * stirling2(m, j)
            exponent = 16 + 15 * j - (13 + shift) * m - 30
            total += term << exponent if exponent >= 0 else term >> -exponent
        result.append(check_width(total, 64, f"corr({j})"))
    return result


def write_out(snapshot, correction):
    words = [0] * 14
    for j in range(6):
        total = sat(signed32(snapshot[j]) + signed32(snapshot[8 + j]) + correction[j], 32)
        generator = sat(((total + (1 << 15)) >> 16) << 16, 32)
        residual = check_width(total - generator, 32, f"R'({j})")
        words[j] = unsigned32(generator)
        words[8 + j] = unsigned32(residual)
    words[6] = unsigned32(snapshot[6] + 1)
    words[7] = unsigned32(snapshot[7])
    return words


# ============================================================================
# Whole fit
# ============================================================================

def run_fit(deviations, shift, rho, fir_taps, passes, threshold, snapshot, trace=None):
    """Fit one closed buffer.

    deviations: the N history entries d(k) as signed integers.
    Returns a dict with 'status' ('commit' or 'skip'), 'words' (14 unsigned
    words for the inactive bank, None when skipped), 'deviation', 'residual',
    'passes_run', 'coeffs' (a(0..5) of the last solve) and 'weights' (of that solve).
    A list given as trace gets one dict per pass with its weights, G, B and solve values.
    """
    count = len(deviations)
    if not 1 <= passes <= 4:
        raise ValueError("passes must be 1 to 4")
    for d in deviations:
        check_width(d, 18, "d")
    result = {"status": "skip", "reason": "count", "words": None, "deviation": 0, "residual": 0,
              "passes_run": 0, "coeffs": None, "solves": 0, "early_end": False}
    if count < MIN_ENTRIES:
        return result
    result["reason"] = "pivot"

    rows = [powers(normalized_time(t, shift)) for t in entry_times(count, shift, rho, fir_taps)]
    result["deviation"] = max(abs(d) for d in deviations)

    def solve_pass(index, weights):
        gram, right = moments(rows, deviations, weights)
        step = {"pass": index, "weights": weights, "G": gram, "B": right}
        if trace is not None:
            trace.append(step)
        return solve(gram, right, step)

    # pass 0
    weights = [4] * count
    coeffs = solve_pass(0, weights)
    result["passes_run"] = 1
    result["solves"] = 1
    if coeffs is None:
        return result

    # reweighted passes
    for index in range(1, passes):
        residuals = [d - evaluate(coeffs, row) for d, row in zip(deviations, rows)]
        weights = [weight_of(r, threshold) for r in residuals]
        result["residual"] = min(max(abs(r) for r in residuals), (1 << 18) - 1)
        result["passes_run"] = index + 1
        if index == 1 and all(w == 4 for w in weights):
            result["early_end"] = True
            break
        coeffs = solve_pass(index, weights)
        result["solves"] += 1
        if coeffs is None:
            return result

    result["coeffs"] = coeffs
    result["weights"] = weights
    result["status"] = "commit"
    result["reason"] = None
    result["words"] = write_out(snapshot, to_nco(coeffs, shift))
    return result


# ============================================================================
# Command line for unit vectors
# ============================================================================

def main():
    import argparse

    parser = argparse.ArgumentParser(description="Fit one history buffer and print the written set.")
    parser.add_argument("deviations", help="file with one d(k) per line, signed decimal or 0x hex (18-bit)")
    parser.add_argument("--shift", type=int, default=0)
    parser.add_argument("--rho", type=int, default=0)
    parser.add_argument("--fir-taps", type=int, default=15)
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--threshold", type=lambda text: int(text, 0), default=0x400)
    parser.add_argument("--snapshot", default=",".join(["0"] * 14),
                        help="14 comma-separated words of the snapshot, decimal or 0x hex")
    parser.add_argument("--trace", action="store_true", help="print G, B and the solve of every pass")
    arguments = parser.parse_args()

    deviations = []
    with open(arguments.deviations) as handle:
        for line in handle:
            text = line.split("//")[0].split("#")[0].strip()
            if text:
                value = int(text, 0)
                deviations.append(wrap(value, 18) if text.lower().startswith("0x") else value)
    snapshot = [int(word, 0) & 0xFFFFFFFF for word in arguments.snapshot.split(",")]
    if len(snapshot) != 14:
        parser.error("the snapshot needs 14 words")

    trace = []
    result = run_fit(deviations, arguments.shift, arguments.rho, arguments.fir_taps,
                     arguments.passes, arguments.threshold, snapshot, trace)
    if arguments.trace:
        for step in trace:
            counts = [step["weights"].count(w) for w in (4, 2, 1, 0)]
            print(f"pass {step['pass']} weights 4/2/1/0 {counts}")
            for key in ("G", "B", "D", "y", "z", "a"):
                if key in step:
                    print(f"  {key} " + " ".join(str(value) for value in step[key]))
            if "L" in step:
                print("  L " + " ".join(str(step["L"][i][j]) for j in range(6) for i in range(j + 1, 6)))
    print(f"status {result['status']} entries {len(deviations)} passes_run {result['passes_run']} "
          f"deviation 0x{result['deviation']:05X} residual 0x{result['residual']:05X}")
    if result["coeffs"] is not None:
        print("a " + " ".join(str(a) for a in result["coeffs"]))
    for word, value in enumerate(result["words"] or []):
        print(f"word {word:2d} {value:08X}")


if __name__ == "__main__":
    main()
