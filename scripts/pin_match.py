#!/usr/bin/env python3
"""Holds a block's abstract LEF to its RTL ports and to the pins of its layout."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import Check, Layout, bit_order, read_settings, section

DIRECTIONS = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}


# Port bits of the RTL module, each with its direction
def rtl_ports(path, top):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//.*", "", text)
    header = re.search(rf"\bmodule\s+{re.escape(top)}\b.*?\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"pin_match: no module {top} in {path}")
    ports = {}
    direction = width = None
    for item in header.group(1).split(","):
        match = re.fullmatch(r"\s*(?:(input|output|inout)\s+)?(?:logic|wire|reg)?\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*", item)
        if not match:
            sys.exit(f"pin_match: can't read the port declaration '{item.strip()}'")
        if match.group(1):
            direction = DIRECTIONS[match.group(1)]
            width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
        name = match.group(5)
        if width is None:
            ports[name] = direction
        else:
            for bit in range(min(width), max(width) + 1):
                ports[f"{name}[{bit}]"] = direction
    return ports


# Signal pins of the macro: direction, layer and box in um
def lef_pins(path):
    text = Path(path).read_text()
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if not macro:
        sys.exit(f"pin_match: no macro in {path}")
    size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", macro.group(2))
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", macro.group(2), re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE\s+(\w+)", body)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        layer = re.search(r"LAYER\s+(\S+)", body)
        rect = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", body)
        pins[name.replace("\\", "")] = {
            "direction": direction.group(1) if direction else None,
            "layer": layer.group(1) if layer else None,
            "box": tuple(float(value) for value in rect.groups()) if rect else None,
        }
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins


# Signal pins of the layout: direction, layer and box in um
def def_pins(path):
    layout = Layout(path)
    text = Path(path).read_text()
    pins = {}
    for item in section(text, "PINS"):
        name = item.split()[1].replace("\\", "")
        use = re.search(r"\+\s+USE\s+(\S+)", item)
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item)
        box = None
        if shape and place:
            if place.group(3) != "N":
                sys.exit(f"pin_match: pin {name} has orientation {place.group(3)}, which this check does not read")
            x, y = int(place.group(1)), int(place.group(2))
            x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
            box = tuple(layout.um(value) for value in (x + x0, y + y0, x + x1, y + y1))
        pins[name] = {
            "direction": direction.group(1) if direction else None,
            "layer": shape.group(1) if shape else None,
            "box": box,
        }
    x0, y0, x1, y1 = layout.die
    return (layout.um(x1 - x0), layout.um(y1 - y0)), pins


def side(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    touches = {"west": x0 <= 1e-3, "east": x1 >= width - 1e-3, "south": y0 <= 1e-3, "north": y1 >= height - 1e-3}
    sides = [name for name, touching in touches.items() if touching]
    return sides[0] if len(sides) == 1 else "none"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def partner_of(name, partners):
    prefix = next((prefix for prefix in partners if name.startswith(prefix)), None)
    return partners[prefix] + name[len(prefix):] if prefix else None


def summary(names, count=4):
    names = sorted(names, key=bit_order)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="the block's abstract")
    parser.add_argument("--rtl", required=True, help="the RTL file of the block's top module")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the layout the abstract was written from")
    parser.add_argument("--config", required=True, help="the flow's config.mk, for the pin layers and partners")
    args = parser.parse_args()

    settings = read_settings(args.config)
    partners = dict(pair.split(":") for pair in settings["PIN_PARTNERS"].split())
    edge_layer, side_layer = settings["PIN_LAYER_EDGE"], settings["PIN_LAYER_SIDE"]
    ports = rtl_ports(args.rtl, args.top)
    macro, size, lef = lef_pins(args.lef)
    die, layout = def_pins(args.def_file)
    check = Check()

    # Names, directions and widths against the RTL
    check.expect(macro == args.top, "abstract names the block", macro)
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip(size, die)), "abstract has the layout's size",
                 f"{size[0]:.3f} x {size[1]:.3f} um against {die[0]:.3f} x {die[1]:.3f} um")
    check.expect(not set(ports) - set(lef), "every RTL port bit has a pin", summary(set(ports) - set(lef)))
    check.expect(not set(lef) - set(ports), "every pin is an RTL port bit", summary(set(lef) - set(ports)))
    wrong = [name for name in set(ports) & set(lef) if lef[name]["direction"] != ports[name]]
    check.expect(not wrong, "pin directions match the RTL", summary(wrong))
    widths = defaultdict(lambda: [0, 0])
    for name in ports:
        widths[bit_order(name)[0]][0] += 1
    for name in lef:
        widths[bit_order(name)[0]][1] += 1
    wrong = [f"{base} ({rtl} against {pins})" for base, (rtl, pins) in widths.items() if rtl != pins]
    check.expect(not wrong, "bus widths match the RTL", ", ".join(sorted(wrong)[:4]))

    # Layers, sides and places against the layout
    wrong = [name for name in lef if name not in layout or layout[name]["layer"] != lef[name]["layer"]]
    check.expect(not wrong, "pin layers match the layout", summary(wrong))
    wrong = [name for name in lef if name in layout and lef[name]["box"] and layout[name]["box"]
             and side(lef[name]["box"], size) != side(layout[name]["box"], die)]
    check.expect(not wrong, "pin sides match the layout", summary(wrong))
    wrong = [name for name in lef if name in layout and (not lef[name]["box"] or not layout[name]["box"]
             or max(abs(a - b) for a, b in zip(centre(lef[name]["box"]), centre(layout[name]["box"]))) > 1e-3)]
    check.expect(not wrong, "pin places match the layout", summary(wrong))

    # North pins over their south partners
    north = [name for name in lef if partner_of(name, partners)]
    wrong, missing = [], []
    for name in north:
        partner = partner_of(name, partners)
        if partner not in lef or not lef[partner]["box"] or not lef[name]["box"]:
            missing.append(name)
            continue
        upper, lower = lef[name], lef[partner]
        if (side(upper["box"], size) != "north" or side(lower["box"], size) != "south"
                or upper["layer"] != edge_layer or lower["layer"] != edge_layer
                or abs(centre(upper["box"])[0] - centre(lower["box"])[0]) > 1e-3):
            wrong.append(name)
    check.expect(north and not missing, "every north pin has a south partner", summary(missing))
    check.expect(not wrong, f"north pins on {edge_layer} at their south partner's offset", summary(wrong))
    paired = set(north) | {partner_of(name, partners) for name in north}
    others = [name for name in lef if name not in paired]
    wrong = [name for name in others if not lef[name]["box"] or side(lef[name]["box"], size) != "west"
             or lef[name]["layer"] != side_layer]
    check.expect(not wrong, f"other pins on the west edge on {side_layer}", summary(wrong))

    print(f"pin_match: {len(lef)} pins, {len(north)} north-south pairs")
    if check.failures:
        sys.exit(f"pin_match: {len(check.failures)} checks failed")


if __name__ == "__main__":
    main()
