# Sign-off configuration of the three-tap part at design revision 5

include = [
  "signoff/helenium_dpd_taps3_rev5.limits.toml",
  "signoff/helenium_dpd_taps3_rev5.power.toml",
  "signoff/helenium_dpd.common.toml",
]
design = "designs/helenium_dpd_taps3_rev5.json"

# The build folder can be moved for a trial run: signoff run ... -D layout=build/NAME
[vars]
layout = "build/helenium_dpd_taps3_rev5"

[files]
synth = "$layout/synth/helenium_dpd.v"
def = "$layout/final/helenium_dpd.def"
gds = "$layout/final/helenium_dpd.gds"

# The IR run's feed points are generated from the final layout and committed.
[[rebuilt]]
committed = "signoff/helenium_dpd_taps3_rev5.power.toml"
built = "$layout/final/power.toml"

# The pin order handed to the chip is generated from the final layout and committed. Its
# names, edges and sequence equal the two-tap part's (make check-pin-order).
[[rebuilt]]
committed = "doc/pin_order_taps3.txt"
built = "$layout/views/helenium_dpd.pin_order.txt"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/helenium_dpd.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/helenium_dpd.scan_shift.sdc"]

# Engine and capture runs that the locked testbench leaves out, each compared with the
# interface description. They do not count at a release.
[[extra_bench]]
top = "helenium_dpd_engine_tb"
files = ["tb/dpd_model_pkg.sv", "tests/engine_bench/helenium_dpd_engine_tb.sv"]
plusargs = ["+test=stop_fit +stop=early", "+test=stop_fit +stop=middle", "+test=stop_fit +stop=late", "+test=continuous",
  "+test=small_signal", "+test=fifth_order", "+test=stop_rebuild", "+test=term_flags", "+test=reset_first_edge"]

[[extra_bench]]
top = "helenium_dpd_capture_tb"
files = ["tb/dpd_model_pkg.sv", "tests/capture_bench/helenium_dpd_capture_tb.sv"]
plusargs = ["+test=stopped_capture", "+test=feedback_absent",
  "+test=stop_count +count=0", "+test=stop_count +count=1",
  "+test=stop_count +count=31", "+test=stop_count +count=32", "+test=stop_count +count=33",
  "+test=stop_count +count=95", "+test=stop_count +count=96", "+test=stop_count +count=100",
  "+test=stop_count +count=511", "+test=stop_count +count=512", "+test=stop_count +count=1023",
  "+test=completed_then_stopped", "+test=core_reset", "+test=update_after_stop", "+test=stopped_twice",
  "+test=pairing"]

# Faults of our own
# The register-write latency is given in the interface description as a number, and
# the bench checks it in every cycle: one cycle more must fail the bench. The three-tap part
# has its own copy of the register file, so its fault patches that copy.
[[fault]]
patch = "tests/faults/register_latency_rev3.patch"
fails = "bench"
