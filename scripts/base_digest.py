#!/usr/bin/env python3
"""Digest of a level's base layers: placement and pins from the final DEF, layer geometry and cell
hierarchy from the final GDS."""
import argparse
import gzip
import hashlib
import os
import re
import sys
import time
from pathlib import Path

FORMAT = 1
SECTION_LIMIT = 10
PLACEMENTS = ("PLACED", "FIXED", "COVER")
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
COMPONENT_KEPT = ("HALO", "ROUTEHALO", "REGION", "EEQMASTER", "MASKSHIFT")
COMPONENT_DROPPED = ("SOURCE", "WEIGHT", "PROPERTY")
METAL_LAYER = re.compile(r"(M|V)[1-9]\d*(\..*)?$")
CELL_NAME = re.compile(r"(.+?)(x(?:p?\d+)[a-z]*)?_ASAP7_75t_([A-Z]+)$")


class DigestError(Exception):
    pass


# Layer names
# The properties file names most layers ("19 / 0 M1 drawing"). The technology's layer map adds the
# few that it lacks, such as the die area on 235/0.
def read_layer_names(properties, technology):
    names = {}
    for path in (properties, technology):
        if not path or not Path(path).is_file():
            raise DigestError(f"no layer file {path}")
    text = Path(properties).read_text()
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(\S+)\s*(.*?)\s*</name>", text):
        layer, datatype, name, purpose = match.groups()
        purpose = purpose.lower().replace(" ", "_")
        names[(int(layer), int(datatype))] = name if purpose in ("drawing", "") else f"{name}.{purpose}"
    text = Path(technology).read_text()
    for match in re.finditer(r"'([^':;]+?)\s*:\s*(\d+)/(\d+)'", text):
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1).strip())
    if not names:
        raise DigestError(f"no layer names in {properties} or {technology}")
    return names


def layer_class(name):
    return "metal" if name and METAL_LAYER.match(name) else "base"


def sha(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


class Digest:
    def __init__(self):
        self.design = None
        self.def_units = None
        self.gds_top = None
        self.gds_dbu = None
        self.die = None
        self.rows = None
        self.pins = {}
        self.components = {}
        self.layers = {}
        self.hierarchy = None
        self.cells = {}
        self.comments = []

    # Text form
    def lines(self):
        out = [f"# {line}" for line in self.comments]
        out += [
            f"format {FORMAT}",
            f"design {self.design}",
            f"def-units {self.def_units}",
            f"gds-top {self.gds_top}",
            f"gds-dbu {self.gds_dbu}",
            f"die {' '.join(str(value) for value in self.die)}",
            f"rows {self.rows[0]} {self.rows[1]}",
            f"pins {len(self.pins)}",
        ]
        out += [f"pin {name} {self.pins[name]}" for name in sorted(self.pins)]
        out.append(f"components {len(self.components)}")
        for name in sorted(self.components):
            out.append(" ".join((name,) + self.components[name]))
        out.append(f"layers {len(self.layers)}")
        for key in sorted(self.layers, key=layer_order):
            name, kind, shapes, placed, digest = self.layers[key]
            out.append(f"layer {key} {name} {kind} shapes {shapes} placed {placed} {digest}")
        out.append(f"hierarchy instances {self.hierarchy[0]} {self.hierarchy[1]}")
        out.append(f"cells {len(self.cells)}")
        for name in sorted(self.cells):
            shapes, instances, digest = self.cells[name]
            out.append(f"cell {name} shapes {shapes} instances {instances} {digest}")
        out.append(f"end {len(out) + 1}")
        return out

    def write(self, path):
        text = "".join(line + "\n" for line in self.lines()).encode()
        path = Path(path)
        path.parent.mkdir(parents=True, exist_ok=True)
        with open(path, "wb") as raw:
            if path.suffix == ".gz":
                # No name and a zero time in the gzip header, so that the same digest gives the same bytes.
                with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0, compresslevel=9) as packed:
                    packed.write(text)
            else:
                raw.write(text)


def layer_order(key):
    layer, datatype = key.split("/")
    return int(layer), int(datatype)


