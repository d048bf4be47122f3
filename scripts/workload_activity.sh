#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# workload_activity.sh   Workload activity of geneve_decap for power
# ----------------------------------------------------------------------------
# Usage: workload_activity.sh [SEED]
# Writes build/power/workload.vcd (RTL names, rate window only) and
# build/power/workload.saif (names of the placed netlist, NETLIST_FILE).
# SOURCE_REV=REV simulates the RTL and testbench of that commit instead of
# the working tree, to match a netlist built from it.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

seed=${1:-1}
work=${POWER_DIR:-build/power}
netlist=${NETLIST_FILE:-build/layout/3_place.v}
mkdir -p "$work"

if [[ -z ${SIMULATE:-} ]]; then
  echo "workload_activity: FAIL (SIMULATE, the simulator command, is not set; run it from make)"
  exit 1
fi
if [[ ! -f $netlist ]]; then
  echo "workload_activity: FAIL (no netlist at $netlist)"
  exit 1
fi

# ============================================================================
# File list
# ============================================================================

source_dir=$root
if [[ -n ${SOURCE_REV:-} ]]; then
  source_dir=$work/source
  rm -rf "$source_dir"
  mkdir -p "$source_dir"
  git archive "$SOURCE_REV" design.json rtl sim model tb | tar -x -C "$source_dir"
fi

# RTL, then the testbench, then cell models that neither list names, then
# the dump module as a second top
file_list=$work/workload.f
python3 - "$source_dir" "$root/sim/activity_dump.sv" >"$file_list" <<'EOF'
import glob
import json
import os
import sys

source_dir, dump_module = sys.argv[1:3]
design = json.load(open(os.path.join(source_dir, "design.json")))
files = design["files"] + design["bench"]["files"]
models = [os.path.relpath(f, source_dir) for f in sorted(glob.glob(os.path.join(source_dir, "sim", "*.sv")))]
models = [f for f in models if f not in files and not f.endswith("activity_dump.sv")]
for name in files + models:
    print(os.path.join(source_dir, name))
print(dump_module)
EOF

bench=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$source_dir/design.json")

# ============================================================================
# Simulation
# ============================================================================

vcd=$work/workload.vcd
log=$work/workload_sim.log
rm -f "$vcd"
status=0
$SIMULATE -f "$file_list" --top "$bench" --top activity_dump --seed "$seed" \
  +test=workload +activity_vcd="$(realpath "$work")/workload.vcd" >"$log" 2>&1 || status=$?

grep -E '^(FIGURE|ACTIVITY)' "$log" || true
if [[ $status -ne 0 ]] || ! grep -q '^BENCH PASS' "$log" || [[ ! -s $vcd ]]; then
  echo "workload_activity: FAIL (exit $status, log $log)"
  exit 1
fi

# ============================================================================
# Netlist names
# ============================================================================

# The placed netlist is flat and its nets are anonymous, so only ports and
# registers can carry the simulated activity. Each register keeps its RTL
# name up to the '$_' suffix; its QN output gets the RTL bit with high and
# low time swapped.
saif=$work/workload.saif
python3 - "$vcd" "$netlist" "$saif" "$work/workload_activity.rpt" "$bench" <<'EOF'
import re
import sys

import numpy as np

vcd_path, netlist_path, saif_path, report_path, bench = sys.argv[1:6]
dut_scope = [bench, "dut"]

# Variables under the DUT, by dotted name
variables = {}
scope = []
with open(vcd_path) as vcd:
    for line in vcd:
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            if scope[:2] != dut_scope or words[1] == "parameter":
                continue
            width, ident, name = int(words[2]), words[3], words[4]
            msb = lsb = 0
            if len(words) > 6 and words[5].startswith("["):
                bounds = words[5].strip("[]").split(":")
                msb = int(bounds[0])
                lsb = int(bounds[-1])
            path = ".".join(scope[2:] + [name])
            variables[path] = (ident, width, msb, lsb)
        elif words[0] == "$enddefinitions":
            break

# Flop instances and ports of the netlist
text = open(netlist_path).read()
ports = []
for direction, bus, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
    for name in names.replace(",", " ").split():
        if bus:
            msb, lsb = (int(v) for v in bus.strip("[]").split(":"))
            ports += [(name, bit) for bit in range(min(msb, lsb), max(msb, lsb) + 1)]
        else:
            ports.append((name, None))

