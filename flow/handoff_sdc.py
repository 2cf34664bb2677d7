#!/usr/bin/env python3
import argparse
import re
import sys

HEADING = re.compile(r"^# [A-Z0-9][A-Z0-9 ]*$")
ARRIVAL = re.compile(r"^set (\w+) \[at_mean_arrival (\w+)\]$")
OBJECTS = re.compile(r"^set (\w+) (\[get_(?:ports|clocks) .*\])$")
LIBRARY_CELLS = re.compile(r"^set (\w+) (\[get_lib_cells .*\])$")
CLOCK_LIST = re.compile(r"\[get_clocks (\{[^}]*\}|[^\]\s]+)\]")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path", "set_clock_groups")
HELPER = "/opt/signoff/sdc.tcl"

# Queries that the chip's top level can't answer for a hard block.
INNER_OBJECTS = re.compile(r"\b(get_pins|get_cells|get_nets|get_lib_cells|get_lib_pins|all_registers)\b")


def fail(message):
    sys.exit(f"handoff_sdc: {message}")


def read_sections(path):
    sections = [["", []]]
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.rstrip("\n")
            if line.endswith("\\"):
                fail(f"{path}:{number}: continued lines are not handled")
            if HEADING.match(line):
                sections.append([line[2:], []])
            else:
                sections[-1][1].append((number, line))
    return sections


def read_arrivals(items):
    corners = {}
    for item in items:
        corner, path = item.split("=", 1)
        table = {}
        with open(path) as source:
            for line in source:
                if line.startswith("#") or not line.strip():
                    continue
                clock, *figures, count = line.split()
                table[clock] = dict(zip(("mean", "early", "late", "port", "low", "high"), map(float, figures)))
                table[clock]["count"] = int(count)
        corners[corner] = table
    return corners


def clock_settings(sections):
    clocks = {}
    for _, lines in sections:
        for _, line in lines:
            match = re.match(r"^create_clock -name (\S+) (.*) \[get_ports \S+\]$", line)
            if match:
                clocks[match.group(1)] = {"create": match.group(2), "uncertainty": []}
            match = re.match(r"^set_clock_uncertainty (.*) \[get_clocks (\S+)\]$", line)
            if match and match.group(2) in clocks:
                clocks[match.group(2)]["uncertainty"].append(match.group(1))
    return clocks


def port_clocks(clocks, budgeted, corners, corner):
    lines = [
        "# PORT CLOCKS",
        "# The port budgets count from the mean clock arrival at the block's registers, which the top level",
        "# can't see, so each budget is set against a virtual copy of its clock that carries this arrival",
        "# as latency. The latency is the early and late arrival, with the block's derates, at the register",
        "# nearest the mean, as the block's sign-off takes it. A timing run of the netlist with the derates",
        "# below then gives the sign-off's slacks at the inputs. At the outputs it gives less, by the clock",
        "# reconvergence credit that a virtual clock can't take. make handoff measures the arrivals on the",
        f"# extracted release layout and sets the {corner} figures. A run at another corner takes that",
        "# corner's figures from the table. The top level balances its clock against the port mean, taken",
        "# over the registers that the budgeted ports reach.",
        "",
        "# The block's own clocks run through its built trees.",
        f"set_propagated_clock [get_clocks {{{' '.join(clocks)}}}]",
    ]
    for clock in budgeted:
        if clock not in clocks:
            fail(f"{clock} has budgets but no create_clock on a port")
        lines.append("")
        lines.append(f"{'# ' + clock + ' (ns)':<20}{'mean':>6}{'early':>7}{'late':>7}{'port mean':>11}  port range")
        for name, table in corners.items():
            if clock not in table:
                fail(f"no arrival of {clock} at {name}")
            entry = table[clock]
            lines.append(f"{'#   ' + name:<20}{entry['mean']:>6.3f}{entry['early']:>7.3f}{entry['late']:>7.3f}"
                         f"{entry['port']:>11.3f}  {entry['low']:.3f} to {entry['high']:.3f},"
                         f" {entry['count']} registers")
        entry = corners[corner][clock]
        lines.append(f"create_clock -name {clock}_io {clocks[clock]['create']}")
        lines.append(f"set_clock_latency -min {entry['early']:.3f} [get_clocks {clock}_io]")
        lines.append(f"set_clock_latency -max {entry['late']:.3f} [get_clocks {clock}_io]")
        for uncertainty in clocks[clock]["uncertainty"]:
            lines.append(f"set_clock_uncertainty {uncertainty} [get_clocks {clock}_io]")
    return lines


