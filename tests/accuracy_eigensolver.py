#!/usr/bin/env python3
"""Eigenvector accuracy of the eigensolver model against numpy's eigh."""

import argparse
import math
import os
import random
import statistics
import sys
import time

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import channel  # noqa: E402
from eigensolver import solve_details  # noqa: E402

NOISE = 1e-6     # every unused eigenvalue, -60 dB
NORM_LIMIT = 2.0 ** -10    # 16-bit rounding moves |u| by less than 2^-12
GAP = 0.01       # draws whose first three eigenvalues lie closer, relative to the first, are drawn again
CASES = [
    # name, eigenvalues relative to the first, layer 2 expected usable, compare layers as a subspace
    ('single path', [1.0], False, False),
    ('two paths', [1.0, 0.5], True, False),
    ('rank 2, equal', [1.0, 1.0], True, True),
    ('ratio 20 dB', [1.0, 1e-2], True, False),
    ('ratio 30 dB', [1.0, 1e-3], True, False),
    ('ratio 40 dB', [1.0, 1e-4], True, False),
]


def spectrum(values):
    return values + [NOISE] * (8 - len(values))


def norm_error(layer):
    """Distance of |u| from one, with u the coefficients at their exponent; 1 for an exponent
    outside -1 to 1."""
    if layer['exponent'] not in (-1, 0, 1):
        return 1.0
    norm = math.sqrt(sum(i * i + q * q for i, q in layer['coef'])) * 2.0 ** (layer['exponent'] - 15)
    return abs(norm - 1)


def measure(matrices, expect_second, subspace, limit):
    """Errors of both layers over the matrices, and the number of matrices that break a limit."""
    errors = [[], []]
    eigen_errors = [[], []]
    norm_errors = []
    zeros = [0, 0]
    failing = 0
    for A in matrices:
        layers, details = solve_details(A, 1)
        reference, vectors = channel.reference_eigh(A)
        bad = False
        for k in range(2):
            if layers[k]['zero']:
                zeros[k] += 1
                bad |= k == 0 or expect_second
                continue
            bad |= k == 1 and not expect_second
            if subspace:
                error = channel.subspace_error(layers[k]['coef'], [vectors[:, 0], vectors[:, 1]])
            else:
                error = channel.vector_error(layers[k]['coef'], vectors[:, k])
            errors[k].append(error)
            norm_errors.append(norm_error(layers[k]))
            bad |= error > limit or norm_errors[-1] > NORM_LIMIT
            m, e = details['pairs'][k][0]
            value = m * 2.0 ** (e + details['shift'])
            eigen_errors[k].append(abs(value - reference[k]) / reference[0])
        failing += bad
    return errors, eigen_errors, norm_errors, zeros, failing


def drawn(rng):
    """An eigenvalue from -25 to -5 dB below the first."""
    return 10 ** rng.uniform(-2.5, -0.5)


def polarized(rng, coupling):
    """Two eigenvalues on each polarization, the first polarization the stronger. Every
    eigenvector puts `coupling` of its power on the other polarization before the set is made
    orthonormal again."""
    columns = []
    for pol in range(2):
        for vector in channel.random_unitary(rng, 4):
            column = numpy.zeros(8, complex)
            column[4 * pol:4 * pol + 4] = vector
            leak = [complex(rng.gauss(0, 1), rng.gauss(0, 1)) / math.sqrt(8) for _ in range(4)]
            column[4 * (1 - pol):4 * (1 - pol) + 4] = math.sqrt(coupling) * numpy.array(leak)
            columns.append(column)
    basis, _ = numpy.linalg.qr(numpy.array(columns).T)
    weaker = rng.uniform(0.1, 1)
    values = [1.0, drawn(rng), NOISE, NOISE, weaker, weaker * drawn(rng), NOISE, NOISE]
    return values, [basis[:, k] for k in range(8)]


def spread(rng):
    """Rank 6 with random eigenvectors."""
    values = [1.0] + [drawn(rng) for _ in range(5)] + [NOISE, NOISE]
    return values, channel.random_unitary(rng, 8)


CLASSES = [
    # name, eigenvalues and eigenvectors from a generator
    ('uncoupled polarizations', lambda rng: polarized(rng, 0.0)),
    ('polarizations at -40 dB', lambda rng: polarized(rng, 1e-4)),
    ('polarizations at -60 dB', lambda rng: polarized(rng, 1e-6)),
    ('spread, rank 6', spread),
]


def draw(build, count):
    """`count` matrices of a class whose first three eigenvalues are at least GAP apart, and the
    number of draws that were drawn again."""
    matrices = []
    seed = 0
    while len(matrices) < count:
        values, vectors = build(random.Random(seed))
        seed += 1
        ordered = sorted(values, reverse=True)
        if min(ordered[0] - ordered[1], ordered[1] - ordered[2]) >= GAP * ordered[0]:
            matrices.append(channel.reduced_matrix(values, seed, vectors=vectors)[0])
    return matrices, seed - count


