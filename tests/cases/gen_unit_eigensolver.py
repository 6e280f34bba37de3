#!/usr/bin/env python3
"""Vectors for the eigensolver unit bench, from the model."""

import math
import os
import random
import sys

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, '..', '..', 'model'))

import channel  # noqa: E402
from eigensolver import solve_details  # noqa: E402
from fixed import to_unsigned  # noqa: E402

OUT = os.path.join(here, 'unit_eigensolver')


def random_hermitian(seed, bits):
    rng = random.Random(seed)
    top = 1 << (bits - 1)
    A = [[(0, 0)] * 8 for _ in range(8)]
    for r in range(8):
        A[r][r] = (rng.randrange(-top, top), 0)
        for c in range(r + 1, 8):
            A[r][c] = (rng.randrange(-top, top), rng.randrange(-top, top))
            A[c][r] = (A[r][c][0], -A[r][c][1])
    return A


def spoil_lower(A, seed):
    """Give the lower triangle and the diagonal's imaginary part values that the solver must ignore."""
    rng = random.Random(seed)
    spoiled = [list(row) for row in A]
    for r in range(8):
        spoiled[r][r] = (A[r][r][0], rng.randrange(-1 << 40, 1 << 40))
        for c in range(r):
            spoiled[r][c] = (A[r][c][0] + rng.randrange(-1000, 1000), A[r][c][1] - rng.randrange(-1000, 1000))
    return spoiled


def diagonal(values):
    A = [[(0, 0)] * 8 for _ in range(8)]
    for k, v in enumerate(values):
        A[k][k] = (v, 0)
    return A


def outer_sum(vectors, scale):
    """scale times the sum of v v^H, rounded to integers."""
    A = [[(0, 0)] * 8 for _ in range(8)]
    for r in range(8):
        for c in range(8):
            value = sum(complex(v[r]) * complex(v[c]).conjugate() for v in vectors) * scale
            A[r][c] = (int(round(value.real)), int(round(value.imag)))
    return A


def one_polarization(seed):
    """Rank 1 on the four beams of one polarization, peak near 2^44."""
    rng = random.Random(seed)
    pol = rng.randrange(2)
    v = [0j] * 8
    for k in range(4):
        v[4 * pol + k] = complex(rng.gauss(0, 1), rng.gauss(0, 1))
    norm = math.sqrt(sum(abs(x) ** 2 for x in v))
    v = [x / norm for x in v]
    return outer_sum([v], (1 << 44) / max(abs(x) ** 2 for x in v) * rng.uniform(0.3, 1)), [v]


def equal_pair(seed):
    """Two equal eigenvalues with random complex eigenvectors, peak below 2^43."""
    rng = random.Random(1000 + seed)
    vectors = channel.random_unitary(rng, 8)[:2]
    return outer_sum(vectors, (1 << 43) * rng.uniform(0.3, 1)), vectors


def saturated_start():
    """The start vector rounds to -2^15 and must saturate."""
    A = diagonal([(1 << 30) - (k << 20) for k in range(8)])
    A[0][1] = (-(1 << 40), 0)
    A[1][0] = (-(1 << 40), 0)
    A[2][5] = (3 << 36, -(5 << 35))
    A[5][2] = (3 << 36, 5 << 35)
    return A


C1_VECTOR = [8, 1, 8, 2, 0, 0, 0, 0]
C2_VECTORS = [[-2, -2, -1, 4, 1, 0, -8, -4], [-5, -6, -3, 3, -1, 3, 4, 1]]


def in_span(coef, vectors):
    norms = [math.sqrt(sum(abs(complex(x)) ** 2 for x in v)) for v in vectors]
    return channel.subspace_error(coef, [[complex(x) / n for x in v] for v, n in zip(vectors, norms)])


def check_special(name, A, layers, details, vectors=None):
    """Properties each special case must show in the model itself."""
    if name == 'empty':
        assert all(layer['zero'] for layer in layers)
    if name == 'rank 2 on rank 1':
        assert not layers[0]['zero'] and layers[1]['zero']
    if name == 'repeated':
        assert not layers[0]['zero'] and not layers[1]['zero']
        values = [m * 2 ** e for (m, e), _, _ in details['pairs']]
        assert abs(values[0] - values[1]) <= 1e-5 * values[0]
        u0 = [complex(*c) for c in layers[0]['coef']]
        u1 = [complex(*c) for c in layers[1]['coef']]
        overlap = abs(sum(a.conjugate() * b for a, b in zip(u0, u1)))
        assert overlap <= 1e-3 * sum(abs(a) ** 2 for a in u0), overlap
        # both lie in the span of e0 and e4
        assert all(layer['coef'][k] == (0, 0) for layer in layers for k in (1, 2, 3, 5, 6, 7))
    if name.startswith('rank 1'):
        assert not layers[0]['zero'] and layers[1]['zero']
        assert in_span(layers[0]['coef'], vectors) < 0.01
    if name.startswith('equal pair'):
        assert not layers[0]['zero'] and not layers[1]['zero']
        assert all(in_span(layer['coef'], vectors) < 0.01 for layer in layers)
        u0 = [complex(*c) for c in layers[0]['coef']]
        u1 = [complex(*c) for c in layers[1]['coef']]
        overlap = abs(sum(a.conjugate() * b for a, b in zip(u0, u1)))
        assert overlap <= 1e-3 * math.sqrt(sum(abs(a) ** 2 for a in u0) * sum(abs(b) ** 2 for b in u1)), overlap
    if name.startswith('strong path') or name.startswith('ratio'):
        _, vectors = channel.reference_eigh(A)
        assert channel.vector_error(layers[0]['coef'], vectors[:, 0]) < 0.01
        assert channel.vector_error(layers[1]['coef'], vectors[:, 1]) < 0.01


