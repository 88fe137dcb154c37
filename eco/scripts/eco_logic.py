#!/usr/bin/env python3
"""The logic of a metal-only ECO: what the patched netlist changes, and the same change built
from the spare cells of the routed base.

1. Both netlists are simulated on the same random patterns (registers paired by instance name,
   macro outputs by instance and pin, scan enable at 0). Every register next state, output port
   and macro input whose function differs is a changed point; a register that only the patched
   netlist has is a new one.
2. Each new register takes a spare flop on the same clock, the nearest to the logic it reads.
3. Each changed point is rebuilt over nets that the base already has (matched by their values on
   every pattern, either polarity) in the cheapest of three ways: an existing net; the old
   function joined with a product (or sum) of existing nets; or the patched netlist's own gates
   from the point back to the first nets that the base has.
4. That logic is mapped by the synthesis tool (--mapper) onto the kinds of cells that the spare plan holds,
   and each mapped gate is given the nearest free spare of its kind.
5. The base with these connections is simulated again and must agree with the patched netlist on
   every point; the stage's sign-off then proves it.

Writes the change list (JSON) that the layout steps apply, and prints what it found. Exits 1 if
any step fails: a point that can't be rebuilt, a kind that runs out, or a disagreement at the end.
"""

import argparse
import fnmatch
import json
import math
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlists  # noqa: E402

SPARE = re.compile(r"^spare_(\w+?)_(dff|nand2|nor2|and2|or2|inv|aoi22|oai22|ao22|xor2|buf2|buf4|tiehi|tielo)_(\d+)$")


def fail(message):
    print("eco_logic: FAIL " + message)
    sys.exit(1)


