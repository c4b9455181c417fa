#!/usr/bin/env python3
"""Distance from every function cell of a placed DEF to its nearest spare cluster and spare kind."""

import argparse
import os
import re
import sys

import numpy as np

SPARE_NAME = re.compile(r"spare_(\d+)_(\d+|tie)$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
ASIDE = ("TAPCELL", "FILLER", "DECAP")


class InputError(Exception):
    pass


def read_lef(path, masters):
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "size": None, "block": False, "pins": {}}
                masters[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["size"] is None:
                    raise InputError(f"{path}: macro {macro['name']} has no SIZE")
                macro = None


def section(text, name, start):
    match = re.compile(rf"^{name}\s+(\d+)\s*;", re.M).search(text, start)
    if not match:
        raise InputError(f"no {name} section")
    end = text.find(f"\nEND {name}", match.end())
    if end < 0:
        raise InputError(f"{name} section has no end")
    statements = text[match.end():end].split(";")
    if statements[-1].strip():
        raise InputError(f"{name} section ends without a semicolon")
    statements = statements[:-1]
    if len(statements) != int(match.group(1)):
        raise InputError(f"{name} section holds {len(statements)} statements, its header says {match.group(1)}")
    return statements, end


def read_def(path):
    with open(path) as source:
        text = source.read()

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not die:
        raise InputError("no UNITS or DIEAREA")
    scale = int(units.group(1))
    corners = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(corners) == 2:
        (x1, y1), (x2, y2) = corners
        corners = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    die_area = abs(sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(corners, corners[1:] + corners[:1]))) / 2

    # Components
    statements, end = section(text, "COMPONENTS", 0)
    components = []
    for statement in statements:
        words = statement.split(None, 3)
        if len(words) < 3 or words[0] != "-":
            raise InputError(f"unparsed component: {statement.strip()[:80]}")
        placed = PLACEMENT.search(statement)
        if not placed:
            raise InputError(f"component {words[1]} is not placed")
        components.append((words[1], words[2], int(placed.group(1)), int(placed.group(2)), placed.group(3)))

    # Clock nets, by their pins
    statements, _ = section(text, "NETS", end)
    clock_pins = []
    for statement in statements:
        words = statement.split(None, 2)
        if len(words) < 2 or words[0] != "-":
            raise InputError(f"unparsed net: {statement.strip()[:80]}")
        if "USE CLOCK" not in statement:
            continue
        if not re.search(r"\+\s*USE\s+CLOCK\b", statement):
            continue
        pins = statement.split("+", 1)[0]
        clock_pins.extend((words[1], inst, pin) for inst, pin in CONNECTION.findall(pins) if inst != "PIN")
    return scale, die_area / scale**2, components, clock_pins


def nearest(queries, points, bucket):
    """Distance from each query to its nearest point, and that point's index, in buckets a side long."""
    distance = np.full(len(queries), np.inf)
    index = np.zeros(len(queries), dtype=np.int64)
    keys = np.floor(queries / bucket).astype(np.int64)
    groups, inverse = np.unique(keys, axis=0, return_inverse=True)
    inverse = inverse.ravel()
    order = np.argsort(inverse, kind="stable")
    bounds = np.searchsorted(inverse[order], np.arange(len(groups) + 1))
    for group, (gx, gy) in enumerate(groups):
        members = order[bounds[group]:bounds[group + 1]]
        low = np.array([gx, gy]) * bucket
        high = low + bucket
        reach = bucket
        while True:
            inside = np.all((points >= low - reach) & (points <= high + reach), axis=1)
            candidates = np.flatnonzero(inside)
            if len(candidates):
                offsets = queries[members, None, :] - points[None, candidates, :]
                squares = np.einsum("ijk,ijk->ij", offsets, offsets)
                best = np.argmin(squares, axis=1)
                found = np.sqrt(squares[np.arange(len(members)), best])

                # A point outside the window lies farther than the reach from every member
                if found.max() <= reach:
                    distance[members] = found
                    index[members] = candidates[best]
                    break
            reach *= 2
    return distance, index


def kind_of(master):
    match = re.match(r"(.+?)x(?:p?\d)", master)
    return match.group(1) if match else master


