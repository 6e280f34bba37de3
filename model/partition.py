# Partition model

from model import accumulate, projection, reduction
from model.fixed import signed_field

SUBBANDS = 4


def chan_beats(samples):
    """The 32 chan_data beats of one RB; beat 4b+q is quarter q of data beat b."""
    beats = []
    for beat in range(32):
        antenna = beat // 8
        value = 0
        for slot in range(4):
            real, imag = samples[antenna][4 * (beat % 8) + slot]
            value |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * slot)
        beats.append(value)
    return beats


def samples_from_beats(beats):
    samples = [[None] * 32 for _ in range(4)]
    for beat, value in enumerate(beats):
        for slot in range(4):
            samples[beat // 8][4 * (beat % 8) + slot] = (
                signed_field(value, 32 * slot, 16), signed_field(value, 32 * slot + 16, 16))
    return samples


beam_to_int = projection.beam_to_int
int_to_beam = projection.int_to_beam


def coef_beats(layer):
    """The two coef_data beats of a layer: coefficients 0-3, then 4-7."""
    beats = []
    for half in range(2):
        value = 0
        for slot in range(4):
            real, imag = layer["coef"][4 * half + slot]
            value |= ((real & 0xFFFF) | ((imag & 0xFFFF) << 16)) << (32 * slot)
        beats.append(value)
    return beats


def coef_from_beats(beats):
    return [(signed_field(beats[index // 4], 32 * (index % 4), 16),
             signed_field(beats[index // 4], 32 * (index % 4) + 16, 16)) for index in range(8)]


class PartitionModel:
    def __init__(self, lanes=8):
        self.lanes = lanes
        self.schedule = accumulate.bank_schedule(lanes)
        self.clear()

    def clear(self):
        self.matrices = [accumulate.zero_matrix() for _ in range(SUBBANDS)]

    def rb(self, subband, samples, good=True):
        if not good:
            return
        accumulate.accumulate_rb(self.matrices[subband], samples, self.lanes, self.schedule)

    def covariance(self, subband):
        return [list(row) for row in self.matrices[subband]]

    def project(self, beams, groups):
        results = []
        for index in range(16 * groups):
            pol0, pol1 = projection.beam_power(self.matrices, beams[index])
            results.append((index, pol0, pol1))
        return results

    def reduce(self, selected, subband):
        return reduction.reduce_matrix(self.matrices[subband], selected)

    def solve(self, selected, rank):
        """Layers in coef_ order; rank as on ctrl_rank (0 one layer, 1 two)."""
        from model.eigensolver import solve_subband
        layers = []
        for subband in range(SUBBANDS):
            found = solve_subband(self.reduce(selected, subband), rank)
            for number, layer in enumerate(found):
                layers.append(dict(subband=subband, layer=number, coef=list(layer["coef"]),
                                   exponent=layer["exponent"], zero=bool(layer["zero"])))
        return layers

    def projection_cycles(self, groups):
        return projection.projection_cycles(groups, self.lanes)

    def bank_images(self):
        return accumulate.bank_images(self.matrices)