def read_lef_pins(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\S+", macro.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1).split("[")[0]] = direction.group(1).lower() if direction else "input"
            cells[macro.group(1)] = pins
    return cells


def read_def_places(path):
    """Component name -> (master, x, y) in um, from the COMPONENTS section."""
    places = {}
    units = 1000.0
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                parts = line.split()
                name = parts[1].replace("\\", "")
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[name] = (parts[2], int(match.group(1)) / units, int(match.group(2)) / units)
    return places


def clock_root(netlist, net):
    """The port that a clock net comes from, through buffers and inverters."""
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        inst, pin = driver
        if inst == "PORT":
            return pin
        cell, pins = netlist.insts[inst]
        inputs = [n for p, n in pins.items() if p != pin]
        if len(inputs) != 1:
            return None
        net = inputs[0]
    return None


def popcount(value):
    return value.bit_count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--base", required=True, help="routed netlist of the base")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the base")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--plan", required=True, help="spare plan of the level")
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True, help="change list (JSON)")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--hold", nargs="*", default=["scan_en"], help="input ports held at 0")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"],
                        help="output ports that the layout adds or rewires, not compared")
    parser.add_argument("--reach", type=float, default=60.0, help="furthest spare from its logic, um")
    parser.add_argument("--mapper", required=True,
                        help="synthesis command with {src}, {lib} and {out}: maps module eco_patch of {src} "
                             "onto the cells of {lib} and writes the netlist to {out}")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    start = time.time()

    functions, cell_pins = netlists.read_liberty_functions(args.liberty)
    compiled = netlists.compile_functions(functions)
    macro_pins = read_lef_pins(args.lef)
    base = netlists.Netlist(args.base, cell_pins)
    patched = netlists.Netlist(args.patched, cell_pins)
    for netlist in (base, patched):
        netlist.add_macro_pins(macro_pins)
    places = read_def_places(args.def_path)
    plan_cells = {}
    for line in open(args.plan):
        parts = line.split()
        if len(parts) == 3 and parts[0] == "cell":
            plan_cells[parts[1]] = parts[2]
    print("eco_logic: read %d and %d instances in %.1f s" % (len(base.insts), len(patched.insts), time.time() - start))

    held = {"port:" + name: 0 for name in args.hold}
    _FUNCTIONS.update(compiled)
    _RAW_FUNCTIONS.update(functions)
    _CELL_PINS.update(cell_pins)
    width = args.patterns

    # Spares, by kind, with their places; flops with the clock port they hang on
    spares = {}
    for name, (cell, pins) in base.insts.items():
        match = SPARE.match(name)
        if match:
            cluster, kind, _ = match.groups()
            if name not in places:
                fail("spare %s has no place in the DEF" % name)
            spares[name] = {"kind": kind, "cluster": cluster, "cell": cell, "xy": places[name][1:],
                            "clock": clock_root(base, pins["CLK"]) if kind == "dff" else None}
    if not spares:
        fail("the base has no spare cells")
    tie_nets = {}
    for name, info in spares.items():
        if info["kind"] in ("tielo", "tiehi"):
            pins = base.insts[name][1]
            tie_nets[pins.get("L") or pins.get("H")] = info["kind"]

    # 1. Changed points
    base_flops = base.flops()
    patched_flops = patched.flops()
    BASE_FLOPS.update(base_flops)
    new_registers = sorted(set(patched_flops) - set(base_flops))
    removed = sorted(n for n in set(base_flops) - set(patched_flops) if not SPARE.match(n))
    if removed:
        fail("the patched netlist lacks %d registers of the base, e.g. %s; a metal-only ECO can't take them out"
             % (len(removed), removed[:3]))

    # A new register's flop: the nearest spare on its clock to the registers it reads and feeds
    patched_sim = netlists.Simulator(patched, compiled, width, held)
    assignments = {}
    used = set()
    for register in new_registers:
        pins = patched.insts[register][1]
        clock = clock_root(patched, pins["CLK"])
        # near the registers of its own module, in the base's placement
        module = register.rsplit(".", 1)[0] + "." if "." in register else ""
        neighbours = [n for n in base_flops if n.startswith(module) and n in places and not SPARE.match(n)]
        if not neighbours:
            fail("the base has no register of module %s to place %s near" % (module, register))
        centre = centroid([places[n][1:] for n in neighbours])
        candidates = [(distance(info["xy"], centre), name) for name, info in spares.items()
                      if info["kind"] == "dff" and info["clock"] == clock and name not in used]
        if not candidates:
            fail("no spare flop on clock %s for new register %s" % (clock, register))
        best = min(candidates)
        print("eco_logic: spare flops on %s nearest to %s (%.1f, %.1f): %s" % (clock, register, centre[0], centre[1],
              ", ".join("%s %.1f um" % (n, d) for d, n in sorted(candidates)[:6])))
        assignments[register] = best[1]
        used.add(best[1])
        print("eco_logic: new register %s on spare flop %s (clock %s), %.1f um from the centre of its logic"
              % (register, best[1], clock, best[0]))

    state_names = {spare: register for register, spare in assignments.items()}
    base_sim = netlists.Simulator(base, compiled, width, held, state_names)
    patched_points = patched_sim.observation_points()
    base_points = base_sim.observation_points()
    changed = []
    skipped = [p for p in patched_points if any(fnmatch.fnmatchcase(p, "port:" + pattern) for pattern in args.inserted)]
    for point in skipped:
        del patched_points[point]
    if skipped:
        print("eco_logic: %d ports that scan rewires are not compared (%s)" % (len(skipped), " ".join(args.inserted)))
    for point, net in sorted(patched_points.items()):
        if point not in base_points:
            fail("the base has no point %s" % point)
        if point.startswith("reg:") and point[4:] in assignments:
            changed.append(point)
        elif patched_sim.value(net) != base_sim.value(base_points[point]):
            changed.append(point)
    print("eco_logic: %d points compared on %d patterns, %d differ: %s (%.1f s)"
          % (len(patched_points), width, len(changed), ", ".join(changed), time.time() - start))
    if not changed:
        fail("no point differs, so there is nothing to change")

    # Existing nets by value, in either polarity (spare and tie nets left out)
    usable = {}
    equivalents = {}
    mask = (1 << width) - 1
    for net in base.drivers:
        inst = base.drivers[net][0]
        if net in tie_nets or (inst != "PORT" and SPARE.match(inst) and inst not in state_names):
            continue
        if inst != "PORT" and base.insts[inst][0].startswith("ICG"):
            continue
        if "clknet" in net or net in ("clk", "clk_reg"):
            continue
        usable.setdefault(base_sim.value(net), (net, False))
        equivalents.setdefault(base_sim.value(net), []).append(net)
    for value, (net, _) in list(usable.items()):
        usable.setdefault(~value & mask, (net, True))

    # 2. Rebuild each changed point
    plans = []
    for point in changed:
        target = patched_sim.value(patched_points[point])
        old_net = None if point[4:] in assignments else base_points[point]
        options = []
        if target in usable:
            net, inverted = usable[target]
            options.append(("existing", {"expr": ("~%s" if inverted else "%s") % net_ref(net), "leaves": [net]}))
        if old_net is not None:
            old = base_sim.value(old_net)
            found = join_old(old, target, usable, mask)
            if found:
                options.append(("joined", {"expr": found[0] % net_ref(old_net), "leaves": [old_net] + found[1]}))
        cut = cone_cut(patched, patched_sim, patched_points[point], usable, mask)
        if cut:
            options.append(("cone", cut))
        if not options:
            fail("point %s can't be rebuilt from the base's nets" % point)
        plans.append((point, old_net, options))

    # 3. Map onto the spare kinds and keep the cheapest way for each point
    liberty_copy = os.path.join(args.work, "spare_kinds.lib")
    write_kind_liberty(args.liberty, set(plan_cells[k] for k in plan_cells if k not in ("dff", "tiehi", "tielo")),
                       liberty_copy)
    kind_of_cell = {cell: kind for kind, cell in plan_cells.items()}
    chosen = []
    for point, old_net, options in plans:
        best = None
        for way, option in options:
            mapped = map_option(args, point, way, option, liberty_copy, kind_of_cell)
            print("eco_logic: %s as %s: %d gates %s" % (point, way, len(mapped["gates"]),
                                                        " ".join(g["kind"] for g in mapped["gates"])))
            if best is None or len(mapped["gates"]) < len(best[1]["gates"]):
                best = (way, mapped)
        chosen.append((point, old_net, best[0], best[1]))

    # 4. Place each mapped gate on the nearest free spare of its kind
    changes = {"spares": [], "flops": [], "rewire": [], "points": []}
    new_net_index = 0
    for point, old_net, way, mapped in chosen:
        local = {}
        for name in sorted(mapped["internal"]):
            local[name] = "eco_net_%d" % new_net_index
            new_net_index += 1
        def real(net):
            if net in local:
                return local[net]
            if net.startswith("QN_NEW:"):
                register = net.split(":", 1)[1]
                return base.insts[assignments[register]][1]["QN"]
            return net
        output_net = real(mapped["output"])
        # Gates from the point back: each is anchored at the cell that takes its output (the
        # register, or the spare already chosen for the next gate) and drawn towards the nearest
        # pin of each existing net that it reads.
        register = point[4:] if point.startswith("reg:") else None
        host = assignments.get(register, register) if register else point_pin(base, point)[0]
        anchor_of = {mapped["output"]: places[host][1:]}
        pending = list(mapped["gates"])
        while pending:
            ready = [g for g in pending if g["pins"]["Y"] in anchor_of]
            if not ready:
                fail("the mapped logic of %s has a gate whose output goes nowhere" % point)
            gate = ready[0]
            pending.remove(gate)
            anchor = anchor_of[gate["pins"]["Y"]]
            # each existing input net, with the nets of the same value, as the places of its pins
            input_spots = []
            for pin in gate["inputs"]:
                net = real(gate["pins"][pin])
                if net in local.values() or net not in base.drivers:
                    continue
                spots = []
                for same in equivalents.get(base_sim.value(net), [net]):
                    for inst in [base.drivers[same][0]] + [i for i, _ in base.loads.get(same, [])]:
                        if inst in places:
                            spots.append(places[inst][1:])
                if spots:
                    input_spots.append(spots)
            # the spare of the kind with the least wire: to the cell it feeds and to the
            # nearest pin of each net it reads
            def wire(xy):
                return distance(xy, anchor) + sum(min(distance(xy, spot) for spot in spots) for spots in input_spots)
            candidates = [(wire(info["xy"]), name) for name, info in spares.items()
                          if info["kind"] == gate["kind"] and name not in used]
            if not candidates:
                fail("no spare %s left for %s" % (gate["kind"], point))
            dist, spare = min(candidates)
            reach_um = distance(spares[spare]["xy"], anchor)
            if reach_um > args.reach:
                fail("the nearest spare %s for %s is %.1f um from the cell it feeds, beyond %.0f um"
                     % (gate["kind"], point, reach_um, args.reach))
            used.add(spare)
            for pin in gate["inputs"]:
                anchor_of.setdefault(gate["pins"][pin], spares[spare]["xy"])
            pins = {pin: real(net) for pin, net in gate["pins"].items()}
            # of nets with the same value, take the one with a pin nearest the spare: such a net keeps
            # its wires, and the router adds a branch from that pin
            for pin in gate["inputs"]:
                net = pins[pin]
                if net in base.drivers and net not in local.values():
                    same = equivalents.get(base_sim.value(net), [net])
                    def cost(candidate):
                        spots = [places[i][1:] for i in [base.drivers[candidate][0]] + [i for i, _ in base.loads.get(candidate, [])]
                                 if i in places]
                        near = min((distance(xy, spares[spare]["xy"]) for xy in spots), default=1e9)
                        return (near, candidate)
                    ranked = sorted(same, key=cost)
                    pins[pin] = ranked[0]
                    if len(ranked) > 1:
                        print("eco_logic: %s/%s: %s" % (spare, pin, ", ".join(
                            "%s (%.1f um)" % (c, cost(c)[0]) for c in ranked[:4])))
            changes["spares"].append({"inst": spare, "kind": gate["kind"], "cell": spares[spare]["cell"],
                                      "xy": spares[spare]["xy"], "pins": pins, "for": point,
                                      "to_load_um": round(reach_um, 2), "wire_um": round(dist, 2)})
        if point.startswith("reg:") and point[4:] in assignments:
            register = point[4:]
            changes["flops"].append({"inst": assignments[register], "register": register, "D": output_net,
                                     "xy": spares[assignments[register]]["xy"]})
        else:
            inst, pin = point_pin(base, point)
            changes["rewire"].append({"inst": inst, "pin": pin, "from": old_net, "to": output_net})
        changes["points"].append({"point": point, "way": way, "gates": len(mapped["gates"])})

    # 5. Check: the base with the change against the patched netlist on every point
    apply_to_netlist(base, changes)
    check_sim = netlists.Simulator(base, compiled, width, held, state_names)
    check_points = check_sim.observation_points()
    misses = [p for p, net in patched_points.items() if patched_sim.value(net) != check_sim.value(check_points[p])]
    if misses:
        fail("the changed base differs from the patched netlist at %d points: %s" % (len(misses), misses[:5]))
    print("eco_logic: the changed base agrees with the patched netlist at all %d points on %d patterns"
          % (len(patched_points), width))
    changes["summary"] = {"points_compared": len(patched_points), "patterns": width, "changed": changed,
                          "spares_used": len(changes["spares"]) + len(changes["flops"])}
    with open(args.out, "w") as handle:
        json.dump(changes, handle, indent=1)
    for item in changes["flops"]:
        print("eco_logic: flop %s holds %s, D from %s" % (item["inst"], item["register"], item["D"]))
    for item in changes["spares"]:
        print("eco_logic: %s (%s) at %.2f %.2f for %s, %.1f um of wire by estimate: %s" % (item["inst"], item["kind"],
              item["xy"][0], item["xy"][1], item["for"], item["wire_um"],
              " ".join("%s=%s" % kv for kv in sorted(item["pins"].items()))))
    for item in changes["rewire"]:
        print("eco_logic: %s/%s from %s to %s" % (item["inst"], item["pin"], item["from"], item["to"]))
    print("eco_logic: PASS %d spares used, change list in %s (%.1f s)"
          % (changes["summary"]["spares_used"], args.out, time.time() - start))


