# Spare cells and the revision field, sourced by the placement

# Spare groups at units
# Late fixes tend to land in the bus bridge, the register file and the engine's sequencer, so a
# third of the groups stand around the register centroid of each. The rest are spread over the
# core. Names are matched without the escapes of the database.
set spare_units {
  bus_bridge {u_ahb_slave.* u_cdc_bridge.*} 5
  registers {u_regs.*} 5
  sequencer {u_adapt.state* u_adapt.entering* u_adapt.updating* u_adapt.issuing* u_adapt.dividing*
    u_adapt.stop_pending* u_adapt.swap* u_adapt.op_* u_adapt.fetch_index*} 6
}
set spare_unit_radius 40.0
set spare_grid_pitch 40.0
set spare_macro_clearance 30.0
set spare_min_utilization 0.15
set spare_cluster_width 16.0
set spare_tie_fanout 8
set spare_group_pattern {^u_spare_cells\.group(\d+)_([a-z]+)\d+$}

# Revision field
# Placement gives every tie-connected pin a tie cell of its own and removes the original ties,
# which would lose the open cell of each pair and rewire the bit. Both cells of every pair and
# the net from the connected one are put under dont_touch before that repair, so the bit stays
# one metal change from its other value. A metal change must lift dont_touch from that net.
proc spare_cells_protect {} {
  set block [ord::get_db_block]
  set nets 0
  for {set bit 0} {$bit < 8} {incr bit} {
    set connected 0
    foreach side {high low} {
      set name u_revision_field.bit${bit}_$side
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "revision field: $name is missing"
      }
      set_dont_touch [get_cells $name]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
          set_dont_touch [get_nets [$net getName]]
          incr connected
          incr nets
        }
      }
    }
    if {$connected != 1} {
      error "revision field: bit $bit has $connected connected tie outputs"
    }
  }
  puts "spare cells: 16 revision field cells and $nets bit nets under dont_touch"
  spare_cells_hold_gates
}

proc spare_plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# Spare gates
# The placement's repairs remove a spare buffer, since it drives nothing, and the tie repair would
# give each spare input a tie cell of its own, some twenty to a group. The gates are held under dont_touch
# from here on, and spare_cells_place gives each group tie cells of its own instead.
proc spare_cells_hold_gates {} {
  set block [ord::get_db_block]
  set gates 0
  foreach inst [$block getInsts] {
    if {[regexp $::spare_group_pattern [spare_plain_name $inst]] && ![[$inst getMaster] isSequential]} {
      set_dont_touch [get_cells [$inst getName]]
      incr gates
    }
  }
  if {$gates == 0} {
    error "spare cells: no spare gates found"
  }
  puts "spare cells: $gates spare gates under dont_touch"
}

# Tie cells of a group
# Every input of the group that a tie cell drives moves to a tie cell of that kind of the group's
# own, each of which serves at most the library's default fan-out. A tie left without loads goes
# with its net.
proc spare_tie_group {group cells} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set ties {}
  set current {}
  set loads {}
  set emptied {}
  foreach inst $cells {
    set held [$inst isDoNotTouch]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL"} {
        continue
      }
      set tie NULL
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
          set tie [$other getInst]
        }
      }
      if {$tie eq "NULL"} {
        continue
      }
      set master [[$tie getMaster] getName]
      if {![dict exists $loads $master] || [dict get $loads $master] == $::spare_tie_fanout} {
        set name spare_group${group}_${master}_[llength [dict filter $ties key *_${master}_*]]
        set own [odb::dbInst_create $block [$db findMaster $master] $name]
        set own_net [odb::dbNet_create $block ${name}_net]
        foreach pin [$own getITerms] {
          if {[$pin isOutputSignal]} {
            $pin connect $own_net
          }
        }
        dict set ties $name [list $own $own_net]
        dict set current $master $own_net
        dict set loads $master 0
      }
      if {$held} {
        unset_dont_touch [get_cells [$inst getName]]
      }
      $iterm disconnect
      $iterm connect [dict get $current $master]
      dict incr loads $master
      if {$held} {
        set_dont_touch [get_cells [$inst getName]]
      }
      lappend emptied $tie
    }
  }
  foreach tie [lsort -unique $emptied] {
    if {[$tie isDoNotTouch]} {
      continue
    }
    set output_net NULL
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net ne "NULL" && [llength [$output_net getITerms]] == 1 && [$output_net getBTerms] eq {}} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $output_net
    }
  }
  lmap {name entry} $ties {lindex $entry 0}
}

