# Beam projection

from model.fixed import clamp_unsigned, round_shift, saturate, signed_field

BEAM_WEIGHTS = 16
STREAM_ENTRIES = 2048

# Pipeline depths of the RTL, in core_clk cycles
COMMAND_TO_LOAD = 4      # project handshake at ctrl_ to the first beam entering a lane
READ_TO_LANE = 3         # bank read issued to its entry at the lane inputs
LANE_TO_POWER = 8        # last entry at the lanes to the lane's power sum
POWER_TO_PORT = 2        # power sum to power_valid at the pins, through its pair register


def beam_to_int(beam):
    value = 0
    for index, (real, imag) in enumerate(beam):
        value |= (real & 0xFFF) << (24 * index)
        value |= (imag & 0xFFF) << (24 * index + 12)
    return value


def int_to_beam(value):
    return [(signed_field(value, 24 * index, 12), signed_field(value, 24 * index + 12, 12))
            for index in range(BEAM_WEIGHTS)]


def row_product(matrix, row, column_base, beam):
    """sum over j of R[row][column_base + j] * b[j], exact"""
    total_i = 0
    total_q = 0
    for index in range(BEAM_WEIGHTS):
        entry = matrix[row][column_base + index]
        weight = beam[index]
        total_i += entry[0] * weight[0] - entry[1] * weight[1]
        total_q += entry[0] * weight[1] + entry[1] * weight[0]
    return (total_i, total_q)


def scale_row(value):
    return (saturate(round_shift(value[0], 16), 32), saturate(round_shift(value[1], 16), 32))


def polarization_sum(matrices, beam, polarization):
    """P[p] over the four local subbands, before the output scaling."""
    total = 0
    base = 16 * polarization
    for matrix in matrices:
        for row in range(BEAM_WEIGHTS):
            scaled = scale_row(row_product(matrix, base + row, base, beam))
            weight = beam[row]
            total += weight[0] * scaled[0] + weight[1] * scaled[1]
    return total


def power_code(total):
    return clamp_unsigned(round_shift(total, 3), 48)


def beam_power(matrices, beam):
    """(power_pol0, power_pol1) of one beam."""
    return tuple(power_code(polarization_sum(matrices, beam, polarization))
                 for polarization in range(2))


def lane_groups(beams, lanes):
    return -(-beams // lanes)


def projection_cycles(groups, lanes):
    """Cycles from the project handshake at ctrl_ to the cycle of the last
    power_valid, with beams offered in every cycle that beam_ready is high.

    A lane group loads its beams one a cycle, streams 2,048 entries with one
    position issued a cycle, and hands the lanes to the next group once its
    last entry is in them. The powers of a group leave one a cycle while the
    next group streams."""
    beams = 16 * groups
    sizes = [min(lanes, beams - base) for base in range(0, beams, lanes)]
    start = COMMAND_TO_LOAD
    for size in sizes[:-1]:
        start += size + STREAM_ENTRIES + READ_TO_LANE
    last_stream = start + sizes[-1]
    last_entry = last_stream + STREAM_ENTRIES - 1 + READ_TO_LANE
    return last_entry + LANE_TO_POWER + POWER_TO_PORT + sizes[-1] - 1
