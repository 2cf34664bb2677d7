#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

RATIO_MAX = 0.15
ANNOTATION_MIN = 0.95
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")

HARNESS = """`timescale 1ns/1ps
// Activity window: the block's pins are written to a VCD between two times of a bench run.
module cgp_power_tb;

  {bench} bench ();

  real from_ns;
  real to_ns;
  string path;

  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", path)) begin
      #(from_ns);
      $dumpfile(path);
      $dumpvars(2, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("WINDOW dumped %0.0f %0.0f", from_ns, to_ns);
      $finish;
    end
  end

  // Camera 0 line starts mark the sustained part of a run.
  always @(posedge bench.dut.clk_cam)
    if (bench.dut.cam0_valid === 1'b1 && bench.dut.cam0_line_start === 1'b1)
      $display("WINDOW line_start %0.0f", $realtime);

endmodule
"""


class Unreadable(Exception):
    pass


# PREPARE

def prepare(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    for run in arguments.run:
        if run not in bench["plusargs"]:
            raise Unreadable("run %r is not one of the bench's runs in %s" % (run, arguments.design))
    os.makedirs(arguments.output_dir, exist_ok=True)
    harness = os.path.join(arguments.output_dir, "cgp_power_tb.sv")
    with open(harness, "w") as output:
        output.write(HARNESS.format(bench=bench["top"]))
    files = arguments.cells + arguments.models + [arguments.netlist] + bench["files"] + [harness]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        raise Unreadable("missing %s" % ", ".join(missing))
    with open(os.path.join(arguments.output_dir, "files.f"), "w") as output:
        output.write("\n".join(files) + "\n")


# WINDOW
# The idle run marks its own window. For the sustained run we take whole
# lines of camera 0 well past the extractors' warm-up, so that every unit
# works on a line.

def read_run(path):
    figures = {}
    line_starts = []
    verdict = None
    dumped = None
    with open(path, errors="replace") as handle:
        for line in handle:
            figure = re.match(r"FIGURE (\w+) (-?[\d.]+)\s*$", line)
            start = re.match(r"WINDOW line_start (\d+)\s*$", line)
            window = re.match(r"WINDOW dumped (\d+) (\d+)\s*$", line)
            if figure:
                figures[figure.group(1)] = float(figure.group(2))
            elif start:
                line_starts.append(int(start.group(1)))
            elif window:
                dumped = (int(window.group(1)), int(window.group(2)))
            elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                verdict = line.strip()
    return figures, line_starts, verdict, dumped


def window(arguments):
    figures, line_starts, verdict, _ = read_run(arguments.log)
    if verdict != "BENCH PASS":
        raise Unreadable("%s: the run did not pass (%s)" % (arguments.log, verdict or "no verdict"))
    if arguments.kind == "idle":
        if "idle_start_ns" not in figures or "idle_end_ns" not in figures:
            raise Unreadable("%s: no FIGURE idle_start_ns and idle_end_ns" % arguments.log)
        start, end = figures["idle_start_ns"], figures["idle_end_ns"]
    else:
        last = arguments.first_line + arguments.lines
        if len(line_starts) <= last:
            raise Unreadable("%s: %d line starts, %d needed" % (arguments.log, len(line_starts), last + 1))
        start, end = line_starts[arguments.first_line], line_starts[last]
    if end <= start:
        raise Unreadable("%s: empty window %s to %s ns" % (arguments.log, start, end))
    with open(arguments.output, "w") as output:
        output.write("+dump_from_ns=%d +dump_to_ns=%d\n" % (start, end))
    print("Window of %s: %d to %d ns" % (arguments.kind, start, end))


# TABLE

def read_power(path):
    groups = {}
    info = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in GROUPS and len(words) >= 5:
                groups[words[0]] = float(words[4])
            elif words and words[0] in ("def", "vcd", "parasitics"):
                info[words[0]] = line.split(None, 1)[1].strip()
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise Unreadable("%s: no %s row" % (path, ", ".join(missing)))
    with open(path + ".annotation") as handle:
        counts = dict(re.findall(r"^(vcd|unannotated)\s+(\d+)\s*$", handle.read(), re.M))
    if "unannotated" not in counts:
        raise Unreadable("%s.annotation: no pin counts" % path)
    annotated, unannotated = int(counts.get("vcd", 0)), int(counts["unannotated"])
    share = annotated / float(annotated + unannotated) if annotated + unannotated else 0.0
    return groups, info, share


# GROUPS
# Each cell falls into the first group whose pattern matches its name and
# master. Trunk drivers are split into their own power and the switching of
# the wire and pins that they drive.
CLOCK_MASTER = r"__(clk)?(buf|inv|dlybuf4s\d+|dlygate4sd\d+)_"
CELL_GROUPS = (
    ("macros, left out", r"", r"^sky130_sram_"),
    ("root selects", r"^u_clk_(core|cam)_mux[./]", None),
    ("trunk", r"^clk_(trunk|tap)_", None),
    ("padding", r"^clk_pad_", None),
    ("regional gates", r"^u_gate_", None),
    ("always-on distribution", r"(_aon_|clk_leaf_|_cam[0-3]|camcentre)", CLOCK_MASTER),
    ("gated distribution", r"^(clk|clkbuf|clkinv|clknet)", CLOCK_MASTER),
    ("leaf gates", r"", r"__s?dlclkp_"),
    ("registers", r"", r"__s?e?df|__dl[a-z]*_"),
    ("other logic", r"", r""),
)


def read_cells(path):
    groups = {name: [0, 0.0, 0.0, 0.0] for name, _, _ in CELL_GROUPS}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["cell", "master", "internal", "switching", "leakage"]:
            raise Unreadable("%s: unexpected header %s" % (path, header))
        for number, line in enumerate(handle, 2):
            words = line.split("\t")
            if len(words) != 5:
                raise Unreadable("%s:%d: unparsed line" % (path, number))
            name, master = words[0], words[1]
            internal, switching, leakage = (float(word) for word in words[2:])
            for group, name_pattern, master_pattern in CELL_GROUPS:
                if re.search(name_pattern, name) and (master_pattern is None or re.search(master_pattern, master)):
                    figures = groups[group]
                    figures[0] += 1
                    figures[1] += internal
                    figures[2] += switching
                    figures[3] += leakage
                    break
    return groups


def group_table(kinds):
    header = ["group", "cells"] + ["%s %s" % (kind, column) for kind in ("idle", "workload")
                                   for column in ("internal", "switching", "leakage")]
    body = []
    for group, _, _ in CELL_GROUPS:
        idle, full = kinds["idle"][group], kinds["full"][group]
        body.append([group, "%d" % idle[0]] + ["%.3f" % (1000 * value) for value in idle[1:] + full[1:]])
    cell_groups = [group for group, _, _ in CELL_GROUPS if not group.endswith("left out")]
    totals = ["standard cells", "%d" % sum(kinds["idle"][group][0] for group in cell_groups)]
    for kind in ("idle", "full"):
        for column in range(1, 4):
            totals.append("%.3f" % (1000 * sum(kinds[kind][group][column] for group in cell_groups)))
    body.append(totals)
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body[:-1]]
    lines += [rule.replace("=", "-"), "  ".join(text.ljust(width) for text, width in zip(body[-1], widths)).rstrip(), rule]
    return lines