def net_ref(net):
    return "\\%s " % net if re.search(r"[^\w]", net) else net


def centroid(points):
    if not points:
        return (0.0, 0.0)
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def cone_leaves(netlist, net, limit=400):
    seen, leaves, stack = set(), [], [net]
    while stack and len(seen) < limit:
        net = stack.pop()
        driver = netlist.drivers.get(net)
        if driver is None or driver[0] == "PORT":
            continue
        inst = driver[0]
        cell, pins = netlist.insts[inst]
        if netlists.SEQUENTIAL.match(cell) or cell not in netlist.cell_pins:
            leaves.append(inst)
            continue
        if inst in seen:
            continue
        seen.add(inst)
        stack.extend(n for p, n in pins.items() if p != driver[1])
    return leaves


def cone_sinks(netlist, inst, limit=200):
    """Registers that a gate feeds, through combinational cells."""
    sinks, seen, stack = [], set(), [inst]
    while stack and len(seen) < limit:
        name = stack.pop()
        if name in seen:
            continue
        seen.add(name)
        cell, pins = netlist.insts[name]
        if netlists.SEQUENTIAL.match(cell) and name != inst:
            sinks.append(name)
            continue
        for pin, net in pins.items():
            if netlist.drivers.get(net, (None,))[0] == name:
                stack.extend(i for i, _ in netlist.loads.get(net, []))
    return sinks


