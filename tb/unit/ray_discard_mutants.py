#!/usr/bin/env python3
import argparse
import concurrent.futures
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from rate_mutants import ROOT, run                                  # noqa: E402

WDATA = "    if (ray_access) begin\n      ray_wdata_q <= reg_wdata;"
DISCARD = "assign discard_new   = (line_done & ~done_now) | (drop ? done_all : 4'b0000);"

# name, file, text of rtl/, its replacement
# Each runs the raywrite and drops runs through the makefile and is killed when one fails or times out.
MUTANTS = [
    ("ray-table data taken outside the access", "cgp_regs.sv", WDATA,
     "    if (!(ray_access)) begin\n      ray_wdata_q <= reg_wdata;"),
    ("ray-table data never taken", "cgp_regs.sv", WDATA, "    if (1'b0) begin\n      ray_wdata_q <= reg_wdata;"),
    ("discard only where both causes meet", "cgp_phase.sv", DISCARD,
     "assign discard_new   = (line_done & ~done_now) & (drop ? done_all : 4'b0000);"),
    ("no discard on a drop", "cgp_phase.sv", DISCARD, "assign discard_new   = (line_done & ~done_now);"),
    ("no discard of a line end that does not count", "cgp_phase.sv", DISCARD,
     "assign discard_new   = (drop ? done_all : 4'b0000);"),
    ("drop discards the lines not yet ended", "cgp_phase.sv", DISCARD,
     "assign discard_new   = (line_done & ~done_now) | (drop ? ~done_all : 4'b0000);"),
]

RUNS = ("raywrite", "drops")


def main():
    parser = argparse.ArgumentParser(description="Mutants of the ray-table write data and of the discards")
    parser.add_argument("--source", type=Path, default=ROOT)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    baseline = run(args.source, args.work, 0, ("unchanged", "cgp_phase.sv", DISCARD, DISCARD), args.timeout, RUNS)
    if any(result != "pass" for result in baseline.values()):
        print(f"baseline fails: {baseline}")
        print("RAY DISCARD MUTANTS FAIL")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.source, args.work, index, mutant, args.timeout, RUNS)
                   for index, mutant in enumerate(MUTANTS, start=1)]
        results = [future.result() for future in futures]

    survivors = 0
    for (name, file_name, _, _), result in zip(MUTANTS, results):
        killed = any(outcome != "pass" for outcome in result.values())
        survivors += not killed
        runs = ", ".join(f"{target} {outcome}" for target, outcome in result.items())
        print(f"{'killed  ' if killed else 'SURVIVED'} {file_name:15s} {name:45s} {runs}")
    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} killed in {time.time() - start:.0f} s")
    print("RAY DISCARD MUTANTS PASS" if survivors == 0 else "RAY DISCARD MUTANTS FAIL")
    return 0 if survivors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
