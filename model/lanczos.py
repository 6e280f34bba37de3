# Lanczos recursion of the eigensolver

from math import isqrt

from fixed import round_shift, saturate

SIZE = 8

# Block floating point
MANTISSA_BITS = 32          # A mantissas lie in +-(2^31 - 1), the largest at or above 2^30
PRODUCT_SHIFT = 21          # y = A x / 2^(21 - gain)
Y_TOP = 27                  # a gain brings the largest |y| into [2^23, 2^27)
MAX_GAIN = 20
COEF_SHIFT = 15             # inner products and the update run at 2^15 times the y scale
VECTOR_BITS = 16            # working vectors feed the lanes' 16-bit operand
START_VALUE = 1 << 14       # every entry of the fallback start vector

# Breakdown and restart
BREAKDOWN_BITS = 11         # w'' below 2^10 at the step's scale (16 bits under y's top)
ABSOLUTE_BITS = 8           # or below 2^7 at the scale of A
RESTART_SCALE = 1 << 26     # the unit vector of a restart
RESTART_COEF_SHIFT = 11     # conj(x_i[k]) * 2^26 / 2^15

# Reciprocal square root of n, for the written vectors
RSQRT_FRACTION = 20
RSQRT_STEPS = 2

# Reciprocal of n, for the coefficients
RECIPROCAL_STEPS = 3


def round_up(value, shift):
    """Add half and floor: the rounding of the step's sums, which costs no sign-dependent pass."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def bit_length_ones(value):
    """Bit length of the ones' complement magnitude, as the leading-zero count sees it."""
    return (~value if value < 0 else value).bit_length()


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    """a * conj(b), the lanes' product with mul_conj set."""
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def csum(values):
    return (sum(v[0] for v in values), sum(v[1] for v in values))


def cround(value, shift):
    return (round_up(value[0], shift), round_up(value[1], shift))


def fnorm(value, exponent):
    """Float (m, e) with |m| in [2^23, 2^24), truncated toward zero; (0, 0) for zero."""
    if value == 0:
        return (0, 0)
    magnitude = abs(value)
    shift = magnitude.bit_length() - 24
    if shift > 0:
        magnitude >>= shift
    else:
        magnitude <<= -shift
    return (magnitude if value > 0 else -magnitude, exponent + shift)


