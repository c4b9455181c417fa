# Usage: readback_files.py LEVEL FOLDER WORK [CORNER ...], with READBACK_MACROS naming the SRAMs that have no layout

import collections
import os
import re
import sys

import klayout.db as db

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
MISSES = []


def report(line):
    print(f"readback {line}")


def miss(what, text):
    MISSES.append(what)
    print(f"MISS {what}: {text}")


def bits(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlist(path, level):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^module {re.escape(level)} \((.*?)\);\n(.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"{path} has no module {level}")
    body = match.group(2)

    # Ports as declared, one bit each
    ports = {}
    declarations = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", body,
                                                re.MULTILINE):
        width = (int(msb), int(lsb)) if msb else None
        declarations.append((direction, width, name))
        for bit in bits(name, width):
            ports[bit] = direction
    header = [name.strip() for name in match.group(1).split(",")]
    if sorted(header) != sorted(name for _, _, name in declarations):
        raise ValueError(f"{path}: the port list of {level} and its declarations differ")

    # Instances by master
    masters = collections.Counter()
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.MULTILINE):
        if master not in KEYWORDS:
            masters[master] += 1
    return ports, declarations, masters


def read_lef(path, level):
    with open(path) as source:
        text = source.read()
    match = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}", text, re.MULTILINE | re.DOTALL)
    if not match:
        raise ValueError(f"{path} has no macro {level}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
    if not size:
        raise ValueError(f"{path}: {level} has no size")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", body, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin)
        use = re.search(r"USE\s+(\S+)\s*;", pin)
        rects = [tuple(float(value) for value in rect)
                 for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin)]
        pins[name] = (direction.group(1).lower() if direction else None, use.group(1) if use else "SIGNAL", rects)
    section = re.search(r"^  OBS\n(.*?)^  END\n", body, re.MULTILINE | re.DOTALL)
    obstructions = [tuple(float(value) for value in rect)
                    for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", section.group(1))] if section else []
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


# Groups (kind, name, first, last) directly inside text[start:end]
def liberty_groups(text, start, end):
    groups = []
    position = start
    pattern = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return groups
        depth = 1
        index = match.end()
        while depth:
            brace = re.compile(r"[{}]").search(text, index, end)
            if not brace:
                raise ValueError(f"unbalanced braces after {match.group(1)}({match.group(2)})")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        groups.append((match.group(1), match.group(2), match.end(), index - 1))
        position = index


def read_liberty(path, level):
    with open(path) as source:
        text = source.read()
    library = liberty_groups(text, 0, len(text))
    if len(library) != 1 or library[0][0] != "library":
        raise ValueError(f"{path}: not one library group")
    _, library_name, first, last = library[0]
    attributes = dict(re.findall(r"^\s*(nom_\w+)\s*:\s*(\S+?)\s*;", text[first:last], re.MULTILINE))
    cells = [group for group in liberty_groups(text, first, last) if group[0] == "cell"]
    if [group[1] for group in cells] != [level]:
        raise ValueError(f"{path}: cells {[group[1] for group in cells]}, not {level} alone")
    _, _, first, last = cells[0]
    pins = {}

    def read_pin(name, pin_first, pin_last):
        body = text[pin_first:pin_last]
        direction = re.search(r"^\s*direction\s*:\s*(\w+)\s*;", body, re.MULTILINE)
        arcs = []
        for kind, _, arc_first, arc_last in liberty_groups(text, pin_first, pin_last):
            if kind != "timing":
                continue
            arc = text[arc_first:arc_last]
            related = re.search(r'related_pin\s*:\s*"([^"]*)"', arc)
            arc_type = re.search(r"timing_type\s*:\s*(\w+)", arc)
            values = [float(value) for table in re.findall(r"cell_(?:rise|fall)\s*\([^)]*\)\s*\{(.*?)\}", arc, re.DOTALL)
                      for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", re.search(r"values\s*\((.*)\)", table,
                                                                                          re.DOTALL).group(1))]
            arcs.append((related.group(1) if related else None, arc_type.group(1) if arc_type else "combinational",
                         max(values) if values else None))
        pins[name] = (direction.group(1) if direction else None, arcs, "clock : true" in body)

    for kind, name, group_first, group_last in liberty_groups(text, first, last):
        if kind == "pin":
            read_pin(name, group_first, group_last)
        elif kind == "bus":
            members = [group for group in liberty_groups(text, group_first, group_last) if group[0] == "pin"]
            if not members:
                raise ValueError(f"{path}: bus {name} lists no pins")
            for _, member, member_first, member_last in members:
                read_pin(member, member_first, member_last)
    return library_name, attributes, pins


