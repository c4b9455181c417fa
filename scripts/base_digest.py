# Usage: base_digest.py --def FINAL.def --gds FINAL.gds [--out DIGEST.json] [--check COMMITTED.json]
# With --check it exits 1 when the base differs from the committed digest, 2 when an input can't be read

import argparse
import hashlib
import json
import os
import sys

FORMAT = "base digest 1"
GENERATOR = "scripts/base_digest.py, from the level's final DEF and GDS"
PLACEMENTS = {"PLACED", "FIXED", "COVER"}


class InputError(Exception):
    pass


def sha256(lines):
    digest = hashlib.sha256()
    for line in lines:
        digest.update(line.encode())
        digest.update(b"\n")
    return digest.hexdigest()


# DEF header and components

def read_def(path):
    design = None
    units = None
    die_area = None
    declared = None
    components = []
    statement = ""
    in_components = False
    with open(path) as handle:
        for line in handle:
            if in_components:
                if line.startswith("END COMPONENTS"):
                    break
                statement += line
                if statement.rstrip().endswith(";"):
                    components.append(component(statement, path))
                    statement = ""
                continue
            tokens = line.split()
            if not tokens:
                continue
            if tokens[0] == "DESIGN" and design is None:
                design = tokens[1]
            elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(tokens[3])
            elif tokens[0] == "DIEAREA":
                die_area = [[int(tokens[index + 1]), int(tokens[index + 2])]
                            for index, token in enumerate(tokens) if token == "("]
            elif tokens[0] == "COMPONENTS":
                declared = int(tokens[1])
                in_components = True
        else:
            raise InputError(f"{path}: no END COMPONENTS")
        if statement.strip():
            raise InputError(f"{path}: unterminated component: {statement.strip()[:80]}")

    # The components section comes early in the file, so only its end is read to see that it is whole
    with open(path, "rb") as handle:
        handle.seek(max(0, os.path.getsize(path) - 256))
        if b"END DESIGN" not in handle.read():
            raise InputError(f"{path}: no END DESIGN, the file is cut short")

    header = {"DESIGN": design, "UNITS": units, "DIEAREA": die_area, "COMPONENTS": declared}
    for name, value in header.items():
        if value is None:
            raise InputError(f"{path}: no {name}")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(components)} read")
    return design, units, die_area, components


def component(statement, path):
    tokens = statement.split()
    if len(tokens) < 4 or tokens[0] != "-":
        raise InputError(f"{path}: unreadable component: {statement.strip()[:80]}")
    name, master = tokens[1], tokens[2]
    location = "unplaced"
    for index in range(3, len(tokens) - 1):
        if tokens[index] == "+" and tokens[index + 1] in PLACEMENTS:
            place = tokens[index + 2:index + 7]
            if len(place) < 5 or place[0] != "(" or place[3] != ")":
                raise InputError(f"{path}: unreadable placement of {name}")
            location = f"{int(place[1])} {int(place[2])} {place[4]}"
            break
    return name, master, location


def instance_digest(components):
    components.sort()
    names = [name for name, _, _ in components]
    if len(set(names)) != len(names):
        raise InputError("the DEF names an instance twice")
    by_master = {}
    for name, master, location in components:
        by_master.setdefault(master, []).append(f"{name} {location}")
    return {
        "count": len(components),
        "sha256": sha256(f"{name} {master} {location}" for name, master, location in components),
        "masters": {master: {"count": len(lines), "sha256": sha256(lines)}
                    for master, lines in sorted(by_master.items())},
    }


# GDS, cell by cell

def shape_text(shape):
    # Geometry only: properties such as net names are not mask data. A rectangle is written as a
    # box whichever record it came from, and polygons print in klayout's normalized point order.
    if shape.is_box() or (shape.is_polygon() and shape.polygon.is_box()) or \
            (shape.is_simple_polygon() and shape.simple_polygon.is_box()):
        box = shape.bbox()
        return f"box {box.left} {box.bottom} {box.right} {box.top}"
    if shape.is_polygon():
        return f"polygon {shape.polygon}"
    if shape.is_simple_polygon():
        return f"polygon {shape.simple_polygon}"
    if shape.is_path():
        return f"path {shape.path}"
    if shape.is_text():
        text = shape.text
        return f"text {json.dumps(text.string)} {text.trans} {text.size}"
    return f"other {shape}"