def outer_sum(vectors, scale):
    A = [[(0, 0)] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(8):
            value = sum(v[r] * v[c] for v in vectors) * scale
            A[r][c] = (int(value), 0)
    return A


def fixed_case(vectors, scale, expect_second):
    """Layers of a rank-1 or rank-2 matrix with integer eigenvectors, against their span."""
    A = outer_sum(vectors, scale)
    layers, _ = solve_details(A, 1)
    norms = [sum(x * x for x in v) ** 0.5 for v in vectors]
    span = [[x / n for x in v] for v, n in zip(vectors, norms)]
    errors = []
    norm_errors = []
    wrong_zero = 0
    for k in range(2):
        if layers[k]['zero'] != (k == 1 and not expect_second):
            wrong_zero += 1
        if not layers[k]['zero']:
            errors.append(channel.subspace_error(layers[k]['coef'], span))
            norm_errors.append(norm_error(layers[k]))
    return errors, norm_errors, [int(layer['zero']) for layer in layers], wrong_zero


FIXED_CASES = [
    # name, eigenvectors, scale, layer 2 expected usable
    ('rank 1, 8 1 8 2', [[8, 1, 8, 2, 0, 0, 0, 0]], 1 << 37, False),
    ('equal, b1 b2', [[-2, -2, -1, 4, 1, 0, -8, -4], [-5, -6, -3, 3, -1, 3, 4, 1]], 1 << 39, True),
]


def empty_case():
    A = [[(0, 0)] * 8 for _ in range(8)]
    layers, _ = solve_details(A, 1)
    return all(layer['zero'] and layer['exponent'] == 0 and all(c == (0, 0) for c in layer['coef'])
               for layer in layers)


def cell(values):
    if not values:
        return '-'
    return '%.1e / %.1e' % (statistics.median(values), max(values))


def largest(values):
    return '%.1e' % max(values) if values else '-'


def print_row(row, rst):
    name, count, first, second, eigenvalue, norm, zeros, failing = row
    if rst:
        empty = [zeros[k] == count for k in range(2)]
        print('   * - %s' % (name[0].upper() + name[1:]))
        for text, zero in ((first, empty[0]), (second, empty[1]), (eigenvalue, False), (norm, False)):
            print('     - %s' % ('zero layer' if zero and text == '-' else text))
        print('     - %d / %d' % zeros)
    else:
        print('%-24s %8d  %-19s %-19s %-19s %-8s %d / %d  %s' % (
            name, count, first, second, eigenvalue, norm, zeros[0], zeros[1],
            'FAIL, %d matrices' % failing if failing else 'ok'), flush=True)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seeds', type=int, default=25, help='matrices of each row of given eigenvalues')
    parser.add_argument('--draws', type=int, default=300, help='matrices of each channel class')
    parser.add_argument('--limit', type=float, default=1e-3,
                        help='largest eigenvector error (sine of the angle) that passes')
    parser.add_argument('--rst', action='store_true', help='print the rows as a list-table of the specification')
    arguments = parser.parse_args()

    began = time.time()
    if arguments.rst:
        print('   * - Case\n     - Layer 1 sine error\n     - Layer 2 sine error\n'
              '     - Eigenvalue 2 error (of ``lambda_1``)\n     - Norm error (largest)\n     - Zero layers')
    else:
        print('%-24s %8s  %-19s %-19s %-19s %-8s %s' % ('case', 'matrices', 'layer 1 sin error', 'layer 2 sin error',
                                                       'eigenvalue 2 error', 'norm', 'zero layers'))
    passed = 0
    failed = 0
    matrices_run = 0
    redrawn = []
    rows = [(name, [channel.reduced_matrix(spectrum(values), seed)[0] for seed in range(arguments.seeds)],
             expect_second, subspace) for name, values, expect_second, subspace in CASES]
    for name, build in CLASSES:
        matrices, again = draw(build, arguments.draws)
        rows.append((name, matrices, True, False))
        redrawn.append('%s %d' % (name, again))
    for name, matrices, expect_second, subspace in rows:
        errors, eigen_errors, norm_errors, zeros, failing = measure(matrices, expect_second, subspace, arguments.limit)
        print_row((name, len(matrices), cell(errors[0]), cell(errors[1]), cell(eigen_errors[1]),
                   largest(norm_errors), tuple(zeros), failing), arguments.rst)
        matrices_run += len(matrices)
        passed += failing == 0
        failed += failing != 0

    for name, vectors, scale, expect_second in FIXED_CASES:
        errors, norm_errors, zeros, wrong_zero = fixed_case(vectors, scale, expect_second)
        ok = max(errors + [0.0]) <= arguments.limit and wrong_zero == 0 and max(norm_errors + [0.0]) <= NORM_LIMIT
        second = '%.1e' % errors[1] if len(errors) > 1 else '-'
        print_row((name, 1, '%.1e' % errors[0] if errors else '-', second, '-', largest(norm_errors),
                   tuple(zeros), int(not ok)), arguments.rst)
        matrices_run += 1
        passed += ok
        failed += not ok

    ok = empty_case()
    print_row(('empty', 1, '-', '-', '-', '-', (1, 1), int(not ok)), arguments.rst)
    passed += ok
    failed += not ok

    if not arguments.rst:
        print('errors are median / largest; eigenvalue error is relative to the first eigenvalue; norm is the largest')
        print('distance of |u| from one (1.0 for an exponent outside -1 to 1), limit %.1e; sine limit %.1e'
              % (NORM_LIMIT, arguments.limit))
        print('draws drawn again for eigenvalues closer than %.2f: %s' % (GAP, ', '.join(redrawn)))
        print('%d matrices in %.1f s' % (matrices_run + 1, time.time() - began))
        print('%d passed, %d failed' % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
