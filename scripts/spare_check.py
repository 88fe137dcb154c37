#!/usr/bin/env python3
# Spare cells of one level against their plan
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

SHOWN_PROBLEMS = 40
CHAIN_PASS = ("BUF", "HB", "INV", "CKINV")
CLOCK_PASS = ("BUF", "INV", "CKINV")
INVERTING = ("INV", "CKINV")
FILL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
FLOP_PINS = {"CLK", "D", "SE", "SI", "QN"}
SECTIONS_READ = ("COMPONENTS", "PINS", "SPECIALNETS", "NETS")
SECTIONS_SKIPPED = ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "SLOTS",
                    "STYLES", "SCANCHAINS", "PROPERTYDEFINITIONS", "PINPROPERTIES")
HEADER_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
DESIGNS = {"tile": "irc_tile", "top": "biela_irc"}


class CheckError(Exception):
    pass


# Plan
def read_plan(path):
    plan = {"cells": {}, "mix": {}, "clusters": {}, "reach": None}
    text = read_text(path, "plan")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        keyword, fields = words[0], words[1:]
        try:
            if keyword == "cell" and len(fields) == 2:
                kind, master = fields
                if kind in plan["cells"]:
                    raise CheckError(f"{where}: kind {kind} is given a cell twice")
                plan["cells"][kind] = master
            elif keyword == "mix" and len(fields) == 2:
                kind, count = fields[0], int(fields[1])
                if kind not in plan["cells"]:
                    raise CheckError(f"{where}: the mix names kind {kind}, which no cell line defines")
                if kind in plan["mix"] or count < 1:
                    raise CheckError(f"{where}: kind {kind} is in the mix twice or with a count below 1")
                plan["mix"][kind] = count
            elif keyword == "cluster" and len(fields) == 3:
                name, clock, copies = fields[0], fields[1], int(fields[2])
                if name in plan["clusters"] or copies < 1 or not re.fullmatch(r"[A-Za-z0-9]+", name):
                    raise CheckError(f"{where}: cluster {name} is given twice, with no copies or with a name "
                                     "other than letters and digits")
                plan["clusters"][name] = (clock, copies)
            elif keyword == "reach" and len(fields) == 1 and plan["reach"] is None:
                plan["reach"] = float(fields[0])
            else:
                raise CheckError(f"{where}: can't read '{line.strip()}'")
        except ValueError:
            raise CheckError(f"{where}: can't read the number in '{line.strip()}'")
    for field, what in (("mix", "mix"), ("clusters", "cluster")):
        if not plan[field]:
            raise CheckError(f"{path}: the plan has no {what} line")
    if plan["reach"] is None:
        raise CheckError(f"{path}: the plan has no reach line")
    if "tielo" not in plan["mix"]:
        raise CheckError(f"{path}: the mix has no tielo, which must drive every spare input")
    return plan


def read_text(path, what):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"can't read the {what} {path}: {error.strerror}")


# LEF: class, size and pins of every macro, and the sites
def read_lefs(paths):
    macros = {}
    sites = {}
    for path in paths:
        macro = site = pin = None
        for number, line in enumerate(read_text(path, "LEF").splitlines(), 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"class": "", "size": None, "pins": {}}
                macros[words[1]] = macro
                macro_name = words[1]
            elif words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif site and words[:2] == ["END", site]:
                site = None
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and pin is None:
                if len(words) < 4 or words[2] != "BY":
                    raise CheckError(f"{path}:{number}: can't read the size of {macro_name}")
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[:2] == ["END", pin_name]:
                pin = None
            elif pin is None and words[:2] == ["END", macro_name]:
                if macro["size"] is None:
                    raise CheckError(f"{path}: macro {macro_name} has no size")
                macro = None
    return macros, sites


# DEF
class Layout:
    def __init__(self):
        self.design = None
        self.dbu = None
        self.rows = []
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.net_use = {}
        self.net_of = {}
        self.supply_of = defaultdict(list)
        self.special_names = set()


