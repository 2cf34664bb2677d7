from . import registers
from .edge import extract_edges
from .matcher import match
from .phase import (CAMERAS, CAMERA_RESET, CORE_RESET, BOTH_RESETS, LineCounters,
                    is_pause, line_groups)
from .ray import lookup_rays
from .tracker import Tracker


class Block:
    """Godetia-CGP from camera lines to records and status counters."""

    def __init__(self, settings, tables, edges_per_line):
        self.configuration = settings
        self.tables = tables
        self.edges_per_line = edges_per_line
        self.epochs = []
        self.core_reset()

    def core_reset(self):
        """Clear every counter and hypothesis and start a new epoch of records.

        The settings return to the configuration, which the testbench writes again after a core reset. A
        register that it leaves out is back at its reset value, which the configuration holds.
        """
        self.settings = self.configuration
        self.counters = LineCounters()
        self.last_open = None
        self.tracker = Tracker()
        self.points_dropped = 0
        self.records = []
        self.epochs.append(self.records)

    def line_lists(self, lines):
        """Ray lists of cameras 0 to 3 from their lines n-2, n-1 and n."""
        lists = []
        for camera in range(CAMERAS):
            a, b, c = (line[camera] for line in lines)
            edges = extract_edges(a, b, c, self.settings.edge_threshold, self.edges_per_line)
            lists.append(lookup_rays(edges, self.tables[camera]))
        return lists

    def open_group(self, time):
        """Number of a group opening at time (clk_cam cycles); a pause restarts the warm-up."""
        if is_pause(self.last_open, time):
            self.counters.restart_warm_up()
        self.last_open = time
        return self.counters.open_group()

    def run_line(self, line, pixels, start):
        """Run one entry of the line table starting at start (clk_cam cycles).

        pixels[k] is the 1,024-pixel line of camera k.
        """
        if line.reset in (CORE_RESET, BOTH_RESETS):
            self.core_reset()
            return

        groups = line_groups(line, self.settings.line_window)
        if line.reset == CAMERA_RESET:
            if len(groups) != 1:
                raise ValueError("a camera reset needs one line group in its line")
            self.open_group(start + min(line.delays[k] for k in groups[0].cameras))
            self.counters.drop()
            return

        for group in groups:
            number = self.open_group(start + min(line.delays[k] for k in group.cameras))
            if not group.accepted:
                self.counters.drop()
                continue
            history = self.counters.accept(pixels)
            if history is None:
                continue
            points, dropped = match(self.line_lists(history), self.settings, self.edges_per_line)
            self.points_dropped = min(self.points_dropped + dropped, registers.COUNTER_MAX)
            self.records.extend(self.tracker.update(number, points, self.settings))

    def clear_counter(self, address):
        """A register write to a status counter clears it. Writes to other status addresses change nothing."""
        if address == registers.LINES_ACCEPTED:
            self.counters.lines_accepted = 0
        elif address == registers.LINES_DROPPED:
            self.counters.lines_dropped = 0
        elif address == registers.POINTS_DROPPED:
            self.points_dropped = 0
        elif address == registers.TRACKER_FULL:
            self.tracker.tracker_full = 0

    def status(self):
        """Status registers as (address, value) pairs, in the order of status.hex."""
        return [
            (registers.LINE_NUMBER, self.counters.line_number),
            (registers.LINES_ACCEPTED, self.counters.lines_accepted),
            (registers.LINES_DROPPED, self.counters.lines_dropped),
            (registers.POINTS_DROPPED, self.points_dropped),
            (registers.TRACKER_FULL, self.tracker.tracker_full),
            (registers.ACTIVE_WIRES, self.tracker.active_wires),
            (registers.OVERRUNS, 0),
        ]


def run_block(lines, pixels, settings, tables, edges_per_line, writes=()):
    """Run a whole line table; returns (records of each epoch, status pairs).

    Each (line, address, data) of writes takes effect from the line after its own.
    """
    block = Block(settings, tables, edges_per_line)
    start = 0
    for index, line in enumerate(lines):
        block.run_line(line, pixels[index], start)
        start += line.gap
        changes = [(address, data) for written, address, data in writes if written == index]
        if changes:
            block.settings = registers.settings_from_writes(changes, block.settings)
    return block.epochs, block.status()
