#!/usr/bin/env python3
import argparse
import re
import sys

PLACE = re.compile(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)")


def pin_block(text, name):
    pins = re.search(r"^PINS \d+ ;$.*?^END PINS$", text, re.S | re.M)
    block = re.search(rf"^    - {re.escape(name)} \+ NET .*?;$", pins.group(0), re.S | re.M) if pins else None
    if not block:
        sys.exit(f"edit_def: no pin {name}")
    if len(PLACE.findall(block.group(0))) != 1:
        sys.exit(f"edit_def: pin {name} has no single placement")
    return pins.start() + block.start(), block.group(0)


def replace_place(block, x, y):
    return PLACE.sub(lambda m: f"+ {m.group(1)} ( {x} {y} )", block)


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with one edit of its pins, outline or fill")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--move-pin", nargs=3, metavar=("PIN", "DX", "DY"), help="shift in database units")
    parser.add_argument("--swap-pins", nargs=2, metavar=("PIN", "PIN"))
    parser.add_argument("--die-x", nargs=2, type=int, metavar=("OLD", "NEW"), help="move every die corner at x OLD to x NEW")
    parser.add_argument("--die-y", nargs=2, type=int, metavar=("OLD", "NEW"), help="move every die corner at y OLD to y NEW")
    parser.add_argument("--mirror-pin", metavar="PIN", help="mirror a pin across the die's vertical centre line")
    parser.add_argument("--move-component", nargs=3, metavar=("NAME", "DX", "DY"), help="shift in database units")
    parser.add_argument("--remove-fill", action="store_true")
    args = parser.parse_args()
    text = open(args.def_path).read()

    if args.move_pin:
        name, dx, dy = args.move_pin[0], int(args.move_pin[1]), int(args.move_pin[2])
        start, block = pin_block(text, name)
        _, x, y = PLACE.search(block).groups()
        text = text[:start] + replace_place(block, int(x) + dx, int(y) + dy) + text[start + len(block):]
        print(f"edit_def: pin {name} moved by {dx} {dy}")

    if args.swap_pins:
        first, second = args.swap_pins
        first_start, first_block = pin_block(text, first)
        second_start, second_block = pin_block(text, second)
        _, first_x, first_y = PLACE.search(first_block).groups()
        _, second_x, second_y = PLACE.search(second_block).groups()
        edits = sorted([(first_start, first_block, replace_place(first_block, second_x, second_y)),
                        (second_start, second_block, replace_place(second_block, first_x, first_y))], reverse=True)
        for start, block, moved in edits:
            text = text[:start] + moved + text[start + len(block):]
        print(f"edit_def: pins {first} and {second} swapped")

    if args.die_x:
        old, new = args.die_x
        line = re.search(r"^DIEAREA (.*) ;$", text, re.M)
        corners = re.findall(r"\( (-?\d+) (-?\d+) \)", line.group(1)) if line else []
        moved = [(new if int(x) == old else int(x), int(y)) for x, y in corners]
        if sum(int(x) == old for x, _ in corners) < 2:
            sys.exit(f"edit_def: fewer than two die corners at x {old}")
        text = text.replace(line.group(0), "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in moved) + " ;", 1)
        print(f"edit_def: die corners at x {old} moved to x {new}")

    if args.die_y:
        old, new = args.die_y
        line = re.search(r"^DIEAREA (.*) ;$", text, re.M)
        corners = re.findall(r"\( (-?\d+) (-?\d+) \)", line.group(1)) if line else []
        if not any(int(y) == old for _, y in corners):
            sys.exit(f"edit_def: no die corner at y {old}")
        moved = [(int(x), new if int(y) == old else int(y)) for x, y in corners]
        text = text.replace(line.group(0), "DIEAREA " + " ".join(f"( {x} {y} )" for x, y in moved) + " ;", 1)
        print(f"edit_def: die corners at y {old} moved to y {new}")

    if args.mirror_pin:
        line = re.search(r"^DIEAREA (.*) ;$", text, re.M)
        xs = [int(x) for x, _ in re.findall(r"\( (-?\d+) (-?\d+) \)", line.group(1))] if line else []
        if not xs:
            sys.exit("edit_def: no DIEAREA")
        start, block = pin_block(text, args.mirror_pin)
        _, x, y = PLACE.search(block).groups()
        mirrored = min(xs) + max(xs) - int(x)
        text = text[:start] + replace_place(block, mirrored, int(y)) + text[start + len(block):]
        print(f"edit_def: pin {args.mirror_pin} mirrored from x {x} to x {mirrored}")

    if args.move_component:
        name, dx, dy = args.move_component[0], int(args.move_component[1]), int(args.move_component[2])
        escaped = re.escape(name.replace("[", "\\[").replace("]", "\\]"))
        line = re.search(rf"^    - ({escaped}|{re.escape(name)}) \S+ .*?;$", text, re.S | re.M)
        if not line or len(PLACE.findall(line.group(0))) != 1:
            sys.exit(f"edit_def: no placed component {name}")
        _, x, y = PLACE.search(line.group(0)).groups()
        text = text[:line.start()] + replace_place(line.group(0), int(x) + dx, int(y) + dy) + text[line.end():]
        print(f"edit_def: component {name} moved by {dx} {dy}")

    if args.remove_fill:
        components = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
        line = re.search(r"^    - (\S+) sg13g2_fill_\d+ .*?;\n", text, re.M)
        if not components or not line:
            sys.exit("edit_def: no fill cell")
        text = text[:line.start()] + text[line.end():]
        count = int(components.group(1))
        text = text.replace(components.group(0), f"COMPONENTS {count - 1} ;", 1)
        print(f"edit_def: fill cell {line.group(1)} removed")

    open(args.output, "w").write(text)


if __name__ == "__main__":
    main()
