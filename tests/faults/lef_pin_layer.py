#!/usr/bin/env python3
# deliberate test bug: moves the first M5 pin shape of the tile abstract to M4
import sys
from pathlib import Path

path = Path("build/irc_tile/views/irc_tile.lef")
text = path.read_text()
if "LAYER M5 ;" not in text:
    sys.exit(f"lef_pin_layer: no M5 shape in {path}")
path.write_text(text.replace("LAYER M5 ;", "LAYER M4 ;", 1))
