#!/usr/bin/env python3
# The ECO stage's scripts on the small case in this folder: every expectation must hold and every bad input must fail
import argparse
import json
import os
import re
import subprocess
import sys
import time
from itertools import product
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPTS = HERE.parent.parent / "eco" / "scripts"
NEW_REGISTER = "u_regs.sticky_q$_DFF_P_"
CHANGED_REGISTER = "u_regs.status_q$_DFF_P_"
STICKY_SPARE = "spare_a0_dff_0"

# Nets that the change list touches, and how each is routed. A net that only gains pins keeps its
# wires and gets a branch from the old pin nearest the new ones.
ROUTES = {
    "_001_": ("branch", ["_011_", "A"]),
    "_002_": ("branch", ["_013_", "A"]),
    "_003_": ("branch", ["_012_", "A"]),
    "_008_": ("whole", None),
    "eco_net_0": ("whole", None),
    "eco_net_1": ("whole", None),
    "eco_net_2": ("whole", None),
    "eco_net_3": ("whole", None),
    "eco_net_4": ("whole", None),
    "net5": ("branch", ["_012_", "B"]),
    "scan_chain_0_spare_a0_dff_0": ("branch", ["spare_a0_dff_1", "SI"]),
    "spare_a0_low": ("whole", None),
}

# Shapes added and removed on each layer between base.def and the spliced DEF, counted by hand from
# the wires of base.def and routed.def: wire added and removed (um), vias added and removed
LAYERS = {
    "M1": (0.0, 0.0, 22, 8),
    "M2": (56.182, 0.117, 42, 12),
    "M3": (3.204, 0.468, 20, 6),
    "M4": (0.0, 0.510, 0, 2),
    "V1": (0.0, 0.0, 22, 8),
    "V2": (0.0, 0.0, 20, 4),
    "V3": (0.0, 0.0, 0, 2),
}

# Cell functions on 0 and 1, for this test's own evaluation of the netlists
GATES = {
    "INVx1": lambda p: 1 - p["A"],
    "BUFx2": lambda p: p["A"],
    "BUFx4": lambda p: p["A"],
    "NAND2x1": lambda p: 1 - (p["A"] & p["B"]),
    "NOR2x1": lambda p: 1 - (p["A"] | p["B"]),
    "AND2x2": lambda p: p["A"] & p["B"],
    "OR2x2": lambda p: p["A"] | p["B"],
    "XOR2x1": lambda p: p["A"] ^ p["B"],
    "XNOR2x1": lambda p: 1 - (p["A"] ^ p["B"]),
    "AO21x1": lambda p: (p["A1"] & p["A2"]) | p["B"],
    "AO22x1": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    "AOI22x1": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
    "OAI22x1": lambda p: 1 - ((p["A1"] | p["A2"]) & (p["B1"] | p["B2"])),
    "TIELOx1": lambda p: 0,
    "TIEHIx1": lambda p: 1,
}
OUTPUTS = {"Y", "L", "H", "QN", "GCLK"}
FLOPS = ("SDFHx1", "DFFHQNx1")

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--liberty", nargs="+", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="+", required=True, help="cell LEFs")
parser.add_argument("--macro-lef", nargs="+", required=True)
parser.add_argument("--mapper", required=True)
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
start = time.time()
failures = []
checks = 0
refused = 0


def finish():
    elapsed = time.time() - start
    if failures:
        print("eco_selftest: FAIL %d of its checks: %s (%.1f s, logs in %s)"
              % (len(failures), "; ".join(failures), elapsed, work))
        sys.exit(1)
    print("eco_selftest: PASS, all %d checks hold and all %d bad inputs fail with their message (%.1f s)"
          % (checks, refused, elapsed))
    sys.exit(0)


def check(name, condition, detail=""):
    global checks
    checks += 1
    note = " (%s)" % detail if detail and not condition else ""
    print("eco_selftest: %s %s%s" % ("pass" if condition else "FAIL", name, note))
    if not condition:
        failures.append(name)
    return condition


def refuses(name, status, output, message, out=None):
    """A bad input must end in exit 1 with its message, and leave no output file."""
    global refused
    seen = status == 1 and message in output and (out is None or not Path(out).exists())
    refused += seen
    return check("refused: %s" % name, seen, "exit %d, last line: %s" % (status, output.strip().split("\n")[-1]))


