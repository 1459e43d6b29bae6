# Helenium-DPD three-tap part at design revision 5 (the engine, capture and bridge repairs),
# sign-off limits, from the requirements and revision 3's. Every limit of revision 3 holds,
# with the ID's revision byte at 5.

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
figure = "bench_taps"
min = 3
max = 3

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

# Design revision 5: the ID register's revision byte, read by the workload run

[[goal]]
figure = "bench_revision"
min = 5
max = 5

# Revision 3's recovery targets against the derivative at design revision 2 (release 1.1,
# run 13: 61,650 synthesized cells, 74.31 mW on the workload), held by revision 5.

[[goal]]
figure = "synth_cells"
max = 55485

[[goal]]
figure = "power_mw"
max = 66.8

# Outline: revision 3's, 2,570 x 1,285 um.

[[goal]]
figure = "die_area_um2"
max = 3302450
