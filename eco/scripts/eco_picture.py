#!/usr/bin/env python3
"""Picture (SVG) of the ECO's region of the top: the cells as outlines, the spares that the ECO takes
filled, and the wires that it adds and takes away, by layer.

    eco_picture.py --base BASE.def --eco ECO.def --changes changes.json --tech-lef TECH.lef
                   --lef CELL.lef ... --out picture.svg
"""

import argparse
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_def  # noqa: E402

COLOURS = {"M1": "#7f7f7f", "M2": "#1f6fd0", "M3": "#d0301f", "M4": "#2a9d3a", "M5": "#9b59b6"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=3.0, help="um around the changed wires")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base, eco = eco_def.Def(args.base), eco_def.Def(args.eco)
    changes = json.load(open(args.changes))
    widths, tech_vias, layers = eco_def.read_tech(args.tech_lef)
    via_layers = dict(tech_vias)
    via_layers.update(eco_def.block_via_layers(base.vias(), layers))
    sizes = eco_def.read_sizes(args.lef)

    # wires added and taken away, net by net
    old = {eco_def.plain(n): t for n, t in base.nets}
    new = {eco_def.plain(n): t for n, t in eco.nets}
    added, removed = [], []
    for name in sorted(set(old) | set(new)):
        if old.get(name) == new.get(name):
            continue
        before = eco_def.wiring_shapes(eco_def.routing_statements(old.get(name, "")), widths, None, via_layers)[0] \
            if name in old else []
        after = eco_def.wiring_shapes(eco_def.routing_statements(new.get(name, "")), widths, None, via_layers)[0] \
            if name in new else []
        rest = list(before)
        for rect in after:
            if rect in rest:
                rest.remove(rect)
            else:
                added.append(rect)
        left = list(after)
        for rect in before:
            if rect in left:
                left.remove(rect)
            else:
                removed.append(rect)
    if not added:
        eco_def.fail("the ECO's DEF adds no wire to the base's")
    x1 = min(r[1] for r in added) - args.margin * 1000
    y1 = min(r[2] for r in added) - args.margin * 1000
    x2 = max(r[3] for r in added) + args.margin * 1000
    y2 = max(r[4] for r in added) + args.margin * 1000
    scale = 1600.0 / (x2 - x1)
    height = (y2 - y1) * scale

    def box(rect, **style):
        left, bottom, right, top = rect
        attrs = " ".join('%s="%s"' % (k.replace("_", "-"), v) for k, v in style.items())
        return '<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" %s/>' % (
            (left - x1) * scale, (y2 - top) * scale, max((right - left) * scale, 0.5), max((top - bottom) * scale, 0.5), attrs)

    used = {item["inst"] for item in changes["spares"]} | {item["inst"] for item in changes["flops"]}
    rewired = {item["inst"] for item in changes["rewire"]}
    start, end = base.section["COMPONENTS"]
    body = ['<rect width="100%" height="100%" fill="white"/>']
    for line in base.lines[start + 1:end]:
        parts = line.split()
        if len(parts) < 3 or parts[0] != "-" or "(" not in line:
            continue
        after = line.split("(")[1].split(")")
        x, y = map(int, after[0].split())
        if not (x1 - 5000 < x < x2 and y1 - 2000 < y < y2) or parts[2] not in sizes:
            continue
        name = eco_def.plain(parts[1])
        width, tall = sizes[parts[2]]
        if after[1].split()[:1] and after[1].split()[0] in ("E", "W", "FE", "FW"):
            width, tall = tall, width
        cell = (x, y, x + width, y + tall)
        if name in used:
            body.append(box(cell, fill="#f4c542", stroke="#8a6d00", stroke_width=1.2))
        elif name in rewired:
            body.append(box(cell, fill="#b8e0b0", stroke="#2a7d2a", stroke_width=1.2))
        elif name.startswith("spare_"):
            body.append(box(cell, fill="#fbf0cc", stroke="#c9b46a", stroke_width=0.6))
        else:
            body.append(box(cell, fill="#ececec", stroke="#b0b0b0", stroke_width=0.8))
    for rect in removed:
        body.append(box(rect[1:], fill="#000000", fill_opacity="0.55"))
    for rect in sorted(added, key=lambda r: r[0]):
        body.append(box(rect[1:], fill=COLOURS.get(rect[0], "#000000"), fill_opacity="0.8"))
    legend = [("spare taken by the ECO", "#f4c542"), ("register given a new D", "#b8e0b0"),
              ("other spare", "#fbf0cc"), ("new wire on M2", COLOURS["M2"]), ("new wire on M3", COLOURS["M3"])]
    for index, (text, colour) in enumerate(legend):
        body.append('<rect x="%d" y="%d" width="14" height="14" fill="%s" stroke="#444"/>' % (10, 10 + 20 * index, colour))
        body.append('<text x="30" y="%d" font-family="sans-serif" font-size="13">%s</text>' % (22 + 20 * index, text))
    body.append('<text x="10" y="%d" font-family="sans-serif" font-size="13">wire taken away: black; '
                'region %.1f to %.1f um by %.1f to %.1f um</text>' % (10 + 20 * len(legend) + 12, x1 / 1000, x2 / 1000,
                                                                     y1 / 1000, y2 / 1000))
    with open(args.out, "w") as handle:
        handle.write('<svg xmlns="http://www.w3.org/2000/svg" width="1600" height="%d" viewBox="0 0 1600 %d">\n'
                     % (height, height))
        handle.write("<!-- generated by eco/scripts/eco_picture.py (make eco-picture) -->\n")
        handle.write("\n".join(body) + "\n</svg>\n")
    print("eco_picture: %d wires added and %d taken away, %d spares taken; wrote %s"
          % (len(added), len(removed), len(used), args.out))


if __name__ == "__main__":
    main()
