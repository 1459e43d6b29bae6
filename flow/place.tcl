# Placement with scan chains

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_libraries
read_db $results_dir/2_pdn.odb
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set block [ord::get_db_block]
set core [$block getCoreArea]

# Pass-through stages
# The first stage stands at the west edge by its input pins and the second at the east edge by
# its output pins, so the bus crosses the die in one whole cycle between them. Both are placed
# here, legal and FIRM, before the placer sees the rest.
proc port_beside {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq [$iterm getInst] || ![[$inst getMaster] isCore]
        || ![string match *buf* [[$inst getMaster] getName]]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {$pin ne $other && [$pin getNet] ne "NULL" && [$pin isSignal]} {
        foreach bterm [[$pin getNet] getBTerms] {
          return $bterm
        }
      }
    }
  }
  return NULL
}

proc place_stage {pattern edge} {
  upvar #0 block block core core
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} {
      set pin [$inst findITerm [expr {$edge eq "west" ? "D" : "Q"}]]
      set port [port_beside $pin]
      if {$port eq "NULL"} {
        puts "place_stage: [$inst getName] has no port beside it, left to the placer"
        continue
      }
      set port_box [$port getBBox]
      lappend registers [list $inst [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
    }
  }
  if {$registers eq {}} {
    error "no registers match $pattern"
  }
  set used {}
  foreach entry [lsort -integer -index 1 $registers] {
    lassign $entry inst port_y
    set row_index [expr {round(($port_y - [$core yMin]) / double($row_height) - 0.5)}]
    set y [expr {[$core yMin] + $row_index * $row_height}]
    set width [[$inst getMaster] getWidth]
    set taken [expr {[dict exists $used $row_index] ? [dict get $used $row_index] : 0}]
    if {$edge eq "west"} {
      set x [expr {[$core xMin] + $taken}]
    } else {
      set x [expr {[$core xMax] - $taken - $width}]
      set x [expr {$x - ($x - [$core xMin]) % $site_width}]
    }
    dict set used $row_index [expr {$taken + $width + $site_width}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {[$box yMin] == $y && [$box xMin] <= $x && $x + $width <= [$box xMax]} {
        $inst setOrient [$row getOrient]
      }
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  puts "place_stage: [llength $registers] registers at the $edge edge"
}

place_stage $passthrough_west west
place_stage $passthrough_east east

# Table pin registers
# Each gain table's address, data, enable and read-word registers are held in a band along the
# table's pin edge. Left free, the placer put some of tap 0's on the far side of its table,
# and their nets then ran round the table's 784 um and broke the slew limit. The pins lie on
# the south edge of an R0 table and on the north edge of a mirrored one, so the band follows
# the side on which the table's pins are found.
set band [expr {round($table_pin_band * [$block getDefUnits])}]
set halo [expr {round($macro_halo * [$block getDefUnits])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]
      || ![regexp {g_tap\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> tap]} {
    continue
  }
  set box [$inst getBBox]
  set pins_low 0
  set pins_high 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {[$pin_box yMin] + [$pin_box yMax] < [$box yMin] + [$box yMax]} {
      incr pins_low
    } else {
      incr pins_high
    }
  }
  if {$pins_low && $pins_high} {
    error "gain table $tap has pins on both long edges"
  }
  set region [odb::dbRegion_create $block table_pins_$tap]
  $region setRegionType INCLUSIVE
  if {$pins_low} {
    odb::dbBox_create $region [expr {[$box xMin] - $band}] [expr {[$box yMin] - $halo - $band}] \
      [$box xMax] [expr {[$box yMin] - $halo}]
  } else {
    odb::dbBox_create $region [expr {[$box xMin] - $band}] [expr {[$box yMax] + $halo}] \
      [$box xMax] [expr {[$box yMax] + $halo + $band}]
  }
  set group [odb::dbGroup_create $region table_pins_$tap]
  set members 0
  foreach cell [$block getInsts] {
    set name [string map {\\ {}} [$cell getName]]
    if {[regexp "g_tap\\\[$tap\\\]\\.u_tap\\.($table_pin_registers)" $name]} {
      $group addInst $cell
      incr members
    }
  }
  if {$members == 0} {
    error "no pin registers found for gain table $tap"
  }
  puts "table pins: $members registers of tap $tap in a $table_pin_band um band"
}

# Revision field and spare cells
# Only design revision 3 has them. Its revision field's ties are kept out of the tie repair below.
source [file join [file dirname [info script]] spare_cells.tcl]
set spare_design [expr {[$block findInst u_revision_field.bit0_high] ne "NULL"}]
if {$spare_design} {
  spare_cells_protect
}

# Tie cells
# Synthesis leaves one tie cell for every constant pin, the reset pins of registers without a
# reset among them, and its net spanned the die. The timer takes a constant net as settled and
# repairs nothing on it, so it reached 1.4 ns of slew. Each pin gets a tie cell of its own, before
# timed placement buffers the net, and the placer puts each tie beside its pin.
set separation [expr {$configuration in $merged_tie_configs ? 0 : $tie_separation}]
foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $separation $library/$cell/$port
}

# Global placement
set placer_transition [expr {[dict exists $placer_transitions $configuration] \
  ? [dict get $placer_transitions $configuration] : ""}]
if {$placer_transition ne ""} {
  set stream [open $sdc_file r]
  set sdc_text [read $stream]
  close $stream
  if {![regexp {set_max_transition ([0-9.]+) \[current_design\]} $sdc_text -> design_transition]} {
    error "$sdc_file sets no transition limit for the design"
  }
  set_max_transition $placer_transition [current_design]
}
global_placement -timing_driven -routability_driven -density $place_density
if {$placer_transition ne ""} {
  set_max_transition $design_transition [current_design]
}

# Spare groups, ahead of the scan chains so that the spare flops are stitched where they stand
if {$spare_design} {
  spare_cells_place
}

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers and repair
estimate_parasitics -placement
release_test_ports
buffer_ports -inputs -outputs
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
hold_test_ports

# Supplies of the cells that scan and repair added
global_connect

# Legal placement
detailed_placement
check_placement

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -format end

write_db $results_dir/3_place.odb
write_def $results_dir/3_place.def

# Picture
# The placed DEF is drawn by OpenROAD in a session of its own, without the supply nets, which
# would hide the cells.
set picture_script [file normalize $results_dir/3_place_picture.tcl]
set script [open $picture_script w]
foreach lef [concat [list $tech_lef $cell_lef] $macro_lefs] {
  puts $script "read_lef [file normalize $lef]"
}
puts $script "read_def [file normalize $results_dir/3_place.def]"
puts $script "save_image -width 1600 -display_option {Nets/Power false} \\
  -display_option {Nets/Ground false} [file normalize $results_dir/3_place.png]"
close $script
set ::env(QT_QPA_PLATFORM) offscreen
exec openroad -no_init -no_splash -exit $picture_script >@ stdout 2>@ stderr
