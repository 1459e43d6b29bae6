# Sign-off configuration of the three-tap derivative at design revision 3

include = [
  "signoff/helenium_dpd_taps3_rev3.limits.toml",
  "signoff/helenium_dpd_taps3_rev3.power.toml",
  "signoff/helenium_dpd.common.toml",
]
design = "designs/helenium_dpd_taps3_rev3.json"

# The build folder can be moved for a trial run: signoff run ... -D layout=build/NAME
[vars]
layout = "build/helenium_dpd_taps3_rev3"

[files]
synth = "$layout/synth/helenium_dpd.v"
def = "$layout/final/helenium_dpd.def"
gds = "$layout/final/helenium_dpd.gds"

# The IR run's feed points are generated from the final layout and committed.
[[rebuilt]]
committed = "signoff/helenium_dpd_taps3_rev3.power.toml"
built = "$layout/final/power.toml"

# The pin order handed to the chip is generated from the final layout and committed. Its
# names, edges and sequence equal release 1.0's (make check-pin-order).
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

# Engine runs that the locked testbench leaves out: STOP in a fit followed by UPDATE, two
# continuous updates followed by STOP, and updates from small basis samples, each compared with
# the model. They do not count at a release, so the mutant and coverage bars are met by the
# locked testbench alone.
[[extra_bench]]
top = "helenium_dpd_engine_tb"
files = ["tb/dpd_model_pkg.sv", "tests/engine_bench/helenium_dpd_engine_tb.sv"]
plusargs = ["+test=stop_fit +stop=early", "+test=stop_fit +stop=middle", "+test=stop_fit +stop=late", "+test=continuous",
  "+test=small_signal", "+test=fifth_order"]

# Faults of our own
# The register-write latency is given in the interface description as a number, and
# the bench checks it in every cycle: one cycle more must fail the bench. Revision 3 has its
# own copy of the register file, so its fault patches that copy.
[[fault]]
patch = "tests/faults/register_latency_rev3.patch"
fails = "bench"
