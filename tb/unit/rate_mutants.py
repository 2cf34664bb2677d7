#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]

MERGE_WAIT = "if (written_q == kept_q && tracker_idle) begin"
IDLE = "assign idle    = ~running;"
ACCESS = "assign access     = req_sync & ~ack_q & ~read_done_q & ~(|ray_req_q);"
READ_DONE = "read_done_q <= (access & ~reg_write & ~ray_access) | (ray_done & ~ray_write_q);"
ACK_SET = "if ((access & reg_write & ~ray_access) | (ray_done & ray_write_q) | read_done_q) begin"
SEND = "assign send_now = (send_wait_q | accepted) & open_q;"
WAIT = "send_wait_q <= (send_wait_q | accepted) & ~open_q;"
OPEN_COPY = "open_q      <= lists_open;"
OPEN = "lists_open_q <= ~matching;"
SENDING = "assign sending = send_wait_q | convert_pending_q |"

# name, file, text of rtl/, its replacement
MUTANTS = [
    ("merge without the tracker wait", "cgp_matcher.sv", MERGE_WAIT, "if (written_q == kept_q) begin"),
    ("merge on an idle tracker alone", "cgp_matcher.sv", MERGE_WAIT, "if (written_q == kept_q || tracker_idle) begin"),
    ("merge on a busy tracker", "cgp_matcher.sv", MERGE_WAIT, "if (written_q == kept_q && !tracker_idle) begin"),
    ("tracker always idle", "cgp_tracker.sv", IDLE, "assign idle    = 1'b1;"),
    ("tracker idle inverted", "cgp_tracker.sv", IDLE, "assign idle    = running;"),
    ("access again after a read", "cgp_regs.sv", ACCESS, "assign access     = req_sync & ~ack_q & ~(|ray_req_q);"),
    ("read never done", "cgp_regs.sv", READ_DONE, "read_done_q <= 1'b0;"),
    ("ray-table read done at once", "cgp_regs.sv", READ_DONE, "read_done_q <= (access & ~reg_write & ~ray_access);"),
    ("plain read acknowledged with its data", "cgp_regs.sv", ACK_SET,
     "if ((access & ~ray_access) | (ray_done & ray_write_q) | read_done_q) begin"),
    ("ray-table read acknowledged with its data", "cgp_regs.sv", ACK_SET,
     "if ((access & reg_write & ~ray_access) | ray_done | read_done_q) begin"),
    ("acknowledge as before the change", "cgp_regs.sv", ACK_SET, "if ((access & ~ray_access) | ray_done) begin"),
    ("list sent on the decision", "cgp_ray.sv", SEND, "assign send_now = accepted;"),
    ("list sent on the decision and while it waits", "cgp_ray.sv", SEND, "assign send_now = send_wait_q | accepted;"),
    ("waiting list never sent", "cgp_ray.sv", SEND, "assign send_now = accepted & open_q;"),
    ("wait of one cycle", "cgp_ray.sv", WAIT, "send_wait_q <= accepted & ~open_q;"),
    ("wait never ends", "cgp_ray.sv", WAIT, "send_wait_q <= send_wait_q | accepted;"),
    ("channel sees the matcher always open", "cgp_ray.sv", OPEN_COPY, "open_q      <= 1'b1;"),
    ("matcher always open", "cgp_matcher.sv", OPEN, "lists_open_q <= 1'b1;"),
    ("matcher open while busy", "cgp_matcher.sv", OPEN, "lists_open_q <= matching;"),
    ("channel region may close on a waiting list", "cgp_ray.sv", SENDING, "assign sending = convert_pending_q |"),
]

RUNS = ("rate", "pause", "regport")


def plant(source, work, index, mutant):
    name, file_name, original, replacement = mutant
    folder = work / f"{index:02d}"
    shutil.rmtree(folder, ignore_errors=True)
    shutil.copytree(source / "rtl", folder / "rtl")
    path = folder / "rtl" / file_name
    text = path.read_text()
    if text.count(original) != 1:
        raise ValueError(f"mutant '{name}': the original text occurs {text.count(original)} times in {file_name}")
    path.write_text(text.replace(original, replacement))
    return folder


def run(source, work, index, mutant, timeout, runs=RUNS):
    folder = plant(source, work, index, mutant)
    files = json.loads((source / "design.json").read_text())["files"]
    rtl = " ".join(str(folder / f) for f in files)
    results = {}
    for target in runs:
        command = ["make", "-s", "-C", str(source), target, f"RTL_FILES={rtl}", f"TOP_RUN_DIR={folder}/runs",
                   "SIM_THREADS=1"]
        try:
            done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
            results[target] = "pass" if done.returncode == 0 else "fail"
        except subprocess.TimeoutExpired:
            results[target] = "time-out"
    return results


def main():
    parser = argparse.ArgumentParser(description="Mutants of the merge wait, the read acknowledge and the list wait")
    parser.add_argument("--source", type=Path, default=ROOT)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    start = time.time()
    baseline = run(args.source, args.work, 0, ("unchanged", "cgp_regs.sv", ACCESS, ACCESS), args.timeout)
    if any(result != "pass" for result in baseline.values()):
        print(f"baseline fails: {baseline}")
        print("RATE MUTANTS FAIL")
        return 1

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, args.source, args.work, index, mutant, args.timeout)
                   for index, mutant in enumerate(MUTANTS, start=1)]
        results = [future.result() for future in futures]

    survivors = 0
    for (name, file_name, _, _), result in zip(MUTANTS, results):
        killed = any(outcome != "pass" for outcome in result.values())
        survivors += not killed
        runs = ", ".join(f"{target} {outcome}" for target, outcome in result.items())
        print(f"{'killed  ' if killed else 'SURVIVED'} {file_name:15s} {name:45s} {runs}")
    print(f"{len(MUTANTS) - survivors} of {len(MUTANTS)} killed in {time.time() - start:.0f} s")
    print("RATE MUTANTS PASS" if survivors == 0 else "RATE MUTANTS FAIL")
    return 0 if survivors == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
