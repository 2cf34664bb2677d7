#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import shutil
import sys
import time
from pathlib import Path

from clear_mutants import KIT, VERILATOR, passed, plant, run, unmatched

ROOT = Path(__file__).resolve().parents[2]

ID_LINE = "localparam logic [31:0] ID_VALUE = 32'h43475035;"
ID_ADDRESS = "localparam logic [7:0] ADDR_ID              = 8'h00;"
THRESHOLD_ADDRESS = "localparam logic [7:0] ADDR_EDGE_THRESHOLD  = 8'h01;"
RESET_VALUE = "localparam logic [9:0]  EDGE_THRESHOLD_RESET = 10'd48;"
RESET = "edge_threshold_q <= EDGE_THRESHOLD_RESET;"
WRITE = "ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[9:0];"
READ = "ADDR_EDGE_THRESHOLD:  read_value[9:0]  = edge_threshold_q;"
ID_READ = "ADDR_ID:              read_value = ID_VALUE;"
OUTPUT = "assign edge_threshold = edge_threshold_q;"


def id_value(value):
    return f"localparam logic [31:0] ID_VALUE = 32'h{value:08X};"


def address(name, value):
    return f"localparam logic [7:0] {name:20s} = 8'h{value:02X};"


def reset_value(value):
    return f"localparam logic [9:0]  EDGE_THRESHOLD_RESET = 10'd{value};"


def stuck(bit):
    """Bit forced to the level opposite to its reset level, so that only a written value shows it."""
    return f"& 10'h{0x3FF ^ (1 << bit):03X}" if (48 >> bit) & 1 else f"| 10'h{1 << bit:03X}"


def level(bit):
    return 1 - ((48 >> bit) & 1)


# name, text of rtl/cgp_regs.sv, its replacement
MUTANTS = [
    ("ID of release 2.1", ID_LINE, id_value(0x43475034)),
    ("ID of release 2.0", ID_LINE, id_value(0x43475033)),
    ("ID of release 1.6", ID_LINE, id_value(0x43475032)),
    ("ID of releases up to 1.5", ID_LINE, id_value(0x43475031)),
    ("ID zero", ID_LINE, id_value(0)),
]
MUTANTS += [(f"ID bit {bit}", ID_LINE, id_value(0x43475035 ^ (1 << bit))) for bit in (*range(8), 15, 31)]

MUTANTS += [(f"ID address bit {bit}", ID_ADDRESS, address("ADDR_ID", 1 << bit)) for bit in range(8)]
MUTANTS += [(f"ID read ignores address bit {bit}", ID_READ,
             f"ADDR_ID, 8'h{1 << bit:02X}:     read_value = ID_VALUE;") for bit in range(8)]

MUTANTS += [(f"threshold address bit {bit}", THRESHOLD_ADDRESS, address("ADDR_EDGE_THRESHOLD", 1 ^ (1 << bit)))
            for bit in range(8)]
MUTANTS += [(f"write ignores address bit {bit}", WRITE,
             f"ADDR_EDGE_THRESHOLD, 8'h{1 ^ (1 << bit):02X}: edge_threshold_q <= reg_wdata[9:0];") for bit in range(8)]
MUTANTS += [("write decoded at LINE_WINDOW", WRITE, "ADDR_LINE_WINDOW: edge_threshold_q <= reg_wdata[9:0];")]
MUTANTS += [(f"read ignores address bit {bit}", READ,
             f"ADDR_EDGE_THRESHOLD, 8'h{1 ^ (1 << bit):02X}:  read_value[9:0]  = edge_threshold_q;")
            for bit in (1, 2, 3, 5, 6, 7)]
MUTANTS += [("read decoded at LINE_WINDOW", READ, "ADDR_LINE_WINDOW:  read_value[9:0]  = edge_threshold_q;")]

MUTANTS += [("reset value of releases up to 1.5", RESET_VALUE, reset_value(64)),
            ("reset value 0", RESET_VALUE, reset_value(0))]
MUTANTS += [(f"reset value bit {bit}", RESET_VALUE, reset_value(48 ^ (1 << bit))) for bit in range(10)]
MUTANTS += [
    ("reset stores the complement", RESET, "edge_threshold_q <= ~EDGE_THRESHOLD_RESET;"),
    ("reset stores 0", RESET, "edge_threshold_q <= 10'd0;"),
    ("reset stores release 1.6's pattern", RESET, "edge_threshold_q <= EDGE_THRESHOLD_RESET ^ 10'h070;"),
    ("reset keeps the old value", RESET, "edge_threshold_q <= edge_threshold_q;"),
]

MUTANTS += [(f"write bit {bit} stuck at {level(bit)}", WRITE,
             f"ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[9:0] {stuck(bit)};") for bit in range(10)]
