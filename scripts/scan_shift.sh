#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# scan_shift.sh   Shift check of the stitched scan chains
# ----------------------------------------------------------------------------
# Usage: scan_shift.sh [NETLIST]
# NETLIST defaults to build/layout/6_final.v. SIMULATE gives the simulator
# command, and SCAN_WORK the scratch folder (build/scan).

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

netlist=${1:-build/layout/6_final.v}
work=${SCAN_WORK:-build/scan}
timeout_seconds=${SCAN_TIMEOUT:-600}
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL ($1)"
  exit 1
}

if [[ -z ${SIMULATE:-} ]]; then
  fail "SIMULATE, the simulator command, is not set; run it from make or set it as tools/tools.mk does"
fi
[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -d $cell_models ]] || fail "no cell models in $cell_models"
mkdir -p "$work"

# ============================================================================
# Netlist copy
# ============================================================================

# The kit models only the R cells. L and SL cells share their function, so
# the copy names every cell by its R twin.
sed -E 's/^( +[A-Za-z0-9]+_ASAP7_75t_)(SL|L) /\1R /' "$netlist" >"$work/netlist.v"

# ============================================================================
# Chain trace
# ============================================================================

trace_status=0
python3 scripts/scan_chains.py "$work/netlist.v" --plusargs "$work/chains.args" || trace_status=$?
[[ -s $work/chains.args ]] || fail "the chains could not be traced"

# ============================================================================
# Simulation
# ============================================================================

file_list=$work/files.f
log=$work/scan_shift.log
{
  echo -nospecify
  for library in AO INVBUF OA SEQ SIMPLE; do
    ls "$cell_models"/asap7sc7p5t_${library}_RVT_*.v
  done
  echo "$cell_models/empty.v"
  for model in sim/fakeram*.sv; do
    realpath "$model"
  done
  realpath "$work/netlist.v" tb/scan_shift_tb.sv
  cat "$work/chains.args"
} >"$file_list"

simulate=$SIMULATE
start=$SECONDS
status=0
timeout "$timeout_seconds" $simulate -f "$file_list" --top scan_shift_tb --seed 1 >"$log" 2>&1 || status=$?
elapsed=$((SECONDS - start))

grep '^SCAN' "$log" || true
echo "scan_shift: simulated in ${elapsed} s, log $log"

if [[ $status -eq 124 ]]; then
  fail "the simulation ran past ${timeout_seconds} s"
fi
if [[ $status -ne 0 ]] || ! grep -q '^SCAN PASS' "$log"; then
  fail "simulation exit $status, log $log"
fi
if [[ $trace_status -ne 0 ]]; then
  fail "the chain trace found a fault"
fi
echo "scan_shift: PASS"
