def saturate_signed16(value):
    return max(-0x8000, min(0x7FFF, value))


def saturate_unsigned16(value):
    return max(0, min(0xFFFF, value))


def candidates(rays0, rays2, settings):
    """Pair A candidates (i, j, d), i over camera 0 outer and j over camera 2 inner."""
    low = max(settings.disp_min, 1)
    found = []
    for i, (polarity0, _, slope0) in enumerate(rays0):
        for j, (polarity2, _, slope2) in enumerate(rays2):
            d = slope0 - slope2
            if polarity0 == polarity2 and low <= d <= settings.disp_max:
                found.append((i, j, d))
    return found


def confirmed(slope0, polarity, d, rays1, rays3, settings):
    """True when cameras 1 and 3 both hold a ray of this polarity near the predicted slope."""
    predicted1 = slope0 - ((settings.ratio_1 * d) >> 16)
    predicted3 = slope0 - ((settings.ratio_3 * d) >> 16)
    seen1 = any(p == polarity and abs(s - predicted1) <= settings.slope_tol for p, _, s in rays1)
    seen3 = any(p == polarity and abs(s - predicted3) <= settings.slope_tol for p, _, s in rays3)
    return seen1 and seen3


def triangulate(slope0, d, settings):
    """(X, H) in mm of a pair A candidate, offsets added and each saturated to 16 bits."""
    height = min((settings.baseline_a << 16) // d, 0xFFFF)
    lateral = (slope0 * height) >> 16
    return (saturate_signed16(lateral + settings.x_offset),
            saturate_unsigned16(height + settings.h_offset))


def merge(points, settings):
    """Merge opposite edges of one wire; points are (polarity, X, H), results (merged, X, H)."""
    consumed = [False] * len(points)
    merged = []
    for i, (polarity_i, x_i, h_i) in enumerate(points):
        if consumed[i]:
            continue
        partner = None
        for j in range(i + 1, len(points)):
            polarity_j, x_j, h_j = points[j]
            if (not consumed[j] and polarity_j != polarity_i
                    and abs(x_i - x_j) <= settings.merge_width
                    and abs(h_i - h_j) <= settings.merge_height):
                partner = j
                break
        if partner is None:
            merged.append((0, x_i, h_i))
        else:
            consumed[partner] = True
            _, x_j, h_j = points[partner]
            merged.append((1, (x_i + x_j) >> 1, (h_i + h_j) >> 1))
    return merged


def match(lists, settings, edges_per_line):
    """Points of one line from the four ray lists.

    lists holds the rays (polarity, strength, slope) of cameras 0 to 3. Returns
    (points, points_dropped) with points (merged, X, H) in output order, at most
    edges_per_line of them; points_dropped counts confirmed candidates past 2E
    and merged points past E.
    """
    rays0, rays1, rays2, rays3 = lists
    kept = []
    dropped = 0
    for i, j, d in candidates(rays0, rays2, settings):
        polarity, _, slope0 = rays0[i]
        if not confirmed(slope0, polarity, d, rays1, rays3, settings):
            continue
        if len(kept) < 2 * edges_per_line:
            kept.append((polarity, *triangulate(slope0, d, settings)))
        else:
            dropped += 1

    points = merge(kept, settings)
    dropped += max(0, len(points) - edges_per_line)
    return points[:edges_per_line], dropped


def pack_point(point):
    """33-bit point word {merged, X[15:0], H[15:0]}."""
    merged, x, h = point
    return (merged << 32) | ((x & 0xFFFF) << 16) | (h & 0xFFFF)


def unpack_point(word):
    x = (word >> 16) & 0xFFFF
    return ((word >> 32) & 1, x - 0x10000 if x & 0x8000 else x, word & 0xFFFF)
