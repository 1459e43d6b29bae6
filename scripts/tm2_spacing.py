#!/usr/bin/env python3
# TopMetal2 in the final GDS: no shape of the block, and the kit's TM2.bR spacing measured
import argparse
import sys

import klayout.db as db

TOP_METAL2 = 134
DRAWING = 0
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
SEARCH_UM = 50.0


def fail(message):
    print(f"TM2 FAIL {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("gds", nargs="?", default="build/helenium_dpd/final/helenium_dpd.gds")
parser.add_argument("--top", default="helenium_dpd")
arguments = parser.parse_args()

layout = db.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    fail(f"cannot read {arguments.gds}: {error}")
top = layout.cell(arguments.top)
if top is None:
    fail(f"{arguments.gds} has no cell {arguments.top}")
if top.bbox().empty():
    fail(f"cell {arguments.top} is empty")
dbu = layout.dbu

# Shapes on TopMetal2
shape_counts = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == TOP_METAL2:
        shapes = db.Region(top.begin_shapes_rec(index))
        if not shapes.is_empty():
            shape_counts[info.datatype] = shapes.count()
metal = db.Region()
drawing = layout.find_layer(TOP_METAL2, DRAWING)
if drawing is not None:
    metal = db.Region(top.begin_shapes_rec(drawing)).merged()
print(f"TopMetal2 ({TOP_METAL2}/*) in {arguments.top}: "
      + (", ".join(f"{count} shapes on {TOP_METAL2}/{datatype}" for datatype, count in sorted(shape_counts.items()))
         or "no shapes"))

# TM2.bR
# Lines wider than 5 um are what survives shrinking by half that width and growing back. Each
# facing pair of edges that runs side by side for more than 50 um is measured up to 50 um apart,
# and the pair counts when one of its two lines has a wide part.
half_width = int(round(WIDE_UM / 2 / dbu))
wide = metal.sized(-half_width).sized(half_width) & metal
pairs = metal.space_check(int(round(SEARCH_UM / dbu)), False, db.Metrics.Projection, None,
                          int(round(RUN_UM / dbu)) + 1, None)
measured = []
for pair in pairs.each():
    lines = [metal.interacting(db.Region(db.Box(edge.bbox().enlarged(1, 1)))) for edge in (pair.first, pair.second)]
    if any(not line.interacting(wide).is_empty() for line in lines):
        measured.append((pair.distance() * dbu, pair))
measured.sort(key=lambda entry: entry[0])
violations = [entry for entry in measured if entry[0] < SPACE_UM]

print(f"TM2.bR: {metal.count()} merged lines, {wide.count()} wider than {WIDE_UM:g} um, "
      f"{len(measured)} pairs with a wide line within {SEARCH_UM:g} um over more than {RUN_UM:g} um")
if measured:
    print(f"TM2.bR: closest such pair {measured[0][0]:.3f} um apart (at least {SPACE_UM:g} um)")
for distance, pair in violations[:10]:
    box = pair.bbox()
    print(f"  {distance:.3f} um between ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
          f"and ({box.right * dbu:.2f}, {box.top * dbu:.2f})")

failures = []
if shape_counts:
    failures.append("the block has shapes on TopMetal2, which belongs to the chip")
if violations:
    failures.append(f"{len(violations)} TopMetal2 pairs closer than {SPACE_UM:g} um (TM2.bR)")
for failure in failures:
    print(f"TM2 FAIL {failure}")
if failures:
    sys.exit(1)
print("TM2 PASS")
