# Hold in scan shift, on the clock tree's database

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_corner_libraries
read_db $results_dir/4_cts.odb
source $rc_script
set_dont_use $dont_use_cells

# Shift constraints
# In shift one tester clock drives both trees, so the paths between them that the functional
# constraints treat as crossings get hold checks of their own (into the D pins of scan flops,
# which the scan mux does not take, and from the fabric registers to their ports). The
# functional mode's setup is checked again afterwards in the routing stage.
set ::clock_tree_built 1
read_sdc $scan_sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corner_slacks "shift before repair"

repair_timing -hold -hold_margin $hold_margin

global_connect
detailed_placement
check_placement
estimate_parasitics -placement
report_corner_slacks "shift after repair"
report_hold_buffers

write_db $results_dir/4_scan_hold.odb
