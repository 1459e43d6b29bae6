# One ECO round on the routed database, in the timing of one mode

source flow/settings.tcl
set_thread_count $thread_count

set eco_mode [setting_from_env ECO_MODE func]
set eco_input [setting_from_env ECO_INPUT build/$design_name/final/$design_name.odb]
set eco_output [setting_from_env ECO_OUTPUT $results_dir/5_eco_$eco_mode.odb]
set eco_sdc eco/$design_name.$eco_mode.sdc
set eco_report_dir $results_dir/reports
file mkdir $eco_report_dir

# Repair targets
# Our extraction reads slews about 10% below the sign-off's slow corner (0.74 against
# 0.816 ns on the worst net of the base layout), so the slew repair aims 20% under the
# limit. Hold keeps 30 ps above the ECO's uncertainty for the same reason.
set eco_slew_limit 0.6
set eco_slew_margin 20
set eco_hold_margin 0.03
set eco_instance_share 3.0

read_corner_libraries
read_db $eco_input
set ::clock_tree_built 1
read_sdc $eco_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc annotate {} {
  extract_parasitics -ext_model_file $::rcx_rules
  set spef $::results_dir/eco_$::eco_mode.spef
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# Violations by class: data pins over the transition limit at the slow corner, and hold
# endpoints at each corner. The test ports are released, so that the scan-enable and
# test-mode trees are counted, as the sign-off counts them.
proc report_classes {title} {
  release_test_ports
  set over 0
  set near 0
  set worst 0.0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_clock]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      continue
    }
    set worst [expr {max($worst, $slew)}]
    if {$slew > $::eco_slew_limit} {
      incr over
    } elseif {$slew > $::eco_slew_limit * (1 - $::eco_slew_margin / 100.0)} {
      incr near
    }
  }
  hold_test_ports
  if {$::eco_mode ne "func"} {
    set_case_analysis 1 [get_ports [list $::scan_enable_port $::test_mode_port]]
  }
  puts [format "%s %s: %d data pins over %.2f ns, %d more within the margin, worst %.3f ns" \
    $title $::eco_mode $over $::eco_slew_limit $near $worst]
  puts [format "%s %s: %d hold endpoints and %d setup endpoints failing at either corner" $title $::eco_mode \
    [sta::endpoint_violation_count min] [sta::endpoint_violation_count max]]
  report_check_types -max_slew -violators -scene slow
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
}

# The thin setup paths that the requirements name: into the SRAMs, and through the pass-through
proc report_thin_paths {title} {
  set sram_inputs {}
  foreach pin [get_pins -of_objects [get_cells *u_macro] -filter "direction == input"] {
    if {![string match */$::sram_clock_pin [get_full_name $pin]]} {
      lappend sram_inputs $pin
    }
  }
  puts "$title: worst setup paths into the SRAMs"
  report_checks -path_delay max -scenes slow -to $sram_inputs -group_path_count 5 -format end
  puts "$title: worst setup paths through the pass-through"
  report_checks -path_delay max -scenes slow -from [get_ports mon_in_*] -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -to [get_ports mon_out_*] -group_path_count 5 -format end
}

annotate
report_corner_slacks "$eco_mode before"
report_classes before
report_thin_paths before

# Start state
# Cells are counted against this round's input. The bound over both rounds, against the
# base revision, is held by the ECO check and the sign-off goal.
set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [$inst getOrigin] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# Frozen clock tree
# Every clock net and the cell that drives it are kept as they are, SRAM clock relays included.
set frozen_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
      incr frozen_count
    }
  }
}
puts "clock tree: $frozen_count driving cells kept"

# Repair
remove_fillers
global_route -start_incremental
if {$eco_mode eq "func"} {
  release_test_ports
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  hold_test_ports
}
repair_timing -hold -hold_margin $eco_hold_margin

# Legalizing and routing again follow the base revision's repair round, which stays as
# it is. Only new and resized cells move: the rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name] && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]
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
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    continue
  }
  lassign [$inst getOrigin] x y
  if {![dict exists $start $name]} {
    incr added
  } else {
    lassign [dict get $start $name] master start_x start_y orient
    set same_master [expr {$master eq [[$inst getMaster] getName]}]
    set same_place [expr {$x == $start_x && $y == $start_y && [$inst getOrient] eq $orient}]
    if {$same_master && $same_place} {
      continue
    }
    if {!$same_master} {
      incr resized
    }
    if {!$same_place} {
      incr moved
    }
  }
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
set share [expr {100.0 * ($added + $moved) / [dict size $start]}]
puts [format "%s round: %d cells added, %d resized, %d moved, %.2f%% of %d added or moved, %d nets routed again" \
  $eco_mode $added $resized $moved $share [dict size $start] [dict size $touched]]
if {$share > $eco_instance_share} {
  error "the ECO adds or moves more than $eco_instance_share% of the cells"
}

global_connect
set congestion_report $eco_report_dir/eco_${eco_mode}_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global routing of the ECO left overflow, listed in $congestion_report"
}

# Fill and routing
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $eco_report_dir/eco_${eco_mode}_drc.rpt -verbose 1

annotate
report_corner_slacks "$eco_mode after"
report_classes after
report_thin_paths after
report_hold_buffers

write_db $eco_output