def layer_digest(layout, cells):
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        key = f"{info.layer}/{info.datatype}"
        if key in layers:
            raise InputError(f"layer {key} appears twice")
        lines = []
        count = 0
        for cell in cells:
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            texts = sorted(shape_text(shape) for shape in shapes.each())
            lines.append(f"cell {cell.name} {len(texts)}")
            lines.extend(texts)
            count += len(texts)
        if count:
            layers[key] = {"shapes": count, "sha256": sha256(lines)}
    return dict(sorted(layers.items()))


def placement_digest(layout, cells):
    names = {cell.cell_index(): cell.name for cell in cells}
    total = 0
    summary = []
    placements = {}
    for cell in cells:
        by_child = {}
        for instance in cell.each_inst():
            trans = instance.cplx_trans if instance.is_complex() else instance.trans
            line = str(trans)
            if instance.is_regular_array():
                line += f" array {instance.a} {instance.na} {instance.b} {instance.nb}"
            by_child.setdefault(names[instance.cell_index], []).append(line)
        if not by_child:
            continue
        children = {}
        for child, lines in sorted(by_child.items()):
            lines.sort()
            children[child] = {"count": len(lines), "sha256": sha256(lines)}
            summary.append(f"{cell.name} {child} {children[child]['count']} {children[child]['sha256']}")
            total += len(lines)
        placements[cell.name] = children
    return {"instances": total, "sha256": sha256(summary), "placements": placements}


