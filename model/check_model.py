#!/usr/bin/env python3
"""Hold the fixed-point reference model against floating-point least squares.

    python3 model/check_model.py [--windows N] [--symbols N] [--seed N]
"""

import argparse
import cmath
import math
import random
import sys
from pathlib import Path

# keep the source tree free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))

import ce_model as model  # noqa: E402

# bounds
# Each figure is the error divided by its allowed error, so 1.0 is the limit.
# The allowed errors follow from the model's arithmetic, whose sums, products
# and numerators are exact integers, so only the reciprocal, the inverse
# constants and the shifts that floor or round can move a result.

# The reciprocal is one Newton step from a 7-bit table, about 2^-14 of the value,
# and inputs wider than 16 bits are truncated to 16, which adds up to 2^-15.
RECIP_RELATIVE = 2.0 ** -13

# Levels are compared before they are scaled and rounded to an estimate. The
# window's middle level and the slope each carry their own block's reciprocal
# error and a floor of 1/256 of a d unit, and the step back to pair n multiplies
# the slope's error by the distance u_c.
LEVEL_FLOOR = 1.0 / 256.0

# Explained energy: the pre-shift of the numerator loses up to 2^20 / D, with D
# the denominator of the cut and mask, the 24-bit inverse of D is within 2^-24
# of itself, and the final shift floors.
EXPLAINED_FLOOR = 1.0
EXPLAINED_PRE_SHIFT = 2.0 ** 20
EXPLAINED_RELATIVE = 2.0 ** -24

# Noise per symbol in units of 256 LSB squared: the explained-energy errors of
# the counted windows over 512 times the dof sum, the floor of the residual sum
# by 9 bits, the reciprocal of the dof sum and the final rounding. The SNR bands
# share the bound and are reported apart, because above 20 dB the residual of a
# window becomes small against the errors of its explained energy.
SYMBOL_LEVELS = (1000.0, 4000.0)
NOISE_ROUNDING = 0.5
NOISE_BANDS = ((0.0, 20.0), (20.0, 30.0), (30.0, 40.0))

# Regularization term in its Q.6 LSB: 1 LSB plus 2^-13.
LAMBDA_LSB = 1
LAMBDA_RELATIVE = 2.0 ** -13

# Start power: each part of b0 loses up to 6 bits before squaring, which moves
# the power by up to 182 / |b0| of itself, and the constant is rounded.
START_LSB = 1
START_B0 = 182.0
START_RELATIVE = 2.0 ** -13


class Worst:
    def __init__(self, name):
        self.name = name
        self.ratio = 0.0
        self.where = ""
        self.count = 0

    def add(self, error, allowed, where):
        self.count += 1
        if error / allowed > self.ratio:
            self.ratio = error / allowed
            self.where = where

    def report(self):
        state = "ok" if self.ratio <= 1.0 else "FAIL"
        print(f"{state:4s} {self.name:36s} {self.ratio:6.3f} of its bound over {self.count:6d}, worst at {self.where}")
        return self.ratio <= 1.0


# floating-point reference

def float_solve(rows, observations, ridge):
    """Least squares of complex observations on real regressor rows, with ridge terms."""
    size = len(rows[0])
    matrix = [[sum(row[i] * row[j] for row in rows) + (ridge[i] if i == j else 0.0) for j in range(size)]
              for i in range(size)]
    rhs = [sum(row[i] * value for row, value in zip(rows, observations)) for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda r: abs(matrix[r][col]))
        matrix[col], matrix[pivot] = matrix[pivot], matrix[col]
        rhs[col], rhs[pivot] = rhs[pivot], rhs[col]
        for r in range(col + 1, size):
            factor = matrix[r][col] / matrix[col][col]
            for c in range(col, size):
                matrix[r][c] -= factor * matrix[col][c]
            rhs[r] -= factor * rhs[col]
    solution = [0j] * size
    for r in reversed(range(size)):
        acc = rhs[r] - sum(matrix[r][c] * solution[c] for c in range(r + 1, size))
        solution[r] = acc / matrix[r][r]
    return solution


