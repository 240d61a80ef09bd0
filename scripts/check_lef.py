#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import klayout.db as db

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "flow"))
sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_plan  # noqa: E402
from check_floorplan import rectangle_pin_checks  # noqa: E402

MICRONS = 1000


class Report:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passes += 1
        else:
            self.failures += 1


def to_dbu(value):
    return int(round(float(value) * MICRONS))


def where(region):
    box = region.bbox()
    return f"({box.left / MICRONS:g} {box.bottom / MICRONS:g}) to ({box.right / MICRONS:g} {box.top / MICRONS:g})"


def area(region):
    return sum(polygon.area() for polygon in region.merged().each()) / MICRONS ** 2


# LEF
class Abstract:
    def __init__(self):
        self.size = None
        self.origin = (0, 0)
        self.pins = {}
        self.uses = {}
        self.directions = {}
        self.obstructions = defaultdict(db.Region)


def read_shapes(body, shapes):
    layer = None
    for statement in body.split(";"):
        words = statement.split()
        while words and words[0] in ("PORT", "END", "OBS"):
            words = words[1:]
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [to_dbu(v) for v in words[-4:]]
            shapes[layer].insert(db.Box(*values))
        elif words[0] == "POLYGON":
            values = [to_dbu(v) for v in words[1:]]
            shapes[layer].insert(db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]))


def read_lef(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO\s+{re.escape(macro)}\s*$(.*?)^END\s+{re.escape(macro)}\s*$", text, re.S | re.M)
    if not match:
        sys.exit(f"check_lef: no MACRO {macro} in {path}")
    body = match.group(1)
    abstract = Abstract()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
    if size:
        abstract.size = (to_dbu(size.group(1)), to_dbu(size.group(2)))
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body, re.M)
    if origin:
        abstract.origin = (to_dbu(origin.group(1)), to_dbu(origin.group(2)))
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        name, pin_body = pin.groups()
        use = re.search(r"^\s*USE\s+(\w+)\s*;", pin_body, re.M)
        abstract.uses[name] = use.group(1) if use else "SIGNAL"
        direction = re.search(r"^\s*DIRECTION\s+(\w+)\s*;", pin_body, re.M)
        abstract.directions[name] = direction.group(1) if direction else None
        shapes = defaultdict(db.Region)
        for port in re.finditer(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin_body, re.S | re.M):
            read_shapes(port.group(1), shapes)
        abstract.pins[name] = shapes
    for obstruction in re.finditer(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, re.S | re.M):
        read_shapes(obstruction.group(1), abstract.obstructions)
    return abstract


# A mutation file changes the abstract after it is read, so that a bad case
# stays bad whatever the layout does to the real pins.
def mutate(abstract, path):
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if words[0] == "move" and len(words) == 4 and words[1] in abstract.pins:
            shift = db.Trans(to_dbu(words[2]), to_dbu(words[3]))
            for layer in abstract.pins[words[1]]:
                abstract.pins[words[1]][layer].transform(shift)
            print(f"mutation: pin {words[1]} moved by {words[2]} {words[3]} um")
        elif words[0] == "obstruct" and len(words) == 6:
            abstract.obstructions[words[1]].insert(db.Box(*[to_dbu(v) for v in words[2:]]))
            print(f"mutation: {words[1]} obstruction added at {' '.join(words[2:])}")
        elif words[0] == "uncover" and len(words) == 6:
            abstract.obstructions[words[1]] -= db.Region(db.Box(*[to_dbu(v) for v in words[2:]]))
            print(f"mutation: {words[1]} obstruction removed at {' '.join(words[2:])}")
        elif words[0] == "relayer" and len(words) == 4 and words[2] in abstract.pins.get(words[1], {}):
            shapes = abstract.pins[words[1]].pop(words[2])
            abstract.pins[words[1]][words[3]] += shapes
            print(f"mutation: pin {words[1]} taken from {words[2]} to {words[3]}")
        elif words[0] == "swap" and len(words) == 3 and words[1] in abstract.pins and words[2] in abstract.pins:
            abstract.pins[words[1]], abstract.pins[words[2]] = abstract.pins[words[2]], abstract.pins[words[1]]
            print(f"mutation: pins {words[1]} and {words[2]} swapped")
        elif words[0] == "drop" and len(words) == 2:
            abstract.obstructions.pop(words[1], None)
            print(f"mutation: {words[1]} shapes dropped")
        else:
            sys.exit(f"check_lef: {path}:{number}: unknown mutation: {line}")


