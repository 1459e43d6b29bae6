# Sign-off configuration of the ECO revision of helenium_dpd

include = [
  "signoff/helenium_dpd.limits.toml",
  "signoff/helenium_dpd.power.toml",
  "signoff/helenium_dpd.common.toml",
]
name = "helenium_dpd-eco"
design = "design.json"

# The base revision is the ECO's start: signoff run ... -D eco_layout=build/NAME
[vars]
base_layout = "build/helenium_dpd"
eco_layout = "build/helenium_dpd_eco"

[files]
synth = "$base_layout/synth/helenium_dpd.v"
def = "$eco_layout/final/helenium_dpd.def"
gds = "$eco_layout/final/helenium_dpd.gds"

[[rebuilt]]
committed = "signoff/helenium_dpd.power.toml"
built = "$eco_layout/final/power.toml"

[[rebuilt]]
committed = "doc/pin_order.txt"
built = "$eco_layout/views/helenium_dpd.pin_order.txt"

# ECO limits
# The ECO's constraints set its 60 ps hold uncertainty and 0.6 ns transition limit, and
# the slack and electrical checks judge the layout against them. The locked limits
# already set each clock's uncertainty and max_slew_ns, and this configuration can't
# tighten them (signoff/pending, eco_limits), so make eco-limits reads the values from
# the ECO's constraints instead.

# Modes

[[mode]]
name = "func"
sdc = ["eco/helenium_dpd.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["eco/helenium_dpd.scan_shift.sdc"]

# What the ECO keeps
[frozen]
start = "$base_layout/final/helenium_dpd.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "hold and transition repair after netlist freeze: clock tree, SRAMs, pins, grid and scan order stay as signed off"

# ECO targets
# An instance is any cell of the base revision but fill, the eight SRAMs included
# (specification, section ECO). The base count is taken back from the ECO's own figures.
[[goal]]
figure = "eco_added_or_moved_pct"
value = "(cells_added + cells_moved) * 100.0 / (placed_cells - cells_added + cells_removed + 8)"
max = 3.0

[[goal]]
figure = "cells_removed"
max = 0

# Faults of our own
# The register-write latency is given in the interface description as a number, and
# the bench checks it in every cycle: one cycle more must fail the bench.
[[fault]]
patch = "tests/faults/register_latency.patch"
fails = "bench"
