#!/usr/bin/env python3
"""Cells of a netlist by threshold voltage and kind, and a layout's utilization."""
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
    parser.add_argument("--def", dest="def_file", help="placed or routed layout, for its utilization")
    parser.add_argument("--lef", nargs="+", default=[], help="technology and cell LEF")
    parser.add_argument("--macro-lef", nargs="+", default=[], help="LEF of macros, left out of the utilization")
    parser.add_argument("--strip-below", help="macro whose lowest instance bounds the strip's rows from above")
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    header = re.search(rf"^module {re.escape(args.top)}\s*\(", text, re.M)
    if not header:
        sys.exit(f"cell_mix: no module {args.top} in {args.netlist}")
    body = text[header.start():]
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
    if args.def_file:
        utilization(args)


# Cells and taps over the core rows, without fill
def utilization(args):
    sys.path.insert(0, str(Path(__file__).parent))
    from check_floorplan import Layout, read_lef

    layout = Layout(args.def_file)
    sizes, _ = read_lef(args.lef)
    macros, _ = read_lef(args.macro_lef)
    missing = sorted({master for master, *_ in layout.components.values() if master not in sizes and master not in macros})
    if missing:
        sys.exit(f"cell_mix: no LEF size for {', '.join(missing[:5])}")
    rows_y = sorted({y for _, y, _ in layout.rows})
    row_height = layout.um(rows_y[1] - rows_y[0])
    core_area = sum(layout.um(x1 - x0) * row_height for x0, _, x1 in layout.rows)
    cells = [master for master, *_ in layout.components.values()
             if master not in macros and not master.startswith(("FILLER", "DECAP"))]
    cell_area = sum(sizes[master][0] * sizes[master][1] for master in cells)
    percent = 100 * cell_area / core_area
    print(f"{len(cells)} cells and taps, {cell_area:.1f} um2 over {core_area:.1f} um2 of rows: {percent:.1f}% utilization")
    spares = [master for name, (master, *_) in layout.components.items() if name.startswith("spare_")]
    spare_area = sum(sizes[master][0] * sizes[master][1] for master in spares)
    print(f"  without the {len(spares)} spare cells ({spare_area:.1f} um2): {100 * (cell_area - spare_area) / core_area:.1f}% utilization")
    if args.strip_below:
        feet = [y for master, x, y, _ in layout.components.values() if master == args.strip_below and y is not None]
        if not feet:
            sys.exit(f"cell_mix: no placed {args.strip_below} bounds the strip")
        top = min(feet)
        strip_rows = [(x0, y, x1) for x0, y, x1 in layout.rows if y + (rows_y[1] - rows_y[0]) <= top]
        strip_area = sum(layout.um(x1 - x0) * row_height for x0, _, x1 in strip_rows)
        in_strip = [(name, master) for name, (master, x, y, _) in layout.components.items()
                    if master in sizes and not master.startswith(("FILLER", "DECAP")) and y is not None and y < top]
        area = sum(sizes[master][0] * sizes[master][1] for _, master in in_strip)
        spare_strip = sum(sizes[master][0] * sizes[master][1] for name, master in in_strip if name.startswith("spare_"))
        print(f"  strip: {area:.1f} um2 over {strip_area:.1f} um2 of rows under {args.strip_below}: "
              f"{100 * area / strip_area:.1f}% density, {100 * (area - spare_strip) / strip_area:.1f}% without the spare cells")
    placed_macros = Counter(master for master, *_ in layout.components.values() if master in macros)
    if placed_macros:
        print("  macros left out: " + ", ".join(f"{count} {master}" for master, count in sorted(placed_macros.items())))


if __name__ == "__main__":
    main()
