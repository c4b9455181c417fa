# Usage: handoff_differences.py LEVEL BASE_FOLDER CHANGE_FOLDER [--corners CORNER ...] [--modes MODE ...]

import argparse
import collections
import difflib
import os
import re
import sys

from base_digest import InputError, read_gds
from readback_files import liberty_groups, read_lef, read_netlist


def say(line):
    print(f"differences {line}")


def checksums(folder):
    sums = {}
    with open(os.path.join(folder, "SHA256SUMS")) as source:
        for line in source:
            digest, name = line.split()
            sums[name] = digest
    return sums


def largest(changes):
    # (difference, label) with the largest magnitude, or None
    return max(changes, key=lambda change: abs(change[0]), default=None)


def signed(value, unit):
    return f"{value:+.3f} {unit}" if abs(value) < 0.1 else f"{value:+.1f} {unit}"


# Abstract

def compare_lef(level, base, change):
    (base_size, base_pins, base_obstructions) = read_lef(base, level)
    (change_size, change_pins, change_obstructions) = read_lef(change, level)
    if base_size != change_size:
        say(f"lef: outline {base_size[0]} x {base_size[1]} um in 1.4, {change_size[0]} x {change_size[1]} um in revision 2")
    added = sorted(set(change_pins) - set(base_pins))
    removed = sorted(set(base_pins) - set(change_pins))
    turned = sorted(name for name in set(base_pins) & set(change_pins) if base_pins[name][:2] != change_pins[name][:2])
    moved = sorted(name for name in set(base_pins) & set(change_pins) if sorted(base_pins[name][2]) != sorted(change_pins[name][2]))
    say(f"lef: {len(set(base_pins) & set(change_pins))} pins in both, {len(added)} added, {len(removed)} removed, "
        f"{len(turned)} of another direction or use, {len(moved)} with other shapes"
        + "".join(f"; {what}: {' '.join(names[:10])}" for what, names in
                  (("added", added), ("removed", removed), ("turned", turned), ("moved", moved)) if names))
    old = collections.Counter(base_obstructions)
    new = collections.Counter(change_obstructions)
    say(f"lef: {len(base_obstructions)} obstruction rectangles in 1.4, {len(change_obstructions)} in revision 2, "
        f"{sum((old - new).values())} only in 1.4 and {sum((new - old).values())} only in revision 2")


# Timing views: every pin with its attributes and every arc with its tables

def read_view(path, level):
    with open(path) as source:
        text = source.read()
    library = liberty_groups(text, 0, len(text))
    if len(library) != 1 or library[0][0] != "library":
        raise InputError(f"{path}: not one library group")
    _, _, first, last = library[0]
    cells = [group for group in liberty_groups(text, first, last) if group[0] == "cell" and group[1] == level]
    if len(cells) != 1:
        raise InputError(f"{path}: no cell {level}")
    pins = {}

    def read_pin(name, pin_first, pin_last):
        groups = liberty_groups(text, pin_first, pin_last)

        # The pin's own attributes, outside its timing groups
        outside = ""
        position = pin_first
        for _, _, group_first, group_last in groups:
            outside += text[position:text.rfind("\n", position, group_first) + 1]
            position = group_last + 1
        outside += text[position:pin_last]
        attributes = dict(re.findall(r"^\s*(\w+)\s*:\s*([^;]+?)\s*;", outside, re.MULTILINE))
        arcs = {}
        occurrences = collections.Counter()
        for kind, _, arc_first, arc_last in groups:
            if kind != "timing":
                continue
            arc = text[arc_first:arc_last]
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', arc)
            arc_type = re.search(r"timing_type\s*:\s*(\w+)", arc)
            sense = re.search(r"timing_sense\s*:\s*(\w+)", arc)
            key = (related.group(1) if related else "", arc_type.group(1) if arc_type else "combinational",
                   sense.group(1) if sense else "")
            occurrences[key] += 1
            tables = {}
            for table, table_first, table_last in ((group[0], group[2], group[3])
                                                   for group in liberty_groups(text, arc_first, arc_last)):
                body = text[table_first:table_last]
                numbers = []
                for field in ("index_1", "index_2", "values"):
                    found = re.search(rf"{field}\s*\((.*?)\)\s*;", body, re.DOTALL)
                    numbers.append([float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?",
                                                                         found.group(1))] if found else [])
                tables[table] = numbers
            arcs[key + (occurrences[key],)] = tables
        pins[name] = (attributes, arcs)

    _, _, first, last = cells[0]
    for kind, name, group_first, group_last in liberty_groups(text, first, last):
        if kind == "pin":
            read_pin(name, group_first, group_last)
        elif kind == "bus":
            for _, member, member_first, member_last in liberty_groups(text, group_first, group_last):
                read_pin(member, member_first, member_last)
    return pins


