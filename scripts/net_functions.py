#!/usr/bin/env python3
"""Finds the nets of a gate netlist that carry given functions of its ports and registers, by random simulation.

A function is a Python expression over source names (ports, register outputs as INSTANCE/PIN) in which
each name is a bit vector; the nets whose random signature equals the function or its complement are
listed. A match is a candidate only: the equivalence check proves what is built from it.
"""

import argparse
import re
import sys

import numpy

WORDS = 64


def liberty_functions(path):
    """Output functions of the combinational cells; a sequential cell has none."""
    functions = {}
    sequential = set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                continue
            if cell and re.match(r"\s*(ff|latch|statetable)\s*\(", line):
                sequential.add(cell)
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell:
                functions[cell][pin] = match.group(1)
    for cell in sequential:
        functions[cell] = {}
    return functions


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Z][A-Z0-9_]*)\b", r'pins["\1"]', text)


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for index in range(low, high + 1):
                    ports[f"{name}[{index}]"] = direction
            else:
                ports[name] = direction
    instances = []
    pattern = re.compile(r"(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S)
    for master, name, connections in pattern.findall(body):
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", connections):
            pins[pin] = net.strip().lstrip("\\")
        instances.append((master, name.lstrip("\\"), pins))
    assigns = re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", body)
    return ports, instances, assigns


def simulate(netlist, functions, seed, bias):
    ports, instances, assigns = netlist
    random = numpy.random.default_rng(seed)
    values = {}
    sources = {}

    def source(name):
        if name not in sources:
            probability = next((value for pattern, value in bias if re.fullmatch(pattern, name)), 0.5)
            bits = random.random((WORDS, 64)) < probability
            sources[name] = numpy.packbits(bits, axis=1, bitorder="little").view(numpy.uint64).reshape(WORDS)
        return sources[name]

    for name, direction in ports.items():
        if direction == "input":
            values[name] = source(name)
    pending = []
    for master, name, pins in instances:
        cell = functions.get(master, {})
        outputs = [pin for pin in pins if pin in cell]
        if master.endswith("__conb_1"):
            if "HI" in pins:
                values[pins["HI"]] = numpy.full(WORDS, ~numpy.uint64(0))
            if "LO" in pins:
                values[pins["LO"]] = numpy.zeros(WORDS, dtype=numpy.uint64)
        elif not outputs:
            for pin, net in pins.items():
                if pin in ("Q", "Q_N", "GCLK") or pin.startswith("dout"):
                    values[net] = source(f"{name}/{pin}")
        else:
            pending.append((master, name, pins, outputs))
    while pending:
        progress = []
        for entry in pending:
            master, name, pins, outputs = entry
            inputs = {pin: net for pin, net in pins.items() if pin not in outputs}
            if all(net in values for net in inputs.values()):
                arguments = {pin: values[net] for pin, net in inputs.items()}
                for pin in outputs:
                    values[pins[pin]] = eval(python_expression(functions[master][pin]), {"pins": arguments})
                progress.append(entry)
        if not progress:
            break
        pending = [entry for entry in pending if entry not in progress]
    for left, right in assigns:
        if right in values:
            values[left] = values[right]
    return values, sources, len(pending)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--function", action="append", required=True, metavar="NAME=EXPRESSION")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--bias", action="append", default=[], metavar="PATTERN=PROBABILITY",
                        help="probability of a 1 on the sources whose names match, so that rare terms are seen")
    arguments = parser.parse_args()

    bias = [(pattern, float(value)) for pattern, value in (entry.rsplit("=", 1) for entry in arguments.bias)]
    values, sources, unresolved = simulate(read_netlist(arguments.netlist), liberty_functions(arguments.liberty),
                                           arguments.seed, bias)
    if unresolved:
        print(f"net_functions: {unresolved} gates could not be evaluated", file=sys.stderr)
    status = 0
    for entry in arguments.function:
        label, expression = entry.split("=", 1)
        try:
            target = eval(re.sub(r"\{([^}]+)\}", lambda m: f'source["{m.group(1)}"]', expression),
                          {"source": sources, "numpy": numpy})
        except KeyError as error:
            print(f"net_functions: {label}: no source {error}", file=sys.stderr)
            status = 1
            continue
        true = [net for net, vector in values.items() if numpy.array_equal(vector, target)]
        false = [net for net, vector in values.items() if numpy.array_equal(vector, ~target)]
        ones = int(sum(bin(int(word)).count("1") for word in target))
        print(f"{label} ({ones} of {WORDS * 64} vectors true): {' '.join(sorted(true)) or '-'}")
        print(f"~{label}: {' '.join(sorted(false)) or '-'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
