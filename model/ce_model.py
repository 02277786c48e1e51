"""Bit-exact reference model of the Kootenay-CE estimator.

The model follows the arithmetic of the specification step by step, on Python
integers, so that every intermediate value of the RTL has a counterpart here.
"""

from dataclasses import dataclass, field

WINDOW_HALF = 3
TRACKER_DELAY = 20
SEQ_NC = 1600
INV_SQRT2_Q15 = 23170
FX = 8
FL = 16
MQ = 6
NOISE_MAX = 0xFFFF
EST_MIN = -32768
EST_MAX = 32767


# helpers

def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def rshift_round(value, shift):
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def rshift_floor(value, shift):
    if shift <= 0:
        return value << (-shift)
    return value >> shift


# Gold sequence

def gold_bits(seed, count):
    """c(0) .. c(count-1) of TS 38.211 section 5.2.1."""
    total = SEQ_NC + count
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for bit in range(31):
        x2[bit] = (seed >> bit) & 1
    for n in range(total):
        x1[n + 31] = (x1[n + 3] + x1[n]) & 1
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) & 1
    return [(x1[n + SEQ_NC] + x2[n + SEQ_NC]) & 1 for n in range(count)]


def sequence_values(seed, count):
    bits = gold_bits(seed, 2 * count)
    return [(bits[2 * m], bits[2 * m + 1]) for m in range(count)]


# reciprocal unit

def _recip_table():
    table = []
    for index in range(128):
        centre = (256 + 2 * index + 1) / 256.0
        table.append(int(round(32768.0 / centre)))
    return table


RECIP_TABLE = _recip_table()


def recip(value):
    """Return (mantissa, exponent) with 1/value ~ mantissa * 2**-(15 + exponent).

    value must be positive. The mantissa is Q1.15 in [16384, 32768].
    """
    assert value > 0
    exponent = value.bit_length() - 1
    if exponent <= 15:
        norm = value << (15 - exponent)
    else:
        norm = value >> (exponent - 15)
    index = (norm >> 8) & 0x7F
    estimate = RECIP_TABLE[index]
    product = (norm * estimate) >> 15
    correction = (1 << 16) - product
    mantissa = (estimate * correction) >> 15
    return mantissa, exponent


# window geometry

def cut(pair, pairs):
    return min(pair, WINDOW_HALF), min(pairs - 1 - pair, WINDOW_HALF)


def geometry(left, right):
    """Normal matrix of the level-and-slope model over the cut window.

    Unknowns in the order (level A, slope A, level B, slope B).
    """
    offsets = range(-left, right + 1)
    count = left + right + 1
    res = 2 * count
    sum_u = 8 * sum(offsets)
    sum_uu = 32 * sum(m * m for m in offsets) + res
    sum_wuu = -2 * sum_u
    return [
        [res, sum_u, 0, -res],
        [sum_u, sum_uu, -res, sum_wuu],
        [0, -res, res, sum_u],
        [-res, sum_wuu, sum_u, sum_uu],
    ]


# solver order: slope A, slope B, level A, level B
SOLVE_ORDER = (1, 3, 0, 2)


def masked_matrix(matrix, enable_a, enable_b, scale):
    keep = [enable_a, enable_a, enable_b, enable_b]
    out = [[0] * 4 for _ in range(4)]
    for row in range(4):
        for col in range(4):
            if keep[row] and keep[col]:
                out[row][col] = matrix[row][col] * scale
            elif row == col:
                out[row][col] = scale
    return out, keep


def reorder(matrix):
    return [[matrix[r][c] for c in SOLVE_ORDER] for r in SOLVE_ORDER]


# unregularized residual tables

def _ldl_float(matrix):
    size = len(matrix)
    lower = [[0.0] * size for _ in range(size)]
    diag = [0.0] * size
    for j in range(size):
        acc = matrix[j][j] - sum(lower[j][k] ** 2 * diag[k] for k in range(j))
        diag[j] = acc
        lower[j][j] = 1.0
        for i in range(j + 1, size):
            acc = matrix[i][j] - sum(lower[i][k] * lower[j][k] * diag[k] for k in range(j))
            lower[i][j] = acc / diag[j]
    return lower, diag


@dataclass
class ResidualEntry:
    lower: list
    mantissa: list
    shift: list


def residual_entry(left, right, enable_a, enable_b):
    matrix, keep = masked_matrix(geometry(left, right), enable_a, enable_b, 1)
    ordered = reorder(matrix)
    lower, diag = _ldl_float([[float(v) for v in row] for row in ordered])
    lower_q = [[int(round(lower[i][j] * (1 << FL))) if i > j else 0 for j in range(4)] for i in range(4)]
    mantissa = []
    shift = []
    for value in diag:
        inverse = 1.0 / value
        exponent = 0
        while inverse * (1 << exponent) < 32768.0:
            exponent += 1
        mantissa.append(int(round(inverse * (1 << exponent))))
        shift.append(exponent)
    return ResidualEntry(lower_q, mantissa, shift)


