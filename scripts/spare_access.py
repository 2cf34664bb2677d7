#!/usr/bin/env python3
"""Counts the spare pins that a routing session with every other net held reached, and fails on any other."""

import argparse
import re
import sys


def read_pins(path):
    pins = []
    with open(path) as handle:
        for line in handle:
            if line.strip():
                inst, master, pin, net = line.rstrip("\n").split("\t")
                pins.append((inst, master.replace("sky130_fd_sc_hd__", ""), pin, net))
    return pins


def routed_nets(path):
    """Names of the nets that carry wiring in a DEF's NETS section."""
    routed = set()
    inside = False
    name = None
    try:
        handle = open(path)
    except FileNotFoundError:
        return None
    with handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                if line.startswith("    - "):
                    name = line.split()[1]
                if name and "+ ROUTED" in line:
                    routed.add(name)
    return routed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pins", required=True, help="spare pins and their test nets")
    parser.add_argument("--log", required=True, help="log of the routing session")
    parser.add_argument("--routed", required=True, help="DEF that the routing session wrote")
    parser.add_argument("--status", type=int, required=True, help="exit status of the routing session")
    parser.add_argument("--summary", required=True, help="table of the counts by cell and pin")
    arguments = parser.parse_args()

    pins = read_pins(arguments.pins)
    if not pins:
        print("spare_access: no spare pins listed", file=sys.stderr)
        return 1
    log = open(arguments.log).read()
    routed = routed_nets(arguments.routed) if arguments.status == 0 else set()
    routed = routed or set()

    # The router names the first pin without an access point and counts all
    # of them by cell and pin, then stops, so no pin counts as reached. A
    # violation of a test net is named in the session's own lines.
    no_access = {}
    for match in re.finditer(r"DRT-0073\].*?pins? ha(?:s|ve) none \((.*?)\)\.", log):
        for master, pin, count in re.findall(r"sky130_fd_sc_hd__(\w+)/(\w+) \w+: (\d+)", match.group(1)):
            no_access[(master, pin)] = no_access.get((master, pin), 0) + int(count)
    if "DRT-0073" in log and not no_access:
        print("spare_access: a pin without an access point that the log does not count", file=sys.stderr)
        return 1
    violating = set(re.findall(r"^HOLD: .*?net:(spare_access_\S+)", log, re.MULTILINE))

    stopped = bool(no_access)
    table = {}
    for inst, master, pin, net in pins:
        row = table.setdefault((master, pin), [0, 0, 0, 0, 0])
        row[0] += 1
        if stopped:
            continue
        if net in violating:
            row[3] += 1
        elif net not in routed:
            row[4] += 1
        else:
            row[1] += 1
    for key, row in table.items():
        row[2] = no_access.pop(key, 0)
        if stopped:
            row[4] = row[0] - row[2]
    if no_access:
        print(f"spare_access: pins of other cells without an access point: {no_access}", file=sys.stderr)
        return 1
    failed = sum(row[0] - row[1] for row in table.values())

    with open(arguments.summary, "w") as handle:
        handle.write("cell\tpin\tpins\treached\tno access point\tviolation\tunrouted\n")
        for (master, pin), row in sorted(table.items()):
            handle.write(f"{master}\t{pin}\t" + "\t".join(str(value) for value in row) + "\n")
        totals = [sum(row[index] for row in table.values()) for index in range(5)]
        handle.write("total\t\t" + "\t".join(str(value) for value in totals) + "\n")
    print(open(arguments.summary).read(), end="")

    if arguments.status != 0 and failed == 0:
        print(f"spare_access: the routing session ended with status {arguments.status}", file=sys.stderr)
        return 1
    if failed:
        print(f"spare_access: {failed} of {len(pins)} spare pins not reached", file=sys.stderr)
        return 1
    print(f"spare_access: all {len(pins)} spare pins reached with every other net held")
    return 0


if __name__ == "__main__":
    sys.exit(main())