def check_netlist(level, path):
    ports, declarations, masters = read_netlist(path, level)
    report(f"netlist: {os.path.basename(path)} module {level}, {len(ports)} port bits in {len(declarations)} ports, "
           f"{sum(masters.values())} instances of {len(masters)} masters")
    if not masters:
        miss("netlist", f"{level} has no instances")
    return ports, declarations, masters


def check_lef(level, path, ports):
    (width, height), pins, obstructions = read_lef(path, level)
    signal = {name: pin for name, pin in pins.items() if pin[1] not in ("POWER", "GROUND")}
    supply = sorted(name for name in pins if name not in signal)
    missing = sorted(set(ports) - set(signal))
    extra = sorted(set(signal) - set(ports))
    turned = sorted(name for name in set(ports) & set(signal) if signal[name][0] != ports[name])
    bare = sorted(name for name, pin in pins.items() if not pin[2])
    outside = sorted(name for name, pin in signal.items()
                     if any(x0 < 0 or y0 < 0 or x1 > width or y1 > height for x0, y0, x1, y1 in pin[2]))
    for what, names in (("pins missing", missing), ("pins not in the netlist", extra), ("pins of another direction", turned),
                        ("pins without a shape", bare), ("signal pins outside the outline", outside)):
        if names:
            miss("lef", f"{len(names)} {what}: {' '.join(names[:10])}")
    if not obstructions:
        miss("lef", "no obstructions")

    # Supply rails and obstructions may reach half a rail past the outline, as the layout does
    rects = [(0.0, 0.0, width, height)] + obstructions + [rect for pin in pins.values() for rect in pin[2]]
    extent = tuple(function(rect[index] for rect in rects) for function, index in ((min, 0), (min, 1), (max, 2), (max, 3)))
    report(f"lef: {os.path.basename(path)} macro {level} {width} x {height} um, shapes within ({extent[0]} {extent[1]}) to "
           f"({extent[2]} {extent[3]}) um, {len(signal)} signal pins against {len(ports)} netlist ports ({len(missing)} "
           f"missing, {len(extra)} extra, {len(turned)} turned), supplies {' '.join(supply) or 'none'}, "
           f"{len(obstructions)} obstruction rectangles")
    return extent


