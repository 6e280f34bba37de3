# Tridiagonal solve of the eigensolver

from fixed import round_shift, saturate
from lanczos import fnorm

SIZE = 8
MANTISSA = 24
GUARD = 3
EXPONENT_BITS = 12
ZERO = (0, 0)
ONE = (1 << 23, -23)

BISECT_STEPS = 36
BOUND = (1 << 23, 12)                 # 2^35 bounds every eigenvalue of A in mantissa units
PIVOT_MIN = (1 << 23, -23)            # 1.0: pivots closer to zero are pushed to it
TINY_SHIFT = 40                       # a zero Sturm term becomes 2^-40 of the previous one
INVERSE_STEPS = 3
RSQRT_STEPS = 3
START = [5, -7, 3, 8, -2, 6, -4, 1]   # inverse iteration start, irregular to meet every eigenvector
USABLE_FIRST = (1 << 23, 4)           # 2^27: the first eigenvalue must reach this
USABLE_RATIO_BITS = 14                # the second must reach 2^-14 of the first


def check(value):
    m, e = value
    assert m == 0 or (1 << 23) <= abs(m) < (1 << 24)
    assert m == 0 or -(1 << (EXPONENT_BITS - 1)) <= e < (1 << (EXPONENT_BITS - 1)), value
    return value


def fneg(a):
    return (-a[0], a[1])


def fabs(a):
    return (abs(a[0]), a[1])


def fhalf(a):
    return (a[0], a[1] - 1) if a[0] else ZERO


def falign(a, exponent):
    """Mantissa with GUARD extra bits at `exponent`, truncated toward zero."""
    if a[0] == 0:
        return 0
    magnitude = (abs(a[0]) << GUARD) >> (exponent - a[1])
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


def inverse_iteration(alpha, beta, sigma, other):
    z = [fnorm(v, -3) for v in START]
    if other is not None:
        z = orthogonalize(z, other)
    for _ in range(INVERSE_STEPS):
        pivots = []
        ratios = []
        forward = []
        for k in range(SIZE):
            t = fsub(alpha[k], sigma)
            value = z[k]
            if k > 0:
                t = fsub(t, fmul(beta[k - 1], ratios[k - 1]))
                value = fsub(value, fmul(ratios[k - 1], forward[k - 1]))
            t = clamp_pivot(t)
            pivots.append(t)
            forward.append(value)
            if k < SIZE - 1:
                ratios.append(fdiv(beta[k], t))
        result = [ZERO] * SIZE
        result[SIZE - 1] = fdiv(forward[SIZE - 1], pivots[SIZE - 1])
        for k in range(SIZE - 2, -1, -1):
            result[k] = fsub(fdiv(forward[k], pivots[k]), fmul(ratios[k], result[k + 1]))
        z = rescale(result)
        if other is not None:
            z = orthogonalize(z, other)
    return z


def _rsqrt_seed(index):
    # 2^23 / sqrt(u) at the middle of u's interval: u = (8 + code + 0.5) / 8, doubled for an odd exponent
    odd, code = divmod(index, 8)
    numerator = (1 << 46) * 16
    denominator = (17 + 2 * code) * (2 if odd else 1)
    from math import isqrt
    return isqrt(numerator // denominator)


RSQRT_TABLE = [_rsqrt_seed(index) for index in range(16)]
THREE = (3 << 22, -22)


def frsqrt(a):
    """1/sqrt(a) for a > 0: a table seed on three mantissa bits and the exponent's parity,
    then Newton steps y (3 - a y^2) / 2."""
    m, e = a
    power = e + 23
    odd = power & 1
    index = 8 * odd + ((m >> 20) & 7)
    y = fnorm(RSQRT_TABLE[index], -23 - ((power - odd) >> 1))
    for _ in range(RSQRT_STEPS):
        y = fhalf(fmul(y, fsub(THREE, fmul(a, fmul(y, y)))))
    return y


def unit_scale(z):
    """Scale z to unit norm; None for a zero vector."""
    total = dot(z, z)
    if total[0] == 0:
        return None
    factor = frsqrt(total)
    return [fmul(v, factor) for v in z]


def to_fixed(value):
    """16-bit coefficient at 2^15 per unit."""
    m, e = value
    if m == 0:
        return 0
    shift = -(e + 15)
    return saturate(round_shift(m, shift), 16)


def solve_tridiagonal(alpha, square, layers):
    """Largest `layers` eigenpairs of T from its diagonal and squared off-diagonal.
    Returns a list of (eigenvalue, usable, s16)."""
    beta = [fmul(b, frsqrt(b)) if b[0] else ZERO for b in square]
    results = []
    first_vector = None
    first_value = None
    for layer in range(layers):
        value = bisect(alpha, square, SIZE - 1 - layer)
        if layer == 0:
            usable = not fless(value, USABLE_FIRST)
        else:
            usable = first_value is not None and not fless(value, (first_value[0], first_value[1] - USABLE_RATIO_BITS))
            usable = usable and results[0][1]
        vector = None
        if usable:
            z = inverse_iteration(alpha, beta, value, first_vector)
            vector = unit_scale(z)
            usable = vector is not None
        if layer == 0:
            first_vector = vector
            first_value = value
        results.append((value, usable, [to_fixed(v) for v in vector] if usable else [0] * SIZE))
    return results
