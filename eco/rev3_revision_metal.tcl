# Metal-only change of one bit of revision 3's revision field, on its final database

source flow/settings.tcl
set_thread_count $thread_count

set metal_input [setting_from_env ECO_INPUT build/$configuration/final/$design_name.odb]
set metal_output_dir [setting_from_env ECO_OUTPUT_DIR $final_dir]
set revision_bit [setting_from_env REVISION_BIT 0]
set report_dir $results_dir/reports
file mkdir $report_dir $metal_output_dir

read_corner_libraries
read_db $metal_input
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]

# Tie pair of the bit
proc tie_output {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "revision field: $name is missing"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "revision field: $name has no output"
}

proc connected {iterm} {
  set net [$iterm getNet]
  expr {$net ne "NULL" && [llength [$net getITerms]] > 1}
}

set high_cell u_revision_field.bit${revision_bit}_high
set low_cell u_revision_field.bit${revision_bit}_low
set high_pin [tie_output $high_cell]
set low_pin [tie_output $low_cell]
if {[connected $high_pin] && ![connected $low_pin]} {
  set from_pin $high_pin
  set to_pin $low_pin
} elseif {[connected $low_pin] && ![connected $high_pin]} {
  set from_pin $low_pin
  set to_pin $high_pin
} else {
  error "revision field: bit $revision_bit is not connected to exactly one of its tie cells"
}
set bit_net [$from_pin getNet]
set bit_net_name [$bit_net getName]
set open_net [$to_pin getNet]
set from_name [[$from_pin getInst] getName]/[[$from_pin getMTerm] getName]
set to_name [[$to_pin getInst] getName]/[[$to_pin getMTerm] getName]

# Start state
set start {}
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set start_nets [llength [$block getNets]]

global_route -start_incremental

# Reconnect
# The bit net and both cells of the pair are under dont_touch, which forbids any connection
# change, so it is lifted for the move and put back after routing. The open output takes the
# single-pin net that the other cell's output had, as in the synthesized netlist.
unset_dont_touch [get_nets $bit_net_name]
unset_dont_touch [get_cells [list $high_cell $low_cell]]
$from_pin disconnect
if {$open_net ne "NULL"} {
  $to_pin disconnect
  $from_pin connect $open_net
}
$to_pin connect $bit_net
puts "metal change: bit $revision_bit net $bit_net_name moved from $from_name to $to_name"

# Routing
# Only the bit net loses its wires. The other nets keep theirs, and the router works around them.
set wire [$bit_net getWire]
if {$wire ne "NULL"} {
  odb::dbWire_destroy $wire
}
if {$open_net ne "NULL" && [$open_net getWire] ne "NULL"} {
  error "revision field: the open output's net [$open_net getName] carries wires"
}

set congestion_report $report_dir/revision_metal_congestion.rpt
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
if {[file exists $congestion_report] && [file size $congestion_report] > 0} {
  error "global routing of the bit net left overflow, listed in $congestion_report"
}
detailed_route -output_drc $report_dir/revision_metal_drc.rpt -verbose 1

set_dont_touch [get_nets $bit_net_name]
set_dont_touch [get_cells [list $high_cell $low_cell]]

# Checks
# Cells against the start, then the router's DRC and antennas over the whole layout
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getOrigin] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start $name] || [dict get $start $name] ne $now} {
    lappend moved $name
  }
}
set cell_change [expr {[llength $moved] + [dict size $start] - [llength [$block getInsts]]}]
if {$cell_change != 0 || [llength [$block getNets]] != $start_nets} {
  error "the metal change added, removed or moved cells or nets: [lrange $moved 0 9]"
}

set antenna_count [check_antennas -report_file $report_dir/revision_metal_antenna.rpt]
drt::check_drc -output_file $report_dir/revision_metal_check_drc.rpt
set drc_count 0
set file [open $report_dir/revision_metal_check_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $file

set length 0
set bit_wire [$bit_net getWire]
if {$bit_wire ne "NULL"} {
  set length [expr {[$bit_wire getLength] / double([$block getDefUnits])}]
}
puts [format "metal change: %d cells, 0 moved, %d nets, 1 routed again (%.2f um), %d antenna violations, %d router DRC markers" \
  [dict size $start] $start_nets $length $antenna_count $drc_count]
if {$antenna_count > 0 || $drc_count > 0 || $bit_wire eq "NULL"} {
  error "the changed layout has $antenna_count antenna violations and $drc_count DRC markers, or an unrouted bit net"
}

# Views
write_db $metal_output_dir/$design_name.odb
write_def $metal_output_dir/$design_name.def
write_verilog -remove_cells $fill_cells $metal_output_dir/$design_name.v
