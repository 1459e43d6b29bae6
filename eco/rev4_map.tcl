# Mapping of revision 4's read-back comparison onto revision 3's spare cells, read only
#
# The plan is applied in memory and routed globally, and the new nets and paths are reported
# from the global routes' parasitics. Nothing is written back to the database.

source flow/settings.tcl
set_thread_count $thread_count

set map_input [setting_from_env ECO_INPUT build/helenium_dpd_taps3_rev3/final/$design_name.odb]
set plan_file [setting_from_env REV4_PLAN eco/rev4_plan_full.tcl]
set report_file [setting_from_env REV4_MAP_REPORT $results_dir/reports/rev4_map.rpt]
file mkdir [file dirname $report_file] $results_dir/reports

read_corner_libraries
read_db $map_input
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

# Reconnect and route globally
set touched [rev4_reconnect]
global_route -end_incremental -allow_congestion -congestion_report_file $results_dir/reports/rev4_map_congestion.rpt
estimate_parasitics -global_routing
report_corner_slacks "rev4 map"

# New nets
# Transition at the slow corner against the limit less the repair rounds' margin
set limit 0.6
set target [expr {$limit * (100 - $fix_slew_margin) / 100.0}]
set lines {}
set worst_slew 0.0
set over {}
set new_nets [lsort [lsearch -all -inline $touched eco4_*]]
set existing [lsort [lsearch -all -inline -not $touched eco4_*]]
lappend lines [format "%-28s %-40s %8s %8s %6s" net driver length_um slew_ns loads]

# Global route lengths, one line a net
set length_file $results_dir/reports/rev4_map_lengths.txt
report_wire_length -net [concat $new_nets $existing] -global_route -file $length_file
set lengths {}
set stream [open $length_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^grt: (\S+) ([0-9.]+) } $line -> name length]} {
    dict set lengths $name $length
  }
}
close $stream
foreach name [concat $new_nets $existing] {
  set net [$block findNet $name]
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    } else {
      incr loads
    }
  }
  if {$driver eq "" || $loads == 0} {
    continue
  }
  if {![dict exists $lengths $name]} {
    rev4_fail "no global route length for $name"
  }
  set length [dict get $lengths $name]
  set slew [get_property [get_pins $driver] slew_max]
  set worst_slew [expr {max($worst_slew, $slew)}]
  if {$slew > $target} {
    lappend over $name
  }
  lappend lines [format "%-28s %-40s %8.1f %8.3f %6d%s" $name $driver $length $slew $loads \
    [expr {$slew > $target ? "  over $target" : ""}]]
}

# Paths through the new cells
set through {}
foreach entry $plan_cells {
  set cell [lindex $entry 0]
  foreach iterm [[$block findInst $cell] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend through [get_pins $cell/[[$iterm getMTerm] getName]]
    }
  }
}
lappend lines "" "Paths through the new cells"
foreach {scene side} {slow max fast max slow min fast min} {
  with_output_to_variable text {report_checks -through $through -path_delay $side -scene $scene -format end -group_path_count 3}
  set slack ""
  foreach line [split $text \n] {
    if {[regexp {(-?\d+\.\d+)\s+\((?:MET|VIOLATED)\)\s*$} $line -> value] || [regexp {\s(-?\d+\.\d+)\s*$} $line -> value]} {
      if {$slack eq "" || $value < $slack} {
        set slack $value
      }
    }
  }
  lappend lines [format "%-5s %-5s worst slack through the new cells: %s" $scene [expr {$side eq "max" ? "setup" : "hold"}] $slack]
}
with_output_to_variable text {report_checks -through $through -path_delay max -scene slow -format full -fields {slew cap} -digits 3}
lappend lines "" $text

# Antennas on the global routes
set antenna_count [check_antennas -report_file $results_dir/reports/rev4_map_antenna.rpt]
lappend lines "" "antenna violations on the global routes: $antenna_count"

lappend lines "" [format "rev4 map: %d spare cells, %d new nets, %d nets routed again, worst transition %.3f ns (target %.3f), %d over" \
  [llength $plan_cells] [llength $new_nets] [llength $existing] $worst_slew $target [llength $over]]
set stream [open $report_file w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
