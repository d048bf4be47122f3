#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# turned_table.py   Planted fault: turned macro, moved input pin
# ----------------------------------------------------------------------------
# Deliberate test bug for the sign-off's fault check. The lane 1 action
# table is turned to R180 and the pin of s_axis_tdata[0] is moved to the
# east edge of the die.

import re
import sys

path = sys.argv[1]
with open(path) as stream:
    text = stream.read()

text, turned = re.subn(r"(g_option_match\\\[1\\\]\.u_option_match\.u_action_table\.u_macro \S+ \+ FIXED \( \d+ \d+ \) )N ;",
                       r"\1S ;", text, count=1)
die = re.search(r"DIEAREA \( \d+ \d+ \) \( (\d+) \d+ \)", text)
pin = re.compile(r"(- s_axis_tdata\[0\] \+ NET .*?\+ PLACED \( )(\d+)( \d+ \))", re.S)
text, moved = pin.subn(lambda match: match.group(1) + str(int(die.group(1)) - 42) + match.group(3), text, count=1)
if turned != 1 or moved != 1 or die is None:
    sys.exit(f"turned_table: turned {turned}, moved {moved} in {path}")

with open(path, "w") as stream:
    stream.write(text)
print(f"turned_table: lane 1 action table turned, s_axis_tdata[0] moved east in {path}")
