#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# simulate_repeat.sh   Poppy run that keeps its build in a cache
# ----------------------------------------------------------------------------
# Usage: simulate_repeat.sh CACHE_DIR TIMESCALE ARGUMENTS...
# Runs that share CACHE_DIR build the sources once. Poppy exits 0 after a
# bench's own BENCH FAIL, so the caller reads the bench's verdict line.
set -euo pipefail
cache=$1
timescale=$2
shift 2
exec "${POPPY:-poppy}" sim --cache "$cache" --timescale "$timescale" "$@"