# Cells in rows from a lower left corner, left to right, each row at most the cluster width
proc spare_pack {cells x y {status FIRM}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set width_limit [expr {round($::spare_cluster_width * [$block getDefUnits])}]
  set total_width 0
  foreach cell $cells {
    incr total_width [[$cell getMaster] getWidth]
  }
  set rows_needed [expr {max(1, int(ceil(double($total_width) / $width_limit)))}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width_limit))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - $rows_needed * $row_height))}]
  set x0 [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set row_y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]

  # A held cluster must not overlap one placed before it, so it steps north, or south at the
  # core's edge, until it is clear.
  if {$status eq "FIRM"} {
    set height [expr {($rows_needed + 1) * $row_height}]
    set step $height
    for {set tries 0} {$tries < 40} {incr tries} {
      set clear 1
      foreach box $::spare_cluster_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x0 + $width_limit > $bx0 && $row_y < $by1 && $row_y + $height > $by0} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
      if {$row_y + $step + $height > [$core yMax]} {
        set step [expr {-$height}]
      }
      incr row_y $step
    }
    if {!$clear} {
      error "spare cells: no clear place for a cluster near ($x, $y)"
    }
    lappend ::spare_cluster_boxes [list $x0 $row_y [expr {$x0 + $width_limit}] [expr {$row_y + $height}]]
  }
  set cursor $x0
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    if {$cursor > $x0 && $cursor + $width > $x0 + $width_limit} {
      set cursor $x0
      incr row_y $row_height
    }
    set orient [dict get $::spare_row_orients $row_y]
    $cell setOrient $orient
    $cell setLocation $cursor $row_y
    $cell setPlacementStatus $status
    incr cursor $width
  }
}

# A point outside every macro and its clearance, moved out of the nearest side if needed
proc spare_clear_point {x y} {
  foreach box $::spare_macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max} {
      continue
    }
    set moves [list [list [expr {$x - $x_min}] $x_min $y] [list [expr {$x_max - $x}] $x_max $y] \
      [list [expr {$y - $y_min}] $x $y_min] [list [expr {$y_max - $y}] $x $y_max]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  list $x $y
}