MUTANTS += [
    ("write stores the complement", WRITE, "ADDR_EDGE_THRESHOLD: edge_threshold_q <= ~reg_wdata[9:0];"),
    ("write stores release 1.6's pattern", WRITE,
     "ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[9:0] ^ 10'h070;"),
    ("write from bits 10 to 1", WRITE, "ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[10:1];"),
    ("write loses bit 9", WRITE, "ADDR_EDGE_THRESHOLD: edge_threshold_q <= {1'b0, reg_wdata[8:0]};"),
    ("write takes bits 19 to 10 too", WRITE,
     "ADDR_EDGE_THRESHOLD: edge_threshold_q <= reg_wdata[9:0] | reg_wdata[19:10];"),
    ("write keeps the old value", WRITE, "ADDR_EDGE_THRESHOLD: edge_threshold_q <= edge_threshold_q;"),
    ("write stores the reset value", WRITE, "ADDR_EDGE_THRESHOLD: edge_threshold_q <= EDGE_THRESHOLD_RESET;"),
]

MUTANTS += [(f"read bit {bit} stuck at {level(bit)}", READ,
             f"ADDR_EDGE_THRESHOLD:  read_value[9:0]  = edge_threshold_q {stuck(bit)};") for bit in range(10)]
MUTANTS += [
    ("read complement", READ, "ADDR_EDGE_THRESHOLD:  read_value[9:0]  = ~edge_threshold_q;"),
    ("read with release 1.6's inversion", READ, "ADDR_EDGE_THRESHOLD:  read_value[9:0]  = edge_threshold_q ^ 10'h070;"),
    ("read the reset value", READ, "ADDR_EDGE_THRESHOLD:  read_value[9:0]  = EDGE_THRESHOLD_RESET;"),
    ("read one bit up", READ, "ADDR_EDGE_THRESHOLD:  read_value[10:1]  = edge_threshold_q;"),
    ("read sets bit 10", READ, "ADDR_EDGE_THRESHOLD:  read_value[10:0]  = {1'b1, edge_threshold_q};"),
    ("read loses bit 9", READ, "ADDR_EDGE_THRESHOLD:  read_value[8:0]  = edge_threshold_q[8:0];"),
]

MUTANTS += [(f"output bit {bit} stuck at {level(bit)}", OUTPUT,
             f"assign edge_threshold = edge_threshold_q {stuck(bit)};") for bit in range(10)]
MUTANTS += [
    ("output complement", OUTPUT, "assign edge_threshold = ~edge_threshold_q;"),
    ("output with release 1.6's inversion", OUTPUT, "assign edge_threshold = edge_threshold_q ^ 10'h070;"),
    ("output stays at the reset value", OUTPUT, "assign edge_threshold = EDGE_THRESHOLD_RESET;"),
    ("output rotated by one bit", OUTPUT, "assign edge_threshold = {edge_threshold_q[8:0], edge_threshold_q[9]};"),
]

# Release 1.6's list mutated the inversion of bits 6 to 4 and the four lines that applied it. Revision 3
# has no complement storage, so those mutants are retired, and the mutants named after release 1.6 put the
# inversion back on one path at a time.
# In the read case ID comes first and RAY_DATA never loads the read data from it, so a read decode that
# also answers at 0x00 or 0x11 reads the same as the design.
EQUIVALENT = [
    ("read ignores address bit 0", "0x00 decodes as ID first, so the threshold is never read there"),
    ("read ignores address bit 4", "a read of 0x11 loads the ray table's answer and not the register bank's"),
]

RUNS = ["+test=regs +seed=9 +verilator+rand+reset+2", "+test=resets +seed=8 +verilator+rand+reset+2"]


def run_name(plusargs):
    return plusargs.split()[0].removeprefix("+test=")


def build_and_run(source, rtl, work, bench, runs, unit, threads):
    """Returns the verdict of the unit bench and of each run: 'pass', 'fail' or 'build'."""
    design = json.loads((source / "design.json").read_text())
    rtl_files = [str(rtl / Path(name).name) for name in design["files"]]
    cells = [str(KIT / "primitives.v"), str(KIT / "sky130_fd_sc_hd.v")]
    srams = [str(source / "tb/models" / f"{name}.sv") for name in design["macros"]]
    verdicts = {}

    if unit:
        unit_rtl = [str(rtl / name) for name in ("cgp_sync.sv", "cgp_clock_gate.sv", "cgp_regs.sv")]
        command = VERILATOR + ["-j", str(threads), "--Mdir", str(work / "unit"), "--top-module", "cgp_threshold_tb",
                               "-o", "unit"] + cells + unit_rtl + [str(unit)]
        if run(command, work / "unit_build.log", source, 900) != 0:
            verdicts["unit"] = "build"
        else:
            run([str(work / "unit/unit")], work / "unit.log", source, 600)
            verdicts["unit"] = "pass" if passed(work / "unit.log", "THRESHOLD BENCH PASS") else "fail"
        shutil.rmtree(work / "unit", ignore_errors=True)

    if runs:
        command = VERILATOR + ["-j", str(threads), "--Mdir", str(work / "bench"), "--top-module", design["bench"]["top"],
                               "-o", "bench", f"-I{rtl}", f"-I{source / 'tb'}"] + cells + srams + rtl_files + [str(bench)]
        if run(command, work / "bench_build.log", source, 1800) != 0:
            for plusargs in runs:
                verdicts[run_name(plusargs)] = "build"
        else:
            for plusargs in runs:
                log = work / f"{run_name(plusargs)}.log"
                run([str(work / "bench/bench")] + plusargs.split() + ["+period_ns=12"], log, source, 900)
                verdicts[run_name(plusargs)] = "pass" if passed(log, "BENCH PASS") else "fail"
        shutil.rmtree(work / "bench", ignore_errors=True)
    return verdicts


