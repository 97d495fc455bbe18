#!/usr/bin/env bash
# Bad inputs for the path classes

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
flow_build=${1:-$root/build/flow}
work=${2:-$root/build/checks/path_classes_bad}
script="$root/scripts/path_classes.tcl"
status=0

if [ ! -f "$flow_build/routed.odb" ] || [ ! -f "$flow_build/final/final_slow.spef" ]; then
  echo "FAIL: path classes bad cases: no routed.odb or final/final_slow.spef in $flow_build"
  exit 1
fi
mkdir -p "$work"

# Run the classes on one bad input and demand the given reason
expect_failure() {
  local name=$1 pattern=$2
  shift 2
  echo "Case $name"
  if env PROJECT_ROOT="$root" "$@" openroad -no_init -no_splash -exit -threads 2 "$script" \
      > "$work/$name.log" 2>&1; then
    echo "FAIL: path classes passed the bad input of case $name"
    status=1
    return
  fi
  if ! grep -E -q "^FAIL: path classes: $pattern" "$work/$name.log"; then
    tail -n 5 "$work/$name.log"
    echo "FAIL: case $name failed for another reason"
    status=1
    return
  fi
  grep '^FAIL' "$work/$name.log"
  echo "Rejected as expected: $name"
}

# Name a database and a SPEF that do not exist
expect_failure missing_database "missing database" CLASS_DB="$work/absent.odb"
expect_failure missing_spef "missing SPEF" CLASS_DB="$flow_build/routed.odb" CLASS_SPEF="$work/absent.spef"

# Cut the SPEF short, then give the routed database the final database's SPEF
head -c 300000 "$flow_build/final/final_slow.spef" > "$work/truncated.spef"
expect_failure truncated_spef "cannot read" CLASS_DB="$flow_build/routed.odb" CLASS_SPEF="$work/truncated.spef"
expect_failure foreign_spef ".* does not match" CLASS_DB="$flow_build/routed.odb" \
  CLASS_SPEF="$flow_build/final/final_slow.spef"

exit $status
