# Eigensolver: reduced matrix to coefficient layers

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fixed import saturate  # noqa: E402
from lanczos import SIZE, bit_length_ones, lanczos_run, lanczos_steps, round_up  # noqa: E402,F401
from tridiagonal import WEIGHT_SHIFT, solve_tridiagonal  # noqa: E402

COEF_BITS = 16


def zero_layer():
    return dict(coef=[(0, 0)] * SIZE, exponent=0, zero=True)


def ritz(basis, weights):
    """u = -sum of w_k x_k from the working vectors and the 32-bit weights, scaled for the output."""
    u = []
    for c in range(SIZE):
        u.append((-sum(weights[k] * basis[k][c][0] for k in range(SIZE)),
                  -sum(weights[k] * basis[k][c][1] for k in range(SIZE))))
    length = max(bit_length_ones(part) for value in u for part in value)
    if length == 0:
        return zero_layer()
    shift = length - (COEF_BITS - 1)
    coef = [(saturate(round_up(i, shift), COEF_BITS), saturate(round_up(q, shift), COEF_BITS)) for i, q in u]
    return dict(coef=coef, exponent=shift - (WEIGHT_SHIFT - 15), zero=False)


def solve_details(A, rank):
    """solve_subband with the eigenvalues and weights, for checks."""
    layers = 1 + (1 if rank else 0)
    run = lanczos_run(A)
    if run is None:
        return [zero_layer() for _ in range(layers)], None
    records, basis, _, shift = run
    pairs = solve_tridiagonal(records, layers)
    out = []
    for value, usable, weights in pairs:
        out.append(ritz(basis, weights) if usable else zero_layer())
    return out, dict(records=records, pairs=pairs, shift=shift)


def solve_subband(A, rank):
    """A: 8 x 8 of (I, Q) 48-bit entries; rank 0 gives one layer, 1 gives two.

    Each layer is dict(coef=[8 x (I, Q)], exponent=int, zero=bool).
    """
    return solve_details(A, rank)[0]