def check_liberty(level, folder, corners, ports):
    clock_to_output = {}
    nominal = {}
    for corner in corners:
        path = os.path.join(folder, f"{level}_{corner}.lib")
        library, attributes, pins = read_liberty(path, level)
        if library != f"{level}_{corner}":
            miss(f"liberty {corner}", f"library {library}, not {level}_{corner}")
        missing = sorted(set(ports) - set(pins))
        extra = sorted(set(pins) - set(ports))
        turned = sorted(name for name in set(ports) & set(pins) if pins[name][0] != ports[name])
        unknown = sorted({related for name, pin in pins.items() for related, _, _ in pin[1]
                          if related is not None and related not in pins})
        unrelated = sorted(name for name, pin in pins.items()
                           for related, kind, _ in pin[1] if related is None and "clock_tree_path" not in kind)
        for what, names in (("pins missing", missing), ("pins not in the netlist", extra),
                            ("pins of another direction", turned), ("arcs related to unknown pins", unknown),
                            ("arcs without a related pin", unrelated)):
            if names:
                miss(f"liberty {corner}", f"{len(names)} {what}: {' '.join(names[:10])}")
        clocks = sorted(name for name, pin in pins.items() if pin[2])
        without = sorted(name for name, pin in pins.items() if not pin[1] and not pin[2])
        kinds = collections.Counter(kind for pin in pins.values() for _, kind, _ in pin[1])
        clock_to_output[corner] = {name: max(value for _, kind, value in pin[1] if kind.endswith("_edge"))
                                   for name, pin in pins.items()
                                   if any(kind.endswith("_edge") and value is not None for _, kind, value in pin[1])}
        nominal[corner] = (float(attributes.get("nom_voltage", "nan")), float(attributes.get("nom_temperature", "nan")))
        report(f"liberty {corner}: {os.path.basename(path)} cell {level}, {len(pins)} pins ({len(missing)} missing, "
               f"{len(extra)} extra, {len(turned)} turned), clocks {' '.join(clocks) or 'none'}, "
               f"{nominal[corner][0]} V {nominal[corner][1]} C, arcs "
               + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
               + f"; {len(without)} pins without arcs: {' '.join(without[:12])}{' ...' if len(without) > 12 else ''}")

    # A corner written with another corner loaded took that corner's clock to output
    order = [corner for corner in ("ss", "tt", "ff") if corner in corners]
    for slow, fast in zip(order, order[1:]):
        common = sorted(set(clock_to_output[slow]) & set(clock_to_output[fast]))
        inverted = [name for name in common if clock_to_output[fast][name] >= clock_to_output[slow][name]]
        if not common:
            miss("liberty corners", f"no clock to output arcs to compare between {slow} and {fast}")
        elif inverted:
            miss("liberty corners", f"{len(inverted)} outputs no faster at {fast} than at {slow}: {' '.join(inverted[:10])}")
        else:
            worst = max(common, key=lambda name: clock_to_output[fast][name] / clock_to_output[slow][name])
            report(f"liberty corners: clock to output of all {len(common)} outputs faster at {fast} than at {slow}, "
                   f"closest {worst} {clock_to_output[fast][worst]:.1f} ps against {clock_to_output[slow][worst]:.1f} ps")
        if not nominal[fast][0] > nominal[slow][0]:
            miss("liberty corners", f"{fast} at {nominal[fast][0]} V is not above {slow} at {nominal[slow][0]} V")


def check_gds(level, path, extent, masters, without_layout):
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        miss("gds", f"top cells {' '.join(tops)}, not {level} alone")
        return
    top = layout.top_cell()
    box = top.dbbox()
    shapes = 0
    layers = set()
    for layer in layout.layer_indexes():
        count = top.shapes(layer).size()
        if count:
            shapes += count
            info = layout.get_info(layer)
            layers.add(f"{info.layer}/{info.datatype}")
    if box.empty() or not shapes:
        miss("gds", f"{level} is empty")
        return

    # Every netlist instance is placed once in the top cell under its master's name
    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
    wrong = sorted(f"{master} {placed.get(master, 0)}/{count}" for master, count in masters.items()
                   if placed.get(master, 0) != count)
    empty = sorted(master for master in masters if layout.cell(master) is not None and layout.cell(master).is_empty())
    unexpected = [master for master in empty if master not in without_layout]
    if unexpected:
        miss("gds", f"{len(unexpected)} masters without layout: {' '.join(unexpected[:10])}")
    if wrong:
        miss("gds", f"{len(wrong)} masters placed otherwise than in the netlist (placed/netlist): {' '.join(wrong[:10])}")

    # The extent of the abstract's outline, pins and obstructions
    if max(abs(value - bound) for value, bound in zip((box.left, box.bottom, box.right, box.top), extent)) > 0.001:
        miss("gds", f"extent ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um is not the abstract's "
                    f"({extent[0]} {extent[1]}) to ({extent[2]} {extent[3]})")
    report(f"gds: {os.path.basename(path)} top cell {level}, {layout.cells()} cells, {shapes} shapes of its own on "
           f"{len(layers)} layers, extent ({box.left:.3f} {box.bottom:.3f}) to ({box.right:.3f} {box.top:.3f}) um; "
           f"{sum(masters.values())} netlist instances of {len(masters)} masters, {len(wrong)} masters placed otherwise; "
           f"empty masters, as the SRAMs have no layout: {' '.join(empty) or 'none'}")


