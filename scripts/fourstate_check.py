#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

CONTROL_OUTPUTS = ("rec_valid", "reg_ack", "scan_out")
SETTLE_CYCLES = 4                      # core cycles after rst_core_n rises, for the reset synchronizer

MONITOR = """`timescale 1ns/1ps
// Four-state monitor: no control output of the block may be unknown after reset.
module cgp_xcheck_tb;

  {bench} bench ();

  int checked = 0;
  int unknown [{count}];
  bit armed = 1'b0;

  initial begin
    @(posedge bench.dut.rst_core_n);
    repeat ({settle}) @(posedge bench.dut.clk_core);
    armed = 1'b1;
  end

  always @(negedge bench.dut.clk_core) begin
    if (armed) begin
      checked++;
{checks}
    end
  end

  final
    $display("FOURSTATE %0d cycles checked, unknown{summary_format}", checked, {summary_values});

endmodule
"""

CHECK = """      if ($isunknown(bench.dut.{name})) begin
        unknown[{index}]++;
        if (unknown[{index}] <= 4)
          $display("UNKNOWN {name} %b at %0.0f ns", bench.dut.{name}, $realtime);
      end"""


# PREPARE

def prepare(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    bench = design["bench"]
    if arguments.netlist:
        sources = [arguments.netlist]
    else:
        sources = design["files"]
    os.makedirs(arguments.output_dir, exist_ok=True)
    monitor = os.path.join(arguments.output_dir, "cgp_xcheck_tb.sv")
    with open(monitor, "w") as output:
        output.write(MONITOR.format(
            bench=bench["top"],
            count=len(CONTROL_OUTPUTS),
            settle=SETTLE_CYCLES,
            checks="\n".join(CHECK.format(name=name, index=index) for index, name in enumerate(CONTROL_OUTPUTS)),
            summary_format=",".join(" %s %%0d" % name for name in CONTROL_OUTPUTS),
            summary_values=", ".join("unknown[%d]" % index for index in range(len(CONTROL_OUTPUTS)))))
    files = arguments.cells + arguments.models + sources + bench["files"] + [monitor]
    missing = [path for path in files if not os.path.exists(path)]
    if missing:
        print("FOURSTATE ERROR missing %s" % ", ".join(missing))
        return 2
    with open(os.path.join(arguments.output_dir, "files.f"), "w") as output:
        output.write("\n".join(files) + "\n")
    return 0


# JUDGE

def judge_log(path):
    result = {"checked": None, "unknown": {}, "first": {}, "bench": "no verdict"}
    summary_pattern = re.compile(r"FOURSTATE (\d+) cycles checked, unknown (.*)$")
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        result["error"] = error.strerror
        return result
    with handle:
        for line in handle:
            summary = summary_pattern.match(line.strip())
            unknown = re.match(r"UNKNOWN (\w+) (\S+) at (\d+) ns", line)
            if summary:
                result["checked"] = int(summary.group(1))
                for item in summary.group(2).split(","):
                    name, count = item.split()
                    result["unknown"][name] = int(count)
            elif unknown and unknown.group(1) not in result["first"]:
                result["first"][unknown.group(1)] = "%s at %s ns" % (unknown.group(2), unknown.group(3))
            elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
                result["bench"] = line.strip()
    if result["checked"] is not None and sorted(result["unknown"]) != sorted(CONTROL_OUTPUTS):
        result["checked"] = None
    return result


def judge(arguments):
    rows = []
    failed = []
    for item in arguments.run:
        name, _, path = item.partition("=")
        result = judge_log(path)
        problems = []
        if "error" in result:
            problems.append("no log (%s)" % result["error"])
        elif result["checked"] is None:
            problems.append("the run did not finish")
        elif result["checked"] == 0:
            problems.append("no cycle after reset was checked")
        elif any(result["unknown"].values()):
            problems.append("unknown " + ", ".join(output for output in CONTROL_OUTPUTS if result["unknown"][output]))
        if problems:
            failed.append(name)
        counts = [str(result["unknown"].get(output, "")) for output in CONTROL_OUTPUTS]
        rows.append([name, "" if result["checked"] is None else str(result["checked"])] + counts
                    + [result["bench"], "miss: " + ", ".join(problems) if problems else "met"])

    header = ["design", "cycles"] + ["%s unknown" % output for output in CONTROL_OUTPUTS] + ["bench", "result"]
    widths = [max(len(line[i]) for line in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for line in rows:
        print("  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip())
    print(rule)
    print("Cycles are falling clk_core edges from %d cycles after rst_core_n first rises." % SETTLE_CYCLES)
    for item in arguments.run:
        name, _, path = item.partition("=")
        for output, first in judge_log(path)["first"].items():
            print("%s: %s first unknown, %s" % (name, output, first))
    print("FOURSTATE %s" % ("FAIL (%s)" % ", ".join(failed) if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Four-state check of the control outputs after reset.")
    commands = parser.add_subparsers(dest="command", required=True)
    setup = commands.add_parser("prepare", help="write the monitor and the file list")
    setup.add_argument("--design", required=True, help="design.json")
    setup.add_argument("--netlist", help="a netlist in place of the RTL")
    setup.add_argument("--cells", nargs="*", default=[], help="the kit's cell models")
    setup.add_argument("--models", nargs="*", default=[], help="SRAM models")
    setup.add_argument("--output-dir", required=True)
    verdict = commands.add_parser("judge", help="read the simulation logs")
    verdict.add_argument("--run", action="append", required=True, help="NAME=LOG")
    arguments = parser.parse_args()
    return prepare(arguments) if arguments.command == "prepare" else judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
