#!/bin/bash
# Bench build and run outside the sign-off command

set -euo pipefail

if [ $# -lt 2 ]; then
  echo "usage: scripts/run_bench.sh BUILD_DIR PLUSARG..." >&2
  exit 2
fi
root=$(cd "$(dirname "$0")/.." && pwd)
build_dir=$(realpath -m "$1")
shift

# Check the tools and inputs
for tool in verilator make python3 timeout flock; do
  if ! command -v "$tool" > /dev/null; then
    echo "run_bench: $tool not found, the bench cannot run" >&2
    exit 1
  fi
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "run_bench: PDK_ROOT is not set, the SRAM models cannot be found" >&2
  exit 1
fi
sram_dir=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=$(cd "$root" && python3 -c '
import json
design = json.load(open("design.json"))
print("\n".join(design["files"] + design["bench"]["files"]))')
models=("$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$root/tb/sg13g2_slgcp_1.sv")
files=("${models[@]}")
for name in $sources; do
  files+=("$root/$name")
done
for file in "${files[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench: $file is missing" >&2
    exit 1
  fi
done

# Build with the sign-off command's options
# The lock keeps two runs that share the folder from building over each other.
mkdir -p "$build_dir"
exec 9> "$build_dir/build.lock"
flock 9
echo "run_bench: building the bench in $build_dir (log build.log)"
cd "$root"
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build_dir/obj" --cc --main --exe \
    --prefix Vbench --top-module mljet_dpd_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root" "${files[@]}" > "$build_dir/build.log" 2>&1 ||
  ! make -s -C "$build_dir/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
    >> "$build_dir/build.log" 2>&1; then
  tail -n 30 "$build_dir/build.log"
  echo "run_bench: the bench build failed, see $build_dir/build.log"
  echo "BENCH FAIL bench not built"
  exit 1
fi
flock -u 9
bench=$build_dir/obj/bench
if [ ! -x "$bench" ]; then
  echo "run_bench: the build left no $bench"
  echo "BENCH FAIL bench not built"
  exit 1
fi

# Run from the root, where the bench reads tests/cases
name=$(printf '%s' "$*" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=-]/_/g')
log=$build_dir/run.$name.log
limit_s=${BENCH_TIMEOUT:-1200}
echo "run_bench: running $* (log $log)"
set +e
timeout "$limit_s" "$bench" +verilator+seed+1 "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
set -e

# Judge the run by its last verdict line and its exit status
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
if [ -z "$verdict" ]; then
  echo "run_bench: no verdict line from the bench, exit status $status"
  echo "BENCH FAIL no verdict"
  exit 1
fi
if [ "$status" -ne 0 ] && [ "$verdict" = "BENCH PASS" ]; then
  echo "run_bench: the bench passed but exited with status $status"
  echo "BENCH FAIL exit status $status"
  exit 1
fi
echo "run_bench: $(grep -c '^ERROR' "$log" || true) errors in $log"
echo "$verdict"
test "$verdict" = "BENCH PASS"
