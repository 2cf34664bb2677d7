from dataclasses import dataclass, field

CAMERAS = 4
LINE_PIXELS = 1024
LINE_GAP = 1536                 # clk_cam cycles at the line rate
PAUSE_CORE = 3072               # core cycles between group openings that restart the warm-up

NO_RESET = 0
CORE_RESET = 1
CAMERA_RESET = 2
BOTH_RESETS = 3


@dataclass
class CameraLine:
    """One entry of a case's line table; delays and gap are in clk_cam cycles."""

    gap: int = LINE_GAP
    delays: tuple = (0, 0, 0, 0)
    counts: tuple = (LINE_PIXELS,) * CAMERAS
    reset: int = NO_RESET
    reset_pixel: int = 0


@dataclass
class LineGroup:
    cameras: tuple
    accepted: bool


def skew_joins(skew_cam, line_window):
    """True when a line_start skew_cam clk_cam cycles after the group's first joins it.

    The skew counts as 4/3 core cycles per clk_cam cycle. Skews closer than four
    core cycles to the window edge are refused, because synchronizer latency
    makes them join or not.
    """
    skew_core_x3 = 4 * skew_cam
    if skew_core_x3 <= 3 * (line_window - 4):
        return True
    if skew_core_x3 >= 3 * (line_window + 4):
        return False
    raise ValueError(f"skew of {skew_cam} clk_cam cycles is too close to LINE_WINDOW {line_window}")


def line_groups(line, line_window):
    """Groups opened by the line_starts of one camera line, in order.

    A group that has not been joined by all four cameras when its window ends is
    dropped and closed there, so a later line_start opens a group of its own.
    A group of four is accepted when every camera sent its whole line.
    """
    starting = sorted((line.delays[k], k) for k in range(CAMERAS) if line.counts[k] > 0)
    groups = []
    first = None
    members = []
    for delay, camera in starting:
        if first is not None and skew_joins(delay - first, line_window):
            members.append(camera)
            continue
        if members:
            groups.append(members)
        first = delay
        members = [camera]
    if members:
        groups.append(members)

    result = []
    for members in groups:
        whole = all(line.counts[k] >= LINE_PIXELS for k in members)
        result.append(LineGroup(tuple(sorted(members)), len(members) == CAMERAS and whole))
    return result


@dataclass
class LineCounters:
    """Counters of cgp_phase since the last core reset."""

    line_number: int = 0
    groups_opened: int = 0
    lines_accepted: int = 0
    lines_dropped: int = 0
    warm_lines: int = 0         # accepted lines stored since the last restart of the warm-up
    history: list = field(default_factory=list)

    def open_group(self):
        """Number of the group that opens now."""
        number = self.groups_opened & 0xFFFF
        self.groups_opened += 1
        self.line_number = number
        return number

    def drop(self):
        self.lines_dropped = min(self.lines_dropped + 1, 0xFFFF)
        self.restart_warm_up()

    def restart_warm_up(self):
        self.warm_lines = 0
        self.history = []

    def accept(self, pixels):
        """Store an accepted line; returns lines (n-2, n-1, n) once warm, else None."""
        self.lines_accepted = min(self.lines_accepted + 1, 0xFFFF)
        ready = self.warm_lines >= 2
        self.history = (self.history + [pixels])[-3:]
        self.warm_lines += 1
        return tuple(self.history) if ready else None


def is_pause(previous_open, this_open):
    """True when two group openings, in clk_cam cycles, lie further apart than PAUSE_CORE.

    Openings within 24 core cycles of the limit are refused, because the
    synchronizers decide them either way.
    """
    if previous_open is None:
        return False
    interval_x3 = 4 * (this_open - previous_open)
    if interval_x3 > 3 * (PAUSE_CORE + 24):
        return True
    if interval_x3 < 3 * (PAUSE_CORE - 24):
        return False
    raise ValueError(f"groups {this_open - previous_open} clk_cam cycles apart are too close to the pause limit")
