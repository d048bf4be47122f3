#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# bench_seeds.sh   Testbench runs of geneve_decap over many seeds
# ----------------------------------------------------------------------------
# Usage: bench_seeds.sh [FIRST_SEED LAST_SEED]
# Every run of design.json's bench, and every line of tests/cases/extra_runs.txt,
# is repeated with +seed=N for each seed in the range (1 to 32 by default) on
# the RTL. A run passes only when its last BENCH line is BENCH PASS. SIMULATE_REPEAT gives the simulator command, which
# takes a cache folder and the bench's timescale first.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

first_seed=${1:-1}
last_seed=${2:-32}
jobs=${SEEDS_JOBS:-8}
run_seconds=${SEEDS_RUN_SECONDS:-120}
work=${SEEDS_WORK:-build/seeds}

if [[ -z ${SIMULATE_REPEAT:-} ]]; then
  echo "bench_seeds: FAIL (SIMULATE_REPEAT, the simulator command, is not set; run it from make)"
  exit 1
fi

rm -rf "$work/logs"
mkdir -p "$work/logs" "$work/cache"

# ============================================================================
# File list and runs
# ============================================================================

# The SRAM models of the bench and the clock-gate cell model go ahead of the
# bench; the activity dump is for power runs alone
python3 - "$work" <<'PYTHON'
import glob
import json
import sys

work = sys.argv[1]
design = json.load(open("design.json"))
bench = design["bench"]
models = [path for path in sorted(glob.glob("sim/*.sv"))
          if path not in bench["files"] and not path.endswith("activity_dump.sv")]
with open(f"{work}/files.f", "w") as out:
    for path in design["files"] + models + bench["files"]:
        out.write(path + "\n")
runs = list(bench["plusargs"])
try:
    with open("tests/cases/extra_runs.txt") as extra:
        runs += [line.strip() for line in extra if line.strip()]
except FileNotFoundError:
    pass
with open(f"{work}/runs.txt", "w") as out:
    for plusargs in runs:
        out.write(plusargs + "\n")
with open(f"{work}/settings.txt", "w") as out:
    out.write(f"{bench['top']} {bench.get('timescale', '1ns/1ps')} {design['clocks'][0]['period_ns']}\n")
PYTHON

read -r top timescale period <"$work/settings.txt"
mapfile -t runs <"$work/runs.txt"
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "bench_seeds: FAIL (design.json lists no bench runs)"
  exit 1
fi

export SIMULATE_REPEAT work top timescale period run_seconds

# ============================================================================
# Runs
# ============================================================================

run_one() {
  local plusargs=$1
  local seed=$2
  local name
  local log
  local status=0
  local verdict
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  log=$work/logs/$name.seed_$seed.log
  # shellcheck disable=SC2086
  timeout "$run_seconds" $SIMULATE_REPEAT "$work/cache" "$timescale" -f "$work/files.f" --top "$top" \
    $plusargs +seed="$seed" +period_ns="$period" >"$log" 2>&1 || status=$?
  verdict=$(grep -h '^BENCH ' "$log" | tail -n 1 || true)
  if [[ $status -eq 0 && $verdict == "BENCH PASS" ]]; then
    echo "pass $name seed $seed"
  else
    echo "FAIL $name seed $seed (exit $status, ${verdict:-no verdict}) $(grep -h -m 1 '^ERROR' "$log" || true)"
  fi
}
export -f run_one

for plusargs in "${runs[@]}"; do
  for seed in $(seq "$first_seed" "$last_seed"); do
    printf '%s\t%s\n' "$plusargs" "$seed"
  done
done >"$work/jobs.txt"

# The first run builds the cache alone, and the others then share it
first=$(head -n 1 "$work/jobs.txt")
{
  run_one "${first%%$'\t'*}" "${first##*$'\t'}"
  tail -n +2 "$work/jobs.txt" \
    | xargs -P "$jobs" -d '\n' -n 1 bash -c 'run_one "${1%%$'"'"'\t'"'"'*}" "${1##*$'"'"'\t'"'"'}"' _
} | sort -k2,2 -k4,4n >"$work/summary.txt"

# ============================================================================
# Verdict
# ============================================================================

expected=$(( ${#runs[@]} * (last_seed - first_seed + 1) ))
passed=$(grep -c '^pass ' "$work/summary.txt" || true)
grep '^FAIL ' "$work/summary.txt" || true
for plusargs in "${runs[@]}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',_')
  failed=$(grep -c "^FAIL $name " "$work/summary.txt" || true)
  if [[ $failed -gt 0 ]]; then
    echo "bench_seeds: $name failed with $failed of $(( last_seed - first_seed + 1 )) seeds"
  fi
done

if [[ $passed -ne $expected ]]; then
  echo "bench_seeds: FAIL ($passed of $expected runs passed, seeds $first_seed to $last_seed, summary $work/summary.txt)"
  exit 1
fi
echo "bench_seeds: PASS ($passed runs, seeds $first_seed to $last_seed)"
