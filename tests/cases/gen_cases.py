#!/usr/bin/env python3
# Bench case generator

import argparse
import cmath
import importlib
import math
import random
import re
import sys
import zlib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT))

BEAM_AMPLITUDE = 2000
SAMPLE_AMPLITUDE = 6000

# Partition bench operations
P_END = 0x00
P_INFO = 0x01
P_CHAN = 0x02
P_CTRL = 0x03
P_BEAMS = 0x04
P_WAIT_DONE = 0x05
P_RESET = 0x07
P_WAIT_COEF = 0x08
P_ORTHO = 0x09
P_LAYER = 0x0A
P_PHASE = 0x0B
P_REFERENCE = 0x0C
P_DIRECTION = 0x0D

# Top bench operations
T_END = 0x00
T_CHEST = 0x01
T_IDLE = 0x02
T_WAIT_CSI = 0x03
T_CORE_RESET = 0x04
T_REF_RESET = 0x05
T_PLL_LOAD = 0x06
T_CSI_MODE = 0x07
T_FE_RESET = 0x08
T_SELECT = 0x09
T_PERIOD = 0x0A
T_MARK = 0x0B
T_INFO = 0x0D
T_PHASE = 0x0E

INFO_CSI_BEATS = 1

CSI_HIGH = 0
CSI_LOW = 1
CSI_RANDOM = 2

# Operation flags
STALL = 0x01
PARTIAL = 0x02
MEASURE = 0x04
BACKGROUND = 0x08
REFUSED = 0x02

INFO_LANES = 1
INFO_PROJECTION_BOUND = 2

CLEAR = 0
PROJECT = 1
SOLVE = 2
NOTHING = 3

# Extreme codes of the sample and weight fields
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767
WEIGHT_MIN = -2048
WEIGHT_MAX = 2047


def load(name):
    """Imports model/NAME.py, which may not exist yet."""
    try:
        return importlib.import_module("model." + name)
    except ImportError:
        pass
    try:
        return importlib.import_module(name)
    except ImportError as error:
        raise SystemExit("model/%s.py is not usable yet: %s" % (name, error))


def read_lanes():
    text = (ROOT / "rtl" / "partition" / "csi_partition.sv").read_text()
    match = re.search(r"parameter\s+(?:int\s+(?:unsigned\s+)?)?LANES\s*=\s*(\d+)", text)
    if not match:
        raise SystemExit("no LANES default in rtl/partition/csi_partition.sv")
    return int(match.group(1))


def op_word(op, flags=0, count=0, value=0):
    return (op & 0xFF) | ((flags & 0xFF) << 8) | ((count & 0xFFFF) << 16) | ((value & 0xFFFFFFFF) << 32)


def write_hex(path, words, bits):
    digits = (bits + 3) // 4
    mask = (1 << bits) - 1
    with open(path, "w") as handle:
        for word in words:
            handle.write("%0*x\n" % (digits, word & mask))


# Beam grid and channels

def grid_shape(groups):
    """Oversampling of the 4 x 4 port array in each dimension."""
    return {4: (2, 2), 8: (4, 2), 16: (4, 4)}[groups]


