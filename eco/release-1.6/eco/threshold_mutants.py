#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import shutil
import sys
from pathlib import Path

from new_logic_mutants import KIT, VERILATOR, passed, plant, run

ROOT = Path(__file__).resolve().parent.parent

ID_LINE = "localparam logic [31:0] ID_VALUE = 32'h43475032;"
RESET_VALUE = "localparam logic [9:0] EDGE_THRESHOLD_RESET    = 10'd48;"
INVERTED = "localparam logic [9:0] EDGE_THRESHOLD_INVERTED = 10'h070;"
RESET = "edge_threshold_q <= EDGE_THRESHOLD_RESET ^ EDGE_THRESHOLD_INVERTED;"
WRITE = "edge_threshold_q <= reg_wdata[9:0] ^ EDGE_THRESHOLD_INVERTED;"
READ = "read_value[9:0]  = edge_threshold_q ^ EDGE_THRESHOLD_INVERTED;"
OUTPUT = "assign edge_threshold = edge_threshold_q ^ EDGE_THRESHOLD_INVERTED;"


def id_value(value):
    return f"localparam logic [31:0] ID_VALUE = 32'h{value:08X};"


def reset_value(value):
    return f"localparam logic [9:0] EDGE_THRESHOLD_RESET    = 10'd{value};"


def inverted(value):
    return f"localparam logic [9:0] EDGE_THRESHOLD_INVERTED = 10'h{value:03X};"


def mask_bit(bit):
    return f"(EDGE_THRESHOLD_INVERTED ^ 10'h{1 << bit:03X})"


# name, text that 0004 adds to cgp_regs.sv, its replacement
MUTANTS = [("ID of release 1.5", ID_LINE, id_value(0x43475031)), ("ID zero", ID_LINE, id_value(0))]
MUTANTS += [(f"ID bit {bit}", ID_LINE, id_value(0x43475032 ^ (1 << bit))) for bit in (*range(8), 8, 15, 16, 24, 31)]

MUTANTS += [("reset value of release 1.5", RESET_VALUE, reset_value(64)), ("reset value 0", RESET_VALUE, reset_value(0))]
MUTANTS += [(f"reset value bit {bit}", RESET_VALUE, reset_value(48 ^ (1 << bit))) for bit in range(10)]

MUTANTS += [("no bit inverted", INVERTED, inverted(0)), ("every bit inverted", INVERTED, inverted(0x3FF))]
MUTANTS += [(f"inversion bit {bit}", INVERTED, inverted(0x070 ^ (1 << bit))) for bit in range(10)]

MUTANTS += [
    ("reset stores the value", RESET, "edge_threshold_q <= EDGE_THRESHOLD_RESET;"),
    ("reset stores the mask", RESET, "edge_threshold_q <= EDGE_THRESHOLD_INVERTED;"),
    ("reset with or", RESET, "edge_threshold_q <= EDGE_THRESHOLD_RESET | EDGE_THRESHOLD_INVERTED;"),
    ("reset with and", RESET, "edge_threshold_q <= EDGE_THRESHOLD_RESET & EDGE_THRESHOLD_INVERTED;"),
    ("reset stores the complement", RESET, "edge_threshold_q <= ~(EDGE_THRESHOLD_RESET ^ EDGE_THRESHOLD_INVERTED);"),
]
MUTANTS += [(f"reset stored bit {bit}", RESET,
             f"edge_threshold_q <= EDGE_THRESHOLD_RESET ^ EDGE_THRESHOLD_INVERTED ^ 10'h{1 << bit:03X};")
            for bit in range(10)]

MUTANTS += [
    ("write stores the data", WRITE, "edge_threshold_q <= reg_wdata[9:0];"),
    ("write stores the mask", WRITE, "edge_threshold_q <= EDGE_THRESHOLD_INVERTED;"),
    ("write with or", WRITE, "edge_threshold_q <= reg_wdata[9:0] | EDGE_THRESHOLD_INVERTED;"),
    ("write with and", WRITE, "edge_threshold_q <= reg_wdata[9:0] & EDGE_THRESHOLD_INVERTED;"),
    ("write stores the complement", WRITE, "edge_threshold_q <= ~(reg_wdata[9:0] ^ EDGE_THRESHOLD_INVERTED);"),
    ("write from bits 10 to 1", WRITE, "edge_threshold_q <= reg_wdata[10:1] ^ EDGE_THRESHOLD_INVERTED;"),
]
MUTANTS += [(f"write mask bit {bit}", WRITE, f"edge_threshold_q <= reg_wdata[9:0] ^ {mask_bit(bit)};")
            for bit in range(10)]

