#!/usr/bin/env python3
"""Hand-placed mutants of the canceller enable fix"""

import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

# Mutants as name, text of the patched canceller.sv, its replacement, and
# whether the runs must catch the mutant
# Each mutant keeps the other clears, so it shows whether the runs need the
# one that it removes.
MUTANTS = [
    ("estimate_flag_kept",
     "      if (!enable) begin\n        estimate_enabled <= 1'b0;\n      end\n", "", True),
    # A flag in the four tail stages reaches the queue within four cycles,
    # and the queue drops it there while ec_enable is low. Back-to-back
    # register writes hold ec_enable low for 12 clk_core cycles at the least
    # (clk_core at the clk_reg period), so no input at the ports tells this
    # mutant from the fix.
    ("tail_flags_kept",
     "tail_computed <= enable ? {tail_computed[2:0], estimate_enabled} : 4'b0000;",
     "tail_computed <= {tail_computed[2:0], estimate_enabled};", False),
    ("queue_flags_kept",
     "\n      // Drop the flags of both entries while ec_enable is low\n"
     "      if (!enable) begin\n        queue_computed <= 2'b00;\n      end\n", "\n", True),
    # Without the present enable, a sample in the first cycle of the clear is
    # still cancelled, since the flags drop a cycle later. That moves the
    # clear by one clk_core cycle inside the write's handshake, which the
    # interface leaves open: it fixes the outcome from reg_ack on.
    ("cancel_without_enable",
     "assign cancel = enable & queue_computed[0];", "assign cancel = queue_computed[0];", False),
]

# Runs of the patched bench that each mutant faces
RUNS = [
    "+test=ec_reenable",
    "+test=ec_reenable +reenable_fast +reenable_fast_first=-6 +core_period_ns=20",
    "+test=ec_reenable +reenable_fast +reenable_fast_first=-6 +core_period_ns=15",
]


def bench_mutant(name, root, source_dir, work, design, edit):
    """Build one RTL copy, run every run on it, return the failed runs."""
    mutant_dir = os.path.join(work, name)
    shutil.rmtree(mutant_dir, ignore_errors=True)
    shutil.copytree(source_dir, os.path.join(mutant_dir, "rtl"))
    if edit:
        before, after = edit
        path = os.path.join(mutant_dir, "rtl", "canceller.sv")
        text = open(path).read()
        if text.count(before) != 1:
            raise SystemExit(f"mutants: {name}: the text to mutate occurs {text.count(before)} times in canceller.sv")
        open(path, "w").write(text.replace(before, after))
    mutant_design = dict(design)
    mutant_design["files"] = [os.path.relpath(os.path.join(mutant_dir, "rtl", os.path.basename(path)), root)
                              for path in design["files"]]
    design_path = os.path.join(mutant_dir, "design.json")
    json.dump(mutant_design, open(design_path, "w"), indent=2)
    env = dict(os.environ, BENCH_DESIGN=design_path, BENCH_TIMEOUT="300")
    failed = []
    for index, plusargs in enumerate(RUNS):
        command = [os.path.join(root, "scripts", "run_bench.sh"), os.path.join(mutant_dir, "bench")]
        command += plusargs.split()
        with open(os.path.join(mutant_dir, f"run{index}.log"), "w") as log:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env).returncode
        if status != 0:
            failed.append(plusargs)
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="design.json of the patched copy")
    parser.add_argument("--work", required=True)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--frozen-check", action="store_true",
                        help="run the unmutated copy alone, for a design that must fail the runs")
    arguments = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
    design = json.load(open(os.path.join(root, arguments.design)))
    source_dir = os.path.join(root, os.path.dirname(design["files"][0]))
    os.makedirs(arguments.work, exist_ok=True)

    # Run the unmutated copy too, which must pass every run
    cases = [("unmutated", None, True)]
    if not arguments.frozen_check:
        cases += [(name, (before, after), must) for name, before, after, must in MUTANTS]
    print(f"mutants: {len(cases) - 1} hand-placed mutants of the canceller fix, {len(RUNS)} runs each")
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {name: pool.submit(bench_mutant, name, root, source_dir, arguments.work, design, edit)
                   for name, edit, _ in cases}
    status = 0
    for name, edit, must in cases:
        failed = futures[name].result()
        if name == "unmutated":
            print(f"{'PASS' if not failed else 'FAIL'}: unmutated copy, {len(failed)} runs failed {failed}")
            status |= bool(failed)
            continue
        expected = "must be caught" if must else "equivalent at the ports"
        print(f"{'caught' if failed else 'survived'}: {name} ({expected}), failing runs: {failed}")
        if must and not failed:
            status = 1
    print("mutants: PASS" if not status else "mutants: FAIL")
    sys.exit(status)


if __name__ == "__main__":
    main()
