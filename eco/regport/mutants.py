#!/usr/bin/env python3
"""Hand-placed mutants of the register port fix"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Mutants as name, file, text of the patched RTL, its replacement, and
# whether the bench must catch the mutant
# A mutant is caught when a run of the patched design's bench or of the
# synchronizer delay runs fails. The check fails when a mutant that must be
# caught survives, or when the unmutated copy fails a run.
MUTANTS = [
    ("enable_stuck_1", "regport_core.sv", "assign ack_out = ack_flag & ack_enable;",
     "assign ack_out = ack_flag & 1'b1;", True),
    ("enable_stuck_0", "regport_core.sv", "assign ack_out = ack_flag & ack_enable;",
     "assign ack_out = ack_flag & 1'b0;", True),
    ("withdrawal_seen_stuck_1", "regport_core.sv", "      ack_enable <= withdrawal_seen;",
     "      ack_enable <= 1'b1;", True),
    ("withdrawal_seen_stuck_0", "regport_core.sv", "      ack_enable <= withdrawal_seen;",
     "      ack_enable <= 1'b0;", True),
    ("request_low_stuck_1", "regport_core.sv", "      if (!request_sync) begin\n        withdrawal_seen <= 1'b1;",
     "      if (1'b1) begin\n        withdrawal_seen <= 1'b1;", True),
    ("accept_ack_sync_stuck_1", "regport.sv", "assign accept = request_sync & ~request_flag & ~reg_ack & ~ack_sync;",
     "assign accept = request_sync & ~request_flag & ~reg_ack & 1'b1;", True),
]


# Runs with the synchronizer delay probe, beside those of design.json
PROBE_RUNS = [
    "+test=reset_reg +sync_delay +sync_delay_seed=1",
    "+test=reset_reg +aligned_clocks +sync_delay +sync_delay_seed=1",
    "+test=reset_reg +aligned_clocks +fast_requester +sync_delay +sync_delay_seed=1",
    "+test=reset_reg +aligned_clocks +fast_requester +sync_delay +sync_delay_seed=2",
]


def run(command, log_path, env):
    with open(log_path, "w") as log:
        return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env).returncode


def bench_mutant(name, root, source_dir, work, design, edit):
    """Build one RTL copy, run every bench run on it, return the failed runs."""
    mutant_dir = os.path.join(work, name)
    shutil.rmtree(mutant_dir, ignore_errors=True)
    shutil.copytree(source_dir, os.path.join(mutant_dir, "rtl"))
    if edit:
        file_name, before, after = edit
        path = os.path.join(mutant_dir, "rtl", file_name)
        text = open(path).read()
        if text.count(before) != 1:
            raise SystemExit(f"mutants: {name}: the text to mutate occurs {text.count(before)} times in {file_name}")
        open(path, "w").write(text.replace(before, after))
    mutant_design = dict(design)
    mutant_design["files"] = [os.path.relpath(os.path.join(mutant_dir, "rtl", os.path.basename(path)), root)
                              for path in design["files"]]
    design_path = os.path.join(mutant_dir, "design.json")
    json.dump(mutant_design, open(design_path, "w"), indent=2)
    env = dict(os.environ, BENCH_DESIGN=design_path, BENCH_TIMEOUT="300", BENCH_EXTRA="tb/sync_delay_probe.sv")
    failed = []
    for index, plusargs in enumerate(design["bench"]["plusargs"] + PROBE_RUNS):
        command = [os.path.join(root, "scripts", "run_bench.sh"), os.path.join(mutant_dir, "bench")]
        command += plusargs.split()
        status = run(command, os.path.join(mutant_dir, f"run{index}.log"), env)
        if status != 0:
            failed.append(plusargs)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--frozen-check", action="store_true",
                        help="run the unmutated copy alone, for a design that must fail the runs")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    design = json.load(open(os.path.join(root, arguments.design)))
    source_dir = os.path.join(root, os.path.dirname(design["files"][0]))
    os.makedirs(arguments.work, exist_ok=True)

    cases = [("unmutated", None, True)]
    if not arguments.frozen_check:
        cases += [(name, (file_name, before, after), must) for name, file_name, before, after, must in MUTANTS]
    print(f"mutants: {len(cases) - 1} hand-placed mutants of the register port fix, bench runs of {arguments.design}")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(bench_mutant, name, root, source_dir, arguments.work, design, edit)
                   for name, edit, _ in cases}
    status = 0
    for name, edit, must in cases:
        failed = futures[name].result()
        if name == "unmutated":
            verdict = "PASS" if not failed else "FAIL"
            print(f"{verdict}: unmutated copy, {len(failed)} runs failed {failed}")
            status |= bool(failed)
            continue
        caught = bool(failed)
        expected = "must be caught" if must else "equivalent at the ports"
        print(f"{'caught' if caught else 'survived'}: {name} ({expected}), failing runs: {failed}")
        if must and not caught:
            status = 1
    print("mutants: PASS" if not status else "mutants: FAIL")
    sys.exit(status)


if __name__ == "__main__":
    main()
