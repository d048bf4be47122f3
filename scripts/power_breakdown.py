#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_breakdown.py   Sign-off power by group, threshold and unit
# ----------------------------------------------------------------------------

import argparse
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
TOLERANCE_PCT = 2.0


class InputError(Exception):
    pass


def need(path):
    if not path.is_file():
        raise InputError(f"missing file {path}")
    return path


# ============================================================================
# Inputs
# ============================================================================

def read_instances(path):
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    instances = {}
    with open(path) as table:
        first = table.readline().rstrip("\n").split("\t")
        if first != header:
            raise InputError(f"{path}:1: unexpected header {first}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise InputError(f"{path}:{number}: {len(fields)} fields, expected 6")
            name, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {line.strip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError(f"{path}:{number}: total of {name} is not its sum")
            if name in instances:
                raise InputError(f"{path}:{number}: instance {name} listed twice")
            instances[name] = (cell, internal, switching, leakage)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


# The sign-off writes the table of rates and then the loop that applies
# them; the loop's lines are the only others accepted
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_LOOP = {
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity "
    "[get_ports *] sta::set_power_input_port_activity] {",
    "foreach object $objects {",
    "set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "}",
    "",
}


def read_activity(path):
    activity = {}
    with open(path) as script:
        for number, line in enumerate(script, start=1):
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if not match:
                if line.strip() in ACTIVITY_LOOP:
                    continue
                raise InputError(f"{path}:{number}: unparsed line {line.strip()[:80]!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise InputError(f"{path}:{number}: not a number in {line.strip()[:80]!r}")
    return activity


STATEMENT_HEADS = ("module ", "input ", "output ", "inout ", "wire ", "endmodule")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(([^()]*)\)")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    """Cells and pin nets of each instance of a flat netlist."""
    cells = {}
    pins = {}
    with open(path) as source:
        text = source.read()
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(STATEMENT_HEADS):
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise InputError(f"{path}: unparsed statement {statement[:80]!r}")
        cell, name, body = match.groups()
        name = net_name(name)
        connections = {}
        for pin, net in CONNECTION.findall(body):
            if not net.strip().startswith("{"):
                connections[pin] = net_name(net)
        cells[name] = cell
        pins[name] = connections
    return cells, pins


# ============================================================================
# Clock network
# ============================================================================

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


# The kit's delay cells (HB*) count as buffers, since the hold and repair
# stages place them as such
def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "CKINV", "HB"))


def is_register(cell):
    return cell.startswith(("SDF", "DFF", "DHL", "DLL"))


def trace_clocks(cells, pins, ports):
    """Instances with an input on a clock net, and the clock port behind each
    register clock pin with whether a clock gate stands between them."""
    loads = defaultdict(list)
    for name, connections in pins.items():
        for pin, net in connections.items():
            loads[net].append((name, pin))

    on_clock = set()
    registers = {}
    pending = [(port, port, False) for port in ports]
    seen = set()
    while pending:
        net, root, gated = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads[net]:
            cell = cells[name]
            if is_buffer(cell) and pin == "A":
                on_clock.add(name)
                pending.append((pins[name]["Y"], root, gated))
            elif cell.startswith("ICG") and pin == "CLK":
                pending.append((pins[name]["GCLK"], root, True))
            elif is_register(cell) and pin == "CLK":
                registers[name] = (root, gated)
            elif pin not in OUTPUT_PINS and not (cell.startswith("fakeram") and pin == "clk"):
                on_clock.add(name)
    return on_clock, registers


# ============================================================================
# Groups
# ============================================================================

GROUPS = [
    "clock tree",
    "clock gates",
    "registers",
    "combinational logic",
    "hold buffers",
    "repair and port buffers",
    "SRAMs (Liberty)",
    "fill and tap cells",
]
CLOCK_NAMES = re.compile(r"^(clkbuf_|sram_clock_tap_|sram_clock_repeater_|cfg_clk_delay)")
HOLD_NAMES = re.compile(r"^hold\d+$")
REPAIR_NAMES = re.compile(r"^(rebuffer|load_slew|input|output_port_buffer)\d*$")
PHYSICAL_CELLS = ("FILLER", "TAPCELL", "DECAP")


def group_of(name, cell, on_clock):
    if cell.startswith("fakeram"):
        return "SRAMs (Liberty)"
    if cell.startswith(PHYSICAL_CELLS):
        return "fill and tap cells"
    if cell.startswith("ICG"):
        return "clock gates"
    if is_register(cell):
        return "registers"
    if CLOCK_NAMES.match(name) or name in on_clock:
        if not is_buffer(cell):
            raise InputError(f"clock cell {name} is a {cell}")
        return "clock tree"
    if HOLD_NAMES.match(name):
        if not is_buffer(cell):
            raise InputError(f"hold cell {name} is a {cell}")
        return "hold buffers"
    if REPAIR_NAMES.match(name):
        if not is_buffer(cell):
            raise InputError(f"repair cell {name} is a {cell}")
        return "repair and port buffers"
    if "_ASAP7_75t_" not in cell:
        raise InputError(f"instance {name} of cell {cell} fits no group")
    return "combinational logic"


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    return re.sub(r"[_\d]+$", "", name) + "_*"


# ============================================================================
# Tables
# ============================================================================

def is_number(value):
    try:
        float(value)
    except ValueError:
        return value == "-"
    return True


def print_table(title, header, rows, footer=None):
    table = [header] + rows + ([footer] if footer else [])
    widths = [max(len(str(row[column])) for row in table) for column in range(len(header))]
    text = [column == 0 or any(not is_number(row[column]) for row in rows) for column in range(len(header))]

    def line(row):
        cells = []
        for column, value in enumerate(row):
            if text[column]:
                cells.append(str(value).ljust(widths[column]))
            else:
                cells.append(str(value).rjust(widths[column]))
        return "  ".join(cells).rstrip()

    rule = "  ".join("-" * width for width in widths)
    print(title)
    print()
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    if footer:
        print(rule)
        print(line(footer))
    print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def pct(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "-"


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off build by group")
    parser.add_argument("build", nargs="?", default="build/signoff/geneve_decap",
                        help="sign-off build folder of the design")
    parser.add_argument("--limits", default=str(PROJECT_DIR / "signoff" / "geneve_decap.limits.toml"),
                        help="limits file with [power] macro_mw")
    arguments = parser.parse_args()

    build = Path(arguments.build)
    report = json.loads(need(build / "report.json").read_text())
    limits = tomllib.loads(need(Path(arguments.limits)).read_text())
    instances = read_instances(need(build / "power" / "instances.tsv"))
    activity = read_activity(need(build / "activity" / "activity.tcl"))
    cells, pins = read_netlist(need(build / "layout" / "final.v"))

    figures = report.get("figures", {})
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if key not in figures:
            raise InputError(f"{build / 'report.json'}: no figure {key}")
    macro_mw = limits.get("power", {}).get("macro_mw")
    if not macro_mw:
        raise InputError(f"{arguments.limits}: no [power] macro_mw")

    # Every instance of the power table is in the netlist under the same cell,
    # but for the fill and tap cells, which the netlist leaves out
    missing = [name for name, (cell, *_) in instances.items()
               if name not in cells and not cell.startswith(PHYSICAL_CELLS)]
    if missing:
        raise InputError(f"{len(missing)} instances of instances.tsv not in final.v, first {missing[0]}")
    extra = [name for name in cells if name not in instances]
    if extra:
        raise InputError(f"{len(extra)} instances of final.v not in instances.tsv, first {extra[0]}")
    for name, (cell, *_) in instances.items():
        if name in cells and cells[name] != cell:
            raise InputError(f"{name} is {cell} in instances.tsv and {cells[name]} in final.v")

    for port in ("core_clk", "cfg_clk"):
        if port not in activity:
            raise InputError(f"activity.tcl has no rate for port {port}")
    core_rate = activity["core_clk"][0]
    cfg_rate = activity["cfg_clk"][0]
    core_hz = core_rate / 2.0
    on_clock, clock_pins = trace_clocks(cells, pins, ["core_clk", "cfg_clk"])

    # ------------------------------------------------------------------------
    # Power by group
    # ------------------------------------------------------------------------

    sums = {group: [0, 0.0, 0.0, 0.0] for group in GROUPS}
    groups = {}
    for name, (cell, internal, switching, leakage) in instances.items():
        group = group_of(name, cell, on_clock)
        groups[name] = group
        entry = sums[group]
        entry[0] += 1
        entry[1] += internal
        entry[2] += switching
        entry[3] += leakage

    sram_cells = defaultdict(int)
    for name, (cell, *_) in instances.items():
        if groups[name] == "SRAMs (Liberty)":
            sram_cells[cell] += 1
    access_w = 0.0
    for cell, count in sram_cells.items():
        if cell not in macro_mw:
            raise InputError(f"{arguments.limits}: no macro_mw for {cell}")
        access_w += count * macro_mw[cell] * 1e-3
    sram_count = sum(sram_cells.values())

    total_w = sum(entry[1] + entry[2] + entry[3] for entry in sums.values()) + access_w
    rows = []
    for group in GROUPS:
        count, internal, switching, leakage = sums[group]
        group_w = internal + switching + leakage
        rows.append([group, count, mw(internal), mw(switching), mw(leakage), mw(group_w), pct(group_w, total_w)])
    rows.append(["SRAM access (limits)", sram_count, "-", "-", "-", mw(access_w), pct(access_w, total_w)])
    totals = [sum(entry[column] for entry in sums.values()) for column in range(4)]
    footer = ["total", totals[0], mw(totals[1]), mw(totals[2]), mw(totals[3]), mw(total_w), "100.0"]
    print_table("Power by group at TT, workload activity (mW)",
                ["Group", "Cells", "Internal", "Switching", "Leakage", "Total", "Share %"], rows, footer)

    reported_w = figures["power_mw"] * 1e-3
    difference_pct = 100.0 * (total_w - reported_w) / reported_w
    rows = [
        ["internal", mw(totals[1]), f"{figures['internal_power_mw']:.3f}"],
        ["switching", mw(totals[2]), f"{figures['switching_power_mw']:.3f}"],
        ["leakage", mw(totals[3]), f"{figures['leakage_power_mw']:.3f}"],
        ["total with SRAM access", mw(total_w), f"{figures['power_mw']:.3f}"],
    ]
    print_table("Check against report.json (mW)", ["Figure", "This script", "report.json"], rows)
    print(f"difference {(total_w - reported_w) * 1e3:+.3f} mW ({difference_pct:+.2f}%), "
          f"limit {TOLERANCE_PCT:.0f}%")
    print()

    # ------------------------------------------------------------------------
    # Leakage by threshold voltage
    # ------------------------------------------------------------------------

    flavours = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    by_vt = {vt: [0, 0.0, 0.0] for vt in flavours.values()}
    for name, (cell, internal, switching, leakage) in instances.items():
        if groups[name] in ("SRAMs (Liberty)", "fill and tap cells"):
            continue
        match = re.search(r"_ASAP7_75t_(R|L|SL)$", cell)
        if not match:
            raise InputError(f"cell {cell} of {name} has no threshold suffix")
        entry = by_vt[flavours[match.group(1)]]
        entry[0] += 1
        entry[1] += leakage
        entry[2] += internal + switching + leakage
    cell_count = sum(entry[0] for entry in by_vt.values())
    leakage_w = sum(entry[1] for entry in by_vt.values())
    rows = [[vt, count, pct(count, cell_count), mw(leak), pct(leak, leakage_w), mw(power)]
            for vt, (count, leak, power) in by_vt.items()]
    sram_leakage = sums["SRAMs (Liberty)"][3]
    footer = ["standard cells", cell_count, "100.0", mw(leakage_w), "100.0",
              mw(sum(entry[2] for entry in by_vt.values()))]
    print_table("Leakage by threshold voltage, standard cells without fill and taps (mW)",
                ["Vt", "Cells", "Cells %", "Leakage", "Leakage %", "Total"], rows, footer)
    print(f"SRAM leakage {mw(sram_leakage)} mW in {sram_count} macros, not counted above")
    print()

    # ------------------------------------------------------------------------
    # Registers by unit
    # ------------------------------------------------------------------------

    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    gate_counts = defaultdict(int)
    for name, (cell, internal, switching, leakage) in instances.items():
        if groups[name] != "registers":
            continue
        if name not in clock_pins:
            raise InputError(f"register {name} is on no clock net of core_clk or cfg_clk")
        root, behind_gate = clock_pins[name]
        clock_key = f"{name}.CLK"
        output_key = f"{name}.QN" if f"{name}.QN" in activity else f"{name}.Q"
        if clock_key not in activity or output_key not in activity:
            raise InputError(f"register {name} has no clock or output activity")
        clock_rate = activity[clock_key][0]
        full_rate = core_rate if root == "core_clk" else cfg_rate
        kind = "free" if clock_rate >= 0.995 * full_rate else "gated"
        if behind_gate:
            gate_counts[kind] += 1
        entry = units[(unit_of(name), root, kind)]
        entry[0] += 1
        entry[1] += internal + switching + leakage
        entry[2] += clock_rate / 2.0 / core_hz
        entry[3] += activity[output_key][0] / core_hz

    rows = []
    class_totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for key in sorted(units, key=lambda key: (-units[key][1], key)):
        unit, root, kind = key
        count, power, clocks, outputs = units[key]
        rows.append([unit, root, kind, count, mw(power), f"{clocks / count:.3f}", f"{outputs / count:.3f}"])
        for total_key in ((root, kind), ("all", "all")):
            entry = class_totals[total_key]
            for column in range(4):
                entry[column] += units[key][column]
    for root, kind in sorted(class_totals):
        if root == "all":
            continue
        count, power, clocks, outputs = class_totals[(root, kind)]
        rows.append([f"all {kind} on {root}", root, kind, count, mw(power),
                     f"{clocks / count:.3f}", f"{outputs / count:.3f}"])
    count, power, clocks, outputs = class_totals[("all", "all")]
    footer = ["all registers", "", "", count, mw(power), f"{clocks / count:.3f}", f"{outputs / count:.3f}"]
    print_table("Register power by unit (clock edges and output toggles per core_clk cycle)",
                ["Unit", "Clock", "Class", "Count", "mW", "Edges", "Toggles"], rows, footer)
    print(f"{sum(gate_counts.values())} registers behind a clock gate, "
          f"{gate_counts['free']} of them clocked in every cycle")
    print()

    # ------------------------------------------------------------------------
    # SRAMs
    # ------------------------------------------------------------------------

    rows = []
    for name in sorted(name for name in instances if groups[name] == "SRAMs (Liberty)"):
        cell, internal, switching, leakage = instances[name]
        figures_found = []
        for pin in ("clk", "ce_in", "we_in"):
            key = f"{name}.{pin}"
            if key not in activity:
                raise InputError(f"SRAM {name} has no activity on {pin}")
            figures_found.append(activity[key])
        (clock_rate, _), (_, ce_duty), (_, we_duty) = figures_found
        rows.append([name, cell, mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage),
                     f"{macro_mw[cell]:.1f}", f"{clock_rate / 2.0 / core_hz:.3f}", f"{ce_duty:.3f}",
                     f"{we_duty:.3f}"])
    count, internal, switching, leakage = sums["SRAMs (Liberty)"]
    footer = ["all SRAMs", "", mw(internal), mw(switching), mw(leakage), mw(internal + switching + leakage),
              f"{access_w * 1e3:.1f}", "", "", ""]
    print_table("SRAMs: Liberty power and access power (mW), clock edges per cycle, enable duty",
                ["Instance", "Cell", "Internal", "Switching", "Leakage", "Total", "Access", "Edges",
                 "ce_in", "we_in"], rows, footer)

    if abs(difference_pct) > TOLERANCE_PCT:
        raise InputError(f"total {mw(total_w)} mW is {difference_pct:+.2f}% from report.json's "
                         f"{figures['power_mw']:.3f} mW")
    print("POWER BREAKDOWN PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        sys.exit(1)
