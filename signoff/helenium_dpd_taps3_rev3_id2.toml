# Sign-off configuration of the three-tap derivative's revision 3 with its revision field at 2

include = [
  "signoff/helenium_dpd_taps3_rev3.limits.toml",
  "signoff/helenium_dpd_taps3_rev3.power.toml",
  "signoff/helenium_dpd.common.toml",
]
name = "helenium_dpd_taps3_rev3-id2"
design = "designs/helenium_dpd_taps3_rev3_id2.json"

# The testbench refuses ID revision 3, so the bench, coverage, mutant, gate-level, power and IR
# checks judge this stand-in: revision 3's layout and synthesized netlist with bit 0 of the revision field moved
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

# The engine testbench stays with revision 3's own configuration, so that coverage and mutants
# here are judged on the main testbench alone, as at a release.

# Faults of our own
# The register-write latency is given in the interface description as a number, and
# the bench checks it in every cycle: one cycle more must fail the bench. Revision 3 has its
# own copy of the register file, so its fault patches that copy.
[[fault]]
patch = "tests/faults/register_latency_rev3.patch"
fails = "bench"
