# Floorplan: outline, tracks, SRAMs, keep-outs and pins

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_libraries
read_verilog $netlist_file
link_design $design_name
read_sdc $sdc_file

# Outline
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The core snaps to whole sites and rows, so the SRAMs and pins take the snapped outline.
set core [$block getCoreArea]
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]

# Tracks
# Metal1 to Metal5 get the cells' own grid (0.48 across, 0.42 along the rows) counted from the
# first row, because the kit's pitches miss the cell pins.
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y \
    -x_offset [expr {fmod($core_lx / double($dbu), $track_pitch_x)}] \
    -y_offset [expr {fmod($core_ly / double($dbu), $track_pitch_y)}]
}
make_tracks $strap_layer

# SRAMs
proc find_macros {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc find_macro {master_name pattern} {
  set found [find_macros $master_name $pattern]
  if {[llength $found] != 1} {
    error "expected one $master_name matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc snap {value origin step direction} {
  set steps [expr {($value - $origin) / double($step)}]
  set steps [expr {$direction eq "up" ? ceil($steps) : floor($steps)}]
  return [expr {$origin + round($steps) * $step}]
}

set deep_master [[ord::get_db] findMaster $sram_deep]
set wide_master [[ord::get_db] findMaster $sram_wide]
set deep_width [$deep_master getWidth]
set deep_height [$deep_master getHeight]
set wide_width [$wide_master getWidth]
set wide_height [$wide_master getHeight]
set gap [expr {round($macro_gap * $dbu)}]

set chan0_delay [find_macro $sram_deep {u_chan0_delay\W.*u_macro$}]
set chan1_delay [find_macro $sram_deep {u_chan1_delay\W.*u_macro$}]
set ref0 [find_macro $sram_deep {u_capture\W.*u_ref0\W.*u_macro$}]
set ref1 [find_macro $sram_deep {u_capture\W.*u_ref1\W.*u_macro$}]
set fb0 [find_macro $sram_deep {u_capture\W.*u_fb0\W.*u_macro$}]
set fb1 [find_macro $sram_deep {u_capture\W.*u_fb1\W.*u_macro$}]

# The tap number is the last number in the table's path, whether the generate block or the
# instance name carries it.
set tables {}
foreach inst [find_macros $sram_wide {u_precorrector\W.*u_table.*u_macro$}] {
  regexp {(\d+)\D*u_macro$} [$inst getName] -> tap
  lappend tables [list $tap $inst]
}
set tables [lsort -integer -index 0 $tables]
set tap_count [llength $tables]
if {$tap_count < 2 || $tap_count > 4} {
  error "found $tap_count gain tables, expected 2 to 4"
}

# Channel delays in the west corners, pins facing the logic between them
set placements {}
lappend placements [list $chan0_delay $core_lx [expr {$core_uy - $deep_height}] R0]
lappend placements [list $chan1_delay $core_lx $core_ly MX]

# Capture rows in the south-east: feedback on the south edge, reference above a logic channel
# The reference row stands back from the east edge. Flush, it left the nets between the capture
# channel and the logic north of the row only the 20 um ring margin at its east end, since the
# SRAMs block both vertical layers, and that margin overflowed by 7 of its 34 tracks. Each um of
# set-back adds about 2.5 vertical tracks, and 20 um pushed the row's west end into the logic
# there, which overflowed by a track.
set capture_east [snap [expr {$core_ux - $deep_width}] $core_lx $site_width down]
set capture_west [snap [expr {$capture_east - $gap - $deep_width}] $core_lx $site_width down]
set reference_east [snap [expr {$core_ux - $deep_width - round($reference_setback * $dbu)}] \
  $core_lx $site_width down]
set reference_west [snap [expr {$reference_east - $gap - $deep_width}] $core_lx $site_width down]
set reference_y [snap [expr {$core_ly + $deep_height + round($capture_channel * $dbu)}] \
  $core_ly $row_height up]
lappend placements [list $fb0 $capture_west $core_ly MX]
lappend placements [list $fb1 $capture_east $core_ly MX]
lappend placements [list $ref0 $reference_west $reference_y R0]
lappend placements [list $ref1 $reference_east $reference_y R0]

# Gain tables: the last tap on the north edge with its pins into the channel, tap 0 below the
# channel facing the precorrector, tap 1 back to back on the reference row, a fourth beside
# the last on the north edge.
# The tables stand back from the east edge. Flush, they left the nets between the last tap's
# pin registers and the precorrector only the 20 um ring margin to pass, which overflowed.
set table_x [snap [expr {$core_ux - $wide_width - round($table_setback * $dbu)}] $core_lx $site_width down]
set last_y [expr {$core_uy - $wide_height}]
set first_y [snap [expr {$last_y - round($table_channel * $dbu) - $wide_height}] \
  $core_ly $row_height down]
lappend placements [list [lindex $tables end 1] $table_x $last_y R0]
lappend placements [list [lindex $tables 0 1] $table_x $first_y R0]
if {$tap_count >= 3} {
  set on_capture_y [expr {$reference_y + $deep_height + $gap}]
  lappend placements [list [lindex $tables 1 1] $table_x $on_capture_y MX]
}
if {$tap_count == 4} {
  set beside_x [snap [expr {$table_x - $gap - $wide_width}] $core_lx $site_width down]
  lappend placements [list [lindex $tables 2 1] $beside_x $last_y R0]
}

foreach placement $placements {
  lassign $placement inst x y orient
  place_macro -macro_name [$inst getName] -orientation $orient -exact \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  $inst setPlacementStatus FIRM
}

# Keep-outs
# The channel between the north-east tables gets no density cap, because the last table's pin
# registers belong in it and the legalizer pushed repair buffers out of a capped channel.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The strips east of the tables and of the reference row are kept for wires only.
set strip_south [expr {$first_y - round($macro_halo * $dbu)}]
odb::dbBlockage_create $block [expr {$table_x + $wide_width}] $strip_south $core_ux $core_uy
odb::dbBlockage_create $block [expr {$reference_east + $deep_width}] $reference_y \
  $core_ux [expr {$reference_y + $deep_height}]

# Every net of the tables leaves by the west mouth of their channel or past the south-west corner
# of tap 0's table, and the placer packed the precorrector's cells right there. A density cap
# keeps room for the wires.
set mouth [expr {round($table_mouth_width * $dbu)}]
set mouth_blockage [odb::dbBlockage_create $block [expr {$table_x - $mouth}] \
  [expr {$first_y - $mouth}] $table_x $core_uy]
$mouth_blockage setMaxDensity $table_mouth_density

# The wires between the capture channel and the logic north of the reference row pass its two
# ends. Set back from the east edge, the row's west end met the placer's densest cells, and the
# vertical layers there overflowed by a track, so a band beside that end takes the same cap.
set halo [expr {round($macro_halo * $dbu)}]
set reference_mouth [odb::dbBlockage_create $block \
  [expr {$reference_west - round($reference_mouth_width * $dbu)}] [expr {$reference_y - $halo}] \
  $reference_west [expr {$reference_y + $deep_height + $halo}]]
$reference_mouth setMaxDensity $table_mouth_density

# Pins
# Each edge spreads its ports evenly over the widest stretch that no SRAM touches.
proc free_span {edge} {
  upvar #0 block block core_lx core_lx core_ly core_ly core_ux core_ux core_uy core_uy
  set tolerance [expr {round($::flush_tolerance * [$block getDefUnits])}]
  if {$edge in {west east}} {
    set low $core_ly
    set high $core_uy
  } else {
    set low $core_lx
    set high $core_ux
  }
  set taken {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    switch $edge {
      west {set touches [expr {[$box xMin] - $core_lx <= $tolerance}]}
      east {set touches [expr {$core_ux - [$box xMax] <= $tolerance}]}
      south {set touches [expr {[$box yMin] - $core_ly <= $tolerance}]}
      north {set touches [expr {$core_uy - [$box yMax] <= $tolerance}]}
    }
    if {$touches} {
      if {$edge in {west east}} {
        lappend taken [list [$box yMin] [$box yMax]]
      } else {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  set best [list 0 0]
  set start $low
  foreach interval [concat [lsort -integer -index 0 $taken] [list [list $high $high]]] {
    lassign $interval from to
    if {$from - $start > [lindex $best 1] - [lindex $best 0]} {
      set best [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  return $best
}

proc ports_in_order {names} {
  set ordered {}
  foreach name $names {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set port [$bterm getName]
      if {$port eq $name} {
        lappend bits [list -1 $port]
      } elseif {[regexp {^(.*)\[(\d+)\]$} $port -> base bit] && $base eq $name} {
        lappend bits [list $bit $port]
      }
    }
    if {$bits eq {}} {
      error "no port named $name"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend ordered [lindex $bit 1]
    }
  }
  return $ordered
}

set placed_ports {}
foreach edge {west east north south} {
  set ports [ports_in_order [set pins_$edge]]
  lassign [free_span $edge] low high
  set clearance [expr {round($pin_clearance * $dbu)}]
  set low [expr {$low + $clearance}]
  set high [expr {$high - $clearance}]
  set step [expr {($high - $low) / double([llength $ports])}]
  if {$edge in {west east}} {
    set layer $pin_layer_horizontal
    set pitch [expr {round($track_pitch_y * $dbu)}]
    set offset [expr {$core_ly % $pitch}]
    set edge_position [expr {$edge eq "west" ? 0 : $die_width}]
  } else {
    set layer $pin_layer_vertical
    set pitch [expr {round($track_pitch_x * $dbu)}]
    set offset [expr {$core_lx % $pitch}]
    set edge_position [expr {$edge eq "south" ? 0 : $die_height}]
  }
  set index 0
  foreach port $ports {
    # West and east run north to south, north and south run west to east.
    if {$edge in {west east}} {
      set along [expr {$high - ($index + 0.5) * $step}]
    } else {
      set along [expr {$low + ($index + 0.5) * $step}]
    }
    set along [expr {[snap $along $offset $pitch down] / double($dbu)}]
    if {$edge in {west east}} {
      place_pin -pin_name $port -layer $layer -location [list $edge_position $along] \
        -force_to_die_boundary
    } else {
      place_pin -pin_name $port -layer $layer -location [list $along $edge_position] \
        -force_to_die_boundary
    }
    lappend placed_ports $port
    incr index
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed_ports} {
    error "port [$bterm getName] has no edge"
  }
}

# Routing layers
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

file mkdir $results_dir
write_db $results_dir/1_floorplan.odb
