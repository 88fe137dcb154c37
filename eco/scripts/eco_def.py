#!/usr/bin/env python3
"""DEF steps of the metal-only ECO.

edit:   applies the change list to the routed base DEF. Every net whose pins change loses its
        wiring, and the new nets are added unrouted (the edited DEF). A second DEF for the router
        holds every other signal and clock net as a special net, with its wires as rectangles and
        its vias as they are, so that the router sees them as fixed and routes only the changed
        nets (the held DEF).
splice: puts the changed nets' new wiring from the router's DEF into the edited DEF.
compare: counts the routed nets that differ between two DEFs and the wire length on each layer.

Exits 1 on anything that it can't read or place.
"""

import argparse
import json
import re
import sys


def fail(message):
    print("eco_def: FAIL " + message)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


class Def:
    """The sections of a DEF as text, with the NETS section cut into one block a net."""

    def __init__(self, path):
        self.lines = open(path).read().split("\n")
        self.section = {}
        for index, line in enumerate(self.lines):
            for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "SPECIALNETS", "NETS"):
                if line.startswith(name + " ") and line.rstrip().endswith(";"):
                    self.section[name] = [index, None]
                if line.startswith("END " + name) and name in self.section:
                    self.section[name][1] = index
        for name in ("COMPONENTS", "NETS", "SPECIALNETS"):
            if name not in self.section or self.section[name][1] is None:
                fail("%s has no %s section" % (path, name))
        start, end = self.section["NETS"]
        self.nets = []  # [name, text]
        block = []
        for line in self.lines[start + 1:end]:
            if line.lstrip().startswith("- ") and not block:
                block = [line]
            elif block:
                block.append(line)
            if block and line.rstrip().endswith(";"):
                text = "\n".join(block)
                self.nets.append([text.split()[1], text])
                block = []
        if block:
            fail("%s: a net in NETS does not end" % path)
        self.components = {}
        start, end = self.section["COMPONENTS"]
        for line in self.lines[start + 1:end]:
            parts = line.split()
            if len(parts) > 2 and parts[0] == "-":
                self.components[plain(parts[1])] = parts[1]

    def vias(self):
        if "VIAS" not in self.section:
            return {}
        start, end = self.section["VIAS"]
        result, current = {}, None
        for line in self.lines[start + 1:end]:
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                result[current] = []
            if current is not None:
                result[current].append(line)
        return result

    def ndr_widths(self):
        widths, current = {}, None
        if "NONDEFAULTRULES" not in self.section:
            return widths
        start, end = self.section["NONDEFAULTRULES"]
        for line in self.lines[start + 1:end]:
            parts = line.split()
            if parts[:1] == ["-"]:
                current = parts[1]
                widths[current] = {}
            elif parts[:2] == ["+", "LAYER"] and "WIDTH" in parts:
                widths[current][parts[2]] = int(parts[parts.index("WIDTH") + 1])
        return widths


def connections(text):
    head = text.split("+", 1)[0]
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)


def net_properties(text):
    """Properties other than wiring, e.g. '+ USE SIGNAL', '+ NONDEFAULTRULE x'."""
    props = []
    for match in re.finditer(r"\+\s+(USE|NONDEFAULTRULE|SOURCE|WEIGHT)\s+(\S+)", text):
        props.append("+ %s %s" % match.groups())
    return props


def routing_statements(text):
    """The wiring after ROUTED/FIXED/COVER, as lists of tokens, one list a NEW."""
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", text)
    if not match:
        return []
    body = text[match.end():]
    body = re.split(r"\+\s+(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY)\b", body)[0]
    body = body.rstrip().rstrip(";")
    return [chunk.split() for chunk in re.split(r"\bNEW\b", body) if chunk.strip()]


def read_tech(lef_path):
    widths, via_layers, layers = {}, {}, []
    text = open(lef_path).read()
    units = 1000
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.groups()
        kind = re.search(r"TYPE\s+(\w+)", body)
        if kind and kind.group(1) == "ROUTING":
            layers.append(name)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            if width:
                widths[name] = int(round(float(width.group(1)) * units))
    for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.groups()
        used = [l for l in re.findall(r"^\s*LAYER\s+(\S+)", body, re.M) if l in layers]
        via_layers[name] = used
    return widths, via_layers, layers