def place(point):
    return f"({point[0]:.2f}, {point[1]:.2f}) um"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, required=True, help="um from a function cell to a cluster and to each kind")
    parser.add_argument("--lef", action="append", default=[], help="LEF of further masters (SRAMs, blocks)")
    args = parser.parse_args()

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    masters = {}
    for vt in ("L", "R", "SL"):
        read_lef(os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef"), masters)
    for path in args.lef:
        read_lef(path, masters)
    scale, die_area, components, clock_pins = read_def(args.def_file)
    print(f"spare distance: {args.def_file}, limit {args.limit:.1f} um")

    unknown = sorted({master for _, master, _, _, _ in components if master not in masters})
    if unknown:
        raise InputError(f"no LEF for {', '.join(unknown[:5])}")
    instances = {name: master for name, master, _, _, _ in components}

    # Cells of the clock network: every driver of a clock net
    clock_cells = set()
    for net, inst, pin in clock_pins:
        master = instances.get(inst)
        if master is None:
            raise InputError(f"clock net {net} reaches unknown instance {inst}")
        direction = masters[master]["pins"].get(pin)
        if direction is None:
            raise InputError(f"clock net {net} reaches {inst} pin {pin}, which {master} lacks")
        if direction in ("OUTPUT", "INOUT"):
            clock_cells.add(inst)

    # Sort the components
    function_names, function_points = [], []
    spare_points, spare_kinds, spare_clusters = [], [], []
    clusters = {}
    areas = {"function": 0.0, "clock": 0.0, "spare": 0.0, "block": 0.0, "aside": 0.0}
    clock_count = 0
    for name, master, x, y, orient in components:
        width, height = masters[master]["size"]
        area = width * height
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        centre = (x / scale + width / 2, y / scale + height / 2)
        spare = SPARE_NAME.match(name)
        if name.startswith("spare_") and not spare:
            raise InputError(f"{name} starts with spare_ but is not spare_<cluster>_<index> or spare_<cluster>_tie")
        if masters[master]["block"] or master.startswith(("fakeram", "cq_partition")):
            areas["block"] += area
        elif master.startswith(ASIDE):
            areas["aside"] += area
        elif spare:
            spare_points.append(centre)
            spare_kinds.append(kind_of(master))
            spare_clusters.append(int(spare.group(1)))
            clusters.setdefault(int(spare.group(1)), []).append(kind_of(master))
            areas["spare"] += area
        elif name in clock_cells:
            clock_count += 1
            areas["clock"] += area
        else:
            function_names.append(name)
            function_points.append(centre)
            areas["function"] += area
    print(f"function cells: {len(function_names)}, with {clock_count} cells of the clock network counted apart")

    if not spare_points:
        print("spare distance: FAIL, no spare cells")
        return 1
    if not function_points:
        print("spare distance: FAIL, no function cells")
        return 1
    failed = []

    # Clusters and their kinds
    kinds = sorted(set(spare_kinds))
    print(f"spares: {len(spare_points)} cells in {len(clusters)} clusters, kinds {' '.join(kinds)}")
    for kind in kinds:
        print(f"  {kind:<6} {spare_kinds.count(kind):>6} cells")
    for cluster in sorted(clusters):
        missing = [kind for kind in kinds if kind not in clusters[cluster]]
        if missing:
            failed.append(f"cluster {cluster} lacks {' '.join(missing)}")

    # Distances
    queries = np.array(function_points)
    points = np.array(spare_points)
    bucket = max(args.limit, 5.0)
    distance, index = nearest(queries, points, bucket)
    worst = int(np.argmax(distance))
    nearest_cluster = spare_clusters[index[worst]]
    percentiles = np.percentile(distance, [50, 90, 99, 99.9])
    print(f"cluster: worst {distance[worst]:.2f} um, {function_names[worst]} at {place(queries[worst])}, "
          f"nearest cluster {nearest_cluster}")
    print("cluster: percentiles 50% {:.2f}, 90% {:.2f}, 99% {:.2f}, 99.9% {:.2f} um".format(*percentiles))
    if distance[worst] > args.limit:
        failed.append(f"{function_names[worst]} at {place(queries[worst])} lies {distance[worst]:.2f} um from the nearest cluster")

    print(f"  {'kind':<6} {'50%':>7} {'99%':>7} {'worst':>7}  cell")
    kind_array = np.array(spare_kinds)
    for kind in kinds:
        distance, _ = nearest(queries, points[kind_array == kind], bucket)
        worst = int(np.argmax(distance))
        median, high = np.percentile(distance, [50, 99])
        print(f"  {kind:<6} {median:7.2f} {high:7.2f} {distance[worst]:7.2f}  {function_names[worst]} at {place(queries[worst])}")
        if distance[worst] > args.limit:
            failed.append(f"{function_names[worst]} at {place(queries[worst])} lies {distance[worst]:.2f} um from the nearest {kind}")

    # Utilization over the die less its blocks; taps, fillers and decaps aside
    core = die_area - areas["block"]
    logic = areas["function"] + areas["clock"]
    print(f"area: core {core:.1f} um2 (die {die_area:.1f} less blocks {areas['block']:.1f}), function cells {areas['function']:.1f}, "
          f"clock network {areas['clock']:.1f}, spares {areas['spare']:.1f}")
    print(f"utilization without spares: {100 * logic / core:.2f}% (function cells and clock network over core)")
    print(f"utilization with spares: {100 * (logic + areas['spare']) / core:.2f}% (function cells, clock network and spares over core)")
    print(f"spares: {100 * len(spare_points) / len(function_names):.2f}% of the function cells by count, "
          f"{100 * areas['spare'] / areas['function']:.2f}% by area")

    for text in failed:
        print(f"FAULT: {text}")
    if failed:
        print(f"spare distance: FAIL, {len(failed)} faults")
        return 1
    print("spare distance: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError) as error:
        print(f"spare distance: FAIL, {error}")
        sys.exit(1)
