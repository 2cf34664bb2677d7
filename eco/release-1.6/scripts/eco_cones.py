#!/usr/bin/env python3
"""Fan-in cones of the end points that a functional change touched, as data for the layout's ECO.

Both netlists are the synthesis of the frozen and of the patched RTL. The changed end points (register and
clock gate inputs) are given as targets. Their cones in the patched netlist are written as a Tcl data file:
the cells to create, their new nets, the start points that the layout already holds (register and macro
outputs, ports) and the end point pins to reconnect. The difference in cells is written as a small table
for the run record and the ECO's goals.
"""

import argparse
import collections
import hashlib
import re
import sys

# NETLIST
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(((?:\\\S+\s|[^()])*)\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+\s|[\w$]+)\s*;")


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.ports = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in text.split(";"):
            statement = statement.strip()
            match = PORT.match(statement + ";")
            if match:
                name = clean(match.group(5))
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        self.ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    self.ports[name] = match.group(1)
                continue
            match = INSTANCE.match(statement)
            if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {}
            for pin, net in CONNECTION.findall(match.group(3)):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            self.cells[clean(match.group(2))] = (match.group(1), pins)


# LIBERTY
def read_liberty(paths):
    """Pin directions of every cell, and which cells hold state."""
    directions = {}
    stateful = set()
    for path in paths:
        cell = pin = None
        depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                if cell is None:
                    continue
                match = re.match(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
                if match and pin is not None:
                    directions[cell][pin] = match.group(1)
                    continue
                if re.match(r"(ff|latch|statetable|clock_gating_integrated_cell)\b", text):
                    stateful.add(cell)
                match = re.match(r'bus\s*\(\s*"?(\w+)"?\s*\)', text)
                if match:
                    pin = match.group(1)
    return directions, stateful


class Graph:
    """Drivers and cone starts of one netlist."""

    def __init__(self, netlist, directions, stateful):
        self.netlist = netlist
        self.directions = directions
        self.stateful = stateful
        self.driver = {}
        for name, (cell, pins) in netlist.cells.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)

    def direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            return None
        base = pin.split("[")[0]
        return pins.get(pin) or pins.get(base)

    def is_start(self, name):
        cell = self.netlist.cells[name][0]
        return cell not in self.directions or cell in self.stateful

    def start_of(self, net):
        """The start point that drives a net, or None where a cell of a cone drives it."""
        if net not in self.driver:
            if self.netlist.ports.get(net) == "input":
                return ("port", net, "")
            return ("undriven", net, "")
        name, pin = self.driver[net]
        if self.is_start(name):
            return ("pin", name, pin)
        return None

    def inputs(self, name):
        cell, pins = self.netlist.cells[name]
        return [(pin, net) for pin, net in sorted(pins.items()) if self.direction(cell, pin) == "input"]

    def signature(self, net, memo):
        """A hash of a net's cone that names only its start points, so both syntheses can be compared."""
        if net in memo:
            return memo[net]
        start = self.start_of(net)
        if start is not None:
            value = "|".join(start)
        else:
            name, out_pin = self.driver[net]
            cell = self.netlist.cells[name][0]
            parts = [cell, out_pin] + [f"{pin}={self.signature(input_net, memo)}" for pin, input_net in self.inputs(name)]
            value = hashlib.sha1(";".join(parts).encode()).hexdigest()
        memo[net] = value
        return value

    def cone(self, net, cells):
        """Adds the cells of a net's cone to an ordered set."""
        stack = [net]
        while stack:
            current = stack.pop()
            if self.start_of(current) is not None:
                continue
            name = self.driver[current][0]
            if name in cells:
                continue
            cells[name] = True
            stack.extend(input_net for _, input_net in self.inputs(name))