def read_def(path):
    layout = Layout()
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"can't read the DEF {path}: {error.strerror}")
    seen = set()
    ended = False
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if keyword in SECTIONS_READ:
                if keyword in seen or len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                    raise CheckError(f"{path}:{number}: can't read the {keyword} header")
                seen.add(keyword)
                count = read_section(path, lines, layout, keyword)
                if count != int(words[1]):
                    raise CheckError(f"{path}: {keyword} declares {words[1]} entries and holds {count}")
            elif keyword in SECTIONS_SKIPPED:
                for number, line in lines:
                    if line.split()[:2] == ["END", keyword]:
                        break
                else:
                    raise CheckError(f"{path}: section {keyword} has no END")
            elif keyword in HEADER_STATEMENTS:
                if words[-1] != ";":
                    raise CheckError(f"{path}:{number}: {keyword} statement does not end on its line")
                read_header(path, number, words, layout)
            elif words[:2] == ["END", "DESIGN"]:
                ended = True
                break
            else:
                raise CheckError(f"{path}:{number}: unknown statement '{line.strip()[:60]}'")
    missing = [name for name in SECTIONS_READ if name not in seen]
    if missing:
        raise CheckError(f"{path}: no {', '.join(missing)} section")
    if not ended:
        raise CheckError(f"{path}: no END DESIGN, the file is cut short")
    if layout.design is None or layout.dbu is None or not layout.rows:
        raise CheckError(f"{path}: no DESIGN, UNITS or ROW statement")
    return layout


def read_header(path, number, words, layout):
    try:
        if words[0] == "DESIGN":
            layout.design = words[1]
        elif words[0] == "UNITS":
            layout.dbu = int(words[3])
        elif words[0] == "ROW":
            x, y = int(words[3]), int(words[4])
            columns, step = 1, 0
            if len(words) > 6 and words[6] == "DO":
                columns, rows, step = int(words[7]), int(words[9]), int(words[11])
                if rows != 1:
                    raise CheckError(f"{path}:{number}: row {words[1]} has {rows} rows in y")
            layout.rows.append((words[1], words[2], x, y, columns, step))
    except (IndexError, ValueError):
        raise CheckError(f"{path}:{number}: can't read the {words[0]} statement")


def read_section(path, lines, layout, section):
    count = 0
    statement = None
    state = None
    for number, line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["END", section]:
            if statement is not None:
                raise CheckError(f"{path}:{number}: the last statement of {section} has no ';'")
            return count
        if state == "route" and words[0] not in ("NEW", ";") and not words[0].startswith("+"):
            raise CheckError(f"{path}:{number}: can't read '{line.strip()[:60]}' in {section}")
        if statement is None:
            if words[0] != "-" or len(words) < 2:
                raise CheckError(f"{path}:{number}: can't read '{line.strip()[:60]}' in {section}")
            statement = [words[1]]
            state = "connect"
            words = words[2:]
            if section in ("COMPONENTS", "PINS"):
                state = "fields"
        if state == "connect":
            index = 0
            while index < len(words) and words[index] == "(":
                if index + 3 >= len(words) or words[index + 3] != ")":
                    raise CheckError(f"{path}:{number}: can't read a connection of net {statement[0]}")
                statement.append((words[index + 1], words[index + 2]))
                index += 4
            words = words[index:]
            if words:
                if words[0] != ";" and not words[0].startswith("+"):
                    raise CheckError(f"{path}:{number}: can't read '{line.strip()[:60]}' in {section}")
                state = "route"
        if state == "fields":
            statement.extend(words)
        elif state == "route" and "USE" in words:
            index = words.index("USE")
            if 0 < index < len(words) - 1 and words[index - 1] == "+":
                layout.net_use.setdefault(statement[0], words[index + 1])
        if words and words[-1] == ";":
            store_statement(path, number, layout, section, statement)
            count += 1
            statement = None
            state = None
    raise CheckError(f"{path}: section {section} has no END")


def store_statement(path, number, layout, section, statement):
    name = statement[0]
    if section == "COMPONENTS":
        fields = statement[1:]
        if not fields or fields[0].startswith("+"):
            raise CheckError(f"{path}:{number}: component {name} has no master")
        status, location, orientation = "UNPLACED", None, None
        for index, word in enumerate(fields):
            if word in ("PLACED", "FIXED", "COVER") and index > 0 and fields[index - 1] == "+":
                try:
                    if fields[index + 1] != "(" or fields[index + 4] != ")":
                        raise ValueError
                    location = (int(fields[index + 2]), int(fields[index + 3]))
                    orientation = fields[index + 5]
                except (IndexError, ValueError):
                    raise CheckError(f"{path}:{number}: can't read the place of component {name}")
                if orientation not in ORIENTATIONS:
                    raise CheckError(f"{path}:{number}: component {name} has orientation {orientation}")
                status = word
        layout.components[name] = {"master": fields[0], "status": status, "location": location,
                                   "orientation": orientation}
    elif section == "PINS":
        fields = statement[1:]
        port = {"net": None, "direction": "INPUT"}
        for index, word in enumerate(fields[:-1]):
            if index > 0 and fields[index - 1] == "+":
                if word == "NET":
                    port["net"] = fields[index + 1]
                elif word == "DIRECTION":
                    port["direction"] = fields[index + 1]
        if port["net"] is None:
            raise CheckError(f"{path}:{number}: pin {name} names no net")
        layout.ports[name] = port
    elif section == "SPECIALNETS":
        layout.special_names.add(name)
        for owner, pin in statement[1:]:
            if owner not in ("PIN", "*"):
                layout.supply_of[(owner, pin)].append(name)
    else:
        connections = statement[1:]
        layout.nets[name] = connections
        for owner, pin in connections:
            if owner == "PIN":
                continue
            if (owner, pin) in layout.net_of:
                raise CheckError(f"{path}:{number}: pin {owner}/{pin} is on nets {layout.net_of[(owner, pin)]} "
                                 f"and {name}")
            layout.net_of[(owner, pin)] = name


