# Packet builders and report parser

from model.fixed import field, signed_field, to_unsigned

KIND_RB = 1
KIND_GRID = 2
KIND_MAP = 3
KIND_RANK = 4
KIND_END = 5

ANTENNAS = 4
PORTS = 32
RB_BEATS = 8
BEAM_WEIGHTS = 16
BEAM_BITS = 384
REPORT_BEATS = 17


# Samples

def sample_to_int(sample):
    i, q = sample
    return to_unsigned(i, 16) | (to_unsigned(q, 16) << 16)


def int_to_sample(value):
    return (signed_field(value, 0, 16), signed_field(value, 16, 16))


def samples_to_beats(samples):
    """samples[a][r] = (I, Q) for antenna a and port r; returns the 8 data beats."""
    beats = []
    for beat in range(RB_BEATS):
        antenna = beat // 2
        base = 16 * (beat % 2)
        data = 0
        for j in range(16):
            data |= sample_to_int(samples[antenna][base + j]) << (32 * j)
        beats.append(data)
    return beats


def beats_to_samples(beats):
    samples = [[None] * PORTS for _ in range(ANTENNAS)]
    for beat, data in enumerate(beats):
        antenna = beat // 2
        base = 16 * (beat % 2)
        for j in range(16):
            samples[antenna][base + j] = int_to_sample(field(data, 32 * j, 32))
    return samples


def chan_beats(samples):
    """The 32 beats of 128 bits that carry an RB on a chan_ link."""
    words = []
    for data in samples_to_beats(samples):
        for quarter in range(4):
            words.append(field(data, 128 * quarter, 128))
    return words


# Beams

def beam_to_int(beam):
    value = 0
    for j, (i, q) in enumerate(beam):
        value |= to_unsigned(i, 12) << (24 * j)
        value |= to_unsigned(q, 12) << (24 * j + 12)
    return value


def int_to_beam(value):
    return [(signed_field(value, 24 * j, 12), signed_field(value, 24 * j + 12, 12))
            for j in range(BEAM_WEIGHTS)]


def as_beam_int(beam):
    if isinstance(beam, int):
        return beam & ((1 << BEAM_BITS) - 1)
    return beam_to_int(beam)


# Headers

def raw_header(kind, length, rb_index=None, first_beam=None, groups=None,
               start_rb=None, size_code=None, mask=None, rank=None, extra=0):
    """A header word with any field values, for error cases. `extra` is OR-ed in."""
    data = (kind & 0xF) | ((length & 0xFFFF) << 8)
    if rb_index is not None:
        data |= (rb_index & 0x1FF) << 32
    if first_beam is not None:
        data |= (first_beam & 0xFF) << 32
    if groups is not None:
        data |= (groups & 0x1F) << 40
    if start_rb is not None:
        data |= (start_rb & 0x1FF) << 32
    if size_code is not None:
        data |= (size_code & 0x7) << 48
    if mask is not None:
        data |= (mask & 0xFFFF) << 64
    if rank is not None:
        data |= (rank & 1) << 32
    return data | extra


def frame(header, data_beats=()):
    """Marks first and last on a header and its data beats."""
    beats = [header] + list(data_beats)
    return [(data, index == 0, index == len(beats) - 1) for index, data in enumerate(beats)]


# Packets

def rb_packet(rb_index, samples):
    header = raw_header(KIND_RB, RB_BEATS, rb_index=rb_index)
    return frame(header, samples_to_beats(samples))


def grid_load_packet(first_beam, groups, beams):
    """beams: a list of beams, each 16 (I, Q) weights or a 384-bit integer."""
    header = raw_header(KIND_GRID, len(beams), first_beam=first_beam, groups=groups)
    return frame(header, [as_beam_int(beam) for beam in beams])


def subband_map_packet(start_rb, size_code, mask):
    return frame(raw_header(KIND_MAP, 0, start_rb=start_rb, size_code=size_code, mask=mask))


def rank_packet(rank):
    """rank is 0 for one layer and 1 for two, as in the header field."""
    return frame(raw_header(KIND_RANK, 0, rank=rank))


def end_packet():
    return frame(raw_header(KIND_END, 0))


# Report

def parse_layer(value):
    return dict(
        strongest=field(value, 0, 3),
        zero=bool(field(value, 3, 1)),
        amplitude=[field(value, 4 + 3 * k, 3) for k in range(8)],
        phase=[field(value, 28 + 3 * k, 3) for k in range(8)],
        spare=field(value, 52, 12),
    )


def parse_report(beats):
    """beats: the 17 report words of 128 bits, header first."""
    if len(beats) != REPORT_BEATS:
        raise ValueError("a report has %d beats, got %d" % (REPORT_BEATS, len(beats)))
    header = beats[0]
    return dict(
        errors=field(header, 0, 8),
        group=field(header, 8, 4),
        rank=field(header, 12, 1),
        beams=[field(header, 16 + 8 * n, 8) for n in range(4)],
        occasion=field(header, 48, 16),
        header_spare=field(header, 64, 64) | (field(header, 13, 3) << 64),
        subbands=[[parse_layer(field(beat, 0, 64)), parse_layer(field(beat, 64, 64))]
                  for beat in beats[1:]],
    )
