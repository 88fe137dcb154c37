#!/usr/bin/env python3
"""Plants one fault at a time in copies of a level's final DEF and GDS and holds the base digest's
check to its verdict on each."""
import argparse
import gzip
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("base_digest.py")
SPECIAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")


# DEF copies
def component_lines(text):
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    return start, end


def move_one_site(text):
    site = int(re.search(r"^ROW \S+ \S+ -?\d+ -?\d+ \S+ DO \d+ BY \d+ STEP (\d+) ", text, re.M).group(1))
    start, end = component_lines(text)
    pattern = re.compile(r"^(    - (\S+) (\S+) .*?\+ PLACED \( )(-?\d+)( -?\d+ \) \S+ ;)$", re.M)
    for match in pattern.finditer(text, start, end):
        if not SPECIAL_CELL.match(match.group(3)):
            moved = f"{match.group(1)}{int(match.group(4)) + site}{match.group(5)}"
            return text[:match.start()] + moved + text[match.end():], f"{match.group(2)} by {site} dbu in x"
    raise SystemExit("base_digest_faults: no placed logic cell to move")


def remove_filler(text):
    start, end = component_lines(text)
    match = re.compile(r"^    - (\S+) FILLER\S* .*;\n", re.M).search(text, start, end)
    if not match:
        raise SystemExit("base_digest_faults: no filler to remove")
    count = re.compile(r"^COMPONENTS (\d+) ;", re.M).search(text, start)
    text = text[:match.start()] + text[match.end():]
    text = text[:count.start()] + f"COMPONENTS {int(count.group(1)) - 1} ;" + text[count.end():]
    return text, match.group(1)


def resize_buffer(text):
    start, end = component_lines(text)
    match = re.compile(r"^    - (\S+) BUFx2_(ASAP7_75t_\w+) ", re.M).search(text, start, end)
    if not match:
        raise SystemExit("base_digest_faults: no BUFx2 to resize")
    replaced = match.group(0).replace("BUFx2_", "BUFx3_")
    return text[:match.start()] + replaced + text[match.end():], f"{match.group(1)} BUFx2 to BUFx3"


def move_pin(text):
    start = text.index("\nPINS ")
    end = text.index("\nEND PINS", start)
    for match in re.compile(r"^    - (\S+) \+ NET .*?;\n", re.M | re.S).finditer(text, start, end):
        if "+ SPECIAL" in match.group(0):
            continue
        place = re.search(r"\+ FIXED \( (-?\d+) (-?\d+) \)", match.group(0))
        moved = (match.group(0)[:place.start(2)] + str(int(place.group(2)) + 48)
                 + match.group(0)[place.end(2):])
        return text[:match.start()] + moved + text[match.end():], f"{match.group(1)} by 48 dbu in y"
    raise SystemExit("base_digest_faults: no signal pin to move")


