#!/usr/bin/env python3
"""Cells, registers and cell area of each unit of a synthesis that kept the units' hierarchy.

Usage: unit_table.py CELL_REPORT

Each unit is counted without the units inside it; macros and hardened blocks are left out.
"""
import re
import sys

SECTION = re.compile(r"^=== (\S+) ===$")
CELL = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(\S+_ASAP7_75t_\w+)$")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def read_units(path):
    units = {}
    name = None
    for line in open(path):
        match = SECTION.match(line.strip())
        if match:
            name = match.group(1)
            if name == "design":
                name = None
            continue
        if line.strip().startswith("=== design hierarchy"):
            name = None
            continue
        match = CELL.match(line.rstrip())
        if name and match:
            count, area, master = int(match.group(1)), float(match.group(2)), match.group(3)
            unit = units.setdefault(name, {"cells": 0, "registers": 0, "area": 0.0})
            unit["cells"] += count
            unit["area"] += area
            if REGISTER.match(master):
                unit["registers"] += count
    return units


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    units = read_units(sys.argv[1])
    if not units:
        sys.exit(f"unit_table: no unit with cells in {sys.argv[1]}")
    total = {"cells": 0, "registers": 0, "area": 0.0}
    print(f"{'unit':24s} {'cells':>7s} {'registers':>9s} {'area um2':>9s}")
    for name in sorted(units, key=lambda unit: -units[unit]["cells"]):
        unit = units[name]
        print(f"{name:24s} {unit['cells']:7d} {unit['registers']:9d} {unit['area']:9.1f}")
        for key in total:
            total[key] += unit[key]
    print(f"{'total':24s} {total['cells']:7d} {total['registers']:9d} {total['area']:9.1f}")


if __name__ == "__main__":
    main()
