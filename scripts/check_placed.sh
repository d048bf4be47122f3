#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# check_placed.sh   Run the placed-design gate and read its log
# ----------------------------------------------------------------------------

set -uo pipefail
cd "$(dirname "$0")/.."

log=${LAYOUT_DIR:-build/layout}/reports/check_placed.log
mkdir -p "$(dirname "$log")"

openroad -no_init -no_splash -exit scripts/check_placed.tcl >"$log" 2>&1
status=$?
grep -E '^(MISS|mode|check_placed)' "$log"

# A name in a constraint that matches nothing is only a warning of the timer
unmatched=$(grep -E '\[WARNING STA-[0-9]+\].*not found' "$log")
if [[ -n $unmatched ]]; then
  echo "$unmatched"
  echo "check_placed: constraints name objects that do not exist"
  status=1
fi

if [[ $status -ne 0 ]]; then
  echo "check_placed: FAIL (log $log)"
  exit 1
fi
echo "check_placed: PASS"