TABLE_KINDS = (("delay", ("cell_rise", "cell_fall")), ("transition", ("rise_transition", "fall_transition")),
               ("constraint", ("rise_constraint", "fall_constraint")))


def arc_label(pin, key):
    related, arc_type, _, occurrence = key
    return f"{pin} from {related} {arc_type}" + (f" #{occurrence}" if occurrence > 1 else "")


def compare_views(level, corner, base, change):
    base_pins = read_view(base, level)
    change_pins = read_view(change, level)
    common = sorted(set(base_pins) & set(change_pins))
    added = sorted(set(change_pins) - set(base_pins))
    removed = sorted(set(base_pins) - set(change_pins))

    capacitance = []
    attributes = set()
    arcs_in_both = 0
    arcs_added = []
    arcs_removed = []
    indices = set()
    changed_arcs = set()
    by_pin = {}
    changes = {kind: [] for kind, _ in TABLE_KINDS}
    for pin in common:
        base_attributes, base_arcs = base_pins[pin]
        change_attributes, change_arcs = change_pins[pin]
        for key in set(base_attributes) | set(change_attributes):
            if base_attributes.get(key) == change_attributes.get(key):
                continue
            if key == "capacitance":
                capacitance.append((float(change_attributes[key]) - float(base_attributes[key]), pin))
            else:
                attributes.add(f"{pin} {key}")
        arcs_added += [arc_label(pin, key) for key in sorted(set(change_arcs) - set(base_arcs))]
        arcs_removed += [arc_label(pin, key) for key in sorted(set(base_arcs) - set(change_arcs))]
        for key in sorted(set(base_arcs) & set(change_arcs)):
            arcs_in_both += 1
            base_tables, change_tables = base_arcs[key], change_arcs[key]
            if set(base_tables) != set(change_tables):
                arcs_added.append(arc_label(pin, key) + " with other tables")
                continue
            for table in base_tables:
                old_index, new_index = base_tables[table][:2], change_tables[table][:2]
                old, new = base_tables[table][2], change_tables[table][2]
                if old_index != new_index:
                    indices.add(arc_label(pin, key))
                if len(old) != len(new):
                    raise InputError(f"{change}: {arc_label(pin, key)} {table} has {len(new)} values, {len(old)} in 1.4")
                differences = [after - before for before, after in zip(old, new) if after != before]
                if not differences:
                    continue
                step = max(differences, key=abs)
                changed_arcs.add((pin, key))
                if abs(step) > abs(by_pin.get(pin, 0.0)):
                    by_pin[pin] = step
                kind = next((name for name, tables in TABLE_KINDS if table in tables), table)
                changes.setdefault(kind, []).append((step, f"{table} of {arc_label(pin, key)}"))

    say(f"liberty {corner}: {len(common)} pins in both, {len(added)} added, {len(removed)} removed; {arcs_in_both} arcs "
        f"in both, {len(arcs_added)} added, {len(arcs_removed)} removed"
        + "".join(f"; {what}: {' '.join(names[:8])}" for what, names in
                  (("pins added", added), ("pins removed", removed), ("arcs added", arcs_added),
                   ("arcs removed", arcs_removed)) if names))
    worst = largest(capacitance)
    say(f"liberty {corner}: pin capacitance differs on {len(capacitance)} pins"
        + (f", by at most {signed(worst[0], 'fF')} ({worst[1]})" if worst else "")
        + (f"; other pin attributes differ: {' '.join(sorted(attributes)[:8])}" if attributes else ""))
    if indices:
        say(f"liberty {corner}: {len(indices)} arcs with other table indices, such as {sorted(indices)[0]}")
    pins_changed = sorted({pin for pin, _ in changed_arcs})
    say(f"liberty {corner}: {len(changed_arcs)} arcs with other values, on {len(pins_changed)} pins"
        + (f": {' '.join(pins_changed[:12])}{' ...' if len(pins_changed) > 12 else ''}" if pins_changed else ""))
    if by_pin:
        ranked = sorted(by_pin, key=lambda pin: -abs(by_pin[pin]))
        say(f"liberty {corner}: largest change by pin, {sum(abs(value) >= 1.0 for value in by_pin.values())} pins by 1 ps "
            f"or more and {sum(abs(value) >= 0.1 for value in by_pin.values())} by 0.1 ps or more: "
            + ", ".join(f"{pin} {signed(by_pin[pin], 'ps')}" for pin in ranked[:6]))
    for kind, found in changes.items():
        if found:
            worst = largest(found)
            say(f"liberty {corner}: {kind} values of {len(found)} tables differ, by at most {signed(worst[0], 'ps')} "
                f"({worst[1]})")


