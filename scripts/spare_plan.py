#!/usr/bin/env python3
"""Plans the spare-cell clusters of a routed layout, or measures the spares that a layout holds."""

import argparse
import math
import re
import sys

import numpy

# CLUSTER
# Each cluster holds the gates of a metal-only fix, one tie cell whose low output holds every spare input,
# and two diodes for a long new route. Names are spare_<region>_<cluster>_<type><index>.
CLUSTER = [
    ("inv", "sky130_fd_sc_hd__inv_2", 4),
    ("nand2", "sky130_fd_sc_hd__nand2_2", 2),
    ("nor2", "sky130_fd_sc_hd__nor2_2", 2),
    ("aoi21", "sky130_fd_sc_hd__a21oi_2", 1),
    ("oai21", "sky130_fd_sc_hd__o21ai_2", 1),
    ("mux2", "sky130_fd_sc_hd__mux2_2", 1),
    ("xor2", "sky130_fd_sc_hd__xor2_2", 1),
]
TIE = ("tie", "sky130_fd_sc_hd__conb_1", 1)
DIODE = ("diode", "sky130_fd_sc_hd__diode_2", 2)
KINDS = [kind for kind, _, _ in CLUSTER + [TIE, DIODE]]
GATES_PER_CLUSTER = sum(count for _, _, count in CLUSTER)
SPARE_SHARE = 0.01

REGIONS = ["chan0", "chan1", "chan2", "chan3", "matcher", "tracker", "centre"]
NOT_LOGIC = re.compile(r"__(fill|tapvpwrvgnd|diode|decap|conb|buf|clkbuf|clkinv|clkinvlp|dlygate\w*|clkdlybuf\w*|dlymetal\w*)_")
REGISTER = re.compile(r"__(s?df|s?edf|dl)")
BIN = 40000


def unit_of(name):
    match = re.match(r"u_(?:gate_)?chan([0-3])[./]", name)
    if match:
        return "chan" + match.group(1)
    match = re.match(r"u_(?:gate_)?(matcher|tracker)[./]", name)
    if match:
        return match.group(1)
    if re.match(r"u_(regs|phase|output|gate_counters|gate_bank)[./]", name):
        return "centre"
    return None


