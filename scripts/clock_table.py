#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys

LIMITS = {
    "clk_core": {"insertion": 3.6, "skew": 0.6},
    "clk_cam": {"insertion": 3.0, "skew": 0.5},
}
REGION_ORDER = ["chan0", "chan1", "chan2", "chan3", "matcher", "tracker", "centre", "clk_cam"]
REGION_GATE = re.compile(r"^u_gate_(chan[0-3]|matcher|tracker)\.u_cell/GCLK$")
CHANNEL_NAME = re.compile(r"^u_(chan[0-3])\.")
TIED_SRAM_CLOCK = re.compile(r"\.u_macro/clk1$")
RISE, FALL = 0, 1

# SEGMENTS
# A clock path is cut where the kind of its driving pins changes. Each
# segment's figure is the late arrival at its last pin less that at the last
# pin before it, so the wire into a cell counts with that cell's segment.
SEGMENTS = [
    ("selection", re.compile(r"^u_clk_(core|cam)_mux\.")),
    ("trunk", re.compile(r"^clk_trunk_")),
    ("tap cell", re.compile(r"^clk_tap_")),
    ("regional gate", re.compile(REGION_GATE.pattern + r"|^u_chan[0-3]\.u_input\.u_cam_gate\.u_cell/GCLK$")),
    ("padding", re.compile(r"^clk_pad_")),
    ("distribution", re.compile(r"^clk_(drive|mid|branch)_|^clkbuf_")),
    ("leaf", re.compile(r"^clk_cluster_|\.u_cell(_leaf[0-9]+)?(_drive)?/(GCLK|X)$")),
]
# The budget of the far channels' and the write sides' latest sinks, from the segments measured in runs 018,
# 027, 034 and 035 (the clock plan derives it), not from the Liberty tables.
SEGMENT_BUDGET = {
    "clk_core": {"selection": 0.38, "trunk": 1.85, "tap cell": 0.0, "regional gate": 0.38, "padding": 0.27,
                 "distribution": 1.10, "leaf": 0.30},
    "clk_cam": {"selection": 0.59, "trunk": 0.93, "tap cell": 0.0, "regional gate": 0.52, "padding": 0.20,
                "distribution": 0.38, "leaf": 0.33},
}


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable("%s: %r is not a number" % (where, text))
    if math.isnan(value):
        raise Unreadable("%s: no arrival" % where)
    return value


# ARRIVAL DUMP

def read_dump(path):
    dump = {"nodes": {}, "sinks": {}, "unclocked": [], "enables": {}, "info": {}}
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable("%s: %s" % (path, error.strerror))
    with handle:
        for line_number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            where = "%s:%d" % (path, line_number)
            kind = fields[0]
            if kind in ("corner", "def", "parasitics") and len(fields) == 2:
                dump["info"][kind] = fields[1]
            elif kind == "node" and len(fields) == 9:
                name, parent, node_kind, inverting = fields[1:5]
                dump["nodes"][name] = {
                    "parent": None if parent == "-" else parent,
                    "port": node_kind == "port",
                    "inverting": inverting == "1",
                    "late": (number(fields[5], where), number(fields[6], where)),
                    "early": (number(fields[7], where), number(fields[8], where)),
                }
            elif kind == "sink" and len(fields) == 13:
                name, parent, root, master = fields[1:5]
                dump["sinks"][name] = {
                    "parent": parent,
                    "root": root,
                    "sram": "sram" in master,
                    "late": number(fields[5], where),
                    "early": number(fields[7], where),
                    "nominal": number(fields[9], where),
                }
            elif kind == "unclocked" and len(fields) >= 3:
                dump["unclocked"].append((fields[1], " ".join(fields[2:])))
            elif kind == "enable" and len(fields) == 5:
                dump["enables"][fields[1]] = {
                    "flop": fields[2],
                    "setup": float(fields[3]),
                    "hold": float(fields[4]),
                }
            else:
                raise Unreadable("%s: unparsed line %r" % (where, line.strip()[:120]))
    for kind in ("corner", "def", "parasitics"):
        if kind not in dump["info"]:
            raise Unreadable("%s: no %s line" % (path, kind))
    if not dump["sinks"]:
        raise Unreadable("%s: no clock sinks" % path)
    return dump


# PATHS AND REGIONS

def sink_path(dump, name):
    """Keys (pin, transition) from the clock port down to the sink's rising edge."""
    sink = dump["sinks"][name]
    path = [(name, RISE)]
    transition = RISE
    node = sink["parent"]
    while node is not None:
        if node not in dump["nodes"]:
            raise Unreadable("sink %s: driver %s is not in the dump" % (name, node))
        path.append((node, transition))
        entry = dump["nodes"][node]
        if entry["inverting"]:
            transition = 1 - transition
        node = entry["parent"]
        if len(path) > 256:
            raise Unreadable("sink %s: clock path does not end at a port" % name)
    if not dump["nodes"][path[-1][0]]["port"]:
        raise Unreadable("sink %s: clock path does not end at a port" % name)
    path.reverse()
    return path