# Connectivity
class Netlist:
    def __init__(self, layout, macros, tile_master):
        self.layout = layout
        self.macros = macros
        self.tile_master = tile_master
        for name, component in layout.components.items():
            if component["master"] not in macros:
                raise CheckError(f"component {name} is of master {component['master']}, which no LEF defines")
        for net, connections in layout.nets.items():
            for owner, pin in connections:
                if owner == "PIN":
                    if pin not in layout.ports:
                        raise CheckError(f"net {net} names port {pin}, which the PINS section lacks")
                    continue
                if owner not in layout.components:
                    raise CheckError(f"net {net} names instance {owner}, which the COMPONENTS section lacks")
                if pin not in self.pins(owner):
                    raise CheckError(f"net {net} names pin {owner}/{pin}, which master "
                                     f"{self.master(owner)} lacks")

    def master(self, instance):
        return self.layout.components[instance]["master"]

    def pins(self, instance):
        return self.macros[self.master(instance)]["pins"]

    # A port drives its net when it is an input of the level
    def role(self, owner, pin):
        if owner == "PIN":
            direction = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(self.layout.ports[pin]["direction"], "")
        else:
            direction = self.pins(owner)[pin]["direction"]
        return {"OUTPUT": "driver", "INPUT": "load"}.get(direction, "other")

    def is_scan_flop(self, instance):
        return FLOP_PINS <= set(self.pins(instance))

    def is_tile(self, instance):
        return self.master(instance) == self.tile_master

    def passes(self, instance, prefixes):
        master = self.master(instance)
        if not master.startswith(prefixes):
            return None
        inputs = [pin for pin, data in self.pins(instance).items()
                  if data["direction"] == "INPUT" and data["use"] not in ("POWER", "GROUND")]
        outputs = [pin for pin, data in self.pins(instance).items() if data["direction"] == "OUTPUT"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0], master.startswith(INVERTING)

    def drivers(self, net):
        return [(owner, pin) for owner, pin in self.layout.nets.get(net, ()) if self.role(owner, pin) == "driver"]

    # Back from a net through the given cells to the first other driver
    def trace_back(self, net, prefixes):
        inverted = False
        path = []
        for _ in range(len(self.layout.components) + 1):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return {"kind": "undriven" if not drivers else "multiple", "net": net, "inverted": inverted,
                        "path": path, "drivers": drivers}
            owner, pin = drivers[0]
            if owner == "PIN":
                return {"kind": "port", "name": pin, "net": net, "inverted": inverted, "path": path}
            through = self.passes(owner, prefixes)
            if through is None:
                return {"kind": "cell", "name": owner, "pin": pin, "net": net, "inverted": inverted, "path": path}
            path.append(owner)
            inverted ^= through[2]
            net = self.layout.net_of.get((owner, through[0]))
            if net is None:
                return {"kind": "undriven", "net": f"{owner}/{through[0]}", "inverted": inverted, "path": path,
                        "drivers": []}
        return {"kind": "loop", "net": net, "inverted": inverted, "path": path}

    # Forward from a net through the given cells to every other load
    def trace_forward(self, net, prefixes):
        loads = []
        pending = [net]
        visited = set()
        while pending:
            net = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            for owner, pin in self.layout.nets.get(net, ()):
                if self.role(owner, pin) != "load":
                    continue
                if owner == "PIN":
                    loads.append((owner, pin))
                    continue
                through = self.passes(owner, prefixes)
                if through is None:
                    loads.append((owner, pin))
                    continue
                following = self.layout.net_of.get((owner, through[1]))
                if following is not None:
                    pending.append(following)
        return loads


