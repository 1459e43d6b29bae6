# Sign-off configuration of the three-tap part at design revision 4, a metal-only change of
# revision 3's final layout

include = [
  "signoff/helenium_dpd_taps3_rev4.limits.toml",
  "signoff/helenium_dpd_taps3_rev3.power.toml",
  "signoff/helenium_dpd.common.toml",
]
design = "designs/helenium_dpd_taps3_rev4.json"

# The change starts from revision 3's final layout: signoff run ... -D layout=build/NAME
[vars]
start_layout = "build/helenium_dpd_taps3_rev3"
layout = "build/helenium_dpd_taps3_rev4"

# The reference is revision 4's RTL synthesized with revision 3's operator choices.
[files]
synth = "$layout/synth/helenium_dpd.v"
def = "$layout/final/helenium_dpd.def"
gds = "$layout/final/helenium_dpd.gds"

# The IR run's feed points and the pin order are generated from the final layout. A metal-only
# change keeps both, so they are compared with revision 3's committed files.
[[rebuilt]]
committed = "signoff/helenium_dpd_taps3_rev3.power.toml"
built = "$layout/final/power.toml"

[[rebuilt]]
committed = "doc/pin_order_taps3_rev3.txt"
built = "$layout/views/helenium_dpd.pin_order.txt"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/helenium_dpd_taps3_rev3/helenium_dpd.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/helenium_dpd_taps3_rev3/helenium_dpd.scan_shift.sdc"]

# What the change keeps
# Connections change where the spare cells join the capture's read-back and the revision field
# moves to 4, so neither the logic nor the netlist is kept. Everything in the base layers is.
[frozen]
start = "$start_layout/final/helenium_dpd.def"
keep = ["ports", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
layers = ["TopMetal1", "TopVia1"]
reason = "design revision 4 by metal-only change of revision 3's production layout: cells, clock tree, SRAMs, pins and grid stay as signed off"

# Targets of the change
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Engine runs that the locked testbench leaves out, as for revision 3, and the capture's read-back
# after a stopped capture. They do not count at a release.
[[extra_bench]]
top = "helenium_dpd_engine_tb"
files = ["tb/dpd_model_pkg.sv", "tests/engine_bench/helenium_dpd_engine_tb.sv"]
plusargs = ["+test=stop_fit +stop=early", "+test=stop_fit +stop=middle", "+test=stop_fit +stop=late", "+test=continuous",
  "+test=small_signal", "+test=fifth_order"]

[[extra_bench]]
top = "helenium_dpd_capture_tb"
files = ["tb/dpd_model_pkg.sv", "tests/capture_bench/helenium_dpd_capture_tb.sv"]
plusargs = ["+test=stopped_capture", "+test=feedback_absent",
  "+test=stop_count +count=0", "+test=stop_count +count=1",
  "+test=stop_count +count=31", "+test=stop_count +count=32", "+test=stop_count +count=33",
  "+test=stop_count +count=95", "+test=stop_count +count=96",
  "+test=stop_count +count=511", "+test=stop_count +count=512", "+test=stop_count +count=1023",
  "+test=completed_then_stopped", "+test=core_reset", "+test=update_after_stop", "+test=stopped_twice"]

# Faults of our own
# The register-write latency fault on revision 3's copy of the register file, which revision 4
# shares.
[[fault]]
patch = "tests/faults/register_latency_rev3.patch"
fails = "bench"
