#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
VERILATOR = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
             "--x-initial", "unique", "--x-assign", "unique", "-O1"]

CLEAR_WRITE = "assign clear_write = access & reg_write;"
DECODE = "count_clear[i] = clear_write & (reg_addr == ADDR_LINES_ACCEPTED + 8'(i));"
MAX_CLEAR = "assign max_line_cycles_clear = clear_write & (reg_addr == ADDR_MAX_LINE_CYCLES);"
GATE = "(|count_clear)),"
BRANCH = "if (count_clear[i]) begin"
CLEAR_VALUE = "count_q[i] <= {14'd0, increment[i]};"
ENABLE = "| max_line_cycles_clear | ~rst_n;"
NEXT_VALUE = "max_line_cycles_q <= (max_line_cycles_clear & ~candidate_valid_q) ? 16'd0 : candidate_q;"

# name, file, text that 0001 adds, its replacement
MUTANTS = [
    ("clear_write without reg_write", "cgp_regs.sv", CLEAR_WRITE, "assign clear_write = access;"),
    ("clear_write without access", "cgp_regs.sv", CLEAR_WRITE, "assign clear_write = reg_write;"),
    ("clear_write with or", "cgp_regs.sv", CLEAR_WRITE, "assign clear_write = access | reg_write;"),
    ("clear_write never", "cgp_regs.sv", CLEAR_WRITE, "assign clear_write = 1'b0;"),
    ("decode without address", "cgp_regs.sv", DECODE, "count_clear[i] = clear_write;"),
    ("decode without clear_write", "cgp_regs.sv", DECODE,
     "count_clear[i] = (reg_addr == ADDR_LINES_ACCEPTED + 8'(i));"),
    ("decode inverted compare", "cgp_regs.sv", DECODE,
     "count_clear[i] = clear_write & (reg_addr != ADDR_LINES_ACCEPTED + 8'(i));"),
    ("decode one address up", "cgp_regs.sv", DECODE,
     "count_clear[i] = clear_write & (reg_addr == ADDR_LINES_ACCEPTED + 8'(i) + 8'd1);"),
    ("decode one address down", "cgp_regs.sv", DECODE,
     "count_clear[i] = clear_write & (reg_addr == ADDR_LINE_NUMBER + 8'(i));"),
    ("decode index bit 0 lost", "cgp_regs.sv", DECODE,
     "count_clear[i] = clear_write & (reg_addr == ADDR_LINES_ACCEPTED + 8'(i & 6));"),
    ("decode index bit 1 lost", "cgp_regs.sv", DECODE,
     "count_clear[i] = clear_write & (reg_addr == ADDR_LINES_ACCEPTED + 8'(i & 5));"),
    ("decode index bit 2 lost", "cgp_regs.sv", DECODE,
     "count_clear[i] = clear_write & (reg_addr == ADDR_LINES_ACCEPTED + 8'(i & 3));"),
    ("decode stops before OVERRUNS", "cgp_regs.sv", DECODE,
     "count_clear[i] = clear_write & (i < 5) & (reg_addr == ADDR_LINES_ACCEPTED + 8'(i));"),
    ("MAX clear never", "cgp_regs.sv", MAX_CLEAR, "assign max_line_cycles_clear = 1'b0;"),
    ("MAX clear without address", "cgp_regs.sv", MAX_CLEAR, "assign max_line_cycles_clear = clear_write;"),
    ("MAX clear inverted compare", "cgp_regs.sv", MAX_CLEAR,
     "assign max_line_cycles_clear = clear_write & (reg_addr != ADDR_MAX_LINE_CYCLES);"),
    ("MAX clear on OVERRUNS", "cgp_regs.sv", MAX_CLEAR,
     "assign max_line_cycles_clear = clear_write & (reg_addr == ADDR_OVERRUNS);"),
    ("MAX clear on reads", "cgp_regs.sv", MAX_CLEAR,
     "assign max_line_cycles_clear = access & (reg_addr == ADDR_MAX_LINE_CYCLES);"),
    ("gate term dropped", "cgp_regs.sv", GATE, "1'b0),"),
    ("gate term of counter 0 only", "cgp_regs.sv", GATE, "count_clear[0]),"),
    ("gate term all counters", "cgp_regs.sv", GATE, "(&count_clear)),"),
    ("clear branch never", "cgp_regs.sv", BRANCH, "if (1'b0) begin"),
    ("clear branch on any clear", "cgp_regs.sv", BRANCH, "if (|count_clear) begin"),
    ("clear branch on any write", "cgp_regs.sv", BRANCH, "if (clear_write) begin"),
    ("clear value 0", "cgp_regs.sv", CLEAR_VALUE, "count_q[i] <= 16'd0;"),
    ("clear value 1", "cgp_regs.sv", CLEAR_VALUE, "count_q[i] <= 16'd1;"),
    ("clear value loses bit 1", "cgp_regs.sv", CLEAR_VALUE, "count_q[i] <= {15'd0, increment[i][0]};"),
    ("clear value loses bit 0", "cgp_regs.sv", CLEAR_VALUE, "count_q[i] <= {14'd0, increment[i][1], 1'b0};"),
    ("clear value one higher", "cgp_regs.sv", CLEAR_VALUE, "count_q[i] <= {14'd0, increment[i]} + 16'd1;"),
    ("clear value keeps count", "cgp_regs.sv", CLEAR_VALUE, "count_q[i] <= count_sum[i][15:0];"),
    ("MAX enable without clear", "cgp_phase.sv", ENABLE, "| ~rst_n;"),
    ("MAX enable needs figure", "cgp_phase.sv", ENABLE, "| (max_line_cycles_clear & candidate_valid_q) | ~rst_n;"),
    ("MAX next clear wins", "cgp_phase.sv", NEXT_VALUE,
     "max_line_cycles_q <= max_line_cycles_clear ? 16'd0 : candidate_q;"),
    ("MAX next figure polarity", "cgp_phase.sv", NEXT_VALUE,
     "max_line_cycles_q <= (max_line_cycles_clear & candidate_valid_q) ? 16'd0 : candidate_q;"),
    ("MAX next with or", "cgp_phase.sv", NEXT_VALUE,
     "max_line_cycles_q <= (max_line_cycles_clear | ~candidate_valid_q) ? 16'd0 : candidate_q;"),
    ("MAX next value 1", "cgp_phase.sv", NEXT_VALUE,
     "max_line_cycles_q <= (max_line_cycles_clear & ~candidate_valid_q) ? 16'd1 : candidate_q;"),
    ("MAX next keeps old maximum", "cgp_phase.sv", NEXT_VALUE,
     "max_line_cycles_q <= (max_line_cycles_clear & ~candidate_valid_q) ? max_line_cycles_q : candidate_q;"),
    ("MAX next drops a smaller figure", "cgp_phase.sv", NEXT_VALUE,
     "max_line_cycles_q <= (max_line_cycles_clear & ~(candidate_valid_q & (candidate_q > max_line_cycles_q))) ? 16'd0 : candidate_q;"),
    ("MAX clear not wired to the controller", "godetia_cgp.sv", ".max_line_cycles_clear (max_line_cycles_clear),\n    .line_number",
     ".max_line_cycles_clear (1'b0),\n    .line_number"),
]

