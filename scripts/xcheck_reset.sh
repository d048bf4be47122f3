#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# xcheck_reset.sh   Four-state reset check of geneve_decap
# ----------------------------------------------------------------------------
# Usage: xcheck_reset.sh [SOURCE_DIR...]
# SOURCE_DIR defaults to rtl and sim. Every .sv file in them is read, packages
# first, with tb/xcheck_tb.sv as the top. SIMULATE gives the simulator command.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

source_dirs=("$@")
if [[ ${#source_dirs[@]} -eq 0 ]]; then
  source_dirs=(rtl sim)
fi

work=${XCHECK_WORK:-build/xcheck}
mkdir -p "$work"
file_list=$work/files.f
log=$work/xcheck.log

# ============================================================================
# File list
# ============================================================================

sources=()
for dir in "${source_dirs[@]}"; do
  sources+=("$dir"/*.sv)
done

packages=()
others=()
for file in "${sources[@]}"; do
  if [[ $file == *_pkg.sv ]]; then
    packages+=("$(realpath "$file")")
  else
    others+=("$(realpath "$file")")
  fi
done
printf '%s\n' "${packages[@]}" "${others[@]}" "$(realpath tb/xcheck_tb.sv)" >"$file_list"

# ============================================================================
# Simulation
# ============================================================================

if [[ -z ${SIMULATE:-} ]]; then
  echo "xcheck_reset: FAIL (SIMULATE, the simulator command, is not set; run it from make)"
  exit 1
fi
simulate=$SIMULATE
status=0
$simulate -f "$file_list" --top xcheck_tb >"$log" 2>&1 || status=$?

grep '^XCHECK' "$log" || true

if [[ $status -ne 0 ]] || ! grep -q '^XCHECK PASS' "$log"; then
  echo "xcheck_reset: FAIL (exit $status, log $log)"
  exit 1
fi
echo "xcheck_reset: PASS"
