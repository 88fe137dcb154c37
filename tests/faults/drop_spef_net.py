#!/usr/bin/env python3
# deliberate test bug: drops the parasitics of one loaded net of the top, the first one with
# more than one connection
import re
import sys
from pathlib import Path

path = Path("build/biela_irc/flow/results/asap7/biela_irc/base/6_final.spef")
text = path.read_text()
for match in re.finditer(r"^\*D_NET .*?^\*END\n", text, re.M | re.S):
    connections = re.search(r"^\*CONN\n(.*?)^\*(?:CAP|RES|END)", match.group(0), re.M | re.S)
    if connections and len(connections.group(1).split("\n")) > 3:
        path.write_text(text[:match.start()] + text[match.end():])
        break
else:
    sys.exit(f"drop_spef_net: no net with more than one load in {path}")