def main():
    cases = [
        ('random psd', channel.reduced_matrix([1, .6, .3, .2, .1, .05, .02, .01], 11)[0], 1),
        ('random indefinite', random_hermitian(12, 45), 1),
        ('random small', random_hermitian(13, 20), 0),
        ('random psd, one layer', channel.reduced_matrix([1, .8, .5, .1, 0, 0, 0, 0], 14, peak=1 << 46)[0], 0),
        ('empty', diagonal([0] * 8), 1),
        ('rank 2 on rank 1', channel.reduced_matrix([1, 0, 0, 0, 0, 0, 0, 0], 15)[0], 1),
        ('repeated', diagonal([1 << 40, 0, 0, 0, 1 << 40, 0, 0, 0]), 1),
        ('strong path 30 dB', channel.reduced_matrix([1, 1e-3, 7e-4, 5e-4, 2e-4, 1e-4, 0, 0], 16)[0], 1),
        ('ratio 20 dB', channel.reduced_matrix([1, 1e-2, 1e-6, 1e-6, 1e-6, 1e-6, 1e-6, 1e-6], 17)[0], 1),
        ('ratio 40 dB', channel.reduced_matrix([1, 1e-4, 1e-6, 1e-6, 1e-6, 1e-6, 1e-6, 1e-6], 18)[0], 1),
        ('rank 1, (8, 1, 8, 2) on one polarization', outer_sum([C1_VECTOR], 1 << 37), 1, [C1_VECTOR]),
        ('rank 1, random on one polarization', one_polarization(35)[0], 1, one_polarization(35)[1]),
        ('equal pair, b1 and b2', outer_sum(C2_VECTORS, 1 << 39), 1, C2_VECTORS),
        ('equal pair, random 150', equal_pair(150)[0], 1, equal_pair(150)[1]),
        ('equal pair, random 240', equal_pair(240)[0], 1, equal_pair(240)[1]),
        ('ratio 40 dB, weak coupling', channel.reduced_matrix([1, 1e-4, 1e-6, 1e-6, 1e-6, 1e-6, 1e-6, 1e-6],
                                                              5012)[0], 1),
        ('saturated start', saturated_start(), 1),
    ]
    cases = [case if len(case) == 4 else case + (None,) for case in cases]

    os.makedirs(OUT, exist_ok=True)
    a_lines = []
    case_lines = []
    beat_lines = []
    names = []
    for number, (name, A, rank, vectors) in enumerate(cases):
        subband = number % 4
        layers, details = solve_details(A, rank)
        check_special(name, A, layers, details, vectors)
        for row in spoil_lower(A, 100 + number):
            for i, q in row:
                a_lines.append('%024x' % ((to_unsigned(q, 48) << 48) | to_unsigned(i, 48)))
        beats = 0
        for layer_index, layer in enumerate(layers):
            for half in range(2):
                data = 0
                for j in range(4):
                    i, q = layer['coef'][4 * half + j]
                    data |= ((to_unsigned(q, 16) << 16) | to_unsigned(i, 16)) << (32 * j)
                word = (int(layer['zero']) << 140) | (half << 139) | (layer_index << 138) | (subband << 136)
                word |= (to_unsigned(layer['exponent'], 8) << 128) | data
                beat_lines.append('%036x' % word)
                beats += 1
        case_lines.append('%02x' % ((rank << 7) | (subband << 4) | beats))
        records = details['records'] if details else []
        restarts = sum(len(r['restarts']) for r in records) + (len(records[0]['start_restarts']) if records else 0)
        repeats = sum(r['repeats'] for r in records) + (records[0]['start_repeats'] if records else 0)
        names.append('%d %s: rank %d, subband %d, %d beats, %d restarts, %d second passes' % (
            number, name, rank + 1, subband, beats, restarts, repeats))

    for file_name, lines in (('a.hex', a_lines), ('cases.hex', case_lines), ('beats.hex', beat_lines)):
        with open(os.path.join(OUT, file_name), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    with open(os.path.join(OUT, 'cases.txt'), 'w') as handle:
        handle.write('\n'.join(names) + '\n')
    print('gen_unit_eigensolver: %d cases, %d beats in %s' % (len(cases), len(beat_lines), OUT))
    for line in names:
        print('  ' + line)


if __name__ == '__main__':
    main()
