from .registers import to_signed


def make_entry(base, step):
    """Ray-table word from slope base (20 bits) and step (12 bits), both signed, LSB 2^-16."""
    if not -(1 << 19) <= base < (1 << 19):
        raise ValueError(f"slope base {base} does not fit 20 bits")
    if not -(1 << 11) <= step < (1 << 11):
        raise ValueError(f"slope step {step} does not fit 12 bits")
    return ((base & 0xFFFFF) << 12) | (step & 0xFFF)


def split_entry(word):
    """(base, step) of a ray-table word."""
    return to_signed(word >> 12, 20), to_signed(word, 12)


def lookup_ray(edge, table):
    """Ray (polarity, strength, slope) of one edge; slope is signed, LSB 2^-16."""
    polarity, strength, position = edge
    base, step = split_entry(table[(position >> 6) & 0xFF])
    t = position & 0x3F
    return (polarity, strength, base + ((step * t) >> 6))


def lookup_rays(edges, table):
    """Rays of an edge list, in list order."""
    return [lookup_ray(edge, table) for edge in edges]


def pack_ray(ray):
    """32-bit ray word {polarity, strength[9:0], slope[20:0]}."""
    polarity, strength, slope = ray
    return (polarity << 31) | (strength << 21) | (slope & 0x1FFFFF)


def unpack_ray(word):
    return ((word >> 31) & 1, (word >> 21) & 0x3FF, to_signed(word, 21))


def pack_header(line_number, count):
    """Link header word {line[15:0], 11'b0, count[4:0]}."""
    return ((line_number & 0xFFFF) << 16) | (count & 0x1F)
