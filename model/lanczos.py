# Lanczos recursion of the eigensolver

from fixed import saturate

SIZE = 8

# Packed entries of A in the register file
PACKED_TOP = 28             # I and Q floored to 30-bit mantissas below 2^28
MANTISSA_BITS = 32          # A mantissas lie in +-(2^31 - 1), the largest near 2^31

# Block floating point of the step
PRODUCT_SHIFT = 21          # y = A x / 2^(21 - gain)
Y_TOP = 27                  # a gain brings the largest |y| into [2^23, 2^27)
MAX_GAIN = 20
COEF_SHIFT = 15             # inner products and the update run at 2^15 times the y scale
VECTOR_BITS = 16            # working vectors feed the lanes' 16-bit operand
UNIT_Y = 1 << 26            # y of a restart slot: the unit vector
RECIPROCAL_BITS = 56        # R = (2^56 - 1) // n
COEF_ROUND = 26             # d = (h R + 2^25) >> 26 = h 2^30 / n

# Breakdown, second pass and restart
BREAKDOWN_BITS = 11         # w'' below 2^10 at the step's scale (16 bits under y's top)
ABSOLUTE_BITS = 4           # or below 2^3 at the scale of A
RESTART_BITS = 22           # one of any 8 unit vectors keeps a component of 2^22.5 against its 2^26
REPEAT_Y_SHIFT = 11         # the second pass orthogonalizes x 2^11, at the scale of a restart's unit vector


def round_up(value, shift):
    """Add half and floor: the rounding of the solver's sums, which costs no sign-dependent pass."""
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