# Netlist, parasitics and constraints

def instances(path, level):
    with open(path) as source:
        text = source.read()
    body = re.search(rf"^module {re.escape(level)} \(.*?\);\n(.*?)^endmodule", text, re.MULTILINE | re.DOTALL).group(1)
    found = {}
    for statement in body.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] not in ("input", "output", "inout", "wire", "assign") and "(" in statement:
            found[words[1]] = " ".join(words)
    return found


def wires(path):
    with open(path) as source:
        return set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\S+?)\s*;", source.read(), re.MULTILINE))


def compare_netlist(level, base, change):
    base_ports, _, base_masters = read_netlist(base, level)
    change_ports, _, change_masters = read_netlist(change, level)
    masters = sorted(master for master in set(base_masters) | set(change_masters)
                     if base_masters[master] != change_masters[master])
    old, new = instances(base, level), instances(change, level)
    rewired = sorted(name for name in set(old) & set(new) if old[name] != new[name])
    base_wires, change_wires = wires(base), wires(change)
    say(f"netlist: ports {'the same' if base_ports == change_ports else 'differ'}; {len(set(old) & set(new))} instances "
        f"in both, {len(set(new) - set(old))} added, {len(set(old) - set(new))} removed, "
        f"{len(masters)} masters with another count; {len(rewired)} instances with other connections"
        + (f": {' '.join(rewired[:14])}{' ...' if len(rewired) > 14 else ''}" if rewired else "")
        + f"; {len(change_wires - base_wires)} wires added, {len(base_wires - change_wires)} removed")


def net_capacitances(path):
    names = {}
    nets = {}
    unit = None
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET "):
                _, name, total = line.split()
                nets[names.get(name, name)] = float(total)
            elif line.startswith("*") and line[1:2].isdigit() and not nets:
                index, name = line.split(maxsplit=1)
                names[index] = name.strip()
            elif line.startswith("*C_UNIT"):
                unit = " ".join(line.split()[1:])
    if unit is None or not nets:
        raise InputError(f"{path}: no capacitance unit or no nets")
    return nets, unit


def compare_spef(base, change):
    old, unit = net_capacitances(base)
    new, change_unit = net_capacitances(change)
    if unit != change_unit:
        raise InputError(f"{change}: capacitance unit {change_unit}, {unit} in 1.4")
    scale = {"1 PF": 1000.0, "1 FF": 1.0}.get(unit.upper(), None)
    if scale is None:
        raise InputError(f"{base}: unknown capacitance unit {unit}")
    common = set(old) & set(new)
    changed = [((new[name] - old[name]) * scale, name) for name in common if new[name] != old[name]]
    worst = largest(changed)
    say(f"spef: {len(common)} nets in both, {len(set(new) - set(old))} added, {len(set(old) - set(new))} removed; "
        f"total capacitance differs on {len(changed)} nets, {sum(abs(value) >= 0.1 for value, _ in changed)} of them by "
        f"0.1 fF or more"
        + (f", by at most {signed(worst[0], 'fF')} ({worst[1]})" if worst else "")
        + (f"; added: {' '.join(sorted(set(new) - set(old))[:12])}" if set(new) - set(old) else ""))


def changed_lines(old, new):
    removed, added = [], []
    for line in difflib.unified_diff(old, new, lineterm="", n=0):
        if line.startswith("-") and not line.startswith("---"):
            removed.append(line[1:])
        elif line.startswith("+") and not line.startswith("+++"):
            added.append(line[1:])
    return removed, added


def compare_text(label, base, change, keep=None):
    with open(base) as source:
        old = [line.rstrip("\n") for line in source if keep is None or keep(line)]
    with open(change) as source:
        new = [line.rstrip("\n") for line in source if keep is None or keep(line)]
    removed, added = changed_lines(old, new)
    say(f"{label}: {len(removed)} lines only in 1.4, {len(added)} only in revision 2")
    for side, lines in (("1.4", removed), ("revision 2", added)):
        for line in lines[:6]:
            say(f"{label}: {side}: {line[:160]}")


# A port budget names the register that it counts from, which the timer picks afresh on each
# database, so the constraints are compared with those names taken out and the names apart
REFERENCE = re.compile(r" -reference_pin \[get_pins (\{[^}]*\}|\S+)\]")