def describe(netlist, owner, pin):
    if owner == "PIN":
        return f"port {pin}"
    return f"{owner}/{pin} ({netlist.master(owner)})"


def describe_trace(netlist, trace):
    if trace["kind"] == "port":
        return f"port {trace['name']}"
    if trace["kind"] == "cell":
        return describe(netlist, trace["name"], trace["pin"])
    if trace["kind"] == "multiple":
        return f"net {trace['net']}, which has {len(trace['drivers'])} drivers"
    if trace["kind"] == "loop":
        return f"a loop of buffers at net {trace['net']}"
    return f"nothing (net {trace['net']} has no driver)"


# Scan chains
class Chains:
    def __init__(self, netlist):
        self.netlist = netlist

    # The element before a flop: ("flop", name), ("entry", text) or ("broken", text)
    def previous(self, flop):
        netlist = self.netlist
        net = netlist.layout.net_of.get((flop, "SI"))
        if net is None:
            return "broken", f"SI of {flop} is open"
        trace = netlist.trace_back(net, CHAIN_PASS)
        if trace["kind"] == "port" and trace["name"].startswith("scan_in["):
            return "entry", f"port {trace['name']}"
        if trace["kind"] == "cell":
            owner, pin = trace["name"], trace["pin"]
            if pin == "QN" and netlist.is_scan_flop(owner):
                return "flop", owner
            if netlist.is_tile(owner) and pin.startswith("scan_out["):
                return "entry", f"{owner}/{pin}"
        return "broken", f"SI of {flop} is driven by {describe_trace(netlist, trace)}"

    # The links after a net, and its other loads
    def following(self, net):
        netlist = self.netlist
        links, others = [], []
        for owner, pin in netlist.trace_forward(net, CHAIN_PASS):
            if owner == "PIN":
                (links if pin.startswith("scan_out[") else others).append((owner, pin))
            elif pin == "SI" and netlist.is_scan_flop(owner):
                links.append((owner, pin))
            elif netlist.is_tile(owner) and pin.startswith("scan_in["):
                links.append((owner, pin))
            else:
                others.append((owner, pin))
        return links, others

    def walk(self, flop):
        netlist = self.netlist
        result = {"problems": [], "before": 0, "after": 0, "tiles": 0, "entry": None, "exit": None}
        visited = {flop}
        current = flop
        while True:
            kind, value = self.previous(current)
            if kind == "flop":
                if value in visited:
                    result["problems"].append(f"the chain through {flop} runs in a loop at {value}")
                    break
                visited.add(value)
                result["before"] += 1
                current = value
                continue
            if kind == "entry":
                result["entry"] = value
            else:
                result["problems"].append(f"the chain through {flop} is broken before it: {value}")
            break

        net = netlist.layout.net_of.get((flop, "QN"))
        current = flop
        while True:
            if net is None:
                result["problems"].append(f"the chain through {flop} ends at {current}, whose output is open")
                break
            links, _ = self.following(net)
            if not links:
                result["problems"].append(f"the chain through {flop} ends after {current}, whose output reaches "
                                          "no scan input or scan_out port")
                break
            if len(links) > 1:
                text = ", ".join(describe(netlist, *link) for link in links[:4])
                result["problems"].append(f"the chain through {flop} forks after {current} into {text}")
                break
            owner, pin = links[0]
            if owner == "PIN":
                result["exit"] = pin
                break
            # A tile's chain t runs from its scan_in[t] to its scan_out[t]
            if netlist.is_tile(owner):
                result["tiles"] += 1
                current = f"{owner}/{pin}"
                net = netlist.layout.net_of.get((owner, pin.replace("scan_in[", "scan_out[")))
                continue
            if owner in visited:
                result["problems"].append(f"the chain through {flop} runs in a loop at {owner}")
                break
            visited.add(owner)
            result["after"] += 1
            current = owner
            net = netlist.layout.net_of.get((owner, "QN"))
        return result


