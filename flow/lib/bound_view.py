# Usage: bound_view.py MODEL ARCS OUT EARLY LATE MARGIN [BUDGET BUDGET_OUT BUDGET_MARGIN]
#
# Writes a block's timing view from the model writer's Liberty (MODEL) and the derated arc figures of
# the router's timer (ARCS, from flow/lib/view_arcs.tcl). Each setup and hold arc becomes a table over
# clock and data slew of the worst derated figure through its port, plus MARGIN. Each output gets a
# late and an early arc over clock slew and load, divided by the LATE and EARLY derates that the level
# above applies to the block's arcs, so that it arrives at the block's derated figures, widened by
# MARGIN. A timer takes the later of the two arcs for setup and the earlier for hold. The model's
# transition tables stay. With BUDGET, the slacks of flow/lib/view_budget.tcl, a budget view goes to
# BUDGET_OUT as well, in which every arc lies BUDGET_MARGIN ps inside where the block's budgets put it,
# or where the block as built puts it if that is worse.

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


def read_budget(path):
    """Where the block's budgets put each port's arc, from the slacks under the budgets: the latest
    setup or output and the earliest hold or output that they allow, counted as the arcs count"""
    edges = {}
    with open(path) as source:
        if not source.readline().startswith("corner "):
            raise ValueError(f"{path}: no corner line")
        for line in source:
            fields = line.split()
            if len(fields) != 9 or fields[0] not in ("input", "output") or fields[2] not in ("max", "min") \
                    or fields[3] not in ("rise", "fall"):
                raise ValueError(f"{path}: unparsed line {line.strip()}")
            direction, port, side, edge = fields[:4]
            slack, slack_without, arrival, clock, period = (float(field) for field in fields[4:])
            uncertainty = slack_without - slack
            at_pin = arrival - clock
            if direction == "input" and side == "max":
                value = period - uncertainty - at_pin
            elif direction == "input":
                value = at_pin - uncertainty
            elif side == "max":
                value = at_pin + slack
            else:
                value = at_pin - slack
            edges[(port, side, edge)] = value
    if not edges:
        raise ValueError(f"{path}: no slacks")
    return edges


def write_view(text, axes, figures, early, late, margin, edges=None, inside=0.0):
    """The view's Liberty text. With edges, every arc lies where the block's budgets put it, less
    inside ps, or where the block as built puts it if that is worse, so that the block reads as its
    budgets promise rather than as built."""
    clock_slews, data_slews, loads = axes["clock_slews"], axes["data_slews"], axes["loads"]

    def edge_of(port, side, kind):
        if edges is None:
            return None
        if (port, side, kind) not in edges:
            raise ValueError(f"{port}: no {side} {kind} figure under the budgets")
        return edges[(port, side, kind)]

    def later(value, bound, widen):
        return value + widen if bound is None else max(value + widen, bound + widen + inside)

    def earlier(value, bound, widen):
        return value - widen if bound is None else min(value - widen, bound - widen - inside)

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
                    bound = edge_of(port, side, edge)
                    rows = table(entries[(side, edge)], clock_slews, data_slews,
                                 lambda value: later(value, bound, margin), port)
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
                late_rows = {}
                early_rows = {}
                for side, derate, name, kept in (("max", late, "late", late_rows), ("min", early, "early", early_rows)):
                    arc = body
                    for edge in ("rise", "fall"):
                        bound = edge_of(port, side, edge)
                        if side == "max":
                            rows = table(entries[(side, edge)], clock_slews, loads,
                                         lambda value: later(value, bound, margin) / derate, port)
                        else:
                            rows = table(entries[(side, edge)], clock_slews, loads,
                                         lambda value: earlier(value, bound, margin) / derate, port)
                        kept[edge] = rows
                        arc = replace_table(arc, f"cell_{edge}",
                                            write_table(f"cell_{edge}", "view_delay", clock_slews, totals, rows))
                        spread[name].append((max(map(max, rows)) - min(map(min, rows)), port))
                    arcs.append(arc)
                for edge in ("rise", "fall"):
                    if any(low > high for low_row, high_row in zip(early_rows[edge], late_rows[edge])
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
    return result[:first_template] + templates.lstrip("\n") + result[first_template:], spread


def main():
    model, arcs, out = sys.argv[1:4]
    early, late, margin = (float(value) for value in sys.argv[4:7])
    budget = sys.argv[7:10]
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
    with open(model) as source:
        text = source.read()

    view, spread = write_view(text, axes, figures, early, late, margin)
    with open(out, "w") as target:
        target.write(view)
    counts = ", ".join(f"{len(spread[kind])} {kind}" for kind in spread)
    print(f"bound view: {out}, margin {margin:g} ps, {counts} tables over clock slews "
          f"{' '.join(f'{value:g}' for value in axes['clock_slews'])} ps, data slews "
          f"{' '.join(f'{value:g}' for value in axes['data_slews'])} ps and loads "
          f"{' '.join(f'{value:g}' for value in axes['loads'])} fF")

    if budget:
        if len(budget) != 3:
            raise ValueError("a budget view needs the slacks, an output file and a margin")
        edges = read_budget(budget[0])
        budget_view, _ = write_view(text, axes, figures, early, late, margin, edges, float(budget[2]))
        with open(budget[1], "w") as target:
            target.write(budget_view)
        print(f"budget view: {budget[1]}, every arc where the budgets put it and {budget[2]} ps inside, "
              f"or where the block puts it if later, {len(edges)} figures")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, AttributeError) as error:
        print(f"bound view: {error}")
        sys.exit(1)
