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
# Each SRAM gets a buffer of its own, hung on the tree net whose arrival puts the SRAM pin inside
# the lead window. Where no point near the SRAM is early enough, a relay buffer halfway carries
# the clock from a farther one, and later SRAMs nearby may hang on that relay. A net takes SRAM
# buffers only while its fanout stays within the Liberty limit.
lassign $sram_clock_lead lead_least lead_most
set target_lead [expr {($lead_least + $lead_most) / 2}]
set target [expr {$register_mean - $target_lead}]
set buffer_master [$db findMaster $sram_clock_buffer]
array set added_loads {}

proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc new_clock_buffer {name} {
  set buffer [odb::dbInst_create $::block $::buffer_master $name]
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  return [list $buffer $net]
}

# One trial: the chain's buffers placed along the line from the tree cell to the SRAM, lead and
# worst slew along the chain returned.
proc try_chain {net load sram_pin buffers shares} {
  lassign [[$load getInst] getLocation] load_x load_y
  lassign [pin_center $sram_pin] sram_x sram_y
  foreach buffer $buffers share $shares {
    $buffer setLocation [expr {round($load_x + $share * ($sram_x - $load_x))}] \
      [expr {round($load_y + $share * ($sram_y - $load_y))}]
    $buffer setPlacementStatus PLACED
  }
  [[lindex $buffers 0] findITerm A] connect $net
  estimate_parasitics -placement
  set lead [expr {$::register_mean - [clock_arrival [pin_name $sram_pin] core_clk slow]}]
  set slew [get_property [get_pins [pin_name $sram_pin]] slew_max]
  foreach buffer $buffers {
    set slew [expr {max($slew, [get_property [get_pins [$buffer getName]/A] slew_max])}]
  }
  [[lindex $buffers 0] findITerm A] disconnect
  return [list $lead $slew]
}

set index 0
set sram_clock_buffers {}
foreach sram $srams {
  set sram_pin [$sram findITerm $sram_clock_pin]
  lassign [pin_center $sram_pin] sram_x sram_y
  set candidates {}
  foreach point $tree_points {
    lassign $point net load arrival
    set room [expr {$clock_sink_cluster_size - [net_loads $net]}]
    if {$arrival < $target - 0.05 && $room > 0} {
      lassign [pin_center $load] x y
      lappend candidates [list $net $load [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
    }
  }
  set ordered [lrange [lsort -integer -index 2 $candidates] 0 39]

  lassign [new_clock_buffer sram_clock_buffer_$index] near_buffer near_net
  $sram_pin connect $near_net
  set best {}
  set closest {}
  foreach candidate $ordered {
    lassign $candidate net load
    foreach share $sram_clock_buffer_shares {
      lassign [try_chain $net $load $sram_pin [list $near_buffer] [list $share]] lead slew
      set miss [expr {abs($lead - $target_lead)}]
      if {$lead >= $lead_least && $lead <= $lead_most && $slew <= $sram_clock_slew
          && ($best eq {} || $miss < [lindex $best 0])} {
        set best [list $miss $net $load [list $share] $lead]
      }
      if {$slew <= $sram_clock_slew && ($closest eq {} || $miss < [lindex $closest 0])} {
        set closest [list $miss $net $load [list $share] $lead 1]
      }
    }
  }

  set chain [list $near_buffer]
  if {$best eq {}} {
    lassign [new_clock_buffer sram_clock_relay_$index] relay_buffer relay_net
    [$near_buffer findITerm A] connect $relay_net
    set chain [list $relay_buffer $near_buffer]
    foreach candidate $ordered {
      lassign $candidate net load
      foreach share $sram_clock_relay_shares {
        set shares [list $share $sram_clock_near_share]
        lassign [try_chain $net $load $sram_pin $chain $shares] lead slew
        set miss [expr {abs($lead - $target_lead)}]
        if {$lead >= $lead_least && $lead <= $lead_most && $slew <= $sram_clock_slew
            && ($best eq {} || $miss < [lindex $best 0])} {
          set best [list $miss $net $load $shares $lead]
        }
        if {$slew <= $sram_clock_slew && ($closest eq {} || $miss < [lindex $closest 0])} {
          set closest [list $miss $net $load $shares $lead 2]
        }
      }
    }
  }

  # Where no early point is near enough to keep the slew, even through a relay, the SRAM hangs
  # on the nearest tree point of any arrival, with the lead that gives.
  if {$best eq {} && $closest eq {}} {
    set nearby {}
    foreach point $tree_points {
      lassign $point net load arrival
      if {$clock_sink_cluster_size - [net_loads $net] > 0} {
        lassign [pin_center $load] x y
        lappend nearby [list $net $load [expr {abs($x - $sram_x) + abs($y - $sram_y)}]]
      }
    }
    foreach candidate [lrange [lsort -integer -index 2 $nearby] 0 39] {
      lassign $candidate net load
      foreach share $sram_clock_buffer_shares {
        lassign [try_chain $net $load $sram_pin [list $near_buffer] [list $share]] lead slew
        set miss [expr {abs($lead - $target_lead)}]
        if {$slew <= $sram_clock_slew && ($closest eq {} || $miss < [lindex $closest 0])} {
          set closest [list $miss $net $load [list $share] $lead 1]
        }
      }
    }
  }

  # An SRAM that no point clocks inside the window takes the nearest lead that keeps its slew.
  if {$best eq {}} {
    if {$closest eq {}} {
      error "no point of the core_clk tree clocks [$sram getName] within $sram_clock_slew ns of slew"
    }
    lassign $closest miss net load shares lead stages
    if {$stages == 1} {
      set chain [list $near_buffer]
      [$near_buffer findITerm A] disconnect
      odb::dbInst_destroy $relay_buffer
      odb::dbNet_destroy $relay_net
    }
    puts [format "SRAM clock %s outside the %.1f to %.1f ns window" [$sram getName] $lead_least $lead_most]
    set best [list $miss $net $load $shares $lead]
  }
  lassign $best miss net load shares lead
  try_chain $net $load $sram_pin $chain $shares
  [[lindex $chain 0] findITerm A] connect $net
  puts [format "SRAM clock %s on %s through %d buffers, %.3f ns ahead of the registers" \
    [$sram getName] [$net getName] [llength $chain] $lead]
  lappend sram_clock_buffers {*}$chain

  # A relay can feed the next SRAMs nearby as well.
  if {[llength $chain] == 2} {
    estimate_parasitics -placement
    set relay_load [$near_buffer findITerm A]
    lappend tree_points [list $relay_net $relay_load [clock_arrival [pin_name $relay_load] core_clk slow]]
  }
  incr index
}
foreach buffer $sram_clock_buffers {
  set_dont_touch [get_cells [$buffer getName]]
  set_dont_touch [get_nets [[[$buffer findITerm X] getNet] getName]]
}
global_connect

# Constraints again
# The port budgets now count from the mean register arrival of the built tree.
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_corner_slacks "after the tree"

# Setup repair
release_test_ports
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
hold_test_ports
repair_timing -setup -setup_margin 0.05 {*}[expr {$configuration in $few_cell_tree_repair ? "-few_cells" : ""}]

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
