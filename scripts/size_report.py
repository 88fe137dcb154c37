#!/usr/bin/env python3
"""Cell counts by unit of a synthesized netlist, with its module hierarchy kept or flat."""

import argparse
import collections
import json
import re
import sys

OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
CELL_PATTERN = re.compile(r"_ASAP7_75t_(R|L|SL)$")

# Units of each level, in the order of the specification's size table. A unit takes the kept
# instances whose path matches one of its patterns, the own registers whose name matches, and the
# own logic whose nearest load is one of those. The first match counts.
UNITS = {
    "irc_tile": [
        ("Multiply-subtract cells", [r"^g_cell\[\d\]\.u_msub\."]),
        ("Clock gates", [r"^u_elements\.g_element\[\d+\]\.u_gate\.", r"^g_sum_delay\.u_gate\."]),
        ("Element registers and write multiplexers", [r"^u_elements\."]),
        ("Operand registers and multiplexers", [r"^g_cell\[\d\]\.op_(a|b|c)\["]),
        ("Broadcast input register", [r"^(feed|beat)_", r"^beat\[", r"^bc_out"]),
        ("Beat registers", [r"^held\["]),
        ("Return port, capture and pass", [r"^captured_pair", r"^g_sum_delay\.", r"^port_", r"^g_pass_gated\.",
                                           r"^rt_out"]),
        ("Control and schedule", [r"^g_context\[\d\]\.u_step\.", r"^g_cell\[\d\]\.(op|pipe)_",
                                  r"^(phase|beats_left|product_|drain_|rst_q|sat)", r"^op_(valid|write|return|held)(\$|$)"]),
        ("Scan outputs, tied until stitching", [r"^scan_out"]),
    ],
    "biela_irc": [
        ("Stream inputs", [r"^u_loader\.u_(cov|chan)_receiver\.", r"^(cov|chan)_tready"]),
        ("Diagonal loader", [r"^u_loader\.u_cov_writer\.g_loading\.u_loading\."]),
        ("Buffer writers and loader control", [r"^u_loader\."]),
        ("Covariance buffer wrapper", [r"^u_buffer\."]),
        ("Channel path", [r"^u_channel\."]),
        ("Stack launch, four", [r"^g_stack\[\d\]\.u_launch\."]),
        ("Return capture, four", [r"^g_stack\[\d\]\.u_return\."]),
        ("Pivot unit, reciprocal", [r"^u_pivot\.u_recip\."]),
        ("Pivot unit, scaling lanes", [r"^u_pivot\.g_lane\[\d\]\.u_lane\."]),
        ("Pivot unit, row and pivot registers", [r"^u_pivot\."]),
        ("SINR lanes, two", [r"^u_weight_out\.g_lane\[\d\]\.u_lane\."]),
        ("Weight output", [r"^u_weight_out\.", r"^wgt_"]),
        ("Sequencer", [r"^u_sequencer\."]),
        ("Register port", [r"^u_regs\.", r"^reg_"]),
        ("Reset synchronizers", [r"^u_reset_sync"]),
        ("Reset pipeline", [r"^rst_"]),
        ("Scan outputs, tied until stitching", [r"^scan_out"]),
    ],
}


def parse_netlist(path):
    """Modules with their ports and their instances (type, name, pin to net)."""
    modules = {}
    text = open(path).read()
    for body in re.split(r"\nmodule ", "\n" + text)[1:]:
        name = body.split("(", 1)[0].strip()
        outputs = set()
        for match in re.finditer(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\S+?);", body, re.M):
            outputs.add(match.group(1))
        instances = []
        for match in re.finditer(r"^  (\S+) (\\\S+ |\S+)\s*\((.*?)\n  \);", body, re.M | re.S):
            kind, instance, pins = match.group(1), match.group(2).strip().lstrip("\\"), match.group(3)
            connections = {}
            for pin in re.finditer(r"\.(\w+)\(([^()]*)\)", pins):
                connections[pin.group(1)] = pin.group(2).strip()
            instances.append((kind, instance, connections))
        modules[name] = {"outputs": outputs, "instances": instances}
    return modules


def bits(net):
    """Single nets of a connection: a concatenation or a bus gives several."""
    net = net.strip()
    if net.startswith("{"):
        return [part.strip() for part in net[1:-1].split(",") if part.strip()]
    return [net] if net else []


def unit_of(rules, name):
    name = name.replace("/", ".")
    for unit, patterns in rules:
        if any(re.search(pattern, name) for pattern in patterns):
            return unit
    return None


def kind_of(cell):
    base = CELL_PATTERN.sub("", cell)
    if base.startswith(("DFF", "SDF")):
        return "flops"
    if base.startswith("ICG"):
        return "clock gates"
    if base.startswith("BUF"):
        return "buffers"
    if base.startswith("INV"):
        return "inverters"
    if base.startswith("TIE"):
        return "ties"
    return "logic"


