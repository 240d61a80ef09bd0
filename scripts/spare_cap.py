#!/usr/bin/env python3
"""Area cap of the spare-cell pool.

The starting utilization, which the floorplan check holds to 52 +/- 1% of
the L-shaped core with the pool included, is the floorplan's cells over the
core. The pool may take what is left below the band's top less a margin,
so the cap is (CAP% of the core) less the floorplan's cells. It is written
as a make include for the placement stage.
"""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import outline_points, polygon_area, read_def, read_lef, read_make_variables  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--floorplan-def", required=True)
    parser.add_argument("--floorplan-mk", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--cap", type=float, required=True, help="starting utilization with the pool, percent")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sizes, _, _ = read_lef(args.lef)
    outline = read_make_variables(args.floorplan_mk)
    core = polygon_area(outline_points(outline["CORE_AREA"]))
    _, components, _, _, _, _, _ = read_def(args.floorplan_def)
    unknown = sorted({master for master, _ in components.values() if master not in sizes})
    if unknown or not components:
        print(f"spare_cap: {len(components)} components, masters without a LEF size: {unknown[:3]}")
        return 1
    cells = sum(sizes[m][0] * sizes[m][1] for m, _ in components.values())
    limit = args.cap / 100 * core - cells
    if limit <= 0:
        print(f"spare_cap: the floorplan's cells take {100 * cells / core:.3f}% of the core, no room under {args.cap}%")
        return 1
    Path(args.output).write_text(
        f"# Written by scripts/spare_cap.py from {args.floorplan_def}\n"
        f"# core {core:.0f} um2, floorplan cells {cells:.0f} um2 ({100 * cells / core:.3f}%), cap {args.cap}%\n"
        f"export SPARE_AREA_LIMIT = {limit:.0f}\n")
    print(f"spare_cap: {limit:.0f} um2 for the pool, floorplan cells {100 * cells / core:.3f}% of {core:.0f} um2, cap {args.cap}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
