#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

SPARE = re.compile(r"^spare_g(\d+)_(\w+)$")
TIE_MASTERS = {"sg13g2_tielo", "sg13g2_tiehi"}
LOGIC_CLASS = "CORE"
GRID_SYMBOLS = "0123456789"


# LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                           " ".join(kind.group(1).split()) if kind else "")
    return masters


# DEF
def section(text, name):
    match = re.search(r"^%s\b[^;]*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else None


def statements(body):
    for chunk in re.split(r";\s*\n", body):
        chunk = chunk.strip()
        if chunk.startswith("-"):
            yield chunk[1:].split()


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA(.*?);", text, re.S)
    components = section(text, "COMPONENTS")
    nets = section(text, "NETS")
    if not units or not die or components is None or nets is None:
        raise ValueError(f"{path}: no units, die area, COMPONENTS or NETS")
    scale = int(units.group(1))
    numbers = [int(v) / scale for v in re.findall(r"-?\d+", die.group(1))]
    die_points = list(zip(numbers[0::2], numbers[1::2]))

    placed = {}
    for words in statements(components):
        name, master = words[0].replace("\\", ""), words[1]
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                placed[name] = (master, int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        if name not in placed:
            placed[name] = (master, None, None, None)

    # Only the pool's pins and the tie cells' outputs are needed.
    spare_pins = defaultdict(dict)
    tie_nets = {}
    for words in statements(nets):
        connections = []
        index = 1
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        for inst, pin in connections:
            if SPARE.match(inst):
                spare_pins[inst][pin] = words[0]
            master = placed.get(inst, ("",))[0]
            if (master, pin) in (("sg13g2_tielo", "L_LO"), ("sg13g2_tiehi", "L_HI")):
                tie_nets[words[0]] = pin
    return die_points, placed, spare_pins, tie_nets


# A spare flop is in use once its clock pin leaves the tie-low net, and any
# other spare once one of its pins sits on a net that no tie cell drives.
def in_use(kind, pins, tie_nets):
    if kind in ("tielo", "tiehi"):
        return False
    if kind == "flop":
        return tie_nets.get(pins.get("CLK")) != "L_LO"
    return any(net not in tie_nets for net in pins.values())


def centre(master_size, x, y, orient):
    width, height = master_size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2, (x, y, x + width, y + height)


def inside_polygon(x, y, points):
    hit = numpy.zeros(numpy.shape(x), dtype=bool)
    for index, (x1, y1) in enumerate(points):
        x2, y2 = points[(index + 1) % len(points)]
        if y1 == y2:
            continue
        crosses = ((y1 > y) != (y2 > y)) & (x < x1 + (y - y1) * (x2 - x1) / (y2 - y1))
        hit ^= crosses
    return hit


def nearest(points, targets):
    distance = numpy.full(len(points), numpy.inf)
    which = numpy.zeros(len(points), dtype=int)
    for index, (tx, ty) in enumerate(targets):
        step = numpy.hypot(points[:, 0] - tx, points[:, 1] - ty)
        closer = step < distance
        distance[closer] = step[closer]
        which[closer] = index
    return distance, which


# PICTURE
# Each pixel is coloured by its distance to the nearest free spare flop, from
# green through yellow to red at the limit, and magenta beyond it. Macros are
# grey, spare flops black, and the logic cell farthest from one is ringed.
def ramp(fraction):
    fraction = numpy.clip(fraction, 0.0, 1.0)
    red = numpy.where(fraction < 0.5, 2 * fraction, 1.0)
    green = numpy.where(fraction < 0.5, 1.0, 2 * (1 - fraction))
    return (red * 230).astype(int), (green * 200).astype(int)


def write_picture(path, die, macros, flops, worst, limit, pixel):
    from klayout.lay import PixelBuffer

    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    width = int((max(xs) - min(xs)) / pixel) + 1
    height = int((max(ys) - min(ys)) / pixel) + 1
    column, row = numpy.meshgrid(numpy.arange(width), numpy.arange(height))
    px = min(xs) + (column + 0.5) * pixel
    py = max(ys) - (row + 0.5) * pixel
    points = numpy.stack([px.ravel(), py.ravel()], axis=1)
    distance, _ = nearest(points, flops)
    distance = distance.reshape(px.shape)
    red, green = ramp(distance / limit)
    colour = (0xff << 24) | (red << 16) | (green << 8) | 60
    colour = numpy.where(distance > limit, 0xffd000d0, colour)
    colour = numpy.where(inside_polygon(px, py, die), colour, 0xffffffff)
    for x1, y1, x2, y2 in macros:
        colour = numpy.where((px >= x1) & (px <= x2) & (py >= y1) & (py <= y2), 0xff909090, colour)
    for fx, fy in flops:
        colour = numpy.where(numpy.hypot(px - fx, py - fy) <= 2.5 * pixel, 0xff000000, colour)
    if worst is not None:
        ring = numpy.abs(numpy.hypot(px - worst[0], py - worst[1]) - 6 * pixel) <= 0.8 * pixel
        colour = numpy.where(ring, 0xff0000ff, colour)

    buffer = PixelBuffer(width, height)
    for y in range(height):
        for x in range(width):
            buffer.set_pixel(x, y, int(colour[y, x]))
    buffer.write_png(str(path))
    return width, height


def text_grid(cells, distance, flops, die, limit, step):
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    columns = int((max(xs) - min(xs)) / step) + 1
    rows = int((max(ys) - min(ys)) / step) + 1
    worst = numpy.full((rows, columns), -1.0)
    for (x, y), value in zip(cells, distance):
        row = rows - 1 - int((y - min(ys)) / step)
        column = int((x - min(xs)) / step)
        worst[row, column] = max(worst[row, column], value)
    marks = set()
    for x, y in flops:
        marks.add((rows - 1 - int((y - min(ys)) / step), int((x - min(xs)) / step)))
    lines = []
    for row in range(rows):
        line = ""
        for column in range(columns):
            value = worst[row, column]
            if (row, column) in marks:
                line += "o"
            elif value < 0:
                line += "."
            elif value > limit:
                line += "#"
            else:
                line += GRID_SYMBOLS[min(9, int(10 * value / limit))]
        lines.append(line)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Spare-cell pool by kind and the distance from every logic cell to a spare flop")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--limit", type=float, default=200.0, help="largest distance to a free spare flop, um")
    parser.add_argument("--grid", type=float, default=100.0, help="text grid step, um")
    parser.add_argument("--png", help="picture of the distance over the outline")
    parser.add_argument("--pixel", type=float, default=5.0, help="picture scale, um per pixel")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    die, placed, spare_pins, tie_nets = read_def(args.def_file)
    unknown = sorted({master for master, *_ in placed.values() if master not in masters})
    if unknown:
        print(f"FAIL masters: {len(unknown)} without a LEF size, such as {unknown[:3]}")
        return 1

    # POOL BY KIND
    kinds = defaultdict(lambda: [0, 0.0, set(), 0])
    groups = set()
    free_flops, used_flops = [], []
    for name, (master, x, y, orient) in placed.items():
        match = SPARE.match(name)
        if not match:
            continue
        width, height, _ = masters[master]
        kind = re.sub(r"_[a-z]$", "", match.group(2))
        kinds[kind][0] += 1
        kinds[kind][1] += width * height
        kinds[kind][2].add(master)
        groups.add(match.group(1))
        used = in_use(kind, spare_pins.get(name, {}), tie_nets)
        kinds[kind][3] += used
        if kind == "flop" and x is not None:
            cx, cy, _ = centre((width, height), x, y, orient)
            if used:
                used_flops.append(name)
            else:
                free_flops.append((cx, cy))
    total_cells = sum(entry[0] for entry in kinds.values())
    total_area = sum(entry[1] for entry in kinds.values())
    print(f"spare pool: {len(groups)} groups, {total_cells} cells, {total_area:.1f} um2")
    print(f"{'kind':>8} {'cells':>6} {'in_use':>6} {'area_um2':>9}  master")
    for kind, (count, area, names, used) in sorted(kinds.items()):
        print(f"{kind:>8} {count:>6} {used:>6} {area:>9.1f}  {' '.join(sorted(names))}")
    print(f"{'total':>8} {total_cells:>6} {sum(entry[3] for entry in kinds.values()):>6} {total_area:>9.1f}")
    print(f"spare flops: {len(free_flops)} free with the clock pin tied low, {len(used_flops)} in use {used_flops[:4]}")

    # LOGIC CELLS
    # Fill, decap, antenna, tie cells, macros and the pool itself are left out.
    cells, names, macros = [], [], []
    unplaced = 0
    for name, (master, x, y, orient) in placed.items():
        width, height, kind = masters[master]
        if x is None:
            unplaced += 1
            continue
        cx, cy, box = centre((width, height), x, y, orient)
        if kind.startswith("BLOCK"):
            macros.append(box)
        elif kind == LOGIC_CLASS and master not in TIE_MASTERS and not SPARE.match(name):
            cells.append((cx, cy))
            names.append(name)
    print(f"logic cells: {len(cells)} placed, {unplaced} instances unplaced, {len(macros)} macros")
    if not cells or not free_flops or unplaced:
        print(f"FAIL spare map: {len(cells)} logic cells, {len(free_flops)} free spare flops, {unplaced} unplaced instances")
        return 1

    # DISTANCE MAP
    # Distances run between cell centres in a straight line.
    points = numpy.array(cells)
    distance, _ = nearest(points, free_flops)
    worst = int(numpy.argmax(distance))
    within = 100.0 * numpy.count_nonzero(distance <= args.limit) / len(distance)
    over = int(numpy.count_nonzero(distance > args.limit))
    print(f"nearest free spare flop: largest {distance[worst]:.1f} um at {names[worst]} "
          f"({cells[worst][0]:.1f}, {cells[worst][1]:.1f}), median {numpy.median(distance):.1f} um, "
          f"{within:.2f}% of cells within {args.limit:g} um")
    print(f"worst distance per {args.grid:g} um square (digit d: up to (d+1)/10 of {args.limit:g} um, "
          f"# beyond it, o a free spare flop, . no logic cell):")
    for line in text_grid(cells, distance, free_flops, die, args.limit, args.grid):
        print("  " + line)
    if args.png:
        width, height = write_picture(args.png, die, macros, free_flops, cells[worst], args.limit, args.pixel)
        print(f"picture: {args.png}, {width} by {height} pixels at {args.pixel:g} um")

    ok = over == 0
    print(f"{'PASS' if ok else 'FAIL'} spare reach: {over} logic cells farther than {args.limit:g} um "
          f"from a free spare flop, largest {distance[worst]:.1f} um")
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ImportError, RuntimeError, ValueError, KeyError, IndexError) as error:
        print(f"FAIL spare map: {error}")
        sys.exit(1)