def join_old(old, target, usable, mask):
    """target as old | product of existing nets, or old & sum of them, with at most three."""
    if old & ~target & mask == 0:
        need = target & ~old & mask
        pool = [(v, n, inv) for v, (n, inv) in usable.items() if need & ~v & mask == 0]
        product, terms = mask, []
        for _ in range(3):
            excess = product & ~target & mask
            if excess == 0:
                break
            best = min(pool, key=lambda item: popcount(product & item[0] & ~target & mask), default=None)
            if best is None or popcount(product & best[0] & ~target & mask) >= popcount(excess):
                return None
            product &= best[0]
            terms.append(best)
        if product & ~target & mask:
            return None
        literals = ["%s%s" % ("~" if inv else "", net_ref(n)) for _, n, inv in terms]
        return "(%s) | (" + " & ".join(literals) + ")", [n for _, n, _ in terms]
    if target & ~old & mask == 0:
        # target = old & sum: the sum is 1 wherever target is, and 0 where old is and target not
        drop = old & ~target & mask
        pool = [(v, n, inv) for v, (n, inv) in usable.items() if drop & v == 0]
        total, terms = 0, []
        for _ in range(3):
            missing = target & ~total & mask
            if missing == 0:
                break
            best = max(pool, key=lambda item: popcount(item[0] & missing), default=None)
            if best is None or popcount(best[0] & missing) == 0:
                return None
            total |= best[0]
            terms.append(best)
        if target & ~total & mask:
            return None
        literals = ["%s%s" % ("~" if inv else "", net_ref(n)) for _, n, inv in terms]
        return "(%s) & (" + " | ".join(literals) + ")", [n for _, n, _ in terms]
    return None