def residual_table():
    table = {}
    for left in range(WINDOW_HALF + 1):
        for right in range(WINDOW_HALF + 1):
            if left + right < 2:
                continue
            for mask in range(1, 4):
                table[(left, right, mask)] = residual_entry(left, right, mask & 1, mask >> 1)
    return table


RESIDUAL_TABLE = residual_table()
RESIDUAL_PRE_SHIFT = 8


def explained_energy(sums, left, right, mask):
    """Energy explained by the unregularized fit, b^H G^-1 b, in RE units squared."""
    entry = RESIDUAL_TABLE[(left, right, mask)]
    keep = [mask & 1, mask & 1, mask >> 1, mask >> 1]
    beta = [sums[k] if keep[k] else (0, 0) for k in SOLVE_ORDER]
    z = []
    for i in range(4):
        acc_re = 0
        acc_im = 0
        for j in range(i):
            acc_re += entry.lower[i][j] * z[j][0]
            acc_im += entry.lower[i][j] * z[j][1]
        z.append((beta[i][0] - (acc_re >> FL), beta[i][1] - (acc_im >> FL)))
    total = 0
    for i in range(4):
        energy = z[i][0] * z[i][0] + z[i][1] * z[i][1]
        energy = energy >> RESIDUAL_PRE_SHIFT
        total += (energy * entry.mantissa[i]) >> (entry.shift[i] - RESIDUAL_PRE_SHIFT)
    return total


# regularized solve

@dataclass
class SolveResult:
    level_a: tuple
    level_b: tuple


def solve(sums, left, right, enable_a, enable_b, lambda_a, lambda_b):
    """Regularized joint solve of one group's window, levels in Q.FX of RE units."""
    base, keep = masked_matrix(geometry(left, right), enable_a, enable_b, 1 << MQ)
    if enable_a:
        base[0][0] += lambda_a
        base[1][1] += lambda_a
    if enable_b:
        base[2][2] += lambda_b
        base[3][3] += lambda_b
    a = reorder(base)
    beta = [sums[k] if keep[k] else (0, 0) for k in SOLVE_ORDER]

    # factor
    d0 = a[0][0]
    r0, e0 = recip(d0)
    l10 = rshift_floor(a[1][0] * r0, e0 - 1)
    l20 = rshift_floor(a[2][0] * r0, e0 - 1)
    l30 = rshift_floor(a[3][0] * r0, e0 - 1)

    d1 = a[1][1] - ((l10 * a[1][0]) >> FL)
    a21 = a[2][1] - ((l20 * a[1][0]) >> FL)
    a31 = a[3][1] - ((l30 * a[1][0]) >> FL)
    r1, e1 = recip(d1)
    l21 = rshift_floor(a21 * r1, e1 - 1)
    l31 = rshift_floor(a31 * r1, e1 - 1)

    d2 = a[2][2] - ((l20 * a[2][0]) >> FL) - ((l21 * a21) >> FL)
    a32 = a[3][2] - ((l30 * a[2][0]) >> FL) - ((l31 * a21) >> FL)
    r2, e2 = recip(d2)
    l32 = rshift_floor(a32 * r2, e2 - 1)

    d3 = a[3][3] - ((l30 * a[3][0]) >> FL) - ((l31 * a31) >> FL) - ((l32 * a32) >> FL)
    r3, e3 = recip(d3)

    # forward substitution, both parts
    z = []
    for part in range(2):
        z0 = beta[0][part]
        z1 = beta[1][part] - ((l10 * z0) >> FL)
        z2 = beta[2][part] - ((l20 * z0 + l21 * z1) >> FL)
        z3 = beta[3][part] - ((l30 * z0 + l31 * z1 + l32 * z2) >> FL)
        z.append((z0, z1, z2, z3))

    # scale and back substitution for the two levels
    levels_b = []
    levels_a = []
    for part in range(2):
        y3 = rshift_floor(z[part][3] * r3, 15 + e3 - MQ - FX)
        y2 = rshift_floor(z[part][2] * r2, 15 + e2 - MQ - FX)
        x_b = y3
        x_a = y2 - ((l32 * y3) >> FL)
        levels_b.append(x_b if enable_b else 0)
        levels_a.append(x_a if enable_a else 0)
    return SolveResult((levels_a[0], levels_a[1]), (levels_b[0], levels_b[1])), (d0, d1, d2, d3)


def to_estimate(level):
    """Level in Q.FX of RE units (scaled by sqrt 2) to a 16-bit estimate."""
    value = rshift_round(level * INV_SQRT2_Q15, 15 + FX)
    return sat(value, 16)


# tracker

def power_sample(estimate):
    return (estimate[0] * estimate[0] + estimate[1] * estimate[1]) >> 8


def start_power(b0, pairs_first):
    res = 2 * pairs_first
    constant = int(round((1 << 19) / (res * res)))
    real = b0[0] >> 6
    imag = b0[1] >> 6
    return ((real * real + imag * imag) * constant) >> 16


