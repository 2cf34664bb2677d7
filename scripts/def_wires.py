#!/usr/bin/env python3
"""Routed length per layer and via count of named nets in a DEF, with their pins' Manhattan span."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("nets", nargs="+")
args = parser.parse_args()
wanted = set(args.nets)

units = 1000.0
components = {}
nets = {}
section = None
current = None
text = []
with open(args.def_file) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "COMPONENTS":
            section = "components"
        elif words[0] == "NETS":
            section = "nets"
        elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
            section = None
        elif section == "components" and words[0] == "-":
            match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", line)
            if match:
                components[words[1]] = (int(match.group(1)), int(match.group(2)))
        elif section == "nets":
            if words[0] == "-":
                current = words[1] if words[1] in wanted else None
                if current:
                    nets[current] = []
            if current:
                nets[current].append(line)
                if line.rstrip().endswith(";"):
                    current = None

missing = wanted - set(nets)
if missing:
    sys.exit(f"nets not in the DEF: {' '.join(sorted(missing))}")

print("net\tpins\tspan_um\trouted_um\t" + "\t".join(f"{layer}_um" for layer in ("met1", "met2", "met3", "met4")) + "\tvias")
for name in args.nets:
    body = " ".join(nets[name])
    pins = re.findall(r"\( (\S+) (\S+) \)", body.split("+")[0])
    points = [components[inst] for inst, pin in pins if inst in components]
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) / units if points else 0.0
    lengths = {}
    vias = 0
    routing = body.split("+ ROUTED", 1)[1] if "+ ROUTED" in body else ""
    for segment in re.split(r"\bNEW\b", routing):
        words = segment.split()
        if not words:
            continue
        layer = words[0]
        coords = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", segment)
        tail = re.sub(r"\( [^)]*\)", " ", segment).split()[1:]
        vias += sum(1 for word in tail if word not in ("TAPER", "TAPERRULE", "STYLE", "MASK", "RECT", ";") and not word.isdigit())
        last = None
        for x, y in coords:
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
    total = sum(lengths.values()) / units
    print(f"{name}\t{len(pins)}\t{span:.0f}\t{total:.0f}\t" +
          "\t".join(f"{lengths.get(layer, 0) / units:.0f}" for layer in ("met1", "met2", "met3", "met4")) + f"\t{vias}")