def steering(groups, beam, fraction=(0.0, 0.0)):
    """Unit-modulus weights of grid beam `beam`, shifted by a fraction of a beam."""
    over1, over2 = grid_shape(groups)
    group, member = divmod(beam, 16)
    rotation1, rotation2 = group % over1, group // over1
    angle1 = (member % 4 + rotation1 / over1 + fraction[0]) / 4
    angle2 = (member // 4 + rotation2 / over2 + fraction[1]) / 4
    return [cmath.exp(2j * math.pi * ((port % 4) * angle1 + (port // 4) * angle2)) for port in range(16)]


def random_beams(rng, count):
    """Beams with weights drawn over the whole 12-bit range, the extreme codes included."""
    beams = []
    for _ in range(count):
        beams.append([(rng.choice([WEIGHT_MIN, WEIGHT_MAX, rng.randint(WEIGHT_MIN, WEIGHT_MAX)]),
                       rng.choice([WEIGHT_MIN, WEIGHT_MAX, rng.randint(WEIGHT_MIN, WEIGHT_MAX)]))
                      for _ in range(16)])
    return beams


def make_grid(groups):
    grid = []
    for beam in range(16 * groups):
        weights = steering(groups, beam)
        grid.append([(round(BEAM_AMPLITUDE * w.real), round(BEAM_AMPLITUDE * w.imag)) for w in weights])
    return grid


def clip16(value):
    return max(-32767, min(32767, round(value)))


def make_samples(rng, paths, noise=0.0, amplitude=SAMPLE_AMPLITUDE):
    """samples[a][r] for antenna a and port r = 16p + j.

    Each path is a dict: groups, beam, fraction, power (linear, relative),
    pol (two complex polarization gains for each of the four antennas).
    """
    field = [[0j] * 32 for _ in range(4)]
    for path in paths:
        weights = steering(path["groups"], path["beam"], path.get("fraction", (0.0, 0.0)))
        scale = amplitude * math.sqrt(path.get("power", 1.0))
        fading = cmath.exp(2j * math.pi * rng.random()) if path.get("fading", True) else 1.0
        for antenna in range(4):
            for pol in range(2):
                gain = path["pol"][antenna][pol] * fading * scale
                for port in range(16):
                    field[antenna][16 * pol + port] += gain * weights[port]
    samples = []
    for antenna in range(4):
        row = []
        for port in range(32):
            value = field[antenna][port]
            if noise:
                value += complex(rng.gauss(0.0, noise), rng.gauss(0.0, noise))
            row.append((clip16(value.real), clip16(value.imag)))
        samples.append(row)
    return samples


def random_pol(rng):
    return [[cmath.exp(2j * math.pi * rng.random()) * rng.uniform(0.5, 1.0) for _ in range(2)] for _ in range(4)]


def path(rng, groups, beam, power=1.0, pol=None, fraction=(0.0, 0.0)):
    return dict(groups=groups, beam=beam, power=power, fraction=fraction,
                pol=pol if pol is not None else random_pol(rng))


# One polarization only: a rank-1 channel
SINGLE_POL = [[1.0, 0.0], [1j, 0.0], [-1.0, 0.0], [-1j, 0.0]]

# Equal power on both polarizations and no correlation between them over the antennas
CROSS_POL = [[1.0, 1.0], [1.0, -1.0], [1.0, 1j], [1.0, -1j]]


def select_beams(powers, groups):
    """Beam selection of the top: four strongest of each group, best group by sum."""
    total = {index: pol0 + pol1 for index, pol0, pol1 in powers}
    best_group, best_score, best_beams = None, -1, None
    for group in range(groups):
        members = sorted(range(16 * group, 16 * group + 16), key=lambda k: (-total[k], k))[:4]
        score = sum(total[k] for k in members)
        if score > best_score:
            best_group, best_score, best_beams = group, score, members
    return best_beams


# Partition cases

class PartitionCase:
    def __init__(self, name, lanes, partition_module, packets_module):
        self.name = name
        self.lanes = lanes
        self.partition = partition_module
        self.packets = packets_module
        self.model = partition_module.PartitionModel(lanes)
        self.rng = random.Random(zlib.crc32(name.encode()))
        self.ops = [op_word(P_INFO, count=INFO_LANES, value=lanes)]
        self.chan = []
        self.beams = []
        self.power = []
        self.coef = []
        self.grid = None
        self.groups = None
        self.broken = []

    def clear(self):
        self.ops.append(op_word(P_CTRL, value=CLEAR))
        self.model.clear()

    def rb(self, subband, samples, tail="good", stall=False, background=False, cut=None):
        """Sends one RB; tail is good, error, early or late; cut stops after that many beats."""
        beats = self.partition.chan_beats(samples)
        words = []
        if tail == "early":
            length = self.rng.randrange(1, 31)
            beats = beats[:length]
        if tail == "late":
            beats = beats + [self.rng.getrandbits(128) for _ in range(self.rng.randrange(1, 4))]
        for index, data in enumerate(beats):
            last = index == len(beats) - 1
            error = last and tail == "error"
            words.append(data | (subband << 128) | (int(last) << 130) | (int(error) << 131))
        if cut is not None:
            words = words[:cut]
        flags = (STALL if stall else 0) | (BACKGROUND if background else 0)
        self.ops.append(op_word(P_CHAN, flags=flags, count=len(words)))
        self.chan.extend(words)
        if cut is None:
            self.model.rb(subband, samples, good=(tail == "good"))

    def load_grid(self, groups):
        self.groups = groups
        self.grid = make_grid(groups)

    def project(self, groups, stall=False, measure=False, cut=None, presented=None):
        """presented: the ctrl_groups value, which may exceed 16 or be 0 (default groups)."""
        if self.grid is None or len(self.grid) < 16 * groups:
            self.load_grid(groups)
        beams = self.grid[:16 * groups]
        count = 16 * groups
        flags = (PARTIAL if cut is not None else 0) | (MEASURE if measure else 0)
        presented = groups if presented is None else presented
        self.ops.append(op_word(P_CTRL, flags=flags, count=count, value=PROJECT | (presented << 8)))
        self.ops.append(op_word(P_BEAMS, flags=STALL if stall else 0, count=count if cut is None else cut))
        for index, beam in enumerate(beams[:count if cut is None else cut]):
            self.beams.append(self.packets.beam_to_int(beam) | (index << 384))
        results = sorted(self.model.project(beams, groups), key=lambda item: item[0])
        if [item[0] for item in results] != list(range(count)):
            raise SystemExit("%s: the model's projection does not give one result per beam" % self.name)
        for index, pol0, pol1 in results:
            self.power.append(pol0 | (pol1 << 48) | (index << 96))
        if measure:
            bound = max(self.model.projection_cycles(groups), 0)
            self.ops.append(op_word(P_INFO, count=INFO_PROJECTION_BOUND, value=bound))
        if cut is None:
            self.ops.append(op_word(P_WAIT_DONE))
        return results

    def solve(self, selection, rank, stall=False, cut=None):
        """selection: four beam indices of the loaded grid; rank 0 one layer, 1 two."""
        selected = [self.grid[index] for index in selection]
        layers = self.model.solve(selected, rank)
        words = []
        for layer in layers:
            beats = self.partition.coef_beats(layer)
            for half, data in enumerate(beats):
                words.append(data
                             | ((layer["exponent"] & 0xFF) << 128)
                             | ((layer["subband"] & 3) << 136)
                             | (int(layer["layer"]) << 138)
                             | (int(half == 1) << 139)
                             | (int(bool(layer["zero"])) << 140))
        if cut is not None:
            words = words[:cut]
        flags = PARTIAL if cut is not None else 0
        self.ops.append(op_word(P_CTRL, flags=flags, count=len(words), value=SOLVE | (rank << 16)))
        self.ops.append(op_word(P_BEAMS, flags=STALL if stall else 0, count=4))
        for index in selection:
            self.beams.append(self.packets.beam_to_int(self.grid[index]) | (index << 384) | (1 << 392))
        self.coef.extend(words)
        if cut is None:
            self.ops.append(op_word(P_WAIT_DONE))
        else:
            self.ops.append(op_word(P_WAIT_COEF, value=cut))
        return layers

    def selection(self, groups=4):
        """The beams that the top would select, from the model's powers, without a project command."""
        if self.grid is None or len(self.grid) < 16 * groups:
            self.load_grid(groups)
        return select_beams(self.model.project(self.grid[:16 * groups], groups), groups)

    def empty_project(self):
        """A project command with ctrl_groups 0, which ends at once without a result."""
        self.ops.append(op_word(P_CTRL, value=PROJECT))
        self.ops.append(op_word(P_WAIT_DONE))

    def no_operation(self):
        """Command 3, which does nothing and ends at once without status_busy."""
        self.ops.append(op_word(P_CTRL, value=NOTHING))
        self.ops.append(op_word(P_WAIT_DONE))

    def phase(self, number):
        self.ops.append(op_word(P_PHASE, value=number))

    def ortho(self, subband):
        self.ops.append(op_word(P_ORTHO, value=subband))

    def expect_layers(self, kinds):
        """kinds: for each subband, 'uu', 'uz' or 'zz' for usable or zero layers 0 and 1."""
        for subband, kind in enumerate(kinds):
            for layer, letter in enumerate(kind):
                self.ops.append(op_word(P_LAYER, value=subband | (layer << 2) | (int(letter == "z") << 3)))

    def direction(self, subband, layer, vector):
        """Loads a reference eigenvector and checks the layer's direction against it."""
        for entry, (real, imag) in enumerate(vector):
            self.ops.append(op_word(P_REFERENCE, count=subband | (layer << 2) | (entry << 3),
                                    value=(real & 0xFFFF) | ((imag & 0xFFFF) << 16)))
        self.ops.append(op_word(P_DIRECTION, value=subband | (layer << 2)))

    def wait_done(self):
        self.ops.append(op_word(P_WAIT_DONE))

    def reset(self, cycles=5):
        self.ops.append(op_word(P_RESET, count=cycles))
        self.model = self.partition.PartitionModel(self.lanes)

    def write(self, root):
        folder = root / "csi_partition" / self.name
        folder.mkdir(parents=True, exist_ok=True)
        self.ops.append(op_word(P_END))
        write_hex(folder / "ops.hex", self.ops, 64)
        write_hex(folder / "chan.hex", self.chan, 132)
        write_hex(folder / "beam.hex", self.beams, 393)
        write_hex(folder / "power.hex", self.power, 104)
        write_hex(folder / "coef.hex", self.coef, 141)
        return folder


def two_path_channel(case, groups, beams, powers):
    return [path(case.rng, groups, beam, power) for beam, power in zip(beams, powers)]


# Every run projects at most once: a 4-group projection takes 22 lane groups of about
# 2,050 cycles at 3 lanes. Runs that only need the covariance or the solver read it with a
# solve of the beams that the top would select, and leave the other subbands empty, for
# which the solver sends zero layers right after the reduction.

# Row 0 of the saturated subband: port, full RBs before the landing, the landing RB's I of the
# port, and the value of Im R[0][port] after the last RB. The sums land exactly on -2^31 + 2^k,
# where a carry runs out of the low bits, and on -2^31, which saturates.
SATURATION_RBS = 65
SATURATION_TARGETS = [
    (1, 62, 62, -2 ** 31 + 2 ** 26),
    (3, 64, 64, -(2 ** 31 - 1)),
    (5, 63, 63, -2 ** 31 + 2 ** 25),
    (7, 60, 60, -2 ** 31 + 2 ** 27),
    (9, SATURATION_RBS, 0, -(2 ** 31 - 1)),
]


def saturation_samples(index):
    """RB `index` of a subband driven to both limits of its covariance.

    Port 0 holds the most negative code on every antenna, so that R[0][0] grows by exactly
    2^25 an RB and passes 2^31 at the 64th. A port at (32767, -32768) moves Im R[0][port] by
    -(2^25 - 512) an RB, and a port at (I, 0) by 512 I, so each target is reached exactly.
    """
    row = [(0, 0)] * 32
    row[0] = (SAMPLE_MIN, SAMPLE_MIN)
    for port, full, landing, _ in SATURATION_TARGETS:
        if index < full:
            row[port] = (SAMPLE_MAX, SAMPLE_MIN)
        elif index == full:
            row[port] = (landing, 0)
    return [list(row) for _ in range(4)]


def saturate_subband(case, subband):
    for index in range(SATURATION_RBS):
        case.rb(subband, saturation_samples(index))
    matrix = case.model.covariance(subband)
    found = [(matrix[0][0][0], 2 ** 31 - 1)] + [(matrix[0][port][1], target)
                                                 for port, _, _, target in SATURATION_TARGETS]
    found += [(matrix[port][0][1], -target) for port, _, _, target in SATURATION_TARGETS]
    if any(value != target for value, target in found):
        raise SystemExit("%s: the saturated entries are %s, not %s"
                         % (case.name, [value for value, _ in found], [target for _, target in found]))


def partition_projection(case):
    # Back-to-back RBs of one subband, with a clear and a project that meet RBs in flight,
    # then the full grid, measured. The first clear wipes the random start contents of the banks.
    channel = two_path_channel(case, 16, [37, 200], [1.0, 0.5])
    other = two_path_channel(case, 16, [90, 150], [0.5, 0.5])
    case.phase(1)
    case.clear()
    case.rb(1, make_samples(case.rng, channel, noise=20.0))
    case.wait_done()
    for _ in range(5):
        case.rb(1, make_samples(case.rng, channel, noise=20.0))
    case.rb(0, make_samples(case.rng, other, noise=20.0))
    case.rb(3, make_samples(case.rng, other, noise=20.0))

    # Drive subband 2 to both limits of the covariance
    case.phase(2)
    saturate_subband(case, 2)

    # The last group holds weights over the whole 12-bit range, and ctrl_groups above 16
    # must count as 16
    case.phase(3)
    case.rb(1, make_samples(case.rng, channel, noise=20.0), background=True)
    case.load_grid(16)
    case.grid[240:] = random_beams(case.rng, 16)
    case.project(16, measure=True, presented=31)


def partition_rb_errors(case):
    channel = two_path_channel(case, 4, [9, 30], [1.0, 0.3])
    case.phase(1)
    case.clear()
    case.rb(2, make_samples(case.rng, channel, noise=20.0), stall=True)
    for tail in ("error", "early", "late", "early", "error", "late"):
        case.rb(2, make_samples(case.rng, channel, noise=20.0), tail=tail, stall=True)
        case.rb(2, make_samples(case.rng, channel, noise=20.0), stall=True)
    case.solve(case.selection(4), 0, stall=True)
    case.clear()
    # Commands that end at once: command 3, and a project of no group
    case.no_operation()
    case.empty_project()


def partition_resets(case):
    # Resets in an RB, in a projection and in a solve, each followed by a clear in the first
    # cycle after it. Each check reads the covariance that the clear left.
    channel = two_path_channel(case, 8, [20, 100], [1.0, 0.5])
    single = [path(case.rng, 4, 26, pol=SINGLE_POL)]
    case.phase(1)
    case.clear()
    case.rb(0, make_samples(case.rng, channel, noise=20.0))
    case.rb(1, make_samples(case.rng, channel, noise=20.0), cut=17)
    case.reset(4)
    case.phase(2)
    case.clear()
    case.rb(2, make_samples(case.rng, channel, noise=20.0))
    case.project(8, stall=True, cut=10)
    case.reset(3)
    case.phase(3)
    case.clear()
    case.rb(0, make_samples(case.rng, channel, noise=20.0))
    case.solve(case.selection(4), 1, cut=3)
    case.reset(6)
    case.phase(4)
    case.clear()
    case.rb(3, make_samples(case.rng, single))
    solve_checked(case, ["zz", "zz", "zz", "uz"])


def partition_layers(case):
    # First solve after power-up: rank 2 on a rank-1 channel, two equal leading eigenvalues,
    # one path 30 dB above three weak ones, and an empty subband
    single = [path(case.rng, 4, 26, pol=SINGLE_POL)]
    repeated = [path(case.rng, 4, 45, pol=CROSS_POL)]
    strong = path(case.rng, 4, 18, 1.0)
    weak = [path(case.rng, 4, beam, 0.001) for beam in (21, 27, 52)]
    case.phase(1)
    case.clear()
    for _ in range(2):
        case.rb(0, make_samples(case.rng, single))
        case.rb(1, make_samples(case.rng, repeated))
        case.rb(2, make_samples(case.rng, [strong] + weak, noise=2.0))
    solve_checked(case, ["uz", "uu", "uu", "zz"])
    case.ortho(1)
    case.ortho(2)

    # Uncoupled polarizations, polarizations at -40 dB and a channel of rank 6, on beams 0 to 3
    case.phase(2)
    for subband, vectors in enumerate(EIGENSPACE_CHANNELS):
        for first in range(0, len(vectors), 4):
            antennas = vectors[first:first + 4]
            antennas += [[(0, 0)] * 8] * (4 - len(antennas))
            case.rb(subband, beam_space_samples(EIGENSPACE_BEAMS, [[complex(*g) for g in v] for v in antennas]))
    selected = [case.grid[index] for index in EIGENSPACE_BEAMS]
    matrices = [case.model.reduce(selected, subband) for subband in range(len(EIGENSPACE_CHANNELS))]
    layers = solve_checked(case, ["uu", "uu", "uu", "zz"], EIGENSPACE_BEAMS)
    for subband, matrix in enumerate(matrices):
        case.ortho(subband)
        found = [layer for layer in layers if layer["subband"] == subband]
        for layer, vector in enumerate(eigenspace_rule(case, subband, matrix, found)):
            case.direction(subband, layer, vector)


# Antenna vectors in beam space, entry 4p + k on beam k of polarization p, four antennas an RB.
# Each antenna carries one eigenvector of a reduced matrix of the unit bench, scaled by the square
# root of its eigenvalue, so the run's reduced matrices come close to its cases "uncoupled
# polarizations", "polarizations at -40 dB" and "rank 6".
EIGENSPACE_BEAMS = [0, 1, 2, 3]
EIGENSPACE_CHANNELS = [
    [
        [(0, 0), (0, 0), (0, 0), (0, 0), (-15069, 0), (-458, -3747), (5756, 3483), (563, 314)],
        [(-7405, 0), (-1708, -8716), (-6275, -1887), (5734, 4289), (0, 0), (0, 0), (0, 0), (0, 0)],
        [(0, 0), (0, 0), (0, 0), (0, 0), (-660, 0), (707, -1791), (-1782, -1683), (-302, -148)],
        [(-1367, 0), (787, -729), (1340, 1401), (-303, -548), (0, 0), (0, 0), (0, 0), (0, 0)],
    ],
    [
        [(-13, 0), (-18, 2), (4, 5), (-6, -9), (-8217, 6971), (-4895, 5432), (5501, 2753), (-4691, -3344)],
        [(-5773, 0), (-6492, 2446), (1706, 4379), (-1870, -968), (8, -10), (4, -5), (-5, 1), (4, 6)],
        [(7, 0), (0, 3), (-5, 0), (-14, -5), (-862, 510), (-2639, -1034), (-157, -730), (352, 4011)],
        [(-1427, 0), (-100, -254), (878, -407), (3943, 627), (-1, 3), (-8, 0), (-2, -3), (1, 12)],
    ],
    [
        [(-6345, 0), (7249, 785), (-2074, -1467), (6812, 1237), (4933, -1119), (-4598, -6583), (-412, -43), (-2722, -4704)],
        [(1852, 0), (1742, 2846), (-28, 283), (-2768, 4525), (525, -2733), (-3894, 1194), (795, 779), (-920, 1560)],
        [(2036, 0), (-2294, -1521), (3138, -390), (2719, 1384), (1927, -1162), (-222, -2092), (-1087, 1208), (-120, 2099)],
        [(1014, 0), (646, 149), (-356, -3148), (142, 197), (-1246, 1937), (321, 382), (-1227, 1665), (-3113, 326)],
        [(-1438, 0), (-1446, -27), (915, -439), (214, 658), (276, 1856), (-1550, 798), (1152, -1370), (-541, 394)],
        [(1127, 0), (-9, -430), (-401, -386), (66, 56), (313, 118), (-182, -87), (492, -700), (67, -675)],
    ],
]

# Rule of the eigensolver output, as in the unit bench
SINE_LIMIT = 1e-3
NORM_LIMIT = 2.0 ** -10


def eigenspace_rule(case, subband, matrix, layers):
    """Checks the model's layers against numpy's eigh and returns the two leading eigenvectors
    at 16 bits, largest component real and positive. A broken rule is kept for the end."""
    reference = load("channel")
    _, vectors = reference.reference_eigh(matrix)
    found = []
    for index, layer in enumerate(layers):
        norm = math.sqrt(sum(i * i + q * q for i, q in layer["coef"])) * 2.0 ** (layer["exponent"] - 15)
        sine = reference.vector_error(layer["coef"], vectors[:, index])
        print("%s: subband %d layer %d: sine %.1e, norm %.6f, exponent %d"
              % (case.name, subband, index, sine, norm, layer["exponent"]))
        if layer["zero"] or sine > SINE_LIMIT or abs(norm - 1) > NORM_LIMIT or not -1 <= layer["exponent"] <= 1:
            case.broken.append("subband %d layer %d: zero %s, sine %.2e, norm %.6f, exponent %d"
                               % (subband, index, layer["zero"], sine, norm, layer["exponent"]))
        vector = [complex(x) for x in vectors[:, index]]
        peak = max(vector, key=abs)
        vector = [x * abs(peak) / peak for x in vector]
        top = max(max(abs(x.real), abs(x.imag)) for x in vector)
        found.append([(round(x.real * 32767 / top), round(x.imag * 32767 / top)) for x in vector])
    return found


def solve_checked(case, kinds, selection=None):
    """A solve at rank 2 whose layers are checked before the clear."""
    layers = case.solve(case.selection(4) if selection is None else selection, 1)
    found = ["".join("z" if layer["zero"] else "u" for layer in layers if layer["subband"] == subband)
             for subband in range(4)]
    if found != kinds:
        raise SystemExit("%s: the model gives layers %s, the run expects %s" % (case.name, found, kinds))
    case.expect_layers(kinds)
    case.clear()
    return layers


# Rounding run
# Each subband's first Lanczos step puts one product of the coefficient multiplier just above or
# below its rounding point, so a shift of that product by 2^8 or 2^14 (one bit of a Booth row, or
# the one of a negated row) moves the coefficient by one. A subband holds two nearly
# orthogonal beam vectors of equal power with weak ones beside them. The start vector is then
# nearly an eigenvector, the next vector magnifies the first step's coefficients, and a change
# of one in them reaches the layers.
#
# The selector beams carry a single weight each, so A[k][l] = 1024 round(R[k][l] / 64) on the
# ports below. The samples were placed with the model. Small changes to the weak samples move
# |x_0|^2 and so R, and the second RB of a subband moves only diagonal entries off the start
# column, which sets the real product.
SELECTOR_PORTS = [0, 5, 10, 15, 16, 21, 26, 31]
SELECTOR_WEIGHT = 1024
ROUNDING_POINT = 26


def knob_rb(first_port, first_value, second_port, second_value):
    rows = [[(0, 0)] * 8 for _ in range(4)]
    rows[0][first_port] = (first_value, 0)
    rows[1][second_port] = (second_value, 0)
    return rows


# part: 0 for the real product, 1 for the imaginary one. above: the product lies less than
# 2^reach above a rounding point (a shift down carries), else less than 2^reach below one.
ROUNDING_SUBBANDS = [
    dict(part=1, above=False, reach=8, rbs=[[
        [(7611, 26088), (4, 2634), (21746, 22697), (4309, 28671), (-12248, -23598), (8532, 7899), (-6164, 17963), (26870, -16267)],
        [(-4, 2634), (7611, -26088), (-4309, 28671), (21746, -22697), (-8532, 7899), (-12248, 23598), (-26870, -16267), (-6164, -17963)],
        [(-2903, -9251), (285, 2073), (-1999, -1047), (-4332, -30), (2416, 6329), (-72, -5795), (2217, -1235), (-2506, 4311)],
        [(7062, 4083), (-1988, -213), (3378, -4798), (-752, 2982), (-451, 7), (8353, 3901), (-3413, 12684), (-7359, 1151)],
    ]]),
    dict(part=0, above=False, reach=8, rbs=[[
        [(-127, -2194), (11204, -10102), (-11895, -16834), (-10538, 15949), (-2497, -5101), (-3771, -13865), (8463, -18252), (-7796, -12369)],
        [(2296, 6329), (-13228, -18919), (11796, -538), (-19307, -1891), (4157, 7042), (13387, -1642), (-15572, -14574), (5973, 6826)],
        [(81, 38), (-114, 70), (-49, 163), (-14, 58), (61, -103), (-66, 40), (-29, -6), (66, -72)],
        [(-76, 10), (81, 126), (-121, 50), (-68, -96), (-139, 3), (-113, -93), (75, -34), (-243, 17)],
    ], knob_rb(1, 6411, 5, 17169)]),
    dict(part=0, above=True, reach=8, rbs=[[
        [(-10611, 8004), (-10321, -8632), (-28517, 2964), (18645, 23258), (7848, 9777), (9452, -25326), (-12569, -10385), (-11376, 5339)],
        [(2293, 767), (-31817, 25409), (-6732, -56), (2879, 17622), (1504, -891), (-10915, 17171), (6911, -15270), (15232, -20542)],
        [(-143, 161), (109, 94), (-4, -65), (-144, -113), (-14, -178), (-74, -77), (104, -243), (-204, 274)],
        [(85, -11), (-80, -154), (46, 69), (2, -49), (148, -143), (-65, 337), (-31, -36), (-94, 93)],
    ], knob_rb(7, 15349, 4, 28545)]),
    dict(part=1, above=True, reach=14, rbs=[[
        [(4351, 10257), (-6292, 14648), (4720, 12576), (10301, 17679), (2587, -1162), (-3289, -3926), (-15415, -614), (3121, 4064)],
        [(6292, 14648), (4351, -10257), (-10301, 17679), (4720, -12576), (3289, -3926), (2587, 1162), (-3121, 4064), (-15415, 614)],
        [(0, 0), (0, -64), (-2072, -512), (155, -87), (0, -4736), (-96, 0), (16, -480), (0, 64)],
        [(212, 32), (293, 13), (0, 0), (117, -18), (-502, 317), (113, -194), (-9, -32), (75, -225)],
    ]]),
]


def selector_beams():
    beams = []
    for port in SELECTOR_PORTS[:4]:
        beam = [(0, 0)] * 16
        beam[port] = (SELECTOR_WEIGHT, 0)
        beams.append(beam)
    return beams


def port_samples(rows):
    samples = []
    for row in rows:
        full = [(0, 0)] * 32
        for port, value in zip(SELECTOR_PORTS, row):
            full[port] = value
        samples.append(full)
    return samples


def first_step(matrix, part=0, nudge=0):
    """Layers of a subband, and the product h R + 2^25 of one part of its first step's coefficient.

    The model's slot is wrapped so that it reports the first step and can move that coefficient
    by nudge, with the update sums moved to match.
    """
    lanczos = importlib.import_module("lanczos")
    from model.eigensolver import solve_subband
    original = lanczos.slot
    seen = []

    def slot(y, basis, inverse):
        coefs, acc = original(y, basis, inverse)
        if not seen:
            if len(basis) != 1:
                raise SystemExit("rounding: the first slot of a subband is a restart, not the first step")
            x = basis[0]
            total = sum(lanczos.cmul_conj(y[c], x[c])[part] for c in range(lanczos.SIZE))
            seen.append(lanczos.round_up(total, lanczos.COEF_SHIFT) * inverse[0] + (1 << (ROUNDING_POINT - 1)))
            if nudge:
                coefs = list(coefs)
                moved = list(coefs[0])
                moved[part] += nudge
                coefs[0] = tuple(moved)
                step = (nudge, 0) if part == 0 else (0, nudge)
                acc = [(value[0] - lanczos.cmul(step, x[c])[0], value[1] - lanczos.cmul(step, x[c])[1])
                       for c, value in enumerate(acc)]
        return coefs, acc

    lanczos.slot = slot
    try:
        layers = solve_subband(matrix, 1)
    finally:
        lanczos.slot = original
    return layers, seen[0]


# The second multiplier forms a = first + second + c from bits 46:15 of the tree's carry-save
# pair, with c the carry into bit 15 of their sum. c is set in about a third of the imaginary
# products, but a change of one in such a product seldom reaches the layers: CARRY_SEED draws a
# one-path channel in which it does.
CARRY_SEED = 872
PAIR_MASK = (1 << 52) - 1


def counter(first, second, third, mask):
    """3:2 counter on whole rows: sum and carry."""
    return (first ^ second ^ third, ((first & second) | (first & third) | (second & third)) << 1 & mask)


def tree_pair(rows):
    """Carry-save pair of the first tree stage: eight products and the constant row."""
    def count(first, second, third):
        return counter(first, second, third, PAIR_MASK)

    rows = [row & PAIR_MASK for row in rows]
    first = count(*rows[0:3])
    second = count(*rows[3:6])
    third = count(*rows[6:9])
    fourth = count(first[0], first[1], second[0])
    fifth = count(second[1], third[0], third[1])
    sixth = count(fourth[0], fourth[1], fifth[0])
    return count(sixth[0], sixth[1], fifth[1])


def carry_dropped(matrix, rank):
    """Layers of a subband with every imaginary inner product one lower where its pair carries
    into bit 15, and the number of such products."""
    lanczos = importlib.import_module("lanczos")
    from model.eigensolver import solve_subband
    original = lanczos.slot
    carried = []

    def slot(y, basis, inverse):
        coefs, acc = original(y, basis, inverse)
        coefs = list(coefs)
        for k, x in enumerate(basis):
            rows = [lanczos.cmul_conj(y[c], x[c])[1] for c in range(lanczos.SIZE)] + [1 << 14]
            pair = tree_pair(rows)
            if ((pair[0] & 0x7FFF) + (pair[1] & 0x7FFF)) >> 15:
                carried.append(k)
                total = sum(lanczos.cmul_conj(y[c], x[c])[1] for c in range(lanczos.SIZE))
                h = lanczos.round_up(total, lanczos.COEF_SHIFT) - 1
                coefs[k] = (coefs[k][0], (h * inverse[k] + (1 << (lanczos.COEF_ROUND - 1))) >> lanczos.COEF_ROUND)
        acc = [(y[c][0] << lanczos.COEF_SHIFT, y[c][1] << lanczos.COEF_SHIFT) for c in range(lanczos.SIZE)]
        for d, x in zip(coefs, basis):
            acc = [(value[0] - lanczos.cmul(d, x[c])[0], value[1] - lanczos.cmul(d, x[c])[1])
                   for c, value in enumerate(acc)]
        return coefs, acc

    lanczos.slot = slot
    try:
        layers = solve_subband(matrix, rank)
    finally:
        lanczos.slot = original
    return layers, len(carried)


# The second multiplier adds its carry-save pair with a prefix adder, and the coefficient is bits
# 57:26 of the sum. A carry into bit 26 that starts below bit 7 and runs through bits 7 to 25 is
# the only one that needs bit 7 of the adder's half sum, and random channels give it about once
# in 2^20 products. FINAL_CARRY_ROWS is the fourth rounding subband with eleven samples moved
# with the model: its first step has h = -1 and R = 3 2^25 - 4, so h R + 2^25 lies 4 above a
# rounding point, and the pair carries that way.
FINAL_CARRY_ROWS = [
    [(4353, 10249), (-6292, 14649), (4720, 12576), (10301, 17679), (2587, -1162), (-3287, -3926), (-15415, -614), (3121, 4064)],
    [(6292, 14648), (4351, -10257), (-10301, 17678), (4720, -12576), (3289, -3926), (2587, 1162), (-3121, 4064), (-15415, 613)],
    [(0, 0), (-3, -64), (-2073, -520), (461, -337), (0, -4736), (-96, 0), (16, -477), (0, 64)],
    [(212, 32), (293, 13), (0, 8), (117, -18), (-502, 320), (113, -194), (-9, -32), (75, -225)],
]
PRODUCT_MASK = (1 << 58) - 1
PART_MASK = (1 << 33) - 1
BOOTH_DIGITS = 15


def reduce_rows(rows, keep):
    """Reduce rows as the multiplier does: a 3:2 counter on each whole group of three rows, and
    four rows to two with a 4:2 compressor."""
    rows = list(rows)
    while len(rows) > keep:
        if len(rows) == 4 and keep == 2:
            partial, carry = counter(rows[0], rows[1], rows[2], PRODUCT_MASK)
            rows = list(counter(partial, rows[3], carry, PRODUCT_MASK))
        else:
            groups = len(rows) // 3
            reduced = []
            for group in range(groups):
                reduced.extend(counter(*rows[3 * group:3 * group + 3], PRODUCT_MASK))
            rows = reduced + rows[3 * groups:]
    return rows


def booth_rows(first, second, inverse):
    """Rows of first R + second R + 2^25 with their sign bits inverted and the constant row last."""
    rows = [0] * (2 * BOOTH_DIGITS)
    constant = 1 << 25
    for part, value in enumerate((first, second)):
        value = (value & 0xFFFFFFFF) - ((value & 0x80000000) << 1)
        for digit in range(BOOTH_DIGITS):
            # Select a, -a - 1, 2a or -2a - 1 by the digit's window of R
            window = ((inverse << 1) >> (2 * digit)) & 7
            negated = window in (4, 5, 6)
            multiple = {0: 0, 1: value, 2: value, 3: 2 * value, 4: 2 * value, 5: value, 6: value, 7: 0}[window]
            row = (~multiple if negated else multiple) & PART_MASK
            rows[BOOTH_DIGITS * part + digit] |= ((row ^ (1 << 32)) << (2 * digit)) & PRODUCT_MASK
            if negated and digit + 1 < BOOTH_DIGITS:
                rows[BOOTH_DIGITS * part + digit + 1] |= 1 << (2 * digit)
            constant -= 1 << (2 * digit + 32)
    if ((inverse << 1) >> (2 * BOOTH_DIGITS - 2)) & 7 in (4, 5, 6):
        constant |= 1 << (2 * BOOTH_DIGITS - 1)
    return rows + [constant & PRODUCT_MASK]


def adder_pair(pair, inverse):
    """Pair that the second multiplier's prefix adder takes, from the tree's imaginary pair and R."""
    first = (pair[0] >> 15) & PART_MASK
    second = (pair[1] >> 15) & PART_MASK
    total = (((pair[0] + pair[1]) & PAIR_MASK) >> 15) & PART_MASK

    # Reduce the rows of both parts to seven
    kept = reduce_rows(booth_rows(first, second, inverse), 7)

    # Add c R and take away the wrap w 2^32 R
    carries = total ^ first ^ second
    rise = (carries >> 32 & 1) + (total >> 31 & 1)
    fall = (first >> 31 & 1) + (second >> 31 & 1)
    wrap_up = rise == (fall + 1) % 4
    wrap_down = fall == (rise + 1) % 4
    carry_row = (inverse if carries & 1 else 0) | (int(wrap_up) << 32)
    wrap_row = 0
    if wrap_up:
        wrap_row = (~inverse & ((1 << 26) - 1)) << 32
    if wrap_down:
        wrap_row = (inverse & ((1 << 26) - 1)) << 32
    return reduce_rows(kept + [carry_row, wrap_row], 2)


def carries_through_bit_7(matrix):
    """Whether the second multiplier's pair for the first step's imaginary coefficient carries from
    below bit 7 through bits 7 to 25."""
    lanczos = importlib.import_module("lanczos")
    from model.eigensolver import solve_subband
    original = lanczos.slot
    seen = []

    def slot(y, basis, inverse):
        if not seen:
            rows = [lanczos.cmul_conj(y[c], basis[0][c])[1] for c in range(lanczos.SIZE)] + [1 << 14]
            seen.append(adder_pair(tree_pair(rows), inverse[0]))
        return original(y, basis, inverse)

    lanczos.slot = slot
    try:
        solve_subband(matrix, 1)
    finally:
        lanczos.slot = original
    low, high = seen[0]
    propagate = (low ^ high) >> 7 & ((1 << 19) - 1)
    return ((low & 0x7F) + (high & 0x7F)) >> 7 == 1 and propagate == (1 << 19) - 1


def partition_rounding(case):
    case.clear()
    for subband, entry in enumerate(ROUNDING_SUBBANDS):
        for rows in entry["rbs"]:
            case.rb(subband, port_samples(rows))
    case.grid = selector_beams()

    # Check that each product sits where the run needs it and that one step of its coefficient
    # reaches the layers
    for subband, entry in enumerate(ROUNDING_SUBBANDS):
        matrix = case.model.reduce(case.grid, subband)
        layers, product = first_step(matrix, entry["part"])
        offset = product % (1 << ROUNDING_POINT)
        if entry["above"]:
            placed = offset < (1 << entry["reach"])
        else:
            placed = offset >= (1 << ROUNDING_POINT) - (1 << entry["reach"])
        nudged, _ = first_step(matrix, entry["part"], -1 if entry["above"] else 1)
        if not placed or nudged == layers:
            raise SystemExit("rounding: subband %d no longer puts its product at the rounding point "
                             "(offset %d) or its layers do not depend on it" % (subband, offset))

    layers = case.solve([0, 1, 2, 3], 1)
    found = ["".join("z" if layer["zero"] else "u" for layer in layers if layer["subband"] == subband)
             for subband in range(4)]
    if found != ["uu"] * 4:
        raise SystemExit("rounding: the model gives layers %s, the run expects usable ones" % found)
    case.expect_layers(found)
    case.clear()

    # A second solve of one subband, whose imaginary inner products carry into bit 15 of the pair
    rng = random.Random(CARRY_SEED)
    case.rb(1, make_samples(rng, [path(rng, 4, rng.randrange(64))], noise=20.0))
    selection = case.selection(4)
    matrix = case.model.reduce([case.grid[index] for index in selection], 1)
    from model.eigensolver import solve_subband
    dropped, carried = carry_dropped(matrix, 1)
    if dropped == solve_subband(matrix, 1):
        raise SystemExit("rounding: the carry into bit 15 of the imaginary pair (%d products) no longer "
                         "reaches the layers of the second solve" % carried)
    layers = case.solve(selection, 1)
    found = ["".join("z" if layer["zero"] else "u" for layer in layers if layer["subband"] == subband)
             for subband in range(4)]
    if found != ["zz", "uu", "zz", "zz"]:
        raise SystemExit("rounding: the second solve gives layers %s" % found)
    case.expect_layers(found)
    case.clear()

    # Solve one subband whose first step carries through bits 7 to 25 of the adder
    case.rb(0, port_samples(FINAL_CARRY_ROWS))
    case.grid = selector_beams()
    matrix = case.model.reduce(case.grid, 0)
    if not carries_through_bit_7(matrix):
        raise SystemExit("rounding: the third solve's first step no longer carries through bits 7 to 25 "
                         "of the second multiplier's adder")
    layers, _ = first_step(matrix, 1)
    lowered, _ = first_step(matrix, 1, -1)
    if lowered == layers:
        raise SystemExit("rounding: a step of -1 in the third solve's first imaginary coefficient no longer "
                         "reaches the layers")
    layers = case.solve([0, 1, 2, 3], 1)
    found = ["".join("z" if layer["zero"] else "u" for layer in layers if layer["subband"] == subband)
             for subband in range(4)]
    if found != ["uu", "zz", "zz", "zz"]:
        raise SystemExit("rounding: the third solve gives layers %s" % found)
    case.expect_layers(found)


PARTITION_RUNS = {
    "projection": partition_projection,
    "rb_errors": partition_rb_errors,
    "resets": partition_resets,
    "layers": partition_layers,
    "rounding": partition_rounding,
}


# Top cases

class TopCase:
    def __init__(self, name, lanes, top_module, packets_module):
        self.name = name
        self.lanes = lanes
        self.top = top_module
        self.packets = packets_module
        self.model = top_module.FilsCsiModel(lanes)
        self.rng = random.Random(zlib.crc32(name.encode()))
        self.ops = []
        self.chest = []
        self.csi = []
        self.reports_seen = 0
        self.grid = make_grid(4)

    def send(self, beats, stall=False):
        if not beats:
            return
        for data, first, last in beats:
            self.model.beat(data, bool(first), bool(last))
            self.chest.append(data | (int(bool(first)) << 512) | (int(bool(last)) << 513))
        self.ops.append(op_word(T_CHEST, flags=STALL if stall else 0, count=len(beats)))
        self.collect()

    def collect(self):
        reports = self.model.reports()
        for report in reports[self.reports_seen:]:
            for index, word in enumerate(report):
                self.csi.append(word | (int(index == 16) << 128))
        self.reports_seen = len(reports)

    def grid_load(self, groups=4, first=0, count=None, stall=False):
        self.grid = make_grid(groups)
        count = 16 * groups - first if count is None else count
        self.send(self.packets.grid_load_packet(first, groups, self.grid[first:first + count]), stall=stall)

    def rb(self, index, samples, stall=False):
        self.send(self.packets.rb_packet(index, samples), stall=stall)

    def subband_map(self, start, code, mask, stall=False):
        self.send(self.packets.subband_map_packet(start, code, mask), stall=stall)

    def rank(self, rank, stall=False):
        self.send(self.packets.rank_packet(rank), stall=stall)

    def end(self, stall=False):
        self.send(self.packets.end_packet(), stall=stall)

    def wait_reports(self):
        self.ops.append(op_word(T_WAIT_CSI, value=len(self.csi)))

    def reset_model(self):
        self.model.core_reset()
        self.reports_seen = len(self.model.reports())

    def core_reset(self, nanoseconds=12):
        self.ops.append(op_word(T_CORE_RESET, count=nanoseconds))
        self.reset_model()

    def ref_reset(self, nanoseconds=100):
        self.ops.append(op_word(T_REF_RESET, count=nanoseconds))
        self.reset_model()

    def cut_report(self, beats, nanoseconds=12):
        """Ends the last report after `beats` beats with a core reset."""
        del self.csi[len(self.csi) - 17 + beats:]
        self.ops.append(op_word(T_WAIT_CSI, value=len(self.csi)))
        self.core_reset(nanoseconds)

    def idle(self, cycles):
        self.ops.append(op_word(T_IDLE, count=cycles))

    def phase(self, number):
        self.ops.append(op_word(T_PHASE, value=number))

    def csi_mode(self, mode):
        self.ops.append(op_word(T_CSI_MODE, value=mode))

    def write(self, root):
        folder = root / "fils_csi" / self.name
        folder.mkdir(parents=True, exist_ok=True)
        self.ops.insert(0, op_word(T_INFO, count=INFO_CSI_BEATS, value=len(self.csi)))
        self.ops.append(op_word(T_WAIT_CSI, value=len(self.csi)))
        self.ops.append(op_word(T_END))
        write_hex(folder / "ops.hex", self.ops, 64)
        write_hex(folder / "chest.hex", self.chest, 514)
        write_hex(folder / "csi.hex", self.csi, 129)
        return folder


def rb_index(subband, number=0):
    """RB index under the reset map: 16 RBs a subband from RB 0."""
    return 16 * subband + number


def top_channel(case, beams, powers, groups=4):
    return [path(case.rng, groups, beam, power) for beam, power in zip(beams, powers)]


# An occasion takes at least the 4-group projection, about 45,000 cycles at 3 lanes, so the
# runs share occasions where their checks allow it. Apart from the workload, RBs go to at most
# one subband of each partition, because a partition solves its subbands one after the other
# and sends zero layers for the empty ones.

# Draws of the two channels of the second short occasion, which set the partitions' solve times
SPARE_SEEDS = (858, 840)

# A change of 2^6 in the imaginary part of an entry of A moves its 32-bit mantissa by about 2^-25,
# which seldom changes a report field. RING_SEED draws a channel for partition 1 in which clearing
# bit 6 of every imaginary mantissa changes one.
RING_SEED = 3328


def check_ring_bit(case):
    """Fails unless clearing bit 6 of the imaginary mantissas of partition 1's subband 0 changes its report fields."""
    lanczos = importlib.import_module("lanczos")
    from model.beam_select import select
    from model.eigensolver import solve_subband
    quantize = load("quantize")
    beams = [case.packets.int_to_beam(value) for value in case.model.grid[:64]]
    selection = select([partition.project(beams, 4) for partition in case.model.partitions], 4)
    matrix = case.model.partitions[1].reduce([beams[index] for index in selection["beams"]], 0)
    original = lanczos.normalize_a

    def normalize_a(entries):
        mantissas, shift = original(entries)
        for row in range(lanczos.SIZE if mantissas else 0):
            for column in range(row + 1, lanczos.SIZE):
                real, imaginary = mantissas[row][column]
                mantissas[row][column] = (real, imaginary & ~64)
                mantissas[column][row] = (real, -(imaginary & ~64))
        return mantissas, shift

    def fields(layers):
        return [quantize.pack_layer(quantize.quantize_layer(layer["coef"], layer["zero"])) for layer in layers]

    found = fields(solve_subband(matrix, 1))
    lanczos.normalize_a = normalize_a
    try:
        cleared = fields(solve_subband(matrix, 1))
    finally:
        lanczos.normalize_a = original
    if found == cleared:
        raise SystemExit("short_occasion: bit 6 of the imaginary entries of partition 1 no longer reaches its report fields")


# Partition 0's first multiplier forms the real coefficients d = (h R + 2^25) >> 26. Where Booth
# digit 11 of R is -2 (R[23:21] = 100), the second part's row for that digit is ~(2a), whose bit 0
# is always set, and without that bit the product is 2^22 lower. A coefficient one lower seldom
# reaches a report field, so DIGIT_SEED draws an RB for subband 1 of partition 0 whose antennas
# carry two orthogonal beam-space vectors of equal power beside two weak ones. The start vector
# is then almost an eigenvector, the next vector magnifies a change in the first step's
# coefficient, and the layers of the two near-equal eigenvalues turn with it.
DIGIT_SEED = 1607
DIGIT_AMPLITUDE = 5000
DIGIT_WEAK = 0.03


def beam_space_samples(beams, vectors):
    """Samples whose antenna a carries vectors[a][4p + k] on beam beams[k] of polarization p."""
    weights = [steering(4, beam) for beam in beams]
    samples = []
    for vector in vectors:
        row = []
        for port in range(32):
            polarization, index = divmod(port, 16)
            value = sum(vector[4 * polarization + k] * weights[k][index] for k in range(4))
            row.append((clip16(value.real), clip16(value.imag)))
        samples.append(row)
    return samples


def random_vector(rng, amplitude):
    return [amplitude * rng.uniform(0.3, 1.0) * cmath.exp(2j * math.pi * rng.random()) for _ in range(8)]


def orthogonal_partner(vector):
    """The vector of equal norm that is orthogonal to `vector`: pairs (a, b) become (-conj(b), conj(a))."""
    partner = []
    for first, second in zip(vector[0::2], vector[1::2]):
        partner += [-second.conjugate(), first.conjugate()]
    return partner


def digit_samples(rng, beams):
    strong = random_vector(rng, DIGIT_AMPLITUDE)
    weak = [random_vector(rng, DIGIT_AMPLITUDE * DIGIT_WEAK) for _ in range(2)]
    return beam_space_samples(beams, [strong, orthogonal_partner(strong)] + weak)


def occasion_selection(case):
    """The grid's 4-group beams and the model's selection from the RBs sent so far."""
    from model.beam_select import select
    beams = [case.packets.int_to_beam(value) for value in case.model.grid[:64]]
    return beams, select([partition.project(beams, 4) for partition in case.model.partitions], 4)


def digit_lowered(matrix, rank):
    """Layers of a subband with every real product h R 2^22 lower where Booth digit 11 of R is -2,
    and the number of coefficients that this lowers."""
    lanczos = importlib.import_module("lanczos")
    from model.eigensolver import solve_subband
    original = lanczos.slot
    lowered = []

    def slot(y, basis, inverse):
        coefs, acc = original(y, basis, inverse)
        coefs = list(coefs)
        for k, (x, multiplier) in enumerate(zip(basis, inverse)):
            if (multiplier >> 21) & 7 != 4:
                continue
            total = sum(lanczos.cmul_conj(y[c], x[c])[0] for c in range(lanczos.SIZE))
            product = lanczos.round_up(total, lanczos.COEF_SHIFT) * multiplier + (1 << (lanczos.COEF_ROUND - 1))
            value = (product - (1 << 22)) >> lanczos.COEF_ROUND
            if value != coefs[k][0]:
                lowered.append(k)
                coefs[k] = (value, coefs[k][1])
        acc = [(y[c][0] << lanczos.COEF_SHIFT, y[c][1] << lanczos.COEF_SHIFT) for c in range(lanczos.SIZE)]
        for d, x in zip(coefs, basis):
            acc = [(value[0] - lanczos.cmul(d, x[c])[0], value[1] - lanczos.cmul(d, x[c])[1])
                   for c, value in enumerate(acc)]
        return coefs, acc

    lanczos.slot = slot
    try:
        layers = solve_subband(matrix, rank)
    finally:
        lanczos.slot = original
    return layers, len(lowered)


def check_multiplier_digit(case):
    """Fails unless the lowered real products of partition 0's subband 1 change its report fields."""
    from model.eigensolver import solve_subband
    quantize = load("quantize")

    def fields(layers):
        return [quantize.pack_layer(quantize.quantize_layer(layer["coef"], layer["zero"])) for layer in layers]

    beams, selection = occasion_selection(case)
    matrix = case.model.partitions[0].reduce([beams[index] for index in selection["beams"]], 1)
    lowered, count = digit_lowered(matrix, 1)
    if fields(lowered) == fields(solve_subband(matrix, 1)):
        raise SystemExit("short_occasion: lowering the real products where Booth digit 11 of R is -2 (%d of them) "
                         "no longer changes the report fields of partition 0's subband 1" % count)


def top_short_occasion(case):
    # The strong path leaks into the neighbouring beams of every other group
    channel = top_channel(case, [37, 42], [1.0, 0.3])
    case.phase(1)
    case.grid_load(4)
    for subband in (0, 5, 10, 15):
        case.rb(rb_index(subband), make_samples(case.rng, channel, noise=10.0))
    case.rb(rb_index(5, 3), make_samples(case.rng, channel, noise=10.0))
    case.rb(rb_index(10, 7), make_samples(case.rng, channel, noise=10.0))

    # Subband 1 of partition 0 for the first multiplier's Booth digit 11
    _, selection = occasion_selection(case)
    case.rb(rb_index(1), digit_samples(random.Random(DIGIT_SEED), selection["beams"]))
    check_multiplier_digit(case)
    case.end()
    # Reset the sample bus while the core projects
    for cycles in (1, 3, 12):
        case.ops.append(op_word(T_FE_RESET, count=cycles))
        case.idle(40)
    case.wait_reports()
    case.ops.append(op_word(T_SELECT, value=42))

    # Second occasion: one path with equal power on both polarizations in subband 0 of partitions
    # 0 and 3. Partition 3 ends its solve about 60 cycles before partition 0, so the quantizer is
    # still busy with partition 3's zero layers of each later subband when partition 0 sends its
    # own, and partition 0's fourth beat must wait in its spare word.
    case.phase(2)
    for subband, seed in ((0, SPARE_SEEDS[0]), (12, SPARE_SEEDS[1])):
        rng = random.Random(seed)
        channel = [path(rng, 4, rng.randrange(64), pol=CROSS_POL)]
        case.rb(rb_index(subband, rng.randrange(16)), make_samples(rng, channel))

    # Subband 0 of partition 1: two paths whose layers quantize differently with bit 6 of the
    # imaginary part of every entry of A cleared
    rng = random.Random(RING_SEED)
    channel = [path(rng, 4, rng.randrange(64)), path(rng, 4, rng.randrange(64), 0.5)]
    case.rb(rb_index(4), make_samples(rng, channel, noise=20.0))
    check_ring_bit(case)
    case.end()
    case.wait_reports()


def top_workload(case):
    case.grid_load(4)
    case.wait_reports()
    case.ops.append(op_word(T_MARK, value=0))
    for occasion in range(2):
        case.phase(occasion + 1)
        channel = top_channel(case, [case.rng.randrange(64) for _ in range(2)], [1.0, 0.3])
        for subband in range(16):
            case.rb(rb_index(subband, occasion), make_samples(case.rng, channel, noise=20.0))
        case.end()
    case.wait_reports()
    case.ops.append(op_word(T_MARK, value=1))


def top_ingress(case):
    # Malformed packets, each followed by a good RB, and configuration between the RBs
    channel = top_channel(case, [20, 50], [1.0, 0.5])
    packets = case.packets

    def rb_beats(subband, number=0):
        return packets.rb_packet(rb_index(subband, number), make_samples(case.rng, channel, noise=20.0))

    case.phase(1)
    case.grid_load(4)
    # Unknown kind
    case.send(packets.frame(packets.raw_header(7, 0)))
    case.rb(rb_index(2), make_samples(case.rng, channel, noise=20.0))
    # Short RB: chest_last on data beat 5
    beats = rb_beats(6)[:6]
    beats[-1] = (beats[-1][0], False, True)
    case.send(beats)
    case.rb(rb_index(6, 1), make_samples(case.rng, channel, noise=20.0))
    # New map for the next occasion: RB 4n+k to subband n, subband 15 off
    case.subband_map(0, 2, 0x7FFF)
    # Long RB: no chest_last on data beat 8, two more beats
    beats = [(data, first, False) for data, first, _ in rb_beats(9)]
    beats += [(case.rng.getrandbits(512), False, False), (case.rng.getrandbits(512), False, True)]
    case.send(beats)
    case.rb(rb_index(9, 1), make_samples(case.rng, channel, noise=20.0))
    # chest_first inside a packet: the new header is taken
    case.send(rb_beats(13)[:4] + rb_beats(13, 2))
    # One layer from the next occasion on
    case.rank(0)
    # Field errors
    beams = [packets.beam_to_int(beam) for beam in case.grid[0:8]]
    case.send(packets.frame(packets.raw_header(2, 8, first_beam=250, groups=4), beams))
    case.send(packets.frame(packets.raw_header(2, 2, first_beam=0, groups=5), beams[:2]))
    case.send(packets.subband_map_packet(0, 7, 0xFFFF))
    case.rb(rb_index(2, 5), make_samples(case.rng, channel, noise=20.0))
    # Partial grid load, used by this occasion: beams 16 to 23 become copies of the four
    # strongest, so that group 1 ties group 3 and wins as the lower group
    strongest = [case.grid[index] for index in (50, 48, 52, 56)]
    case.send(packets.grid_load_packet(16, 4, strongest + strongest))
    # A data beat outside a packet, and a zero-length header without chest_last
    case.send([(case.rng.getrandbits(512), False, False)])
    case.send(packets.frame(packets.raw_header(4, 0, rank=1), [case.rng.getrandbits(512)]))
    case.rb(rb_index(6, 7), make_samples(case.rng, channel, noise=20.0))
    case.end()
    # Second occasion under the new map and rank, with no errors
    case.phase(2)
    for index in (1, 30, 41, 61):
        case.rb(index, make_samples(case.rng, channel, noise=20.0))
    case.end()
    case.wait_reports()


def pll_word(divider, enable=1, reset=0, bypass=0):
    return enable | (reset << 1) | (bypass << 2) | (divider << 3)


def top_resets(case):
    channel = top_channel(case, [30, 33], [1.0, 0.5])

    def rb_beats(subband, number=0):
        return case.packets.rb_packet(rb_index(subband, number), make_samples(case.rng, channel, noise=20.0))

    def pll_load(divider, refused=False):
        case.ops.append(op_word(T_PLL_LOAD, flags=REFUSED if refused else 0, count=10, value=pll_word(divider)))
        if not refused:
            case.reset_model()

    # Core resets after the header, after data beat 3 and after the last data beat of an RB,
    # then a reference reset in the middle of an RB
    case.phase(1)
    case.grid_load(4)
    case.ops.append(op_word(T_PERIOD, value=814))
    case.rb(rb_index(0), make_samples(case.rng, channel, noise=20.0))
    for position in (1, 4, 9):
        beats = rb_beats(4 * (position % 4) + 1)
        case.send(beats[:position])
        case.core_reset()
        case.send(beats[position:])
        case.grid_load(4, count=1)
        case.rb(rb_index(12), make_samples(case.rng, channel, noise=20.0))
    beats = rb_beats(2)
    case.send(beats[:5])
    case.ref_reset()
    case.send(beats[5:])
    case.grid_load(4, count=1)
    case.rb(rb_index(6), make_samples(case.rng, channel, noise=20.0))
    case.rb(rb_index(12, 1), make_samples(case.rng, channel, noise=20.0))
    case.end()
    case.wait_reports()

    # A taken load at x30 in the middle of an RB, then a refused x40. The report must be
    # occasion 0 again, and a core reset cuts it after seven beats.
    case.phase(2)
    beats = rb_beats(9)
    case.send(beats[:3])
    pll_load(30)
    case.send(beats[3:])
    case.ops.append(op_word(T_PERIOD, value=868))
    case.grid_load(4, count=1)
    beats = rb_beats(1)
    case.send(beats[:6])
    pll_load(40, refused=True)
    case.send(beats[6:])
    case.ops.append(op_word(T_PERIOD, value=868))
    case.end()
    case.cut_report(7)

    # Back to the default x32 after the cut report
    case.phase(3)
    pll_load(32)
    case.ops.append(op_word(T_PERIOD, value=814))
    case.grid_load(4, count=1)
    case.rb(rb_index(14), make_samples(case.rng, channel, noise=20.0))
    case.end()
    case.wait_reports()


def top_backpressure(case):
    # Reports wait in the buffer behind a low csi_ready, then leave under random stalls
    rng = case.rng
    case.grid_load(4, stall=True)
    case.csi_mode(CSI_LOW)
    for occasion in range(2):
        case.phase(occasion + 1)
        channel = top_channel(case, [rng.randrange(64) for _ in range(3)], [1.0, 0.5, 0.2])
        subbands = [4 * partition + rng.randrange(4) for partition in range(4)]
        for subband in subbands + subbands[:2]:
            case.rb(rb_index(subband, rng.randrange(16)), make_samples(rng, channel, noise=20.0), stall=True)
        case.end(stall=True)
    # An RB header waits until the partitions are cleared, which is after the last report is stored
    case.phase(3)
    case.rb(rb_index(15, 15), make_samples(rng, channel, noise=20.0), stall=True)
    case.idle(500)
    case.csi_mode(CSI_RANDOM)
    case.wait_reports()


TOP_RUNS = {
    "short_occasion": top_short_occasion,
    "workload": top_workload,
    "ingress": top_ingress,
    "resets": top_resets,
    "backpressure": top_backpressure,
}


def main():
    parser = argparse.ArgumentParser(description="Writes the bench cases into tests/cases.")
    parser.add_argument("bench", nargs="?", choices=["csi_partition", "fils_csi", "all"], default="all")
    parser.add_argument("--run", action="append", help="only this run (repeatable)")
    parser.add_argument("--out", type=Path, default=CASES, help="folder for the cases (default tests/cases)")
    args = parser.parse_args()

    lanes = read_lanes()
    print("LANES = %d (from rtl/partition/csi_partition.sv)" % lanes)
    broken = []

    if args.bench in ("csi_partition", "all"):
        packets = load("packets")
        partition = load("partition")
        for name, build in PARTITION_RUNS.items():
            if args.run and name not in args.run:
                continue
            case = PartitionCase(name, lanes, partition, packets)
            build(case)
            folder = case.write(args.out)
            print("csi_partition %-16s %4d ops %5d chan %4d beams %4d powers %3d coef  %s"
                  % (name, len(case.ops), len(case.chan), len(case.beams), len(case.power),
                     len(case.coef), folder))
            broken.extend("%s: %s" % (name, text) for text in case.broken)

    if args.bench in ("fils_csi", "all"):
        packets = load("packets")
        top = load("top")
        for name, build in TOP_RUNS.items():
            if args.run and name not in args.run:
                continue
            case = TopCase(name, lanes, top, packets)
            build(case)
            folder = case.write(args.out)
            print("fils_csi      %-16s %4d ops %5d chest %4d csi  %s"
                  % (name, len(case.ops), len(case.chest), len(case.csi), folder))

    # The cases are written first, so that the bench can still show the RTL's own layers
    for text in broken:
        print("FAIL rule of the eigensolver output, %s" % text)
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
