#!/usr/bin/env python3
"""Delay of a repeated clock trunk stage from the Liberty tables.

One stage is an inverter driving a wire of the given length to the next
stage's inverter. The cell delay comes from the cell's rise and fall tables
at the stage's own input slew, iterated until the slew settles; the wire adds
its Elmore delay. Usage:

    python3 scripts/trunk_model.py LIBERTY CELL --cap 0.155 0.22 --lengths 650 900 1115 1250

--cap is the wire capacitance in fF/um (the run records give it per net from
the extraction), --res the wire resistance in ohm/um.
"""
import argparse
import bisect
import re
import sys


def cell_text(library, cell):
    match = re.search(r'cell\s*\(\s*"?%s"?\s*\)' % re.escape(cell), library)
    if not match:
        sys.exit("trunk_model: no cell %s in the Liberty" % cell)
    return library[match.start():match.start() + 200000]


def table(text, name):
    match = re.search(name + r'\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*\("([^"]*)"\);'
                      r'\s*values\s*\((.*?)\);', text, re.S)
    if not match:
        sys.exit("trunk_model: no %s table" % name)
    slews = [float(x) for x in match.group(1).split(",")]
    loads = [float(x) for x in match.group(2).split(",")]
    values = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
    return slews, loads, values


def lookup(data, slew, load):
    slews, loads, values = data

    def bracket(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper

    s0, s1 = bracket(slews, slew)
    l0, l1 = bracket(loads, load)
    fs = (slew - slews[s0]) / (slews[s1] - slews[s0])
    fl = (load - loads[l0]) / (loads[l1] - loads[l0])
    return (values[s0][l0] * (1 - fs) * (1 - fl) + values[s1][l0] * fs * (1 - fl)
            + values[s0][l1] * (1 - fs) * fl + values[s1][l1] * fs * fl)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("cell")
    parser.add_argument("--cap", type=float, nargs="+", default=[0.155, 0.22])
    parser.add_argument("--res", type=float, default=0.157)
    parser.add_argument("--lengths", type=float, nargs="+", default=[650, 900, 1115, 1250])
    args = parser.parse_args()
    text = cell_text(open(args.liberty).read(), args.cell)
    tables = {name: table(text, name) for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    pin = float(re.search(r'pin\s*\(\s*"?A"?\s*\)\s*\{[^}]*?capacitance\s*:\s*([0-9.]+)', text, re.S).group(1))
    print("cap_ff_per_um\tlength_um\tstage_ns\tns_per_mm\tslew_ns")
    for cap in args.cap:
        for length in args.lengths:
            wire = length * cap * 1e-3
            load = wire + pin
            slew = 0.15
            for _ in range(20):
                delay = (lookup(tables["cell_rise"], slew, load) + lookup(tables["cell_fall"], slew, load)) / 2
                out = (lookup(tables["rise_transition"], slew, load) + lookup(tables["fall_transition"], slew, load)) / 2
                wire_delay = length * args.res * (wire / 2 + pin) * 1e-3
                slew = (out ** 2 + (2.2 * wire_delay) ** 2) ** 0.5
            stage = delay + wire_delay
            print("%.3f\t%.0f\t%.3f\t%.3f\t%.3f" % (cap, length, stage, stage / length * 1000, slew))


if __name__ == "__main__":
    main()
