# Reduction to the 8 x 8 beam-space matrix

from model.fixed import to_signed
from model.projection import row_product, scale_row

SIZE = 8


def closing_term(weight, scaled, imaginary):
    """Re(conj(w) z') or, with imaginary set, Re(conj(j w) z') = Im(conj(w) z')."""
    if imaginary:
        weight = (-weight[1], weight[0])
    return weight[0] * scaled[0] + weight[1] * scaled[1]


def reduce_matrix(matrix, selected):
    """A[k][l] of one local subband from its covariance and the four selected
    beams, 48-bit I and Q."""
    reduced = [[(0, 0) for _ in range(SIZE)] for _ in range(SIZE)]
    for column in range(SIZE):
        polarization = column // 4
        beam = selected[column % 4]
        for row in range(32):
            scaled = scale_row(row_product(matrix, row, 16 * polarization, beam))
            block = row // 16
            for beam_index in range(4):
                k = 4 * block + beam_index
                weight = selected[beam_index][row % 16]
                real = reduced[k][column][0] + closing_term(weight, scaled, False)
                imag = reduced[k][column][1] + closing_term(weight, scaled, True)
                reduced[k][column] = (real, imag)
    for k in range(SIZE):
        for column in range(SIZE):
            real, imag = reduced[k][column]
            reduced[k][column] = (to_signed(real, 48), to_signed(imag, 48))
    return reduced


def pack_entry(entry):
    """A entry as handed to the eigensolver: I in 47:0, Q in 95:48."""
    return (entry[0] & ((1 << 48) - 1)) | ((entry[1] & ((1 << 48) - 1)) << 48)


def pass_plan(lanes):
    """Reduction passes of one subband, in order, as (q, h, first_beam, count):
    rows 16h..16h+15 of column block q, beams first_beam .. +count-1 in lanes
    0 .. count-1."""
    plan = []
    for polarization in range(2):
        for block in range(2):
            for first_beam in range(0, 4, lanes):
                plan.append((polarization, block, first_beam, min(lanes, 4 - first_beam)))
    return plan