def block_via_layers(vias, routing_layers):
    result = {}
    for name, lines in vias.items():
        text = " ".join(lines)
        found = re.search(r"\+\s+LAYERS\s+(\S+)\s+\S+\s+(\S+)", text)
        if found:
            result[name] = [found.group(1), found.group(2)]
        else:
            result[name] = sorted(set(l for l in re.findall(r"RECT\s+(\S+)", text) if l in routing_layers),
                                  key=routing_layers.index)
    return result


def wiring_shapes(statements, default_widths, ndr, via_layers):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of a regular net's wiring, with
    DEF's default extension of half the width at each end of a segment."""
    rects, vias = [], []
    for tokens in statements:
        i = 0
        layer = tokens[0]
        i = 1
        widths = ndr if ndr else default_widths
        previous = None
        while i < len(tokens):
            token = tokens[i]
            if token == "TAPER":
                widths = default_widths
                i += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                i += 2
            elif token == "VIRTUAL":
                # a jump without a wire
                end = tokens.index(")", i)
                point = tokens[i + 2:end]
                previous = (resolve(point[0], previous, 0), resolve(point[1], previous, 1), None)
                i = end + 1
            elif token == "RECT":
                end = tokens.index(")", i)
                dx1, dy1, dx2, dy2 = map(int, tokens[i + 2:end])
                if previous is None:
                    fail("RECT without a point")
                rects.append((layer, previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
                i = end + 1
            elif token == "(":
                end = tokens.index(")", i)
                values = tokens[i + 1:end]
                x = resolve(values[0], previous, 0)
                y = resolve(values[1], previous, 1)
                ext = int(values[2]) if len(values) > 2 else None
                point = (x, y, ext)
                if previous is not None and (x, y) != previous[:2]:
                    width = widths.get(layer, default_widths.get(layer))
                    if width is None:
                        fail("no width for layer %s" % layer)
                    half = width // 2
                    e1 = previous[2] if previous[2] is not None else half
                    e2 = ext if ext is not None else half
                    (ax, ay, ae), (bx, by, be) = sorted([(previous[0], previous[1], e1), (x, y, e2)])
                    if ay == by:
                        rects.append((layer, ax - ae, ay - half, bx + be, ay + half))
                    elif ax == bx:
                        (ax, ay, ae), (bx, by, be) = sorted([(previous[0], previous[1], e1), (x, y, e2)],
                                                            key=lambda p: p[1])
                        rects.append((layer, ax - half, ay - ae, ax + half, by + be))
                    else:
                        fail("a diagonal wire on %s" % layer)
                previous = point
                i = end + 1
            else:
                # a via at the previous point; the wire goes on in the via's other layer
                if previous is None:
                    fail("via %s without a point" % token)
                vias.append((token, previous[0], previous[1]))
                pair = via_layers.get(token)
                if not pair:
                    fail("unknown via %s" % token)
                layer = pair[-1] if layer == pair[0] else pair[0]
                i += 1
                if i < len(tokens) and tokens[i] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    i += 1
    return rects, vias


def resolve(value, previous, axis):
    if value == "*":
        if previous is None:
            fail("'*' without a point")
        return previous[axis]
    return int(value)


def edit(args):
    base = Def(args.def_path)
    changes = json.load(open(args.changes))
    # (component, pin) -> new net, in the DEF's spelling
    moves = {}
    def comp(name):
        if name not in base.components:
            fail("component %s is not in the DEF" % name)
        return base.components[name]
    for item in changes["spares"]:
        for pin, net in item["pins"].items():
            moves[(comp(item["inst"]), pin)] = net
    for item in changes["flops"]:
        moves[(comp(item["inst"]), "D")] = item["D"]
    for item in changes["rewire"]:
        moves[(comp(item["inst"]), item["pin"])] = item["to"]
    places = component_places(base)
    by_plain = {plain(name): index for index, (name, _) in enumerate(base.nets)}
    members, lost, gained = {}, set(), {}
    for name, text in base.nets:
        pins = connections(text)
        kept = [p for p in pins if tuple(p) not in moves]
        if len(kept) != len(pins):
            lost.add(plain(name))
        members[plain(name)] = kept
    for (component, pin), net in sorted(moves.items()):
        members.setdefault(net, [])
        members[net].append((component, pin))
        gained.setdefault(net, []).append((component, pin))
    new_nets = sorted(n for n in members if n not in by_plain)
    changed = sorted(lost | set(gained))
    # A net that only gains pins keeps its wires, and the router adds a branch from the new pins
    # to its nearest old pin. A net that loses a pin, and a new net, are routed whole.
    plan = {}
    for name in changed:
        if name in by_plain and name not in lost:
            old = [p for p in members[name] if p not in gained[name] and p[0] != "PIN" and p[0] in places]
            if not old:
                plan[name] = {"route": "whole"}
                continue
            spots = [places[c] for c, _ in gained[name] if c in places]
            centre = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
            anchor = min(old, key=lambda p: (places[p[0]][0] - centre[0]) ** 2 + (places[p[0]][1] - centre[1]) ** 2)
            plan[name] = {"route": "branch", "anchor": list(anchor), "added": [list(p) for p in gained[name]]}
        else:
            plan[name] = {"route": "whole"}
        plan[name]["pins"] = [list(p) for p in members[name]]
        plan[name]["new"] = name in new_nets
    print("eco_def: %d pins move; %d nets change (%d new, %d lose a pin, %d only gain pins and get a branch)"
          % (len(moves), len(changed), len(new_nets), len(lost), sum(1 for v in plan.values() if v["route"] == "branch")))
    for name in changed:
        item = plan[name]
        print("eco_def:   %-32s %-6s %s" % (name, item["route"], ("anchor %s/%s" % tuple(item["anchor"]))
                                            if item["route"] == "branch" else "%d pins" % len(item["pins"])))

    # the edited DEF: nets that are routed whole get their new pins and lose their wires; the
    # others keep theirs until the splice
    def net_text(spelled, pins, props):
        body = " ".join("( %s %s )" % tuple(p) for p in pins)
        return "    - %s %s %s ;" % (spelled, body, " ".join(props))
    blocks = []
    for name, text in base.nets:
        if plain(name) in plan and plan[plain(name)]["route"] == "whole":
            blocks.append(net_text(name, members[plain(name)], net_properties(text)))
        else:
            blocks.append(text)
    for name in new_nets:
        blocks.append(net_text(name, members[name], ["+ USE SIGNAL"]))
    start, end = base.section["NETS"]
    edited = base.lines[:start] + ["NETS %d ;" % len(blocks)] + blocks + base.lines[end:]
    open(args.edited, "w").write("\n".join(edited))

    # the held DEF: every unchanged net as a special net with its wires as shapes; a branch net's
    # old wires as special wiring of the same net, without pins, which the router's session turns
    # back into an ordinary net with fixed shapes
    widths, tech_vias, layers = read_tech(args.tech_lef)
    via_layers = dict(tech_vias)
    via_layers.update(block_via_layers(base.vias(), layers))
    ndrs = base.ndr_widths()
    sizes = read_sizes(args.lef)
    held = []
    shapes = 0
    for name, text in base.nets:
        item = plan.get(plain(name))
        if item and item["route"] == "whole":
            continue
        ndr = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", text)
        ndr_widths = dict(widths)
        if ndr:
            ndr_widths.update(ndrs.get(ndr.group(1), {}))
        rects, vias = wiring_shapes(routing_statements(text), widths, ndr_widths if ndr else None, via_layers)
        if item:
            # the old wires over the anchor cell are left out, so that the router can reach its pin
            box = cell_box(base, places, sizes, item["anchor"][0])
            rects = [r for r in rects if not overlaps(r[1:], box)]
            vias = [v for v in vias if not (box[0] <= v[1] <= box[2] and box[1] <= v[2] <= box[3])]
            head = "    - %s %s" % (name, " ".join(p for p in net_properties(text) if p.startswith("+ USE")))
        else:
            head = "    - %s %s %s" % (name, " ".join("( %s %s )" % p for p in connections(text)),
                                       " ".join(p for p in net_properties(text) if not p.startswith("+ NONDEFAULTRULE")))
        lines = [head]
        for layer, x1, y1, x2, y2 in rects:
            lines.append("      + RECT %s ( %d %d ) ( %d %d )" % (layer, x1, y1, x2, y2))
        first = True
        for via, x, y in vias:
            lines.append("      %s %s 0 ( %d %d ) %s" % ("+ ROUTED" if first else "NEW", via_layers[via][0], x, y, via))
            first = False
        lines[-1] += " ;"
        held.append("\n".join(lines))
        shapes += len(rects) + len(vias)
    start_s, end_s = base.section["SPECIALNETS"]
    count = int(base.lines[start_s].split()[1])
    special = base.lines[start_s + 1:end_s]
    blocks = []
    for name in changed:
        item = plan[name]
        spelled = base.nets[by_plain[name]][0] if name in by_plain else name
        props = [p for p in net_properties(base.nets[by_plain[name]][1]) if p.startswith("+ USE")] \
            if name in by_plain else ["+ USE SIGNAL"]
        pins = item["pins"] if item["route"] == "whole" else item["added"] + [item["anchor"]]
        blocks.append(net_text(spelled, pins, props))
    out = (base.lines[:start_s] + ["SPECIALNETS %d ;" % (count + len(held))] + special + held
           + ["END SPECIALNETS", "NETS %d ;" % len(blocks)] + blocks + ["END NETS"] + base.lines[end + 1:])
    open(args.held, "w").write("\n".join(out))
    json.dump(plan, open(args.nets, "w"), indent=1)
    print("eco_def: held %d nets as special wiring (%d shapes); wrote %s, %s and %s"
          % (len(held), shapes, args.edited, args.held, args.nets))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (int(round(float(match.group(2)) * 1000)), int(round(float(match.group(3)) * 1000)))
    return sizes


def cell_box(design, places, sizes, component):
    start, end = design.section["COMPONENTS"]
    for line in design.lines[start + 1:end]:
        parts = line.split()
        if len(parts) > 2 and parts[0] == "-" and parts[1] == component:
            if parts[2] not in sizes:
                fail("no size for %s" % parts[2])
            width, height = sizes[parts[2]]
            orient = line.split(")")[1].split()[0] if ")" in line else "N"
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x, y = places[component]
            return (x, y, x + width, y + height)
    fail("component %s not found" % component)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_places(design):
    places = {}
    start, end = design.section["COMPONENTS"]
    for line in design.lines[start + 1:end]:
        parts = line.split()
        if len(parts) > 2 and parts[0] == "-":
            found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                places[parts[1]] = (int(found.group(1)), int(found.group(2)))
    return places


def splice(args):
    edited = Def(args.edited)
    routed = Def(args.routed)
    plan = json.load(open(args.nets))
    routed_by = {plain(n): t for n, t in routed.nets}
    missing = [n for n in plan if n not in routed_by]
    if missing:
        fail("the router's DEF lacks nets %s" % missing[:5])
    unrouted = [n for n in plan if len(connections(routed_by[n])) > 1 and not routing_statements(routed_by[n])]
    if unrouted:
        fail("nets left unrouted by the router: %s" % unrouted)
    blocks = []
    seen = set()
    for name, text in edited.nets:
        item = plan.get(plain(name))
        if item is None:
            blocks.append(text)
            continue
        new_text = routed_by[plain(name)]
        seen.add(plain(name))
        if item["route"] == "whole":
            if sorted(connections(text)) != sorted(connections(new_text)):
                fail("net %s has other pins in the router's DEF" % name)
            blocks.append(new_text)
            continue
        # a branch: the old net with its new pins, its old wires and the branch's wires
        branch = re.search(r"\+\s+ROUTED\s+(.*?)\s*;\s*$", new_text, re.S)
        if not branch:
            fail("branch of %s has no wires" % name)
        head, rest = text.split("+", 1)
        pins = connections(text) + [tuple(p) for p in item["added"]]
        if sorted(map(list, pins)) != sorted(item["pins"]):
            fail("net %s: the edited DEF and the plan disagree on its pins" % name)
        old = text.rstrip()
        if not old.endswith(";"):
            fail("net %s does not end" % name)
        body = old[:-1].rstrip()
        head_line = "    - %s %s" % (name, " ".join("( %s %s )" % p for p in pins))
        body = head_line + " +" + body.split("+", 1)[1]
        # The router reaches the anchor pin through a via of its own, which can fall exactly on the
        # old wires' via there; such a copy, and any wire that the old net already has, is left out.
        old_statements = set(" ".join(t) for t in routing_statements(text))
        kept = [t for t in re.split(r"\bNEW\b", branch.group(1)) if " ".join(t.split()) not in old_statements]
        dropped = len(re.split(r"\bNEW\b", branch.group(1))) - len(kept)
        if dropped:
            print("eco_def: %s: %d statements of the branch repeat the old wires and are left out" % (name, dropped))
        if not kept:
            fail("branch of %s holds nothing new" % name)
        blocks.append(body + "\n      NEW " + "\n      NEW ".join(" ".join(t.split()) for t in kept) + " ;")
    for name in plan:
        if plan[name]["new"] and name not in seen:
            fail("the edited DEF lacks new net %s" % name)
    if seen != set(plan):
        fail("the edited DEF lacks nets %s" % sorted(set(plan) - seen))
    lines = list(edited.lines)
    if args.plant:
        plant_move(edited, lines, args.plant)
    start, end = edited.section["NETS"]
    out = lines[:start] + ["NETS %d ;" % len(blocks)] + blocks + lines[end:]
    # vias that the router defined
    have = edited.vias()
    new_vias = {n: v for n, v in routed.vias().items() if n not in have}
    if new_vias:
        vstart, vend = edited.section["VIAS"]
        extra = [l for lines_ in new_vias.values() for l in lines_]
        out = out[:vstart] + ["VIAS %d ;" % (len(have) + len(new_vias))] + out[vstart + 1:vend] + extra + out[vend:]
    open(args.out, "w").write("\n".join(out))
    print("eco_def: spliced %d routed nets into %s (%d new vias)" % (len(plan), args.out, len(new_vias)))


def plant_move(design, lines, component):
    """Release fault: the splice moves one cell by one site, which the frozen check must catch."""
    start, end = design.section["COMPONENTS"]
    for index in range(start + 1, end):
        parts = lines[index].split()
        if len(parts) > 2 and parts[0] == "-" and plain(parts[1]) == component:
            found = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", lines[index])
            if not found:
                break
            moved = "( %d %s )" % (int(found.group(1)) + 54, found.group(2))
            lines[index] = lines[index][:found.start()] + moved + lines[index][found.end():]
            print("eco_def: planted fault: %s moved by one site, to %s" % (component, moved))
            return
    fail("no component %s to move" % component)


def route_check(args):
    """The router's violations on the held DEF that touch a new wire. The held nets' shapes are
    rectangles without their pins, so the router also reports violations between fixed shapes
    (a held via over a pin that the held net no longer lists, say); those are not the ECO's, and
    the final layout's own checks judge them. A violation on or beside a new wire fails."""
    routed = Def(args.routed)
    plan = json.load(open(args.nets))
    widths, tech_vias, layers = read_tech(args.tech_lef)
    via_layers = dict(tech_vias)
    via_layers.update(block_via_layers(routed.vias(), layers))
    new = []
    for name, text in routed.nets:
        if plain(name) not in plan:
            continue
        rects, vias = wiring_shapes(routing_statements(text), widths, None, via_layers)
        new.extend(rects)
        for via, x, y in vias:
            for layer in via_layers.get(via, []):
                new.append((layer, x - 60, y - 60, x + 60, y + 60))
            new.append((via_cut(via, via_layers), x - 30, y - 30, x + 30, y + 30))
    if not new:
        fail("the router's DEF has no new wires")
    text = open(args.report).read()
    entries = re.findall(r"violation type:\s*(.+?)\n\s*srcs:\s*(.*?)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    blocks = text.count("violation type:")
    if len(entries) != blocks:
        fail("read %d of the %d violations in %s" % (len(entries), blocks, args.report))
    margin = 100  # nm: a violation this near a new shape counts as the new wire's
    touching = []
    for kind, sources, x1, y1, x2, y2, layer in entries:
        box = [int(round(float(v) * 1000)) for v in (x1, y1, x2, y2)]
        grown = (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin)
        if any(r[0] == layer and overlaps(r[1:], grown) for r in new):
            touching.append("%s on %s at (%s, %s): %s" % (kind.strip(), layer, x1, y1, sources.strip()))
    print("eco_def: the router left %d violations on the held DEF, %d of them on or within %d nm of a new wire"
          % (len(entries), len(touching), margin))
    for line in touching:
        print("eco_def:   " + line)
    if touching:
        fail("%d violations touch the ECO's new wires" % len(touching))
    print("eco_def: route check PASS, %d new shapes clear of every violation" % len(new))


def compare(args):
    """Nets whose pins or wiring differ between two DEFs, and the shapes added and taken away on
    each metal and cut layer (a via counts on its cut and on both metals that enclose it)."""
    first, second = Def(args.first), Def(args.second)
    widths, tech_vias, layers = read_tech(args.tech_lef)
    via_layers = dict(tech_vias)
    via_layers.update(block_via_layers(first.vias(), layers))
    via_layers.update(block_via_layers(second.vias(), layers))
    ndrs = {}
    ndrs.update(first.ndr_widths())
    ndrs.update(second.ndr_widths())
    a = {plain(n): t for n, t in first.nets}
    b = {plain(n): t for n, t in second.nets}
    def shapes(text):
        if not text:
            return [], []
        ndr = re.search(r"\+\s+NONDEFAULTRULE\s+(\S+)", text)
        own = dict(widths)
        if ndr:
            own.update(ndrs.get(ndr.group(1), {}))
        return wiring_shapes(routing_statements(text), widths, own if ndr else None, via_layers)
    differ, per_layer = [], {}
    def add(layer, key, amount):
        per_layer.setdefault(layer, {"added_um": 0.0, "removed_um": 0.0, "vias_added": 0, "vias_removed": 0})
        per_layer[layer][key] += amount
    for name in sorted(set(a) | set(b)):
        ta, tb = a.get(name, ""), b.get(name, "")
        if ta == tb:
            continue
        ra, va = shapes(ta)
        rb, vb = shapes(tb)
        if sorted(ra) == sorted(rb) and sorted(va) == sorted(vb) and sorted(connections(ta)) == sorted(connections(tb)):
            continue
        differ.append(name)
        for rects, sign in ((ra, "removed_um"), (rb, "added_um")):
            other = rb if sign == "removed_um" else ra
            left = list(other)
            for rect in rects:
                if rect in left:
                    left.remove(rect)
                else:
                    add(rect[0], sign, max(rect[3] - rect[1], rect[4] - rect[2]) / 1000.0)
        for vias, sign in ((va, "vias_removed"), (vb, "vias_added")):
            other = list(vb if sign == "vias_removed" else va)
            for via in vias:
                if via in other:
                    other.remove(via)
                else:
                    pair = via_layers.get(via[0], [])
                    add(via_cut(via[0], via_layers), sign, 1)
                    for metal in pair:
                        add(metal, sign, 1)
    changed_layers = sorted(per_layer, key=lambda l: (l[0], int(l[1:]) if l[1:].isdigit() else 0))
    report = {"nets_rerouted": len(differ), "nets": differ, "layers": {l: per_layer[l] for l in changed_layers}}
    json.dump(report, open(args.out, "w"), indent=1)
    print("eco_def: %d nets differ in their pins or wiring; layers changed: %s" % (len(differ), " ".join(changed_layers)))
    for layer in changed_layers:
        item = per_layer[layer]
        print("eco_def:   %-3s wire +%.3f -%.3f um, vias +%d -%d" % (layer, item["added_um"], item["removed_um"],
                                                               item["vias_added"], item["vias_removed"]))


def via_cut(via, via_layers):
    pair = via_layers.get(via, ["?", "?"])
    return "V%s" % pair[0][1:] if pair and pair[0].startswith("M") else "V?"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    sub = parser.add_subparsers(dest="command", required=True)
    p = sub.add_parser("edit")
    p.add_argument("--def", dest="def_path", required=True)
    p.add_argument("--changes", required=True)
    p.add_argument("--tech-lef", required=True)
    p.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the cells' sizes")
    p.add_argument("--edited", required=True)
    p.add_argument("--held", required=True)
    p.add_argument("--nets", required=True)
    p = sub.add_parser("splice")
    p.add_argument("--edited", required=True)
    p.add_argument("--routed", required=True)
    p.add_argument("--nets", required=True)
    p.add_argument("--out", required=True)
    p.add_argument("--plant", help="release fault: the component to move by one site")
    p = sub.add_parser("route-check")
    p.add_argument("--routed", required=True)
    p.add_argument("--nets", required=True)
    p.add_argument("--report", required=True)
    p.add_argument("--tech-lef", required=True)
    p = sub.add_parser("compare")
    p.add_argument("--first", required=True)
    p.add_argument("--second", required=True)
    p.add_argument("--tech-lef", required=True)
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    {"edit": edit, "splice": splice, "compare": compare, "route-check": route_check}[args.command](args)


if __name__ == "__main__":
    main()
