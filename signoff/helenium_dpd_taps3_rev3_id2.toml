# Sign-off configuration of the three-tap derivative's revision 3 with its revision field at 2

include = [
  "signoff/helenium_dpd_taps3_rev3.limits.toml",
  "signoff/helenium_dpd_taps3_rev3.power.toml",
  "signoff/helenium_dpd.common.toml",
]
name = "helenium_dpd_taps3_rev3-id2"
design = "designs/helenium_dpd_taps3_rev3_id2.json"

# The testbench refuses ID revision 3, so the bench, gate-level, power and IR checks judge this
# stand-in: revision 3's layout and synthesized netlist with bit 0 of the revision field moved
# from its tie-high to its tie-low cell by a metal change (make revision-metal CONFIG=helenium_dpd_taps3_rev3).
[vars]
layout = "build/helenium_dpd_taps3_rev3_id2"

[files]
synth = "$layout/synth/helenium_dpd.v"
def = "$layout/final/helenium_dpd.def"
gds = "$layout/final/helenium_dpd.gds"

# The metal change leaves the power grid as it is, so the stand-in's feed points equal revision 3's.
# The stand-in builds no hand-off views, and its pins are revision 3's, whose configuration
# holds the pin order.
[[rebuilt]]
committed = "signoff/helenium_dpd_taps3_rev3.power.toml"
built = "$layout/final/power.toml"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/helenium_dpd_taps3_rev3/helenium_dpd.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/helenium_dpd_taps3_rev3/helenium_dpd.scan_shift.sdc"]

# Engine runs that the locked testbench leaves out, as in revision 3's configuration
[[extra_bench]]
top = "helenium_dpd_engine_tb"
files = ["tb/dpd_model_pkg.sv", "tests/engine_bench/helenium_dpd_engine_tb.sv"]
plusargs = ["+test=stop_fit +stop=early", "+test=stop_fit +stop=middle", "+test=stop_fit +stop=late", "+test=continuous"]
