#!/usr/bin/env python3
import argparse
import collections
import re
import sys

CHAINS = 8
BUFFER = re.compile(r"__(clk)?(buf|dlygate|dlymetal|clkdlybuf)\w*_\d+$")
INVERTER = re.compile(r"__(clk)?inv_\d+$")
SCAN_FLOP = re.compile(r"__sdf\w*_\d+$")


class Broken(Exception):
    pass


# DEF

def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    if not match:
        raise Broken("the DEF has no %s section" % name)
    return [item.strip() for item in match.group(1).split(";") if item.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    masters = {}
    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        masters[words[1]] = words[2]
    pins = {}
    for statement in section(text, "PINS"):
        words = statement.split()
        net = re.search(r"\+\s+NET\s+(\S+)", statement)
        if net:
            pins[words[1]] = net.group(1)
    nets = {}
    terminal_net = {}
    for statement in section(text, "NETS"):
        head = statement.split("+", 1)[0]
        name = head.split()[1]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        nets[name] = connections
        for instance, pin in connections:
            terminal_net[(instance, pin)] = name
    return masters, pins, nets, terminal_net


# TRACE
# From a net, the next chain element is the scan input (SCD) of a flop, or the
# chain's scan_out pin, reached through buffers and inverters only.

def next_elements(net, masters, nets, terminal_net, scan_out_pin):
    found = []
    queue = [(net, 0)]
    seen = set()
    while queue:
        current, inversions = queue.pop()
        if current in seen:
            continue
        seen.add(current)
        for instance, pin in nets.get(current, []):
            if instance == "PIN":
                if pin == scan_out_pin:
                    found.append(("out", pin, inversions))
                continue
            master = masters.get(instance, "")
            if pin == "SCD" and SCAN_FLOP.search(master):
                found.append(("flop", instance, inversions))
            elif pin == "A" and (BUFFER.search(master) or INVERTER.search(master)):
                output = terminal_net.get((instance, "X" if BUFFER.search(master) else "Y"))
                if output:
                    queue.append((output, inversions + (1 if INVERTER.search(master) else 0)))
    return found


def trace(chain, masters, pins, nets, terminal_net):
    scan_in = "scan_in[%d]" % chain
    scan_out = "scan_out[%d]" % chain
    if scan_in not in pins or scan_out not in pins:
        raise Broken("chain %d: the DEF has no %s or %s pin" % (chain, scan_in, scan_out))
    net = pins[scan_in]
    flops = []
    inversions = 0
    while True:
        found = next_elements(net, masters, nets, terminal_net, scan_out)
        if len(found) != 1:
            where = "flop %d (%s)" % (len(flops), flops[-1]) if flops else scan_in
            names = ", ".join(name for _, name, _ in found) or "nothing"
            raise Broken("chain %d: %s feeds %s" % (chain, where, names))
        kind, name, inverted = found[0]
        inversions += inverted
        if kind == "out":
            return flops, inversions % 2
        if name in flops:
            raise Broken("chain %d: %s is reached twice" % (chain, name))
        flops.append(name)
        output = terminal_net.get((name, "Q"))
        if output is None:
            output = terminal_net.get((name, "Q_N"))
            inversions += 1
        if output is None:
            raise Broken("chain %d: %s drives no net" % (chain, name))
        net = output


def trace_command(arguments):
    try:
        masters, pins, nets, terminal_net = read_def(arguments.def_path)
        chains = [trace(chain, masters, pins, nets, terminal_net) for chain in range(CHAINS)]
    except (Broken, OSError) as error:
        print("SCAN CHAINS ERROR %s" % error)
        return 2

    on_chain = collections.Counter(flop for flops, _ in chains for flop in flops)
    scan_flops = [name for name, master in masters.items() if SCAN_FLOP.search(master)]
    missing = [name for name in scan_flops if name not in on_chain]
    shared = [name for name, count in on_chain.items() if count > 1]

    rows = [[str(chain), str(len(flops)), "yes" if inverted else "no", flops[-1].replace("\\", "")]
            for chain, (flops, inverted) in enumerate(chains)]
    print_table(["chain", "flops", "inverted", "last flop"], rows)
    print("Scan flops: %d, on a chain: %d, on no chain: %d" % (len(scan_flops), len(on_chain), len(missing)))

    with open(arguments.plusargs, "w") as output:
        for chain, (flops, inverted) in enumerate(chains):
            output.write("+chain%d_length=%d +chain%d_inverted=%d\n" % (chain, len(flops), chain, inverted))

    problems = []
    if missing:
        problems.append("%d scan flops on no chain, such as %s" % (len(missing), missing[0]))
    if shared:
        problems.append("%d flops on more than one chain" % len(shared))
    if any(not flops for flops, _ in chains):
        problems.append("an empty chain")
    for problem in problems:
        print("SCAN CHAINS ERROR %s" % problem)
    return 1 if problems else 0


# SHIFT RESULT

def judge_command(arguments):
    summary = {}
    verdict = None
    try:
        with open(arguments.log, errors="replace") as handle:
            for line in handle:
                match = re.match(r"chain (\d+): (\d+) flops, (\d+) bits checked, (\d+) mismatches", line)
                if match:
                    summary[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                elif line.startswith("SCAN PASS") or line.startswith("SCAN FAIL"):
                    verdict = line.strip()
    except OSError as error:
        print("SCAN SHIFT ERROR %s: %s" % (arguments.log, error.strerror))
        return 2

    rows = []
    failed = []
    for chain in range(CHAINS):
        if chain not in summary:
            rows.append([str(chain), "", "", "", "miss: no result"])
            failed.append(chain)
            continue
        flops, checked, mismatches = summary[chain]
        problems = []
        if checked == 0:
            problems.append("nothing checked")
        if mismatches:
            problems.append("%d mismatches" % mismatches)
        if problems:
            failed.append(chain)
        rows.append([str(chain), str(flops), str(checked), str(mismatches),
                     "miss: " + ", ".join(problems) if problems else "met"])
    print_table(["chain", "flops", "bits checked", "mismatches", "result"], rows)
    if verdict is None:
        print("SCAN SHIFT ERROR the bench gave no verdict")
    ok = not failed and verdict == "SCAN PASS"
    print("SCAN SHIFT %s" % ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


def print_table(header, rows):
    widths = [max(len(line[i]) for line in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in rows:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)


def main():
    parser = argparse.ArgumentParser(description="Scan chains of a placed or routed DEF, and the shift result.")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace", help="trace the chains and write the bench's plusargs")
    tracing.add_argument("--def", dest="def_path", required=True)
    tracing.add_argument("--plusargs", required=True)
    judging = commands.add_parser("judge", help="read the shift bench's log")
    judging.add_argument("--log", required=True)
    arguments = parser.parse_args()
    return trace_command(arguments) if arguments.command == "trace" else judge_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
