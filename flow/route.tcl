# Global and detailed routing

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_corner_libraries
read_db $results_dir/4_scan_hold.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells

set report_dir $results_dir/reports
file mkdir $report_dir

# Layers
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The stage fails on any overflow, which the congestion report lists edge by edge.
proc fail_on_overflow {report} {
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set edges [regexp -all -line {^violation type:} $text]
    if {$edges > 0} {
      error "global routing left overflow on $edges gcell edges, listed in $report"
    }
  }
}

# Global route
set congestion_report $report_dir/5_global_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report
fail_on_overflow $congestion_report

estimate_parasitics -global_routing
report_corner_slacks "global route"

# Repair on global routes
global_route -start_incremental
release_test_ports
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
hold_test_ports
repair_timing -setup -setup_margin 0.0
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $congestion_report
fail_on_overflow $congestion_report

estimate_parasitics -global_routing
report_corner_slacks "repaired global route"
report_hold_buffers

# Antennas
repair_antennas $antenna_diode -ratio_margin 30
check_placement
global_connect
check_antennas

# Fill
# Plain fill cells only, because the kit's decap cells break M1.b.
filler_placement $fill_cells
global_connect
check_placement

# Detailed route
set_thread_count $thread_count
detailed_route -output_drc $report_dir/5_route_drc.rpt -verbose 1

write_db $results_dir/5_route.odb
