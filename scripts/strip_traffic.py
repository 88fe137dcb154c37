#!/usr/bin/env python3
"""Traffic of the top's strip: nets that cross a column, and a picture of units and routes."""

import argparse
import re
import struct
import zlib
from collections import Counter, defaultdict, deque
from pathlib import Path

import numpy as np

# Units by instance name, first match wins
UNITS = [
    (r"^u_loader\.", "stream inputs"),
    (r"^u_pivot\.g_lane", "pivot lanes"),
    (r"^u_pivot\.", "pivot unit"),
    (r"^g_stack\[(\d)\]\.u_launch\.", r"launch \1"),
    (r"^g_stack\[(\d)\]\.u_return\.", r"return \1"),
    (r"^u_buffer\.", "SRAM read registers"),
    (r"^u_weight_out\.", "weight output"),
    (r"^u_channel\.", "channel path"),
    (r"^u_regs\.", "register port"),
    (r"^u_sequencer\.|^u_reset_sync", "sequencer"),
]

COLOURS = {
    "stream inputs": (230, 159, 0),
    "pivot lanes": (213, 94, 0),
    "pivot unit": (204, 121, 167),
    "SRAM read registers": (240, 228, 66),
    "weight output": (0, 158, 115),
    "channel path": (190, 190, 255),
    "register port": (120, 120, 120),
    "sequencer": (255, 255, 255),
}
STACK_COLOURS = [(0, 70, 140), (0, 114, 178), (60, 150, 220), (130, 190, 240)]

HORIZONTAL = {"M2": 0.039, "M4": 0.048, "M6": 0.064}
RESERVE = 0.10


def unit_of(name):
    for pattern, label in UNITS:
        match = re.match(pattern, name)
        if match:
            return match.expand(label)
    return None


def read_lef(paths):
    sizes, outputs = {}, set()
    for path in paths:
        text = Path(path).read_text()
        for macro in re.finditer(r"MACRO\s+(\S+)(.*?)END\s+\1\b", text, re.S):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = tuple(map(float, size.groups()))
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\b", body, re.S):
                if re.search(r"DIRECTION\s+OUTPUT", pin.group(2)):
                    outputs.add((name, pin.group(1)))
    return sizes, outputs


