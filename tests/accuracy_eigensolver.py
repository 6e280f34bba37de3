#!/usr/bin/env python3
"""Eigenvector accuracy of the eigensolver model against numpy's eigh."""

import argparse
import os
import statistics
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'model'))

import channel  # noqa: E402
from eigensolver import solve_details  # noqa: E402

NOISE = 1e-6     # every unused eigenvalue, -60 dB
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


def measure(values, seeds, expect_second, subspace):
    errors = [[], []]
    eigen_errors = [[], []]
    zeros = [0, 0]
    wrong_zero = 0
    for seed in range(seeds):
        A, _ = channel.reduced_matrix(spectrum(values), seed)
        layers, details = solve_details(A, 1)
        reference, vectors = channel.reference_eigh(A)
        for k in range(2):
            if layers[k]['zero']:
                zeros[k] += 1
                if k == 0 or expect_second:
                    wrong_zero += 1
                continue
            if k == 1 and not expect_second:
                wrong_zero += 1
            if subspace:
                error = channel.subspace_error(layers[k]['coef'], [vectors[:, 0], vectors[:, 1]])
            else:
                error = channel.vector_error(layers[k]['coef'], vectors[:, k])
            errors[k].append(error)
            m, e = details['pairs'][k][0]
            value = m * 2.0 ** (e + details['shift'])
            eigen_errors[k].append(abs(value - reference[k]) / reference[0])
    return errors, eigen_errors, zeros, wrong_zero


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
    wrong_zero = 0
    for k in range(2):
        if layers[k]['zero'] != (k == 1 and not expect_second):
            wrong_zero += 1
        if not layers[k]['zero']:
            errors.append(channel.subspace_error(layers[k]['coef'], span))
    return errors, [int(layer['zero']) for layer in layers], wrong_zero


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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--seeds', type=int, default=25)
    parser.add_argument('--limit', type=float, default=0.02,
                        help='largest eigenvector error (sine of the angle) that passes')
    arguments = parser.parse_args()

    print('%-16s %8s  %-19s %-19s %-19s %s' % ('case', 'matrices', 'layer 1 sin error',
                                                  'layer 2 sin error', 'eigenvalue 2 error', 'zero layers'))
    passed = 0
    failed = 0
    for name, values, expect_second, subspace in CASES:
        errors, eigen_errors, zeros, wrong_zero = measure(values, arguments.seeds, expect_second, subspace)
        worst = max(errors[0] + errors[1] + [0.0])
        ok = worst <= arguments.limit and wrong_zero == 0
        print('%-16s %8d  %-19s %-19s %-19s %d / %d  %s' % (
            name, arguments.seeds, cell(errors[0]), cell(errors[1]), cell(eigen_errors[1]),
            zeros[0], zeros[1], 'ok' if ok else 'FAIL'))
        passed += ok
        failed += not ok

    for name, vectors, scale, expect_second in FIXED_CASES:
        errors, zeros, wrong_zero = fixed_case(vectors, scale, expect_second)
        ok = max(errors + [0.0]) <= arguments.limit and wrong_zero == 0
        second = '%.1e' % errors[1] if len(errors) > 1 else '-'
        print('%-16s %8d  %-19s %-19s %-19s %d / %d  %s' % (
            name, 1, '%.1e' % errors[0] if errors else '-', second, '-', zeros[0], zeros[1], 'ok' if ok else 'FAIL'))
        passed += ok
        failed += not ok

    ok = empty_case()
    print('%-16s %8d  %-19s %-19s %-19s %s  %s' % ('empty', 1, '-', '-', '-', '1 / 1', 'ok' if ok else 'FAIL'))
    passed += ok
    failed += not ok

    print('errors are median / largest; eigenvalue error is relative to the first eigenvalue')
    print('%d passed, %d failed' % (passed, failed))
    return 0 if failed == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
