#!/usr/bin/env python3
"""Count the hold cells of a placed or routed DEF and their area, by master.

Hold repair names its buffers hold<N>, and the tile's end repair names its delay cells hold_end<N>.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = float(width) * float(height)
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    sizes = cell_sizes(args.lef)
    text = Path(args.def_path).read_text()
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        sys.exit(f"hold_buffers: no COMPONENTS section in {args.def_path}")
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", match.group(2), re.M)
    if len(components) != int(match.group(1)):
        sys.exit(f"hold_buffers: read {len(components)} of {match.group(1)} components in {args.def_path}")

    counts = {"repair": Counter(), "end": Counter()}
    for name, master in components:
        if re.fullmatch(r"hold_end\d*", name):
            counts["end"][master] += 1
        elif re.fullmatch(r"hold\d+", name):
            counts["repair"][master] += 1

    missing = sorted({m for kind in counts.values() for m in kind if m not in sizes})
    if missing:
        sys.exit(f"hold_buffers: no size for {', '.join(missing)}")

    total_cells = 0
    total_area = 0.0
    for kind, label in (("repair", "hold repair"), ("end", "end delay cells")):
        cells = sum(counts[kind].values())
        area = sum(sizes[m] * n for m, n in counts[kind].items())
        total_cells += cells
        total_area += area
        masters = ", ".join(f"{n} {m}" for m, n in counts[kind].most_common())
        print(f"hold_buffers {args.label} {label}: {cells} cells, {area:.2f} um2 ({masters or 'none'})")
    print(f"hold_buffers {args.label} total: {total_cells} cells, {total_area:.2f} um2 of {len(components)} components")


if __name__ == "__main__":
    main()
