#!/usr/bin/env python3
import argparse

import klayout.db as db

# A copy of a layout with one shape added on a base layer (Activ, 1/0), as a
# change that is not metal-only would leave.
parser = argparse.ArgumentParser()
parser.add_argument("--input", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.input)
top = layout.top_cells()[0]
activ = layout.layer(1, 0)
top.shapes(activ).insert(db.DBox(100.0, 100.0, 102.0, 101.0))
layout.write(args.output)
print(f"plant_shape: one 2 x 1 um Activ shape at (100, 100) added in {args.output}")
