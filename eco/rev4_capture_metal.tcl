# Revision 4: the capture's read-back comparison in spare cells, a metal-only change of revision
# 3's final database. Connections change and the changed nets are routed again; no cell is added,
# removed, moved or resized.

source flow/settings.tcl
set_thread_count $thread_count

set metal_input [setting_from_env ECO_INPUT build/helenium_dpd_taps3_rev3/final/$design_name.odb]
set plan_file [setting_from_env REV4_PLAN eco/rev4_plan.tcl]
set metal_output_dir [setting_from_env ECO_OUTPUT_DIR $final_dir]
set report_dir $results_dir/reports
file mkdir $report_dir $metal_output_dir

read_corner_libraries
read_db $metal_input
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

source eco/rev4_apply.tcl
source $plan_file

# Start state
set start {}
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
set start_nets {}
foreach net [$block getNets] {
  dict set start_nets [$net getName] 1
}

# Reconnect
set touched [rev4_reconnect]
set congestion_report $report_dir/rev4_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  rev4_fail "global routing of the changed nets left overflow, listed in $congestion_report"
}
detailed_route -output_drc $report_dir/rev4_drc.rpt -verbose 1
rev4_protect $touched

# Cells against the start
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getOrigin] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start $name] || [dict get $start $name] ne $now} {
    lappend changed $name
  }
}
if {$changed ne {} || [llength [$block getInsts]] != [dict size $start]} {
  rev4_fail "cells were added, removed, moved or resized: [lrange $changed 0 9]"
}
set added_nets {}
foreach net [$block getNets] {
  if {![dict exists $start_nets [$net getName]]} {
    if {![string match eco4_* [$net getName]]} {
      rev4_fail "net [$net getName] is new but not the plan's"
    }
    lappend added_nets [$net getName]
  }
}

# Router checks over the whole layout
set antenna_count [check_antennas -report_file $report_dir/rev4_antenna.rpt]
drt::check_drc -output_file $report_dir/rev4_check_drc.rpt
set drc_count 0
set stream [open $report_dir/rev4_check_drc.rpt]
foreach line [split [read $stream] \n] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $stream

# Routed nets and their lengths
set routed {}
set unrouted {}
foreach name [lsort $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  lappend routed [format "%-34s %8.1f um %3d pins" $name [expr {[$wire getLength] / double([$block getDefUnits])}] \
    [llength [$net getITerms]]]
}
set stream [open $report_dir/rev4_nets.rpt w]
puts $stream [join $routed \n]
close $stream
puts [format "rev4 metal: %d cells, none added, removed, moved or resized; %d spare cells used; %d new nets; %d nets routed again; %d antenna violations; %d router DRC markers" \
  [dict size $start] [llength $plan_cells] [llength $added_nets] [llength $routed] $antenna_count $drc_count]
if {$antenna_count > 0 || $drc_count > 0 || $unrouted ne {}} {
  rev4_fail "the changed layout has $antenna_count antenna violations, $drc_count DRC markers and unrouted nets: $unrouted"
}

# Views
# The database and DEF are written ahead of extraction, as the finish stage writes them.
write_db $metal_output_dir/$design_name.odb
write_def $metal_output_dir/$design_name.def
write_verilog -remove_cells $fill_cells $metal_output_dir/$design_name.v

# Timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $metal_output_dir/$design_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $metal_output_dir/$design_name.spef
}
report_corner_slacks "rev4 routed"
set through {}
foreach entry $plan_cells {
  set cell [lindex $entry 0]
  foreach iterm [[$block findInst $cell] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend through [get_pins $cell/[[$iterm getMTerm] getName]]
    }
  }
}
foreach {scene side} {slow max fast max slow min fast min} {
  report_checks -through $through -path_delay $side -scene $scene -format full -fields {slew cap} -digits 3 \
    > $report_dir/rev4_paths_${scene}_$side.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
