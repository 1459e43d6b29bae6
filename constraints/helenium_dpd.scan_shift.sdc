# Helenium-DPD scan shift mode

# Clocks
# The tester drives both clock ports from one 25 MHz clock during shift. Each
# port gets a clock of its own with the same waveform, so the two are timed
# together on every chain, lock-up latches included, while the ports of each
# tree keep their budgets from that tree's own mean arrival.
create_clock -name scan_clk -period 40.0 [get_ports core_clk]
create_clock -name scan_fabric_clk -period 40.0 [get_ports fabric_clk]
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
# Shift holds scan_en and test_mode high: the scan muxes select the chain, the
# clock gates are forced open and core_rst_n bypasses its synchronizer.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Slew limits
set_max_transition 0.6 [current_design]
set_max_transition 0.4 -clock_path [all_clocks]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {core_clk fabric_clk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set scan_reference [at_mean_arrival scan_clk]
set scan_fabric_reference [at_mean_arrival scan_fabric_clk]

# Scan chains (south)
set_input_delay {*}$scan_reference -max 10.0 [get_ports scan_in*]
set_input_delay {*}$scan_reference -min 0.0 [get_ports scan_in*]
set_output_delay {*}$scan_reference -max 10.0 [get_ports scan_out*]
set_output_delay {*}$scan_reference -min 0.0 [get_ports scan_out*]

# Functional ports and resets
# The tester holds the functional inputs and both resets and ignores the
# functional outputs while it shifts. They keep the tester budget of the scan
# ports, so that no port is left untimed. With test_mode high core_rst_n
# clears the core registers directly and reaches the core reset flag of the
# bridge, so it is timed as a tester input too.
set core_inputs [get_ports {chan* fb_* mon_in_* core_rst_n} -filter "direction == input"]
set core_outputs [get_ports {mon_out_* dac_*} -filter "direction == output"]
set_input_delay {*}$scan_reference -max 10.0 $core_inputs
set_input_delay {*}$scan_reference -min 0.0 $core_inputs
set_output_delay {*}$scan_reference -max 10.0 $core_outputs
set_output_delay {*}$scan_reference -min 0.0 $core_outputs

set fabric_inputs [get_ports {ahb_* fabric_rst_n} -filter "direction == input"]
set fabric_outputs [get_ports {ahb_* irq} -filter "direction == output"]
set_input_delay {*}$scan_fabric_reference -max 10.0 $fabric_inputs
set_input_delay {*}$scan_fabric_reference -min 0.0 $fabric_inputs
set_output_delay {*}$scan_fabric_reference -max 10.0 $fabric_outputs
set_output_delay {*}$scan_fabric_reference -min 0.0 $fabric_outputs
