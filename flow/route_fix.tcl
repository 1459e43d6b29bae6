# One round of repair on the routed database, in the timing of one mode, sourced by a stage script

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_corner_libraries
read_db $results_dir/$fix_input
set ::clock_tree_built 1
read_sdc $fix_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set report_dir $results_dir/reports

# Extracted wires
# The extraction rules are nominal, while sign-off times the slow corner with 12% more
# capacitance and the fast one with 12% less, so the repairs keep a margin for that.
proc annotate {} {
  extract_parasitics -ext_model_file $::rcx_rules
  set spef $::results_dir/route_fix.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
annotate
report_corner_slacks "$fix_title before"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair
remove_fillers
global_route -start_incremental
if {$fix_slew} {
  release_test_ports
  repair_design -slew_margin $fix_slew_margin -cap_margin $fix_slew_margin
  hold_test_ports
}
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $fix_hold_margin
if {$fix_sdc eq $sdc_file} {
  set_case_analysis 0 [get_ports $scan_enable_port]
} else {
  set_case_analysis 1 [get_ports $scan_enable_port]
}

# Only new and resized cells move: the rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved lose their wires and are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "$fix_title: $changed cells added or resized, [dict size $touched] nets routed again"

global_connect
set congestion_report $report_dir/5_${fix_title}_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global routing of the repair left overflow, listed in $congestion_report"
}

# Fill and routing
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $report_dir/5_${fix_title}_drc.rpt -verbose 1

annotate
report_corner_slacks "$fix_title after"
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_buffers

write_db $results_dir/$fix_output