def main():
    parser = argparse.ArgumentParser(description="Plant each mutant of the threshold and ID lines and run their tests.")
    parser.add_argument("--source", type=Path, default=ROOT, help="checkout whose rtl/ is mutated")
    parser.add_argument("--bench", type=Path, help="top-level testbench (default: the source's)")
    parser.add_argument("--run", action="append", help="plusargs of a top-level run, repeatable, or '' for none")
    parser.add_argument("--unit", default=str(ROOT / "tb/unit/cgp_threshold_tb.sv"), help="unit testbench, or ''")
    parser.add_argument("--work", type=Path, default=ROOT / "build/unit/threshold_mutants")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="compile threads of each job")
    parser.add_argument("--only", help="mutants whose name contains this text")
    args = parser.parse_args()
    start = time.monotonic()

    source = args.source.resolve()
    work_root = args.work.resolve()
    bench = (args.bench or source / "tb/godetia_cgp_tb.sv").resolve()
    runs = [plusargs for plusargs in (args.run if args.run is not None else RUNS) if plusargs]
    unit = Path(args.unit).resolve() if args.unit else None
    if not KIT.is_dir():
        print(f"no cell models in {KIT}")
        return 2
    mutants = [m for m in MUTANTS if not args.only or args.only in m[0]]
    if not mutants:
        print(f"no mutant is named with {args.only!r}")
        return 2
    missing = unmatched(source / "rtl", [(name, "cgp_regs.sv", original, new) for name, original, new in mutants])
    if missing:
        print("text not found exactly once in rtl/cgp_regs.sv: " + ", ".join(missing))
        return 2
    shutil.rmtree(work_root, ignore_errors=True)
    work_root.mkdir(parents=True)

    # The unchanged design must pass every run first
    baseline = work_root / "baseline"
    baseline.mkdir()
    verdicts = build_and_run(source, source / "rtl", baseline, bench, runs, unit, args.threads * args.jobs)
    print("baseline: " + ", ".join(f"{name} {verdict}" for name, verdict in verdicts.items()))
    if not verdicts or any(verdict != "pass" for verdict in verdicts.values()):
        print(f"the unchanged design does not pass, see {baseline}")
        return 2

    def job(index, mutant):
        work = work_root / f"m{index:02d}"
        work.mkdir()
        rtl = plant(source, work, (mutant[0], "cgp_regs.sv", mutant[1], mutant[2]))
        return build_and_run(source, rtl, work, bench, runs, unit, args.threads)

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(job, index, mutant) for index, mutant in enumerate(mutants)]
        results = [future.result() for future in futures]

    columns = list(verdicts)
    killed = 0
    broken = 0
    print(f"{'mutant':40s} " + " ".join(f"{name:7s}" for name in columns) + " outcome")
    for mutant, outcome_of in zip(mutants, results):
        if "build" in outcome_of.values():
            outcome = "NOT BUILT"
            broken += 1
        elif "fail" in outcome_of.values():
            outcome = "killed"
            killed += 1
        else:
            outcome = "SURVIVED"
        print(f"{mutant[0]:40s} " + " ".join(f"{outcome_of.get(name, '-'):7s}" for name in columns) + f" {outcome}")
    for name, reason in EQUIVALENT:
        print(f"{name:40s} " + " ".join(f"{'-':7s}" for _ in columns) + f" equivalent, not run: {reason}")
    for name in columns:
        alone = sum(1 for outcome_of in results if outcome_of.get(name) == "fail")
        print(f"killed by {name}: {alone} of {len(mutants)}")
    print(f"threshold and ID mutants: {killed} of {len(mutants)} killed, {len(mutants) - killed - broken} survived, "
          f"{broken} not built")
    print(f"{len(mutants)} mutants and the baseline in {(time.monotonic() - start) / 60:.1f} minutes")
    return 0 if killed == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
