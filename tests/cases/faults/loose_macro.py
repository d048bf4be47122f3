#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# loose_macro.py   Planted fault: loose macro, constraint on no port
# ----------------------------------------------------------------------------
# Deliberate test bug for the sign-off's fault check. The first SRAM macro
# of the placed DEF is left PLACED rather than FIXED, and the functional
# constraints get an output delay on a port that does not exist.

import re
import sys

def_path, sdc_path = sys.argv[1], sys.argv[2]
with open(def_path) as stream:
    text = stream.read()
text, loosened = re.subn(r"( fakeram\w+ \+ )FIXED", r"\1PLACED", text, count=1)
if loosened != 1:
    sys.exit(f"loose_macro: no fixed macro in {def_path}")
with open(def_path, "w") as stream:
    stream.write(text)

with open(sdc_path, "a") as stream:
    stream.write("set_output_delay 375 -clock core_clk [get_ports m_axis_tuser]\n")
print(f"loose_macro: one macro left PLACED in {def_path}, m_axis_tuser constrained in {sdc_path}")