def window_centre(left, right):
    """Mean position of the window's REs, in subcarriers from the centre of pair n."""
    positions = [4 * m + side for m in range(-left, right + 1) for side in (-1, 1)]
    return sum(positions) / len(positions)


def window_design(pair_values, pair, left, right, enable_a, enable_b, centre=0.0):
    """Regressor rows and observations of a window, one row per RE.

    Pair n + m holds its two REs at 4m - 1 and 4m + 1 subcarriers from the
    centre of pair n, and each slope is measured from centre. Port B carries
    the cover -1 on the second RE.
    """
    rows = []
    observations = []
    for m in range(-left, right + 1):
        d0, d1 = pair_values[pair + m]
        for position, sign, value in ((4 * m - 1, 1, d0), (4 * m + 1, -1, d1)):
            offset = float(position) - centre
            row = []
            if enable_a:
                row += [1.0, offset]
            if enable_b:
                row += [float(sign), sign * offset]
            rows.append(row)
            observations.append(complex(value[0], value[1]))
    return rows, observations


def residual_float(rows, observations):
    solution = float_solve(rows, observations, [0.0] * len(rows[0]))
    total = 0.0
    for row, value in zip(rows, observations):
        fit = sum(coefficient * x for coefficient, x in zip(row, solution))
        total += abs(value - fit) ** 2
    return total


# random inputs

def random_channel(rng, level_range, slope_range=(0.0, 0.05)):
    """Level, slope and bend of one port, the level log-uniform in level_range (LSB).

    The slope per subcarrier is a share of the level drawn from slope_range.
    """
    level = math.exp(rng.uniform(math.log(level_range[0]), math.log(level_range[1])))
    phase = rng.uniform(-math.pi, math.pi)
    slope = level * rng.uniform(*slope_range) * complex(math.cos(phase), math.sin(phase))
    bend = level * rng.uniform(0.0, 0.002)
    start = complex(level * math.cos(phase), level * math.sin(phase))
    return lambda k: start + slope * k + bend * k * k


def random_paths(rng, level_range):
    """Three paths within 60 ns of the FFT timing, for a whole symbol."""
    level = math.exp(rng.uniform(math.log(level_range[0]), math.log(level_range[1])))
    paths = []
    for _ in range(3):
        gain = complex(rng.gauss(0, 1), rng.gauss(0, 1)) * level / math.sqrt(6.0)
        paths.append((gain, rng.uniform(-60e-9, 60e-9)))
    return lambda k: sum(gain * cmath.exp(-2j * math.pi * 30e3 * delay * k) for gain, delay in paths)


def random_symbol(rng, pairs, values, level_range=(16.0, 16384.0), snr_range=(-10.0, 80.0), make=random_channel,
                  mask=0xF):
    """16-bit REs of random channels over the given sequence values, silent where mask is 0."""
    channels = [make(rng, level_range) if (mask >> port) & 1 else (lambda k: 0j) for port in range(4)]
    level = math.sqrt(sum(abs(channel(0)) ** 2 for channel in channels) / bin(mask).count("1"))
    sigma = level / math.sqrt(2.0) * 10.0 ** (-rng.uniform(*snr_range) / 20.0)
    res = []
    for k in range(4 * pairs):
        group = k & 1
        sign = -1 if (k >> 1) & 1 else 1
        a = 1 - 2 * values[k >> 1][0]
        b = 1 - 2 * values[k >> 1][1]
        clean = (channels[2 * group](k) + sign * channels[2 * group + 1](k)) * complex(a, b) / math.sqrt(2.0)
        noisy = clean + complex(rng.gauss(0, sigma), rng.gauss(0, sigma))
        res.append((model.sat(int(round(noisy.real)), 16), model.sat(int(round(noisy.imag)), 16)))
    return res