MUTANTS += [
    ("read without inversion", READ, "read_value[9:0]  = edge_threshold_q;"),
    ("read with or", READ, "read_value[9:0]  = edge_threshold_q | EDGE_THRESHOLD_INVERTED;"),
    ("read with and", READ, "read_value[9:0]  = edge_threshold_q & EDGE_THRESHOLD_INVERTED;"),
    ("read complement", READ, "read_value[9:0]  = ~(edge_threshold_q ^ EDGE_THRESHOLD_INVERTED);"),
    ("read the reset value", READ, "read_value[9:0]  = EDGE_THRESHOLD_RESET;"),
]
MUTANTS += [(f"read mask bit {bit}", READ, f"read_value[9:0]  = edge_threshold_q ^ {mask_bit(bit)};")
            for bit in range(10)]

MUTANTS += [
    ("output without inversion", OUTPUT, "assign edge_threshold = edge_threshold_q;"),
    ("output with or", OUTPUT, "assign edge_threshold = edge_threshold_q | EDGE_THRESHOLD_INVERTED;"),
    ("output with and", OUTPUT, "assign edge_threshold = edge_threshold_q & EDGE_THRESHOLD_INVERTED;"),
    ("output complement", OUTPUT, "assign edge_threshold = ~(edge_threshold_q ^ EDGE_THRESHOLD_INVERTED);"),
    ("output stays at the reset value", OUTPUT, "assign edge_threshold = EDGE_THRESHOLD_RESET;"),
]
MUTANTS += [(f"output mask bit {bit}", OUTPUT, f"assign edge_threshold = edge_threshold_q ^ {mask_bit(bit)};")
            for bit in range(10)]

# The flops of release 1.5 reset to 0x040, which is exactly the stored pattern, so this mutant is the design.
EQUIVALENT = [
    ("reset stores 64", "0x040 is 48 with bits 6 to 4 inverted, the value that the flops must take"),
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
    parser.add_argument("--source", type=Path, default=ROOT / "build/eco2/src", help="sources with 0001 to 0006 applied")
    parser.add_argument("--bench", type=Path, help="top-level testbench (default: the source's)")
    parser.add_argument("--run", action="append", help="plusargs of a top-level run, repeatable, or '' for none")
    parser.add_argument("--unit", default=str(ROOT / "eco/cgp_threshold_tb.sv"), help="unit testbench, or ''")
    parser.add_argument("--work", type=Path, default=ROOT / "build/eco2/mutants")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--threads", type=int, default=2, help="compile threads of each job")
    parser.add_argument("--only", help="mutants whose name contains this text")
    args = parser.parse_args()

    source = args.source.resolve()
    work_root = args.work.resolve()
    bench = (args.bench or source / "tb/godetia_cgp_tb.sv").resolve()
    runs = [plusargs for plusargs in (args.run if args.run is not None else RUNS) if plusargs]
    unit = Path(args.unit).resolve() if args.unit else None
    if not KIT.is_dir():
        print(f"no cell models in {KIT}")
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

    mutants = [m for m in MUTANTS if not args.only or args.only in m[0]]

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
    print(f"{'mutant':36s} " + " ".join(f"{name:7s}" for name in columns) + " outcome")
    for mutant, outcome_of in zip(mutants, results):
        if "build" in outcome_of.values():
            outcome = "NOT BUILT"
            broken += 1
        elif "fail" in outcome_of.values():
            outcome = "killed"
            killed += 1
        else:
            outcome = "SURVIVED"
        print(f"{mutant[0]:36s} " + " ".join(f"{outcome_of.get(name, '-'):7s}" for name in columns) + f" {outcome}")
    for name, reason in EQUIVALENT:
        print(f"{name:36s} " + " ".join(f"{'-':7s}" for _ in columns) + f" equivalent, not run: {reason}")
    for name in columns:
        alone = sum(1 for outcome_of in results if outcome_of.get(name) == "fail")
        print(f"killed by {name}: {alone} of {len(mutants)}")
    print(f"new-logic mutants: {killed} of {len(mutants)} killed, {len(mutants) - killed - broken} survived, "
          f"{broken} not built")
    return 0 if killed == len(mutants) else 1


if __name__ == "__main__":
    sys.exit(main())
