# Usage: pin_map.py DESIGN.def OUT.rst, e.g. scripts/pin_map.py build/arad_cq/6_final.def doc/pin_map.rst

import collections
import hashlib
import os
import re
import sys

EDGES = ("south", "east", "north", "west")

# Shape offsets turned by the placement's orientation, as DEF defines them
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}

NUMBER = r"(-?\d+)"
POINT = r"\(\s*" + NUMBER + r"\s+" + NUMBER + r"\s*\)"
PIN_LINE = re.compile(r"^-\s+(\S+)((?:\s+\+\s+[A-Z]+(?:\s+[^\s+;]+)?)*)\s*(;?)$")
PIN_FIELD = re.compile(r"\+\s+([A-Z]+)(?:\s+([^\s+;]+))?")
PORT_LINE = re.compile(r"^\+\s+PORT$")
LAYER_LINE = re.compile(r"^\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?\s+"
                        + POINT + r"\s+" + POINT + r"$")
PLACE_LINE = re.compile(r"^\+\s+(PLACED|FIXED|COVER)\s+" + POINT + r"\s+(N|S|E|W|FN|FS|FE|FW)\s*(;?)$")
PIN_KEYS = {"NET", "SPECIAL", "DIRECTION", "USE"}


class DefError(Exception):
    pass


def microns(value, units):
    return value / units


# Header, die area and the PINS section, read line by line
def read_pins(path):
    design, units, die, count = None, None, None, None
    pins = []
    pin = None
    section = False
    ended = False
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not section:
                if text.startswith("DESIGN "):
                    design = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    units = int(text.split()[3])
                elif text.startswith("DIEAREA"):
                    points = [(int(x), int(y)) for x, y in re.findall(POINT, text)]
                    if len(points) != 2:
                        raise DefError("line %d: DIEAREA is not a rectangle of two points" % number)
                    die = (min(p[0] for p in points), min(p[1] for p in points),
                           max(p[0] for p in points), max(p[1] for p in points))
                elif re.match(r"^PINS\s+\d+\s*;$", text):
                    count = int(text.split()[1])
                    section = True
                continue
            if text == "END PINS":
                if pin is not None:
                    raise DefError("line %d: END PINS inside the statement of pin %s" % (number, pin["name"]))
                ended = True
                break
            if not text:
                continue
            match = PIN_LINE.match(text)
            if match and pin is not None:
                raise DefError("line %d: pin %s starts while pin %s (line %d) has no placement closing it"
                               % (number, match.group(1), pin["name"], pin["line"]))
            if match:
                fields = dict((key, value) for key, value in PIN_FIELD.findall(match.group(2)))
                unknown = set(fields) - PIN_KEYS
                if unknown:
                    raise DefError("line %d: pin %s has fields this script does not read: %s"
                                   % (number, match.group(1), " ".join(sorted(unknown))))
                pin = {"name": match.group(1), "net": fields.get("NET"), "special": "SPECIAL" in fields,
                       "direction": fields.get("DIRECTION", ""), "use": fields.get("USE", "SIGNAL"),
                       "ports": [], "line": number}
                if match.group(3):
                    pins.append(pin)
                    pin = None
                continue
            if pin is None:
                raise DefError("line %d: not parsed in PINS: %s" % (number, text[:80]))
            if PORT_LINE.match(text):
                pin["ports"].append({"shapes": [], "place": None})
                continue
            match = LAYER_LINE.match(text)
            if match:
                if not pin["ports"] or pin["ports"][-1]["place"] is not None:
                    pin["ports"].append({"shapes": [], "place": None})
                layer, x1, y1, x2, y2 = match.groups()
                pin["ports"][-1]["shapes"].append((layer, int(x1), int(y1), int(x2), int(y2)))
                continue
            match = PLACE_LINE.match(text)
            if match:
                if not pin["ports"]:
                    pin["ports"].append({"shapes": [], "place": None})
                status, x, y, orientation, end = match.groups()
                pin["ports"][-1]["place"] = (status, int(x), int(y), orientation)
                if end:
                    pins.append(pin)
                    pin = None
                continue
            raise DefError("line %d: not parsed in PINS: %s" % (number, text[:80]))
    if design is None or units is None or die is None:
        raise DefError("no DESIGN, UNITS DISTANCE MICRONS or DIEAREA ahead of the pins")
    if count is None:
        raise DefError("no PINS section")
    if not ended:
        raise DefError("the file ends inside the PINS section, after %d of %d pins" % (len(pins), count))
    if len(pins) != count:
        raise DefError("PINS states %d pins, the section holds %d" % (count, len(pins)))
    return design, units, die, pins


