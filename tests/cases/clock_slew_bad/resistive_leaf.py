#!/usr/bin/env python3
"""Copy a SPEF with the wire resistance of one clock leaf net raised.

The leaf net named by the pattern that has the most instance pins (the first
such in the file) is taken, each of its *RES values is multiplied by the scale
and raised by a fixed resistance, and its sink pins are written one per line,
so that the clock-path slew check can be required to fail on some of those
pins and on no other.
"""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--sinks", required=True)
    parser.add_argument("--pattern", default=r"^clknet_leaf_")
    parser.add_argument("--scale", type=float, default=40.0)
    parser.add_argument("--add-ohms", type=float, default=2000.0)
    args = parser.parse_args()

    lines = open(args.spef).read().splitlines(keepends=True)
    names = {}
    for line in lines:
        match = re.match(r"^(\*\d+) (\S+)$", line.strip())
        if match:
            names[match.group(1)] = match.group(2)
        elif line.startswith("*D_NET"):
            break

    # The net with the most instance pins among those named by the pattern
    best, best_pins, current, pins = None, [], None, []
    for line in lines:
        if line.startswith("*D_NET"):
            current = line.split()[1]
            pins = []
        elif current and line.startswith("*I "):
            pins.append(line.split()[1])
        elif current and line.startswith("*END"):
            if re.search(args.pattern, names.get(current, current)) and len(pins) > len(best_pins):
                best, best_pins = current, pins
            current = None
    if best is None:
        sys.exit(f"resistive_leaf: no net matches {args.pattern}")

    def pin_name(pin):
        inst, _, port = pin.rpartition(":")
        return f"{names.get(inst, inst)}/{port}"

    sinks = []
    scaled = 0
    inside = section = None
    with open(args.output, "w") as out:
        for line in lines:
            if line.startswith("*D_NET"):
                inside = line.split()[1] == best
                section = None
            elif inside and line.startswith("*"):
                section = line.split()[0]
                if section == "*END":
                    inside = False
            if inside and line.startswith("*I ") and line.split()[2] == "I":
                sinks.append(pin_name(line.split()[1]))
            if inside and section == "*RES" and re.match(r"^\d+ ", line):
                fields = line.split()
                fields[3] = f"{float(fields[3]) * args.scale + args.add_ohms:.6g}"
                line = " ".join(fields) + "\n"
                scaled += 1
            out.write(line)
    if not scaled or not sinks:
        sys.exit(f"resistive_leaf: net {names.get(best, best)} has {scaled} resistors and {len(sinks)} sinks")
    with open(args.sinks, "w") as out:
        out.write("\n".join(sinks) + "\n")
    print(f"resistive_leaf: {names.get(best, best)}, {scaled} resistors times {args.scale:g} plus {args.add_ohms:g} ohm, "
          f"{len(sinks)} sinks")


if __name__ == "__main__":
    main()
