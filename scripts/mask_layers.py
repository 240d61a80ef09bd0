#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


# GDS layers by name, from the kit's layer map for the layout flow
def layer_names(map_file):
    names = {}
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or line.startswith("#"):
                continue
            number = (int(words[2]), int(words[3]))
            if words[0] == "NAME":
                names.setdefault(number, words[1].replace("/", "."))
            else:
                names.setdefault(number, words[0] if number[1] == 0 else f"{words[0]}.{number[1]}")
    return names


def load(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cells()
    if len(top) != 1:
        raise SystemExit(f"mask_layers: {path} has {len(top)} top cells")
    return layout, top[0]


def main():
    parser = argparse.ArgumentParser(description="Layers whose shapes differ between two layouts")
    parser.add_argument("--base", required=True)
    parser.add_argument("--change", required=True)
    parser.add_argument("--map", required=True, help="the flow's layer map, for layer names")
    parser.add_argument("--allowed", nargs="+", required=True, help="layer names that may differ")
    args = parser.parse_args()

    names = layer_names(args.map)
    base, base_top = load(args.base)
    change, change_top = load(args.change)
    layers = {}
    for layout, key in ((base, "base"), (change, "change")):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), {})[key] = index

    store = db.DeepShapeStore()
    differing = []
    print(f"{'layer':>14} {'gds':>7} {'base':>9} {'change':>9} {'differing um2':>14}")
    for number in sorted(layers):
        entry = layers[number]
        first = db.Region(base_top.begin_shapes_rec(entry["base"]), store) if "base" in entry else db.Region()
        second = db.Region(change_top.begin_shapes_rec(entry["change"]), store) if "change" in entry else db.Region()
        difference = first ^ second
        area = difference.area() * base.dbu * base.dbu
        name = names.get(number, "")
        label = name or f"{number[0]}/{number[1]}"
        print(f"{label:>14} {number[0]:>4}/{number[1]:<2} {first.count():>9} {second.count():>9} {area:>14.3f}")
        if not difference.is_empty():
            differing.append(label)

    print(f"mask_layers: {len(differing)} layers differ: {' '.join(differing) or 'none'}")
    outside = [name for name in differing if name not in args.allowed]
    if outside:
        print(f"FAIL layers outside {' '.join(args.allowed)} differ: {' '.join(outside)}")
        return 1
    if not differing:
        print("FAIL no layer differs, so the two layouts are the same")
        return 1
    print(f"PASS only {' '.join(args.allowed)} may differ, and {len(differing)} of them do")
    return 0


if __name__ == "__main__":
    sys.exit(main())