def region_of(dump, name, path):
    root = path[0][0]
    if root == "clk_cam":
        return "clk_cam"
    for node, _ in path:
        match = REGION_GATE.match(node)
        if match:
            return match.group(1)
    match = CHANNEL_NAME.match(name)
    return match.group(1) if match else "centre"


# SKEW WITH RECONVERGENCE CREDIT
# Two sinks of one clock part at the deepest key that their paths share. The
# pair's skew is the late arrival of one less the early arrival of the other,
# less the late-early difference at that key. A region's figure is its worst
# pair with any other sink of the clock.

def skews(dump, paths, regions):
    children = collections.defaultdict(set)
    for name, path in paths.items():
        for parent, child in zip(path, path[1:]):
            children[parent].add(child)

    worst = collections.defaultdict(lambda: -math.inf)
    late = {}
    early = {}

    def credit(key):
        pin, transition = key
        if pin in dump["sinks"]:
            return 0.0
        node = dump["nodes"][pin]
        return node["late"][transition] - node["early"][transition]

    roots = {path[0] for path in paths.values()}
    order = []
    stack = list(roots)
    seen = set()
    while stack:
        key = stack.pop()
        if key in seen:
            continue
        seen.add(key)
        order.append(key)
        stack.extend(children.get(key, ()))

    for key in reversed(order):
        if key[0] in dump["sinks"] and not children.get(key):
            sink = dump["sinks"][key[0]]
            region = regions[key[0]]
            late[key] = {region: sink["late"], "all": sink["late"]}
            early[key] = {region: sink["early"], "all": sink["early"]}
            continue
        below = list(children[key])
        labels = set()
        for child in below:
            labels.update(late[child])
        merged_late = {}
        merged_early = {}
        for label in labels:
            merged_late[label] = max(late[c].get(label, -math.inf) for c in below)
            merged_early[label] = min(early[c].get(label, math.inf) for c in below)
        if len(below) > 1:
            common = credit(key)
            for label in labels:
                if label == "all":
                    continue
                value = max(best_pair([late[c].get(label, -math.inf) for c in below],
                                      [early[c]["all"] for c in below]),
                            best_pair([late[c]["all"] for c in below],
                                      [early[c].get(label, math.inf) for c in below]))
                worst[label] = max(worst[label], value - common)
        late[key] = merged_late
        early[key] = merged_early
        for child in below:
            del late[child], early[child]
    return worst


def best_pair(lates, earlies):
    """Largest lates[i] - earlies[j] over i != j."""
    ranked = sorted(range(len(earlies)), key=lambda index: earlies[index])[:2]
    best = -math.inf
    for index, value in enumerate(lates):
        if value == -math.inf:
            continue
        other = ranked[0] if ranked[0] != index else (ranked[1] if len(ranked) > 1 else None)
        if other is not None and earlies[other] != math.inf:
            best = max(best, value - earlies[other])
    return best


def segments_of(dump, path):
    """Late arrival gained in each segment along a path, with the sink's clock pin last."""
    gained = collections.OrderedDict((name, 0.0) for name, _ in SEGMENTS)
    gained["unlisted"] = 0.0
    previous = 0.0
    for pin, transition in path[1:]:
        if pin in dump["sinks"]:
            arrival = dump["sinks"][pin]["late"]
            label = "leaf"
        else:
            arrival = dump["nodes"][pin]["late"][transition]
            label = next((name for name, pattern in SEGMENTS if pattern.search(pin)), "unlisted")
        gained[label] += arrival - previous
        previous = arrival
    return gained


# TABLE

def measure(slow, fast):
    paths = {name: sink_path(slow, name) for name in slow["sinks"]}
    regions = {name: region_of(slow, name, path) for name, path in paths.items()}
    by_clock = collections.defaultdict(dict)
    for name, path in paths.items():
        by_clock[path[0][0]][name] = path
    unknown = set(by_clock) - set(LIMITS)
    if unknown:
        raise Unreadable("sinks reached from ports that are not clocks here: %s" % ", ".join(sorted(unknown)))

    worst = {}
    for clock, clock_paths in by_clock.items():
        worst[clock] = skews(slow, clock_paths, regions)

    groups = [(region, "clk_cam" if region == "clk_cam" else "clk_core",
               [name for name in paths if regions[name] == region]) for region in REGION_ORDER]
    groups.append(("clk_core, all sinks", "clk_core", [name for name in paths if paths[name][0][0] == "clk_core"]))

    rows = []
    for region, clock, members in groups:
        if not members:
            raise Unreadable("region %s has no sinks" % region)
        sinks = [slow["sinks"][name] for name in members]
        if region in worst[clock]:
            skew = worst[clock][region]
        else:
            skew = max(worst[clock].values(), default=0.0)
        latest = max(members, key=lambda name: slow["sinks"][name]["late"])
        row = {
            "latest": latest,
            "segments": segments_of(slow, paths[latest]),
            "region": region,
            "clock": clock,
            "flops": sum(1 for sink in sinks if not sink["sram"]),
            "srams": sum(1 for sink in sinks if sink["sram"]),
            "insertion": max(sink["late"] for sink in sinks),
            "spread": max(sink["nominal"] for sink in sinks) - min(sink["nominal"] for sink in sinks),
            "skew": skew,
        }
        gate = "u_gate_%s" % region
        if gate in slow["enables"]:
            row["setup"] = slow["enables"][gate]["setup"]
            row["hold_slow"] = slow["enables"][gate]["hold"]
            row["hold_fast"] = fast["enables"][gate]["hold"] if gate in fast["enables"] else math.nan
        rows.append(row)

    for row in rows:
        limit = LIMITS[row["clock"]]
        misses = []
        if row["insertion"] > limit["insertion"]:
            misses.append("insertion")
        if row["skew"] > limit["skew"]:
            misses.append("skew")
        for key in ("setup", "hold_slow", "hold_fast"):
            if key in row and not row[key] >= 0.0:
                misses.append("enable " + key.replace("_", " "))
        row["misses"] = misses
    return rows


