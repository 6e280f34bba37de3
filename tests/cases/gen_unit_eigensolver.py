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


# Reduced matrices as upper triangles, row r from entry (r, r)
# One RB with two antennas on each polarization and no cross-polarization term
UNCOUPLED_ROWS = [
    [(135049634, 404), (27557473, -156097374), (106307183, -28724223), (-100146146, 73863743), (0, 0), (0, 0), (0, 0), (0, 0)],
    [(190629963, 233), (64778629, 117637942), (-111988701, -100038221), (0, 0), (0, 0), (0, 0), (0, 0)],
    [(111215470, -4516), (-107776459, 39068099), (0, 0), (0, 0), (0, 0), (0, 0)],
    [(123068448, 3257), (0, 0), (0, 0), (0, 0), (0, 0)],
    [(541894379, 519), (15319737, -137286213), (-203804361, 122352021), (-19721567, 11049965)],
    [(42763400, 2935), (-33179318, -37137583), (-3297518, -3139035)],
    [(122116081, 2778), (12198981, 939226)],
    [(1261156, -1296)],
]
# Polarizations coupled at about -40 dB
COUPLED_ROWS = [
    [(122685380, 1762), (130502988, 47739079), (-38503870, 85686771), (17925450, -16292749), (193337, 118484), (120122, 164846), (-141026, 139038), (126148, -62742)],
    [(167216255, 7502), (-1193500, 112182733), (31976646, -40937422), (310124, 204018), (225851, 191469), (-200637, 186756), (245127, -55422)],
    [(79868146, -1029), (-14648928, -30154243), (-76260, -61497), (-757, -81365), (99849, -20016), (-19475, 25258)],
    [(70689799, 196), (-54459, 307568), (-50671, 201696), (-184277, -99350), (115288, 148386)],
    [(406246547, -734), (276957422, 28704829), (-91052151, 209023043), (58889597, -196133598)],
    [(213362136, 808), (-37486158, 144289857), (-968041, -109730157)],
    [(133194667, -1044), (-131800746, 20306587)],
    [(171391148, 1485)],
]
# A channel of rank 6 with eigenvalues from 1 down to 0.012
RANK_6_ROWS = [
    [(984040365, -1184), (-842991904, 58480847), (327328251, -113911750), (-808788967, -50238732), (-522388999, 16939160), (449754675, -732613707), (-8888326, -132789926), (245490888, -678860177)],
    [(1406056866, -413), (-450065207, 80190698), (939374418, -368152102), (458937769, 259150285), (-672357199, 519576776), (-12030778, 34479931), (-460079448, 593730563)],
    [(526056161, -2962), (-139586134, -274447796), (-174631715, -72925160), (316244528, -41667437), (-110102755, 40121712), (216147387, -56965629)],
    [(1619742030, -4108), (443746947, 257033545), (-499191431, 547301958), (-62729183, 26300492), (-234553198, 412951436)],
    [(892304521, -642), (-325943559, 941188406), (-86622110, -9057804), (-198831234, 330302784)],
    [(1674294760, -1776), (-93057610, 125552408), (846205113, 14053074)],
    [(231163955, 1460), (154116532, -110308889)],
    [(903689659, -1220)],
]


def from_upper(rows):
    A = [[(0, 0)] * 8 for _ in range(8)]
    for r, row in enumerate(rows):
        for offset, (i, q) in enumerate(row):
            A[r][r + offset] = (i, q)
            if offset:
                A[r + offset][r] = (i, -q)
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


# Rule of the eigensolver output: a unit vector along the eigenvector of its eigenvalue
SINE_LIMIT = 1e-3           # about three times the largest error of the accuracy table
NORM_LIMIT = 2.0 ** -10     # 16-bit rounding moves the norm by less than 2^-12
REPEATED = 1e-6             # eigenvalues this close, relative to the first, share one eigenspace
REFERENCE_TOP = 1 << 30


