# Ingress framing, routing and configuration

from model.fixed import field
from model.packets import (KIND_RB, KIND_GRID, KIND_MAP, KIND_RANK, KIND_END,
                           RB_BEATS, beats_to_samples)

DEFAULT_MAP = dict(start=0, code=4, mask=0xFFFF)
DEFAULT_RANK = 1
DEFAULT_GROUPS = 16
GRID_SIZES = (4, 8, 16)


def subband_of(rb_index, subband_map):
    """Global subband of an RB under a map, or None when the RB is unused."""
    offset = rb_index - subband_map["start"]
    if offset < 0:
        return None
    subband = offset >> subband_map["code"]
    if subband >= 16 or not (subband_map["mask"] >> subband) & 1:
        return None
    return subband


class Ingress:
    """Beat-level model of chest_ingress.

    beat() returns the events that the beat causes, in order:
      ("rb", subband, samples, good, beats)
                                        an RB for global subband 0..15; good is
                                        False for an RB cut short by an error,
                                        and beats lists the data beats sent on
      ("beam", index, value)            a grid write of a 384-bit beam
      ("end", values)                   an end of occasion, with the rank, grid size
                                        and error count that its report uses
    """

    def __init__(self):
        self.reset()

    def reset(self):
        self.state = "drop"
        self.errors = 0
        self.shadow_map = dict(DEFAULT_MAP)
        self.active_map = dict(DEFAULT_MAP)
        self.shadow_rank = DEFAULT_RANK
        self.active_rank = DEFAULT_RANK
        self.groups = DEFAULT_GROUPS
        self.kind = None
        self.index = 0
        self.length = 0
        self.rb_subband = None
        self.rb_beats = []
        self.beam_base = 0

    def count_error(self):
        self.errors = min(self.errors + 1, 255)

    def abort(self, events):
        """Ends the packet in progress after an error."""
        if self.kind == KIND_RB and self.rb_subband is not None:
            events.append(("rb", self.rb_subband, None, False, list(self.rb_beats)))
        self.count_error()
        self.state = "drop"

    def beat(self, data, first, last):
        events = []
        if self.state == "data" and first:
            self.abort(events)
        if first:
            self.header(data, last, events)
        elif self.state == "idle":
            self.count_error()
            self.state = "drop"
        elif self.state == "data":
            self.data_beat(data, last, events)
        return events

    def header(self, data, last, events):
        kind = field(data, 0, 4)
        length = field(data, 8, 16)
        self.kind = kind
        self.state = "drop"
        if kind == KIND_RB:
            good = length == RB_BEATS
        elif kind == KIND_GRID:
            first_beam = field(data, 32, 8)
            groups = field(data, 40, 5)
            good = 1 <= length and first_beam + length <= 256 and groups in GRID_SIZES
        elif kind in (KIND_MAP, KIND_RANK, KIND_END):
            good = length == 0
            if kind == KIND_MAP:
                good = good and 2 <= field(data, 48, 3) <= 5
        else:
            good = False
        if good and last != (length == 0):
            good = False
        if not good:
            self.kind = None
            self.count_error()
            return

        if kind == KIND_RB:
            self.rb_subband = subband_of(field(data, 32, 9), self.active_map)
            self.rb_beats = []
            self.index = 0
            self.length = length
            self.state = "data"
        elif kind == KIND_GRID:
            self.groups = field(data, 40, 5)
            self.beam_base = field(data, 32, 8)
            self.index = 0
            self.length = length
            self.state = "data"
        elif kind == KIND_MAP:
            self.shadow_map = dict(start=field(data, 32, 9), code=field(data, 48, 3),
                                   mask=field(data, 64, 16))
            self.state = "idle"
        elif kind == KIND_RANK:
            self.shadow_rank = field(data, 32, 1)
            self.state = "idle"
        else:
            events.append(("end", dict(rank=self.active_rank, groups=self.groups,
                                       errors=self.errors)))
            self.errors = 0
            self.active_map = dict(self.shadow_map)
            self.active_rank = self.shadow_rank
            self.state = "idle"

    def data_beat(self, data, last, events):
        final = self.index == self.length - 1
        if last != final:
            self.abort(events)
            return
        if self.kind == KIND_RB:
            self.rb_beats.append(data)
            if final and self.rb_subband is not None:
                events.append(("rb", self.rb_subband, beats_to_samples(self.rb_beats), True,
                               list(self.rb_beats)))
        else:
            events.append(("beam", self.beam_base + self.index, field(data, 0, 384)))
        self.index += 1
        if final:
            self.state = "idle"
