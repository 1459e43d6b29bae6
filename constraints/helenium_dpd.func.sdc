# Helenium-DPD functional mode

# Clocks
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name fabric_clk -period 16.666 [get_ports fabric_clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
# Every part is a production part, with the production hold margin and, below, the
# production data-net transition limit (specification, section ECO).
set_clock_uncertainty -hold 0.06 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode
# Scan is off and test_mode is held low in normal operation, so the scan muxes,
# the reset bypass and the forced clock-gate enables are timed as open.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Slew limits
set_max_transition 0.6 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set fabric_reference [at_mean_arrival fabric_clk]

# Channel inputs (west)
set_input_delay {*}$core_reference -max 3.3 [get_ports {chan0_* chan1_*}]
set_input_delay {*}$core_reference -min 0.0 [get_ports {chan0_* chan1_*}]

# Feedback input (south)
set_input_delay {*}$core_reference -max 4.2 [get_ports fb_*]
set_input_delay {*}$core_reference -min 0.0 [get_ports fb_*]

# Pass-through (west in, east out)
set_input_delay {*}$core_reference -max 4.6 [get_ports mon_in_*]
set_input_delay {*}$core_reference -min 0.0 [get_ports mon_in_*]
set_output_delay {*}$core_reference -max 4.2 [get_ports mon_out_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports mon_out_*]

# DAC output (east)
set_output_delay {*}$core_reference -max 3.8 [get_ports dac_*]
set_output_delay {*}$core_reference -min 0.0 [get_ports dac_*]

# AHB-Lite slave and interrupt (north)
set_input_delay {*}$fabric_reference -max 8.3 [get_ports ahb_* -filter "direction == input"]
set_input_delay {*}$fabric_reference -min 0.0 [get_ports ahb_* -filter "direction == input"]
set_output_delay {*}$fabric_reference -max 8.3 [get_ports {ahb_* irq} -filter "direction == output"]
set_output_delay {*}$fabric_reference -min 0.0 [get_ports {ahb_* irq} -filter "direction == output"]

# Resets
# The chip releases fabric_rst_n on fabric_clk, so it is timed like an AHB input.
set_input_delay {*}$fabric_reference -max 8.3 [get_ports fabric_rst_n]
set_input_delay {*}$fabric_reference -min 0.0 [get_ports fabric_rst_n]
# core_rst_n is asynchronous and only clears the reset synchronizer. Its path is
# bounded to one core_clk period, and hold does not apply to it.
set_max_delay 8.333 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Crossings between core_clk and fabric_clk
# The clocks are asynchronous. Every crossing goes through a two-stage synchronizer
# or carries data held stable until a synchronized toggle returns, so each path is
# bounded to one core_clk period and has no hold check.
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_max_delay 8.333 -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# Scan ports (south)
# The tester is idle outside shift, but the chain heads still check setup at
# their scan inputs, so the scan ports keep a small budget on core_clk. A chain
# that starts or ends in the fabric domain is bounded by the crossing limits
# above.
set_input_delay {*}$core_reference -max 2.0 [get_ports scan_in*]
set_input_delay {*}$core_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$core_reference -max 2.0 [get_ports scan_out*]
set_output_delay {*}$core_reference -min 0.0 [get_ports scan_out*]
