#!/usr/bin/env python3
# deliberate test bug: deletes one spare instance and every connection to it from a level's final
# DEF, by default the first spare flop in the COMPONENTS section
import argparse
import re
import sys
from pathlib import Path

DEFS = {
    "tile": "build/irc_tile/flow/results/asap7/irc_tile/base/6_final.def",
    "top": "build/biela_irc/flow/results/asap7/biela_irc/base/6_final.def",
}

parser = argparse.ArgumentParser()
parser.add_argument("level", nargs="?", choices=sorted(DEFS), default="tile")
parser.add_argument("--def", dest="def_path")
parser.add_argument("--name", help="spare to delete")
arguments = parser.parse_args()

path = Path(arguments.def_path or DEFS[arguments.level])
text = path.read_text()
components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if not components:
    sys.exit(f"drop_spare: no COMPONENTS section in {path}")
if arguments.name:
    pattern = rf"^\s*- {re.escape(arguments.name)} \S+ [^;]*;\n"
else:
    pattern = r"^\s*- spare_\S+ SDF\S+ [^;]*;\n"
entry = re.search(pattern, components.group(2), re.M)
if not entry:
    sys.exit(f"drop_spare: no spare {arguments.name or 'flop'} in {path}")
name = entry.group(0).split()[1]

# Component and its count
start = components.start(2) + entry.start()
text = text[:start] + text[start + len(entry.group(0)):]
count = int(components.group(1))
text = text[:components.start(1)] + str(count - 1) + text[components.end(1):]

# Connections in the nets and special nets
for section in ("SPECIALNETS", "NETS"):
    block = re.search(rf"^{section} \d+ ;\n.*?^END {section}", text, re.M | re.S)
    if block:
        cleaned = re.sub(rf" \( {re.escape(name)} \S+ \)", "", block.group(0))
        text = text[:block.start()] + cleaned + text[block.end():]

path.write_text(text)
print(f"drop_spare: deleted {name} from {path}")