def pack_entry(i, q):
    """Entry of A as the register file holds it: I and Q floored to 30 bits at a shared even shift."""
    length = max(bit_length_ones(i), bit_length_ones(q))
    code = max(0, (length - PACKED_TOP + 1) // 2)
    return (i >> (2 * code), q >> (2 * code), code)


def unpack_entry(packed, shift):
    """Mantissas of one entry at the block shift of A, floored and saturated."""
    i, q, code = packed
    distance = shift - 2 * code
    if distance >= 0:
        return (saturate(i >> distance, MANTISSA_BITS), saturate(q >> distance, MANTISSA_BITS))
    return (saturate(i << -distance, MANTISSA_BITS), saturate(q << -distance, MANTISSA_BITS))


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
    Am = [[(0, 0)] * SIZE for _ in range(SIZE)]
    for row in range(SIZE):
        Am[row][row] = (unpack_entry(pack_entry(A[row][row][0], 0), shift)[0], 0)
        for col in range(row + 1, SIZE):
            entry = unpack_entry(pack_entry(*A[row][col]), shift)
            Am[row][col] = entry
            Am[col][row] = (entry[0], -entry[1])
    return Am, shift


def y_gain(y_full):
    """Extra bits (a multiple of 4 from 0 to 20) that bring the largest |y| near 2^27."""
    length = max(bit_length_ones(part) for v in y_full for part in v)
    return max(0, min(MAX_GAIN, 4 * ((Y_TOP + PRODUCT_SHIFT - length) // 4)))


def reciprocal(n):
    """R with 1/n = R 2^-56, floored; n lies in [2^28, 2^34)."""
    assert (1 << 28) <= n < (1 << 34)
    return ((1 << RECIPROCAL_BITS) - 1) // n


def slot(y, basis, inverse):
    """One pass of inner products and update against the vectors in `basis`.

    y is at the step's scale; returns the coefficients and the update sums acc = y 2^15 - sum d x.
    """
    coefs = []
    for x, R in zip(basis, inverse):
        g = [0, 0]
        for c in range(SIZE):
            p = cmul_conj(y[c], x[c])
            g[0] += p[0]
            g[1] += p[1]
        h = (round_up(g[0], COEF_SHIFT), round_up(g[1], COEF_SHIFT))
        coefs.append(tuple((part * R + (1 << (COEF_ROUND - 1))) >> COEF_ROUND for part in h))
    acc = []
    for c in range(SIZE):
        acc_i = y[c][0] << COEF_SHIFT
        acc_q = y[c][1] << COEF_SHIFT
        for d, x in zip(coefs, basis):
            p = cmul(d, x[c])
            acc_i -= p[0]
            acc_q -= p[1]
        acc.append((acc_i, acc_q))
    return coefs, acc


def normalize(acc):
    """Next vector from the update sums: shift so that the largest component lands in
    [2^14, 2^15 - 1], rounding half up. Also returns the shift and w'' 's bit length."""
    length = max(bit_length_ones(part) for v in acc for part in v)
    shift = length - (VECTOR_BITS - 1)
    x = [tuple(saturate(round_up(part, shift), VECTOR_BITS) for part in v) for v in acc]
    return x, shift, max(0, length - COEF_SHIFT)


def second_pass(x, basis, inverse):
    """Orthogonalize a normalized vector once more; return the new vector, its shift and bit length."""
    y = [(part[0] << REPEAT_Y_SHIFT, part[1] << REPEAT_Y_SHIFT) for part in x]
    _, acc = slot(y, basis, inverse)
    return normalize(acc)


def effective_length(first, second):
    """Bit length of w'' after a second pass, at the scale of the first pass."""
    return first + second - (REPEAT_Y_SHIFT + COEF_SHIFT)


def lanczos_run(A):
    """Run the recursion; return (records, written vectors, Am, shift) or None for an empty matrix.

    The written vectors are the working vectors x_i exactly as the lanes saw them, with n_i.
    """
    Am, shift = normalize_a(A)
    if Am is None:
        return None

    # Start slot: one matrix product from 2^14 at the largest diagonal entry of A as loaded
    diagonal = [A[k][k][0] for k in range(SIZE)]
    column = diagonal.index(max(diagonal))
    x = [(1 << 14, 0) if c == column else (0, 0) for c in range(SIZE)]
    y_full = [(sum(cmul(Am[t][c], x[c])[0] for c in range(SIZE)),
               sum(cmul(Am[t][c], x[c])[1] for c in range(SIZE))) for t in range(SIZE)]
    gain = y_gain(y_full)
    acc = [(v[0] >> (PRODUCT_SHIFT - gain) << COEF_SHIFT, v[1] >> (PRODUCT_SHIFT - gain) << COEF_SHIFT)
           for v in y_full]
    x, _, length = normalize(acc)
    restart_next = 0
    restarts = []
    repeats = 0
    broken = length < BREAKDOWN_BITS or length - gain < ABSOLUTE_BITS

    basis = []                 # x_i, exactly as the lanes saw them
    inverse = []               # R_i
    records = []
    while True:
        # Restart from the next unit vector, orthogonalized against every written vector
        while broken:
            index = restart_next
            restart_next = (restart_next + 1) % SIZE
            restarts.append(index)
            y = [(UNIT_Y if c == index else 0, 0) for c in range(SIZE)]
            _, acc = slot(y, basis, inverse)
            x, _, length = normalize(acc)
            broken = length < RESTART_BITS
            if not broken:
                repeats += 1
                x, _, second = second_pass(x, basis, inverse)
                broken = effective_length(length, second) < RESTART_BITS
        if records:
            records[-1]['restarts'] = restarts
            records[-1]['repeats'] = repeats
        else:
            start_restarts = restarts
            start_repeats = repeats
        restarts = []
        repeats = 0
        j = len(records)

        # Norm and reciprocal
        n = sum(c[0] * c[0] + c[1] * c[1] for c in x)
        R = reciprocal(n)

        # Matrix-vector product at the step's block exponent
        y_full = [(sum(cmul(Am[t][c], x[c])[0] for c in range(SIZE)),
                   sum(cmul(Am[t][c], x[c])[1] for c in range(SIZE))) for t in range(SIZE)]
        gain = y_gain(y_full)
        y = [(v[0] >> (PRODUCT_SHIFT - gain), v[1] >> (PRODUCT_SHIFT - gain)) for v in y_full]

        # Inner products and update against the written vectors and the working vector
        basis.append(x)
        inverse.append(R)
        coefs, acc = slot(y, basis, inverse)
        record = dict(d=coefs[-1][0], gain=gain, n=n, scale=0, breakdown=False, restarts=[], repeats=0, vector=x)
        if j == 0:
            record['start_restarts'] = start_restarts
            record['start_repeats'] = start_repeats
        records.append(record)
        if j == SIZE - 1:
            break

        # Test breakdown and normalize. One pass leaves w'' off the written vectors by about
        # 2^-15 |y| / |w''|, so every w'' that lies below y gets a second pass.
        x, norm_shift, length = normalize(acc)
        broken = length < BREAKDOWN_BITS or length - gain < ABSOLUTE_BITS
        y_length = max(bit_length_ones(part) for v in y for part in v)
        if not broken and length < y_length:
            repeats += 1
            x, second_shift, second = second_pass(x, basis, inverse)
            length = effective_length(length, second)
            norm_shift = effective_length(norm_shift, second_shift)
            broken = length < BREAKDOWN_BITS or length - gain < ABSOLUTE_BITS
        record['breakdown'] = broken
        record['scale'] = PRODUCT_SHIFT - gain + norm_shift - COEF_SHIFT
    return records, basis, Am, shift


def lanczos_steps(A):
    """Per step: the working vector's coefficient d (real part), the gain, n = |x|^2, the scale of
    beta^2, the breakdown flag, the restart indices and the number of second passes that followed,
    and the working vector. Empty for an all-zero matrix."""
    run = lanczos_run(A)
    if run is None:
        return []
    return run[0]