def endpoints(graph):
    """Every data input of a start cell: register, clock gate and macro inputs, and output ports."""
    points = []
    for name, (cell, pins) in sorted(graph.netlist.cells.items()):
        if not graph.is_start(name):
            continue
        for pin, net in sorted(pins.items()):
            if graph.direction(cell, pin) == "input" and pin not in ("CLK", "CLK_N", "clk0", "clk1"):
                points.append(((name, pin), net))
    for port, direction in sorted(graph.netlist.ports.items()):
        if direction == "output":
            points.append((("port", port), port))
    return points


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--target", action="append", required=True, help="changed end points, INSTANCE/PIN with *")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--output", required=True, help="Tcl data file for the layout's ECO")
    parser.add_argument("--summary", required=True, help="difference in cells, as reStructuredText")
    arguments = parser.parse_args()

    directions, stateful = read_liberty(arguments.liberty)
    frozen = Graph(Netlist(arguments.frozen), directions, stateful)
    patched = Graph(Netlist(arguments.patched), directions, stateful)

    # CHANGED END POINTS
    frozen_points = dict(endpoints(frozen))
    patched_points = dict(endpoints(patched))
    if set(frozen_points) != set(patched_points):
        added = sorted(set(patched_points) - set(frozen_points))
        removed = sorted(set(frozen_points) - set(patched_points))
        sys.exit(f"eco_cones: the end points differ: added {added[:5]}, removed {removed[:5]}")
    # Synthesis restructures logic far from the change, so the changed end points are named by the patch's
    # author, and the sign-off's equivalence check proves every other register unchanged.
    changed = []
    for pattern in arguments.target:
        expression = re.compile(".*".join(re.escape(part) for part in pattern.split("*")) + "$")
        matches = [point for point in sorted(patched_points) if expression.match(f"{point[0]}/{point[1]}")]
        if not matches:
            sys.exit(f"eco_cones: the target {pattern} matches no end point")
        changed.extend(point for point in matches if point not in changed)
    if any(point[0] == "port" for point in changed):
        sys.exit(f"eco_cones: an output port changed, which this ECO does not handle: {changed}")
    frozen_memo, patched_memo = {}, {}
    same = [point for point in changed
            if frozen.signature(frozen_points[point], frozen_memo) == patched.signature(patched_points[point], patched_memo)]

    # CONES
    patched_cells = collections.OrderedDict()
    frozen_cells = collections.OrderedDict()
    for point in changed:
        patched.cone(patched_points[point], patched_cells)
        frozen.cone(frozen_points[point], frozen_cells)

    # Cells that the frozen cones share with unchanged end points stay in the layout.
    unchanged_cells = collections.OrderedDict()
    for point, net in frozen_points.items():
        if point not in changed:
            frozen.cone(net, unchanged_cells)
    frozen_only = [name for name in frozen_cells if name not in unchanged_cells]

    # DATA FOR THE LAYOUT
    local_nets = {}
    starts = {}

    def net_word(net):
        start = patched.start_of(net)
        if start is None:
            local_nets.setdefault(net, f"{arguments.prefix}n{len(local_nets)}")
            return tcl_word(local_nets[net])
        if start[0] == "undriven":
            sys.exit(f"eco_cones: net {net} of a cone has no driver")
        starts[start] = True
        return tcl_word(f"{start[0]} {tcl_word(start[1])} {start[2]}".strip())

    cell_lines = []
    for name in patched_cells:
        cell, pins = patched.netlist.cells[name]
        words = []
        for pin, net in sorted(pins.items()):
            if patched.direction(cell, pin) == "output":
                local_nets.setdefault(net, f"{arguments.prefix}n{len(local_nets)}")
                words.append(f"{pin} {tcl_word(local_nets[net])}")
            else:
                words.append(f"{pin} {net_word(net)}")
        cell_lines.append(f"  {{{arguments.prefix}c{len(cell_lines)} {cell} {{{' '.join(words)}}}}}")
    target_lines = [f"  {{{tcl_word(point[0])} {point[1]} {net_word(patched_points[point])}}}" for point in changed]

    with open(arguments.output, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {arguments.frozen} and {arguments.patched}.\n")
        handle.write("# Cells: name, master, pins. A pin's net is a new net, or a start point of the layout:\n")
        handle.write("# {pin INSTANCE PIN} or {port NAME}.\n")
        handle.write("set eco_cells {\n" + "\n".join(cell_lines) + "\n}\n")
        handle.write("# Changed end points: instance, pin, the net that now drives it.\n")
        handle.write("set eco_targets {\n" + "\n".join(target_lines) + "\n}\n")

    # DIFFERENCE
    def count(graph, names):
        return collections.Counter(graph.netlist.cells[name][0].replace("sky130_fd_sc_hd__", "") for name in names)

    groups = collections.Counter(re.sub(r"\[\d+\]\$.*|\$.*", "", point[0]) + "/" + point[1] for point in changed)
    with open(arguments.summary, "w") as handle:
        handle.write("Changed end points\n\n")
        for group, number in sorted(groups.items()):
            handle.write(f"- {group}: {number}\n")
        handle.write("\n.. list-table::\n   :header-rows: 1\n\n")
        handle.write("   * - figure\n     - cells\n")
        rows = [
            ("cone cells of the patched netlist", len(patched_cells)),
            ("cone cells of the frozen netlist", len(frozen_cells)),
            ("of these, cells no unchanged end point reads", len(frozen_only)),
            ("start points the copied cones read", len(starts)),
            ("end points whose cone kept its structure", len(same)),
            ("logic cells of the frozen netlist", len(frozen.netlist.cells)),
            ("logic cells of the patched netlist", len(patched.netlist.cells)),
        ]
        for label, value in rows:
            handle.write(f"   * - {label}\n     - {value}\n")
    print(f"eco_cones: {len(changed)} end points changed; {len(patched_cells)} cells to copy, "
          f"{len(frozen_only)} frozen cells only the changed end points read, {len(starts)} start points")
    for group, number in sorted(groups.items()):
        print(f"eco_cones:   {group}: {number}")


if __name__ == "__main__":
    main()
