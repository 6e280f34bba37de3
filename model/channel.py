# Synthetic channels and a floating-point reference

import cmath
import math
import random

ANTENNAS = 4
PORTS = 32
PORTS_PER_POL = 16
SAMPLE_BITS = 16


def steering(direction, ports=PORTS_PER_POL):
    """Unit-modulus response of a uniform array of `ports` elements; direction in [-1, 1)."""
    return [cmath.exp(1j * math.pi * direction * n) for n in range(ports)]


def rb_samples(seed, paths, noise=0.0, scale=8000.0):
    """Samples of one RB: 4 x 32 complex integers of 16-bit I and Q.

    paths: list of (direction, (power_pol0, power_pol1), gain). Each path gets a random phase
    per antenna and polarization from `seed`; noise is the standard deviation per component,
    relative to `scale`.
    """
    rng = random.Random(seed)
    h = [[0j] * PORTS for _ in range(ANTENNAS)]
    for direction, powers, gain in paths:
        response = steering(direction)
        for a in range(ANTENNAS):
            for pol in range(2):
                phase = cmath.exp(2j * math.pi * rng.random())
                weight = gain * math.sqrt(powers[pol]) * phase
                for j in range(PORTS_PER_POL):
                    h[a][PORTS_PER_POL * pol + j] += weight * response[j]
    limit = (1 << (SAMPLE_BITS - 1)) - 1
    samples = []
    for a in range(ANTENNAS):
        row = []
        for r in range(PORTS):
            value = h[a][r] * scale + complex(rng.gauss(0, noise), rng.gauss(0, noise)) * scale
            i = max(-limit, min(limit, int(round(value.real))))
            q = max(-limit, min(limit, int(round(value.imag))))
            row.append((i, q))
        samples.append(row)
    return samples


def random_unitary(rng, size):
    """Columns of a random unitary matrix (Gram-Schmidt of Gaussian vectors)."""
    columns = []
    for _ in range(size):
        v = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) for _ in range(size)]
        for u in columns:
            p = sum(u[k].conjugate() * v[k] for k in range(size))
            v = [v[k] - p * u[k] for k in range(size)]
        norm = math.sqrt(sum(abs(x) ** 2 for x in v))
        columns.append([x / norm for x in v])
    return columns


def reduced_matrix(eigenvalues, seed, peak=1 << 44, vectors=None):
    """Integer 8 x 8 Hermitian matrix of (I, Q) with the given eigenvalues (relative), scaled so
    that its largest component is about `peak`. Returns (A, eigenvectors as columns)."""
    size = len(eigenvalues)
    rng = random.Random(seed)
    if vectors is None:
        vectors = random_unitary(rng, size)
    matrix = [[sum(eigenvalues[n] * vectors[n][r] * vectors[n][c].conjugate() for n in range(size))
               for c in range(size)] for r in range(size)]
    largest = max(max(abs(x.real), abs(x.imag)) for row in matrix for x in row)
    factor = peak / largest if largest else 0.0
    A = [[(int(round(x.real * factor)), int(round(x.imag * factor))) for x in row] for row in matrix]
    return A, vectors


def mirrored(A):
    """Complex matrix from the upper triangle and the real diagonal, as the eigensolver reads A."""
    size = len(A)
    out = [[0j] * size for _ in range(size)]
    for r in range(size):
        out[r][r] = complex(A[r][r][0], 0)
        for c in range(r + 1, size):
            out[r][c] = complex(*A[r][c])
            out[c][r] = out[r][c].conjugate()
    return out


def reference_eigh(A):
    """numpy's eigh of the mirrored matrix: eigenvalues and eigenvectors, largest first."""
    import numpy
    values, vectors = numpy.linalg.eigh(numpy.array(mirrored(A)))
    order = numpy.argsort(values)[::-1]
    return values[order], vectors[:, order]


def vector_error(coefficients, reference):
    """Sine of the angle between a layer's coefficients and a reference eigenvector."""
    u = [complex(i, q) for i, q in coefficients]
    norm_u = math.sqrt(sum(abs(x) ** 2 for x in u))
    norm_r = math.sqrt(sum(abs(complex(x)) ** 2 for x in reference))
    if norm_u == 0 or norm_r == 0:
        return 1.0
    overlap = abs(sum(complex(reference[k]).conjugate() * u[k] for k in range(len(u)))) / (norm_u * norm_r)
    return math.sqrt(max(0.0, 1.0 - overlap * overlap))


def subspace_error(coefficients, basis):
    """Sine of the angle between a layer and the span of several reference vectors."""
    u = [complex(i, q) for i, q in coefficients]
    norm_u = math.sqrt(sum(abs(x) ** 2 for x in u))
    if norm_u == 0:
        return 1.0
    inside = 0.0
    for vector in basis:
        inside += abs(sum(complex(vector[k]).conjugate() * u[k] for k in range(len(u)))) ** 2
    return math.sqrt(max(0.0, 1.0 - inside / norm_u ** 2))