def descrambled_pairs(res, values, group):
    d = [model.descramble(res[k], values[k >> 1]) for k in range(len(res))]
    return [(d[4 * n + group], d[4 * n + 2 + group]) for n in range(len(res) // 4)]


# checks

def check_recip(rng, figures):
    inputs = list(range(1, 1 << 16)) + [rng.randrange(1 << 16, 1 << 48) for _ in range(20000)]
    for value in inputs:
        mantissa, exponent = model.recip(value)
        error = abs(mantissa * value / 2.0 ** (15 + exponent) - 1.0)
        figures["recip"].add(error, RECIP_RELATIVE, f"value {value} error {error:.2e}")


def explained_allowance(left, right, mask, explained):
    mantissa, shift = model.CUT_TABLE[(left, right)].inverse[mask]
    return EXPLAINED_FLOOR + EXPLAINED_PRE_SHIFT * mantissa / 2.0 ** shift + EXPLAINED_RELATIVE * explained


def steep_channel(rng, level_range):
    return random_channel(rng, level_range, (0.03, 0.05))


def check_windows(rng, count, figures):
    cuts = [(left, right) for left in range(4) for right in range(4) if left + right >= 2]
    edges = [(left, right) for left, right in cuts if left == 0 or right == 0]
    for trial in range(count):
        # Every eighth window is cut at the allocation edge, under a steep channel and a strong
        # regularization, where the step back to pair n multiplies the slope's error most.
        steep = trial % 8 == 7
        if steep:
            left, right = rng.choice(edges)
        elif trial < 4 * len(cuts):
            left, right = cuts[trial % len(cuts)]
        else:
            left, right = rng.choice(cuts + [(3, 3)] * 8)
        pairs = left + right + 1
        mask = rng.randint(1, 3)
        enable_a = mask & 1
        enable_b = mask >> 1
        group = rng.getrandbits(1)
        values = [(rng.getrandbits(1), rng.getrandbits(1)) for _ in range(2 * pairs)]
        res = random_symbol(rng, pairs, values, make=steep_channel if steep else random_channel)
        pair_values = descrambled_pairs(res, values, group)
        sums, energy, cut_left, cut_right = model.window_sums(pair_values, left, pairs)
        assert (cut_left, cut_right) == (left, right)
        where = f"cut {left},{right} mask {mask:02b}"

        # regularized solve, slopes from the window's middle
        if steep:
            lambdas = [rng.randrange(8192, 16384) for _ in range(2)]
        else:
            lambdas = [0 if rng.random() < 0.25 else int(math.exp(rng.uniform(0.0, math.log(16383.0))))
                       for _ in range(2)]
        result, _ = model.solve(sums, left, right, enable_a, enable_b, lambdas[0], lambdas[1])
        centre = window_centre(left, right)
        rows, observations = window_design(pair_values, left, left, right, enable_a, enable_b, centre)
        ridge = []
        if enable_a:
            ridge += [lambdas[0] / 64.0] * 2
        if enable_b:
            ridge += [lambdas[1] / 64.0] * 2
        solution = float_solve(rows, observations, ridge)
        fits = []
        if enable_a:
            fits.append((result.level_a, solution[0], solution[1]))
        if enable_b:
            column = 2 if enable_a else 0
            fits.append((result.level_b, solution[column], solution[column + 1]))
        if steep:
            figure = figures["estimate steep"]
        else:
            figure = figures["estimate full" if (left, right) == (3, 3) else "estimate cut"]
        for fixed, middle, slope in fits:
            exact = middle - centre * slope
            for part, take in ((0, lambda z: z.real), (1, lambda z: z.imag)):
                allowed = (LEVEL_FLOOR * (1.0 + abs(centre))
                           + RECIP_RELATIVE * (abs(take(middle)) + abs(centre * take(slope)))) / math.sqrt(2.0)
                error = abs(fixed[part] / 256.0 - take(exact)) / math.sqrt(2.0)
                figure.add(error, allowed, f"{where} lambda {lambdas}, {error:.4f} of {allowed:.4f} LSB")

        # unregularized explained energy
        rows, observations = window_design(pair_values, left, left, right, enable_a, enable_b)
        explained = model.explained_energy(sums, left, right, mask)
        exact_explained = energy - residual_float(rows, observations)
        error = abs(explained - exact_explained)
        figures["explained"].add(error, explained_allowance(left, right, mask, exact_explained),
                                 f"{where}, {error:.0f} of {energy}")

        # regularization term
        setting = rng.randrange(0, 1 << 16)
        noise = rng.randrange(1, 1 << 16)
        power = int(math.exp(rng.uniform(0.0, math.log(float(1 << 27)))))
        term = model.regularization_term(setting, noise, power)
        exact_term = min(setting / 256.0 * noise / max(power, noise) * 64.0, setting >> 2)
        figures["lambda"].add(abs(term - exact_term), LAMBDA_LSB + LAMBDA_RELATIVE * exact_term,
                              f"setting {setting} noise {noise} power {power}, {term} for {exact_term:.2f}")

        # start power, as if this were the first window of a symbol
        b0 = sums[0] if rng.getrandbits(1) else sums[2]
        magnitude = abs(complex(*b0))
        start = model.start_power(b0, pairs)
        exact_start = magnitude ** 2 / (2 * pairs) ** 2 / 512.0
        if magnitude > 0:
            allowed = START_LSB + exact_start * (START_B0 / magnitude + START_RELATIVE)
            figures["start"].add(abs(start - exact_start), allowed,
                                 f"b0 {b0} pairs {pairs}, {start} for {exact_start:.1f}")


def float_noise(res, values, prb_count, mask):
    """Noise of the even windows of the enabled groups, and the error its arithmetic allows."""
    residual = 0.0
    dof = 0
    allowance = 0.0
    for group in range(2):
        enable_a = (mask >> (2 * group)) & 1
        enable_b = (mask >> (2 * group + 1)) & 1
        if not (enable_a or enable_b):
            continue
        pair_values = descrambled_pairs(res, values, group)
        pairs = 3 * prb_count
        for n in range(0, pairs, 2):
            left, right = model.cut(n, pairs)
            rows, observations = window_design(pair_values, n, left, right, enable_a, enable_b)
            window_residual = residual_float(rows, observations)
            energy = sum(abs(value) ** 2 for value in observations)
            residual += window_residual
            dof += 2 * (left + right + 1) - 2 * (enable_a + enable_b)
            allowance += explained_allowance(left, right, enable_a | (enable_b << 1), energy - window_residual)
    exact = residual / dof / 512.0
    allowed = NOISE_ROUNDING + RECIP_RELATIVE * exact + (1.0 + RECIP_RELATIVE) * (allowance / 512.0 + 1.0) / dof
    return exact, allowed


def check_symbols(rng, count, figures):
    for trial in range(count):
        low, high = NOISE_BANDS[trial % len(NOISE_BANDS)]
        prb_count = rng.choice((1, 2, 3, 4, 6, 8))
        mask = rng.randint(1, 15)
        seed = rng.getrandbits(31)
        values = model.sequence_values(seed, 6 * prb_count)
        res = random_symbol(rng, 3 * prb_count, values, SYMBOL_LEVELS, (low, high), random_paths, mask)
        result = model.process_symbol(model.AntennaState(), res, seed, prb_count, mask, 0x100)
        exact, allowed = float_noise(res, values, prb_count, mask)
        if exact >= model.NOISE_MAX:
            continue
        figures[f"noise {low:.0f} to {high:.0f} dB"].add(
            abs(result.noise - exact), allowed,
            f"P {prb_count} mask {mask:04b}, {result.noise} for {exact:.2f} in {allowed:.2f}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--windows", type=int, default=20000)
    parser.add_argument("--symbols", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    figures = {
        "recip": Worst("reciprocal"),
        "estimate full": Worst("estimate, full window"),
        "estimate cut": Worst("estimate, cut window"),
        "estimate steep": Worst("estimate, steep edge window"),
        "explained": Worst("explained energy"),
        "lambda": Worst("regularization term"),
        "start": Worst("start power"),
    }
    for low, high in NOISE_BANDS:
        figures[f"noise {low:.0f} to {high:.0f} dB"] = Worst(f"symbol noise, SNR {low:.0f} to {high:.0f} dB")
    check_recip(rng, figures)
    check_windows(rng, arguments.windows, figures)
    check_symbols(rng, arguments.symbols, figures)

    passed = all([figure.report() for figure in figures.values()])
    print("model within its bounds" if passed else "model outside its bounds")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