def read_def(path):
    components = []
    trunk_wires = []
    units = 1000
    section = None
    net = None
    layer_point = re.compile(r"(met[1-5]|li1)(?: TAPER)? \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = "components"
            elif line.startswith("NETS"):
                section = "nets"
            elif line.startswith("END "):
                section = None
            elif section == "components":
                match = re.match(r"\s+- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    name, master, x, y = match.groups()
                    components.append((name.replace("\\", ""), master, int(x), int(y)))
            elif section == "nets":
                if line.startswith("    - "):
                    net = "clock_trunk" if "NONDEFAULTRULE clock_trunk" in line else None
                if net:
                    for layer, x1, y1, x2, y2 in layer_point.findall(line):
                        x2 = x1 if x2 == "*" else x2
                        y2 = y1 if y2 == "*" else y2
                        trunk_wires.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return components, trunk_wires, units


def regions_of(components):
    """Each logic cell goes with the unit of the named cells around it."""
    votes = {}
    for name, master, x, y in components:
        unit = unit_of(name)
        if unit:
            key = (x // BIN, y // BIN)
            votes.setdefault(key, {}).setdefault(unit, 0)
            votes[key][unit] += 1
    owner = {key: max(sorted(count), key=lambda unit: count[unit]) for key, count in votes.items()}
    named_keys = numpy.array(sorted(owner))
    regions = {}
    for name, master, x, y in components:
        if NOT_LOGIC.search(master) or "sram" in master:
            continue
        key = (x // BIN, y // BIN)
        unit = unit_of(name) or owner.get(key)
        if unit is None:
            distance = numpy.abs(named_keys[:, 0] - key[0]) + numpy.abs(named_keys[:, 1] - key[1])
            unit = owner[tuple(named_keys[int(numpy.argmin(distance))])]
        regions.setdefault(unit, []).append((name, master, x, y))
    return regions


def kmeans(points, count):
    """Lloyd's iterations from centres spread along the points' sorted order, which repeat exactly."""
    order = numpy.lexsort((points[:, 1], points[:, 0]))
    centres = points[order[(numpy.arange(count) * len(points) + len(points) // 2) // count]].astype(float)
    for _ in range(60):
        distance = ((points[:, None, :] - centres[None, :, :]) ** 2).sum(axis=2)
        nearest = numpy.argmin(distance, axis=1)
        moved = numpy.array([points[nearest == index].mean(axis=0) if numpy.any(nearest == index)
                             else centres[index] for index in range(count)])
        if numpy.allclose(moved, centres):
            break
        centres = moved
    return centres


def trunk_distance(x, y, wires):
    best = math.inf
    for _, x1, y1, x2, y2 in wires:
        dx = max(min(x1, x2) - x, 0, x - max(x1, x2))
        dy = max(min(y1, y2) - y, 0, y - max(y1, y2))
        best = min(best, math.hypot(dx, dy))
    return best


def keep_off(x, y, wires, keep):
    """A centre in a trunk's keep-off band moves across it to the nearer free side."""
    for _ in range(8):
        close = [wire for wire in wires if trunk_distance(x, y, [wire]) < keep]
        if not close:
            return x, y
        _, x1, y1, x2, y2 = close[0]
        if abs(x2 - x1) >= abs(y2 - y1):
            y = y1 + keep if y >= y1 else y1 - keep
        else:
            x = x1 + keep if x >= x1 else x1 - keep
    return x, y


def read_trunks(path):
    """Trunk runs given before the tree is built, one a line: layer x1 y1 x2 y2 in database units."""
    wires = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                layer, x1, y1, x2, y2 = line.split()
                wires.append((layer, int(x1), int(y1), int(x2), int(y2)))
    return wires


def plan(arguments):
    components, trunk_wires, units = read_def(arguments.def_file)
    if arguments.trunks:
        trunk_wires += read_trunks(arguments.trunks)
    regions = regions_of(components)
    keep = int(arguments.keep * units)
    clusters = []
    rows = []
    for region in REGIONS:
        cells = regions.get(region, [])
        count = arguments.clusters.get(region) or max(1, round(SPARE_SHARE * len(cells) / GATES_PER_CLUSTER))
        points = numpy.array([(x, y) for _, _, x, y in cells])
        centres = kmeans(points, count)
        for index, (x, y) in enumerate(centres):
            x, y = keep_off(int(round(x)), int(round(y)), trunk_wires, keep)
            clusters.append((f"spare_{region}_{index:02d}", region, x, y))
        occupied = len({(x // BIN, y // BIN) for _, _, x, y in cells}) * BIN * BIN
        spacing = math.sqrt(occupied / count) / units
        rows.append((region, len(cells), count, count * GATES_PER_CLUSTER, spacing, occupied / units ** 2 / 1e6))

    with open(arguments.tcl, "w") as handle:
        handle.write("# Written by scripts/spare_plan.py from the placed layout.\n")
        handle.write("set spare_types {\n")
        for kind, master, number in CLUSTER + [TIE, DIODE]:
            handle.write(f"  {{{kind} {master} {number}}}\n")
        handle.write("}\nset spare_clusters {\n")
        for name, region, x, y in clusters:
            handle.write(f"  {{{name} {region} {x} {y}}}\n")
        handle.write("}\n")

    total_cells = sum(row[1] for row in rows)
    with open(arguments.summary, "w") as handle:
        handle.write("region\tlogic cells\tarea (mm2)\tclusters\tspare gates\tspacing (um)\n")
        for region, cells, count, gates, spacing, area in rows:
            handle.write(f"{region}\t{cells}\t{area:.2f}\t{count}\t{gates}\t{spacing:.0f}\n")
        count = len(clusters)
        handle.write(f"total\t{total_cells}\t\t{count}\t{count * GATES_PER_CLUSTER}\t\n")
        handle.write(f"cells added\t{count * (GATES_PER_CLUSTER + TIE[2] + DIODE[2])}\n")
        handle.write(f"tie nets\t{count}\n")
    print(open(arguments.summary).read(), end="")


def measure(arguments):
    """The longest distance from any register to the nearest spare of each type."""
    components, trunk_wires, units = read_def(arguments.def_file)
    spares = {}
    registers = []
    for name, master, x, y in components:
        match = re.match(r"spare_(\w+)_(\d+)_(" + "|".join(KINDS) + r")(\d+)$", name)
        if match:
            spares.setdefault(match.group(3), []).append((name, x, y))
        elif REGISTER.search(master) and not name.startswith("spare_"):
            registers.append((x, y))
    if not spares or not registers or not trunk_wires:
        print("spare_plan: no spares, registers or trunk wires in the layout", file=sys.stderr)
        return 1
    points = numpy.array(registers, dtype=float)
    status = 0
    with open(arguments.summary, "w") as handle:
        handle.write("type\tspares\tlongest distance from a register (um)\tnearest trunk wire (um)\n")
        for kind in sorted(spares):
            places = numpy.array([(x, y) for _, x, y in spares[kind]], dtype=float)
            longest = 0.0
            for start in range(0, len(points), 4096):
                block = points[start:start + 4096]
                distance = numpy.abs(block[:, None, :] - places[None, :, :]).sum(axis=2).min(axis=1)
                longest = max(longest, float(distance.max()))
            trunk = min(trunk_distance(x, y, trunk_wires) for _, x, y in spares[kind]) / units
            handle.write(f"{kind}\t{len(spares[kind])}\t{longest / units:.0f}\t{trunk:.1f}\n")
            if trunk < arguments.cell_keep:
                print(f"spare_plan: a {kind} spare stands {trunk:.1f} um from a trunk wire", file=sys.stderr)
                status = 1
    print(open(arguments.summary).read(), end="")
    return status


def cluster_counts(text):
    words = text.split()
    counts = {region: int(count) for region, count in zip(words[0::2], words[1::2])}
    unknown = sorted(set(counts) - set(REGIONS))
    if len(words) % 2 or unknown:
        raise argparse.ArgumentTypeError(f"region count pairs expected, got {text!r}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed layout")
    parser.add_argument("--keep", type=float, default=20.0, help="distance of a cluster from a trunk wire, um")
    parser.add_argument("--cell-keep", type=float, default=5.0, help="distance of a spare from a trunk wire, um")
    parser.add_argument("--clusters", type=cluster_counts, default={},
                        help="clusters by region, as region count pairs, in place of the share")
    parser.add_argument("--trunks", help="trunk runs of a layout placed before the tree")
    parser.add_argument("--tcl", help="cluster list for the layout script")
    parser.add_argument("--summary", required=True, help="table of the plan or of the measurement")
    parser.add_argument("--measure", action="store_true", help="measure the spares of a layout")
    arguments = parser.parse_args()
    if arguments.measure:
        return measure(arguments)
    if not arguments.tcl:
        parser.error("--tcl is needed to plan")
    plan(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
