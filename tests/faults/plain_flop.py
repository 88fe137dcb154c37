#!/usr/bin/env python3
# deliberate test bug: puts a plain flop in place of the first scan flop of the placed tile
import re
import sys
from pathlib import Path

path = Path("build/irc_tile/placed.def")
text = path.read_text()
text, count = re.subn(r"(\n\s+- \S+ )SDFHx1_ASAP7_75t_R( )", r"\1DFFHQNx1_ASAP7_75t_R\2", text, count=1)
if count != 1:
    sys.exit(f"plain_flop: no SDFHx1_ASAP7_75t_R in {path}")
path.write_text(text)
