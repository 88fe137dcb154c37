#!/usr/bin/env python3
"""Cells of a netlist by threshold voltage and kind."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--max-slvt", type=float, required=True, help="largest SLVT share, in percent")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    body = text[text.index(f"module {args.top}("):]
    body = body[:body.index("endmodule")]
    cells = re.findall(r"^\s*(\w+?_ASAP7_75t_(R|L|SL))\s", body, re.M)
    if not cells:
        sys.exit(f"cell_mix: no ASAP7 cells in {args.top}")

    by_threshold = Counter(THRESHOLDS[threshold] for _, threshold in cells)
    kinds = Counter()
    for name, _ in cells:
        if re.match(r"(DFF|SDF)", name):
            kinds["flops"] += 1
        elif name.startswith("ICG"):
            kinds["clock gates"] += 1
        elif re.match(r"(BUF|HB)", name):
            kinds["buffers"] += 1
    total = len(cells)
    print(f"{total} cells: " + ", ".join(f"{kinds[kind]} {kind}" for kind in ("flops", "clock gates", "buffers")))
    for threshold in THRESHOLDS.values():
        print(f"  {threshold:5} {by_threshold[threshold]:7} {100 * by_threshold[threshold] / total:5.1f}%")
    slvt = 100 * by_threshold["SLVT"] / total
    if slvt > args.max_slvt:
        sys.exit(f"cell_mix: SLVT is {slvt:.1f}% of the cells, over {args.max_slvt}%")


if __name__ == "__main__":
    main()
