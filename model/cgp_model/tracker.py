from collections import namedtuple
from dataclasses import dataclass

from .registers import COUNTER_MAX, to_signed

SLOTS = 64

Record = namedtuple("Record", "line wire count x h matched new merged")


def wrap_signed16(value):
    return to_signed(value, 16)


def wrap_unsigned16(value):
    return value & 0xFFFF


@dataclass
class Hypothesis:
    x: int = 0          # signed mm
    h: int = 0          # unsigned mm
    vx: int = 0         # signed mm per line
    vh: int = 0
    misses: int = 0


class Tracker:
    """64 wire hypotheses with their active flags and the tracker's own counters."""

    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: every slot inactive, counters cleared."""
        self.slots = [None] * SLOTS
        self.tracker_full = 0
        self.active_wires = 0

    def update(self, line_number, points, settings):
        """Run one line's point list (merged, X, H) and return its records in slot order."""
        free_at_start = [slot for slot in range(SLOTS) if self.slots[slot] is None]

        # predict
        predicted = {}
        for slot, hyp in enumerate(self.slots):
            if hyp is not None:
                predicted[slot] = (wrap_signed16(hyp.x + hyp.vx), wrap_unsigned16(hyp.h + hyp.vh))

        # gate and choose
        choice = {}
        for slot, (xp, hp) in predicted.items():
            best = None
            for k, (_, x, h) in enumerate(points):
                dx = abs(x - xp)
                dh = abs(h - hp)
                if dx <= settings.gate_x and dh <= settings.gate_h:
                    cost = dx + dh
                    if best is None or cost < best[0]:
                        best = (cost, k)
            if best is not None:
                choice[slot] = best

        # conflicts
        owner = {}
        for slot in sorted(choice):
            cost, k = choice[slot]
            if k not in owner or cost < choice[owner[k]][0]:
                owner[k] = slot
        owned = {slot: k for k, slot in owner.items()}

        # update and coast
        flags = {}
        for slot, (xp, hp) in predicted.items():
            hyp = self.slots[slot]
            if slot in owned:
                _, x, h = points[owned[slot]]
                error_x = x - xp
                error_h = h - hp
                hyp.x = wrap_signed16(xp + (error_x >> 1))
                hyp.vx = wrap_signed16(hyp.vx + (error_x >> 2))
                hyp.h = wrap_unsigned16(hp + (error_h >> 1))
                hyp.vh = wrap_signed16(hyp.vh + (error_h >> 2))
                hyp.misses = 0
                flags[slot] = (1, 0, points[owned[slot]][0])
            else:
                hyp.x = xp
                hyp.h = hp
                hyp.misses += 1
                if hyp.misses > settings.max_miss:
                    self.slots[slot] = None
                else:
                    flags[slot] = (0, 0, 0)

        # new wires
        free = iter(free_at_start)
        for k, (merged, x, h) in enumerate(points):
            if k in owner:
                continue
            slot = next(free, None)
            if slot is None:
                self.tracker_full = min(self.tracker_full + 1, COUNTER_MAX)
                continue
            self.slots[slot] = Hypothesis(x=x, h=h)
            flags[slot] = (0, 1, merged)

        # records
        active = [slot for slot in range(SLOTS) if self.slots[slot] is not None]
        self.active_wires = len(active)
        records = []
        for slot in active:
            hyp = self.slots[slot]
            matched, new, merged = flags[slot]
            records.append(Record(line_number & 0xFFFF, slot, len(active),
                                  hyp.x, hyp.h, matched, new, merged))
        return records


def pack_record(record):
    """64-bit record word as sent on rec_data."""
    return (((record.line & 0xFFFF) << 48) | ((record.wire & 0x3F) << 42)
            | ((record.count & 0x7F) << 35) | ((record.x & 0xFFFF) << 19)
            | ((record.h & 0xFFFF) << 3) | (record.matched << 2)
            | (record.new << 1) | record.merged)


def unpack_record(word):
    return Record((word >> 48) & 0xFFFF, (word >> 42) & 0x3F, (word >> 35) & 0x7F,
                  to_signed(word >> 19, 16), (word >> 3) & 0xFFFF,
                  (word >> 2) & 1, (word >> 1) & 1, word & 1)
