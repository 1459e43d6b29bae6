# Final checks and views

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_corner_libraries
read_db $results_dir/5_shift_fix.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $rc_script

file mkdir $final_dir
set block [ord::get_db_block]
set report_dir $results_dir/reports
file mkdir $report_dir

# Checks
check_placement
set antenna_count [check_antennas -report_file $report_dir/6_antenna.rpt]
drt::check_drc -output_file $report_dir/6_drc.rpt
set drc_count 0
set file [open $report_dir/6_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $file
puts "antenna violations: $antenna_count, router DRC markers: $drc_count"

# Views
# The database and DEF are written ahead of extraction, which drops the router's patches.
# Fill cells carry no logic and stay out of the netlist.
write_db $final_dir/$design_name.odb
write_def $final_dir/$design_name.def
write_verilog -remove_cells $fill_cells $final_dir/$design_name.v

# Timing on extracted wires
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design_name.spef
foreach corner {slow fast} {
  read_spef -corner $corner $final_dir/$design_name.spef
}
report_corner_slacks "routed"
report_clock_arrivals

# Port registers
# The registers that take a data input or drive a data output, against the mean arrival of all
# registers of their clock, at each corner.
set data_inputs [get_ports {chan* fb_* mon_in_* ahb_*} -filter "direction == input"]
set data_outputs [get_ports {dac_* mon_out_* ahb_* irq} -filter "direction == output"]
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only] {
  dict set port_cells [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to $data_outputs -startpoints_only] {
  if {[$pin instance] ne ""} {
    dict set port_cells [get_full_name [$pin instance]] 1
  }
}
foreach corner {slow fast} {
  foreach clock {core_clk fabric_clk} {
    set all {}
    set ports {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_full_name [$pin instance]]
      if {[[[$block findInst $cell] getMaster] isBlock]} {
        continue
      }
      set arrival [clock_arrival [get_full_name $pin] $clock $corner]
      lappend all $arrival
      if {[dict exists $port_cells $cell]} {
        lappend ports $arrival
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    puts [format "%s %s: %d port registers, %.3f to %+.3f ns about the mean arrival %.3f ns" \
      $corner $clock [llength $ports] [expr {[tcl::mathfunc::min {*}$ports] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$ports] - $mean}] $mean]
  }
}
report_hold_buffers
report_check_types -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -scenes slow -group_path_count 3 -format end
report_checks -path_delay min -scenes fast -group_path_count 3 -format end

if {$antenna_count > 0 || $drc_count > 0} {
  error "the routed layout has $antenna_count antenna violations and $drc_count DRC markers"
}

# Pictures
# OpenROAD draws the final DEF in a session of its own. The congestion map comes from a global
# route of that session, with the flow's layer adjustments.
set picture_script [file normalize $report_dir/6_pictures.tcl]
set script [open $picture_script w]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  puts $script "read_lef [file normalize $lef]"
}
puts $script "read_def [file normalize $final_dir/$design_name.def]"
puts $script "save_image -width 1600 -display_option {Nets/Power false} \\
  -display_option {Nets/Ground false} [file normalize $report_dir/6_final.png]"
puts $script "set_routing_layers -signal $signal_layer_bottom-$signal_layer_top"
foreach {layer adjustment} $routing_adjustments {
  puts $script "set_global_routing_layer_adjustment $layer $adjustment"
}
puts $script "global_route -allow_congestion"
puts $script "gui::set_heatmap Routing rebuild"
puts $script "save_image -width 1600 -display_option {{Heat Maps/Routing Congestion} true} \\
  -display_option {Nets/Signal false} \\
  -display_option {Nets/Clock false} -display_option {Nets/Power false} \\
  -display_option {Nets/Ground false} [file normalize $report_dir/6_congestion.png]"
close $script
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -threads $thread_count -no_init -no_splash -exit $picture_script >@ stdout 2>@ stderr
