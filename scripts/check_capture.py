#!/usr/bin/env python3
"""Distance from each two-port SRAM data-out pin to its capture flop.

The RRB and WB macros' A and B data pins alternate along the whole pin edge,
so a capture flop that drifts along the channel loads its B_DOUT pin with a
long wire, whose load and slew cost the RRB read tenths of a nanosecond.
Every data-out pin that drives anything must drive the D pin of one flop and
nothing else, and that flop's centre must lie within the limit of the pin,
measured along x and y (the router's distance).
"""
import argparse
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_s?df\w+$")


def fail(message):
    print(f"FAIL capture distance: {message}")
    return 1


def read_lef(paths, master):
    sizes = {}
    pins = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            if name != master:
                continue
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                rects = [tuple(map(float, r)) for r in
                         re.findall(r"RECT\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)\s+([\d.\-]+)", pin.group(2))]
                if rects:
                    x1, y1, x2, y2 = rects[0]
                    pins[pin.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    return sizes, pins


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.S | re.M)
    if not units or not components or not nets:
        raise ValueError("no units, COMPONENTS or NETS")
    dbu = int(units.group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components.group(1), re.S | re.M):
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", match.group(3))
        places[match.group(1).replace("\\", "")] = (
            match.group(2), (int(place.group(1)) / dbu, int(place.group(2)) / dbu, place.group(3)) if place else None)
    connections = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);", nets.group(1), re.S | re.M):
        body = match.group(2).split("+ ROUTED")[0].split("+ USE")[0]
        connections.append([(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", body)])
    return places, connections


def pin_point(place, size, offset):
    x, y, orient = place
    width, height = size
    px, py = offset
    if orient == "N":
        return x + px, y + py
    if orient == "FS":
        return x + px, y + height - py
    if orient == "FN":
        return x + width - px, y + py
    if orient == "S":
        return x + width - px, y + height - py
    raise ValueError(f"orientation {orient}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--master", default="RM_IHPSG13_2P_512x32_c2_bm_bist")
    parser.add_argument("--pins", default=r"^[AB]_DOUT\[\d+\]$")
    parser.add_argument("--limit", type=float, default=40.0)
    args = parser.parse_args()

    for path in [args.def_path] + args.lef:
        if not Path(path).is_file():
            return fail(f"missing input {path}")
    sizes, macro_pins = read_lef(args.lef, args.master)
    if args.master not in sizes or not macro_pins:
        return fail(f"no LEF for {args.master}")
    try:
        places, connections = read_def(args.def_path)
    except ValueError as error:
        return fail(f"{args.def_path}: {error}")
    macros = {name: place for name, (master, place) in places.items() if master == args.master}
    if not macros or any(place is None for place in macros.values()):
        return fail(f"{len(macros)} placed instances of {args.master}")
    pattern = re.compile(args.pins)

    rows = {name: [] for name in sorted(macros)}
    faults = []
    unused = 0
    for conns in connections:
        drivers = [(inst, pin) for inst, pin in conns if inst in macros and pattern.match(pin)]
        if not drivers:
            continue
        if len(drivers) != 1:
            faults.append(f"{len(drivers)} data-out pins on one net {drivers[:2]}")
            continue
        macro, pin = drivers[0]
        sinks = [(inst, p) for inst, p in conns if (inst, p) != (macro, pin)]
        if not sinks:
            unused += 1
            continue
        flops = [(inst, p) for inst, p in sinks if inst in places and SEQUENTIAL.match(places[inst][0]) and p == "D"]
        if len(sinks) != 1 or len(flops) != 1:
            faults.append(f"{macro}/{pin} drives {sinks[:3]}, not the D pin of one flop")
            continue
        flop = flops[0][0]
        master, place = places[flop]
        if place is None or master not in sizes:
            faults.append(f"{flop} unplaced or without a LEF size")
            continue
        px, py = pin_point(macros[macro], sizes[args.master], macro_pins[pin])
        cx, cy = place[0] + sizes[master][0] / 2, place[1] + sizes[master][1] / 2
        rows[macro].append((abs(cx - px) + abs(cy - py), pin, flop))

    total = sum(len(found) for found in rows.values())
    print(f"data-out pins: {total} drive a capture flop, {unused} drive nothing")
    far = []
    print(f"{'macro':<18} {'captured':>8} {'largest um':>10} {'mean um':>8}  farthest")
    for macro, found in rows.items():
        found.sort(reverse=True)
        far += [(d, macro, pin, flop) for d, pin, flop in found if d > args.limit]
        largest = found[0] if found else (0.0, "-", "-")
        mean = sum(d for d, _, _ in found) / len(found) if found else 0.0
        print(f"{macro:<18} {len(found):>8} {largest[0]:>10.1f} {mean:>8.1f}  {largest[1]} -> {largest[2]}")
    status = 0
    if faults:
        status = fail(f"{len(faults)} data-out nets without a single capture flop: {faults[:3]}")
    if total == 0:
        status = fail("no data-out pin drives a capture flop")
    if far:
        far.sort(reverse=True)
        status = fail(f"{len(far)} of {total} capture flops farther than {args.limit:.0f} um from their pin: "
                      + ", ".join(f"{flop} {d:.1f} um from {macro}/{pin}" for d, macro, pin, flop in far[:3]))
    if status == 0:
        print(f"PASS capture distance: {total} capture flops, each within {args.limit:.0f} um of its data-out pin")
    return status


if __name__ == "__main__":
    sys.exit(main())