def regularization_term(setting, noise, power):
    """lambda in Q.MQ: setting * noise / max(power, noise), setting in UQ8.8."""
    if noise == 0:
        return 0
    floored = max(power, noise)
    mantissa, exponent = recip(floored)
    value = ((setting * noise) * mantissa) >> (15 + exponent + 2)
    return min(value, setting >> 2)


def noise_value(residual_sum, dof_sum):
    """Noise variance in units of 256 LSB squared, from d-domain residuals."""
    mantissa, exponent = recip(dof_sum)
    value = ((residual_sum >> 9) * mantissa) >> (15 + exponent)
    return min(value, NOISE_MAX)


# antenna

def descramble(re_value, seq):
    real, imag = re_value
    a = 1 - 2 * seq[0]
    b = 1 - 2 * seq[1]
    return (a * real + b * imag, a * imag - b * real)


@dataclass
class AntennaState:
    noise: int = 0


@dataclass
class SymbolResult:
    estimates: list
    noise: int
    saturated: bool
    noise_saturated: bool


def window_sums(pair_values, pair, pairs):
    left, right = cut(pair, pairs)
    sums = [[0, 0] for _ in range(4)]
    energy = 0
    for m in range(-left, right + 1):
        d0, d1 = pair_values[pair + m]
        s = (d0[0] + d1[0], d0[1] + d1[1])
        t = (d0[0] - d1[0], d0[1] - d1[1])
        for part in range(2):
            sums[0][part] += s[part]
            sums[1][part] += 4 * m * s[part] - t[part]
            sums[2][part] += t[part]
            sums[3][part] += 4 * m * t[part] - s[part]
        energy += d0[0] ** 2 + d0[1] ** 2 + d1[0] ** 2 + d1[1] ** 2
    return [tuple(v) for v in sums], energy, left, right


def process_symbol(state, res, seed, prb_count, port_mask, setting):
    """One antenna, one symbol. res: 12*prb_count (real, imag) tuples."""
    pairs = 3 * prb_count
    seq = sequence_values(seed, 6 * prb_count)
    descrambled = [descramble(res[k], seq[k >> 1]) for k in range(12 * prb_count)]
    estimates = [[(0, 0)] * 4 for _ in range(pairs)]
    residual_sum = 0
    dof_sum = 0
    saturated = False
    noise = state.noise

    for group in range(2):
        enable_a = (port_mask >> (2 * group)) & 1
        enable_b = (port_mask >> (2 * group + 1)) & 1
        mask = enable_a | (enable_b << 1)
        pair_values = [(descrambled[4 * n + group], descrambled[4 * n + 2 + group]) for n in range(pairs)]
        windows = [window_sums(pair_values, n, pairs) for n in range(pairs)]
        if mask == 0:
            continue

        first = windows[0]
        pairs_first = first[2] + first[3] + 1
        power = [start_power(first[0][0], pairs_first), start_power(first[0][2], pairs_first)]
        start_terms = [regularization_term(setting, noise, power[0]), regularization_term(setting, noise, power[1])]
        history = []

        for n in range(pairs):
            sums, energy, left, right = windows[n]
            explained = explained_energy(sums, left, right, mask)
            residual_sum += max(energy - explained, 0)
            dof_sum += 2 * (left + right + 1) - 2 * (enable_a + enable_b)

            terms = history[n - TRACKER_DELAY] if n >= TRACKER_DELAY else start_terms
            result, _ = solve(sums, left, right, enable_a, enable_b, terms[0], terms[1])
            est_a = (to_estimate(result.level_a[0]), to_estimate(result.level_a[1]))
            est_b = (to_estimate(result.level_b[0]), to_estimate(result.level_b[1]))
            for est, level in ((est_a, result.level_a), (est_b, result.level_b)):
                for part in range(2):
                    if est[part] != rshift_round(level[part] * INV_SQRT2_Q15, 15 + FX):
                        saturated = True
            row = list(estimates[n])
            row[2 * group] = est_a
            row[2 * group + 1] = est_b
            estimates[n] = row

            if enable_a:
                power[0] = power[0] + ((power_sample(est_a) - power[0]) >> 3)
            if enable_b:
                power[1] = power[1] + ((power_sample(est_b) - power[1]) >> 3)
            history.append((regularization_term(setting, noise, power[0]),
                            regularization_term(setting, noise, power[1])))

    noise_saturated = False
    if dof_sum > 0:
        noise = noise_value(residual_sum, dof_sum)
        noise_saturated = noise == NOISE_MAX
        state.noise = noise
    return SymbolResult(estimates, state.noise, saturated, noise_saturated)


def h_word(results, pair):
    """528-bit H word of one cover-pair index from the four antennas' results."""
    word = 0
    for antenna in range(4):
        for port in range(4):
            real, imag = results[antenna].estimates[pair][port]
            field_value = ((imag & 0xFFFF) << 16) | (real & 0xFFFF)
            word |= field_value << (32 * (4 * antenna + port))
    noise = sum(result.noise for result in results) >> 2
    word |= noise << 512
    return word