# Every shape of a pin in die coordinates, with the die edges that it reaches
def placed_shapes(pin, die):
    shapes = []
    if not pin["ports"]:
        raise DefError("pin %s (line %d) has no shape and no placement" % (pin["name"], pin["line"]))
    for port in pin["ports"]:
        if port["place"] is None:
            raise DefError("pin %s (line %d) has no placement" % (pin["name"], pin["line"]))
        if not port["shapes"]:
            raise DefError("pin %s (line %d) has a placement without a shape" % (pin["name"], pin["line"]))
        status, origin_x, origin_y, orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, x1, y1, x2, y2 in port["shapes"]:
            corners = [turn(x1, y1), turn(x2, y2)]
            left = origin_x + min(point[0] for point in corners)
            right = origin_x + max(point[0] for point in corners)
            bottom = origin_y + min(point[1] for point in corners)
            top = origin_y + max(point[1] for point in corners)
            edges = []
            if bottom <= die[1]:
                edges.append("south")
            if right >= die[2]:
                edges.append("east")
            if top >= die[3]:
                edges.append("north")
            if left <= die[0]:
                edges.append("west")
            shapes.append({"layer": layer, "box": (left, bottom, right, top), "edges": tuple(edges)})
    return shapes


def where(edges):
    if not edges:
        return "over the block"
    if len(edges) == 1:
        return edges[0]
    return " and ".join(edges)


# Bits of a bus as [high:low] runs
def bit_ranges(bits):
    bits = sorted(bits, reverse=True)
    runs = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous - 1:
            runs.append((start, previous))
            start = bit
        previous = bit
    runs.append((start, previous))
    return ",".join("%d:%d" % run if run[0] != run[1] else "%d" % run[0] for run in runs)


def along(edge, box):
    centre_x = (box[0] + box[2]) / 2
    centre_y = (box[1] + box[3]) / 2
    return centre_x if edge in ("south", "north") else centre_y


def size(box, units):
    return "%.3f x %.3f" % (microns(box[2] - box[0], units), microns(box[3] - box[1], units))


def table(title, header, rows, widths):
    text = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        text.append("   * - %s" % row[0])
        text.extend("     - %s" % cell for cell in row[1:])
    return text + [""]