def cell(value):
    return "%.3f" % value if not math.isnan(value) else "none"


def write_table(rows, slow, fast, unclocked, path):
    header = ["region", "sinks", "insertion", "nominal spread", "skew with OCV",
              "enable setup ss", "enable hold ss", "enable hold ff", "result"]
    body = []
    for row in rows:
        sinks = "%d" % row["flops"] + (" + %d SRAM" % row["srams"] if row["srams"] else "")
        enable = [cell(row[key]) if key in row else "" for key in ("setup", "hold_slow", "hold_fast")]
        body.append([row["region"], sinks, cell(row["insertion"]), cell(row["spread"]), cell(row["skew"])]
                    + enable + ["miss: " + ", ".join(row["misses"]) if row["misses"] else "met"])
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)

    segment_names = [name for name, _ in SEGMENTS] + ["unlisted"]
    segment_header = ["region"] + segment_names
    segment_body = []
    for row in rows:
        if row["region"].startswith("clk_core,"):
            continue
        segment_body.append([row["region"]] + ["%.3f" % row["segments"][name] for name in segment_names])
    for clock in ("clk_core", "clk_cam"):
        segment_body.append(["budget, %s" % clock] + ["%.2f" % SEGMENT_BUDGET[clock].get(name, 0.0)
                                                       for name in segment_names])
    widths = [max(len(line[i]) for line in [segment_header] + segment_body) for i in range(len(segment_header))]
    rule = "  ".join("=" * width for width in widths)
    lines += ["", "Segments of the latest sink's path, late arrival gained in ns:", "", rule,
              "  ".join(text.ljust(width) for text, width in zip(segment_header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in segment_body]
    lines.append(rule)

    notes = [
        "Clock arrivals in ns at %s with 5%% OCV, propagated clocks, from %s; parasitics %s."
        % (slow["info"]["corner"], slow["info"]["def"], slow["info"]["parasitics"]),
        "Enable hold at %s: parasitics %s." % (fast["info"]["corner"], fast["info"]["parasitics"]),
        "Targets: clk_core insertion 3.6 ns and skew 0.6 ns, clk_cam 3.0 ns and 0.5 ns, enable slack not negative.",
        "SRAM clock pins are timed with their typical-only view and 10% derate, so their figures are estimates.",
    ]
    if unclocked:
        notes.append("Not clocked and left out: %d SRAM port-1 clock pins, tied low." % len(unclocked))
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n\n" + "\n".join(notes) + "\n")
    return lines, notes


def main():
    parser = argparse.ArgumentParser(description="Clock table per region from the arrival dumps.")
    parser.add_argument("--slow", required=True, help="arrival dump at the slow corner")
    parser.add_argument("--fast", required=True, help="arrival dump at the fast corner")
    parser.add_argument("--output", required=True, help="reStructuredText table")
    arguments = parser.parse_args()

    try:
        slow = read_dump(arguments.slow)
        fast = read_dump(arguments.fast)
        unclocked = [name for name, _ in slow["unclocked"] if TIED_SRAM_CLOCK.search(name)]
        stray = [name for name, reason in slow["unclocked"] if not TIED_SRAM_CLOCK.search(name)]
        if stray:
            raise Unreadable("register clock pins with no clock: %s" % ", ".join(stray[:8]))
        rows = measure(slow, fast)
    except Unreadable as error:
        print("CLOCK TABLE ERROR %s" % error)
        return 2

    lines, notes = write_table(rows, slow, fast, unclocked, arguments.output)
    print("\n".join(lines))
    print("\n".join(notes))
    failed = [row["region"] for row in rows if row["misses"]]
    print("CLOCK TABLE %s" % ("FAIL (%s)" % ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