flops = []
for master, name, pins in re.findall(r"^\s*(\w+)\s+\\?(\S+)\s+\((.*?)\);", text, re.M | re.S):
    if "$_" not in name or not re.search(r"\.(Q|QN)\(", pins):
        continue
    output = "QN" if ".QN(" in pins else "Q"
    flops.append((name, output))

def locate(rtl_name, bit):
    entry = variables.get(rtl_name)
    if entry is None:
        return None
    ident, width, msb, lsb = entry
    if bit is None:
        return (ident, 0) if width == 1 else None
    offset = bit - lsb if msb >= lsb else lsb - bit
    if not 0 <= offset < width:
        return None
    return ident, width - 1 - offset

wanted = {}
port_bits = []
for name, bit in ports:
    found = locate(name, bit)
    if found:
        wanted.setdefault(found[0], set()).add(found[1])
        port_bits.append((name, bit, found))

flop_bits = []
missing = []
for name, output in flops:
    rtl = name.split("$_")[0]
    match = re.fullmatch(r"(.*)\[(\d+)\]", rtl)
    found = locate(match.group(1), int(match.group(2))) if match else None
    if found is None:
        found = locate(rtl, None)
    if found is None:
        missing.append(name)
        continue
    wanted.setdefault(found[0], set()).add(found[1])
    flop_bits.append((name, output, found))

# Toggle counts and high time over the dump window
widths = {v[0]: v[1] for v in variables.values()}
previous = {i: np.full(widths[i], ord("x"), dtype=np.uint8) for i in wanted}
changed_at = {i: 0 for i in wanted}
toggles = {i: np.zeros(widths[i]) for i in wanted}
high = {i: np.zeros(widths[i]) for i in wanted}
started = {i: False for i in wanted}
ONE = ord("1")

def update(ident, value, time):
    width = widths[ident]
    if len(value) < width:
        fill = value[0] if value[0] in "xXzZ" else "0"
        value = fill * (width - len(value)) + value
    new = np.frombuffer(value.lower().encode(), dtype=np.uint8)
    old = previous[ident]
    if started[ident]:
        high[ident] += (old == ONE) * (time - changed_at[ident])
        toggles[ident] += old != new
    started[ident] = True
    previous[ident] = new
    changed_at[ident] = time

time = start = None
with open(vcd_path) as vcd:
    for line in vcd:
        if line.startswith("$enddefinitions"):
            break
    for line in vcd:
        head = line[0]
        if head == "#":
            time = int(line[1:])
            if start is None:
                start = time
        elif head == "$":
            if line.startswith("$dumpoff"):
                break
        elif head in "bB":
            value, ident = line[1:].split()
            if ident in previous:
                update(ident, value, time)
        elif head in "01xXzZ":
            ident = line[1:].strip()
            if ident in previous:
                update(ident, head, time)
end = time
duration = end - start
for ident in previous:
    high[ident] += (previous[ident] == ONE) * (end - changed_at[ident])

def saif_escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)

def durations(ident, index, inverted):
    t1 = int(high[ident][index])
    t0 = duration - t1
    if inverted:
        t0, t1 = t1, t0
    return f"(T0 {t0}) (T1 {t1}) (TX 0) (TC {int(toggles[ident][index])})"

with open(saif_path, "w") as saif:
    saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
    saif.write(f'(DESIGN "geneve_decap")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n')
    saif.write(f"(INSTANCE {bench}\n (INSTANCE dut\n  (NET\n")
    for name, bit, (ident, index) in port_bits:
        net = name if bit is None else f"{name}\\[{bit}\\]"
        saif.write(f"   ({net} {durations(ident, index, False)})\n")
    saif.write("  )\n")
    for name, output, (ident, index) in flop_bits:
        saif.write(f"  (INSTANCE {name}\n   (NET ({output} {durations(ident, index, output == 'QN')}))\n  )\n")
    saif.write(" )\n)\n)\n")

period = 833.3
rates = [toggles[i][k] / (duration / period) for _, _, (i, k) in flop_bits]
with open(report_path, "w") as report:
    report.write(f"window_ps           {start} {end}\n")
    report.write(f"cycles              {duration / period:.0f}\n")
    report.write(f"ports_matched       {len(port_bits)} of {len(ports)}\n")
    report.write(f"registers_matched   {len(flop_bits)} of {len(flops)}\n")
    report.write(f"register_toggle_mean {np.mean(rates):.4f} per core_clk cycle\n")
    for name in missing:
        report.write(f"unmatched {name}\n")
print(open(report_path).read().split("unmatched")[0], end="")
EOF

echo "workload_activity: PASS ($saif)"