def check_spef(level, path):
    design = None
    nets = 0
    ends = 0
    names = 0
    units = {}
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split('"')[1]
            elif line.startswith(("*T_UNIT", "*C_UNIT", "*R_UNIT")):
                units[line.split()[0][1:]] = " ".join(line.split()[1:])
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*D_NET "):
                section = "nets"
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif section == "names" and line.startswith("*"):
                names += 1
    if design != level:
        miss("spef", f"design {design}, not {level}")
    if not nets or nets != ends:
        miss("spef", f"{nets} nets and {ends} ends")
    report(f"spef: {os.path.basename(path)} design {design}, one extraction corner, {nets} nets each with its end, "
           f"{names} names, units {' '.join(f'{key} {value}' for key, value in sorted(units.items()))}")


def check_reports(level, folder):
    path = os.path.join(folder, f"{level}.rules.log")
    with open(path) as source:
        lines = [line.rstrip("\n") for line in source]
    verdict = [line for line in lines if line.startswith("rule check:")]
    if verdict != ["rule check: passed"]:
        miss("rules", f"{os.path.basename(path)} verdict {verdict or 'missing'}")
    for line in lines:
        if re.match(r"^(padding|m7|clock|rule check):", line):
            report(f"rules: {line}")
    path = os.path.join(folder, f"{level}.route_drc.rpt")
    with open(path) as source:
        text = source.read()
    violations = len(re.findall(r"^violation type:", text, re.MULTILINE))
    if violations or text.strip():
        miss("route drc", f"{os.path.basename(path)} lists {violations} violations")
    report(f"route drc: {os.path.basename(path)} lists {violations} violations")


def write_wrapper(level, declarations, path):
    lines = [f"module readback_{level} ({', '.join(name for _, _, name in declarations)});"]
    for direction, width, name in declarations:
        lines.append(f"  {direction} {'[%d:%d] ' % width if width else ''}{name};")
    lines.append(f"  {level} u_view ({', '.join(f'.{name}({name})' for _, _, name in declarations)});")
    lines.append("endmodule")
    with open(path, "w") as wrapper:
        wrapper.write("\n".join(lines) + "\n")


# The function mode's constraints as the timing views were written, without the driving cells, and
# with the port delays counted from the clock edge at the port, since a view has no register pin to
# refer to. On the views they go as the level above applies them: the derate of every cell and wire
# stays, and that of the level's own SRAMs, which lie inside the view, goes.
def write_constraints(level, folder, work):
    with open(os.path.join(folder, f"{level}.func.sdc")) as source:
        lines = [re.sub(r" -reference_pin \[get_pins (\{[^}]*\}|\S+)\]", "", line) for line in source
                 if "set_driving_cell" not in line]
    with open(os.path.join(work, "ports.flat.sdc"), "w") as flat:
        flat.writelines(lines)
    with open(os.path.join(work, "ports.view.sdc"), "w") as view:
        view.writelines(line for line in lines if not ("set_timing_derate" in line and "get_lib_cells" in line))


def attempt(what, check):
    try:
        return check()
    except (OSError, ValueError, AttributeError, RuntimeError) as error:
        miss(what, str(error))
        return None


def main():
    level, folder, work = sys.argv[1:4]
    corners = sys.argv[4:] or ["ss", "tt", "ff"]
    without_layout = os.environ.get("READBACK_MACROS", "").split()
    path = os.path.join(folder, level)

    netlist = attempt("netlist", lambda: check_netlist(level, path + ".v"))
    extent = None
    if netlist:
        ports, declarations, masters = netlist
        write_wrapper(level, declarations, os.path.join(work, "wrapper.v"))
        extent = attempt("lef", lambda: check_lef(level, path + ".lef", ports))
        attempt("liberty", lambda: check_liberty(level, folder, corners, ports))
    if netlist and extent:
        attempt("gds", lambda: check_gds(level, path + ".gds", extent, masters, without_layout))
    else:
        miss("gds", "not compared, since the netlist or the abstract was not read")
    attempt("spef", lambda: check_spef(level, path + ".spef"))
    attempt("reports", lambda: check_reports(level, folder))
    attempt("sdc", lambda: write_constraints(level, folder, work))
    report(f"files: {level} {'passed' if not MISSES else 'failed: ' + ' '.join(sorted(set(MISSES)))}")
    return 1 if MISSES else 0


if __name__ == "__main__":
    sys.exit(main())
