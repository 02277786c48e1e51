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
LAMBDA_Q = 6
NOISE_MAX = 0xFFFF
EST_MIN = -32768
EST_MAX = 32767


# rounding and saturation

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


# window constants

DELTA_Q = 16
EXPLAINED_PRE_SHIFT = 20


@dataclass
class CutConstants:
    count: int
    res: int
    offset_sum: int
    spread: int
    delta: int
    inverse: dict


def _inverse_constant(value):
    """1/value as a 24-bit mantissa and a shift: 1/value ~ mantissa * 2**-shift."""
    shift = 0
    while (1 << shift) / value < (1 << 23):
        shift += 1
    return int(round((1 << shift) / value)), shift


def cut_constants(left, right):
    """Constants of a window cut.

    count is the pair count c, res the RE count N = 2c, offset_sum the sum of
    the pair offsets, spread c times the centred slope spread S, delta the
    step from the window's middle back to pair n in Q.DELTA_Q, and inverse the
    residual denominators' inverses for each group mask.
    """
    offsets = range(-left, right + 1)
    count = left + right + 1
    res = 2 * count
    offset_sum = sum(offsets)
    square_sum = sum(m * m for m in offsets)
    spread = 32 * (count * square_sum - offset_sum * offset_sum) + 2 * count * count
    delta = -int(round(4 * offset_sum * (1 << DELTA_Q) / count))
    inverse = {
        3: _inverse_constant(count * res * (spread - count * res)),
        1: _inverse_constant(res * count * spread),
        2: _inverse_constant(res * count * spread),
    }
    return CutConstants(count, res, offset_sum, spread, delta, inverse)


CUT_TABLE = {(left, right): cut_constants(left, right)
             for left in range(WINDOW_HALF + 1) for right in range(WINDOW_HALF + 1)
             if left + right >= 2}


def centred_sums(sums, constants, enable_a, enable_b):
    """b0, c*b1', b2, c*b3' of the window with the slope centred on its middle.

    A masked port's sums are set to zero.
    """
    zero = (0, 0)
    b0 = sums[0] if enable_a else zero
    b1 = sums[1] if enable_a else zero
    b2 = sums[2] if enable_b else zero
    b3 = sums[3] if enable_b else zero
    step = 4 * constants.offset_sum
    big1 = tuple(constants.count * b1[part] - step * b0[part] for part in range(2))
    big3 = tuple(constants.count * b3[part] - step * b2[part] for part in range(2))
    return b0, big1, b2, big3


# unregularized explained energy

def explained_energy(sums, left, right, mask):
    """Energy explained by the unregularized fit, b^H G^-1 b, in RE units squared.

    With the slope centred the normal matrix splits into two 2x2 blocks, so
    the quadratic form has a closed form over one constant denominator.
    """
    if mask == 0:
        return 0
    constants = CUT_TABLE[(left, right)]
    b0, big1, b2, big3 = centred_sums(sums, constants, mask & 1, mask >> 1)
    count = constants.count
    res = constants.res
    levels = b0[0] * b0[0] + b0[1] * b0[1] + b2[0] * b2[0] + b2[1] * b2[1]
    cross = b0[0] * big3[0] + b0[1] * big3[1] + big1[0] * b2[0] + big1[1] * b2[1]
    slopes = big1[0] * big1[0] + big1[1] * big1[1] + big3[0] * big3[0] + big3[1] * big3[1]
    numerator = count * constants.spread * levels + 2 * res * count * cross + res * slopes
    mantissa, shift = constants.inverse[mask]
    return ((numerator >> EXPLAINED_PRE_SHIFT) * mantissa) >> (shift - EXPLAINED_PRE_SHIFT)


# regularized solve

@dataclass
class SolveResult:
    level_a: tuple
    level_b: tuple


def block_solve(diag_x, diag_y, cross_x, cross_y, rhs_x, rhs_y):
    """Closed-form solve of [[diag_x, -cross_x], [-cross_y, diag_y]] [x; y] = [rhs_x; rhs_y].

    The matrix carries the regularization in Q.LAMBDA_Q, the right-hand sides
    are complex integers, and both solutions come out in Q.FX.
    """
    det = diag_x * diag_y - cross_x * cross_y
    mantissa, exponent = recip(det)
    shift = 15 + exponent - LAMBDA_Q - FX
    xs = []
    ys = []
    for part in range(2):
        num_x = diag_y * rhs_x[part] + cross_x * rhs_y[part]
        num_y = diag_x * rhs_y[part] + cross_y * rhs_x[part]
        xs.append(rshift_floor(num_x * mantissa, shift))
        ys.append(rshift_floor(num_y * mantissa, shift))
    return tuple(xs), tuple(ys)


def solve(sums, left, right, enable_a, enable_b, lambda_a, lambda_b):
    """Regularized joint solve of one group's window, levels in Q.FX of RE units.

    The slope of each port is centred on the window's middle, which splits the
    normal matrix into the blocks (level A, slope B) and (slope A, level B).
    Each block is solved in closed form over its determinant, and the levels
    are then moved from the window's middle back to pair n.
    """
    constants = CUT_TABLE[(left, right)]
    b0, big1, b2, big3 = centred_sums(sums, constants, enable_a, enable_b)
    count = constants.count
    unit = 1 << LAMBDA_Q
    level_diag = unit * constants.res
    slope_diag = unit * constants.spread
    cross = unit * constants.res if (enable_a and enable_b) else 0

    # block 1: level A, slope B (second row scaled by c)
    diag_la = level_diag + lambda_a if enable_a else unit
    diag_sb = slope_diag + count * lambda_b if enable_b else unit
    level_a_mid, slope_b = block_solve(diag_la, diag_sb, cross, count * cross, b0, big3)

    # block 2: slope A (first row scaled by c), level B
    diag_sa = slope_diag + count * lambda_a if enable_a else unit
    diag_lb = level_diag + lambda_b if enable_b else unit
    slope_a, level_b_mid = block_solve(diag_sa, diag_lb, count * cross, cross, big1, b2)

    # levels back at pair n
    levels_a = []
    levels_b = []
    for part in range(2):
        level_a = level_a_mid[part] + ((constants.delta * slope_a[part]) >> DELTA_Q)
        level_b = level_b_mid[part] + ((constants.delta * slope_b[part]) >> DELTA_Q)
        levels_a.append(level_a if enable_a else 0)
        levels_b.append(level_b if enable_b else 0)
    return SolveResult(tuple(levels_a), tuple(levels_b)), None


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
    """lambda in Q.LAMBDA_Q: setting * noise / max(power, noise), setting in UQ8.8."""
    if noise == 0:
        return 0
    floored = max(power, noise)
    mantissa, exponent = recip(floored)
    value = ((setting * noise) * mantissa) >> (15 + exponent + 2)
    return min(value, setting >> 2)


def noise_value(residual_sum, dof_sum):
    """Noise variance in units of 256 LSB squared, from d-domain residuals."""
    mantissa, exponent = recip(dof_sum)
    value = rshift_round((residual_sum >> 9) * mantissa, 15 + exponent)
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
            # residual on even pairs only: neighbouring windows share five of
            # their seven pairs, so the odd ones add little to the estimate
            if n % 2 == 0:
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
