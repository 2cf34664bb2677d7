from dataclasses import dataclass, fields

# REGISTER ADDRESSES
ID = 0x00
EDGE_THRESHOLD = 0x01
LINE_WINDOW = 0x02
DISP_MIN = 0x03
DISP_MAX = 0x04
BASELINE_A = 0x05
RATIO_1 = 0x06
RATIO_3 = 0x07
SLOPE_TOL = 0x08
MERGE_WIDTH = 0x09
MERGE_HEIGHT = 0x0A
X_OFFSET = 0x0B
H_OFFSET = 0x0C
GATE_X = 0x0D
GATE_H = 0x0E
MAX_MISS = 0x0F
RAY_ADDR = 0x10
RAY_DATA = 0x11
LINE_NUMBER = 0x20
LINES_ACCEPTED = 0x21
LINES_DROPPED = 0x22
POINTS_DROPPED = 0x23
TRACKER_FULL = 0x24
RECORDS_DROPPED = 0x25
OVERRUNS = 0x26
MAX_LINE_CYCLES = 0x27
ACTIVE_WIRES = 0x28

ID_VALUE = 0x43475035                 # last byte: layout revision
EDGE_THRESHOLD_RESET = 48
COUNTER_MAX = 0xFFFF

# Reads after a core reset that every case carries in reset.hex
RESET_READS = ((ID, ID_VALUE), (EDGE_THRESHOLD, EDGE_THRESHOLD_RESET))


def to_signed(value, bits):
    """Two's complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Settings:
    """Configuration registers as numbers; ratios and x_offset are signed."""

    edge_threshold: int = EDGE_THRESHOLD_RESET
    line_window: int = 85
    disp_min: int = 0x02000
    disp_max: int = 0x0C000
    baseline_a: int = 1500
    ratio_1: int = 0x05555
    ratio_3: int = 0x0AAAB
    slope_tol: int = 0x00200
    merge_width: int = 20
    merge_height: int = 20
    x_offset: int = 0
    h_offset: int = 0
    gate_x: int = 60
    gate_h: int = 60
    max_miss: int = 4


# name, address, field width, signed
FIELDS = (
    ("edge_threshold", EDGE_THRESHOLD, 10, False),
    ("line_window", LINE_WINDOW, 8, False),
    ("disp_min", DISP_MIN, 20, False),
    ("disp_max", DISP_MAX, 20, False),
    ("baseline_a", BASELINE_A, 16, False),
    ("ratio_1", RATIO_1, 18, True),
    ("ratio_3", RATIO_3, 18, True),
    ("slope_tol", SLOPE_TOL, 16, False),
    ("merge_width", MERGE_WIDTH, 16, False),
    ("merge_height", MERGE_HEIGHT, 16, False),
    ("x_offset", X_OFFSET, 16, True),
    ("h_offset", H_OFFSET, 16, False),
    ("gate_x", GATE_X, 16, False),
    ("gate_h", GATE_H, 16, False),
    ("max_miss", MAX_MISS, 4, False),
)

assert [name for name, *_ in FIELDS] == [f.name for f in fields(Settings)]


def config_writes(settings):
    """(address, data) register writes that load `settings`, in address order."""
    writes = []
    for name, address, bits, signed in FIELDS:
        value = getattr(settings, name)
        low = -(1 << (bits - 1)) if signed else 0
        high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} does not fit {bits} bits")
        writes.append((address, value & ((1 << bits) - 1)))
    return writes


def settings_from_writes(writes, base=None):
    """Settings after applying (address, data) writes to `base` (reset values if None)."""
    settings = Settings(**vars(base)) if base else Settings()
    by_address = {address: (name, bits, signed) for name, address, bits, signed in FIELDS}
    for address, data in writes:
        if address in by_address:
            name, bits, signed = by_address[address]
            value = data & ((1 << bits) - 1)
            setattr(settings, name, to_signed(value, bits) if signed else value)
    return settings


def ray_table_writes(tables):
    """RAY_ADDR and RAY_DATA pairs that fill the four 256-entry ray tables."""
    writes = []
    for camera, table in enumerate(tables):
        for entry, word in enumerate(table):
            writes.append((RAY_ADDR, (camera << 8) | entry))
            writes.append((RAY_DATA, word & 0xFFFFFFFF))
    return writes
