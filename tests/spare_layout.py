#!/usr/bin/env python3
# Test layout for the spare check: a copy of a routed DEF with spare clusters added, and their plan
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import spare_check  # noqa: E402

MIX = [
    ("dff", "SDFHx1_ASAP7_75t_R", 2), ("nand2", "NAND2x1_ASAP7_75t_R", 3), ("nor2", "NOR2x1_ASAP7_75t_R", 2),
    ("and2", "AND2x2_ASAP7_75t_R", 1), ("or2", "OR2x2_ASAP7_75t_R", 1), ("inv", "INVx1_ASAP7_75t_R", 2),
    ("aoi22", "AOI22x1_ASAP7_75t_R", 1), ("oai22", "OAI22x1_ASAP7_75t_R", 1), ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1), ("xnor2", "XNOR2x1_ASAP7_75t_R", 1), ("buf2", "BUFx2_ASAP7_75t_R", 1),
    ("buf4", "BUFx4_ASAP7_75t_R", 1), ("tiehi", "TIEHIx1_ASAP7_75t_R", 1), ("tielo", "TIELOx1_ASAP7_75t_R", 1),
]

# Clusters: name, clock, copies and center (um). The tile's four cover its 81 um core within about
# 29 um, and the strip's six its rows within about 48 um. The spares are placed over whatever stands
# in those rows, since only the spare check reads this layout.
CLUSTERS = {
    "tile": [("g0", "clk", 1, (21.3, 21.3)), ("g1", "clk", 1, (61.8, 21.3)),
             ("g2", "clk", 2, (21.3, 61.8)), ("g3", "clk", 1, (61.8, 61.8))],
    "top": [("w", "clk", 1, (40.0, 44.0)), ("file", "clk", 2, (100.0, 26.0)), ("reg", "clk_reg", 1, (165.0, 26.0)),
            ("mid", "clk", 1, (230.0, 26.0)), ("east", "clk", 1, (295.0, 26.0)), ("edge", "clk", 1, (350.0, 26.0))],
}
REACH = {"tile": 30, "top": 50}
ROW_WIDTH = 8.0
# Faults: an input of the first cluster on VSS, its first flop off the chain with SI on the tie-low,
# that flop behind a clock gate or on another clock, and the last cluster moved 30 um west and 20 um
# south
FAULTS = ("supply", "chain", "gate", "clock", "reach")


