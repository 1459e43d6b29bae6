# Sign-off configuration of revision 2 of the two-tap part, a patch on the ECO revision

include = [
  "signoff/helenium_dpd.limits.toml",
  "signoff/helenium_dpd.power.toml",
  "signoff/helenium_dpd.common.toml",
]
name = "helenium_dpd-rev2"
design = "designs/helenium_dpd_rev2.json"

# The ECO revision is the patch's start: signoff run ... -D layout=build/NAME
[vars]
eco_layout = "build/helenium_dpd_eco"
layout = "build/helenium_dpd_rev2"

# The reference is revision 2 synthesized at two taps with release 1.0's operator choices.
[files]
synth = "$layout/synth/helenium_dpd.v"
def = "$layout/final/helenium_dpd.def"
gds = "$layout/final/helenium_dpd.gds"

[[rebuilt]]
committed = "signoff/helenium_dpd.power.toml"
built = "$layout/final/power.toml"

[[rebuilt]]
committed = "doc/pin_order.txt"
built = "$layout/views/helenium_dpd.pin_order.txt"

# ECO limits
# As for the ECO revision, the 60 ps hold uncertainty and 0.6 ns transition limit stand in
# the constraints, and make eco-limits reads them from the handed-off ones.

# Modes

[[mode]]
name = "func"
sdc = ["eco/helenium_dpd.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["eco/helenium_dpd.scan_shift.sdc"]

# What the patch keeps
# The logic changes where revision 2 does, and the cells change with it, so neither the
# logic nor the base layers are frozen (design review, metal-only fix).
[frozen]
start = "$eco_layout/final/helenium_dpd.def"
keep = ["ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "design revision 2 by functional ECO on the production layout: clock tree, SRAMs, pins, grid and scan order stay as signed off"

# ECO targets
# Counted against the ECO revision as for the ECO revision itself. The one removal is the
# inverter that eco/rev2_removed.txt names; make eco-frozen checks it by name.
[[goal]]
figure = "eco_added_or_moved_pct"
value = "(cells_added + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed + 8)"
max = 3.0

[[goal]]
figure = "cells_removed"
max = 1

# Faults of our own
# The register-write latency is given in the interface description as a number, and
# the bench checks it in every cycle: one cycle more must fail the bench.
[[fault]]
patch = "tests/faults/register_latency.patch"
fails = "bench"