# Reading a digest
# Every line must parse and every section must hold the count that its head gives. The last line
# counts the lines, so a cut file fails even where it ends on a whole section.
def read_digest(path):
    path = Path(path)
    if not path.is_file():
        raise DigestError(f"no digest {path}")
    data = path.read_bytes()
    try:
        if data[:2] == b"\x1f\x8b":
            data = gzip.decompress(data)
        text = data.decode()
    except (OSError, EOFError, UnicodeDecodeError) as error:
        raise DigestError(f"{path}: can't read the digest ({error})")
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    else:
        raise DigestError(f"{path}: the last line has no line end, the file is cut")
    cursor = Cursor(path, lines)
    digest = Digest()
    while cursor.peek().startswith("#"):
        digest.comments.append(cursor.take()[1:].strip())

    cursor.expect("format", str(FORMAT))
    digest.design = cursor.field("design", r"\S+")[0]
    digest.def_units = int(cursor.field("def-units", r"\d+")[0])
    digest.gds_top = cursor.field("gds-top", r"\S+")[0]
    digest.gds_dbu = cursor.field("gds-dbu", r"[0-9.e-]+")[0]
    digest.die = tuple(int(value) for value in cursor.field("die", r"-?\d+ -?\d+ -?\d+ -?\d+")[0].split())
    rows = cursor.field("rows", r"(\d+) ([0-9a-f]{64})")
    digest.rows = (int(rows[1]), rows[2])

    count = int(cursor.field("pins", r"\d+")[0])
    for _ in range(count):
        match = cursor.match(r"pin (\S+) (.+)", "a pin")
        digest.pins[match.group(1)] = match.group(2)

    count = int(cursor.field("components", r"\d+")[0])
    for _ in range(count):
        match = cursor.match(r"(\S+) (\S+) (PLACED|FIXED|COVER|UNPLACED) (-?\d+|-) (-?\d+|-) (\S+)((?: \S+)*)",
                             "a component")
        name = match.group(1)
        if name in digest.components:
            raise DigestError(f"{path}:{cursor.number}: component {name} appears twice")
        digest.components[name] = match.groups()[1:6] + ((match.group(7).strip(),) if match.group(7) else ())

    count = int(cursor.field("layers", r"\d+")[0])
    for _ in range(count):
        match = cursor.match(r"layer (\d+/\d+) (\S+) (metal|base) shapes (\d+) placed (\d+) ([0-9a-f]{64})", "a layer")
        digest.layers[match.group(1)] = (match.group(2), match.group(3), int(match.group(4)), int(match.group(5)),
                                         match.group(6))

    match = cursor.match(r"hierarchy instances (\d+) ([0-9a-f]{64})", "the hierarchy")
    digest.hierarchy = (int(match.group(1)), match.group(2))

    count = int(cursor.field("cells", r"\d+")[0])
    for _ in range(count):
        match = cursor.match(r"cell (\S+) shapes (\d+) instances (\d+) ([0-9a-f]{64})", "a cell")
        digest.cells[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))

    total = int(cursor.field("end", r"\d+")[0])
    if total != len(lines):
        raise DigestError(f"{path}: the end line counts {total} lines, the file has {len(lines)}")
    if cursor.index != len(lines):
        raise DigestError(f"{path}:{cursor.index + 1}: lines after the end line")
    return digest


class Cursor:
    def __init__(self, path, lines):
        self.path = path
        self.lines = lines
        self.index = 0

    @property
    def number(self):
        return self.index

    def peek(self):
        return self.lines[self.index] if self.index < len(self.lines) else ""

    def take(self):
        if self.index >= len(self.lines):
            raise DigestError(f"{self.path}: the file ends after line {self.index}, sections are missing")
        self.index += 1
        return self.lines[self.index - 1]

    def match(self, pattern, what):
        line = self.take()
        match = re.fullmatch(pattern, line)
        if not match:
            raise DigestError(f"{self.path}:{self.index}: expected {what}, can't read '{line[:120]}'")
        return match

    def field(self, key, pattern):
        match = self.match(rf"{re.escape(key)} ({pattern})", f"the '{key}' line")
        return match.groups()

    def expect(self, key, value):
        line = self.take()
        if line != f"{key} {value}":
            raise DigestError(f"{self.path}:{self.index}: expected '{key} {value}', found '{line[:120]}'")