# TECHNOLOGY
def read_technology(path):
    text = Path(path).read_text()
    stack, spacing = [], {}
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"TYPE\s+(\w+)", body)
        kind = kind.group(1) if kind else ""
        if kind == "ROUTING":
            stack.append(name)
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+[\d.]+\s+([\d.]+)", body)
            plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
            if table or plain:
                spacing[name] = to_dbu((table or plain).group(1))
        elif kind == "CUT" and stack:
            stack.append(name)
    return stack, spacing


# The layer map gives each layer's drawing, pin and label purposes in GDS.
def read_layer_map(path):
    layers = defaultdict(dict)
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 4 or line.startswith("#") or not words[2].isdigit():
            continue
        name, purposes, number, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
        if name == "NAME" and purposes[0].endswith("/PIN"):
            name = purposes[0].split("/")[0]
            layers[name]["label"] = (number, datatype)
        elif name == "DIEAREA":
            layers["DIEAREA"]["outline"] = (number, datatype)
        elif "NET" in purposes or purposes == ["VIA"]:
            layers[name]["drawing"] = (number, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            layers[name]["pin"] = (number, datatype)
        layers[name].setdefault("all", set()).add((number, datatype))
    return layers


# GDS
class Layout:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(path)
        self.top = self.layout.top_cell()
        self.scale = self.layout.dbu * MICRONS

    def index(self, number_datatype):
        return self.layout.find_layer(*number_datatype)

    def region(self, number_datatype):
        index = self.index(number_datatype)
        if index is None:
            return db.Region()
        return db.Region(self.top.shapes(index)).transformed(db.ICplxTrans(self.scale))

    def texts(self, number_datatype):
        index = self.index(number_datatype)
        if index is None:
            return []
        found = []
        for shape in self.top.shapes(index).each():
            if shape.is_text():
                point = shape.text.trans.disp
                found.append((shape.text.string, db.Point(round(point.x * self.scale), round(point.y * self.scale))))
        return found

    def deep_count(self, number_datatype):
        index = self.index(number_datatype)
        if index is None:
            return 0
        count = 0
        shapes = self.top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
        return count


# Supply straps carry one label a net, so each unlabelled strap is named by
# the net that the layout connects it to, through the whole via stack.
def name_by_connectivity(layout, layers, stack, pin_layer, unnamed):
    extractor = db.LayoutToNetlist(db.RecursiveShapeIterator(layout.layout, layout.top, []))
    regions = []
    for name in stack[:stack.index(pin_layer) + 1]:
        index = layout.index(layers[name]["drawing"])
        if index is None:
            index = layout.layout.layer(*layers[name]["drawing"])
        regions.append(extractor.make_layer(index, name))
        extractor.connect(regions[-1])
    for lower, upper in zip(regions, regions[1:]):
        extractor.connect(lower, upper)
    pins = extractor.make_layer(layout.layout.layer(*layers[pin_layer]["pin"]), "pins")
    labels = extractor.make_text_layer(layout.layout.layer(*layers[pin_layer]["label"]), "labels")
    extractor.connect(pins)
    extractor.connect(pins, regions[-1])
    extractor.connect(regions[-1], labels)
    extractor.connect(pins, labels)
    extractor.extract_netlist()
    named = defaultdict(db.Region)
    for polygon in unnamed.each():
        point = polygon.bbox().center()
        net = extractor.probe_net(pins, db.DPoint(point.x / MICRONS, point.y / MICRONS))
        named[net.name if net is not None and net.name else None].insert(polygon)
    return named


def read_gds_pins(layout, layers, stack, supply_layer):
    pins = defaultdict(lambda: defaultdict(db.Region))
    for name in stack:
        entry = layers.get(name, {})
        if "pin" not in entry or "label" not in entry:
            continue
        shapes = layout.region(entry["pin"]).merged()
        if shapes.is_empty():
            continue
        unnamed = db.Region()
        labels = layout.texts(entry["label"])
        for polygon in shapes.each():
            box = polygon.bbox()
            owners = {text for text, point in labels if box.contains(point) and polygon.inside(point)}
            if len(owners) == 1:
                pins[owners.pop()][name].insert(polygon)
            else:
                unnamed.insert(polygon)
        if not unnamed.is_empty() and name == supply_layer:
            for net, region in name_by_connectivity(layout, layers, stack, name, unnamed).items():
                if net is None:
                    pins["(unnamed)"][name] += region
                else:
                    pins[net][name] += region
        elif not unnamed.is_empty():
            pins["(unnamed)"][name] += unnamed
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--macro", default="adrastea_mif")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--free-layer", required=True)
    parser.add_argument("--mutate")
    parser.add_argument("--plan", help="outline and pin plan of a rectangular layout, whose pins are checked against it")
    args = parser.parse_args()
    for path in (args.lef, args.gds, args.tech_lef, args.layer_map, args.mutate, args.plan):
        if path and not Path(path).is_file():
            print(f"FAIL inputs: missing input {path}")
            print("0 passed, 1 failed")
            return 1

    report = Report()
    plan = pin_plan.load(args.plan) if args.plan else None
    rectangle = plan is not None and plan["shape"] == "rectangle"
    abstract = read_lef(args.lef, args.macro)
    if args.mutate:
        mutate(abstract, args.mutate)
    stack, spacing = read_technology(args.tech_lef)
    layers = read_layer_map(args.layer_map)
    layout = Layout(args.gds)

    # OUTLINE
    outline = layout.region(layers["DIEAREA"]["outline"]).merged()
    if outline.count() != 1:
        report.check("GDS outline", False, f"{outline.count()} polygons on the die-area layer")
        print(f"{report.passes} passed, {report.failures} failed")
        return 1
    notch = db.Region(outline.bbox()) - outline
    overlap = abstract.obstructions.pop("OVERLAP", db.Region()).merged()
    same = (overlap ^ outline).is_empty()
    corners = outline[0].num_points_hull() if outline.count() else 0
    report.check("outline", same and (corners == 4 and notch.is_empty() if rectangle else corners > 4 and not notch.is_empty()),
                 f"OVERLAP {'equals' if same else 'differs from'} the GDS outline of {corners} corners "
                 f"(OVERLAP area {area(overlap):.0f} um2, outline {area(outline):.0f} um2)")
    box = outline.bbox()
    box_width, box_height = box.width(), box.height()
    size_ok = abstract.size == (box.width(), box.height()) and abstract.origin == (0, 0) and box.p1 == db.Point(0, 0)
    report.check("size", size_ok, f"SIZE {abstract.size} against the outline's bounding box {box}")

    # NOTCH AND OUTSIDE
    outside = []
    for name, shapes in abstract.pins.items():
        for layer, region in shapes.items():
            if not (region - outline).is_empty():
                outside.append(f"pin {name} on {layer} at {where(region - outline)}")
    for layer, region in abstract.obstructions.items():
        if not (region - outline).is_empty():
            outside.append(f"{layer} obstruction of {area(region - outline):.0f} um2 at {where(region - outline)}")
    if rectangle:
        report.check("inside the outline", not outside, f"{len(outside)} shapes reach past the outline: {outside[:3]}")
    else:
        report.check("notch", not outside,
                     f"{len(outside)} shapes reach past the L into the notch at {where(notch)} or beyond: {outside[:3]}")

    # FREE LAYER
    on_free = [name for name, shapes in abstract.pins.items() if not shapes.get(args.free_layer, db.Region()).is_empty()]
    obstructed = not abstract.obstructions.get(args.free_layer, db.Region()).is_empty()
    in_gds = sum(layout.deep_count(pair) for pair in layers[args.free_layer]["all"])
    report.check(args.free_layer, not on_free and not obstructed and in_gds == 0,
                 f"{len(on_free)} LEF pins, {'an' if obstructed else 'no'} obstruction and {in_gds} GDS shapes on it")

    # OBSTRUCTIONS
    blocked = []
    for layer in args.obstruct:
        pin_shapes = db.Region()
        for name, shapes in abstract.pins.items():
            if layer in shapes:
                pin_shapes += shapes[layer]
                if not (shapes[layer] & abstract.obstructions.get(layer, db.Region())).is_empty():
                    blocked.append(f"{name} on {layer}")
        open_area = outline - abstract.obstructions.get(layer, db.Region()) - pin_shapes.sized(spacing[layer])
        report.check(f"cover {layer}", open_area.is_empty(),
                     f"{area(open_area):.2f} um2 of the outline left open beyond {spacing[layer] / MICRONS:g} um around pins"
                     + (f", at {where(open_area)}" if not open_area.is_empty() else ""))
    report.check("pins clear", not blocked, f"{len(blocked)} pins under an obstruction of their own layer: {blocked[:3]}")

    # PINS
    gds_pins = read_gds_pins(layout, layers, stack, args.supply_layer)
    differ = []
    for name in sorted(set(abstract.pins) | set(gds_pins)):
        lef_shapes = {layer: region.merged() for layer, region in abstract.pins.get(name, {}).items() if not region.is_empty()}
        gds_shapes = {layer: region.merged() for layer, region in gds_pins.get(name, {}).items() if not region.is_empty()}
        if name not in abstract.pins:
            differ.append(f"{name} only in the GDS")
        elif name not in gds_pins:
            differ.append(f"{name} only in the LEF")
        elif set(lef_shapes) != set(gds_shapes):
            differ.append(f"{name} on {sorted(lef_shapes)} in the LEF and {sorted(gds_shapes)} in the GDS")
        else:
            for layer in lef_shapes:
                if not (lef_shapes[layer] ^ gds_shapes[layer]).is_empty():
                    differ.append(f"{name} on {layer} at {where(lef_shapes[layer])} in the LEF and "
                                  f"{where(gds_shapes[layer])} in the GDS")
    report.check("pins", not differ and abstract.pins,
                 f"{len(abstract.pins)} LEF pins, {len(gds_pins)} GDS pins, {len(differ)} differ: {differ[:3]}")

    # PIN SIDES AND SUPPLIES
    inland = []
    supplies = defaultdict(list)
    for name, shapes in abstract.pins.items():
        if abstract.uses[name] in ("POWER", "GROUND"):
            supplies[abstract.uses[name]].append(name)
            if set(layer for layer, region in shapes.items() if not region.is_empty()) != {args.supply_layer}:
                inland.append(f"supply {name} off {args.supply_layer}")
            continue
        for layer, region in shapes.items():
            for polygon in region.each():
                if (db.Region(polygon).sized(1) - outline).is_empty():
                    inland.append(f"{name} on {layer} at {where(db.Region(polygon))}")
    report.check("pin sides", not inland and supplies["POWER"] and supplies["GROUND"],
                 f"signal pins on the outline's edges, supplies {dict(supplies)} on {args.supply_layer}; "
                 f"{len(inland)} misplaced: {inland[:3]}")

    # PIN PLAN
    # Each signal pin's centre on its plan segment's edge and stretch, and in
    # the plan's order along it.
    if rectangle:
        centres = {}
        for name, shapes in abstract.pins.items():
            merged = db.Region()
            for region in shapes.values():
                merged += region
            box = merged.bbox()
            centres[name] = ([layer for layer, region in shapes.items() if not region.is_empty()],
                             ((box.left + box.right) / 2 / MICRONS, (box.bottom + box.top) / 2 / MICRONS),
                             abstract.uses[name])
        rectangle_pin_checks(report, plan, centres, box_width / MICRONS, box_height / MICRONS)

    print(f"{report.passes} passed, {report.failures} failed")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