def read_gds(path):
    import klayout.db as db

    # Only a GDS file will do: klayout would read a DEF or OASIS file given here just as well
    with open(path, "rb") as handle:
        if handle.read(4) != b"\x00\x06\x00\x02":
            raise InputError(f"{path}: not a GDS file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"{path}: {error}")
    if layout.cells() == 0:
        raise InputError(f"{path}: no cells")
    cells = sorted(layout.each_cell(), key=lambda cell: cell.name)
    if len({cell.name for cell in cells}) != len(cells):
        raise InputError(f"{path}: two cells share a name")
    return {
        "dbu": round(layout.dbu, 9),
        "top_cells": sorted(cell.name for cell in layout.top_cells()),
        "cells": len(cells),
        "layers": layer_digest(layout, cells),
        "hierarchy": placement_digest(layout, cells),
    }


def make_digest(def_path, gds_path):
    for path in (def_path, gds_path):
        if not os.path.isfile(path):
            raise InputError(f"{path} is missing")
    try:
        design, units, die_area, components = read_def(def_path)
    except (ValueError, IndexError) as error:
        raise InputError(f"{def_path}: unreadable, {error}")
    return {
        "format": FORMAT,
        "generator": GENERATOR,
        "design": design,
        "units": units,
        "die_area": die_area,
        "instances": instance_digest(components),
        "gds": read_gds(gds_path),
    }


# Comparison with a committed digest

def field(digest, *keys):
    value = digest
    for key in keys:
        if not isinstance(value, dict) or key not in value:
            raise InputError(f"committed digest has no {'.'.join(keys)}")
        value = value[key]
    return value


def compare_groups(label, committed, rebuilt, key, noun):
    if not isinstance(committed, dict):
        raise InputError(f"committed digest: {label} is not a table")
    differences = []
    for name in sorted(set(committed) | set(rebuilt)):
        if name not in rebuilt:
            differences.append(f"{label} {name}: only in the committed digest")
        elif name not in committed:
            differences.append(f"{label} {name}: only in the rebuilt base")
        else:
            entry = committed[name]
            if not isinstance(entry, dict) or key not in entry or "sha256" not in entry:
                raise InputError(f"committed digest: {label} {name} has no {key} or sha256")
            old = (entry[key], entry["sha256"])
            new = (rebuilt[name][key], rebuilt[name]["sha256"])
            if old[0] != new[0]:
                differences.append(f"{label} {name}: {old[0]} {noun} committed, {new[0]} rebuilt")
            elif old[1] != new[1]:
                differences.append(f"{label} {name}: {new[0]} {noun} in both, hash differs")
    return differences, len(set(committed) | set(rebuilt))


def compare(committed, rebuilt):
    if field(committed, "format") != FORMAT:
        raise InputError(f"committed digest is not of format '{FORMAT}'")
    differences = []
    items = 0
    for keys in (("design",), ("units",), ("die_area",), ("instances", "count"), ("instances", "sha256"),
                 ("gds", "dbu"), ("gds", "top_cells"), ("gds", "cells"), ("gds", "hierarchy", "instances"),
                 ("gds", "hierarchy", "sha256")):
        old = field(committed, *keys)
        new = field(rebuilt, *keys)
        items += 1
        if old != new:
            if isinstance(new, str) and len(new) == 64:
                differences.append(f"{'.'.join(keys)}: hash differs")
            else:
                differences.append(f"{'.'.join(keys)}: {json.dumps(old)} committed, "
                                   f"{json.dumps(new)} rebuilt")

    found, count = compare_groups("instances of master", field(committed, "instances", "masters"),
                                  rebuilt["instances"]["masters"], "count", "instances")
    differences += found
    items += count
    found, count = compare_groups("GDS layer", field(committed, "gds", "layers"), rebuilt["gds"]["layers"],
                                  "shapes", "shapes")
    differences += found
    items += count

    old_cells = field(committed, "gds", "hierarchy", "placements")
    new_cells = rebuilt["gds"]["hierarchy"]["placements"]
    if not isinstance(old_cells, dict):
        raise InputError("committed digest: gds.hierarchy.placements is not a table")
    for parent in sorted(set(old_cells) | set(new_cells)):
        found, count = compare_groups(f"GDS placements in {parent} of cell", old_cells.get(parent, {}),
                                      new_cells.get(parent, {}), "count", "placements")
        differences += found
        items += count
    return differences, items


def main():
    parser = argparse.ArgumentParser(description="Digest of a level's base layout")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--gds", dest="gds_path", required=True)
    parser.add_argument("--out")
    parser.add_argument("--check", metavar="COMMITTED")
    arguments = parser.parse_args()
    if not arguments.out and not arguments.check:
        parser.error("give --out, --check or both")

    try:
        committed = None
        if arguments.check:
            if not os.path.isfile(arguments.check):
                raise InputError(f"committed digest {arguments.check} is missing")
            try:
                with open(arguments.check) as handle:
                    committed = json.load(handle)
            except ValueError as error:
                raise InputError(f"{arguments.check}: {error}")
        rebuilt = make_digest(arguments.def_path, arguments.gds_path)
        if arguments.out:
            with open(arguments.out + ".tmp", "w") as handle:
                json.dump(rebuilt, handle, indent=1, sort_keys=True)
                handle.write("\n")
            os.replace(arguments.out + ".tmp", arguments.out)
            gds = rebuilt["gds"]
            print(f"base digest: {arguments.out}, {rebuilt['design']}, {rebuilt['instances']['count']} instances, "
                  f"{len(gds['layers'])} GDS layers, {gds['hierarchy']['instances']} GDS placements")
        if committed is None:
            return 0
        differences, items = compare(committed, rebuilt)
    except (InputError, OSError) as error:
        print(f"base digest: ERROR: {error}")
        return 2

    for line in differences:
        print(f"differs: {line}")
    if differences:
        print(f"base digest: FAIL, {len(differences)} of {items} items differ from {arguments.check}")
        return 1
    print(f"base digest: PASS, all {items} items match {arguments.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