def place_cluster(layout, sites, center, cells, macros):
    dbu = layout.dbu
    cx, cy = center
    rows = []
    for name, site, x, y, columns, step in layout.rows:
        width, height = sites[site]
        left, right = x / dbu, x / dbu + columns * step / dbu
        if left <= cx - ROW_WIDTH / 2 and cx + ROW_WIDTH / 2 <= right:
            rows.append((abs(y / dbu + height / 2 - cy), x, y, step))
    rows.sort()
    places = {}
    pending = list(cells)
    for _, x, y, step in rows:
        cursor = x + round((cx - ROW_WIDTH / 2) * dbu - x) // step * step
        end = (cx + ROW_WIDTH / 2) * dbu
        while pending:
            name, master = pending[0]
            width = round(macros[master]["size"][0] * dbu)
            if cursor + width > end:
                break
            places[name] = (cursor, y, layout.row_orientation[y])
            cursor += -(-width // step) * step
            pending.pop(0)
        if not pending:
            return places
    raise SystemExit(f"spare_layout: no room for {len(pending)} cells near ({cx}, {cy})")


def main():
    parser = argparse.ArgumentParser(description="Add spare clusters to a copy of a routed DEF.")
    parser.add_argument("--level", choices=sorted(CLUSTERS), required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--plan", required=True, help="plan to write")
    parser.add_argument("--fault", choices=FAULTS)
    arguments = parser.parse_args()

    macros, sites = spare_check.read_lefs(arguments.lef)
    layout = spare_check.read_def(arguments.def_path)
    layout.row_orientation = {}
    with open(arguments.def_path) as reading:
        for line in reading:
            if line.startswith("ROW "):
                words = line.split()
                layout.row_orientation[int(words[4])] = words[5]
            elif line.startswith("COMPONENTS"):
                break
    if any(name.startswith("spare_") for name in layout.components):
        raise SystemExit(f"spare_layout: {arguments.def_path} already holds spare_* instances")
    netlist = spare_check.Netlist(layout, macros, "irc_tile")
    chains = spare_check.Chains(netlist)
    clusters = CLUSTERS[arguments.level]

    # Plan
    lines = ["# Cells by kind"] + [f"cell {kind} {master}" for kind, master, _ in MIX]
    lines += ["# Mix of one cluster"] + [f"mix {kind} {count}" for kind, _, count in MIX]
    lines += ["# Clusters"] + [f"cluster {name} {clock} {copies}" for name, clock, copies, _ in clusters]
    lines += ["# Reach of a cluster center (um)", f"reach {REACH[arguments.level]}"]
    Path(arguments.plan).write_text("\n".join(lines) + "\n")

    # Anchor flops: scan flops on a chain with an ungated clock, nearest each center first
    anchors = []
    for name, component in layout.components.items():
        if not netlist.is_scan_flop(name) or component["location"] is None:
            continue
        trace = netlist.trace_back(layout.net_of[(name, "CLK")], spare_check.CLOCK_PASS)
        if trace["kind"] == "port" and not trace["inverted"] and chains.previous(name)[0] != "broken":
            x, y = component["location"]
            anchors.append((name, trace["name"], x / layout.dbu, y / layout.dbu))
    gate = next((name for name in layout.components if layout.components[name]["master"].startswith("ICG")), None)

    components = []
    add = defaultdict(list)
    replace = defaultdict(list)
    new_nets = []
    moved = clusters[-1][0] if arguments.fault == "reach" else None
    for cluster, clock, copies, center in clusters:
        cells = []
        for kind, master, count in MIX:
            cells += [(f"spare_{cluster}_{kind}_{index}", master) for index in range(count * copies)]
        if cluster == moved:
            center = (center[0] - 30, center[1] - 20)
        places = place_cluster(layout, sites, center, cells, macros)
        for name, master in cells:
            x, y, orientation = places[name]
            components.append(f"    - {name} {master} + FIXED ( {x} {y} ) {orientation} ;\n")

        # Spare inputs on the cluster's own tie-low
        low = [f"( spare_{cluster}_tielo_0 L )"]
        for name, master in cells:
            pins = macros[master]["pins"]
            if master.startswith("SDF"):
                low.append(f"( {name} D )")
            elif not master.startswith("TIE"):
                low += [f"( {name} {pin} )" for pin, data in pins.items()
                        if data["direction"] == "INPUT" and data["use"] == "SIGNAL"]
        if arguments.fault == "supply" and cluster == clusters[0][0]:
            low.remove(f"( spare_{cluster}_nand2_0 A )")
            add["VSS"].append(f"( spare_{cluster}_nand2_0 A )")
        new_nets.append(f"    - spare_{cluster}_low {' '.join(low)} + USE SIGNAL ;\n")

        # Spare flops before the nearest anchor on the cluster's clock
        anchor = min((a for a in anchors if a[1] == clock),
                     key=lambda a: (a[2] - center[0]) ** 2 + (a[3] - center[1]) ** 2)[0]
        clock_net = layout.net_of[(anchor, "CLK")]
        enable_net = layout.net_of[(anchor, "SE")]
        chain_net = layout.net_of[(anchor, "SI")]
        for name, master in cells:
            if not master.startswith("SDF"):
                continue
            if arguments.fault == "gate" and name == f"spare_{clusters[0][0]}_dff_0":
                if gate is None:
                    raise SystemExit("spare_layout: the layout has no clock gate")
                gated = layout.net_of[(gate, spare_check.output_pins(netlist, gate)[0])]
                add[gated].append(f"( {name} CLK )")
            elif arguments.fault == "clock" and name == f"spare_{clusters[0][0]}_dff_0":
                other = [a for a in anchors if a[1] != clock]
                if not other:
                    raise SystemExit("spare_layout: the layout has no flop on another clock")
                add[layout.net_of[(other[0][0], "CLK")]].append(f"( {name} CLK )")
            else:
                add[clock_net].append(f"( {name} CLK )")
            add[enable_net].append(f"( {name} SE )")
            if arguments.fault == "chain" and name == f"spare_{clusters[0][0]}_dff_0":
                new_nets[-1] = new_nets[-1].replace(" + USE SIGNAL", f" ( {name} SI ) + USE SIGNAL")
                continue
            replace[chain_net].append((f"( {anchor} SI )", f"( {name} SI )"))
            new_nets.append(f"    - scan_chain_{name} ( {name} QN ) ( {anchor} SI ) + USE SIGNAL ;\n")
            anchor = name
    write_def(arguments.def_path, arguments.out, components, add, replace, new_nets)
    print(f"spare_layout: {arguments.out} with {len(components)} spares in {len(clusters)} clusters"
          f"{f', fault {arguments.fault}' if arguments.fault else ''}; plan {arguments.plan}")


def replace_pending(replace):
    for net, pairs in replace.items():
        for old, new in pairs:
            yield net, old, new


def write_def(source, target, components, add, replace, new_nets):
    section = None
    current = None
    done = set()
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            words = line.split()
            if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS") and len(words) == 3:
                section = words[0]
                extra = {"COMPONENTS": len(components), "NETS": len(new_nets)}.get(section, 0)
                line = f"{section} {int(words[1]) + extra} ;\n"
            elif words[:2] == ["END", "COMPONENTS"]:
                writing.writelines(components)
            elif words[:2] == ["END", "NETS"]:
                writing.writelines(new_nets)
            elif section in ("NETS", "SPECIALNETS") and words[:1] == ["-"]:
                current = words[1]
                if current in add:
                    match = re.match(r"(\s*- \S+)(.*)", line, re.S)
                    line = match.group(1) + "".join(f" {text}" for text in add[current]) + match.group(2)
                    done.add(("add", current))
            if section in ("NETS", "SPECIALNETS") and current in replace:
                for old, new in replace[current]:
                    if old in line:
                        line = line.replace(old, new)
                        done.add((current, old))
            writing.write(line)
    missing = [net for net in add if ("add", net) not in done]
    missing += [old for net, old, _ in replace_pending(replace) if (net, old) not in done]
    if missing:
        raise SystemExit(f"spare_layout: edits not made: {missing[:5]}")


if __name__ == "__main__":
    main()