def table(arguments):
    rows = []
    results = {}
    for kind, power_path, log_path, window_path in (("idle", arguments.idle, arguments.idle_log, arguments.idle_window),
                                                     ("full", arguments.full, arguments.full_log, arguments.full_window)):
        groups, info, share = read_power(power_path)
        _, _, _, dumped = read_run(log_path)
        with open(window_path) as handle:
            wanted = tuple(int(value) for value in re.findall(r"=(\d+)", handle.read()))
        if dumped is None or dumped != wanted:
            raise Unreadable("%s: the dump did not cover the window %s" % (log_path, wanted))
        cells = groups["Total"] - groups["Macro"] - groups["Pad"]
        results[kind] = cells
        rows.append((kind, dumped, groups, cells, share, info))

    ratio = results["idle"] / results["full"] if results["full"] > 0 else float("inf")
    problems = []
    for kind, _, _, _, share, _ in rows:
        if share < ANNOTATION_MIN:
            problems.append("%s run annotates %.1f%% of the pins" % (kind, 100 * share))
    if ratio > RATIO_MAX:
        problems.append("ratio %.1f%% over %.0f%%" % (100 * ratio, 100 * RATIO_MAX))

    header = ["run", "window (us)", "sequential", "combinational", "clock", "standard cells", "macros, left out",
              "pins annotated"]
    body = []
    for kind, dumped, groups, cells, share, _ in rows:
        body.append([{"idle": "idle", "full": "workload"}[kind],
                     "%.1f to %.1f" % (dumped[0] / 1000.0, dumped[1] / 1000.0),
                     "%.2f" % (1000 * groups["Sequential"]), "%.2f" % (1000 * groups["Combinational"]),
                     "%.2f" % (1000 * groups["Clock"]), "%.2f" % (1000 * cells), "%.2f" % (1000 * groups["Macro"]),
                     "%.1f%%" % (100 * share)])
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    info = rows[0][5]
    notes = [
        "Power in mW at %s from %s, parasitics %s." % (arguments.corner, info.get("def", "?"), info.get("parasitics", "?")),
        "Idle to full load, standard cells alone: %.1f%%, target at most %.0f%%." % (100 * ratio, 100 * RATIO_MAX),
    ]
    kinds = {"idle": read_cells(arguments.idle + ".cells"), "full": read_cells(arguments.full + ".cells")}
    groups_lines = group_table(kinds)
    notes.append("Power by group in mW; trunk drivers' switching is the power of the trunk wire and the pins on it.")
    with open(arguments.output, "w") as output:
        output.write("\n".join(lines) + "\n\n" + "\n".join(notes[:2]) + "\n\n" + "\n".join(groups_lines) + "\n\n"
                     + notes[2] + "\n")
    print("\n".join(lines))
    print("\n".join(notes[:2]))
    print("\n".join(groups_lines))
    print(notes[2])
    for problem in problems:
        print("POWER RATIO ERROR %s" % problem)
    print("POWER RATIO %s" % ("FAIL" if problems else "PASS"))
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description="Idle-to-full power ratio of the standard cells.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the activity harness and the file list")
    setup.add_argument("--design", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--run", action="append", default=[], help="plusargs of a run, as design.json gives them")
    setup.add_argument("--cells", nargs="*", default=[])
    setup.add_argument("--models", nargs="*", default=[])
    setup.add_argument("--output-dir", required=True)
    span = commands.add_parser("window", help="the window of a run, from its first pass")
    span.add_argument("--kind", choices=("idle", "full"), required=True)
    span.add_argument("--log", required=True)
    span.add_argument("--first-line", type=int, default=8)
    span.add_argument("--lines", type=int, default=8)
    span.add_argument("--output", required=True)
    ratio = commands.add_parser("table", help="the ratio from the two power reports")
    for kind in ("idle", "full"):
        ratio.add_argument("--%s" % kind, required=True, help="power report")
        ratio.add_argument("--%s-log" % kind, required=True, help="log of the dumping pass")
        ratio.add_argument("--%s-window" % kind, required=True, help="window file")
    ratio.add_argument("--corner", required=True)
    ratio.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        if arguments.command == "window":
            window(arguments)
            return 0
        return table(arguments)
    except (Unreadable, OSError, ValueError, KeyError) as error:
        print("POWER RATIO ERROR %s" % error)
        return 2


if __name__ == "__main__":
    sys.exit(main())