# DEF
# Only the die, the rows, the components and the pins are read. The file must run to END DESIGN,
# and each section must hold the count that its head gives.
def def_statements(lines, path, section, count):
    statements = []
    tokens = []
    for number, line in lines:
        words = line.split()
        if words[:2] == ["END", section]:
            if tokens:
                raise DigestError(f"{path}:{number}: END {section} inside a statement")
            if len(statements) != count:
                raise DigestError(f"{path}: {section} gives {count} entries and holds {len(statements)}")
            return statements
        for word in words:
            if word == ";":
                if not tokens or tokens[0] != "-":
                    raise DigestError(f"{path}:{number}: can't read a {section} entry near '{line.strip()[:80]}'")
                statements.append((number, tokens))
                tokens = []
            else:
                tokens.append(word)
    raise DigestError(f"{path}: the file ends inside {section}, it is cut")


def read_def(path, digest):
    path = Path(path)
    if not path.is_file():
        raise DigestError(f"no DEF {path}")
    position = [0]
    try:
        with open(path, errors="strict") as handle:
            read_def_lines(path, numbered(handle, position), digest)
    except UnicodeDecodeError:
        raise DigestError(f"{path}:{position[0] + 1}: the line is not text")
    except (ValueError, IndexError):
        raise DigestError(f"{path}:{position[0]}: can't read '{position[1].strip()[:80]}'")


def numbered(handle, position):
    for line in handle:
        position[0] += 1
        position[1:] = [line]
        yield position[0], line


def read_def_lines(path, lines, digest):
    rows = []
    seen = set()
    for number, line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if key == "DESIGN":
            digest.design = words[1]
        elif key == "UNITS":
            digest.def_units = int(words[3])
        elif key == "DIEAREA":
            points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if len(points) != 2:
                raise DigestError(f"{path}:{number}: the die area is not a rectangle")
            digest.die = tuple(int(value) for point in points for value in point)
        elif key == "ROW":
            rows.append(" ".join(words[1:]))
        elif key in ("COMPONENTS", "PINS"):
            statements = def_statements(lines, path, key, int(words[1]))
            if key == "COMPONENTS":
                read_components(path, statements, digest)
            else:
                read_pins(path, statements, digest)
            seen.add(key)
        elif words[:2] == ["END", "DESIGN"]:
            break
    else:
        raise DigestError(f"{path}: no END DESIGN, the file is cut")
    for key, value in (("DESIGN", digest.design), ("UNITS", digest.def_units), ("DIEAREA", digest.die)):
        if value is None:
            raise DigestError(f"{path}: no {key} line")
    for key in ("COMPONENTS", "PINS"):
        if key not in seen:
            raise DigestError(f"{path}: no {key} section")
    digest.rows = (len(rows), sha(sorted(rows)))


def read_components(path, statements, digest):
    for number, tokens in statements:
        words = [token for token in tokens if token not in ("(", ")")]
        if len(words) < 3 or words[2] == "+":
            raise DigestError(f"{path}:{number}: a component without a master")
        name, master = words[1], words[2]
        groups = []
        for word in words[3:]:
            if word == "+":
                groups.append([])
            elif groups:
                groups[-1].append(word)
            else:
                raise DigestError(f"{path}:{number}: can't read component {name} at '{word}'")
        place = ("UNPLACED", "-", "-", "-")
        kept = []
        for group in groups:
            key, values = (group[0], group[1:]) if group else ("", [])
            if key in PLACEMENTS:
                if (len(values) != 3 or not all(re.fullmatch(r"-?\d+", value) for value in values[:2])
                        or values[2] not in ORIENTATIONS):
                    raise DigestError(f"{path}:{number}: component {name} has the place '{' '.join(group)}'")
                place = (key, *values)
            elif key == "UNPLACED" and not values:
                pass
            elif key in COMPONENT_DROPPED:
                pass
            elif key in COMPONENT_KEPT and values:
                kept.append(",".join(group))
            else:
                raise DigestError(f"{path}:{number}: component {name} has '+ {' '.join(group)[:60]}', "
                                  "which the digest can't hold")
        if name in digest.components:
            raise DigestError(f"{path}:{number}: component {name} appears twice")
        digest.components[name] = (master,) + place + ((" ".join(kept),) if kept else ())