def compare_sdc(label, base, change):
    texts = []
    for path in (base, change):
        with open(path) as source:
            lines = [line.rstrip("\n") for line in source]
        references = collections.Counter(match.strip("{}") for line in lines for match in REFERENCE.findall(line))
        texts.append(([REFERENCE.sub(" -reference_pin REGISTER", line) for line in lines], references))
    (old, old_references), (new, new_references) = texts
    removed, added = changed_lines(old, new)
    say(f"{label}: {len(old)} lines in 1.4, {len(new)} in revision 2; with the reference registers taken out, "
        f"{len(removed)} lines only in 1.4 and {len(added)} only in revision 2")
    for side, lines in (("1.4", removed), ("revision 2", added)):
        for line in lines[:6]:
            say(f"{label}: {side}: {line[:160]}")
    if old_references != new_references:
        say(f"{label}: reference registers in 1.4: "
            + ", ".join(f"{pin} ({count} lines)" for pin, count in sorted(old_references.items())))
        say(f"{label}: reference registers in revision 2: "
            + ", ".join(f"{pin} ({count} lines)" for pin, count in sorted(new_references.items())))


# Layout: shapes of each layer and placements of each cell, as the base digest counts them

def compare_gds(base, change):
    old, new = read_gds(base), read_gds(change)
    for key in ("dbu", "top_cells", "cells"):
        if old[key] != new[key]:
            say(f"gds: {key} {old[key]} in 1.4, {new[key]} in revision 2")
    layers = sorted(set(old["layers"]) | set(new["layers"]), key=lambda name: [int(part) for part in name.split("/")])
    same = []
    for layer in layers:
        before, after = old["layers"].get(layer), new["layers"].get(layer)
        if before == after:
            same.append(layer)
        else:
            count = lambda entry: entry["shapes"] if entry else 0
            say(f"gds: layer {layer} differs, {count(before)} shapes in 1.4, {count(after)} in revision 2 "
                f"({count(after) - count(before):+d})")
    say(f"gds: {len(same)} layers the same: {' '.join(same)}")
    old_cells, new_cells = old["hierarchy"]["placements"], new["hierarchy"]["placements"]
    for parent in sorted(set(old_cells) | set(new_cells)):
        before, after = old_cells.get(parent, {}), new_cells.get(parent, {})
        for child in sorted(set(before) | set(after)):
            if before.get(child) != after.get(child):
                count = lambda entry: entry["count"] if entry else 0
                say(f"gds: placements of {child} in {parent} differ, {count(before.get(child))} in 1.4, "
                    f"{count(after.get(child))} in revision 2 ({count(after.get(child)) - count(before.get(child)):+d})")


def main():
    parser = argparse.ArgumentParser(description="A level's hand-off folder against the base's")
    parser.add_argument("level")
    parser.add_argument("base")
    parser.add_argument("change")
    parser.add_argument("--corners", nargs="+", default=["ss", "tt", "ff"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    arguments = parser.parse_args()
    level = arguments.level

    try:
        old, new = checksums(arguments.base), checksums(arguments.change)
        names = sorted(set(old) | set(new))
        same = [name for name in names if old.get(name) == new.get(name)]
        differ = [name for name in names if name not in same]
        say(f"files: {arguments.change} against {arguments.base}, {len(names)} files, {len(differ)} differ: "
            f"{' '.join(differ) or 'none'}; the same: {' '.join(same) or 'none'}")
        for name in differ:
            if name not in old or name not in new:
                say(f"files: {name} only in {'revision 2' if name in new else '1.4'}")
        base = lambda name: os.path.join(arguments.base, name)
        change = lambda name: os.path.join(arguments.change, name)

        if f"{level}.lef" in differ:
            compare_lef(level, base(f"{level}.lef"), change(f"{level}.lef"))
        for corner in arguments.corners:
            name = f"{level}_{corner}.lib"
            if name in differ:
                compare_views(level, corner, base(name), change(name))
        if f"{level}.v" in differ:
            compare_netlist(level, base(f"{level}.v"), change(f"{level}.v"))
        if f"{level}.spef" in differ:
            compare_spef(base(f"{level}.spef"), change(f"{level}.spef"))
        for mode in arguments.modes:
            name = f"{level}.{mode}.sdc"
            if name in differ:
                compare_sdc(f"sdc {mode}", base(name), change(name))

        # The rule check's log also names the database that it read, so only its findings count
        if f"{level}.rules.log" in differ:
            compare_text("rules", base(f"{level}.rules.log"), change(f"{level}.rules.log"),
                         lambda line: re.match(r"^(padding|m7|clock|rule check):", line))
        if f"{level}.route_drc.rpt" in differ:
            compare_text("route drc", base(f"{level}.route_drc.rpt"), change(f"{level}.route_drc.rpt"))
        if f"{level}.gds" in differ:
            compare_gds(base(f"{level}.gds"), change(f"{level}.gds"))
    except (InputError, OSError, ValueError, AttributeError) as error:
        print(f"differences: ERROR: {error}")
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
