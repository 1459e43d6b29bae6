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

# Functional budget in the shift round
# Shift gives the paths between the two trees hold checks, and its repair sees only its own
# mode. Where such a path shares nets with a functional path of little setup slack, delay cells
# on the shared nets spend the functional budget, so the shift round leaves the nets that the
# functional round listed alone, and its delay cells go on the branches that only shift needs.
set protected_file $results_dir/func_protected.txt
set protected {}
if {$fix_sdc ne $sdc_file} {
  set stream [open $protected_file r]
  foreach line [split [string trim [read $stream]] "\n"] {
    lassign $line kind name
    set object [expr {$kind eq "net" ? [get_nets -quiet $name] : [get_cells -quiet $name]}]
    if {$object ne ""} {
      lappend protected $object
    }
  }
  close $stream
  if {$protected ne {}} {
    set_dont_touch $protected
  }
  puts "$fix_title: [llength $protected] nets and cells of functional paths under $fix_protected_slack ns of setup slack held"
}

repair_timing -hold -hold_margin $fix_hold_margin
if {$protected ne {}} {
  unset_dont_touch $protected
}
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

# The nets and cells that drive functional paths with little setup slack, for the shift round
if {$fix_sdc eq $sdc_file} {
  set names {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack >= $fix_protected_slack} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      dict set names [list net [get_full_name $net]] 1
    }
    dict set names [list cell [get_full_name [get_cells -of_objects $pin]]] 1
  }
  set stream [open $protected_file w]
  puts $stream [join [dict keys $names] "\n"]
  close $stream
  puts "$fix_title: [dict size $names] nets and cells of functional paths under $fix_protected_slack ns of setup slack listed"
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_hold_buffers

write_db $results_dir/$fix_output
