#!/usr/bin/env bash
# Damaged inputs for the unit size report

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/flow/synth.v}
work=${2:-$root/build/checks/unit_size_bad}
report="$root/scripts/unit_size.py"
python=$(python3 -c "import sys; print(sys.executable)")
status=0

if [ ! -f "$netlist" ]; then
  echo "FAIL: unit size bad cases: netlist $netlist not found"
  exit 1
fi
mkdir -p "$work"

# Run the report on one damaged input and demand the given reason
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "Case $name"
  if "$@" > "$work/$name.log" 2>&1; then
    echo "FAIL: unit size passed the damaged input of case $name"
    status=1
    return
  fi
  if ! grep -E -q "^FAIL: unit size: $pattern" "$work/$name.log"; then
    tail -n 5 "$work/$name.log"
    echo "FAIL: case $name failed for another reason"
    status=1
    return
  fi
  grep '^FAIL' "$work/$name.log"
  echo "Rejected as expected: $name"
}

# Drop the engine instance from the top module
awk '/^module mljet_dpd\(/ { top = 1 }
     top && /^  \\engine\$/ { skip = 1 }
     !skip { print }
     skip && /^  \);$/ { skip = 0 }' "$netlist" > "$work/missing_unit.v"

# Rename one NAND to a cell outside the library
sed '0,/^  sg13g2_nand2_1 /s//  mystery_nand2_1 /' "$netlist" > "$work/unknown_cell.v"

# Put a stray line into the first module
sed '0,/^  wire /s//  stray text\n  wire /' "$netlist" > "$work/stray_line.v"

expect_failure missing_netlist "netlist .* not found" \
  "$python" "$report" "$work/absent.v"
expect_failure missing_unit "unit u_engine not instantiated" \
  "$python" "$report" "$work/missing_unit.v"
expect_failure unknown_cell "cells not classed: mystery_nand2_1 \(1\)" \
  "$python" "$report" "$work/unknown_cell.v"
expect_failure stray_line "unparsed line" \
  "$python" "$report" "$work/stray_line.v"
expect_failure no_yosys "yosys not found" \
  env PATH=/nonexistent "$python" "$report" "$netlist"

if [ "$status" -ne 0 ]; then
  echo "FAIL: unit size bad cases"
  exit 1
fi
echo "PASS: unit size bad cases"
