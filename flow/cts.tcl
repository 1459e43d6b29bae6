# Clock trees and timing repair at the slow and fast corners

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_corner_libraries
read_db $results_dir/3_place.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAMs off the tree
# Their clock pins are taken off core_clk while the register tree is built, and hung on an
# earlier point of it afterwards, because the tree builder would balance them with the registers.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm $sram_clock_pin]
    if {[[$pin getNet] getName] ne "core_clk"} {
      error "[$inst getName] is clocked from [[$pin getNet] getName], not from core_clk"
    }
    $pin disconnect
    lappend srams $inst
  }
}

# Register trees
# Leaves drive at most 8 pins, the fanout limit of the kit's Liberty. The router's own options,
# such as a bound on skew, come from CTS_ARGS.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  {*}[setting_from_env CTS_ARGS {}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Ungated points of the core_clk tree
# Each entry is a tree net with room for one more load, one tree cell that it drives and the
# clock arrival at that cell.
set ::clock_tree_built 1
set register_mean [mean_clock_arrival core_clk slow]
set tree_points {}
set frontier [list [[$block findBTerm core_clk] getNet]]
while {$frontier ne {}} {
  set next {}
  foreach net $frontier {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lappend next [[[$iterm getInst] findITerm X] getNet]
      if {[llength $loads] < $clock_sink_cluster_size} {
        lappend tree_points [list $net $iterm [clock_arrival [pin_name $iterm] core_clk slow]]
      }
    }
  }
  set frontier $next
}

# SRAM clocks
# Each SRAM gets a buffer of its own, beside the nearest tree cell whose arrival puts the SRAM
# pin inside the lead window, on that cell's input net.
lassign $sram_clock_lead lead_least lead_most
set buffer_master [$db findMaster $sram_clock_buffer]
set index 0
foreach sram $srams {
  set sram_pin [$sram findITerm $sram_clock_pin]
  lassign [pin_center $sram_pin] sram_x sram_y
  set target_lead [expr {($lead_least + $lead_most) / 2}]
  set target [expr {$register_mean - $target_lead}]
  set candidates {}
  foreach point $tree_points {
    lassign $point net load arrival
    if {$arrival < $target - 0.05} {
      lassign [pin_center $load] x y
      lappend candidates [list $net $load [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set buffer_net [odb::dbNet_create $block sram_clock_$index]
  $buffer_net setSigType CLOCK
  [$buffer findITerm X] connect $buffer_net
  $sram_pin connect $buffer_net
  set best {}
  foreach candidate [lrange [lsort -integer -index 2 $candidates] 0 19] {
    lassign $candidate net load
    lassign [[$load getInst] getLocation] load_x load_y
    foreach share $sram_clock_buffer_shares {
      set x [expr {round($load_x + $share * ($sram_x - $load_x))}]
      set y [expr {round($load_y + $share * ($sram_y - $load_y))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      estimate_parasitics -placement
      set lead [expr {$register_mean - [clock_arrival [pin_name $sram_pin] core_clk slow]}]
      set miss [expr {abs($lead - $target_lead)}]
      set slew [get_property [get_pins [pin_name $sram_pin]] slew_max]
      if {$lead >= $lead_least && $lead <= $lead_most && $slew <= $sram_clock_slew
          && ($best eq {} || $miss < [lindex $best 0])} {
        set best [list $miss $net [list $x $y] $lead]
      }
      [$buffer findITerm A] disconnect
    }
  }
  if {$best eq {}} {
    error "no point of the core_clk tree clocks [$sram getName] $lead_least to $lead_most ns early\
      within $sram_clock_slew ns of slew"
  }
  lassign $best miss net location lead
  $buffer setLocation [lindex $location 0] [lindex $location 1]
  [$buffer findITerm A] connect $net
  puts [format "SRAM clock %s on %s, %.3f ns ahead of the registers" \
    [$sram getName] [$net getName] $lead]
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [$buffer_net getName]]
  incr index
}
global_connect

# Constraints again
# The port budgets now count from the mean register arrival of the built tree.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_corner_slacks "after the tree"

# Setup repair
repair_design
repair_timing -setup -setup_margin 0.05

# Hold repair
# scan_en is freed here, so the shift paths into SCD get their hold buffers too.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports $scan_enable_port]

# Legal placement
global_connect
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_design_area
report_corner_slacks "after repair"
report_clock_arrivals
report_hold_buffers
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

write_db $results_dir/4_cts.odb
