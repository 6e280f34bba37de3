# Tridiagonal solve of the eigensolver

from lanczos import fnorm

SIZE = 8
GUARD = 3
EXPONENT_BITS = 12          # registers of the solver
STORED_EXPONENT_BITS = 8    # words of the register file: sign, exponent, 23 mantissa bits
ZERO = (0, 0)
ONE = (1 << 23, -23)

BISECT_STEPS = 24
BOUND = (1 << 23, 12)                 # 2^35 bounds every eigenvalue of A in mantissa units
PIVOT_MIN = (1 << 23, -23)            # 1.0: pivots closer to zero are pushed to it
TINY_SHIFT = 40                       # a zero Sturm term becomes 2^-40 of the previous one
INVERSE_STEPS = 3
RSQRT_STEPS = 3
SEED_BITS = 8
START = [5, -7, 3, 8, -2, 6, -4, 1]   # inverse iteration start, irregular to meet every eigenvector
USABLE_FIRST = (1 << 23, 4)           # 2^27: the first eigenvalue must reach this
USABLE_RATIO_BITS = 14                # the second must reach 2^-14 of the first
WEIGHT_SHIFT = 44                     # Ritz weights s_k / sqrt(n_k) at 2^44 per unit


def check(value):
    m, e = value
    assert m == 0 or (1 << 23) <= abs(m) < (1 << 24)
    assert m == 0 or -(1 << (EXPONENT_BITS - 1)) <= e < (1 << (EXPONENT_BITS - 1)), value
    return value


def stored(value):
    """A value after a trip through the register file: exponents below the stored range flush to zero."""
    m, e = value
    bias = 1 << (STORED_EXPONENT_BITS - 1)
    if m == 0 or e + 23 < 1 - bias:
        return ZERO
    assert e + 23 < bias, value
    return value


def fneg(a):
    return (-a[0], a[1])


def fabs(a):
    return (abs(a[0]), a[1])


def fhalf(a):
    return (a[0], a[1] - 1) if a[0] else ZERO


def fscale(a, bits):
    return (a[0], a[1] + bits) if a[0] else ZERO


def falign(a, exponent):
    """Mantissa with GUARD extra bits at `exponent`, truncated toward zero."""
    if a[0] == 0:
        return 0
    distance = exponent - a[1]
    if distance > 26:
        return 0
    magnitude = (abs(a[0]) << GUARD) >> distance
    return magnitude if a[0] > 0 else -magnitude


def fadd(a, b):
    if a[0] == 0:
        return b
    if b[0] == 0:
        return a
    exponent = max(a[1], b[1])
    return check(fnorm(falign(a, exponent) + falign(b, exponent), exponent - GUARD))


def fsub(a, b):
    return fadd(a, fneg(b))


def fmul(a, b):
    if a[0] == 0 or b[0] == 0:
        return ZERO
    return check(fnorm(a[0] * b[0], a[1] + b[1]))


def fdiv(a, b):
    assert b[0] != 0
    if a[0] == 0:
        return ZERO
    quotient = (abs(a[0]) << 26) // abs(b[0])
    if (a[0] < 0) != (b[0] < 0):
        quotient = -quotient
    return check(fnorm(quotient, a[1] - b[1] - 26))


def fless(a, b):
    """Exact a < b."""
    low = min(a[1], b[1])
    return (a[0] << (a[1] - low)) < (b[0] << (b[1] - low))


def negative(a):
    return a[0] < 0


def to_fixed(value, point):
    """Integer value * 2^point, rounded half up."""
    m, e = value
    if m == 0:
        return 0
    shift = -(e + point)
    if shift <= 0:
        return m << (-shift)
    return (m + (1 << (shift - 1))) >> shift


def count_below(alpha, square, sigma):
    """Sturm count: eigenvalues of T below sigma, from the signs of the leading minors."""
    count = 0
    before = ZERO
    last = ONE
    for k in range(SIZE):
        term = fmul(fsub(alpha[k], sigma), last)
        if k > 0:
            term = fsub(term, fmul(square[k - 1], before))
        if term[0] == 0:
            term = (-(1 << 23) if last[0] > 0 else (1 << 23), last[1] - TINY_SHIFT)
        if negative(term) != negative(last):
            count += 1
        before = last
        last = term
    return count


def bisect(alpha, square, index):
    """Eigenvalue number `index` in ascending order."""
    low = fneg(BOUND)
    high = BOUND
    for _ in range(BISECT_STEPS):
        middle = fhalf(fadd(low, high))
        if count_below(alpha, square, middle) > index:
            high = middle
        else:
            low = middle
    return fhalf(fadd(low, high))


def dot(a, b):
    total = ZERO
    for k in range(SIZE):
        total = fadd(total, fmul(a[k], b[k]))
    return total


def orthogonalize(z, unit):
    projection = dot(z, unit)
    return [fsub(z[k], fmul(projection, unit[k])) for k in range(SIZE)]


