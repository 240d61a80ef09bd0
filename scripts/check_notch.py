#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# A pin this close to a notch edge is taken to be one of its pins, and must reach it.
PIN_REACH = 1.0                  # um
LISTED = 5                       # faults printed per check
ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


class DefError(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail, faults=()):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        for fault in list(faults)[:LISTED]:
            print(f"    {fault}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


# GEOMETRY
def rotate(box, orient):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    turn = {
        "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
        "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
        "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
        "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
    }[orient]
    (ax, ay), (bx, by) = [turn(x, y) for x, y in corners]
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def shift(box, x, y):
    return (box[0] + x, box[1] + y, box[2] + x, box[3] + y)


def inside_polygon(x, y, points):
    hit = False
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            hit = not hit
    return hit


def outside_cells(die):
    # The bounding box is cut on every vertex coordinate, and the cells whose
    # centre lies off the polygon make up the notch.
    xs = sorted({x for x, _ in die})
    ys = sorted({y for _, y in die})
    cells = []
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            if not inside_polygon((x1 + x2) / 2, (y1 + y2) / 2, die):
                cells.append((x1, y1, x2, y2))
    return (xs[0], ys[0], xs[-1], ys[-1]), cells


def notch_edges(die, bbox):
    edges = []
    for index, (x1, y1) in enumerate(die):
        x2, y2 = die[(index + 1) % len(die)]
        on_box = (x1 == x2 and x1 in (bbox[0], bbox[2])) or (y1 == y2 and y1 in (bbox[1], bbox[3]))
        if not on_box:
            edges.append((x1, y1, x2, y2))
    return edges


def relation(box, cells):
    # Worst contact of a shape with the notch: "overlap", "edge" (a shared
    # stretch of boundary), "point", or the gap in database units.
    worst, gap = None, math.inf
    for cell in cells:
        dx = max(cell[0] - box[2], box[0] - cell[2])
        dy = max(cell[1] - box[3], box[1] - cell[3])
        if dx < 0 and dy < 0:
            return "overlap", 0
        if dx <= 0 and dy <= 0:
            contact = "edge" if (dx < 0 or dy < 0) else "point"
            if worst != "edge":
                worst = contact
            continue
        gap = min(gap, math.hypot(max(dx, 0), max(dy, 0)))
    return worst, gap


def lies_along(box, cells):
    # A pin meets its edge end on: the stretch that it shares with the notch
    # must be no longer than the pin reaches in from the edge.
    for cell in cells:
        if box[2] == cell[0] or box[0] == cell[2]:
            shared = min(box[3], cell[3]) - max(box[1], cell[1])
            if shared > box[2] - box[0]:
                return True
        if box[3] == cell[1] or box[1] == cell[3]:
            shared = min(box[2], cell[2]) - max(box[0], cell[0])
            if shared > box[3] - box[1]:
                return True
    return False


def outside_box(box, bbox):
    return box[0] < bbox[0] or box[1] < bbox[1] or box[2] > bbox[2] or box[3] > bbox[3]


# LEF
def read_lef(paths, units):
    widths, vias = {}, {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            routing = re.search(r"^\s*TYPE\s+ROUTING\b", match.group(2), re.M)
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", match.group(2), re.M)
            if routing and width:
                widths[match.group(1)] = round(float(width.group(1)) * units)
        for match in re.finditer(r"^VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1", text, re.S | re.M | re.I):
            shapes = []
            layer = None
            for line in match.group(2).splitlines():
                words = line.replace(";", " ").split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"] and layer:
                    values = [round(float(v) * units) for v in words[1:5]]
                    shapes.append((layer, tuple(values)))
            vias[match.group(1)] = shapes
    return widths, vias


# DEF
def tokens(text):
    for match in re.finditer(r"\(|\)|;|[^\s();]+", text):
        yield match.group(0)


def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s\b" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    words = []
    for word in tokens(body):
        if word == ";":
            if words and words[0] == "-":
                yield words[1:]
            words = []
        else:
            words.append(word)


def numbers(words, start, count):
    if words[start] != "(" or words[start + count + 1] != ")":
        raise DefError(f"expected {count} numbers in brackets at {' '.join(words[start:start + count + 2])}")
    return [int(w) for w in words[start + 1:start + 1 + count]]


def after(words, key, count):
    index = words.index(key)
    return [int(w) for w in words[index + 1:index + 1 + count]]


def read_generated_vias(body):
    vias = {}
    for words in statements(body):
        name, shapes = words[0], []
        if "VIARULE" in words:
            cut_x, cut_y = after(words, "CUTSIZE", 2)
            bottom, cut, top = words[words.index("LAYERS") + 1:words.index("LAYERS") + 4]
            space_x, space_y = after(words, "CUTSPACING", 2)
            bottom_x, bottom_y, top_x, top_y = after(words, "ENCLOSURE", 4)
            rows, columns = after(words, "ROWCOL", 2) if "ROWCOL" in words else (1, 1)
            x, y = after(words, "ORIGIN", 2) if "ORIGIN" in words else (0, 0)
            offset = after(words, "OFFSET", 4) if "OFFSET" in words else (0, 0, 0, 0)
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            shapes.append((cut, shift((-half_x, -half_y, half_x, half_y), x, y)))
            shapes.append((bottom, shift((-half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y),
                                         x + offset[0], y + offset[1])))
            shapes.append((top, shift((-half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y),
                                      x + offset[2], y + offset[3])))
        else:
            index = 1
            while index < len(words):
                if words[index] == "RECT":
                    layer = words[index + 1]
                    low = numbers(words, index + 2, 2)
                    high = numbers(words, index + 6, 2)
                    shapes.append((layer, (min(low[0], high[0]), min(low[1], high[1]),
                                           max(low[0], high[0]), max(low[1], high[1]))))
                    index += 10
                else:
                    index += 1
            if not shapes:
                raise DefError(f"via {name} has no shapes that can be read")
        vias[name] = shapes
    return vias


def read_rules(body):
    rules = {}
    for words in statements(body):
        widths = {}
        for index, word in enumerate(words):
            if word == "LAYER" and words[index + 2] == "WIDTH":
                widths[words[index + 1]] = int(words[index + 3])
        rules[words[0]] = widths
    return rules


def read_pins(body):
    shapes = []
    for words in statements(body):
        name = words[0].replace("\\", "")
        port_shapes, place = [], None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "PORT":
                if port_shapes or place:
                    shapes.extend(placed_pin(name, port_shapes, place))
                port_shapes, place = [], None
            elif word == "LAYER":
                layer = words[index + 1]
                index += 2
                while words[index] != "(":
                    index += 2
                low = numbers(words, index, 2)
                high = numbers(words, index + 4, 2)
                port_shapes.append((layer, (low[0], low[1], high[0], high[1])))
                index += 8
                continue
            elif word == "POLYGON":
                layer = words[index + 1]
                index += 2
                points = []
                while index < len(words) and words[index] == "(":
                    points.append(numbers(words, index, 2))
                    index += 4
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                port_shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            elif word == "VIA":
                raise DefError(f"pin {name} has a via shape, which this check does not read")
            elif word in ("PLACED", "FIXED", "COVER"):
                x, y = numbers(words, index + 1, 2)
                place = (x, y, words[index + 5])
                index += 6
                continue
            index += 1
        if port_shapes or place:
            shapes.extend(placed_pin(name, port_shapes, place))
    return shapes


def placed_pin(name, port_shapes, place):
    if place is None:
        return []
    x, y, orient = place
    if orient not in ORIENTATIONS:
        raise DefError(f"pin {name} has orientation {orient}")
    return [(name, layer, shift(rotate(box, orient), x, y)) for layer, box in port_shapes]


def segment_box(start, end, width, start_ext, end_ext):
    (x1, y1), (x2, y2) = start, end
    half = width / 2
    if x1 != x2 and y1 != y2:
        raise DefError(f"diagonal wire from {start} to {end}")
    if y1 == y2:
        low, high = sorted((x1, x2))
        first, last = (start_ext, end_ext) if x1 <= x2 else (end_ext, start_ext)
        return (low - first, y1 - half, high + last, y1 + half)
    low, high = sorted((y1, y2))
    first, last = (start_ext, end_ext) if y1 <= y2 else (end_ext, start_ext)
    return (x1 - half, low - first, x1 + half, high + last)


def read_routes(body, widths, vias, rules, special):
    # Every shape of every routed net: (net, layer, box) in database units.
    shapes = []
    path_words = ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD", "NOSHIELD")
    for words in statements(body):
        net = words[0].replace("\\", "")
        rule = {}
        if "NONDEFAULTRULE" in words:
            name = words[words.index("NONDEFAULTRULE") + 1]
            if name not in rules:
                raise DefError(f"net {net} names the unknown rule {name}")
            rule = rules[name]
        index = 1
        while index < len(words):
            word = words[index]
            if word == "RECT" and special and words[index - 1] == "+":
                layer = words[index + 1]
                low = numbers(words, index + 2, 2)
                high = numbers(words, index + 6, 2)
                shapes.append((net, layer, (low[0], low[1], high[0], high[1])))
                index += 10
                continue
            if word == "POLYGON" and special and words[index - 1] == "+":
                layer = words[index + 1]
                index += 2
                points = []
                while index < len(words) and words[index] == "(":
                    points.append(numbers(words, index, 2))
                    index += 4
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                shapes.append((net, layer, (min(xs), min(ys), max(xs), max(ys))))
                continue
            if word not in path_words:
                index += 1
                continue
            if word == "SHIELD":
                index += 1
            layer = words[index + 1]
            index += 2
            if special:
                width = int(words[index])
                index += 1
            else:
                width = rule.get(layer, widths.get(layer))
            index = read_path(words, index, net, layer, width, widths, vias, rule, special, shapes)
    return shapes


def read_path(words, index, net, layer, width, widths, vias, rule, special, shapes):
    last = None
    default_ext = 0 if special else None
    while index < len(words):
        word = words[index]
        if word in ("NEW", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
            return index
        if word == "+":
            if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            if words[index + 1] in ("RECT", "POLYGON", "VIA", "USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE",
                                    "PROPERTY", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
                return index + 1
            raise DefError(f"net {net}: cannot read '+ {words[index + 1]}'")
        if word == "TAPER":
            width = widths.get(layer)
            rule = {}
            index += 1
            continue
        if word in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
            continue
        if word == "VIRTUAL":
            x, y = numbers(words, index + 1, 2)
            last = (x, y, default_ext if special else width // 2)
            index += 5
            continue
        if word == "RECT":
            if last is None:
                raise DefError(f"net {net}: RECT without a point before it")
            box = numbers(words, index + 1, 4)
            shapes.append((net, layer, shift(tuple(box), last[0], last[1])))
            index += 7
            continue
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            x = last[0] if values[0] == "*" and last else int(values[0])
            y = last[1] if values[1] == "*" and last else int(values[1])
            if width is None:
                raise DefError(f"net {net}: no width for layer {layer}")
            ext = int(values[2]) if len(values) > 2 else (default_ext if special else width // 2)
            if last is not None:
                shapes.append((net, layer, segment_box(last[:2], (x, y), width, last[2], ext)))
            last = (x, y, ext)
            index = close + 1
            continue
        # A via at the last point; the path goes on in the via's other metal.
        name = word
        if name not in vias:
            raise DefError(f"net {net}: unknown via {name}")
        if last is None:
            raise DefError(f"net {net}: via {name} without a point")
        orient = "N"
        index += 1
        if index < len(words) and words[index] in ORIENTATIONS:
            orient = words[index]
            index += 1
        columns, rows, step_x, step_y = 1, 1, 0, 0
        if index < len(words) and words[index] == "DO":
            columns, rows = int(words[index + 1]), int(words[index + 3])
            step_x, step_y = int(words[index + 5]), int(words[index + 6])
            index += 7
        metals = []
        for via_layer, box in vias[name]:
            for column in range(columns):
                for row in range(rows):
                    shapes.append((net, via_layer, shift(rotate(box, orient),
                                                         last[0] + column * step_x, last[1] + row * step_y)))
            if via_layer in widths and via_layer not in metals:
                metals.append(via_layer)
        others = [m for m in metals if m != layer]
        if others:
            layer = others[0]
            width = width if special else rule.get(layer, widths.get(layer))
    return index


# MARKERS
def read_markers(path):
    text = Path(path).read_text()
    markers = []
    for block in re.split(r"(?=^violation type:)", text, flags=re.M):
        if not block.strip():
            continue
        kind = re.match(r"violation type:\s*(.*)", block)
        where = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not kind or not where:
            raise DefError(f"{path}: cannot read the marker '{block.strip().splitlines()[0]}'")
        sources = re.search(r"srcs:\s*(.*)", block)
        markers.append((kind.group(1).strip(), where.group(5), tuple(float(v) for v in where.groups()[:4]),
                        sources.group(1).strip() if sources else ""))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--markers", nargs="*", default=[])
    args = parser.parse_args()
    report = Report()

    try:
        text = Path(args.layout).read_text()
        units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        widths, vias = read_lef(args.lef, units)
        die_words = re.search(r"^DIEAREA(.*?);", text, re.S | re.M).group(1).replace("(", " ").replace(")", " ").split()
        die = list(zip(map(int, die_words[0::2]), map(int, die_words[1::2])))
        vias.update(read_generated_vias(section(text, "VIAS")))
        rules = read_rules(section(text, "NONDEFAULTRULES"))
        pins = read_pins(section(text, "PINS"))
        wires = read_routes(section(text, "NETS"), widths, vias, rules, special=False)
        special = read_routes(section(text, "SPECIALNETS"), widths, vias, rules, special=True)
    except (DefError, AttributeError, ValueError, IndexError, KeyError, OSError) as error:
        report.check("layout read", False, f"{args.layout}: {error or type(error).__name__}")
        return finish(report)

    # Outline
    if len(die) == 2:
        (x1, y1), (x2, y2) = die
        die = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    bbox, notch = outside_cells(die)
    edges = notch_edges(die, bbox)
    report.check("notch", bool(notch) and bool(edges),
                 f"{len(die)} vertices, {len(edges)} notch edges " +
                 ", ".join(f"({x1 / units:g} {y1 / units:g})-({x2 / units:g} {y2 / units:g})" for x1, y1, x2, y2 in edges))
    if not notch:
        return finish(report)

    def where(box):
        return f"({box[0] / units:.3f} {box[1] / units:.3f}) - ({box[2] / units:.3f} {box[3] / units:.3f})"

    # Pins
    crossing, short, reaching = [], [], set()
    for name, layer, box in pins:
        contact, gap = relation(box, notch)
        if outside_box(box, bbox) or contact == "overlap":
            crossing.append(f"{name} {layer} {where(box)} crosses a notch edge or leaves the die")
        elif contact == "edge" and lies_along(box, notch):
            crossing.append(f"{name} {layer} {where(box)} runs along a notch edge")
        elif contact:
            reaching.add(name)
        elif gap < PIN_REACH * units:
            short.append(f"{name} {layer} {where(box)} stops {gap / units:.3f} um short")
    report.check("pins inside the outline", not crossing,
                 f"{len(crossing)} of {len(pins)} pin shapes cross a notch edge, run along one or leave the die", crossing)
    report.check("pins reach the notch edges", not short,
                 f"{len(reaching)} ending on a notch edge, {len(short)} stopping short of one", short)

    # Wires
    for label, shapes in (("wires", wires), ("special wires", special)):
        faults = []
        for net, layer, box in shapes:
            contact, _ = relation(box, notch)
            if outside_box(box, bbox):
                faults.append(f"{net} {layer} {where(box)} leaves the die")
            elif contact == "overlap":
                faults.append(f"{net} {layer} {where(box)} crosses into the notch")
            elif contact == "edge":
                faults.append(f"{net} {layer} {where(box)} runs along a notch edge")
            elif contact == "point":
                faults.append(f"{net} {layer} {where(box)} touches a notch corner")
        report.check(f"{label} inside the outline", bool(shapes) and not faults,
                     f"{len(faults)} of {len(shapes)} shapes meet the notch or leave the die", faults)

    # Router markers
    for path in args.markers:
        try:
            markers = read_markers(path)
        except (DefError, OSError) as error:
            report.check(f"router markers {path}", False, str(error))
            continue
        listed = [f"{kind} {layer} ({box[0]:.4f} {box[1]:.4f}) - ({box[2]:.4f} {box[3]:.4f}) {sources}"
                  for kind, layer, box, sources in markers]
        report.check(f"router markers {path}", not markers, f"{len(markers)} in the report", listed)
    return finish(report)


def finish(report):
    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
