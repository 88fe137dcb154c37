#!/usr/bin/env python3
"""Picture of static IR-drop runs: the worst drop at the supply pins, one row a run, one panel a net."""
import argparse
import csv
import re
import struct
import zlib

# Colour scale: dark blue at no drop, through green and yellow, to red at the top of the scale
STOPS = [(0.0, (20, 30, 110)), (0.35, (30, 150, 200)), (0.6, (60, 190, 60)), (0.8, (240, 220, 40)), (1.0, (220, 30, 30))]
EMPTY = (45, 45, 45)
GAP = 8


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def placed_macros(def_file, sizes):
    """Footprints of the instances whose cell has a LEF size, keyed by instance name."""
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    footprints = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    for entry in components.split(";"):
        match = pattern.search(entry)
        if not match or match.group(2) not in sizes:
            continue
        name, cell, x, y, orient = match.groups()
        width, height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        footprints[name.replace("\\", "")] = (x0, y0, x0 + width, y0 + height)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / units for value in die.groups())
    return footprints, die


def drop_grid(voltage_file, supply, ground, die, footprints, bin_um):
    columns = int((die[2] - die[0]) / bin_um) + 1
    rows = int((die[3] - die[1]) / bin_um) + 1
    grid = [[None] * columns for _ in range(rows)]
    worst = (0.0, "", 0.0, 0.0)
    at_macro = {}
    with open(voltage_file) as handle:
        for record in csv.DictReader(handle):
            volts = float(record["Voltage"])
            drop = volts if ground else supply - volts
            name = record["Instance"].replace("\\", "")
            x, y = float(record["X location"]), float(record["Y location"])
            if drop > worst[0]:
                worst = (drop, name, x, y)
            if name in footprints:
                at_macro[name] = max(drop, at_macro.get(name, 0.0))
                x0, y0, x1, y1 = footprints[name]
                cells = [(r, c) for r in range(int(y0 / bin_um), int(y1 / bin_um) + 1)
                         for c in range(int(x0 / bin_um), int(x1 / bin_um) + 1)]
            else:
                cells = [(int(y / bin_um), int(x / bin_um))]
            for r, c in cells:
                if 0 <= r < rows and 0 <= c < columns and (grid[r][c] is None or drop > grid[r][c]):
                    grid[r][c] = drop
    return grid, worst, at_macro


def write_png(path, pixels):
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(value for rgb in row for value in rgb) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    open(path, "wb").write(png)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_files", nargs="+", required=True, help="one DEF a run")
    parser.add_argument("--lef", nargs="+", default=[], help="LEF files that give the macros' sizes")
    parser.add_argument("--vdd", nargs="+", required=True, help="voltage CSV of the supply net, one a run")
    parser.add_argument("--vss", nargs="+", required=True, help="voltage CSV of the ground net, one a run")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--scale-pct", type=float, default=2.5, help="drop that maps to red, in percent")
    parser.add_argument("--bin", type=float, default=1.0, help="pixel size in um")
    parser.add_argument("--crop-y", type=float, default=None, help="show only y below this, in um")
    parser.add_argument("--macros", type=int, default=8, help="how many macros to list, worst first")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    scale = args.scale_pct / 100 * args.supply
    rows = []
    for def_file, vdd, vss in zip(args.def_files, args.vdd, args.vss):
        footprints, die = placed_macros(def_file, sizes)
        panels = []
        for path, ground in ((vdd, False), (vss, True)):
            grid, worst, at_macro = drop_grid(path, args.supply, ground, die, footprints, args.bin)
            net = "VSS" if ground else "VDD"
            print("%s: worst %.2f%% (%.1f mV) at %s (%.2f, %.2f)" % (
                net, 100 * worst[0] / args.supply, 1000 * worst[0], worst[1], worst[2], worst[3]))
            for name, drop in sorted(at_macro.items(), key=lambda item: -item[1])[:args.macros]:
                print("%s:   %-40s %.2f%% (%.1f mV)" % (net, name, 100 * drop / args.supply, 1000 * drop))
            if args.crop_y is not None:
                grid = grid[:int(args.crop_y / args.bin) + 1]
            panels.append([[EMPTY if drop is None else colour(drop / scale) for drop in row] for row in reversed(grid)])

        # VDD left, VSS right
        rows += [panels[0][r] + [(255, 255, 255)] * GAP + panels[1][r] for r in range(len(panels[0]))]
        rows += [[(255, 255, 255)] * len(rows[-1]) for _ in range(GAP)]

    # Runs from top to bottom, the colour scale under them
    width = max(len(row) for row in rows)
    pixels = [row + [(255, 255, 255)] * (width - len(row)) for row in rows]
    bar = [colour(c / (width - 1)) for c in range(width)]
    pixels += [list(bar) for _ in range(12)]
    write_png(args.out, pixels)


if __name__ == "__main__":
    main()
