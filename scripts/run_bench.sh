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
design_file=${BENCH_DESIGN:-design.json}
netlist=${BENCH_NETLIST:-}
sources=$(cd "$root" && python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
rtl = [] if sys.argv[2] else design["files"]
print("\n".join(rtl + design["bench"]["files"]))' "$design_file" "$netlist")
models=("$sram_dir/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram_dir/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
flags=(${BENCH_FLAGS:-})
if [ -z "$netlist" ]; then
  models+=("$root/tb/sg13g2_slgcp_1.sv")
else
  netlist=$(realpath -ms "$netlist")
  flags+=(-DSYNC_DELAY_NETLIST)
fi
files=("${models[@]}" ${netlist:+"$netlist"})
for name in $sources; do
  files+=("$root/$name")
done

# Add the files of own runs, such as probes, which no sign-off run compiles
for name in ${BENCH_EXTRA:-}; do
  case $name in
    /*) files+=("$name") ;;
    *) files+=("$root/$name") ;;
  esac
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

# Write the cell models of a gate netlist from Liberty, as the scan shift simulation does
if [ -n "$netlist" ]; then
  echo "run_bench: gate netlist $netlist, cell models in $build_dir/cells"
  mkdir -p "$build_dir/cells"
  if ! python3 - "$root/scripts" "$build_dir/cells" > "$build_dir/cells/models.out" 2>&1 <<'EOF'
import importlib.machinery, importlib.util, os, sys
scripts, work = sys.argv[1:3]
sys.path.insert(0, scripts)
loader = importlib.machinery.SourceFileLoader("scan_shift_sim", os.path.join(scripts, "scan_shift_sim"))
module = importlib.util.module_from_spec(importlib.util.spec_from_loader(loader.name, loader))
loader.exec_module(module)
liberty = os.path.join(module.PLATFORM_DIR, "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
module.require_files([liberty])
module.write_cell_models(liberty, module.read_liberty(liberty), os.path.join(work, "cell_models.v"), work, 600)
EOF
  then
    tail -n 20 "$build_dir/cells/models.out"
    echo "run_bench: the cell models could not be written"
    echo "BENCH FAIL bench not built"
    exit 1
  fi
  files+=("$build_dir/cells/cell_models.v")
fi
if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$build_dir/obj" --cc --main --exe \
    --prefix Vbench --top-module mljet_dpd_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -I"$root/tb" -I"$root/rtl" -I"$root" "${flags[@]}" "${files[@]}" > "$build_dir/build.log" 2>&1 ||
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
if printf '%s\n' "$@" | grep -q '^+sync_delay' && ! grep -q '^sync_delay: request' "$log"; then
  echo "run_bench: +sync_delay was given, but no delay probe reported (add tb/sync_delay_probe.sv to BENCH_EXTRA)"
  echo "BENCH FAIL sync_delay probe missing"
  exit 1
fi
echo "run_bench: $(grep -c '^ERROR' "$log" || true) errors in $log"
echo "$verdict"
test "$verdict" = "BENCH PASS"
