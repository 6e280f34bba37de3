# Top-level model of fils_csi

from model.packets import int_to_beam
from model.ingress import Ingress
from model.beam_select import select
from model.report import build_report


def default_partition(lanes):
    from model.partition import PartitionModel
    return PartitionModel(lanes)


class FilsCsiModel:
    """Feeds chest_ beats through the ingress and runs each occasion to its report."""

    def __init__(self, lanes=8, partition_factory=None):
        factory = partition_factory or default_partition
        self.lanes = lanes
        self.partitions = [factory(lanes) for _ in range(4)]
        self.ingress = Ingress()
        self.grid = [0] * 256
        self.occasion = 0
        self.produced = []
        self.selections = []
        self.core_reset()

    def core_reset(self):
        self.ingress.reset()
        self.occasion = 0
        for partition in self.partitions:
            partition.clear()

    @property
    def error_count(self):
        return self.ingress.errors

    def beat(self, data, first, last):
        for event in self.ingress.beat(data, bool(first), bool(last)):
            if event[0] == "rb":
                _, subband, samples, good, _ = event
                if good:
                    self.partitions[subband // 4].rb(subband % 4, samples, True)
            elif event[0] == "beam":
                self.grid[event[1]] = event[2]
            else:
                self.end_of_occasion(event[1])

    def packet(self, beats):
        for data, first, last in beats:
            self.beat(data, first, last)

    def end_of_occasion(self, values):
        groups = values["groups"]
        rank = values["rank"]
        beams = [int_to_beam(value) for value in self.grid[:16 * groups]]
        results = [partition.project(beams, groups) for partition in self.partitions]
        selection = select(results, groups)
        self.selections.append(selection)
        chosen = [beams[index] for index in selection["beams"]]
        layers = []
        for number, partition in enumerate(self.partitions):
            for layer in partition.solve(chosen, rank):
                layers.append(dict(layer, subband=4 * number + layer["subband"]))
            partition.clear()
        self.produced.append(build_report(values["errors"], selection["group"], rank,
                                          selection["beams"], self.occasion, layers))
        self.occasion = (self.occasion + 1) & 0xFFFF

    def reports(self):
        return list(self.produced)
