import numpy as np

LINE_PIXELS = 1024


def gradient(line_a, line_b, line_c):
    """G[x] = col[x+1] - col[x-1] with col = a + 2b + c; G[0] and G[1023] are 0."""
    a = np.asarray(line_a, dtype=np.int64)
    b = np.asarray(line_b, dtype=np.int64)
    c = np.asarray(line_c, dtype=np.int64)
    column = a + 2 * b + c
    g = np.zeros(LINE_PIXELS, dtype=np.int64)
    g[1:-1] = column[2:] - column[:-2]
    return g


def subpixel(m_left, m_centre, m_right):
    """Signed offset q (-8 to 8, 1/16 pixel) of a candidate from its three magnitudes."""
    num = m_right - m_left
    den = 2 * (2 * m_centre - m_left - m_right)
    q = (16 * abs(num)) // den
    return -q if num < 0 else q


def candidates(line_a, line_b, line_c, threshold):
    """Every candidate as (polarity, strength, position), in position order."""
    g = gradient(line_a, line_b, line_c)
    m = np.abs(g)
    x = np.arange(2, LINE_PIXELS - 2)
    found = (m[x] >= threshold) & (m[x] > m[x - 1]) & (m[x] >= m[x + 1])
    edges = []
    for xi in x[found].tolist():
        left, centre, right = int(m[xi - 1]), int(m[xi]), int(m[xi + 1])
        polarity = 1 if g[xi] > 0 else 0
        edges.append((polarity, centre, 16 * xi + subpixel(left, centre, right)))
    return edges


def strongest(edges, edges_per_line):
    """The edges_per_line strongest of `edges`, ties to the lower position, in position order."""
    kept = sorted(edges, key=lambda edge: (-edge[1], edge[2]))[:edges_per_line]
    return sorted(kept, key=lambda edge: edge[2])


def extract_edges(line_a, line_b, line_c, threshold, edges_per_line):
    """Edge list of the centre line from lines n-2, n-1 and n of one camera.

    Returns up to edges_per_line tuples (polarity, strength, position) in position
    order; polarity 1 is a rising gradient, position is in 1/16 pixel.
    """
    return strongest(candidates(line_a, line_b, line_c, threshold), edges_per_line)


def pack_edge(edge):
    """25-bit edge word {polarity, strength[9:0], position[13:0]}."""
    polarity, strength, position = edge
    return (polarity << 24) | (strength << 14) | position


def unpack_edge(word):
    return ((word >> 24) & 1, (word >> 14) & 0x3FF, word & 0x3FFF)
