# Design revision 2 on the ECO revision's routed database
#
# Revision 2 differs from revision 1 in two places of the RTL: the bridge's synchronizer of the
# core reset (u_core_flag_sync, both stages) resets to "core in reset" instead of "running", and
# the ID register's revision byte reads 2 instead of 1. The netlist holds both stages inverted,
# because synthesis built their reset value of 1 from a flop with a clear. The patch keeps those
# two flops, their cells and places, and stores the true value instead, so that their clear
# gives revision 2's reset value. The revision byte changes in bits 8 and 9 of the read data
# that the bridge's response register loads.

source flow/settings.tcl
set_thread_count $thread_count

set patch_input [setting_from_env PATCH_INPUT build/${design_name}_eco/final/$design_name.odb]
set patch_output [setting_from_env PATCH_OUTPUT $results_dir/5_rev2_patch.odb]
set patch_sdc [setting_from_env SDC_FILE eco/$design_name.func.sdc]
set report_dir $results_dir/reports
file mkdir $report_dir

read_corner_libraries
read_db $patch_input
set ::clock_tree_built 1
read_sdc $patch_sdc
set_propagated_clock [all_clocks]
source $rc_script
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# The patch names the start's cells and nets, so each one is checked against what it must be
# before anything changes: a pin's net, or an instance's cell.
proc expect_net {pin net} {
  set found [get_nets -quiet -of_objects [get_pins $pin]]
  if {$found eq "" || [get_full_name $found] ne $net} {
    error "start database: $pin is not on $net"
  }
}

proc expect_cell {instance master} {
  set inst [[ord::get_db_block] findInst $instance]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "start database: $instance is not a $master"
  }
}

proc add_cell {name master driven} {
  make_instance $name [get_lib_cells */$master]
  set inst [[ord::get_db_block] findInst $name]
  set beside [[ord::get_db_block] findInst $driven]
  lassign [$beside getOrigin] x y
  $inst setOrient [$beside getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::added $name
}

proc move_pin {pin net} {
  disconnect_pin [get_full_name [get_nets -of_objects [get_pins $pin]]] [get_pins $pin]
  connect_pin $net [get_pins $pin]
  lappend ::reconnected "$pin $net"
}

set first_stage {u_cdc_bridge.u_core_flag_sync.first_stage$_DFF_PN1_}
set second_stage {u_cdc_bridge.u_core_flag_sync.second_stage$_DFF_PN1_}
set next_in_chain {u_ahb_slave.address[8]$_DFFE_PP_}

# Start state
expect_cell $first_stage sg13g2_sdfrbpq_1
expect_cell $second_stage sg13g2_sdfrbpq_1
expect_cell _063016_ sg13g2_inv_2
expect_net _063016_/A net7031
expect_net _063016_/Y _014684_
expect_net $first_stage/D _014684_
expect_net $second_stage/D [get_full_name [get_nets -of_objects [get_pins $first_stage/Q]]]
expect_net $second_stage/Q _000010_
expect_net $next_in_chain/SCD _000010_
expect_cell rebuffer7031 sg13g2_buf_4
expect_net rebuffer7031/X net7031
expect_cell _071934_ sg13g2_and2_1
expect_net _071934_/X _023602_
expect_cell _071935_ sg13g2_inv_1
expect_net _071935_/Y _023603_
expect_cell _089791_ sg13g2_a22oi_1
expect_net _089791_/A1 _041448_
expect_cell _082980_ sg13g2_a22oi_1
expect_net _082980_/A1 _034646_

set start {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    lassign [$inst getOrigin] x y
    dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
  }
}
set added {}
set removed {}
set reconnected {}

remove_fillers
global_route -start_incremental

# Core reset synchronizer
# The first stage took the complement of the bridge's core reset through _063016_, and now
# takes the reset itself (net7031, the buffered output of the reset's test-mode multiplexer).
# The second stage's output now means "core running", so an inverter restores the flag
# _000010_ ("core in reset") for its three readers. The scan chain goes on from the flop
# itself, so that the chain keeps its polarity.
move_pin $first_stage/D net7031
delete_instance _063016_
delete_net _014684_
lappend removed _063016_

make_net rev2_core_running
move_pin $second_stage/Q rev2_core_running
move_pin $next_in_chain/SCD rev2_core_running
add_cell rev2_core_in_reset sg13g2_inv_1 $second_stage
connect_pin rev2_core_running rev2_core_in_reset/A
connect_pin _000010_ rev2_core_in_reset/Y

# Revision byte
# Net _023602_ is the ID register's read select (no capture or table read, no coefficient hit,
# register index 0), and _023603_ its complement. Bit 8 of the read data (_041448_) loses the
# ID term and bit 9 (_034646_) gains it, ahead of the response register's load gates.
make_net rev2_read_bit8
add_cell rev2_id_bit8 sg13g2_and2_1 _089791_
connect_pin _041448_ rev2_id_bit8/A
connect_pin _023603_ rev2_id_bit8/B
connect_pin rev2_read_bit8 rev2_id_bit8/X
move_pin _089791_/A1 rev2_read_bit8

make_net rev2_read_bit9
add_cell rev2_id_bit9 sg13g2_or2_1 _082980_
connect_pin _034646_ rev2_id_bit9/A
connect_pin _023602_ rev2_id_bit9/B
connect_pin rev2_read_bit9 rev2_id_bit9/X
move_pin _082980_/A1 rev2_read_bit9

# Placement
# Only the new cells move: the rest are locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Routing
# Every net with a changed pin loses its wires, and only those nets are routed again.
set touched {}
foreach name $added {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach name {net7031 _000010_ _041448_ _034646_} {
  dict set touched $name [$block findNet $name]
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_connect
set congestion_report $report_dir/rev2_patch_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global routing of the patch left overflow, listed in $congestion_report"
}
filler_placement $fill_cells
global_connect
check_placement
detailed_route -output_drc $report_dir/rev2_patch_drc.rpt -verbose 1

# Record
# Cells added, removed and moved against the start, and each reconnected pin
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master x y orient
    lassign [$inst getOrigin] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient || [[$inst getMaster] getName] ne $master} {
      lappend moved $name
    }
  }
}
foreach name $added {
  set inst [$block findInst $name]
  lassign [$inst getOrigin] x y
  puts [format "patch added %s %s at %.2f %.2f" $name [[$inst getMaster] getName] \
    [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}]]
}
foreach name $removed {
  puts "patch removed $name"
}
foreach entry $reconnected {
  puts "patch reconnected [lindex $entry 0] to [lindex $entry 1]"
}
puts [format "patch: %d cells added, %d removed, %d moved, %d nets routed again" \
  [llength $added] [llength $removed] [llength $moved] [dict size $touched]]
if {$moved ne {}} {
  error "the patch moved cells of the start: [lrange $moved 0 9]"
}

extract_parasitics -ext_model_file $rcx_rules
set spef $results_dir/rev2_patch.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_corner_slacks "patch"
foreach pin [list $first_stage/D rev2_id_bit8/A rev2_id_bit9/A] {
  report_checks -path_delay max -scenes slow -through [get_pins $pin] -format end
}

write_db $patch_output