def cut_half(text):
    return text[:len(text) // 2], "first half of the bytes"


def cut_components(text):
    start, end = component_lines(text)
    return text[:(start + end) // 2], "ends halfway through COMPONENTS"


# GDS copies
def gds_copy(source, target, change, top):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(str(source))
    note = change(layout, layout.cell(top), kdb)
    layout.write(str(target))
    return note


def rewrite(layout, cell, kdb):
    return "read and written again unchanged"


def shift_metal_shape(layout, cell, kdb):
    index = layout.find_layer(30, 0)
    shape = next(iter(cell.shapes(index).each()))
    before = str(shape)
    shape.transform(kdb.Trans(kdb.Vector(0, 4)))
    return f"M3 shape {before.split(' props')[0]} moved by 4 dbu (1 nm) in y"


def shift_via(layout, cell, kdb):
    for instance in cell.each_inst():
        if layout.cell(instance.cell_index).name == "VIA_VIA12":
            instance.transform(kdb.Trans(kdb.Vector(0, 4)))
            return "one VIA_VIA12 placement moved by 4 dbu in y"
    raise SystemExit("base_digest_faults: no VIA_VIA12 placement in the top cell")


def shift_gate(layout, cell, kdb):
    master = layout.cell("INVx1_ASAP7_75t_R")
    if master is None:
        raise SystemExit("base_digest_faults: no INVx1_ASAP7_75t_R cell in the GDS")
    shape = next(iter(master.shapes(layout.find_layer(7, 0)).each()))
    shape.transform(kdb.Trans(kdb.Vector(4, 0)))
    return "one gate shape of INVx1_ASAP7_75t_R moved by 4 dbu in x"


def rename_top(layout, cell, kdb):
    cell.name = cell.name + "_renamed"
    return f"top cell renamed to {cell.name}"


def cut_digest(source, target):
    lines = gzip.decompress(Path(source).read_bytes()).decode().splitlines(keepends=True)
    Path(target).write_bytes(gzip.compress("".join(lines[:len(lines) // 2]).encode(), mtime=0))
    return f"first {len(lines) // 2} of {len(lines)} lines"


def run(arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)
    lines = (result.stdout + result.stderr).strip().splitlines()
    return result.returncode, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--lyp")
    parser.add_argument("--lyt")
    parser.add_argument("--keep", action="store_true", help="keep the changed copies")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    layers = [item for flag, value in (("--lyp", args.lyp), ("--lyt", args.lyt)) if value for item in (flag, value)]

    reference = work / f"{args.top}.digest.gz"
    status, lines = run(["write", "--def", args.def_path, "--gds", args.gds, "--top", args.top,
                         "--output", str(reference), *layers])
    if status != 0:
        print("\n".join(lines))
        raise SystemExit("base_digest_faults: the reference digest was not written")

    # Cases: name, DEF, GDS, digest, what the check's output must hold
    cases = []
    text = Path(args.def_path).read_text()
    cases.append(("unchanged", args.def_path, args.gds, reference, "", ["BASE DIGEST PASS"]))
    for name, change, expected in (
            ("instance moved one site", move_one_site, ["1 component moved", "components: 1 difference"]),
            ("filler removed", remove_filler, ["1 component removed", "components: 1 difference"]),
            ("buffer resized", resize_buffer, ["1 component resized", "components: 1 difference"]),
            ("pin moved", move_pin, ["1 pin changed", "pins: 1 difference"]),
            ("DEF cut in half", cut_half, ["BASE DIGEST FAIL: ", "cut"]),
            ("DEF cut in COMPONENTS", cut_components, ["BASE DIGEST FAIL: ", "the file ends inside COMPONENTS"])):
        path = work / f"{args.top}.{name.replace(' ', '_')}.def"
        changed, note = change(text)
        path.write_text(changed)
        cases.append((name, path, args.gds, reference, note, expected))
    del text

    # A metal change must leave the hierarchy, the base layers and the DEF's sections alone.
    top_changed = f"{args.top}: shapes"
    metal_only = ["!hierarchy:", "!, base)", "!components:", "!pins:", "!header:"]
    for name, change, expected in (
            ("GDS written again", rewrite, ["BASE DIGEST PASS"]),
            ("metal shape moved", shift_metal_shape,
             ["1 layer (M3)", "layers: 1 difference", "M3 (30/0, metal)", top_changed] + metal_only),
            ("via moved", shift_via, ["3 layers (M1 M2 V1)", "layers: 3 differences", top_changed] + metal_only),
            ("gate shape moved in a cell", shift_gate,
             ["1 layer (Gate)", "Gate (7/0, base)", "INVx1_ASAP7_75t_R: shapes", "!hierarchy:", "!components:"]),
            ("GDS without the top cell", rename_top, [f"has no cell {args.top}"])):
        path = work / f"{args.top}.{name.replace(' ', '_')}.gds"
        note = gds_copy(args.gds, path, change, args.top)
        cases.append((name, args.def_path, path, reference, note, expected))

    cases.append(("GDS missing", args.def_path, work / "missing.gds", reference, "no such file", ["no GDS"]))
    cut = work / f"{args.top}.cut.digest.gz"
    cases.append(("digest cut in half", args.def_path, args.gds, cut, cut_digest(reference, cut),
                  ["BASE DIGEST FAIL: ", "the file ends after line"]))

    # Each case must end on the expected verdict with its exit code
    failures = 0
    for name, def_path, gds_path, digest, note, expected in cases:
        status, lines = run(["check", "--digest", str(digest), "--def", str(def_path), "--gds", str(gds_path),
                             "--top", args.top, *layers])
        passing = expected == ["BASE DIGEST PASS"]
        output = "\n".join(lines)
        present = [item for item in expected if not item.startswith("!")]
        absent = [item[1:] for item in expected if item.startswith("!")]
        good = (bool(lines) and lines[-1].startswith("BASE DIGEST PASS" if passing else "BASE DIGEST FAIL")
                and (status == 0) == passing and all(item in output for item in present)
                and not any(item in output for item in absent))
        failures += not good
        print(f"=== {name}{f' ({note})' if note else ''}: exit {status}, {'as expected' if good else 'NOT AS EXPECTED'}")
        for line in lines:
            print(f"    {line}")
        for path in (def_path, gds_path):
            if not args.keep and Path(path).parent == work and Path(path).exists():
                Path(path).unlink()
    print(f"base_digest_faults: {args.top}: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
