#!/usr/bin/env python3
# Test layout: two wide TopMetal2 lines side by side, at a given gap
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("output")
parser.add_argument("--gap", type=float, default=4.0, help="space between the lines in um")
parser.add_argument("--width", type=float, default=10.0)
parser.add_argument("--length", type=float, default=100.0)
arguments = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("helenium_dpd")
metal1 = layout.layer(8, 0)
top_metal2 = layout.layer(134, 0)

top.shapes(metal1).insert(db.DBox(0, 0, 200, 200))
top.shapes(top_metal2).insert(db.DBox(20, 50, 20 + arguments.width, 50 + arguments.length))
left = 20 + arguments.width + arguments.gap
top.shapes(top_metal2).insert(db.DBox(left, 50, left + arguments.width, 50 + arguments.length))
layout.write(arguments.output)