def cone_cut(patched, sim, net, usable, mask):
    """The patched gates from net back to the first nets that the base has (in either polarity);
    a new register's output is a leaf."""
    gates, leaves, order = {}, {}, []
    def visit(net, depth):
        if net in leaves or net in gates:
            return
        value = sim.value(net)
        driver = patched.drivers.get(net)
        if driver and driver[0] != "PORT":
            cell = patched.insts[driver[0]][0]
            if netlists.SEQUENTIAL.match(cell):
                if driver[0] not in BASE_FLOPS:
                    leaves[net] = ("QN_NEW:%s" if driver[1] == "QN" else "~QN_NEW:%s") % driver[0]
                    return
        if value in usable and depth > 0:
            base_net, inverted = usable[value]
            leaves[net] = ("~" if inverted else "") + base_net
            return
        if driver is None or driver[0] == "PORT":
            if value in usable:
                base_net, inverted = usable[value]
                leaves[net] = ("~" if inverted else "") + base_net
                return
            raise LookupError(net)
        inst, out_pin = driver
        cell, pins = patched.insts[inst]
        if cell not in netlists_functions():
            raise LookupError(net)
        if depth > 12:
            raise LookupError(net)
        for pin, child in pins.items():
            if pin != out_pin and pin in patched.cell_pins.get(cell, {}) and patched.cell_pins[cell][pin] == "input":
                visit(child, depth + 1)
        gates[net] = (cell, out_pin, {p: n for p, n in pins.items() if p != out_pin
                                      and patched.cell_pins.get(cell, {}).get(p) == "input"})
        order.append(net)
    try:
        visit(net, 0)
    except LookupError:
        return None
    if len(gates) > 40:
        return None
    return {"gates": gates, "order": order, "leaves": leaves, "output": net}


_FUNCTIONS = {}


def netlists_functions():
    return _FUNCTIONS


BASE_FLOPS = set()