def rescale(z):
    """Shift every exponent so that the largest one becomes zero."""
    exponents = [e for m, e in z if m]
    if not exponents:
        return z
    top = max(exponents)
    return [(m, e - top) if m else ZERO for m, e in z]


def clamp_pivot(t):
    if fless(fabs(t), PIVOT_MIN):
        return fneg(PIVOT_MIN) if t[0] <= 0 else PIVOT_MIN
    return t


def _rsqrt_seed(index):
    # 2^24 / sqrt(u) at the middle of u's interval, u = (8 + code + 0.5) / 8, doubled for an odd
    # exponent, normalized to [2^23, 2^24) with its extra shift; only the top SEED_BITS are kept
    from math import isqrt
    odd, code = divmod(index, 8)
    value = isqrt(((1 << 48) * 16) // ((17 + 2 * code) * (2 if odd else 1)))
    shift = 0
    while value < (1 << 23):
        value <<= 1
        shift += 1
    return (value >> (24 - SEED_BITS) << (24 - SEED_BITS), shift)


RSQRT_TABLE = [_rsqrt_seed(index) for index in range(16)]
THREE = (3 << 22, -22)


def frsqrt(a):
    """1/sqrt(a) for a > 0: a table seed on three mantissa bits and the exponent's parity,
    then Newton steps y (3 - a y^2) / 2."""
    m, e = a
    power = e + 23
    odd = power & 1
    index = 8 * odd + ((m >> 20) & 7)
    seed, extra = RSQRT_TABLE[index]
    y = (seed, -24 - extra - ((power - odd) >> 1))
    for _ in range(RSQRT_STEPS):
        y = fhalf(fmul(y, fsub(THREE, fmul(a, fmul(y, y)))))
    return y


def inputs(records):
    """alpha, beta^2 and 1/sqrt(n) as the solver forms them from the step records."""
    alpha = [stored(fnorm(r['d'], 6 - r['gain'])) for r in records]
    norms = [fnorm(r['n'], 0) for r in records]
    square = []
    for j in range(SIZE - 1):
        if records[j]['breakdown']:
            square.append(ZERO)
        else:
            square.append(stored(fscale(fdiv(norms[j + 1], norms[j]), 2 * records[j]['scale'])))
    roots = [stored(frsqrt(v)) for v in norms]
    return alpha, square, roots


def factor(alpha, square, sigma):
    """LDL^T of T - sigma I with the pivots pushed away from zero: 1/d_k and l_k = beta_k / d_k,
    as the register file keeps them."""
    inverse = []
    ratio = []
    beta_before = ZERO
    ratio_before = ZERO
    for k in range(SIZE):
        t = fsub(alpha[k], sigma)
        if k > 0:
            t = fsub(t, fmul(beta_before, ratio_before))
        pivot = fdiv(ONE, clamp_pivot(t))
        inverse.append(stored(pivot))
        if k < SIZE - 1:
            beta_before = fmul(square[k], frsqrt(square[k])) if square[k][0] else ZERO
            ratio_before = fmul(beta_before, pivot)
            ratio.append(stored(ratio_before))
    return inverse, ratio


def inverse_iteration(inverse, ratio, other):
    z = [fnorm(v, -3) for v in START]
    if other is not None:
        z = orthogonalize(z, other)
    for _ in range(INVERSE_STEPS):
        for k in range(1, SIZE):
            z[k] = fsub(z[k], fmul(ratio[k - 1], z[k - 1]))
        z[SIZE - 1] = fmul(z[SIZE - 1], inverse[SIZE - 1])
        for k in range(SIZE - 2, -1, -1):
            z[k] = fsub(fmul(z[k], inverse[k]), fmul(ratio[k], z[k + 1]))
        z = rescale(z)
        if other is not None:
            z = orthogonalize(z, other)
    return z


def solve_tridiagonal(records, layers):
    """Largest `layers` eigenpairs of T from the step records.

    Returns a list of (eigenvalue, usable, weights), the weights being -s_k / sqrt(n_k) at 2^44 per unit.
    """
    alpha, square, roots = inputs(records)
    results = []
    first_vector = None
    first_value = None
    for layer in range(layers):
        value = bisect(alpha, square, SIZE - 1 - layer)
        if layer == 0:
            usable = not fless(value, USABLE_FIRST)
            first_value = value
        else:
            usable = results[0][1] and not fless(value, (first_value[0], first_value[1] - USABLE_RATIO_BITS))
        weights = [0] * SIZE
        if usable:
            inverse, ratio = factor(alpha, square, value)
            z = inverse_iteration(inverse, ratio, first_vector)
            total = dot(z, z)
            usable = total[0] != 0
        if usable:
            unit = frsqrt(total)
            s = [fmul(v, unit) for v in z]
            if layer == 0:
                first_vector = [stored(v) for v in s]
            weights = [to_fixed(fneg(fmul(s[k], roots[k])), WEIGHT_SHIFT) for k in range(SIZE)]
        results.append((value, usable, weights))
    return results