def read_def(path):
    dbu, components, ports, nets = 1000, {}, {}, {}
    section, record = None, ""
    for line in open(path):
        text = line.strip()
        if text.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(text.split()[3])
        head = text.split(" ")[0]
        if head in ("COMPONENTS", "PINS", "NETS"):
            section = head
            continue
        if head in ("END", "SPECIALNETS"):
            section = None
            continue
        if section is None:
            continue
        record += " " + text
        if not text.endswith(";"):
            continue
        record, item = "", record.strip().replace("\\", "")
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*?(?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", item)
            if match:
                name, master, x, y, orient = match.groups()
                components[name] = (master, int(x) / dbu, int(y) / dbu, orient)
        elif section == "PINS":
            match = re.match(r"- (\S+) .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
            direction = re.search(r"DIRECTION (\w+)", item)
            if match:
                ports[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu,
                                         direction.group(1) if direction else "INPUT")
        else:
            match = re.match(r"- (\S+)(.*)", item)
            if match:
                body = match.group(2).split(" + ")[0]
                nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", body)
    return dbu, components, ports, nets


def read_guides(path, dbu):
    guides = defaultdict(list)
    name = None
    for line in open(path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            name = fields[0].replace("\\", "")
        elif len(fields) == 5:
            x1, y1, x2, y2 = (int(value) / dbu for value in fields[:4])
            guides[name].append((x1, y1, x2, y2, fields[4]))
    return guides


class Design:
    def __init__(self, args):
        self.sizes, outputs = read_lef(args.lef)
        self.dbu, self.components, self.ports, self.nets = read_def(args.def_file)
        self.driver, self.loads = {}, defaultdict(list)
        self.inputs, self.outputs = defaultdict(list), defaultdict(list)
        for net, pins in self.nets.items():
            for inst, pin in pins:
                if inst == "PIN":
                    port = self.ports.get(pin)
                    if port and port[2] == "INPUT":
                        self.driver[net] = (inst, pin)
                    else:
                        self.loads[net].append((inst, pin))
                elif (self.components[inst][0], pin) in outputs:
                    self.driver[net] = (inst, pin)
                    self.outputs[inst].append(net)
                else:
                    self.loads[net].append((inst, pin))
                    self.inputs[inst].append(net)
        self.unit = {}
        for inst, (master, *_) in self.components.items():
            self.unit[inst] = self.named_unit(inst, master)
        for inst in self.components:
            if self.unit[inst] is None:
                self.unit[inst] = self.forward_unit(inst)

    def named_unit(self, inst, master):
        if master == "irc_tile":
            return "tile"
        if master.startswith("fakeregfile"):
            return "SRAM"
        return unit_of(inst)

    def forward_unit(self, inst):
        # logic goes with the unit of the nearest named cell that it feeds
        seen, queue = {inst}, deque([inst])
        while queue and len(seen) < 2000:
            for net in self.outputs[queue.popleft()]:
                for load, _ in self.loads[net]:
                    if load == "PIN":
                        continue
                    named = self.named_unit(load, self.components[load][0])
                    if named:
                        return named
                    if load not in seen:
                        seen.add(load)
                        queue.append(load)
        return None

    def end_unit(self, inst, pin):
        if inst == "PIN":
            return "port " + re.sub(r"\[.*", "", pin)
        return self.unit[inst] or "other"

    def source_unit(self, net):
        # nearest named cell or port behind the net
        seen, queue = set(), deque([net])
        while queue and len(seen) < 2000:
            current = queue.popleft()
            if current in seen or current not in self.driver:
                continue
            seen.add(current)
            inst, pin = self.driver[current]
            if inst == "PIN" or self.named_unit(inst, self.components[inst][0]):
                return self.end_unit(inst, pin)
            queue.extend(self.inputs[inst])
        return "other"


def crossing(design, guides, x1, x2, top):
    middle = (x1 + x2) / 2
    pairs = Counter()
    for net, boxes in guides.items():
        if net not in design.nets:
            continue
        if not any(layer in HORIZONTAL and bx1 < middle < bx2 and by2 <= top
                   for bx1, by1, bx2, by2, layer in boxes):
            continue
        targets = sorted({design.end_unit(inst, pin) for inst, pin in design.loads[net]})
        pairs[design.source_unit(net), ", ".join(targets[:3])] += 1
    print(f"{sum(pairs.values())} nets cross x = {x1:.2f} to {x2:.2f} um below y = {top:.2f} um")
    for (source, target), count in pairs.most_common(25):
        print(f"{count:6d}  {source:22s} -> {target}")


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                           + chunk(b"IEND", b""))


def picture(design, guides, path, top, scale):
    die_width = max(x + design.sizes.get(m, (0, 0))[0] for m, x, y, o in design.components.values())
    width, height = int(die_width * scale) + 1, int(top * scale) + 1

    def box(x1, y1, x2, y2):
        return (max(0, int(x1 * scale)), max(0, height - int(y2 * scale)),
                min(width, int(x2 * scale) + 1), min(height, height - int(y1 * scale) + 1))

    # units
    cells = np.full((height, width, 3), 24, dtype=float)
    macros = []
    for inst, (master, x, y, orient) in design.components.items():
        w, h = design.sizes.get(master, (0, 0))
        if y > top:
            continue
        if master == "irc_tile" or master.startswith("fakeregfile"):
            macros.append((x, y, x + w, y + h))
            continue
        unit = design.unit[inst]
        stack = re.search(r"(\d)$", unit or "")
        colour = STACK_COLOURS[int(stack.group(1))] if stack and "SRAM" not in unit else COLOURS.get(unit, (70, 70, 70))
        c1, r1, c2, r2 = box(x, y, x + w, y + h)
        cells[r1:r2, c1:c2] = colour
    for x1, y1, x2, y2 in macros:
        c1, r1, c2, r2 = box(x1, y1, x2, y2)
        cells[r1:r2, c1:c2] = (90, 90, 110)

    # horizontal demand over capacity, bins of 1.14 um, layers under a macro blocked but M6
    step = 1.14
    columns, rows = int(die_width / step) + 1, int(top / step) + 1
    demand = np.zeros((rows, columns))
    capacity = np.zeros((rows, columns))
    for layer, pitch in HORIZONTAL.items():
        layer_capacity = np.full((rows, columns), step / pitch * (1 - RESERVE))
        if layer != "M6":
            for x1, y1, x2, y2 in macros:
                layer_capacity[int(y1 / step):int(y2 / step) + 1, int(x1 / step):int(x2 / step) + 1] = 0
        capacity += layer_capacity
    for boxes in guides.values():
        for x1, y1, x2, y2, layer in boxes:
            if layer in HORIZONTAL and y1 < top and x2 - x1 > y2 - y1:
                demand[int(y1 / step):max(int(y1 / step) + 1, int(y2 / step)),
                       int(x1 / step):max(int(x1 / step) + 1, int(x2 / step))] += 1
    ratio = np.clip(demand / np.maximum(capacity, 1e-9), 0, 1.2) / 1.2
    heat = np.zeros((height, width, 3))
    stops = np.array([[20, 20, 80], [0, 150, 200], [120, 200, 60], [250, 220, 0], [220, 30, 30]], dtype=float)
    rows_px = np.clip(((height - 1 - np.arange(height)) / scale / step).astype(int), 0, rows - 1)
    cols_px = np.clip((np.arange(width) / scale / step).astype(int), 0, columns - 1)
    value = ratio[rows_px][:, cols_px] * (len(stops) - 1)
    low = np.floor(value).astype(int).clip(0, len(stops) - 2)
    share = (value - low)[..., None]
    heat = stops[low] * (1 - share) + stops[low + 1] * share
    for x1, y1, x2, y2 in macros:
        c1, r1, c2, r2 = box(x1, y1, x2, y2)
        heat[r1:r2, [c1, max(c1, c2 - 1)]] = 255
        heat[[r1, max(r1, r2 - 1)], c1:c2] = 255

    gap = np.full((4, width, 3), 255.0)
    write_png(path, np.concatenate([cells, gap, heat]))
    print(f"wrote {path}: units above, horizontal demand over capacity below (red at 100% and over)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--column", nargs=2, type=float, metavar=("X1", "X2"))
    parser.add_argument("--top", type=float, default=62.64, help="height of the view and the crossing, um")
    parser.add_argument("--image")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels per um")
    args = parser.parse_args()
    design = Design(args)
    guides = read_guides(args.guide, design.dbu)
    if args.column:
        crossing(design, guides, *args.column, args.top)
    if args.image:
        picture(design, guides, args.image, args.top, args.scale)


if __name__ == "__main__":
    main()