def run(label, script, *options, seed="1"):
    """One of the stage's scripts, with its output kept in the work folder. The hash seed is set
    so that two runs can be compared."""
    command = [sys.executable, str(SCRIPTS / script), *map(str, options)]
    result = subprocess.run(command, capture_output=True, text=True, env=dict(os.environ, PYTHONHASHSEED=seed))
    output = result.stdout + result.stderr
    (work / (label + ".log")).write_text(output)
    return result.returncode, output


def variant(source, target, old, new):
    """A copy of a case file with one passage replaced; the passage must occur exactly once."""
    text = Path(source).read_text()
    check("bad input %s is made" % target.name, text.count(old) == 1, "%d matches in %s" % (text.count(old), source))
    target.write_text(text.replace(old, new))
    return target


def instances(path):
    """Instance -> (cell without the library's suffix, {pin: net}) of a flat netlist."""
    text = Path(path).read_text()
    body = text[text.index(";") + 1:]
    found = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        found[name.lstrip("\\")] = (cell.replace("_ASAP7_75t_R", ""), dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", pins)))
    return found


def evaluate(netlist, state, inputs):
    """Each register's next state and a net's value for one state, with scan enable at 0."""
    drivers = {net: (name, pin) for name, (cell, pins) in netlist.items() for pin, net in pins.items() if pin in OUTPUTS}
    values = dict(inputs, scan_en=0)

    def value(net):
        if net not in values:
            name, pin = drivers[net]
            cell, pins = netlist[name]
            if cell in FLOPS:
                values[net] = 1 - state[name]
            else:
                values[net] = GATES[cell]({p: value(n) for p, n in pins.items() if p not in OUTPUTS})
        return values[net]
    return {name: value(pins["D"]) for name, (cell, pins) in netlist.items() if cell in FLOPS}, value


def spec(event_in, event, count0, count1, sticky, patched):
    """Next states of the case's registers, as the README's table gives them."""
    full = count0 & count1
    result = {"u_regs.event_q$_DFF_P_": event_in, "u_regs.count_q[0]$_DFF_P_": count0 ^ event,
              "u_regs.count_q[1]$_DFF_P_": count1 ^ (count0 & event), CHANGED_REGISTER: full}
    if patched:
        result[CHANGED_REGISTER] = full | (event & (1 - sticky))
        result[NEW_REGISTER] = sticky | (event & full)
    return result


def agrees(netlist, patched, sticky_flop):
    """Every register and status_out against the spec, in every state and for every input."""
    for event_in, event, count0, count1, status, sticky in product((0, 1), repeat=6):
        state = {name: 0 for name in netlist}
        state.update({"u_regs.event_q$_DFF_P_": event, "u_regs.count_q[0]$_DFF_P_": count0,
                      "u_regs.count_q[1]$_DFF_P_": count1, CHANGED_REGISTER: status, sticky_flop: sticky})
        got, value = evaluate(netlist, state, {"event_in": event_in, "scan_in": 0, "clk": 0})
        want = spec(event_in, event, count0, count1, sticky, patched)
        if NEW_REGISTER in want:
            want[sticky_flop] = want.pop(NEW_REGISTER)
        if any(got[name] != bit for name, bit in want.items()) or value("status_out") != status:
            return False
    return True


def def_blocks(path, section):
    """Net name -> text of each net in a DEF section."""
    lines = Path(path).read_text().split("\n")
    begin = next(i for i, line in enumerate(lines) if line.startswith(section + " "))
    text = "\n".join(lines[begin + 1:lines.index("END " + section)])
    return {block.split()[0].replace("\\", ""): block for block in re.split(r"^    - ", text, flags=re.M)[1:]}


def cell_box(component):
    """Placed outline of a base component in DEF units."""
    found = re.search(r"^    - %s (\S+) \+ PLACED \( (\d+) (\d+) \)" % re.escape(component), base_def.read_text(), re.M)
    for path in arguments.lef:
        size = re.search(r"^MACRO %s\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)" % found.group(1), Path(path).read_text(),
                         re.M | re.S)
        if size:
            x, y = int(found.group(2)), int(found.group(3))
            return x, y, x + round(float(size.group(1)) * 1000), y + round(float(size.group(2)) * 1000)
    return None


base_v, patched_v, base_def = HERE / "base.v", HERE / "patched.v", HERE / "base.def"
plan = HERE / "spares.txt"
plan_cells = dict(line.split()[1:] for line in plan.read_text().split("\n") if line.startswith("cell "))
base = instances(base_v)

# The case
check("the base netlist does what the README gives for it", agrees(base, False, STICKY_SPARE))
check("the patched netlist does what the README gives for it", agrees(instances(patched_v), True, NEW_REGISTER))


# Logic
def logic(label, seed, base_path=base_v, patched_path=patched_v):
    out = work / label / "changes.json"
    status, output = run(label, "eco_logic.py", "--base", base_path, "--patched", patched_path, "--def", base_def,
                         "--liberty", *arguments.liberty, "--lef", *arguments.macro_lef, "--plan", plan,
                         "--work", work / label, "--mapper", arguments.mapper, "--out", out, seed=seed)
    return status, output, out


status, logic_output, changes_path = logic("logic", "1")
check("eco_logic.py passes on the case", status == 0 and "eco_logic: PASS" in logic_output, "exit %d" % status)
check("its final simulation agrees at all 6 points",
      "the changed base agrees with the patched netlist at all 6 points on 65536 patterns" in logic_output)
if not changes_path.exists():
    finish()
changes = json.loads(changes_path.read_text())

check("the change list puts the new register on a spare flop",
      [(f["register"], f["inst"]) for f in changes["flops"]] == [(NEW_REGISTER, STICKY_SPARE)], str(changes["flops"]))
clock = base[STICKY_SPARE][1]["CLK"]
for _ in range(4):
    driver = [pins for cell, pins in base.values() if pins.get("Y") == clock]
    clock = driver[0]["A"] if driver else clock
check("that flop's clock traces back to port clk", clock == "clk", clock)
check("only the changed register's D is rewired",
      [(r["inst"], r["pin"], r["from"]) for r in changes["rewire"]] == [(CHANGED_REGISTER, "D", "_008_")],
      str(changes["rewire"]))
check("the changed points are the two registers",
      changes["summary"]["changed"] == ["reg:" + CHANGED_REGISTER, "reg:" + NEW_REGISTER], str(changes["summary"]))
check("the changed register takes the cheaper of its two ways",
      [(p["point"], p["way"], p["gates"]) for p in changes["points"]]
      == [("reg:" + CHANGED_REGISTER, "cone", 2), ("reg:" + NEW_REGISTER, "cone", 3)]
      and "reg:%s as joined: 3 gates" % CHANGED_REGISTER in logic_output, str(changes["points"]))

used = [item["inst"] for item in changes["spares"]] + [item["inst"] for item in changes["flops"]]
check("six spares are used, none twice", len(used) == len(set(used)) == changes["summary"]["spares_used"] == 6, str(used))
for item in changes["spares"]:
    match = re.match(r"^spare_a0_([a-z0-9]+?)_\d+$", item["inst"])
    kind = match.group(1) if match else None
    check("gate %s is a spare of its kind (%s)" % (item["inst"], item["kind"]),
          kind == item["kind"] and kind not in ("dff", "tiehi", "tielo")
          and plan_cells.get(kind) == item["cell"] == base[item["inst"]][0] + "_ASAP7_75t_R",
          "%s in the base, %s in the plan" % (base.get(item["inst"], ("none",))[0], plan_cells.get(kind)))
inputs = [net for item in changes["spares"] for pin, net in item["pins"].items() if pin != "Y"]
check("the carry is read from its buffered copy beside the spares (net5, not _006_)",
      "net5" in inputs and "_006_" not in inputs, str(inputs))

# the change list applied to the base, in this test's own evaluation
changed = {name: (cell, dict(pins)) for name, (cell, pins) in base.items()}
for item in changes["spares"]:
    changed[item["inst"]][1].update(item["pins"])
for item in changes["flops"]:
    changed[item["inst"]][1]["D"] = item["D"]
for item in changes["rewire"]:
    changed[item["inst"]][1][item["pin"]] = item["to"]
check("the base with the change list does what the patched netlist does", agrees(changed, True, STICKY_SPARE))

status, _, again = logic("logic_again", "2")
sources = sorted(p.name for p in (work / "logic").glob("*.v"))
check("a run with another hash seed writes the same change list and mapper sources",
      status == 0 and again.exists() and again.read_bytes() == changes_path.read_bytes()
      and sources == sorted(p.name for p in (work / "logic_again").glob("*.v"))
      and all((work / "logic" / name).read_bytes() == (work / "logic_again" / name).read_bytes() for name in sources))

# Layout
edited, held, nets = work / "edited.def", work / "held.def", work / "plan.json"
status, output = run("edit", "eco_def.py", "edit", "--def", base_def, "--changes", changes_path,
                     "--tech-lef", arguments.tech_lef, "--lef", *arguments.lef, *arguments.macro_lef,
                     "--edited", edited, "--held", held, "--nets", nets)
if not check("eco_def.py edit passes", status == 0 and nets.exists() and held.exists(), "exit %d" % status):
    finish()
route_plan = json.loads(nets.read_text())
check("the changed nets are routed as the case expects",
      {n: (v["route"], v.get("anchor")) for n, v in route_plan.items()} == ROUTES, str(sorted(route_plan)))

base_nets = sorted(def_blocks(base_def, "NETS"))
whole = [name for name, (route, _) in ROUTES.items() if route == "whole"]
held_special = def_blocks(held, "SPECIALNETS")
check("the held DEF leaves the router the changed nets alone", sorted(def_blocks(held, "NETS")) == sorted(ROUTES))
check("the held DEF holds every other net as fixed wiring",
      sorted(held_special) == sorted(["VDD", "VSS"] + [n for n in base_nets if n not in whole]))
for name, (route, anchor) in ROUTES.items():
    if route != "branch":
        continue
    box = cell_box(anchor[0])
    rects = re.findall(r"\+ RECT \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", held_special[name])
    shapes = [tuple(map(int, r)) for r in rects]
    vias = [tuple(map(int, v)) for v in re.findall(r"\( (-?\d+) (-?\d+) \) \w+", held_special[name])]
    over = [s for s in shapes if s[0] < box[2] and box[0] < s[2] and s[1] < box[3] and box[1] < s[3]]
    over += [v for v in vias if box[0] <= v[0] <= box[2] and box[1] <= v[1] <= box[3]]
    check("held branch %s keeps its wires but none over its anchor %s" % (name, anchor[0]),
          box is not None and not over and bool(shapes or vias), str(over))

status, output = run("route_check", "eco_def.py", "route-check", "--routed", HERE / "routed.def", "--nets", nets,
                     "--report", HERE / "route_clear.rpt", "--tech-lef", arguments.tech_lef)
check("route-check passes with the router's violations clear of the new wires",
      status == 0 and "2 violations on the held DEF, 0 of them" in output and "route check PASS" in output,
      "exit %d" % status)

spliced = work / "eco.def"
status, output = run("splice", "eco_def.py", "splice", "--edited", edited, "--routed", HERE / "routed.def", "--nets", nets,
                     "--out", spliced)
if not check("splice puts back the 12 routed nets and the router's new via",
             status == 0 and "spliced 12 routed nets" in output and "(1 new vias)" in output, "exit %d" % status):
    finish()

report = work / "changed_layers.json"
status, output = run("compare", "eco_def.py", "compare", "--first", base_def, "--second", spliced,
                     "--tech-lef", arguments.tech_lef, "--out", report)
result = json.loads(report.read_text()) if status == 0 and report.exists() else {"nets": [], "layers": {}}
check("compare names exactly the changed nets", result["nets"] == sorted(ROUTES), str(result["nets"]))
check("compare names exactly the changed layers", list(result["layers"]) == list(LAYERS), " ".join(result["layers"]))
for layer, (added, removed, vias_added, vias_removed) in LAYERS.items():
    got = result["layers"].get(layer, {})
    check("compare's figures on %s" % layer,
          abs(got.get("added_um", -1) - added) < 0.0005 and abs(got.get("removed_um", -1) - removed) < 0.0005
          and (got.get("vias_added"), got.get("vias_removed")) == (vias_added, vias_removed), str(got))

status, output = run("compare_same", "eco_def.py", "compare", "--first", base_def, "--second", base_def,
                     "--tech-lef", arguments.tech_lef, "--out", work / "unchanged.json")
check("compare finds nothing between the base and itself", status == 0 and "0 nets differ" in output)

# _004_ has no wires, so only its pins can tell the two apart
unhooked = variant(base_def, work / "unhooked.def", "( _014_ A ) ( spare_a0_dff_0 SI ) + USE SIGNAL ;",
                   "( _014_ A ) + USE SIGNAL ;")
status, output = run("compare_pins", "eco_def.py", "compare", "--first", base_def, "--second", unhooked,
                     "--tech-lef", arguments.tech_lef, "--out", work / "unhooked.json")
check("compare names a net whose pins change without wires", status == 0 and "1 nets differ" in output
      and json.loads((work / "unhooked.json").read_text())["nets"] == ["_004_"], output.strip())

# The release fault moves one spare by one site (54 units) and changes nothing else
planted = work / "eco_planted.def"
status, output = run("plant", "eco_def.py", "splice", "--edited", edited, "--routed", HERE / "routed.def", "--nets", nets,
                     "--plant", "spare_a0_buf2_0", "--out", planted)
before = spliced.read_text().split("\n")
after = planted.read_text().split("\n") if planted.exists() else []
moved = [(a, b) for a, b in zip(before, after) if a != b] if status == 0 and len(before) == len(after) else []
check("splice --plant moves that spare by one site and changes nothing else",
      moved == [("    - spare_a0_buf2_0 BUFx2_ASAP7_75t_R + PLACED ( 18630 810 ) FS ;",
                 "    - spare_a0_buf2_0 BUFx2_ASAP7_75t_R + PLACED ( 18684 810 ) FS ;")], str(moved))

# Bad inputs
bad = work / "bad"
bad.mkdir(exist_ok=True)

gated = variant(base_v, bad / "gated.v",
                " BUFx2_ASAP7_75t_R clkbuf_1_1__f_clk (.A(clknet_0_clk),\n    .Y(clknet_1_1__leaf_clk));",
                " ICGx1_ASAP7_75t_R clkbuf_1_1__f_clk (.CLK(clknet_0_clk),\n    .ENA(net1),\n    .SE(net2),\n"
                "    .GCLK(clknet_1_1__leaf_clk));")
status, output, out = logic("bad_clock", "1", base_path=gated)
refuses("no spare flop on the new register's clock (the spares' leaf behind a clock gate)", status, output,
        "no spare flop on clock clk for new register %s" % NEW_REGISTER, out)

dropped = variant(patched_v, bad / "dropped.v",
                  "  DFFHQNx1_ASAP7_75t_R \\u_regs.count_q[1]$_DFF_P_  (\n    .QN(_003_),\n    .CLK(clk),\n"
                  "    .D(_007_)\n  );\n",
                  "")
status, output, out = logic("bad_dropped", "1", patched_path=dropped)
refuses("a patched netlist without count_q[1]", status, output,
        "the patched netlist lacks 1 registers of the base, e.g. ['u_regs.count_q[1]$_DFF_P_']", out)

status, output = run("bad_route_check", "eco_def.py", "route-check", "--routed", HERE / "routed.def", "--nets", nets,
                     "--report", HERE / "route_new_wire.rpt", "--tech-lef", arguments.tech_lef)
refuses("a router violation on the new wire of eco_net_3", status, output, "1 violations touch the ECO's new wires")
check("route-check names that violation", "Metal Spacing on M2 at (14.0000, 1.0260): net:eco_net_3" in output)

routed_text = (HERE / "routed.def").read_text()
lacking = variant(HERE / "routed.def", bad / "routed_lacking.def",
                  re.search(r"    - eco_net_2 .*?;\n", routed_text, re.S).group(0), "")
status, output = run("bad_splice", "eco_def.py", "splice", "--edited", edited, "--routed", lacking, "--nets", nets,
                     "--out", bad / "lacking.def")
refuses("a router's DEF without eco_net_2", status, output, "the router's DEF lacks nets ['eco_net_2']", bad / "lacking.def")

status, output = run("bad_plant", "eco_def.py", "splice", "--edited", edited, "--routed", HERE / "routed.def",
                     "--nets", nets, "--plant", "spare_a0_nand3_0", "--out", bad / "planted.def")
refuses("splice --plant with an unknown cell", status, output, "no component spare_a0_nand3_0 to move", bad / "planted.def")

finish()
