#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove.py   Equivalence proof of a geneve_decap netlist against RTL
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import subprocess
import sys

TOP = "geneve_decap"
CLOCKS = ["core_clk", "cfg_clk"]
SCAN_OUTPUTS = ["scan_out"]
WALL_SECONDS = 3600

# Both resets are held through the three synchronizer stages and beyond
RESET_CYCLES = 8
GATESYN = os.environ.get("GATESYN", "gatesyn")
EQCHECK = os.environ.get("EQCHECK", "eqcheck")


def cell_libraries():
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    found = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            found += sorted(glob.glob(f"{folder}/asap7sc7p5t_{group}_{vt}_SS_nldm_*"))
    macros = [f"{folder}/{name}.lib" for name in ("fakeram7_64x256", "fakeram_256x64", "fakeram7_256x32")]
    return found, macros


def linked(source, target):
    """A hard link where the file system allows one, else a copy."""
    try:
        os.link(source, target)
    except OSError:
        shutil.copy2(source, target)


def without_outputs(text, names):
    """The netlist with the named output ports turned into inner wires."""
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port not in names)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for name in names:
        text = re.sub(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?{name}\s*;)", r"\1wire\2", text, count=1, flags=re.M)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work", help="folder for the proof, created if missing")
    parser.add_argument("netlist")
    parser.add_argument("stages", help="stage folder of the synthesis run, or '-' for none")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # The checker refuses links and inputs beside its own folder, so it runs in
    # the real path with every input one folder below
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(inputs, ignore_errors=True)
    os.makedirs(inputs)

    cells, macros = cell_libraries()
    libraries = [argument for path in cells + macros for argument in ("--lib", path)]

    # Reference
    reference = os.path.join(inputs, "reference.v")
    removed = [argument for name in SCAN_OUTPUTS for argument in ("--remove-port", name)]
    subprocess.run([GATESYN, "ref", "--top", TOP, *libraries, *removed,
                    "--findings", os.path.join(inputs, "findings.txt"),
                    "-o", reference, *args.sources], check=True)

    # Netlist without the scan outputs
    with open(args.netlist) as source:
        text = source.read()
    with open(os.path.join(inputs, "netlist.v"), "w") as copy:
        copy.write(without_outputs(text, SCAN_OUTPUTS))

    hints = []
    if args.stages != "-":
        shutil.copytree(args.stages, os.path.join(inputs, "stages"), copy_function=linked)
        hints = ["in/stages"]

    # An x in the reference lets any value pass only where the findings say the
    # RTL leaves a value open
    with open(os.path.join(inputs, "findings.txt")) as findings:
        kinds = {line.split()[0] for line in findings if line.strip()}
    golden_x = "dont_care" if kinds & {"x", "undriven", "full_case", "parallel_case"} else "free"

    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/reference.v', 'in/reference.v.boxes']",
        "  - ['in/netlist.v', 'in/reference.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(cells + macros)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "constants: {scan_en: 0}",
        "reset: {core_rst_n: 0, cfg_rst_n: 0}",
        f"reset_cycles: {RESET_CYCLES}",
        "control_rule: off",
        f"hints: {quoted(hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {WALL_SECONDS}",
        "report_json: 'in/report.json'",
        "log_file: 'in/eqcheck.log'",
    ]
    with open(os.path.join(inputs, "job.yaml"), "w") as file:
        file.write("\n".join(job) + "\n")

    result = subprocess.run([EQCHECK, "--config", "in/job.yaml"], cwd=work)
    verdict = os.path.join(work, "verdict.txt")
    if os.path.exists(verdict):
        os.remove(verdict)
    if result.returncode == 0:
        with open(verdict, "w") as file:
            file.write(f"equivalent {args.netlist}\n")
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
