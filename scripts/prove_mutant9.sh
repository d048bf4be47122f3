#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# prove_mutant9.sh   Formal proof that mutant 9 changes no output
# ----------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work=${PROOF_DIR:-build/mutant9}
rm -rf "$work"
mkdir -p "$work"

cp rtl/geneve_decap_pkg.sv rtl/control_regs.sv rtl/table_access.sv "$work"/
cp tests/cases/mutant9/command_path.sv tests/cases/mutant9/command_miter.sv tests/cases/mutant9/mutant9.sby "$work"/

# Mutant 9 holds the open-command term of command_end at 1. The stuck-low
# copy holds it at 0 and must fail, which shows that the miter sees the term.
term='request_busy \&\& !request_done \&\& table_cmd_done;'
for variant in mutant:1 stuck_low:0; do
  name=${variant%%:*}
  value=${variant##*:}
  sed -e 's/^module control_regs$/module control_regs_mutant/' \
      -e "s/^\(  assign command_end   = \)$term/\11'b$value \&\& table_cmd_done;/" \
      rtl/control_regs.sv > "$work/control_regs_$name.sv"
  if cmp -s rtl/control_regs.sv "$work/control_regs_$name.sv" || ! grep -q "1'b$value && table_cmd_done" "$work/control_regs_$name.sv"; then
    echo "prove_mutant9: FAIL (command_end not found in rtl/control_regs.sv)"
    exit 1
  fi
done

# Tasks and the result each must give
status=0
cd "$work"
for entry in zero_start:PASS from_reset:PASS answer_cover:PASS stuck_low_check:FAIL; do
  task=${entry%%:*}
  wanted=${entry##*:}
  sby -f mutant9.sby "$task" > "$task.log" 2>&1 || true
  result=$(grep -o 'DONE ([A-Z]*' "$task.log" | tail -n 1 | sed 's/DONE (//')
  if [[ $result == "$wanted" ]]; then
    echo "ok    $task $result"
  else
    echo "MISS  $task ${result:-no result}, expected $wanted ($work/$task.log)"
    status=1
  fi
done

if [[ $status -ne 0 ]]; then
  echo "prove_mutant9: FAIL"
  exit 1
fi
echo "prove_mutant9: PASS (mutant 9 changes no output of control_regs and table_access)"
