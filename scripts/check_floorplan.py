#!/usr/bin/env python3
"""Holds a placed level (DEF) and its flow settings to the floorplan and scan targets."""
import argparse
import math
import re
import sys
from collections import defaultdict
from pathlib import Path


def read_settings(config):
    settings = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*=\s*([^$#]*?)\s*$", line)
        if match and match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef(files):
    sizes, pins = {}, defaultdict(dict)
    for lef in files:
        macro = pin = None
        for line in Path(lef).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, pins


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.S | re.M)
    return [item.strip() for item in match.group(1).split(";") if item.strip()] if match else []


class Layout:
    def __init__(self, path):
        text = Path(path).read_text()
        self.dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        x0, y0, x1, y1 = map(int, re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups())
        self.die = (x0, y0, x1, y1)

        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            site, x, y, count, _, step, _ = match.groups()
            self.rows.append((int(x), int(y), int(x) + int(count) * int(step)))

        self.components = {}
        for item in section(text, "COMPONENTS"):
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
            if match:
                name, master, status, x, y, orient = match.groups()
                self.components[name] = (master, int(x), int(y), orient)
            else:
                name, master = item.split()[1:3]
                self.components[name] = (master, None, None, None)

        self.pins = {}
        for item in section(text, "PINS"):
            name = item.split()[1]
            layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            use = re.search(r"\+\s+USE\s+(\S+)", item)
            self.pins[name] = {
                "layer": layer.group(1) if layer else None,
                "at": (int(place.group(1)), int(place.group(2))) if place else None,
                "use": use.group(1) if use else "SIGNAL",
            }

        self.special = defaultdict(list)
        for item in section(text, "SPECIALNETS"):
            net = item.split()[1]
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", item):
                layer, width, shape, x0, y0, x1, y1 = match.groups()
                if shape not in ("STRIPE", "FOLLOWPIN", "RING"):
                    continue
                x1 = x0 if x1 == "*" else x1
                y1 = y0 if y1 == "*" else y1
                self.special[layer].append((net, int(width), int(x0), int(y0), int(x1), int(y1)))

        self.nets = {}
        for item in section(text, "NETS"):
            name = item.split()[1]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", item)

    def um(self, value):
        return value / self.dbu


class Check:
    def __init__(self):
        self.failures = []

    def expect(self, condition, what, detail=""):
        status = "pass" if condition else "FAIL"
        print(f"{status:4}  {what}" + (f": {detail}" if detail else ""))
        if not condition:
            self.failures.append(what)


def bit_order(name):
    match = re.fullmatch(r"(.*)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def check_tile(layout, settings, sizes, lef_pins, check):
    x0, y0, x1, y1 = layout.die
    width, height = layout.um(x1 - x0), layout.um(y1 - y0)
    check.expect(abs(width - height) < 1e-6, "outline is square", f"{width:.3f} x {height:.3f} um")

    # utilization
    core_x0 = min(row[0] for row in layout.rows)
    core_x1 = max(row[2] for row in layout.rows)
    core_y0 = min(row[1] for row in layout.rows)
    row_height = sorted({row[1] for row in layout.rows})
    core_y1 = max(row[1] for row in layout.rows) + (row_height[1] - row_height[0])
    core_area = layout.um(core_x1 - core_x0) * layout.um(core_y1 - core_y0)
    missing = sorted({master for master, *_ in layout.components.values() if master not in sizes})
    check.expect(not missing, "every cell has a LEF size", ", ".join(missing[:5]))
    cell_area = sum(sizes[master][0] * sizes[master][1] for master, *_ in layout.components.values()
                    if master in sizes and not master.startswith(("TAPCELL", "FILLER", "DECAP")))
    utilization = 100 * cell_area / core_area
    target = float(settings["TILE_UTILIZATION"])
    margin = float(settings["TILE_CORE_MARGIN"])
    strap_pair = 2 * float(settings["STRAP_WIDTH"]) + float(settings["STRAP_SPACING"])
    clearance = float(settings["PIN_STRAP_CLEARANCE"])
    pitch = float(settings["PIN_PITCH"])
    strap_pitch = float(settings["STRAP_PITCH"])
    partners = dict(pair.split(":") for pair in settings["PIN_PARTNERS"].split())
    north = {name for name in layout.pins if name.startswith(tuple(partners))}
    slots = math.floor((strap_pitch - strap_pair - 2 * clearance) / pitch) + 1
    pin_side = math.ceil(len(north) / slots) * strap_pitch + 2 * margin
    pin_bound = width <= pin_side + float(settings["TILE_SIDE_STEP"]) + 1e-6
    check.expect(utilization <= target + 5 and (utilization >= target - 3 or pin_bound),
                 f"utilization near {target:.0f}%",
                 f"{utilization:.1f}% of {core_area:.0f} um2" + (", outline set by the edge pins" if pin_bound else ""))

    # pins: sides and layers
    edge_layer, side_layer = settings["PIN_LAYER_EDGE"], settings["PIN_LAYER_SIDE"]
    south = {}
    for name in north:
        prefix = next(prefix for prefix in partners if name.startswith(prefix))
        south[name] = partners[prefix] + name[len(prefix):]
    signal_pins = {name: pin for name, pin in layout.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    west = set(signal_pins) - north - set(south.values())
    unplaced = [name for name, pin in signal_pins.items() if pin["at"] is None]
    check.expect(not unplaced, "every pin is placed", ", ".join(unplaced[:5]))
    if unplaced:
        return
    tolerance = layout.dbu  # a pin's centre lies within 1 um of its edge
    wrong = [name for name in north if abs(signal_pins[name]["at"][1] - y1) > tolerance or signal_pins[name]["layer"] != edge_layer]
    check.expect(not wrong, f"{len(north)} north pins on {edge_layer} at the north edge", ", ".join(sorted(wrong)[:5]))
    missing = [name for name in south.values() if name not in signal_pins]
    check.expect(not missing, "every north pin has its south partner", ", ".join(missing[:5]))
    wrong = [name for name in south.values() if name in signal_pins and
             (abs(signal_pins[name]["at"][1] - y0) > tolerance or signal_pins[name]["layer"] != edge_layer)]
    check.expect(not wrong, f"{len(south)} south pins on {edge_layer} at the south edge", ", ".join(sorted(wrong)[:5]))
    wrong = [name for name in west if abs(signal_pins[name]["at"][0] - x0) > tolerance or signal_pins[name]["layer"] != side_layer]
    check.expect(not wrong, f"{len(west)} west pins on {side_layer} at the west edge", ", ".join(sorted(wrong)[:5]))
    clock_y = layout.um(signal_pins["clk"]["at"][1]) if "clk" in signal_pins else None
    check.expect(clock_y is not None and abs(clock_y - height / 2) <= 0.1, "clk at the middle of the west edge",
                 f"{clock_y} um of {height:.3f}")

    # partners, pitch and straps
    unequal = [name for name in north if south[name] in signal_pins and signal_pins[name]["at"][0] != signal_pins[south[name]]["at"][0]]
    check.expect(not unequal, "north and south partners at equal x", ", ".join(sorted(unequal)[:5]))
    xs = sorted(layout.um(signal_pins[name]["at"][0]) for name in north)
    closest = min((b - a for a, b in zip(xs, xs[1:])), default=pitch)
    check.expect(closest >= pitch - 1e-6, f"edge pins at least {pitch} um apart", f"closest {closest:.3f} um")
    off_grid = [x for x in xs if abs(((x - xs[0]) / pitch) * 4 - round(((x - xs[0]) / pitch) * 4)) > 1e-3]
    check.expect(not off_grid, "edge pins on the M5 track grid", f"{len(off_grid)} off it")
    straps = [(layout.um(min(x0_, x1_) - w / 2), layout.um(max(x0_, x1_) + w / 2))
              for _, w, x0_, _, x1_, _ in layout.special.get(edge_layer, []) if x0_ == x1_]
    check.expect(len(straps) > 0, f"{edge_layer} straps in the grid", f"{len(straps)}")
    crowded = [x for x in xs if any(low - clearance + 1e-6 < x < high + clearance - 1e-6 for low, high in straps)]
    check.expect(not crowded, f"edge pins between the {edge_layer} straps, {clearance} um clear", f"{len(crowded)} too close")

    # layers
    layer_number = lambda layer: int(layer[1:]) if re.fullmatch(r"M\d+", layer) else 0
    top_signal = settings["MAX_ROUTING_LAYER"]
    check.expect(top_signal == "M5" and settings["MIN_ROUTING_LAYER"] in ("M1", "M2"), "signals routed on M1 to M5",
                 f"{settings['MIN_ROUTING_LAYER']} to {top_signal}")
    supply = [pin["layer"] for pin in layout.pins.values() if pin["use"] in ("POWER", "GROUND")]
    check.expect(supply and set(supply) == {settings["SUPPLY_LAYER"]}, f"supply pins on {settings['SUPPLY_LAYER']}",
                 ", ".join(sorted(set(filter(None, supply)))))
    grid_layers = sorted(layout.special, key=layer_number)
    check.expect(set(grid_layers) <= {"M1", "M2", settings["STRAP_LAYER"], settings["SUPPLY_LAYER"]},
                 "grid on M1, M2, M5 and M6", ", ".join(grid_layers))
    high = [name for name, pin in signal_pins.items() if layer_number(pin["layer"] or "M0") > layer_number(top_signal)]
    check.expect(not high, f"no signal pin above {top_signal}", ", ".join(high[:5]))

    # keep-outs: every cell inside the core
    core = (core_x0, core_y0, core_x1, core_y1)
    outside = []
    for name, (master, x, y, _) in layout.components.items():
        if x is None:
            outside.append(name + " (unplaced)")
            continue
        w, h = (round(value * layout.dbu) for value in sizes.get(master, (0, 0)))
        if x < core[0] or y < core[1] or x + w > core[2] or y + h > core[3]:
            outside.append(name)
    check.expect(not outside, "every cell placed inside the core", ", ".join(outside[:5]))

    # scan chains
    chains = int(settings["SCAN_CHAINS"])
    flops = {name for name, (master, *_) in layout.components.items() if re.match(r"(SDF|DFF|ASYNC)", master)}
    plain = sorted(name for name in flops if not layout.components[name][0].startswith("SDF"))
    check.expect(not plain, "every flop is a scan flop", ", ".join(plain[:5]))
    drivers, readers, port_of = {}, defaultdict(list), {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                port_of.setdefault(net, []).append(pin)
            elif lef_pins.get(layout.components.get(owner, ("",))[0], {}).get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                readers[net].append((owner, pin))
    net_of = {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
    port_net = {pin: net for net, pins in port_of.items() for pin in pins}

    flop_masters = {layout.components[name][0] for name in flops}

    def next_stops(net):
        """Scan inputs and ports that a net reaches through buffers and inverters (cells of one input)."""
        stops, nets, visited = [], [net], set()
        while nets:
            current = nets.pop()
            if current in visited:
                continue
            visited.add(current)
            stops += [("PIN", pin) for pin in port_of.get(current, [])]
            for owner, pin in readers.get(current, []):
                master = layout.components.get(owner, ("",))[0]
                if pin == "SI":
                    stops.append((owner, pin))
                elif sorted(lef_pins.get(master, {}).values()).count("INPUT") == 1 and master not in flop_masters:
                    output = next((net_of.get((owner, out)) for out, direction in lef_pins.get(master, {}).items()
                                   if direction == "OUTPUT"), None)
                    if output:
                        nets.append(output)
        return stops

    on_chain = set()
    for chain in range(chains):
        name_in, name_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        stops = next_stops(port_net[name_in]) if name_in in port_net else []
        order, complete = [], False
        while len(order) <= len(flops):
            flop_stops = [owner for owner, pin in stops if pin == "SI"]
            if ("PIN", name_out) in stops and not flop_stops:
                complete = bool(order)
                break
            if len(flop_stops) != 1:
                break
            order.append(flop_stops[0])
            output = net_of.get((flop_stops[0], "QN"))
            stops = next_stops(output) if output else []
        check.expect(complete, f"chain {chain} runs from {name_in} to {name_out}", f"{len(order)} flops")
        if complete:
            first_y = layout.um(layout.components[order[0]][2])
            last_y = layout.um(layout.components[order[-1]][2])
            check.expect(first_y > height / 2 > last_y, f"chain {chain} enters in the north half and leaves in the south half",
                         f"first flop at y {first_y:.1f}, last at {last_y:.1f} um")
        repeated = on_chain & set(order)
        check.expect(not repeated, f"chain {chain} shares no flop with another chain", ", ".join(sorted(repeated)[:3]))
        on_chain |= set(order)
    off_chain = sorted(flops - on_chain)
    check.expect(not off_chain, f"every flop on one of the {chains} chains", f"{len(off_chain)} off them, such as {', '.join(off_chain[:3])}" if off_chain else f"{len(on_chain)} flops")


def check_top(layout, settings, sizes, check, max_channel):
    dbu = layout.dbu

    def box(name):
        master, x, y, orient = layout.components[name]
        w, h = (round(value * dbu) for value in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        return x, y, x + w, y + h

    # tiles: one orientation, a 4x4 array, narrow channels
    tiles = {}
    for name, (master, x, y, orient) in layout.components.items():
        match = re.search(r"u_tile_s(\d+)_l(\d+)", name)
        if master == "irc_tile" and match:
            tiles[tuple(map(int, match.groups()))] = name
    check.expect(len(tiles) == 16, "16 tiles by stack and level", f"{len(tiles)}")
    if len(tiles) != 16 or "irc_tile" not in sizes:
        check.expect("irc_tile" in sizes, "the tile abstract is among the LEF files")
        return
    orients = {layout.components[name][3] for name in tiles.values()}
    check.expect(orients == {"N"}, "every tile unrotated, so that partner pins line up", ", ".join(sorted(orients)))
    misplaced, channels = [], []
    for (stack, level), name in tiles.items():
        x0, y0, x1, y1 = box(name)
        if (stack + 1, level) in tiles:
            east = box(tiles[stack + 1, level])
            channels.append((east[0] - x1) / dbu)
            if abs(east[1] - y0) > 0:
                misplaced.append(f"{name} and its east neighbour differ in y")
        if (stack, level + 1) in tiles:
            north = box(tiles[stack, level + 1])
            channels.append((north[1] - y1) / dbu)
            if north[0] != x0:
                misplaced.append(f"{name} and the tile above differ in x")
    check.expect(not misplaced, "tiles in straight rows and columns", "; ".join(misplaced[:3]))
    check.expect(all(0 <= gap <= max_channel for gap in channels), f"channels between tiles of 0 to {max_channel} um",
                 f"{min(channels):.2f} to {max(channels):.2f} um")

    # SRAMs: upright, under their stacks, below the array
    srams = sorted(name for name, (master, *_) in layout.components.items() if master.startswith("fakeregfile"))
    check.expect(len(srams) == 4, "4 SRAMs", f"{len(srams)}")
    array_bottom = min(box(name)[1] for name in tiles.values())
    for sram in srams:
        x0, y0, x1, y1 = box(sram)
        under = [stack for stack in range(4) if box(tiles[stack, 0])[0] <= (x0 + x1) / 2 <= box(tiles[stack, 0])[2]]
        check.expect(y1 - y0 > x1 - x0 and y1 <= array_bottom and len(under) == 1,
                     f"SRAM {sram} upright under one stack, below the array",
                     f"{layout.components[sram][3]}, stack {under[0] if under else 'none'}")

    # keep-outs: no cell overlaps a macro
    macros = [box(name) for name in list(tiles.values()) + srams]
    overlapping = []
    for name, (master, x, y, orient) in layout.components.items():
        if x is None or master == "irc_tile" or master.startswith("fakeregfile") or master not in sizes:
            continue
        w, h = (round(value * dbu) for value in sizes[master])
        if any(x < mx1 and x + w > mx0 and y < my1 and y + h > my0 for mx0, my0, mx1, my1 in macros):
            overlapping.append(name)
    check.expect(not overlapping, "no cell overlaps a macro", ", ".join(overlapping[:5]))
    check.expect(settings.get("MAX_ROUTING_LAYER") == "M7", "signals routed up to M7", settings.get("MAX_ROUTING_LAYER", "unset"))


def check_top_chains(layout, lef_pins, check, stacks=4, tile_chains=4):
    flops = {name for name, (master, *_) in layout.components.items() if re.match(r"(SDF|DFF|ASYNC)", master)}
    plain = sorted(name for name in flops if not layout.components[name][0].startswith("SDF"))
    check.expect(not plain, "every flop of the top is a scan flop", ", ".join(plain[:5]))
    drivers, readers, port_of, net_of = {}, defaultdict(list), defaultdict(list), {}
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net
            if owner == "PIN":
                port_of[net].append(pin)
            elif lef_pins.get(layout.components.get(owner, ("",))[0], {}).get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                readers[net].append((owner, pin))
    flop_masters = {layout.components[name][0] for name in flops}

    def single_input(master):
        directions = lef_pins.get(master, {})
        return master not in flop_masters and list(directions.values()).count("INPUT") == 1

    def output_net(owner):
        master = layout.components[owner][0]
        return next((net_of.get((owner, pin)) for pin, direction in lef_pins.get(master, {}).items()
                     if direction == "OUTPUT"), None)

    def next_stops(net):
        """Scan inputs of flops and tiles, and scan outputs, that a net reaches through buffers and inverters."""
        stops, nets, visited = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            stops += [("PIN", pin) for pin in port_of.get(current, []) if pin.startswith("scan_out[")]
            for owner, pin in readers.get(current, []):
                master = layout.components.get(owner, ("",))[0]
                if pin == "SI" or (master == "irc_tile" and pin.startswith("scan_in[")):
                    stops.append((owner, pin))
                elif single_input(master):
                    nets.append(output_net(owner))
        return stops

    def clock_of(flop):
        """The clock port behind a flop, through the buffers and inverters of its tree."""
        net, visited = net_of.get((flop, "CLK")), set()
        while net and net not in visited:
            visited.add(net)
            if port_of.get(net):
                return port_of[net][0]
            owner, _ = drivers.get(net, (None, None))
            if owner is None or not single_input(layout.components[owner][0]):
                return None
            master = layout.components[owner][0]
            net = next((net_of.get((owner, pin)) for pin, direction in lef_pins[master].items() if direction == "INPUT"), None)
        return None

    on_chain, segments = set(), []
    for chain in range(stacks * tile_chains + 1):
        name_in, name_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net = next((net for net, pins in port_of.items() if name_in in pins), None)
        tiles, order, complete = [], [], False
        while len(order) <= len(flops):
            stops = next_stops(net)
            if stops == [("PIN", name_out)]:
                complete = bool(order)
                break
            if len(stops) != 1 or stops[0][0] == "PIN":
                break
            owner, pin = stops[0]
            if pin == "SI":
                order.append(owner)
                net = net_of.get((owner, "QN"))
            else:
                tiles.append((owner, pin))
                net = net_of.get((owner, "scan_out" + pin[len("scan_in"):]))
        check.expect(complete, f"chain {chain} runs from {name_in} to {name_out}", f"{len(tiles)} tiles, {len(order)} flops")
        if chain < stacks * tile_chains:
            stack, tile_chain = divmod(chain, tile_chains)
            expected = [(f"u_tile_s{stack}_l{level}", f"scan_in[{tile_chain}]") for level in (3, 2, 1, 0)]
            check.expect(tiles == expected, f"chain {chain} passes tile chain {tile_chain} of stack {stack} from level 3 down",
                         " ".join(f"{owner}/{pin}" for owner, pin in tiles))
            segments.append(len(order))
        else:
            check.expect(not tiles, f"chain {chain} stays in the strip", f"{len(tiles)} tiles")
        domain = "clk_reg" if chain == stacks * tile_chains else "clk"
        clocks = sorted({str(clock_of(flop)) for flop in order})
        check.expect(clocks == [domain], f"chain {chain} holds {domain} flops alone", ", ".join(clocks))
        last = order[-1] if order else ""
        check.expect(not ("sync" in last and "stage_first" in last), f"chain {chain} ends on no synchronizer's first stage", last)
        repeated = on_chain & set(order)
        check.expect(not repeated, f"chain {chain} shares no flop with another chain", ", ".join(sorted(repeated)[:3]))
        on_chain |= set(order)
    off_chain = sorted(flops - on_chain)
    check.expect(not off_chain, "every flop of the top on one of the chains",
                 f"{len(off_chain)} off them, such as {', '.join(off_chain[:3])}" if off_chain else f"{len(on_chain)} flops")
    if segments:
        check.expect(max(segments) - min(segments) <= 1 + 0.01 * max(segments), "strip segments of chains 0 to 15 balanced",
                     f"{min(segments)} to {max(segments)} flops")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--level", choices=("tile", "top"), default="tile")
    parser.add_argument("--max-channel", type=float, default=10.0, help="widest channel between tiles, um")
    args = parser.parse_args()

    settings = read_settings(args.config)
    sizes, lef_pins = read_lef(args.lef)
    layout = Layout(args.def_file)
    check = Check()
    if args.level == "tile":
        check_tile(layout, settings, sizes, lef_pins, check)
    else:
        check_top(layout, settings, sizes, check, args.max_channel)
        check_top_chains(layout, lef_pins, check)
    if check.failures:
        sys.exit(f"check_floorplan: {len(check.failures)} failed: " + "; ".join(check.failures))
    print("check_floorplan: every target met")


if __name__ == "__main__":
    main()
