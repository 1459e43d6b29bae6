# Worst setup and hold slack at every port, for the read-back of the hand-off views

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "PORT TIMING FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

set role [setting PORT_TIMING_ROLE]
set table_file [setting PORT_TIMING_TABLE]
set sdc_file [setting PORT_TIMING_SDC]
file delete $table_file

# Design
# The block reads the final netlist and its parasitics with the kit's Liberty of one corner.
# The top holds one instance of the block, read from its LEF abstract and timing model.
if {$role in {block constraints}} {
  foreach lib [setting PORT_TIMING_LIBERTY] {
    read_liberty $lib
  }
  read_verilog [setting PORT_TIMING_NETLIST]
  link_design [setting PORT_TIMING_DESIGN]
} elseif {$role eq "top"} {
  foreach lef [setting PORT_TIMING_LEF] {
    read_lef $lef
  }
  read_liberty [setting PORT_TIMING_LIBERTY]
  read_verilog [setting PORT_TIMING_NETLIST]
  link_design [setting PORT_TIMING_DESIGN]
} else {
  puts "PORT TIMING FAIL: unknown role $role"
  exit 1
}

# Constraints
# For the model, the constraints are read while the clocks are still ideal, so that every
# budget counts from the clock's edge at its port rather than from the registers' mean
# arrival. The model carries the block's clock insertion in its arcs, so the block and the
# top then agree. Its setup and hold arcs carry the block's derates too, but its
# clock-to-output arcs do not, so the top keeps the mode's derates, which reach only those.
# The constraints themselves are read as the sign-off reads them, after the parasitics.
if {$role eq "constraints"} {
  read_spef [setting PORT_TIMING_SPEF]
  set ::clock_tree_built 1
  read_sdc $sdc_file
} else {
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$role eq "block"} {
    read_spef [setting PORT_TIMING_SPEF]
  }
}

# Ports
# A path bounded by set_max_delay is marked, since the model can only count it from the clock.
set table [open $table_file.new w]
set names {}
foreach port [get_ports *] {
  lappend names [get_full_name $port]
}
foreach port [lsort -dictionary $names] {
  set direction [get_property [get_ports $port] direction]
  if {$direction eq "input"} {
    set side -from
  } elseif {$direction eq "output"} {
    set side -to
  } else {
    continue
  }
  set fields [list $port $direction]
  foreach delay {max min} {
    set worst "-"
    set kind "-"
    foreach path [find_timing_paths $side [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "-" || $slack < $worst} {
        set worst $slack
        set kind [expr {[$path is_path_delay] ? "bound" : "check"}]
      }
    }
    lappend fields [expr {$worst eq "-" ? "-" : [format %.4f $worst]}] $kind
  }
  puts $table [join $fields]
}

# Worst slack by capturing clock and check, for the whole block
# Every endpoint's worst path is read, since a group cut at a path count would hold a check
# under one set of constraints and miss it under another whose slacks differ by a picosecond.
if {$role eq "constraints"} {
  foreach delay {max min} {
    set worst [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
      set clock [get_property $path endpoint_clock]
      set key [expr {$clock in {"" NULL} ? "unclocked" : [get_name $clock]}]/[expr {[$path is_path_delay] ? "bound" : [string map {" " _} [$path check_role]]}]
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
    dict for {key slack} $worst {
      puts $table [format "group %s %s %.4f" $delay $key $slack]
    }
  }
}
close $table
file rename -force $table_file.new $table_file
puts "PORT TIMING DONE $role $table_file"
