#!/usr/bin/env python3
# deliberate test bug: ties the scan input of one flop of chain 1 to 0 in the placed tile netlist,
# which cuts the chain there
import re
import sys
from pathlib import Path

path = Path("build/irc_tile/placed.v")
text = path.read_text()
flop = re.escape(r"\g_cell[0].op_a[17]$_DFF_P_ ")
text, count = re.subn(rf"({flop}\s*\([^;]*?\.SI\()[^)]*(\))", r"\g<1>1'b0\2", text, count=1)
if count != 1:
    sys.exit(f"cut_scan_chain: no scan input of g_cell[0].op_a[17] in {path}")
path.write_text(text)