# Spare groups and revision pairs
# Called after global placement and before the scan chains are stitched, so the spare flops join
# the chains where they stand. The groups stand at the units first and then at the points of a grid
# over placed logic that lie farthest from every group so far. Each group is packed with its tie
# cells into a small cluster on whole sites, held FIRM so that the detailed placement moves the
# logic around it rather than spreading the group. The ties go under
# dont_touch like the gates, so the later repairs neither resize, remove nor re-tie them. A metal
# change lifts dont_touch from the cells it takes over.
proc spare_cells_place {} {
  set block [ord::get_db_block]
  set units_per_micron [$block getDefUnits]
  set core [$block getCoreArea]

  set ::spare_row_orients {}
  set ::spare_cluster_boxes {}
  foreach row [$block getRows] {
    dict set ::spare_row_orients [[$row getBBox] yMin] [$row getOrient]
  }

  # Groups
  set groups {}
  foreach inst [$block getInsts] {
    if {[regexp $::spare_group_pattern [spare_plain_name $inst] -> group]} {
      dict lappend groups $group $inst
    }
  }
  if {$groups eq {}} {
    error "spare cells: no spare groups found"
  }

  # Macros with their clearance
  set clearance [expr {round($::spare_macro_clearance * $units_per_micron)}]
  set ::spare_macro_boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend ::spare_macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
  }

  # Register centroids of the units
  set spots {}
  set radius [expr {$::spare_unit_radius * $units_per_micron}]
  foreach {unit patterns count} $::spare_units {
    set x_sum 0
    set y_sum 0
    set registers 0
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isSequential]} {
        continue
      }
      set name [spare_plain_name $inst]
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set box [$inst getBBox]
          incr x_sum [expr {([$box xMin] + [$box xMax]) / 2}]
          incr y_sum [expr {([$box yMin] + [$box yMax]) / 2}]
          incr registers
          break
        }
      }
    }
    if {$registers == 0} {
      error "spare cells: no registers found for $unit"
    }
    set x_center [expr {$x_sum / $registers}]
    set y_center [expr {$y_sum / $registers}]
    for {set index 0} {$index < $count} {incr index} {
      set angle [expr {2.0 * acos(-1) * $index / $count}]
      lappend spots [spare_clear_point [expr {round($x_center + $radius * cos($angle))}] \
        [expr {round($y_center + $radius * sin($angle))}]]
    }
    puts [format "spare cells: %d groups around the %d registers of %s at (%.1f, %.1f) um" $count \
      $registers $unit [expr {double($x_center) / $units_per_micron}] [expr {double($y_center) / $units_per_micron}]]
  }

  # Grid over placed logic
  # A grid point counts when the standard cells within its square fill some of it, so points in
  # channels and empty corners are passed over.
  set pitch [expr {round($::spare_grid_pitch * $units_per_micron)}]
  set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
  set rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
  set filled {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $pitch}]
    set row [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $pitch}]
    dict incr filled "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
  }
  set candidates {}
  for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
      if {![dict exists $filled "$column $row"]
          || [dict get $filled "$column $row"] < $::spare_min_utilization * $pitch * $pitch} {
        continue
      }
      set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
      set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
      if {[spare_clear_point $x $y] eq [list $x $y]} {
        lappend candidates [list $x $y]
      }
    }
  }
  set grid_count [expr {[dict size $groups] - [llength $spots]}]
  set grid_total $grid_count
  if {[llength $candidates] < $grid_count} {
    error "spare cells: [llength $candidates] grid points for $grid_count groups"
  }

  # Each quadrant of the core first gets groups up to its share of an eighth of all groups, since
  # the SRAMs leave little logic in some of them, and the farthest points follow.
  set x_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set y_middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set quadrant_share [expr {[dict size $groups] / 8}]
  foreach {east north} {0 0 1 0 0 1 1 1} {
    set inside {}
    foreach spot $spots {
      lassign $spot x y
      if {($x >= $x_middle) == $east && ($y >= $y_middle) == $north} {
        lappend inside $spot
      }
    }
    while {[llength $inside] < $quadrant_share && $grid_count > 0} {
      set best -1
      set best_distance -1
      foreach candidate $candidates {
        lassign $candidate x y
        if {($x >= $x_middle) != $east || ($y >= $y_middle) != $north || $candidate in $spots} {
          continue
        }
        set nearest Inf
        foreach spot $spots {
          set nearest [expr {min($nearest, hypot($x - [lindex $spot 0], $y - [lindex $spot 1]))}]
        }
        if {$nearest > $best_distance} {
          set best_distance $nearest
          set best $candidate
        }
      }
      if {$best eq -1} {
        error "spare cells: too few grid points in a quadrant of the core"
      }
      lappend spots $best
      lappend inside $best
      incr grid_count -1
    }
  }

  # Farthest point first
  set distances {}
  foreach candidate $candidates {
    set nearest Inf
    foreach spot $spots {
      set nearest [expr {min($nearest, hypot([lindex $candidate 0] - [lindex $spot 0], \
        [lindex $candidate 1] - [lindex $spot 1]))}]
    }
    lappend distances $nearest
  }
  for {set index 0} {$index < $grid_count} {incr index} {
    set best 0
    for {set candidate 1} {$candidate < [llength $candidates]} {incr candidate} {
      if {[lindex $distances $candidate] > [lindex $distances $best]} {
        set best $candidate
      }
    }
    lassign [lindex $candidates $best] x_best y_best
    lappend spots [list $x_best $y_best]
    set updated {}
    foreach candidate $candidates distance $distances {
      lappend updated [expr {min($distance, hypot([lindex $candidate 0] - $x_best, [lindex $candidate 1] - $y_best))}]
    }
    set distances $updated
  }

  # Clusters
  set tie_count 0
  foreach group [lsort -integer [dict keys $groups]] spot $spots {
    set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
      [dict get $groups $group]]
    set ties [spare_tie_group $group $cells]
    spare_pack [concat $cells $ties] {*}$spot
    foreach tie $ties {
      set_dont_touch [get_cells [$tie getName]]
      incr tie_count
    }
  }
  puts "spare cells: [dict size $groups] groups placed, $grid_total of them on the grid,\
    with $tie_count tie cells of their own"

  # Revision pairs
  # Each pair stands side by side at the gate that reads its bit, in the ID read logic.
  for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    set reader NULL
    foreach side {high low} {
      set inst [$block findInst u_revision_field.bit${bit}_$side]
      lappend pair $inst
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[$load getInst] ne $inst} {
            set reader [$load getInst]
          }
        }
      }
    }
    if {$reader eq "NULL"} {
      error "revision field: bit $bit reaches no gate"
    }
    set box [$reader getBBox]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    spare_pack $pair [$box xMin] [expr {[$box yMin] + $row_height}] PLACED
  }
  puts "spare cells: revision field pairs placed beside their read gates"
}