def own_units(modules, module, rules, prefix):
    """Unit of each own library cell: a register by its name, logic by its nearest load."""
    drivers = {}
    for kind, instance, connections in module["instances"]:
        if CELL_PATTERN.search(kind):
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    for bit in bits(net):
                        drivers[bit] = instance

    cells = {instance: (kind, connections) for kind, instance, connections in module["instances"]}
    assigned = {}
    frontier = []

    def claim(net, unit, queue):
        driver = drivers.get(net)
        if driver is None or driver in assigned:
            return
        kind = cells[driver][0]
        if kind_of(kind) in ("flops", "clock gates"):
            return
        assigned[driver] = unit
        queue.append(driver)

    # Loads: register data pins, kept instances and black boxes, output ports
    sinks = []
    for kind, instance, connections in module["instances"]:
        is_cell = CELL_PATTERN.search(kind)
        if is_cell and kind_of(kind) not in ("flops", "clock gates"):
            continue
        if not is_cell and kind not in modules:
            continue
        unit = unit_of(rules, prefix + instance + ("" if is_cell else "/"))
        if is_cell:
            assigned[instance] = unit
        for pin, net in connections.items():
            if is_cell and (pin in OUTPUT_PINS or pin == "CLK"):
                continue
            for bit in bits(net):
                sinks.append((bit, unit))
    for net in drivers:
        if net.split("[", 1)[0] in module["outputs"]:
            sinks.append((net, unit_of(rules, prefix + net)))
    for bit, unit in sinks:
        claim(bit, unit, frontier)

    while frontier:
        following = []
        for instance in frontier:
            kind, connections = cells[instance]
            for pin, net in connections.items():
                if pin not in OUTPUT_PINS:
                    for bit in bits(net):
                        claim(bit, assigned[instance], following)
        frontier = following

    # Logic that only loads black boxes goes with the unit that drives it
    sources = {}
    for kind, instance, connections in module["instances"]:
        if kind in modules:
            unit = unit_of(rules, prefix + instance + "/")
            for pin, net in connections.items():
                if pin in modules[kind]["outputs"]:
                    for bit in bits(net):
                        sources[bit] = unit
        elif instance in assigned:
            for pin, net in connections.items():
                if pin in OUTPUT_PINS:
                    for bit in bits(net):
                        sources[bit] = assigned[instance]
    changed = True
    while changed:
        changed = False
        for kind, instance, connections in module["instances"]:
            if instance in assigned or not CELL_PATTERN.search(kind):
                continue
            found = [sources.get(bit) for pin, net in connections.items() if pin not in OUTPUT_PINS
                     for bit in bits(net) if sources.get(bit)]
            if found:
                assigned[instance] = found[0]
                for pin, net in connections.items():
                    if pin in OUTPUT_PINS:
                        for bit in bits(net):
                            sources[bit] = found[0]
                changed = True
    return assigned


def walk(modules, name, prefix, rules, inherited, table, boxes):
    module = modules[name]
    own = {} if inherited else own_units(modules, module, rules, prefix)
    for kind, instance, connections in module["instances"]:
        path = prefix + instance
        if CELL_PATTERN.search(kind):
            unit = inherited or own.get(instance) or "Unattributed logic"
            table[unit][kind_of(kind)] += 1
        elif kind in modules:
            child_unit = unit_of(rules, path + "/") or inherited
            walk(modules, kind, path + "/", rules, child_unit, table, boxes)
        else:
            boxes[kind] += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--flat-count", type=int, help="cells in the flat report of the same run")
    parser.add_argument("--title", default="", help="first line of the table")
    parser.add_argument("--json", help="write the table here as well")
    args = parser.parse_args()

    modules = parse_netlist(args.netlist)
    rules = UNITS[args.top]
    table = collections.defaultdict(collections.Counter)
    boxes = collections.Counter()
    walk(modules, args.top, "", rules, None, table, boxes)

    kinds = ["flops", "clock gates", "logic", "buffers", "inverters", "ties"]
    order = [unit for unit, _ in rules] + sorted(set(table) - {unit for unit, _ in rules})
    if args.title:
        print(args.title)
    print(f"{'Unit':46} {'Cells':>7} " + " ".join(f"{kind:>11}" for kind in kinds))
    total = collections.Counter()
    for unit in order:
        if unit not in table:
            continue
        row = table[unit]
        total.update(row)
        print(f"{unit:46} {sum(row.values()):7d} " + " ".join(f"{row[kind]:11d}" for kind in kinds))
    print(f"{'Sum over units':46} {sum(total.values()):7d} " + " ".join(f"{total[kind]:11d}" for kind in kinds))
    for box, count in sorted(boxes.items()):
        print(f"black box {box}: {count}")

    # The flat report counts black boxes as cells
    result = 0
    if args.flat_count is not None:
        counted = sum(total.values()) + sum(boxes.values())
        difference = counted - args.flat_count
        print(f"units and black boxes {counted}, flat count of the same run {args.flat_count}, difference {difference}")
        result = 0 if difference == 0 else 1
    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"top": args.top, "units": {unit: dict(table[unit]) for unit in order if unit in table},
                       "black_boxes": dict(boxes)}, handle, indent=1)
    return result


if __name__ == "__main__":
    sys.exit(main())
