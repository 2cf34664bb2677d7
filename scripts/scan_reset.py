#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from scan_chains import CHAINS, SCAN_FLOP, Broken, next_elements, print_table, read_def

# Reset level of each kit flop function, scan or not. A flop with both a set and a reset pin has no single
# level and stops the script.
RESET_LEVEL = {"RESET_B": "0", "SET_B": "1"}
FLOP = re.compile(r"^s?e?df\w*$")
CELL = re.compile(r"^\s*sky130_fd_sc_hd__(\w+?)_\d+\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
TIED_OFF = re.compile(r"^1'[bh]1$")
SETTINGS_MODULE = "u_regs"


# LAYOUT CHAINS
# Each flop gets the parity of the inversions between its stored bit and scan_out: a chain entered from Q_N,
# and every inverter on the way, including those behind later flops.

def trace_positions(chain, masters, pins, nets, terminal_net):
    scan_in = "scan_in[%d]" % chain
    scan_out = "scan_out[%d]" % chain
    if scan_in not in pins or scan_out not in pins:
        raise Broken("chain %d: the DEF has no %s or %s pin" % (chain, scan_in, scan_out))
    net = pins[scan_in]
    flops = []
    after = []
    while True:
        found = next_elements(net, masters, nets, terminal_net, scan_out)
        if len(found) != 1:
            names = ", ".join(name for _, name, _ in found) or "nothing"
            raise Broken("chain %d: element %d feeds %s" % (chain, len(flops), names))
        kind, name, inverted = found[0]
        if flops:
            after[-1] += inverted
        if kind == "out":
            break
        if name in flops:
            raise Broken("chain %d: %s is reached twice" % (chain, name))
        flops.append(name)
        after.append(0)
        net = terminal_net.get((name, "Q"))
        if net is None:
            net = terminal_net.get((name, "Q_N"))
            after[-1] += 1
        if net is None:
            raise Broken("chain %d: %s drives no net" % (chain, name))
    parity = []
    total = 0
    for count in reversed(after):
        total += count
        parity.append(total % 2)
    parity.reverse()
    return [(flop.replace("\\", ""), masters[flop], inverted) for flop, inverted in zip(flops, parity)]


# SYNTHESIS RESET LEVELS
# Read from the netlist before scan insertion, by cell function and reset pin. A reset pin tied inactive
# counts as no reset.

def read_synthesis(path):
    with open(path) as handle:
        text = handle.read()
    levels = {}
    for match in CELL.finditer(text):
        function, instance, connections = match.groups()
        if not FLOP.match(function):
            continue
        pins = dict(PIN.findall(connections))
        used = [pin for pin in RESET_LEVEL if pin in pins and not TIED_OFF.match(pins[pin])]
        if len(used) > 1:
            raise Broken("%s (%s) has both a set and a reset" % (instance, function))
        levels[instance.lstrip("\\")] = RESET_LEVEL[used[0]] if used else "-"
    if not levels:
        raise Broken("%s holds no flop" % path)
    return levels


def layout_level(master):
    kind = re.search(r"__s?e?df([rsxb])", master)
    return {"r": "0", "s": "1", "x": "-"}.get(kind.group(1)) if kind else None


# REGISTER TABLE
# The reset column of the register map in the interface notes. A field is checked where its bits are held
# in flops named after it in the register block, which holds every setting.

def read_register_table(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    try:
        start = next(index for index, line in enumerate(lines)
                     if line.strip() == "Register map" and set(lines[index + 1].strip()) == {"-"})
        table = next(index for index in range(start, len(lines)) if lines[index].startswith(".. list-table::"))
    except StopIteration:
        raise Broken("%s has no register map table" % path)
    rows = []
    for line in lines[table + 1:]:
        if line and not line[0].isspace():
            break
        item = re.match(r"^\s+(\* )?- ?(.*)$", line)
        if not item:
            if rows and rows[-1] and line.strip():
                rows[-1][-1] += " " + line.strip()
            continue
        if item.group(1):
            rows.append([])
        if rows:
            rows[-1].append(item.group(2).strip())
    header = rows.pop(0) if rows else []
    if header[:4] != ["addr", "name", "bits", "reset"]:
        raise Broken("%s: the register map's columns are %s" % (path, ", ".join(header)))
    registers = []
    for row in rows:
        name = row[1].strip("`")
        bits = re.match(r"^(\d+):(\d+)$", row[2])
        value = parse_value(row[3], int(bits.group(1)) - int(bits.group(2)) + 1) if bits else None
        registers.append((name, bits, value))
    return registers


def parse_value(text, width):
    try:
        value = int(text.replace(",", ""), 0)
    except ValueError:
        return None
    if value < 0:
        value += 1 << width
    return value if 0 <= value < (1 << width) else None


def register_bits(name, bits, chain_position):
    low = int(bits.group(2))
    high = int(bits.group(1))
    stem = "%s.%s_q" % (SETTINGS_MODULE, name.lower())
    found = {}
    for flop, place in chain_position.items():
        base = flop.split("$", 1)[0]
        if base == stem and high == low:
            found[0] = place
            continue
        index = re.match(re.escape(stem) + r"\[(\d+)\]$", base)
        if index:
            found[int(index.group(1)) - low] = place
    return found, high - low + 1


# EXPECTATIONS

def expect_command(arguments):
    overrides = {}
    for text in arguments.expect:
        name, _, value = text.partition("=")
        try:
            overrides[name] = int(value, 0)
        except ValueError:
            print("SCAN RESET ERROR --expect %s is not NAME=VALUE" % text)
            return 2
    try:
        masters, pins, nets, terminal_net = read_def(arguments.def_path)
        chains = [trace_positions(chain, masters, pins, nets, terminal_net) for chain in range(CHAINS)]
        levels = read_synthesis(arguments.synthesis)
        registers = read_register_table(arguments.registers)
    except (Broken, OSError) as error:
        print("SCAN RESET ERROR %s" % error)
        return 2

    lines = []
    rows = []
    chain_position = {}
    unmatched = []
    differing = []
    for chain, flops in enumerate(chains):
        counts = collections.Counter()
        lines.append("chain %d %d" % (chain, len(flops)))
        for position, (flop, master, inverted) in enumerate(flops):
            level = levels.get(flop)
            if level is None:
                unmatched.append(flop)
                continue
            if layout_level(master) != level:
                differing.append("%s (%s)" % (flop, master))
            counts[level] += 1
            chain_position[flop] = (chain, position, level)
            lines.append("flop %d %d %s %d %s" % (chain, position, level, inverted, flop))
        rows.append([str(chain), str(len(flops)), str(counts["0"]), str(counts["1"]), str(counts["-"])])
    print_table(["chain", "flops", "reset to 0", "set to 1", "no reset"], rows)

    if unmatched:
        print("SCAN RESET ERROR %d chain flops are not in the synthesis netlist, such as %s"
              % (len(unmatched), unmatched[0]))
        return 2

    # A flop on no chain would go unchecked.
    off_chain = sorted(name.replace("\\", "") for name, master in masters.items()
                       if SCAN_FLOP.search(master) and name.replace("\\", "") not in chain_position)
    synthesis_only = sorted(set(levels) - set(chain_position))
    if off_chain or synthesis_only:
        example = (off_chain + synthesis_only)[0]
        print("SCAN RESET ERROR %d scan flops of the layout and %d flops of the synthesis netlist are on no chain, "
              "such as %s" % (len(off_chain), len(synthesis_only), example))
        return 2

    # The bench shows these as mismatches, so they are only listed here.
    if differing:
        print("Layout and synthesis differ in the reset of %d flops, such as %s" % (len(differing), differing[0]))

    # Register fields, with the synthesis levels beside the table's value for the log.
    table_rows = []
    skipped = []
    for name, bits, value in registers:
        if bits is None or value is None:
            skipped.append(name)
            continue
        found, width = register_bits(name, bits, chain_position)
        if not found:
            skipped.append(name)
            continue
        if len(found) != width:
            print("SCAN RESET ERROR %s: %d of its %d bits are on a chain" % (name, len(found), width))
            return 2
        expected = overrides.pop(name, value)
        synthesized = "".join(found[bit][2] for bit in reversed(range(width)))
        lines.append("register %s %d %x" % (name, width, expected))
        for bit in range(width):
            lines.append("field %s %d %d %d" % (name, bit, found[bit][0], found[bit][1]))
        source = "table" if expected == value else "given"
        table_rows.append([name, "0x%0*x" % ((width + 3) // 4, value), "0x%0*x" % ((width + 3) // 4, expected),
                           source, format_levels(synthesized)])
    print_table(["register", "table reset", "expected", "from", "synthesis levels"], table_rows)
    print("Not held in settings flops: %s" % ", ".join(skipped))
    if overrides:
        print("SCAN RESET ERROR no checked register is named %s" % ", ".join(overrides))
        return 2
    if not any(row[0] == "EDGE_THRESHOLD" for row in table_rows):
        print("SCAN RESET ERROR EDGE_THRESHOLD is not on a chain")
        return 2

    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n")
    print("Expectations: %d flops on %d chains, %d registers" % (len(chain_position), CHAINS, len(table_rows)))
    return 0


def format_levels(levels):
    if "-" in levels:
        return "no reset in " + levels
    return "0x%0*x" % ((len(levels) + 3) // 4, int(levels, 2))


# UNLOAD RESULT

def judge_command(arguments):
    lengths = {}
    with_reset = collections.Counter()
    registers = {}
    try:
        with open(arguments.expected) as handle:
            for line in handle:
                words = line.split()
                if words[0] == "chain":
                    lengths[int(words[1])] = int(words[2])
                elif words[0] == "flop" and words[3] != "-":
                    with_reset[int(words[1])] += 1
                elif words[0] == "register":
                    registers[words[1]] = (int(words[2]), int(words[3], 16))
        with open(arguments.log, errors="replace") as handle:
            log = handle.read().splitlines()
    except (OSError, IndexError, ValueError) as error:
        print("SCAN RESET ERROR %s" % error)
        return 2

    summary = {}
    unloaded = {}
    figure = None
    verdict = None
    exit_code = None
    for line in log:
        chain = re.match(r"chain (\d+): (\d+) flops, (\d+) compared, (\d+) without reset, (\d+) mismatches$", line)
        register = re.match(r"register (\w+): unloaded 0x(\S+), expected 0x(\S+)$", line)
        if chain:
            summary[int(chain.group(1))] = [int(value) for value in chain.groups()[1:]]
        elif register:
            unloaded[register.group(1)] = register.group(2)
        elif line.startswith("FIGURE edge_threshold_unload "):
            figure = line.split()[2]
        elif line.startswith("SCAN RESET PASS") or line.startswith("SCAN RESET FAIL"):
            verdict = line.strip()
        elif line.startswith("simulator exit "):
            exit_code = line.split()[2]

    rows = []
    failed = []
    for chain in range(CHAINS):
        if chain not in summary:
            rows.append([str(chain), "", "", "", "", "miss: no result"])
            failed.append("chain %d" % chain)
            continue
        flops, compared, without, mismatches = summary[chain]
        problems = []
        if flops != lengths.get(chain) or compared != with_reset[chain] or compared + without != flops:
            problems.append("counts differ from the expectations")
        if compared == 0:
            problems.append("nothing compared")
        if mismatches:
            problems.append("%d mismatches" % mismatches)
        if problems:
            failed.append("chain %d" % chain)
        rows.append([str(chain), str(flops), str(compared), str(without), str(mismatches),
                     "miss: " + ", ".join(problems) if problems else "met"])
    print_table(["chain", "flops", "compared", "no reset", "mismatches", "result"], rows)

    rows = []
    for name, (width, expected) in registers.items():
        seen = unloaded.get(name)
        try:
            match = seen is not None and int(seen, 16) == expected
        except ValueError:
            match = False
        if not match:
            failed.append(name)
        rows.append([name, "0x" + seen if seen else "none", "0x%0*x" % ((width + 3) // 4, expected), "met" if match else "miss"])
    print_table(["register", "unloaded", "expected", "result"], rows)

    threshold = registers.get("EDGE_THRESHOLD", (0, None))[1]
    if figure is None:
        failed.append("no EDGE_THRESHOLD figure")
    elif not re.match(r"^0x[0-9a-f]+$", figure) or int(figure, 16) != threshold:
        failed.append("EDGE_THRESHOLD figure %s" % figure)
    if verdict != "SCAN RESET PASS":
        failed.append("bench verdict: %s" % (verdict or "none"))
    if exit_code != "0":
        failed.append("simulator exit %s" % (exit_code or "missing") + (", time-out" if exit_code == "124" else ""))
    if failed:
        print("SCAN RESET FAIL: %s" % "; ".join(failed))
        return 1
    print("SCAN RESET PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Reset values of every scan flop, and the unload result.")
    commands = parser.add_subparsers(dest="command", required=True)
    expecting = commands.add_parser("expect", help="write the unload bench's expectations")
    expecting.add_argument("--def", dest="def_path", required=True, help="layout with the stitched chains")
    expecting.add_argument("--synthesis", required=True, help="netlist before scan insertion")
    expecting.add_argument("--registers", required=True, help="interface notes with the register map")
    expecting.add_argument("--expect", action="append", default=[], metavar="NAME=VALUE",
                           help="a register's unload value in place of the table's reset value")
    expecting.add_argument("--output", required=True)
    judging = commands.add_parser("judge", help="read the unload bench's log")
    judging.add_argument("--log", required=True)
    judging.add_argument("--expected", required=True)
    arguments = parser.parse_args()
    return expect_command(arguments) if arguments.command == "expect" else judge_command(arguments)


if __name__ == "__main__":
    sys.exit(main())