# A pin is held as its statement, without the signs and brackets, so that its net, direction, use,
# every shape with its layer, and its place all count.
def read_pins(path, statements, digest):
    for number, tokens in statements:
        if len(tokens) < 2:
            raise DigestError(f"{path}:{number}: a pin without a name")
        name = tokens[1]
        body = " ".join(token for token in tokens[2:] if token not in ("+", "(", ")"))
        if name in digest.pins:
            raise DigestError(f"{path}:{number}: pin {name} appears twice")
        digest.pins[name] = body


# GDS
# Each cell's shapes are hashed layer by layer in a canonical order, with paths and polygons as
# their outlines, so that the file's record order, its time stamps and a change of shape type do
# not count. A cell that draws only on metal and via layers (a via) is held in the hash of those
# layers wherever it is placed, and every other placement in the hierarchy's hash. A metal change
# then shows in the metal and via layers alone. GDS properties (the instance and net names) are
# not held, because the DEF holds the names and they draw on no mask.
def contour(points):
    points = [point for index, point in enumerate(points) if point != points[index - 1]]
    kept = []
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        if (point[0] - before[0]) * (after[1] - point[1]) != (point[1] - before[1]) * (after[0] - point[0]):
            kept.append(point)
    if len(kept) < 3:
        raise DigestError(f"a degenerate polygon: {points}")
    area = sum(kept[index - 1][0] * point[1] - point[0] * kept[index - 1][1] for index, point in enumerate(kept))
    if area > 0:
        kept.reverse()
    start = kept.index(min(kept))
    kept = kept[start:] + kept[:start]
    return " ".join(f"{x},{y}" for x, y in kept)


def box_record(box):
    return f"B {box.left} {box.bottom} {box.right} {box.top}"


def polygon_record(polygon):
    if polygon.is_box():
        return box_record(polygon.bbox())
    hull = contour([(point.x, point.y) for point in polygon.each_point_hull()])
    holes = sorted(contour([(point.x, point.y) for point in polygon.each_point_hole(index)])
                   for index in range(polygon.holes()))
    return " | ".join(["P " + hull] + holes)


def trans_record(trans):
    if hasattr(trans, "mag") and (trans.is_mag() or not trans.is_ortho()):
        return (f"c{trans.angle:.9g} {'m' if trans.is_mirror() else 'r'} {trans.mag:.9g} "
                f"{trans.disp.x} {trans.disp.y}")
    return f"{'m' if trans.is_mirror() else 'r'}{int(round(trans.angle))} {trans.disp.x} {trans.disp.y}"


def shape_record(shape):
    if shape.is_box():
        return box_record(shape.box)
    if shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return polygon_record(shape.polygon)
    if shape.is_text():
        text = shape.text
        return (f"T {text.string!r} {trans_record(text.trans)} {text.size} {text.font} "
                f"{int(text.halign)} {int(text.valign)}")
    raise DigestError(f"a shape of a kind the digest can't hold: {shape}")