def widen(line, budgeted):
    """An exception on a clock covers its virtual copy too."""
    if not line.startswith(EXCEPTIONS):
        return line

    def names(match):
        found = []
        for name in match.group(1).strip("{}").split():
            found.append(name)
            if name in budgeted:
                found.append(f"{name}_io")
        if len(found) == 1:
            return f"[get_clocks {found[0]}]"
        return f"[get_clocks {{{' '.join(found)}}}]"

    return CLOCK_LIST.sub(names, line)


def substitute(line, arrivals, objects):
    for name, clock in arrivals.items():
        line = line.replace(f"{{*}}${name}", f"-clock {clock}_io")
    for name in sorted(objects, key=len, reverse=True):
        line = re.sub(rf"\${name}\b", lambda _: objects[name], line)
    return line


def main():
    parser = argparse.ArgumentParser(description="Write one mode's hand-off SDC from the block's SDC.")
    parser.add_argument("--sdc", required=True, help="the block's SDC of this mode")
    parser.add_argument("--arrivals", action="append", required=True, metavar="CORNER=FILE",
                        help="clock arrivals measured at one corner; the first sets the latency")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    sections = read_sections(arguments.sdc)
    corners = read_arrivals(arguments.arrivals)
    corner = next(iter(corners))
    clocks = clock_settings(sections)

    arrivals = {}
    objects = {}
    library_cells = {}
    for _, lines in sections:
        for _, line in lines:
            for pattern, table in ((ARRIVAL, arrivals), (OBJECTS, objects), (LIBRARY_CELLS, library_cells)):
                match = pattern.match(line)
                if match:
                    table[match.group(1)] = match.group(2)
    budgeted = list(dict.fromkeys(arrivals.values()))

    output = [
        f"# Generated by flow/handoff_sdc.py from {arguments.sdc} and the clock arrivals that",
        "# make handoff measures on the release layout. Edit the block's SDC, not this file.",
        "",
    ]
    derates = []
    for heading, lines in sections:
        body = []
        for number, line in lines:
            if line.strip() == f"source {HELPER}":
                continue
            if line.startswith("source "):
                fail(f"{arguments.sdc}:{number}: sources another file")
            if ARRIVAL.match(line) or OBJECTS.match(line) or LIBRARY_CELLS.match(line):
                continue
            if line.startswith("#") or not line.strip():
                body.append(line)
                continue
            if heading == "DERATES":
                derates.append(substitute(line, arrivals, {**objects, **library_cells}))
                continue
            line = widen(substitute(line, arrivals, objects), budgeted)
            if "$" in line:
                fail(f"{arguments.sdc}:{number}: a variable is left in '{line}'")
            body.append(line)

        # The Liberty views carry the derates, and the top level must not add them a second time.
        if heading == "DERATES":
            output.append("# DERATES")
            output.append("# The block's Liberty views already carry its derates, so they are not set here. A timing")
            output.append("# run of the netlist with its SPEF adds them:")
            output.extend(f"#   {line}" for line in derates)
            output.append("")
            continue
        if heading:
            output.append(f"# {heading}")
        output.extend(body)
        if heading == "CLOCKS" and budgeted:
            while not output[-1]:
                output.pop()
            output.append("")
            output.extend(port_clocks(clocks, budgeted, corners, corner))
            output.append("")

    while not output[-1]:
        output.pop()
    if not derates:
        fail(f"{arguments.sdc} has no DERATES section")

    for number, line in enumerate(output, 1):
        if not line.startswith("#") and (INNER_OBJECTS.search(line) or HELPER in line):
            fail(f"{arguments.output}:{number}: names an object inside the block: '{line}'")

    with open(arguments.output, "w") as sdc:
        sdc.write("\n".join(output) + "\n")


if __name__ == "__main__":
    main()
