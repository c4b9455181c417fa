# Usage: bound_view.py MODEL ARCS OUT EARLY LATE MARGIN
#
# Writes a block's timing view from the model writer's Liberty (MODEL) and the derated arc figures of
# the same session (ARCS, from flow/lib/timing_view.tcl). Each setup and hold arc becomes a table over
# clock and data slew of the worst derated figure through its port, plus MARGIN. Each output gets a
# late and an early arc over clock slew and load, divided by the LATE and EARLY derates that the level
# above applies to the block's arcs, so that it arrives at the block's derated figures, widened by
# MARGIN. A timer takes the later of the two arcs for setup and the earlier for hold. The model's
# transition tables stay.

import re
import sys


def matching_brace(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position
    raise ValueError(f"unbalanced group at offset {start}")


def groups(text, pattern):
    found = []
    for match in re.finditer(pattern, text):
        opening = text.index("{", match.end() - 1)
        found.append((match, opening, matching_brace(text, opening)))
    return found


def read_figures(path):
    with open(path) as source:
        header = source.readline()
        lines = source.read().splitlines()
    return read_figures_text(header, lines, path)


def read_figures_text(header, lines, path):
    figures = {}
    header = header.split()
    names = ("corner", "clock_slews", "data_slews", "loads")
    axes = {}
    key = None
    for word in header:
        if word in names:
            key = word
            axes[key] = []
        elif key:
            axes[key].append(word)
    if set(axes) != set(names) or any(not axes[name] for name in names):
        raise ValueError(f"{path}: no corner, slew and load line")
    axes = {name: [float(value) for value in axes[name]] for name in names[1:]}
    for line in lines:
        fields = line.split()
        if len(fields) != 8 or fields[0] not in ("input", "output") or fields[2] not in ("max", "min") \
                or fields[3] not in ("rise", "fall"):
            raise ValueError(f"{path}: unparsed line {line.strip()}")
        direction, port, side, edge, clock = fields[:5]
        first, second, value = (float(field) for field in fields[5:])
        entry = figures.setdefault((port, side, edge), {"direction": direction, "clock": clock, "values": {}})
        if entry["clock"] != clock or entry["direction"] != direction:
            raise ValueError(f"{path}: {port} {side} {edge} with two clocks or directions")
        entry["values"][(first, second)] = value
    if not figures:
        raise ValueError(f"{path}: no arc figures")
    return axes, figures


def table(entry, first_axis, second_axis, transform, port):
    rows = []
    for first in first_axis:
        row = []
        for second in second_axis:
            if (first, second) not in entry["values"]:
                raise ValueError(f"{port}: no figure at {first:g}, {second:g}")
            row.append(transform(entry["values"][(first, second)]))
        rows.append(row)
    return rows


def write_table(name, template, first_axis, second_axis, rows):
    index_1 = ", ".join(f"{value:g}" for value in first_axis)
    index_2 = ", ".join(f"{value:g}" for value in second_axis)
    values = ", \\\n".join('"' + ", ".join(f"{value:.5f}" for value in row) + '"' for row in rows)
    return (f"{name}({template}) {{\n          index_1(\"{index_1}\");\n          index_2(\"{index_2}\");\n"
            f"          values({values});\n        }}")


def replace_table(body, name, text):
    found = re.search(name + r"\(\w+\) \{", body)
    if not found:
        raise ValueError(f"no {name} table")
    opening = body.index("{", found.start())
    return body[:found.start()] + text + body[matching_brace(body, opening) + 1:]


TEMPLATES = """
  lu_table_template(view_constraint) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("CLOCK");
    index_2("DATA");
  }
  lu_table_template(view_delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("CLOCK");
    index_2("LOAD");
  }
"""


def main():
    model, arcs, out = sys.argv[1:4]
    early, late, margin = (float(value) for value in sys.argv[4:7])
    axes, figures = read_figures(arcs)

    # The session timed its first table point again at the end, and must have found the same figures
    with open(arcs) as source, open(arcs + ".again") as again:
        header = source.readline()
        again_lines = again.read().splitlines()
    _, repeated = read_figures_text(header, again_lines, arcs + ".again")
    for key, entry in repeated.items():
        for point, value in entry["values"].items():
            first = figures.get(key, {}).get("values", {}).get(point)
            if first is None or abs(first - value) > 0.01:
                raise ValueError(f"{key[0]} {key[1]} {key[2]} at {point}: {first} first, {value} when timed again")
    if not repeated:
        raise ValueError(f"{arcs}.again: no figures")
    clock_slews, data_slews, loads = axes["clock_slews"], axes["data_slews"], axes["loads"]
    with open(model) as source:
        text = source.read()

    used = set()
    spread = {"setup": [], "hold": [], "late": [], "early": []}
    pieces = []
    cursor = 0
    for match, opening, closing in groups(text, r'pin\("([^"]+)"\) \{'):
        port = match.group(1)
        pin = text[opening:closing + 1]
        for timing, timing_open, timing_close in reversed(groups(pin, r"timing\(\) \{")):
            body = pin[timing_open:timing_close + 1]
            kind = re.search(r"timing_type : (\w+);", body).group(1)
            if kind in ("max_clock_tree_path", "min_clock_tree_path"):
                continue
            related = re.search(r'related_pin : "([^"]+)";', body)
            if not related:
                raise ValueError(f"{port}: {kind} arc without a related pin")
            sides = {"setup_rising": ["max"], "hold_rising": ["min"], "rising_edge": ["max", "min"]}.get(kind)
            if sides is None:
                raise ValueError(f"{port}: arc of unexpected type {kind}")
            entries = {}
            for side in sides:
                for edge in ("rise", "fall"):
                    key = (port, side, edge)
                    if key not in figures:
                        raise ValueError(f"{port}: {kind} arc without a {side} {edge} figure")
                    if figures[key]["clock"] != related.group(1):
                        raise ValueError(f"{port}: {kind} arc related to {related.group(1)}, figure clocked by "
                                         f"{figures[key]['clock']}")
                    entries[(side, edge)] = figures[key]
                    used.add(key)
            if kind in ("setup_rising", "hold_rising"):
                check = "setup" if kind == "setup_rising" else "hold"
                side = sides[0]
                for edge in ("rise", "fall"):
                    rows = table(entries[(side, edge)], clock_slews, data_slews, lambda value: value + margin, port)
                    body = replace_table(body, f"{edge}_constraint",
                                         write_table(f"{edge}_constraint", "view_constraint", clock_slews, data_slews, rows))
                    spread[check].append((max(map(max, rows)) - min(map(min, rows)), port))
                replacement = body
            else:
                # The level above looks the tables up at its own load plus the pin's capacitance
                capacitance = re.search(r"\n\s*capacitance : ([0-9.]+);", pin)
                if not capacitance:
                    raise ValueError(f"{port}: output without a capacitance")
                totals = [load + float(capacitance.group(1)) for load in loads]
                arcs = []
                for side, derate, widen, name in (("max", late, margin, "late"), ("min", early, -margin, "early")):
                    arc = body
                    for edge in ("rise", "fall"):
                        rows = table(entries[(side, edge)], clock_slews, loads,
                                     lambda value: (value + widen) / derate, port)
                        arc = replace_table(arc, f"cell_{edge}",
                                            write_table(f"cell_{edge}", "view_delay", clock_slews, totals, rows))
                        spread[name].append((max(map(max, rows)) - min(map(min, rows)), port))
                    arcs.append(arc)
                for edge in ("rise", "fall"):
                    late_rows = table(entries[("max", edge)], clock_slews, loads, lambda value: value / late, port)
                    early_rows = table(entries[("min", edge)], clock_slews, loads, lambda value: value / early, port)
                    if any(low > high for low_row, high_row in zip(early_rows, late_rows)
                           for low, high in zip(low_row, high_row)):
                        raise ValueError(f"{port}: early {edge} arc later than the late one")
                replacement = arcs[0] + "\n      timing() " + arcs[1]
            pin = pin[:timing_open] + replacement + pin[timing_close + 1:]
        pieces.append(text[cursor:opening])
        pieces.append(pin)
        cursor = closing + 1
    pieces.append(text[cursor:])

    unused = sorted(set(figures) - used)
    if unused:
        raise ValueError(f"{len(unused)} figures without an arc in the model: "
                         + " ".join(f"{port} {side} {edge}" for port, side, edge in unused[:8]))
    result = "".join(pieces)
    first_template = result.index("  lu_table_template(")
    templates = TEMPLATES.replace("CLOCK", ", ".join(f"{value:g}" for value in clock_slews)) \
        .replace("DATA", ", ".join(f"{value:g}" for value in data_slews)) \
        .replace("LOAD", ", ".join(f"{value:g}" for value in loads))
    result = result[:first_template] + templates.lstrip("\n") + result[first_template:]
    with open(out, "w") as target:
        target.write(result)
    counts = ", ".join(f"{len(spread[kind])} {kind}" for kind in spread)
    print(f"bound view: {out}, margin {margin:g} ps, {counts} tables over clock slews "
          f"{' '.join(f'{value:g}' for value in clock_slews)} ps, data slews {' '.join(f'{value:g}' for value in data_slews)} ps "
          f"and loads {' '.join(f'{value:g}' for value in loads)} fF")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        print(f"bound view: {error}")
        sys.exit(1)
