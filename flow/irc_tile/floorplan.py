#!/usr/bin/env python3
"""Square outline of the tile, fixed or from the synthesized netlist."""
import argparse
import math
import re
import sys
from pathlib import Path

def read_settings(config):
    settings = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*=\s*([^$#]*?)\s*$", line)
        if match and match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def cell_sizes(lef_files):
    sizes = {}
    for lef in lef_files:
        macro = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def netlist_cells(netlist, top):
    text = Path(netlist).read_text()
    body = text[text.index(f"module {top}("):]
    body = body[:body.index("endmodule")]
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
        bits = 1
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            bits = abs(high - low) + 1
        for name in names.split(","):
            ports[name.strip()] = bits
    cells = re.findall(r"^\s*(\w+)\s+[\w\\$\[\].]+\s*\(", body, re.M)
    return ports, [cell for cell in cells if cell not in ("module", "input", "output", "wire", "assign")]


def scan_twin(cell):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", cell)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else cell


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="irc_tile")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.config)
    utilization = float(settings["TILE_UTILIZATION"]) / 100
    margin = float(settings["TILE_CORE_MARGIN"])
    step = float(settings["TILE_SIDE_STEP"])
    pin_pitch = float(settings["PIN_PITCH"])
    strap_pitch = float(settings["STRAP_PITCH"])
    strap_pair = 2 * float(settings["STRAP_WIDTH"]) + float(settings["STRAP_SPACING"])
    clearance = float(settings["PIN_STRAP_CLEARANCE"])

    # cell area, with every flop at its scan twin's size
    sizes = cell_sizes(args.lef)
    ports, cells = netlist_cells(args.netlist, args.top)
    missing = sorted({cell for cell in cells if scan_twin(cell) not in sizes})
    if missing:
        sys.exit(f"floorplan: no LEF size for {', '.join(missing[:5])}")
    area = sum(sizes[scan_twin(cell)] for cell in cells)
    area_side = math.sqrt(area / utilization) + 2 * margin

    # north edge pins between the straps
    north_prefixes = tuple(pair.split(":")[0] for pair in settings["PIN_PARTNERS"].split())
    edge_pins = sum(bits for name, bits in ports.items() if name.startswith(north_prefixes))
    slots_per_period = math.floor((strap_pitch - strap_pair - 2 * clearance) / pin_pitch) + 1
    pin_side = math.ceil(edge_pins / slots_per_period) * strap_pitch + 2 * margin

    side = math.ceil(max(area_side, pin_side) / step) * step
    if "TILE_SIDE" in settings:
        fixed = float(settings["TILE_SIDE"])
        if fixed < pin_side:
            sys.exit(f"floorplan: the fixed outline of {fixed:.2f} um is narrower than the {pin_side:.2f} um that the edge pins need")
        side = fixed
    core = side - 2 * margin
    print(f"floorplan: {len(cells)} cells, {area:.1f} um2 with scan flops; "
          f"side {area_side:.2f} um by area at {utilization:.0%}, {pin_side:.2f} um by {edge_pins} pins an edge; "
          f"outline {side:.2f} um, core utilization {area / core ** 2:.1%}")
    Path(args.output).write_text(
        f"export TILE_CELL_AREA = {area:.3f}\n"
        f"export DIE_AREA = 0 0 {side:.3f} {side:.3f}\n"
        f"export CORE_AREA = {margin:.3f} {margin:.3f} {side - margin:.3f} {side - margin:.3f}\n")


if __name__ == "__main__":
    main()
