# Sign-off configuration of the three-tap derivative of helenium_dpd

include = [
  "signoff/helenium_dpd_taps3.limits.toml",
  "signoff/helenium_dpd_taps3.power.toml",
  "signoff/helenium_dpd.common.toml",
]
design = "designs/helenium_dpd_taps3.json"

# The build folder can be moved for a trial run: signoff run ... -D layout=build/NAME
[vars]
layout = "build/helenium_dpd_taps3"

[files]
synth = "$layout/synth/helenium_dpd.v"
def = "$layout/final/helenium_dpd.def"
gds = "$layout/final/helenium_dpd.gds"

# The IR run's feed points are generated from the final layout and committed.
[[rebuilt]]
committed = "signoff/helenium_dpd_taps3.power.toml"
built = "$layout/final/power.toml"

# The pin order handed to the chip is generated from the final layout and committed. Its
# names, edges and sequence equal release 1.0's (make check-pin-order).
[[rebuilt]]
committed = "doc/pin_order_taps3.txt"
built = "$layout/views/helenium_dpd.pin_order.txt"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/helenium_dpd_taps3/helenium_dpd.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/helenium_dpd_taps3/helenium_dpd.scan_shift.sdc"]

# Faults of our own
# The register-write latency is given in the interface description as a number, and
# the bench checks it in every cycle: one cycle more must fail the bench.
[[fault]]
patch = "tests/faults/register_latency.patch"
fails = "bench"