# Geometry
def outline(component, macro, dbu):
    x, y = component["location"]
    width, height = macro["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = x / dbu, y / dbu
    return left, bottom, left + width, bottom + height


# Farthest point of a rectangle from the nearest center. The distance to the nearest center peaks
# at a corner, where a bisector of two centers meets an edge, or at a point equidistant from three
# centers (a vertex), so these points are compared exactly.
def farthest_point(box, centers, vertices):
    left, bottom, right, top = box
    candidates = [(left, bottom), (left, top), (right, bottom), (right, top)] + vertices
    for first in range(len(centers)):
        for second in range(first + 1, len(centers)):
            (ax, ay), (bx, by) = centers[first], centers[second]
            mx, my, dx, dy = (ax + bx) / 2, (ay + by) / 2, bx - ax, by - ay
            for y in (bottom, top):
                if dx:
                    candidates.append((mx - dy * (y - my) / dx, y))
            for x in (left, right):
                if dy:
                    candidates.append((x, my - dx * (x - mx) / dy))
    worst = None
    for x, y in candidates:
        if not (left - 1e-9 <= x <= right + 1e-9 and bottom - 1e-9 <= y <= top + 1e-9):
            continue
        distance, index = min((math.hypot(x - cx, y - cy), index) for index, (cx, cy) in enumerate(centers))
        if worst is None or distance > worst[0]:
            worst = (distance, x, y, index)
    return worst


def circumcenter(a, b, c):
    (ax, ay), (bx, by), (cx, cy) = a, b, c
    determinant = 2 * (ax * (by - cy) + bx * (cy - ay) + cx * (ay - by))
    if abs(determinant) < 1e-12:
        return None
    ux = ((ax * ax + ay * ay) * (by - cy) + (bx * bx + by * by) * (cy - ay) + (cx * cx + cy * cy) * (ay - by))
    uy = ((ax * ax + ay * ay) * (cx - bx) + (bx * bx + by * by) * (ax - cx) + (cx * cx + cy * cy) * (bx - ax))
    return ux / determinant, uy / determinant


# Kinds by their master's pins
def kind_role(kind, master_name, macros):
    macro = macros.get(master_name)
    if macro is None:
        raise CheckError(f"kind {kind} is of master {master_name}, which no LEF defines")
    signals = {pin: data for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    inputs = [pin for pin, data in signals.items() if data["direction"] == "INPUT"]
    outputs = [pin for pin, data in signals.items() if data["direction"] == "OUTPUT"]
    if len(inputs) + len(outputs) != len(signals):
        raise CheckError(f"kind {kind}: master {master_name} has a pin that is neither input nor output")
    if macro["class"] in ("CORE TIEHIGH", "CORE TIELOW") or (not inputs and len(outputs) == 1):
        return "tie"
    if set(signals) == FLOP_PINS and outputs == ["QN"]:
        return "flop"
    if inputs and outputs and not master_name.startswith("ICG") and \
            all(data["use"] != "CLOCK" for data in signals.values()):
        return "logic"
    raise CheckError(f"kind {kind}: master {master_name} is neither a tie, a scan flop with "
                     f"{', '.join(sorted(FLOP_PINS))} nor a logic cell")


def check(arguments):
    problems = []
    plan = read_plan(arguments.plan)
    macros, sites = read_lefs(arguments.lef)
    roles = {kind: kind_role(kind, plan["cells"][kind], macros) for kind in plan["mix"]}
    for kind in plan["cells"]:
        if kind not in plan["mix"]:
            problems.append(f"kind {kind} has a cell line and no mix line")
    if roles["tielo"] != "tie" or macros[plan["cells"]["tielo"]]["class"] == "CORE TIEHIGH":
        raise CheckError(f"kind tielo is of master {plan['cells']['tielo']}, which is no tie-low cell")
    layout = read_def(arguments.def_path)
    if layout.design != DESIGNS[arguments.level]:
        raise CheckError(f"the DEF holds design {layout.design}, where the {arguments.level} is "
                         f"{DESIGNS[arguments.level]}")
    netlist = Netlist(layout, macros, arguments.tile_master)
    dbu = layout.dbu
    print(f"spare_check: {layout.design} from {arguments.def_path}, plan {arguments.plan}")

    # Planned and found spares
    expected = {}
    for cluster, (clock, copies) in plan["clusters"].items():
        for kind, count in plan["mix"].items():
            for index in range(count * copies):
                expected[f"spare_{cluster}_{kind}_{index}"] = (cluster, kind, index)
    found = {name: expected[name] for name in layout.components if name in expected}
    extra = sorted(name for name in layout.components if name.startswith("spare_") and name not in expected)
    for name in sorted(set(expected) - set(found), key=lambda name: expected[name]):
        problems.append(f"{name} is planned and missing")
    for name in extra:
        problems.append(f"{name} ({layout.components[name]['master']}) is no spare of the plan")
    for name, (cluster, kind, index) in found.items():
        if layout.components[name]["master"] != plan["cells"][kind]:
            problems.append(f"{name} is of master {layout.components[name]['master']}, "
                            f"planned {plan['cells'][kind]}")
    for cluster, (clock, copies) in plan["clusters"].items():
        if not any(value[0] == cluster for value in found.values()):
            problems.append(f"cluster {cluster} has none of its spares")
        if layout.ports.get(clock, {}).get("direction") != "INPUT":
            problems.append(f"cluster {cluster} is clocked from {clock}, which is no input port of {layout.design}")

    # Totals by kind
    clusters = list(plan["clusters"])
    kinds = list(plan["mix"])
    found_by = defaultdict(int)
    for cluster, kind, index in found.values():
        found_by[(cluster, kind)] += 1
    planned_by = {(cluster, kind): plan["mix"][kind] * plan["clusters"][cluster][1]
                  for cluster in clusters for kind in kinds}
    print()
    print(f"{'kind':<8}{'cell':<24}{'found':>7}{'planned':>9}{'area (um2)':>12}")
    for kind in kinds:
        count = sum(found_by[(cluster, kind)] for cluster in clusters)
        kind_area = sum(area(macros[layout.components[name]["master"]]) for name, value in found.items()
                        if value[1] == kind)
        print(f"{kind:<8}{plan['cells'][kind]:<24}{count:>7}{sum(planned_by[(c, kind)] for c in clusters):>9}"
              f"{kind_area:>12.3f}")
    spare_area = sum(area(macros[layout.components[name]["master"]]) for name in found)
    print(f"{'all':<32}{len(found):>7}{len(expected):>9}{spare_area:>12.3f}")
    if extra:
        print(f"and {len(extra)} spare_* instances outside the plan")

    # Found and planned by cluster and kind
    width = {kind: max(len(kind), *(len(f"{found_by[(c, kind)]}/{planned_by[(c, kind)]}") for c in clusters)) + 2
             for kind in kinds}
    print()
    print(f"{'cluster':<10}{'clock':<9}" + "".join(f"{kind:>{width[kind]}}" for kind in kinds) + f"{'all':>9}")
    for cluster in clusters:
        cells = "".join(f"{f'{found_by[(cluster, kind)]}/{planned_by[(cluster, kind)]}':>{width[kind]}}"
                        for kind in kinds)
        total = f"{sum(found_by[(cluster, kind)] for kind in kinds)}/{sum(planned_by[(cluster, kind)] for kind in kinds)}"
        print(f"{cluster:<10}{plan['clusters'][cluster][0]:<9}{cells}{total:>9}")

    # Share of the level's cells
    other_count = other_area = macro_count = fill_count = 0
    for name, component in layout.components.items():
        macro = macros[component["master"]]
        if name in found or name in extra:
            continue
        if macro["class"].startswith("BLOCK"):
            macro_count += 1
        elif macro["class"].startswith(FILL_CLASSES):
            fill_count += 1
        else:
            other_count += 1
            other_area += area(macro)
    print()
    print(f"spares: {len(found)} cells, {spare_area:.2f} um2")
    print(f"other cells (no fill, decap, tap or macro): {other_count} cells, {other_area:.2f} um2 "
          f"({fill_count} fill, decap and tap cells and {macro_count} macros left out)")
    if other_count and other_area:
        print(f"spare share: {100 * len(found) / other_count:.2f}% of cells, {100 * spare_area / other_area:.2f}% of area")
    else:
        problems.append("the level has no other cells to take the spares' share of")

    # Ties and open outputs
    for cluster in clusters:
        low = f"spare_{cluster}_low"
        tie = f"spare_{cluster}_tielo_0"
        if low not in layout.nets:
            problems.append(f"net {low} is missing")
            continue
        drivers = netlist.drivers(low)
        if tie in found and drivers != [(tie, output_pins(netlist, tie)[0])]:
            problems.append(f"net {low} is driven by {', '.join(describe(netlist, *d) for d in drivers) or 'nothing'}, "
                            f"not by {tie}")
        for owner, pin in layout.nets[low]:
            if (owner, pin) in drivers:
                continue
            if owner not in found or found[owner][0] != cluster:
                problems.append(f"net {low} also reaches {describe(netlist, owner, pin)}")

    for name, (cluster, kind, index) in sorted(found.items()):
        low = f"spare_{cluster}_low"
        role = roles[kind]
        if layout.components[name]["master"] != plan["cells"][kind]:
            continue
        pins = netlist.pins(name)
        for pin, data in pins.items():
            if data["use"] in ("POWER", "GROUND"):
                continue
            net = layout.net_of.get((name, pin))
            supply = layout.supply_of.get((name, pin), [])
            if net is not None and (layout.net_use.get(net) in ("POWER", "GROUND") or net in layout.special_names):
                supply = supply + [net]
            if data["direction"] == "INPUT":
                if role == "flop" and pin != "D":
                    if supply:
                        problems.append(f"{name}/{pin} is on supply net {', '.join(supply)}")
                    continue
                if supply:
                    problems.append(f"{name}/{pin} is on supply net {', '.join(supply)}")
                elif net is None:
                    problems.append(f"{name}/{pin} is open")
                elif net != low:
                    problems.append(f"{name}/{pin} is on net {net}, not {low}")
            elif role == "flop":
                continue
            elif role == "tie" and kind == "tielo" and index == 0:
                if net != low:
                    problems.append(f"{name}/{pin} drives {net or 'nothing'}, not {low}")
            elif supply:
                problems.append(f"{name}/{pin} is on supply net {', '.join(supply)}")
            elif net is not None and len(layout.nets[net]) > 1:
                others = [describe(netlist, *c) for c in layout.nets[net] if c != (name, pin)]
                problems.append(f"{name}/{pin} is not open: net {net} reaches {', '.join(others[:3])}")

    # Chains, clocks and scan enable of the spare flops
    chains = Chains(netlist)
    flops = sorted((name for name, value in found.items() if roles[value[1]] == "flop"
                    and layout.components[name]["master"] == plan["cells"][value[1]]),
                   key=lambda name: found[name])
    print()
    print(f"{'spare flop':<28}{'chain':<14}{'entered at':<30}{'position':>10}{'of':>7}  clock")
    for flop in flops:
        cluster = found[flop][0]
        clock = plan["clusters"][cluster][0]
        net = layout.net_of.get((flop, "QN"))
        if net is not None:
            others = chains.following(net)[1]
            if others:
                problems.append(f"QN of {flop} also drives {', '.join(describe(netlist, *o) for o in others[:3])}")
        walk = chains.walk(flop)
        problems.extend(walk["problems"])

        clock_net = layout.net_of.get((flop, "CLK"))
        if clock_net is None:
            clock_text = "open"
            problems.append(f"CLK of {flop} is open")
        else:
            trace = netlist.trace_back(clock_net, CLOCK_PASS)
            clock_text = describe_trace(netlist, trace)
            if trace["kind"] == "cell" and netlist.master(trace["name"]).startswith("ICG"):
                problems.append(f"CLK of {flop} is behind clock gate {trace['name']} "
                                f"({netlist.master(trace['name'])}), off the ungated branch of {clock}")
            elif trace["kind"] != "port" or trace["name"] != clock:
                problems.append(f"CLK of {flop} traces back to {clock_text}, where the plan gives port {clock}")
            elif trace["inverted"]:
                problems.append(f"CLK of {flop} sees {clock} through an odd number of inverters")
            else:
                clock_text = f"{clock} through {len(trace['path'])} cells"

        enable_net = layout.net_of.get((flop, "SE"))
        if enable_net is None:
            problems.append(f"SE of {flop} is open")
        else:
            trace = netlist.trace_back(enable_net, CHAIN_PASS)
            if trace["kind"] != "port" or trace["name"] != "scan_en" or trace["inverted"]:
                inverted = " inverted" if trace["inverted"] else ""
                problems.append(f"SE of {flop} traces back to {describe_trace(netlist, trace)}{inverted}, "
                                "not to port scan_en")

        position = walk["before"] + 1
        length = walk["before"] + 1 + walk["after"]
        passed = f", after {walk['tiles']} tiles" if walk["tiles"] else ""
        print(f"{flop:<28}{walk['exit'] or 'none':<14}{walk['entry'] or 'none':<30}{position:>10}{length:>7}  "
              f"{clock_text}{passed}")

    # Placement
    placed = {}
    statuses = defaultdict(int)
    for name in found:
        component = layout.components[name]
        statuses[component["status"]] += 1
        if component["status"] == "FIXED" or (component["status"] == "PLACED" and arguments.allow_placed):
            pass
        else:
            problems.append(f"{name} is {component['status']}, not FIXED")
        if component["location"] is not None:
            placed[name] = outline(component, macros[component["master"]], dbu)
    print()
    print("placement: " + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items()))
          + (" (PLACED is taken before the final layout)" if arguments.allow_placed else ""))

    centers = {}
    half = arguments.box / 2
    print(f"{'cluster':<10}{'clock':<10}{'cells':>6}{'center x':>10}{'center y':>10}{'width':>8}{'height':>8}")
    for cluster in clusters:
        boxes = [box for name, box in placed.items() if found[name][0] == cluster]
        if not boxes:
            continue
        x = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
        y = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
        centers[cluster] = (x, y)
        span_x = max(box[2] for box in boxes) - min(box[0] for box in boxes)
        span_y = max(box[3] for box in boxes) - min(box[1] for box in boxes)
        print(f"{cluster:<10}{plan['clusters'][cluster][0]:<10}{len(boxes):>6}{x:>10.2f}{y:>10.2f}"
              f"{span_x:>8.2f}{span_y:>8.2f}")
        for name, box in sorted(placed.items()):
            if found[name][0] != cluster:
                continue
            reach = max(x - box[0], box[2] - x, y - box[1], box[3] - y)
            if reach > half + 1e-6:
                problems.append(f"{name} reaches {reach:.2f} um from the center of cluster {cluster}, "
                                f"outside its {arguments.box:g} um box")

    # Reach over the rows
    rows = layout.rows
    if arguments.level == "top":
        tiles = [component for component in layout.components.values()
                 if component["master"] == arguments.tile_master and component["location"] is not None]
        if not tiles:
            raise CheckError(f"the top holds no placed {arguments.tile_master} macro")
        lowest = min(component["location"][1] for component in tiles)
        rows = [row for row in rows if row[3] < lowest]
        print(f"rows: {len(rows)} of the strip, below the lowest tile at y = {lowest / dbu:.2f} um")
    else:
        if any(component["master"] == arguments.tile_master for component in layout.components.values()):
            raise CheckError(f"the tile's DEF holds a {arguments.tile_master} macro")
        print(f"rows: all {len(rows)}")
    if not rows:
        problems.append("no rows to hold to the reach")
    elif not centers:
        problems.append("no placed cluster to hold the rows to the reach")
    else:
        worst = None
        names = list(centers)
        points = [centers[cluster] for cluster in names]
        vertices = []
        for first in range(len(points)):
            for second in range(first + 1, len(points)):
                for third in range(second + 1, len(points)):
                    vertex = circumcenter(points[first], points[second], points[third])
                    if vertex:
                        vertices.append(vertex)
        for name, site, x, y, columns, step in rows:
            if site not in sites:
                raise CheckError(f"row {name} is of site {site}, which no LEF defines")
            site_width, site_height = sites[site]
            box = (x / dbu, y / dbu, x / dbu + (columns - 1) * step / dbu + site_width, y / dbu + site_height)
            point = farthest_point(box, points, vertices)
            if worst is None or point[0] > worst[0][0]:
                worst = (point, name)
        (distance, x, y, index), row = worst
        print(f"reach: worst point ({x:.2f}, {y:.2f}) um on row {row}, {distance:.2f} um from the center of "
              f"cluster {names[index]}, against {plan['reach']:g} um")
        if distance > plan["reach"] + 1e-6:
            problems.append(f"row {row} at ({x:.2f}, {y:.2f}) um lies {distance:.2f} um from the nearest "
                            f"cluster center ({names[index]}), beyond the reach of {plan['reach']:g} um")
    return problems


def output_pins(netlist, instance):
    return [pin for pin, data in netlist.pins(instance).items() if data["direction"] == "OUTPUT"] or [""]


def area(macro):
    return macro["size"][0] * macro["size"][1]


def main():
    parser = argparse.ArgumentParser(description="Check a level's spare cells against their plan.")
    parser.add_argument("--level", choices=sorted(DESIGNS), required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="cell, tile and SRAM LEFs")
    parser.add_argument("--box", type=float, default=12.0, help="side of a cluster's box around its center (um)")
    parser.add_argument("--tile-master", default="irc_tile")
    parser.add_argument("--allow-placed", action="store_true", help="take PLACED spares, for a DEF before the final one")
    arguments = parser.parse_args()

    try:
        problems = check(arguments)
    except CheckError as error:
        problems = [str(error)]
    print()
    for problem in problems[:SHOWN_PROBLEMS]:
        print(f"spare_check: {problem}")
    if len(problems) > SHOWN_PROBLEMS:
        print(f"spare_check: and {len(problems) - SHOWN_PROBLEMS} more problems")
    if problems:
        print(f"SPARES FAIL: {len(problems)} problems")
        return 1
    print("SPARES PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