def read_gds(path, top, layer_names, digest):
    import klayout.db as kdb

    path = Path(path)
    if not path.is_file():
        raise DigestError(f"no GDS {path}")
    layout = kdb.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise DigestError(f"{path}: can't read the GDS ({str(error).splitlines()[0]})")
    names = {cell.name for cell in layout.each_cell()}
    if top not in names:
        raise DigestError(f"{path} has no cell {top}")
    tops = sorted(cell.name for cell in layout.top_cells())
    if top not in tops:
        raise DigestError(f"{path}: {top} is not a top cell (top cells: {' '.join(tops)})")
    digest.gds_top = top
    digest.gds_dbu = f"{layout.dbu:.9g}"

    keys = {index: (layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()}
    key_text = {index: f"{layer}/{datatype}" for index, (layer, datatype) in keys.items()}
    metal = {index for index, key in keys.items() if layer_class(layer_names.get(key)) == "metal"}

    # Own records per cell and layer
    own = {}
    drawn = {}
    for cell in layout.each_cell():
        records = {}
        for index in keys:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            records[index] = sorted(shape_record(shape) for shape in shapes.each())
        own[cell.cell_index()] = records
        drawn[cell.cell_index()] = set(records)

    # Layers below each cell, and the cells that draw on metal alone
    for index in layout.each_cell_bottom_up():
        for child in layout.cell(index).each_child_cell():
            drawn[index] |= drawn[child]
    via_cells = {index for index, layers in drawn.items() if layers and layers <= metal}

    # Placements per parent and child, arrays expanded
    placements = {}
    for cell in layout.each_cell():
        groups = {}
        for instance in cell.each_inst():
            array = instance.cell_inst
            each = array.each_cplx_trans() if array.is_complex() else array.each_trans()
            groups.setdefault(instance.cell_index, []).extend(trans_record(trans) for trans in each)
        placements[cell.cell_index()] = {child: (len(records), sha(sorted(records)))
                                         for child, records in groups.items()}

    # Hashes per cell and layer, then per layer, per cell and for the hierarchy
    cell_name = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    order = sorted(cell_name, key=cell_name.get)
    layer_lines = {index: [] for index in keys}
    layer_counts = {index: [0, 0] for index in keys}
    hierarchy_lines = []
    hierarchy_count = 0
    for cell in order:
        cell_lines = []
        shape_count = 0
        children = sorted(placements[cell], key=cell_name.get)
        for index in sorted(keys, key=lambda index: keys[index]):
            records = own[cell].get(index, [])
            vias = [child for child in children if child in via_cells and index in drawn[child]]
            if not records and not vias:
                continue
            lines = [f"{cell_name[child]} {placements[cell][child][0]} {placements[cell][child][1]}" for child in vias]
            entry = sha(records + lines)
            layer_lines[index].append(f"{cell_name[cell]} {entry}")
            layer_counts[index][0] += len(records)
            layer_counts[index][1] += sum(placements[cell][child][0] for child in vias)
            cell_lines.append(f"{key_text[index]} {entry}")
            shape_count += len(records)
        held = [child for child in children if child not in via_cells]
        if held:
            lines = [f"{cell_name[child]} {placements[cell][child][0]} {placements[cell][child][1]}" for child in held]
            hierarchy_lines.append(f"{cell_name[cell]} {sha(lines)}")
            hierarchy_count += sum(placements[cell][child][0] for child in held)
            cell_lines.append(f"hierarchy {sha(lines)}")
        instance_count = sum(count for count, _ in placements[cell].values())
        digest.cells[cell_name[cell]] = (shape_count, instance_count, sha(cell_lines))

    for index, lines in layer_lines.items():
        if not lines:
            continue
        name = layer_names.get(keys[index], "unnamed")
        digest.layers[key_text[index]] = (name, layer_class(name), layer_counts[index][0], layer_counts[index][1],
                                          sha(lines))
    digest.hierarchy = (hierarchy_count, sha(hierarchy_lines))


def build(def_path, gds_path, top, layer_names):
    digest = Digest()
    start = time.monotonic()
    read_def(def_path, digest)
    def_time = time.monotonic() - start
    if digest.design != top:
        raise DigestError(f"{def_path} is the design {digest.design}, not {top}")
    read_gds(gds_path, top, layer_names, digest)
    gds_time = time.monotonic() - start - def_time
    digest.comments = [
        f"Base digest of {top}",
        f"DEF {Path(def_path).name}: die area, rows, pins, and every component's master, status, place and",
        "orientation. SOURCE, WEIGHT and PROPERTY entries are not held.",
        f"GDS {Path(gds_path).name}, top cell {top}: one hash per layer, one for the placements of cells",
        "other than vias, and one per cell. GDS properties are not held.",
    ]
    print(f"base_digest: {top}: DEF read in {def_time:.1f} s, GDS in {gds_time:.1f} s, "
          f"{len(digest.components)} components, {len(digest.layers)} layers, {len(digest.cells)} cells")
    return digest


# Comparison
def master_change(old, new):
    old_match, new_match = CELL_NAME.match(old), CELL_NAME.match(new)
    if old_match and new_match and old_match.group(1) == new_match.group(1):
        if old_match.group(2) != new_match.group(2):
            return "resized"
        return "Vt swapped"
    return "master swapped"


def um(value, units):
    return f"{value / units:+.3f}"


def compare(reference, current):
    sections = []
    counts = {}

    def section(title, lines, kinds=None):
        if lines:
            sections.append((title, lines))
        for kind in kinds or ():
            counts[kind] = counts.get(kind, 0) + 1

    header = []
    for label, old, new in (("design", reference.design, current.design),
                            ("DEF units", reference.def_units, current.def_units),
                            ("GDS top cell", reference.gds_top, current.gds_top),
                            ("GDS database unit", reference.gds_dbu, current.gds_dbu),
                            ("die area", reference.die, current.die),
                            ("rows", reference.rows, current.rows)):
        if old != new:
            header.append(f"{label}: {format_value(old)} -> {format_value(new)}")
    section("header", header, ["header change"] * len(header))

    lines = []
    kinds = []
    for name in sorted(set(reference.pins) | set(current.pins)):
        old, new = reference.pins.get(name), current.pins.get(name)
        if old == new:
            continue
        if old is None:
            lines.append(f"added pin {name}: {new[:100]}")
            kinds.append("pin added")
        elif new is None:
            lines.append(f"removed pin {name}: {old[:100]}")
            kinds.append("pin removed")
        else:
            lines.append(f"changed pin {name}: {difference(old, new)}")
            kinds.append("pin changed")
    section("pins", lines, kinds)

    lines = []
    kinds = []
    units = reference.def_units or 1
    for name in sorted(set(reference.components) | set(current.components)):
        old, new = reference.components.get(name), current.components.get(name)
        if old == new:
            continue
        if old is None:
            lines.append(f"added {name} {' '.join(new)}")
            kinds.append("component added")
            continue
        if new is None:
            lines.append(f"removed {name} {' '.join(old)}")
            kinds.append("component removed")
            continue
        parts = []
        if old[0] != new[0]:
            kind = master_change(old[0], new[0])
            parts.append(f"{kind} {old[0]} -> {new[0]}")
            kinds.append(f"component {kind}")
        if old[1:5] != new[1:5]:
            moved = f"{' '.join(old[1:5])} -> {' '.join(new[1:5])}"
            if "-" not in old[2:4] + new[2:4]:
                moved += (f" ({um(int(new[2]) - int(old[2]), units)}, "
                          f"{um(int(new[3]) - int(old[3]), units)} um)")
            parts.append(f"moved {moved}")
            kinds.append("component moved")
        if old[5:] != new[5:]:
            parts.append(f"attributes {' '.join(old[5:]) or 'none'} -> {' '.join(new[5:]) or 'none'}")
            kinds.append("component attributes changed")
        lines.append(f"{name} ({old[0]}): " + ", ".join(parts))
    section("components", lines, kinds)

    lines = []
    changed_layers = []
    for key in sorted(set(reference.layers) | set(current.layers), key=layer_order):
        old, new = reference.layers.get(key), current.layers.get(key)
        if old == new:
            continue
        name = (new or old)[0]
        kind = (new or old)[1]
        changed_layers.append(name)
        if old is None:
            lines.append(f"added layer {name} ({key}, {kind}): {new[2]} shapes, {new[3]} vias placed")
        elif new is None:
            lines.append(f"removed layer {name} ({key}, {kind}): {old[2]} shapes, {old[3]} vias placed")
        else:
            what = "hash differs" if old[4] != new[4] else f"named {old[0]} {old[1]} -> {new[0]} {new[1]}"
            lines.append(f"{name} ({key}, {kind}): shapes {old[2]} -> {new[2]}, "
                         f"vias placed {old[3]} -> {new[3]}, {what}")
    section("layers", lines)
    if changed_layers:
        counts["layer"] = len(changed_layers)

    if reference.hierarchy != current.hierarchy:
        section("hierarchy", [f"placements of cells other than vias: {reference.hierarchy[0]} -> "
                              f"{current.hierarchy[0]}, hash differs"], ["hierarchy change"])

    lines = []
    kinds = []
    for name in sorted(set(reference.cells) | set(current.cells)):
        old, new = reference.cells.get(name), current.cells.get(name)
        if old == new:
            continue
        if old is None:
            lines.append(f"added cell {name}: {new[0]} shapes, {new[1]} instances")
            kinds.append("cell added")
        elif new is None:
            lines.append(f"removed cell {name}: {old[0]} shapes, {old[1]} instances")
            kinds.append("cell removed")
        else:
            lines.append(f"{name}: shapes {old[0]} -> {new[0]}, instances {old[1]} -> {new[1]}")
            kinds.append("cell changed")
    section("cells", lines, kinds)
    return sections, counts, changed_layers


def format_value(value):
    if isinstance(value, tuple):
        return " ".join(str(item) for item in value)
    return str(value)


def difference(old, new):
    old_words, new_words = old.split(), new.split()
    start = 0
    while start < min(len(old_words), len(new_words)) and old_words[start] == new_words[start]:
        start += 1
    end = 0
    while (end < min(len(old_words), len(new_words)) - start
           and old_words[-1 - end] == new_words[-1 - end]):
        end += 1
    context = max(0, start - 2)
    old_part = " ".join(old_words[context:len(old_words) - end])
    new_part = " ".join(new_words[context:len(new_words) - end])
    return f"... {old_part[:80]} -> {new_part[:80]}"


def report(sections, counts, changed_layers):
    total = 0
    for title, lines in sections:
        total += len(lines)
        print(f"{title}: {len(lines)} difference{'s' if len(lines) != 1 else ''}")
        for line in lines[:SECTION_LIMIT]:
            print(f"  {line}")
        if len(lines) > SECTION_LIMIT:
            print(f"  ... and {len(lines) - SECTION_LIMIT} more")
    if total == 0:
        print("BASE DIGEST PASS")
        return 0
    summary = []
    for kind, count in counts.items():
        if kind == "layer":
            names = " ".join(changed_layers[:8]) + (" ..." if len(changed_layers) > 8 else "")
            summary.append(f"{count} layer{'s' if count != 1 else ''} ({names})")
        else:
            summary.append(f"{count} {kind}")
    print(f"BASE DIGEST FAIL: {total} difference{'s' if total != 1 else ''}: {', '.join(summary)}")
    return 1


def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    platform = Path(flow_home) / "platforms" / "asap7" / "KLayout" if flow_home else None
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("write", "check", "compare"):
        command = commands.add_parser(name)
        if name != "compare":
            command.add_argument("--def", dest="def_path")
            command.add_argument("--gds")
            command.add_argument("--top")
            command.add_argument("--lyp", default=str(platform / "asap7.lyp") if platform else None)
            command.add_argument("--lyt", default=str(platform / "asap7.lyt") if platform else None)
        if name == "write":
            command.add_argument("--output", required=True)
        if name == "check":
            command.add_argument("--digest", required=True, help="the committed digest")
            command.add_argument("--against", help="a second digest, in place of a DEF and GDS")
            command.add_argument("--output", help="also write the rebuilt digest here")
        if name == "compare":
            command.add_argument("reference")
            command.add_argument("current")
    args = parser.parse_args()

    try:
        if args.command == "compare":
            reference = read_digest(args.reference)
            current = read_digest(args.current)
            print(f"base_digest: {args.current} against {args.reference}")
            return report(*compare(reference, current))

        rebuild = args.command == "write" or not args.against
        if rebuild:
            missing = [flag for flag, value in (("--def", args.def_path), ("--gds", args.gds), ("--top", args.top))
                       if not value]
            if missing:
                raise DigestError(f"{args.command} needs {' '.join(missing)}")
            layer_names = read_layer_names(args.lyp, args.lyt)

        if args.command == "write":
            start = time.monotonic()
            digest = build(args.def_path, args.gds, args.top, layer_names)
            digest.write(args.output)
            print(f"base_digest: wrote {args.output} in {time.monotonic() - start:.1f} s")
            return 0

        start = time.monotonic()
        reference = read_digest(args.digest)
        if args.against:
            current = read_digest(args.against)
            print(f"base_digest: {args.against} against {args.digest}")
        else:
            if reference.design != args.top:
                raise DigestError(f"{args.digest} is the digest of {reference.design}, not {args.top}")
            current = build(args.def_path, args.gds, args.top, layer_names)
            if args.output:
                current.write(args.output)
            print(f"base_digest: {args.def_path} and {args.gds} against {args.digest}, "
                  f"{time.monotonic() - start:.1f} s")
        return report(*compare(reference, current))
    except Exception as error:
        reason = str(error) if isinstance(error, DigestError) else f"stopped on {type(error).__name__}: {error}"
        print(f"base_digest: {reason}" if args.command == "write" else f"BASE DIGEST FAIL: {reason}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
