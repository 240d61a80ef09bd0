#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

MICRONS = 1000


def to_dbu(value):
    return int(round(float(value) * MICRONS))


def to_microns(value):
    return f"{value / MICRONS:.3f}".rstrip("0").rstrip(".")


# DIE OUTLINE
def read_outline(path):
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                break
        else:
            sys.exit(f"write_lef: no DIEAREA in {path}")
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    scale = MICRONS / units
    return db.Polygon([db.Point(round(x * scale), round(y * scale)) for x, y in points])


# TECHNOLOGY
# The clearance around a pin is the first entry of the layer's spacing table,
# or its plain SPACING where it has no table.
def read_spacing(path):
    spacing = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
        name, body = match.groups()
        if not re.search(r"TYPE\s+ROUTING", body):
            continue
        table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[^;]*?WIDTH\s+[\d.]+\s+([\d.]+)", body)
        plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if table:
            spacing[name] = to_dbu(table.group(1))
        elif plain:
            spacing[name] = to_dbu(plain.group(1))
    return spacing


# PIN SHAPES
def read_pins(text):
    shapes = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        layer = None
        for statement in match.group(2).split(";"):
            words = statement.split()
            while words and words[0] in ("PORT", "END"):
                words = words[1:]
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
                shapes.setdefault(layer, db.Region())
            elif words[0] == "RECT":
                shapes[layer].insert(db.Box(*[to_dbu(v) for v in words[1:5]]))
            elif words[0] == "POLYGON":
                values = [to_dbu(v) for v in words[1:]]
                shapes[layer].insert(db.Polygon([db.Point(x, y) for x, y in zip(values[0::2], values[1::2])]))
    return shapes


# Horizontal slices suit pins on the top and bottom edges, vertical ones the
# side pins and the upright straps, so the shorter list is kept.
def rectangles(region):
    best = None
    for mode in (db.Polygon.TD_htrapezoids, db.Polygon.TD_vtrapezoids):
        pieces = [piece for polygon in region.each() for piece in polygon.decompose_trapezoids(mode)]
        if best is None or len(pieces) < len(best):
            best = pieces
    for piece in best:
        if not piece.is_box():
            sys.exit(f"write_lef: an obstruction near {piece.bbox()} is not rectangular")
    return [piece.bbox() for piece in best]


def obstruction_block(outline, pins, spacing, layers):
    lines = ["  OBS", "    LAYER OVERLAP ;"]
    corners = " ".join(f"{to_microns(p.x)} {to_microns(p.y)}" for p in outline.each_point_hull())
    lines.append(f"      POLYGON {corners} ;")
    body = db.Region(outline)
    for layer in layers:
        if layer not in spacing:
            sys.exit(f"write_lef: {layer} is not a routing layer of the technology LEF")
        keep_out = pins.get(layer, db.Region()).sized(spacing[layer])
        free = (body - keep_out).merged()
        lines.append(f"    LAYER {layer} ;")
        for box in rectangles(free):
            lines.append(f"      RECT {to_microns(box.left)} {to_microns(box.bottom)} "
                         f"{to_microns(box.right)} {to_microns(box.top)} ;")
    lines.append("  END")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--abstract", required=True, help="LEF abstract written by the layout tool")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--obstruct", nargs="+", required=True, help="layers to obstruct outside the pins")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.abstract).read_text()
    outline = read_outline(args.def_path)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    box = outline.bbox()
    if not size or (to_dbu(size.group(1)), to_dbu(size.group(2))) != (box.width(), box.height()) or box.p1 != db.Point(0, 0):
        sys.exit(f"write_lef: the abstract's SIZE does not match the die outline {box}")

    # The tool's own obstructions reach into the notch and onto TopMetal2, so
    # they are replaced as a whole.
    blocks = list(re.finditer(r"^\s*OBS\s*$.*?^\s*END\s*$\n", text, re.S | re.M))
    if len(blocks) != 1:
        sys.exit(f"write_lef: expected one OBS section in {args.abstract}, found {len(blocks)}")
    spacing = read_spacing(args.tech_lef)
    obstructions = obstruction_block(outline, read_pins(text), spacing, args.obstruct)
    text = text[:blocks[0].start()] + obstructions + text[blocks[0].end():]
    text = text.replace("\nVERSION", "\n# obstructions written by scripts/write_lef.py from the die outline\nVERSION", 1)

    Path(args.output).write_text(text)
    print(f"write_lef: {args.output} with the outline's {outline.num_points_hull()} corners, "
          f"obstructions on {' '.join(args.obstruct)}")


if __name__ == "__main__":
    main()
