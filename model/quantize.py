# Report quantization

TAN_NUMERATOR = 106


def power(coefficient):
    i, q = coefficient
    return i * i + q * q


def strongest(coefficients):
    powers = [power(c) for c in coefficients]
    best = 0
    for k in range(1, len(powers)):
        if powers[k] > powers[best]:
            best = k
    return best, powers


def amplitude_code(p, p_max):
    for n in range(8):
        if p << (n + 1) >= p_max:
            return 7 - n
    return 0


def phase_code(x_i, x_q):
    big_x = abs(x_i)
    big_y = abs(x_q)
    if 256 * big_y <= TAN_NUMERATOR * big_x:
        return 0 if x_i >= 0 else 4
    if 256 * big_x <= TAN_NUMERATOR * big_y:
        return 2 if x_q > 0 else 6
    if x_i >= 0:
        return 1 if x_q >= 0 else 7
    return 3 if x_q >= 0 else 5


def quantize_layer(coefficients, zero=False):
    """coefficients: eight (I, Q); returns dict(strongest, zero, amplitude, phase)."""
    best, powers = strongest(coefficients)
    if zero or powers[best] == 0:
        return dict(strongest=0, zero=True, amplitude=[0] * 8, phase=[0] * 8)
    ref_i, ref_q = coefficients[best]
    amplitude = []
    phase = []
    for k, (i, q) in enumerate(coefficients):
        amplitude.append(amplitude_code(powers[k], powers[best]))
        x_i = i * ref_i + q * ref_q
        x_q = q * ref_i - i * ref_q
        phase.append(phase_code(x_i, x_q))
    return dict(strongest=best, zero=False, amplitude=amplitude, phase=phase)


def pack_layer(layer):
    """The 64-bit report field of a quantized layer."""
    value = layer["strongest"] | (int(layer["zero"]) << 3)
    for k in range(8):
        value |= layer["amplitude"][k] << (4 + 3 * k)
        value |= layer["phase"][k] << (28 + 3 * k)
    return value
