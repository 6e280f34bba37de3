#!/usr/bin/env python3
# Vectors for the partition unit benches

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model import accumulate, projection, reduction  # noqa: E402
from model.fixed import to_unsigned  # noqa: E402

LANE_CASES = 24
SOLVER_CASES = 64

# Solver operands at the ends of their ranges; the sums that the lane forms from them carry
# into their top bit (an exact product needs only one component of a at -2^31)
EDGE_OPERANDS = [
    ((-(1 << 31), (1 << 31) - 1), (-32768, -32768)),
    (((1 << 31) - 1, -(1 << 31)), (-32768, 32767)),
    ((-(1 << 31), 0), (-32768, -32768)),
    ((-1, -(1 << 31)), (32767, -32768)),
    (((1 << 31) - 1, (1 << 31) - 1), (32767, 32767)),
    ((-1, -1), (-1, -32768)),
    ((0, -(1 << 31)), (-32768, -1)),
    ((-(1 << 31), -1), (0, -32768)),
]
STORE_LANES = (3, 8, 9)


def sample(rng, extreme=False):
    if extreme:
        return (rng.choice([-32768, 32767]), rng.choice([-32768, 32767]))
    return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))


def samples(rng, extreme=False):
    return [[sample(rng, extreme) for _ in range(32)] for _ in range(4)]


def weight(rng, extreme=False):
    if extreme:
        return (rng.choice([-2048, 2047]), rng.choice([-2048, 2047]))
    return (rng.randint(-2048, 2047), rng.randint(-2048, 2047))


def beam(rng, extreme=False):
    return [weight(rng, extreme) for _ in range(16)]


def entry(rng, scale):
    limit = (1 << scale) - 1
    return (rng.randint(-limit, limit), rng.randint(-limit, limit))


def matrix(rng, scale):
    return [[entry(rng, scale) for _ in range(32)] for _ in range(32)]


def pack_sample(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def hex_line(fields):
    """Concatenate (value, width) pairs, first pair in the low bits."""
    value = 0
    shift = 0
    for number, width in fields:
        value |= to_unsigned(number, width) << shift
        shift += width
    return f"{value:0{(shift + 3) // 4}x}"


def write(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"  {os.path.basename(path)}: {len(lines)} lines")


def lane_cov(rng):
    """One covariance word: eight operand pairs and the packed update."""
    lines = []
    for case in range(LANE_CASES):
        rb = samples(rng, extreme=case < 3)
        word = rng.randrange(accumulate.WORDS)
        row, pair, _, _ = accumulate.word_location(word)
        fields = []
        for step in range(8):
            antenna = step % 4
            column = 2 * pair + step // 4
            fields.append((pack_sample(rb[antenna][row]), 32))
            fields.append((pack_sample(rb[antenna][column]), 32))
        fields.append((accumulate.pack_update(accumulate.word_update(rb, word)), 108))
        lines.append(hex_line(fields))
    return lines


def lane_projection(rng):
    """A beam, the 2,048 streamed entries and the two unscaled power sums."""
    lines = []
    for case in range(3):
        weights = beam(rng, extreme=case == 0)
        scale = 31 if case < 2 else 24
        matrices = [matrix(rng, scale) for _ in range(4)]
        lines.append(hex_line([(projection.beam_to_int(weights), 384)]))
        for subband in range(4):
            for polarization in range(2):
                for row in range(16):
                    for column in range(16):
                        value = matrices[subband][16 * polarization + row][16 * polarization + column]
                        lines.append(hex_line([(value[0], 32), (value[1], 32)]))
        totals = [projection.polarization_sum(matrices, weights, polarization) for polarization in range(2)]
        lines.append(hex_line([(totals[0], 51), (totals[1], 51)]))
    return lines


def lane_reduction(rng):
    """Two passes of one column: beam, selected beams, 256 entries and four A entries each."""
    lines = []
    for case in range(4):
        selected = [beam(rng, extreme=case == 0) for _ in range(4)]
        covariance = matrix(rng, 31 if case < 3 else 26)
        column = rng.randrange(8)
        reduced = reduction.reduce_matrix(covariance, selected)
        column_beam = selected[column % 4]
        polarization = column // 4
        for block in range(2):
            weights = 0
            for index in range(4):
                weights |= projection.beam_to_int(selected[index]) << (384 * index)
            lines.append(hex_line([(projection.beam_to_int(column_beam), 384), (weights, 1536)]))
            for row in range(16 * block, 16 * block + 16):
                for offset in range(16):
                    value = covariance[row][16 * polarization + offset]
                    lines.append(hex_line([(value[0], 32), (value[1], 32)]))
            expected = []
            for index in range(4):
                value = reduced[4 * block + index][column]
                expected += [(value[0], 51), (value[1], 51)]
            lines.append(hex_line(expected))
    return lines


def lane_solver(rng):
    """Operands and exact products of the solver port."""
    lines = []
    for case in range(SOLVER_CASES):
        limit = (1 << 31) - 1
        a = (rng.randint(-limit, limit), rng.randint(-limit, limit))
        b = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
        if case < 4:
            a = (rng.choice([-limit, limit]), rng.choice([-limit, limit]))
            b = (rng.choice([-32767, 32767]), rng.choice([-32767, 32767]))
        elif case < 4 + len(EDGE_OPERANDS):
            a, b = EDGE_OPERANDS[case - 4]
        conjugate = rng.randrange(2)
        product = accumulate.cmul_conj(a, b) if conjugate else accumulate.cmul(a, b)
        lines.append(hex_line([(a[0], 32), (a[1], 32), (b[0], 16), (b[1], 16), (conjugate, 1),
                               (product[0], 48), (product[1], 48)]))
    return lines


def store_case(rng, lanes):
    """RBs as (subband, repeats, updates of the 512 words), then the eight bank images.
    The last RB repeats at full scale until the diagonal saturates."""
    rbs = []
    matrices = [accumulate.zero_matrix() for _ in range(4)]
    plan = [(rng.randrange(4), 1, samples(rng)) for _ in range(5)]
    plan.append((2, 70, [[(32767, -32768)] * 32 for _ in range(4)]))
    for subband, repeats, rb in plan:
        for _ in range(repeats):
            accumulate.accumulate_rb(matrices[subband], rb, lanes)
        rbs.append((subband, repeats, [accumulate.pack_update(accumulate.word_update(rb, word))
                                       for word in range(accumulate.WORDS)]))
    lines = [f"{len(rbs):08x}"]
    for subband, repeats, updates in rbs:
        lines.append(f"{repeats:06x}{subband:02x}")
        lines += [hex_line([(update, 108)]) for update in updates]
    images = accumulate.bank_images(matrices)
    for bank in range(accumulate.BANKS):
        lines += [hex_line([(value, 128)]) for value in images[bank]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the partition unit-bench vectors")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "unit_partition"))
    parser.add_argument("--seed", type=int, default=7)
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)
    rng = random.Random(options.seed)

    print(f"gen_unit_partition: writing {options.out}")
    write(os.path.join(options.out, "lane_cov.hex"), lane_cov(rng))
    write(os.path.join(options.out, "lane_projection.hex"), lane_projection(rng))
    write(os.path.join(options.out, "lane_reduction.hex"), lane_reduction(rng))
    write(os.path.join(options.out, "lane_solver.hex"), lane_solver(rng))
    for lanes in STORE_LANES:
        write(os.path.join(options.out, f"store_{lanes}.hex"), store_case(rng, lanes))


if __name__ == "__main__":
    main()
