#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# stage.sh   Run a flow stage when its inputs' content changes
# ----------------------------------------------------------------------------
# Usage: stage.sh NAME [-o OUTPUT]... INPUT... -- COMMAND...
# The stage runs when the hash of its inputs' content and of its command
# differs from the hash stored after its last successful run, so a fresh
# checkout with new dates reuses results whose inputs did not change.

set -euo pipefail

name=$1
shift

outputs=()
while [[ $# -gt 1 && $1 == "-o" ]]; do
  outputs+=("$2")
  shift 2
done

inputs=()
while [[ $# -gt 0 && $1 != "--" ]]; do
  inputs+=("$1")
  shift
done
if [[ $# -eq 0 ]]; then
  echo "stage.sh: $name has no command" >&2
  exit 2
fi
shift

stamp_dir=build/stamps
mkdir -p "$stamp_dir"
stamp=$stamp_dir/$name.sha256

for input in "${inputs[@]}"; do
  if [[ ! -e $input ]]; then
    echo "stage.sh: $name is missing its input $input" >&2
    exit 2
  fi
done

hash=$( { printf '%s\n' "$*"; for input in "${inputs[@]}"; do printf '%s\n' "$input"; cat "$input"; done; } | sha256sum | cut -d' ' -f1)

present=1
for output in "${outputs[@]}"; do
  [[ -e $output ]] || present=0
done

if [[ $present -eq 1 && -f $stamp && $(cat "$stamp") == "$hash" ]]; then
  echo "stage $name: inputs unchanged, kept"
  exit 0
fi

rm -f "$stamp"
echo "stage $name: running"
"$@"
echo "$hash" >"$stamp"
