#!/usr/bin/env python3
"""Vector files for the top-level unit benches, from the reference model."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))

from model.beam_select import select  # noqa: E402
from model.ingress import Ingress  # noqa: E402
from model import packets  # noqa: E402
from model.quantize import quantize_layer, pack_layer  # noqa: E402
from model.top import FilsCsiModel  # noqa: E402

MASK16 = (1 << 16) - 1
MASK46 = (1 << 46) - 1
MASK48 = (1 << 48) - 1
MASK64 = (1 << 64) - 1


def signed16(value):
    value &= MASK16
    return value - (1 << 16) if value >> 15 else value


class StandInPartition:
    """The arithmetic of tb/unit/csi_partition_standin.sv, for the top bench.

    It keeps one 48-bit sum of its RBs, and derives powers and coefficients
    from it and the beams, so that routing, selection and report faults show.
    """

    def __init__(self, lanes):
        self.total = 0

    def clear(self):
        self.total = 0

    def rb(self, subband, samples, good=True):
        if not good:
            return
        value = 0
        for beat in packets.chan_beats(samples):
            value += (beat & MASK64) ^ (beat >> 64)
        self.total = (self.total + (value & MASK48) * (subband + 1)) & MASK48

    def project(self, beams, groups):
        results = []
        for index in range(16 * groups):
            beam = packets.beam_to_int(beams[index])
            results.append((index, (self.total ^ (beam & MASK48)) & MASK46,
                            (self.total + ((beam >> 48) & MASK48)) & MASK46))
        return results

    def solve(self, selected, rank):
        beams = [packets.beam_to_int(beam) for beam in selected]
        layers = []
        for subband in range(4):
            for layer in range(rank + 1):
                coef = []
                for k in range(8):
                    shift = 24 * ((2 * subband + layer + k) % 16)
                    coef.append((signed16((beams[k % 4] >> shift) ^ self.total),
                                 signed16((beams[k % 4] >> (shift + 8)) ^ (self.total >> 16))))
                zero = ((self.total >> (2 * subband + layer)) & 7) == 0
                layers.append(dict(subband=subband, layer=layer, coef=coef, exponent=0, zero=zero))
        return layers


def coefficient(rnd, style):
    if style == "full":
        return (rnd.randint(-32767, 32767), rnd.randint(-32767, 32767))
    if style == "edge":
        return (rnd.choice([-32768, -32767, 32767, 0, 1, -1]), rnd.choice([-32768, -32767, 32767, 0, 1, -1]))
    if style == "small":
        return (rnd.randint(-3, 3), rnd.randint(-3, 3))
    return (rnd.randint(-9000, 9000), rnd.randint(-9000, 9000))


def boundary_layer(rnd):
    """A real reference and neighbours on and beside the 22.5 degree lines."""
    scale = rnd.choice([1, 2, 17, 100])
    ref = (256 * scale, 0)
    picks = [(256, 106), (106, 256), (-256, 106), (-106, 256), (256, -106), (106, -256),
             (-256, -106), (-106, -256), (256, 107), (257, 106), (105, 256), (106, 257)]
    coefs = [rnd.choice(picks) for _ in range(8)]
    coefs[rnd.randrange(8)] = ref
    return coefs


def layer_case(rnd):
    roll = rnd.random()
    zero = rnd.random() < 0.08
    if roll < 0.1:
        coefs = [(0, 0)] * 8
    elif roll < 0.25:
        coefs = boundary_layer(rnd)
    elif roll < 0.35:
        value = coefficient(rnd, "full")
        coefs = [value if rnd.random() < 0.5 else (value[1], -value[0]) for _ in range(8)]
    else:
        style = rnd.choice(["full", "edge", "small", "mid"])
        coefs = [coefficient(rnd, style) for _ in range(8)]
    return coefs, zero


def pack_coefs(coefs):
    value = 0
    for k, (i, q) in enumerate(coefs):
        value |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * k)
    return value


def quantize_vectors(path, batches, rnd, corrupt):
    """One line per layer: partition, subband, layer, zero, coefficients, expected field."""
    with open(path, "w") as out:
        for batch in range(batches):
            for partition in range(4):
                for subband in range(4):
                    for layer in range(2):
                        coefs, zero = layer_case(rnd)
                        expected = pack_layer(quantize_layer(coefs, zero))
                        if corrupt and batch == 0 and partition == 1 and subband == 2:
                            expected ^= 1 << 30
                        word = (pack_coefs(coefs) << 8) | (partition << 4) | (subband << 2) \
                            | (layer << 1) | int(zero)
                        out.write("%066x %016x\n" % (word, expected))
    return batches * 32


def select_vectors(path, occasions, rnd, corrupt):
    """Per occasion a line of groups, 16 x groups power lines, and the selection."""
    with open(path, "w") as out:
        for occasion in range(occasions):
            groups = rnd.choice([4, 8, 16])
            style = rnd.random()
            results = [[] for _ in range(4)]
            for index in range(16 * groups):
                for partition in range(4):
                    if style < 0.2:
                        pols = (rnd.choice([0, 5, (1 << 48) - 1]), rnd.choice([0, 5, (1 << 48) - 1]))
                    elif style < 0.4:
                        pols = (rnd.randrange(4), rnd.randrange(4))
                    else:
                        pols = (rnd.randrange(1 << 46), rnd.randrange(1 << 46))
                    results[partition].append((index, pols[0], pols[1]))
            chosen = select(results, groups)
            beams = chosen["beams"]
            if corrupt and occasion == 0:
                beams = beams[1:] + beams[:1]
            out.write("%02x\n" % groups)
            for index in range(16 * groups):
                line = "".join("%012x%012x" % (results[p][index][1], results[p][index][2])
                               for p in reversed(range(4)))
                out.write(line + "\n")
            out.write("%x %02x%02x%02x%02x\n" % (chosen["group"], beams[3], beams[2],
                                                   beams[1], beams[0]))
    return occasions


def random_beats(rnd, count):
    return [rnd.getrandbits(512) for _ in range(count)]


def ingress_packet(rnd):
    """One packet of chest_ beats, good or with a framing or field error."""
    roll = rnd.random()
    if roll < 0.30:
        return packets.frame(packets.raw_header(packets.KIND_RB, 8, rb_index=rnd.randrange(512)),
                             random_beats(rnd, 8))
    if roll < 0.38:
        length = rnd.randint(1, 6)
        first = rnd.choice([0, rnd.randrange(256 - length + 1), 256 - length])
        return packets.frame(packets.raw_header(packets.KIND_GRID, length, first_beam=first,
                                                groups=rnd.choice([4, 8, 16])),
                             random_beats(rnd, length))
    if roll < 0.43:
        return packets.subband_map_packet(rnd.randrange(300), rnd.randint(2, 5), rnd.getrandbits(16))
    if roll < 0.47:
        return packets.rank_packet(rnd.randrange(2))
    if roll < 0.55:
        return packets.end_packet()
    error = rnd.randrange(12)
    if error == 0:
        kind = rnd.choice([0, 6, 7, 9, 15])
        length = rnd.randrange(4)
        return packets.frame(packets.raw_header(kind, length), random_beats(rnd, length))
    if error == 1:
        length = rnd.choice([0, 7, 9])
        return packets.frame(packets.raw_header(packets.KIND_RB, length, rb_index=rnd.randrange(512)),
                             random_beats(rnd, length))
    if error == 2:
        beats = packets.frame(packets.raw_header(packets.KIND_RB, 8, rb_index=rnd.randrange(512)),
                              random_beats(rnd, 8))
        cut = rnd.randint(1, 7)
        beats = beats[:cut + 1]
        data, first, _ = beats[-1]
        beats[-1] = (data, first, True)
        return beats
    if error == 3:
        beats = packets.frame(packets.raw_header(packets.KIND_RB, 8, rb_index=rnd.randrange(512)),
                              random_beats(rnd, 8 + rnd.randint(1, 2)))
        return [(data, first, False) for data, first, _ in beats[:-1]] + [beats[-1]]
    if error == 4:
        beats = packets.frame(packets.raw_header(packets.KIND_RB, 8, rb_index=rnd.randrange(512)),
                              random_beats(rnd, 8))
        return [(data, first, False) for data, first, _ in beats[:rnd.randint(1, 8)]]
    if error == 5:
        return packets.frame(packets.raw_header(packets.KIND_GRID, 2, first_beam=3,
                                                groups=rnd.choice([0, 5, 12, 17, 31])),
                             random_beats(rnd, 2))
    if error == 6:
        return packets.frame(packets.raw_header(packets.KIND_GRID, 3, first_beam=254, groups=8),
                             random_beats(rnd, 3))
    if error == 7:
        return [(packets.raw_header(packets.KIND_MAP, 0, start_rb=5, size_code=rnd.choice([0, 1, 6, 7]),
                                    mask=0xffff), True, True)]
    if error == 8:
        return [(packets.raw_header(rnd.choice([packets.KIND_RANK, packets.KIND_END]), 0), True, False),
                (rnd.getrandbits(512), False, True)]
    if error == 9:
        return [(rnd.getrandbits(512), False, rnd.random() < 0.5)]
    if error == 10:
        return [(packets.raw_header(packets.KIND_RB, 8, rb_index=7), True, True)]
    beats = packets.frame(packets.raw_header(packets.KIND_GRID, 4, first_beam=40, groups=4),
                          random_beats(rnd, 4))
    data, first, _ = beats[2]
    return beats[:2] + [(data, first, True)]


def ingress_vectors(folder, rnd, corrupt):
    """The beat stream and the chan_, grid and end-of-occasion records it causes."""
    model = Ingress()
    stream = [(rnd.getrandbits(512), False, False) for _ in range(3)]
    for _ in range(400):
        stream += ingress_packet(rnd)
    chan = []
    grid = []
    ends = []
    for data, first, last in stream:
        for event in model.beat(data, first, last):
            if event[0] == "rb":
                _, subband, _, good, beats = event
                words = []
                for beat in beats:
                    words += [(beat >> (128 * q)) & ((1 << 128) - 1) for q in range(4)]
                for number, word in enumerate(words):
                    chan.append((subband // 4, subband % 4, int(good and number == 31), 0, word))
                if not good:
                    chan.append((subband // 4, subband % 4, 1, 1, 0))
            elif event[0] == "beam":
                grid.append((event[1], event[2]))
            else:
                ends.append(event[1])
    if corrupt:
        ends[0] = dict(ends[0], errors=ends[0]["errors"] ^ 1)
    with open(os.path.join(folder, "ingress_beats.hex"), "w") as out:
        for data, first, last in stream:
            out.write("%x%x %0128x\n" % (int(first), int(last), data))
    with open(os.path.join(folder, "ingress_chan.hex"), "w") as out:
        for partition, subband, last, error, word in chan:
            out.write("%x%x%x%x %032x\n" % (partition, subband, last, error, word))
    with open(os.path.join(folder, "ingress_grid.hex"), "w") as out:
        for address, value in grid:
            out.write("%02x %096x\n" % (address, value))
    with open(os.path.join(folder, "ingress_end.hex"), "w") as out:
        for end in ends:
            out.write("%x %02x%02x\n" % (end["rank"], end["groups"], end["errors"]))
    return len(stream), len(chan), len(grid), len(ends)


def random_beam(rnd):
    return [(rnd.randint(-2047, 2047), rnd.randint(-2047, 2047)) for _ in range(16)]


def random_samples(rnd):
    return [[(rnd.randint(-32767, 32767), rnd.randint(-32767, 32767)) for _ in range(32)]
            for _ in range(4)]


def occasion_vectors(folder, rnd, corrupt):
    """chest_ beats of several occasions and the reports that the top sends."""
    model = FilsCsiModel(8, partition_factory=StandInPartition)
    stream = packets.grid_load_packet(0, 4, [random_beam(rnd) for _ in range(64)])
    for occasion in range(9):
        if occasion == 3:
            stream += packets.grid_load_packet(64, 8, [random_beam(rnd) for _ in range(64)])
        if occasion == 5:
            stream += packets.subband_map_packet(rnd.randrange(64), 3, rnd.getrandbits(16))
        if occasion % 3 == 1:
            stream += packets.rank_packet(occasion % 2)
        for _ in range(rnd.randint(2, 24)):
            if rnd.random() < 0.15:
                stream += ingress_packet(rnd)
            else:
                stream += packets.rb_packet(rnd.randrange(260), random_samples(rnd))
        stream += packets.end_packet()
    for data, first, last in stream:
        model.beat(data, first, last)
    reports = model.reports()
    if corrupt:
        reports[1] = list(reports[1])
        reports[1][5] ^= 1 << 40
    with open(os.path.join(folder, "top_beats.hex"), "w") as out:
        for data, first, last in stream:
            out.write("%x%x %0128x\n" % (int(first), int(last), data))
    with open(os.path.join(folder, "top_reports.hex"), "w") as out:
        for report in reports:
            for word in report:
                out.write("%032x\n" % word)
    return len(stream), len(reports)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="spoil one expected value, to see the benches fail")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    rnd = random.Random(args.seed)
    layers = quantize_vectors(os.path.join(args.folder, "quantize.hex"), 24, rnd, args.corrupt)
    occasions = select_vectors(os.path.join(args.folder, "select.hex"), 12, rnd, args.corrupt)
    counts = ingress_vectors(args.folder, rnd, args.corrupt)
    print("vectors: %d layers, %d selections in %s" % (layers, occasions, args.folder))
    print("vectors: %d ingress beats, %d chan beats, %d grid writes, %d ends" % counts)
    print("vectors: %d top beats, %d reports" % occasion_vectors(args.folder, rnd, args.corrupt))


if __name__ == "__main__":
    main()