# Signal pins by bus and edge, west to east (south to north on the side edges)
def signal_rows(pins, die, units):
    groups = collections.OrderedDict()
    for pin in pins:
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        match = re.match(r"^(.*)\[(\d+)\]$", pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        for shape in placed_shapes(pin, die):
            edge = where(shape["edges"])
            group = groups.setdefault((base, edge), {"bits": set(), "directions": set(), "layers": {},
                                                      "sizes": {}, "positions": []})
            if bit is not None:
                group["bits"].add(bit)
            group["directions"].add(pin["direction"].lower())
            group["layers"].setdefault(shape["layer"], set()).add(pin["name"])
            group["sizes"].setdefault(shape["layer"], set()).add(size(shape["box"], units))
            group["positions"].append(along(edge, shape["box"]) if edge in EDGES else shape["box"][0])
    rows = []
    for (base, edge), group in groups.items():
        name = base + ("[%s]" % bit_ranges(group["bits"]) if group["bits"] else "")
        first, last = min(group["positions"]), max(group["positions"])
        span = "%.3f" % microns(first, units) if first == last else "%.3f to %.3f" % (microns(first, units), microns(last, units))
        layers = ", ".join("%s (%d)" % (layer, len(group["layers"][layer])) for layer in sorted(group["layers"]))
        sizes = ", ".join("%s %s" % (layer, " or ".join(sorted(group["sizes"][layer]))) for layer in sorted(group["sizes"]))
        order = (EDGES.index(edge) if edge in EDGES else len(EDGES), first, base)
        rows.append((order, ["``%s``" % name, len(group["bits"]) or 1, "/".join(sorted(group["directions"])),
                             edge, layers, span, sizes]))
    return [row for order, row in sorted(rows, key=lambda item: item[0])]


# Shapes step along the edge that they reach: in x on the south and north edges (a strap of the
# full height reaches both), in y on the east and west edges, and across their length over the block
def pitch_axis(shape):
    edges = set(shape["edges"])
    if {"south", "north"} <= edges:
        return "x"
    if edges & {"east", "west"}:
        return "y"
    if edges:
        return "x"
    box = shape["box"]
    return "y" if box[2] - box[0] >= box[3] - box[1] else "x"


# Supply pins by net and layer, with the pitch of their shapes
def supply_rows(pins, die, units):
    rows = []
    for pin in pins:
        if not (pin["special"] or pin["use"] in ("POWER", "GROUND")):
            continue
        by_layer = collections.OrderedDict()
        for shape in placed_shapes(pin, die):
            by_layer.setdefault(shape["layer"], []).append(shape)
        for layer, shapes in by_layer.items():
            boxes = [shape["box"] for shape in shapes]
            # Shapes at a corner also reach the next edge: name the edges that every shape reaches
            common = set.intersection(*[set(shape["edges"]) for shape in shapes])
            reached = set().union(*[set(shape["edges"]) for shape in shapes])
            if common:
                edge = where([name for name in EDGES if name in common])
            elif reached:
                edge = " or ".join(name for name in EDGES if name in reached)
            else:
                edge = where(())
            left = min(box[0] for box in boxes)
            bottom = min(box[1] for box in boxes)
            right = max(box[2] for box in boxes)
            top = max(box[3] for box in boxes)
            sizes = sorted({size(box, units) for box in boxes})
            centres = {}
            for shape in shapes:
                axis = pitch_axis(shape)
                box = shape["box"]
                centres.setdefault(axis, set()).add((box[0] + box[2]) / 2 if axis == "x" else (box[1] + box[3]) / 2)
            pitches = []
            for axis in sorted(centres):
                points = sorted(centres[axis])
                steps = sorted({round(points[index + 1] - points[index]) for index in range(len(points) - 1)})
                steps_text = " or ".join("%.3f" % microns(step, units) for step in steps) if steps else "-"
                pitches.append(steps_text if len(centres) == 1 else "%s in %s" % (steps_text, axis))
            pitch = ", ".join(pitches)
            rows.append(["``%s``" % pin["name"], pin["use"].lower(), layer, len(boxes), edge,
                         " or ".join(sizes) if len(sizes) <= 2 else "%d sizes" % len(sizes),
                         "%.3f to %.3f" % (microns(left, units), microns(right, units)),
                         "%.3f to %.3f" % (microns(bottom, units), microns(top, units)), pitch])
    return rows


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_map.py DESIGN.def OUT.rst")
    def_path, out_path = sys.argv[1:3]
    try:
        design, units, die, pins = read_pins(def_path)
        signals = signal_rows(pins, die, units)
        supplies = supply_rows(pins, die, units)
    except (DefError, OSError, ValueError) as error:
        sys.exit("pin map: %s: %s" % (def_path, error))
    if not signals or not supplies:
        sys.exit("pin map: %s: %d signal rows and %d supply rows, so no map is written" % (def_path, len(signals), len(supplies)))

    digest = hashlib.sha256()
    with open(def_path, "rb") as source:
        for block in iter(lambda: source.read(1 << 22), b""):
            digest.update(block)
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    shown = os.path.relpath(os.path.abspath(def_path), root)
    if shown.startswith(".."):
        shown = os.path.abspath(def_path)
    signal_count = sum(1 for pin in pins if not (pin["special"] or pin["use"] in ("POWER", "GROUND")))

    text = [
        ".. Generated by scripts/pin_map.py from %s (design %s)," % (shown, design),
        "   sha256 %s." % digest.hexdigest(),
        "   Do not edit: run the script again on a new DEF.",
        "",
        "The die of ``%s`` is %.3f x %.3f um, with its origin at the south-west corner. It has %d signal pins"
        % (design, microns(die[2] - die[0], units), microns(die[3] - die[1], units), signal_count),
        "and %d supply pins. Positions are pin centres along the edge, in x on the south and north edges and in y"
        % (len(pins) - signal_count),
        "on the east and west edges.",
        "",
    ]
    text += table("Signal pins by bus", ["Pins", "Bits", "Direction", "Edge", "Layers (pins)", "Position (um)", "Pin shape (um)"],
                  signals, [26, 6, 9, 7, 14, 18, 20])
    text += table("Supply pins by layer", ["Net", "Use", "Layer", "Shapes", "Reach", "Shape (um)", "x (um)", "y (um)", "Pitch (um)"],
                  supplies, [8, 8, 6, 7, 14, 16, 15, 15, 10])
    with open(out_path, "w") as out:
        out.write("\n".join(text))
    print("pin map: %s, %d signal rows, %d supply rows from %d pins of %s" % (out_path, len(signals), len(supplies), len(pins), shown))


if __name__ == "__main__":
    main()