# Widening a clock-gate enable only adds edges on which every flop behind it loads its own value, and
# ~candidate_valid_q alone selects the same value as the full condition wherever the gate is open, so
# these mutants cannot be told apart from the design and are not run.
EQUIVALENT = [
    ("gate term as clear_write", "the gate opens on every write, and the counters then load their own value"),
    ("MAX next without clear", "the gate is open with no figure only for a clear, which then loads 0 either way"),
]


def run(command, log, cwd, timeout):
    with open(log, "w") as out:
        try:
            return subprocess.run(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            out.write("\ntimed out\n")
            return -1


def passed(log, line):
    text = Path(log).read_text(errors="replace")
    return line in text and "ERROR" not in text


def build_and_run(source, rtl, work, bench, plusargs, unit, threads):
    """Returns (verdict of each run, where a verdict is 'pass', 'fail' or 'build')."""
    design = json.loads((source / "design.json").read_text())
    rtl_files = [str(rtl / Path(name).name) for name in design["files"]]
    cells = [str(KIT / "primitives.v"), str(KIT / "sky130_fd_sc_hd.v")]
    srams = [str(source / "tb/models" / f"{name}.sv") for name in design["macros"]]
    verdicts = {}

    if unit:
        unit_rtl = [str(rtl / name) for name in ("cgp_sync.sv", "cgp_clock_gate.sv", "cgp_regs.sv", "cgp_phase.sv")]
        command = VERILATOR + ["-j", str(threads), "--Mdir", str(work / "unit"), "--top-module", "cgp_clear_tb",
                               "-o", "unit"] + cells + unit_rtl + [str(unit)]
        if run(command, work / "unit_build.log", source, 900) != 0:
            verdicts["unit"] = "build"
        else:
            run([str(work / "unit/unit")], work / "unit.log", source, 600)
            verdicts["unit"] = "pass" if passed(work / "unit.log", "CLEAR BENCH PASS") else "fail"

    if plusargs:
        command = VERILATOR + ["-j", str(threads), "--Mdir", str(work / "bench"), "--top-module", design["bench"]["top"],
                               "-o", "bench", f"-I{rtl}", f"-I{source / 'tb'}"] + cells + srams + rtl_files + [str(bench)]
        if run(command, work / "bench_build.log", source, 1800) != 0:
            verdicts["bench"] = "build"
        else:
            run([str(work / "bench/bench")] + plusargs.split() + ["+period_ns=12"], work / "bench.log", source, 900)
            verdicts["bench"] = "pass" if passed(work / "bench.log", "BENCH PASS") else "fail"
    return verdicts


def plant(source, work, mutant):
    name, file_name, original, replacement = mutant
    rtl = work / "rtl"
    shutil.copytree(source / "rtl", rtl)
    path = rtl / file_name
    text = path.read_text()
    if text.count(original) != 1:
        raise ValueError(f"{name}: {file_name} holds the original text {text.count(original)} times")
    path.write_text(text.replace(original, replacement))
    return rtl


def main():
    parser = argparse.ArgumentParser(description="Plant each mutant of the counter-clear logic and run its tests.")
    parser.add_argument("--source", type=Path, default=ROOT, help="sources with 0001 to 0003 applied")
    parser.add_argument("--bench", type=Path, help="top-level testbench (default: the source's)")
    parser.add_argument("--run", default="+test=backpressure +seed=4", help="plusargs of the top-level run, or ''")
    parser.add_argument("--unit", default="eco/cgp_clear_tb.sv", help="unit testbench, or ''")
    parser.add_argument("--work", type=Path, default=ROOT / "build/eco_mutants")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=2, help="compile threads of each job")
    parser.add_argument("--only", help="mutants whose name contains this text")
    args = parser.parse_args()

    source = args.source.resolve()
    bench = (args.bench or source / "tb/godetia_cgp_tb.sv").resolve()
    unit = (source / args.unit).resolve() if args.unit else None
    if not KIT.is_dir():
        print(f"no cell models in {KIT}")
        return 2
    shutil.rmtree(args.work, ignore_errors=True)
    args.work.mkdir(parents=True)

    # The unchanged design must pass every run first
    baseline = args.work / "baseline"
    baseline.mkdir()
    verdicts = build_and_run(source, source / "rtl", baseline, bench, args.run, unit, args.threads * args.jobs)
    print("baseline: " + ", ".join(f"{run_name} {verdict}" for run_name, verdict in verdicts.items()))
    if not verdicts or any(verdict != "pass" for verdict in verdicts.values()):
        print(f"the unchanged design does not pass, see {baseline}")
        return 2

    mutants = [m for m in MUTANTS if not args.only or args.only in m[0]]

    def job(index, mutant):
        work = args.work / f"m{index:02d}"
        work.mkdir()
        rtl = plant(source, work, mutant)
        return build_and_run(source, rtl, work, bench, args.run, unit, args.threads)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(job, index, mutant) for index, mutant in enumerate(mutants)]
        results = [future.result() for future in futures]

    killed = 0
    broken = 0
    print(f"{'mutant':44s} {'unit':6s} {'bench':6s} outcome")
    for mutant, verdicts in zip(mutants, results):
        if "build" in verdicts.values():
            outcome = "NOT BUILT"
            broken += 1
        elif "fail" in verdicts.values():
            outcome = "killed"
            killed += 1
        else:
            outcome = "SURVIVED"
        print(f"{mutant[0]:44s} {verdicts.get('unit', '-'):6s} {verdicts.get('bench', '-'):6s} {outcome}")
    for name, reason in EQUIVALENT:
        print(f"{name:44s} {'-':6s} {'-':6s} equivalent, not run: {reason}")
    print(f"new-logic mutants: {killed} of {len(mutants)} killed, {len(mutants) - killed - broken} survived, "
          f"{broken} not built")
    return 0 if killed == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