def reference_words(vectors):
    """Eigenvectors 0 and 1 as 32-bit I and Q, largest component real and positive."""
    words = []
    for k in range(2):
        v = [complex(x) for x in vectors[:, k]]
        peak = max(v, key=abs)
        v = [x * abs(peak) / peak if peak else x for x in v]
        top = max(max(abs(x.real), abs(x.imag)) for x in v) or 1.0
        for x in v:
            i = int(round(x.real * REFERENCE_TOP / top))
            q = int(round(x.imag * REFERENCE_TOP / top))
            words.append('%016x' % ((to_unsigned(q, 32) << 32) | to_unsigned(i, 32)))
    return words


def check_rule(A, layers):
    """Norm, exponent and direction of each usable layer against numpy's eigh.

    Returns the reference masks (bit j set where eigenvector j spans the layer's eigenspace), a
    summary, the list of broken rules and the reference words of eigenvectors 0 and 1.
    """
    values, vectors = channel.reference_eigh(A)
    masks = []
    notes = []
    broken = []
    for k, layer in enumerate(layers):
        if layer['zero']:
            masks.append(0)
            notes.append('zero')
            continue
        u = [complex(i, q) * 2.0 ** (layer['exponent'] - 15) for i, q in layer['coef']]
        norm = math.sqrt(sum(abs(x) ** 2 for x in u))
        if layer['exponent'] not in (-1, 0, 1):
            broken.append('layer %d exponent %d' % (k, layer['exponent']))
        if abs(norm - 1) > NORM_LIMIT:
            broken.append('layer %d norm %.6f' % (k, norm))
        group = [j for j in range(8) if abs(values[j] - values[k]) <= REPEATED * abs(values[0])]
        if max(group) > 1:
            masks.append(0)
            notes.append('norm %.6f, direction not checked' % norm)
            continue
        sine = channel.subspace_error(layer['coef'], [vectors[:, j] for j in group])
        if sine > SINE_LIMIT:
            broken.append('layer %d sine %.2e to eigenvector %s' % (k, sine, ' and '.join(str(j) for j in group)))
        masks.append(sum(1 << j for j in group))
        notes.append('sine %.1e, norm %.6f' % (sine, norm))
    return masks, ', '.join(notes), broken, reference_words(vectors)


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
        ('uncoupled polarizations', from_upper(UNCOUPLED_ROWS), 1),
        ('polarizations at -40 dB', from_upper(COUPLED_ROWS), 1),
        ('rank 6', from_upper(RANK_6_ROWS), 1),
    ]
    cases = [case if len(case) == 4 else case + (None,) for case in cases]

    os.makedirs(OUT, exist_ok=True)
    a_lines = []
    case_lines = []
    beat_lines = []
    check_lines = []
    reference_lines = []
    names = []
    broken = []
    for number, (name, A, rank, vectors) in enumerate(cases):
        subband = number % 4
        layers, details = solve_details(A, rank)
        check_special(name, A, layers, details, vectors)
        masks, summary, rule, references = check_rule(A, layers)
        broken.extend('%d %s: %s' % (number, name, text) for text in rule)
        check_lines.append('%x' % sum(mask << (2 * k) for k, mask in enumerate(masks)))
        reference_lines.extend(references)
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
        names.append('%d %s: rank %d, subband %d, %d beats, %d restarts, %d second passes, %s' % (
            number, name, rank + 1, subband, beats, restarts, repeats, summary))

    # Write the vectors even when a rule is broken, so that the bench still runs them
    for file_name, lines in (('a.hex', a_lines), ('cases.hex', case_lines), ('beats.hex', beat_lines),
                             ('checks.hex', check_lines), ('reference.hex', reference_lines)):
        with open(os.path.join(OUT, file_name), 'w') as handle:
            handle.write('\n'.join(lines) + '\n')
    with open(os.path.join(OUT, 'cases.txt'), 'w') as handle:
        handle.write('\n'.join(names) + '\n')
    print('gen_unit_eigensolver: %d cases, %d beats in %s' % (len(cases), len(beat_lines), OUT))
    for line in names:
        print('  ' + line)
    for line in broken:
        print('FAIL rule: ' + line)
    return 1 if broken else 0


if __name__ == '__main__':
    sys.exit(main())
