#!/bin/bash
# Run one OpenROAD stage

set -o pipefail
stage=$1
script=$2
log=$BUILD_DIR/logs/$stage.log
mkdir -p "$BUILD_DIR/logs" "$BUILD_DIR/reports"

echo "Stage $stage: $script (log $log)"
start=$(date +%s)
openroad -no_init -no_splash -exit -threads "$FLOW_THREADS" "$script" 2>&1 | tee "$log"
status=$?
echo "Stage $stage took $(( $(date +%s) - start )) s" | tee -a "$log"

# Fail on a script error or a constraint that matches nothing
if [ $status -ne 0 ]; then
  echo "Stage $stage failed with status $status"
  exit $status
fi
if grep -E "^\[ERROR|STA-[0-9]+\].*(not found|no valid objects)" "$log" >/dev/null; then
  echo "Stage $stage: errors or constraints that match nothing:"
  grep -E "^\[ERROR|STA-[0-9]+\].*(not found|no valid objects)" "$log" | head -20
  exit 1
fi
