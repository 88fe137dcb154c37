#!/usr/bin/env python3
# deliberate test bug: swaps every RVT cell of the synthesized tile for its SLVT twin
import re
import sys
from pathlib import Path

path = Path("build/irc_tile/synth/irc_tile.v")
text, count = re.subn(r"(\w+_ASAP7_75t_)R\b", r"\1SL", path.read_text())
if not count:
    sys.exit(f"slvt_swap: no RVT cell in {path}")
path.write_text(text)
