#!/usr/bin/env python3
"""Vectors for the eigensolver unit bench, from the model."""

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


def check_special(name, A, layers, details):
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
    ]

    os.makedirs(OUT, exist_ok=True)
    a_lines = []
    case_lines = []
    beat_lines = []
    names = []
    for number, (name, A, rank) in enumerate(cases):
        subband = number % 4
        layers, details = solve_details(A, rank)
        check_special(name, A, layers, details)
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
        names.append('%d %s: rank %d, subband %d, %d beats, %d restarts' % (
            number, name, rank + 1, subband, beats,
            sum(len(r['restarts']) for r in details['records']) if details else 0))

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
