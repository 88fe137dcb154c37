#!/usr/bin/env python3
"""Reads both levels' GDS and holds the top to its tile: the tile's layout merged in, and placed
as many times as the netlist instantiates it."""
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as kdb


def read(path, top):
    if not Path(path).exists():
        sys.exit(f"views_gds: no {path}")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        sys.exit(f"views_gds: {path} has the top cells {tops}, not {top} alone")
    return layout


def shapes(layout, name):
    cell = layout.cell(name)
    if cell is None:
        return None
    counts = Counter()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        counts[(info.layer, info.datatype)] = cell.shapes(index).size()
    return +counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-gds", required=True)
    parser.add_argument("--tile-gds", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top", default="biela_irc")
    parser.add_argument("--tile", default="irc_tile")
    args = parser.parse_args()

    tile = read(args.tile_gds, args.tile)
    top = read(args.top_gds, args.top)
    failures = []

    own = shapes(tile, args.tile)
    merged = shapes(top, args.tile)
    if not own:
        failures.append(f"the tile's GDS has no shapes in {args.tile}")
    if merged is None:
        failures.append(f"the top's GDS has no cell {args.tile}")
    elif merged != own:
        differ = sorted(set(own) ^ set(merged) | {key for key in own if own[key] != merged.get(key)})
        failures.append(f"{args.tile} in the top's GDS differs from the tile's GDS on layers {differ[:6]}")

    placed = sum(1 for instance in top.cell(args.top).each_inst() if instance.cell.name == args.tile)
    netlist = Path(args.top_netlist).read_text()
    instantiated = len(re.findall(rf"^\s*{re.escape(args.tile)}\s+\S+\s*\(", netlist, re.M))
    if not instantiated or placed != instantiated:
        failures.append(f"{placed} {args.tile} placed in the top's GDS against {instantiated} in its netlist")

    print(f"views_gds: {args.tile} has {sum(own.values()) if own else 0} shapes on {len(own or {})} layers, "
          f"placed {placed} times in {args.top}")
    for failure in failures:
        print(f"views_gds: {failure}")
    if failures:
        sys.exit(f"views_gds: {len(failures)} failures")


if __name__ == "__main__":
    main()