# Seed of 1/sqrt: index i covers m / 2^28 in [i/16, (i+1)/16), value 2^20 / sqrt(middle)
RSQRT_TABLE = [isqrt((1 << 45) // (2 * index + 1)) for index in range(16, 64)]

# Seed of 1/m for m / 2^33 in [1 + i/64, 1 + (i+1)/64), value 2^34 / middle
RECIPROCAL_TABLE = [((1 << 42) // (129 + 2 * index) + 1) >> 1 for index in range(64)]


def rsqrt(n):
    """Return (y, k) with 1/sqrt(n) = y * 2^(-34 - k) to about 2^-20; n lies in [2^28, 2^34)."""
    assert (1 << 28) <= n < (1 << 34)
    k = 0 if n < (1 << 30) else (1 if n < (1 << 32) else 2)
    m = n >> (2 * k)
    y = RSQRT_TABLE[(m >> 24) - 16]
    m20 = m >> 8
    for _ in range(RSQRT_STEPS):
        square = (y * y) >> RSQRT_FRACTION
        scaled = (m20 * square) >> RSQRT_FRACTION
        y = (y * ((3 << RSQRT_FRACTION) - scaled)) >> (RSQRT_FRACTION + 1)
    return y, k


def reciprocal(n):
    """Return (R, l) with 1/n = R * 2^(l - 67) to about 2^-33; n lies in [2^28, 2^34)."""
    assert (1 << 28) <= n < (1 << 34)
    l = 34 - n.bit_length()
    m = n << l
    R = RECIPROCAL_TABLE[(m >> 27) & 63]
    for _ in range(RECIPROCAL_STEPS):
        e = (m * R) >> 33
        R = (R * ((1 << 35) - e)) >> 34
    return R, l


def normalize_a(A):
    """Mirror the upper triangle and scale it to 32-bit mantissas.

    Returns (Am, shift) with A = Am * 2^shift, or (None, 0) for an all-zero matrix.
    """
    used = []
    for row in range(SIZE):
        used.append(A[row][row][0])
        for col in range(row + 1, SIZE):
            used.extend(A[row][col])
    if all(v == 0 for v in used):
        return None, 0
    shift = max(bit_length_ones(v) for v in used) - (MANTISSA_BITS - 1)

    def scale(v):
        return round_shift(v, shift) if shift > 0 else v << (-shift)

    Am = [[(0, 0)] * SIZE for _ in range(SIZE)]
    for row in range(SIZE):
        Am[row][row] = (scale(A[row][row][0]), 0)
        for col in range(row + 1, SIZE):
            entry = (scale(A[row][col][0]), scale(A[row][col][1]))
            Am[row][col] = entry
            Am[col][row] = (entry[0], -entry[1])
    return Am, shift


def normalize_vector(w):
    """Shift w so that its largest component lands in [2^14, 2^15 - 1]; also return the shift
    and the bit length of the largest component."""
    length = max(bit_length_ones(part) for v in w for part in v)
    shift = length - (VECTOR_BITS - 1)
    x = []
    for v in w:
        if shift > 0:
            x.append(tuple(saturate(round_up(part, shift), VECTOR_BITS) for part in v))
        else:
            x.append(tuple(part << (-shift) for part in v))
    return x, shift, length


def start_vector(Am):
    """Column of A with the largest diagonal entry (lowest index on a tie), normalized;
    all 2^14 when that column is zero."""
    diagonal = [Am[k][k][0] for k in range(SIZE)]
    column = diagonal.index(max(diagonal))
    x, _, length = normalize_vector([Am[row][column] for row in range(SIZE)])
    if length == 0:
        return [(START_VALUE, 0)] * SIZE
    return x


def update(y, basis, coefs, restart_index):
    """w'' = y - sum of coef_i x_i, at 2^15 times the y scale with the half added."""
    half = 1 << (COEF_SHIFT - 1)
    w = []
    for c in range(SIZE):
        if restart_index is None:
            acc_i = (y[c][0] << COEF_SHIFT) + half
            acc_q = (y[c][1] << COEF_SHIFT) + half
        else:
            acc_i = (RESTART_SCALE << COEF_SHIFT if c == restart_index else 0) + half
            acc_q = half
        for coef, x in zip(coefs, basis):
            p = cmul(coef, x[c])
            acc_i -= p[0]
            acc_q -= p[1]
        w.append((acc_i >> COEF_SHIFT, acc_q >> COEF_SHIFT))
    return w


def coefficients(g, inverse):
    """coef_i = g_i * 2^30 / n_i, rounded."""
    return [(round_up(gi[0] * Ri, 37 - li), round_up(gi[1] * Ri, 37 - li)) for gi, (Ri, li) in zip(g, inverse)]


def y_gain(y_full):
    """Extra bits (a multiple of 4 from 0 to 20) that bring the largest |y| near 2^27."""
    length = max(bit_length_ones(part) for v in y_full for part in v)
    return max(0, min(MAX_GAIN, 4 * ((Y_TOP + PRODUCT_SHIFT - length) // 4)))


def lanczos_run(A):
    """Run the recursion; return (records, written vectors, Am, shift) or None for an empty matrix."""
    Am, shift = normalize_a(A)
    if Am is None:
        return None

    x = start_vector(Am)
    basis = []                 # working vectors x_i, exactly as the lanes saw them
    inverse = []               # (R_i, l_i): 1/n_i
    written = []
    records = []
    restart_next = 0
    pending = None             # (scale exponent, R, l) of the step whose beta is still open

    for j in range(SIZE):
        n = sum(c[0] * c[0] + c[1] * c[1] for c in x)
        R, l = reciprocal(n)
        y_r, k = rsqrt(n)

        # beta^2 of the previous step: 2^(2 (21 - gain + sh)) n_j / n_(j-1)
        if pending is not None:
            scale, R_prev, l_prev = pending
            records[-1]['beta2'] = fnorm(n * R_prev, 2 * scale + l_prev - 67)
            pending = None

        # Matrix-vector product at the step's block exponent
        y_full = [csum([cmul(Am[t][c], x[c]) for c in range(SIZE)]) for t in range(SIZE)]
        gain = y_gain(y_full)
        y = [cround(v, PRODUCT_SHIFT - gain) for v in y_full]

        # Inner products with the written vectors and the working vector
        basis.append(x)
        inverse.append((R, l))
        g = [cround(csum([cmul_conj(y[c], v[c]) for c in range(SIZE)]), COEF_SHIFT) for v in basis]
        coefs = coefficients(g, inverse)

        # Unit basis vector for the register file
        vector = [tuple(saturate(round_up(part * y_r, 3 + k), 32) for part in c) for c in x]
        written.append(vector)

        record = dict(alpha=fnorm(coefs[-1][0], 6 - gain), beta2=(0, 0), breakdown=False,
                      restarts=[], vector=vector, gain=gain)
        records.append(record)
        if j == SIZE - 1:
            break

        # Update, breakdown test and normalization
        w = update(y, basis, coefs, None)
        x, norm_shift, length = normalize_vector(w)
        broken = length < BREAKDOWN_BITS or length - gain < ABSOLUTE_BITS
        while broken:
            # Restart from the next unit vector, orthogonalized against every written vector
            record['breakdown'] = True
            index = restart_next
            restart_next = (restart_next + 1) % SIZE
            record['restarts'].append(index)
            g = [(v[index][0] << RESTART_COEF_SHIFT, -v[index][1] << RESTART_COEF_SHIFT) for v in basis]
            w = update(None, basis, coefficients(g, inverse), index)
            x, norm_shift, length = normalize_vector(w)
            broken = length < BREAKDOWN_BITS
        if not record['breakdown']:
            pending = (PRODUCT_SHIFT - gain + norm_shift, R, l)
    return records, written, Am, shift


def lanczos_steps(A):
    """Per step: alpha and beta^2 as floats (m, e) in A mantissa units (beta^2 is 0 after a
    breakdown), the breakdown flag, the restart indices that followed, the step's gain and the
    written vector (8 x (I, Q), 32-bit, unit norm = 2^31). Empty for an all-zero matrix."""
    run = lanczos_run(A)
    if run is None:
        return []
    return run[0]