def write_kind_liberty(paths, cells, out_path):
    """A run-time copy of the slow Liberty holding only the spare kinds, for the mapper."""
    import gzip
    header, groups = None, []
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        text = opener(path, "rt").read()
        starts = [(m.start(), m.group(1)) for m in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        if starts and header is None:
            header = text[:starts[0][0]]
        for index, (begin, name) in enumerate(starts):
            if name in cells:
                end = starts[index + 1][0] if index + 1 < len(starts) else text.rfind("}")
                groups.append(text[begin:end])
    if header is None or len(groups) != len(cells):
        fail("the Liberty files lack some spare kinds (%d of %d found)" % (len(groups), len(cells)))
    with open(out_path, "w") as handle:
        handle.write(header + "".join(groups) + "\n}\n")


def map_option(args, point, way, option, liberty, kind_of_cell):
    """Synthesize one way of building a point onto the spare kinds; returns the mapped gates."""
    tag = re.sub(r"\W", "_", point) + "_" + way
    inputs, body = {}, []
    def port_of(net):
        if net not in inputs:
            inputs[net] = "i%d" % len(inputs)
        return inputs[net]
    def expr_leaf(text):
        inverted = text.startswith("~")
        net = text[1:] if inverted else text
        return ("~" if inverted else "") + port_of(net)
    if way in ("existing", "joined"):
        expression = option["expr"]
        for net in sorted(set(option["leaves"]), key=lambda name: (-len(name), name)):
            expression = expression.replace(net_ref(net), port_of(net))
        body.append("assign o = %s;" % expression)
    else:
        names = {}
        for net, leaf in option["leaves"].items():
            names[net] = "(%s)" % expr_leaf(leaf)
        for index, net in enumerate(option["order"]):
            names[net] = "w%d" % index
        for index, net in enumerate(option["order"]):
            cell, out_pin, pins = option["gates"][net]
            text = _RAW_FUNCTIONS[cell][out_pin]
            expression = netlists.liberty_to_python(text)
            expression = re.sub(r'v\["(\w+)"\]', lambda m: names[pins[m.group(1)]], expression)
            body.append("wire w%d = %s;" % (index, expression))
        body.append("assign o = %s;" % names[option["output"]])
    verilog = os.path.join(args.work, tag + ".v")
    mapped = os.path.join(args.work, tag + ".mapped.v")
    with open(verilog, "w") as handle:
        handle.write("module eco_patch(%s, o);\n" % ", ".join(inputs.values()))
        for name in inputs.values():
            handle.write("  input %s;\n" % name)
        handle.write("  output o;\n  " + "\n  ".join(body) + "\nendmodule\n")
    command = args.mapper.format(lib=liberty, out=mapped, src=verilog)
    result = subprocess.run(command, shell=True, capture_output=True, text=True, env=dict(os.environ, TMPDIR="/tmp"))
    if result.returncode != 0 or not os.path.exists(mapped):
        fail("mapping %s: %s" % (tag, (result.stdout + result.stderr)[-400:]))
    text = open(mapped).read()
    net_of_port = {v: k for k, v in inputs.items()}
    gates = []
    internal = set()
    alias = {}
    for lhs, rhs in re.findall(r"assign\s+(\S+)\s*=\s*(\S+)\s*;", text):
        alias[lhs] = rhs
    for cell, name, body_text in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        if cell not in kind_of_cell:
            continue
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", body_text))
        inputs_of = [p for p, d in _CELL_PINS.get(cell, {}).items() if d == "input"]
        gates.append({"kind": kind_of_cell[cell], "pins": pins, "inputs": inputs_of})
    def resolve(net):
        net = net.strip()
        while net in alias:
            net = alias[net].strip()
        if net in net_of_port:
            return net_of_port[net]
        if net in ("1'h0", "1'b0", "1'h1", "1'b1"):
            fail("mapping %s left a constant" % tag)
        internal.add(net)
        return net
    for gate in gates:
        gate["pins"] = {pin: resolve(net) for pin, net in gate["pins"].items()}
    output = resolve("o")
    if output in net_of_port:
        # the point needs no gate: the output is an existing net
        internal.discard(output)
    return {"gates": gates, "internal": internal, "output": output}


_RAW_FUNCTIONS = {}
_CELL_PINS = {}


def point_pin(netlist, point):
    kind, name = point.split(":", 1)
    if kind == "reg":
        return name, "D"
    if kind == "mac":
        inst, pin = name.split("/", 1)
        return inst, pin
    fail("changed output port %s: the stage rewires only register and macro inputs" % name)


def apply_to_netlist(netlist, changes):
    """The change list on the netlist in memory: spare pins off their ties, onto their nets."""
    def connect(inst, pin, net):
        cell, pins = netlist.insts[inst]
        old = pins.get(pin)
        if old is not None and (inst, pin) in netlist.loads.get(old, []):
            netlist.loads[old].remove((inst, pin))
        if netlist.drivers.get(old) == (inst, pin):
            del netlist.drivers[old]
        pins[pin] = net
        if netlist.cell_pins.get(cell, {}).get(pin) == "output":
            netlist.drivers[net] = (inst, pin)
        else:
            netlist.loads.setdefault(net, []).append((inst, pin))
    for item in changes["spares"]:
        for pin, net in item["pins"].items():
            connect(item["inst"], pin, net)
    for item in changes["flops"]:
        connect(item["inst"], "D", item["D"])
    for item in changes["rewire"]:
        connect(item["inst"], item["pin"], item["to"])


if __name__ == "__main__":
    main()
