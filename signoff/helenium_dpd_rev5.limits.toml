# Helenium-DPD two-tap part at design revision 5 (the engine, capture and bridge repairs),
# sign-off limits, from the requirements. A production part: the production hold uncertainty
# (60 ps) and data transition limit (0.6 ns) apply from its first run.

kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_slew_ns = 0.6

# Clocks by mode

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.06, 0.25]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.06, 0.25]

# Port budgets in functional mode

[[timing.port]]
name = ["chan0_*", "chan1_*"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = "mon_in_*"
modes = ["func"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = "mon_out_*"
modes = ["func"]
output_ns = [0.0, 4.2]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# Drivers and loads in every mode

[[timing.port]]
name = ["core_clk", "fabric_clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput and latency, from the workload run's FIGURE lines

[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_update_cycles"
max = 32000

[[goal]]
figure = "update_cycles_at_three_taps"
value = "bench_update_cycles * 3 / bench_taps"
max = 32000

[[goal]]
figure = "bench_passthrough_cycles"
min = 2
max = 2

# Design revision 5 at two taps: the ID register's revision byte and the tap count, read by the
# workload run

[[goal]]
figure = "bench_revision"
min = 5
max = 5

[[goal]]
figure = "bench_taps"
min = 2
max = 2

# Outline: release 1.0's 2:1 die of 2,440 by 1,220 um, sized for 52% utilization

[[goal]]
figure = "die_area_um2"
max = 2976800
