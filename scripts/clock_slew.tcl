# Slew at every clock tree pin of the final layout against 0.4 ns, by corner and mode

set design helenium_dpd
set slew_limit 0.4
set modes {func scan_shift}
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set def_file [expr {[info exists ::env(CLOCK_SLEW_DEF)] ? $::env(CLOCK_SLEW_DEF) : "build/$design/final/$design.def"}]
set spef_dir [expr {[info exists ::env(CLOCK_SLEW_SPEF_DIR)] ? $::env(CLOCK_SLEW_SPEF_DIR) : "build/signoff/$design/parasitics"}]

# Corners and modes
# The timer keeps one slew a pin over all loaded corners, so every corner and mode gets a
# session of its own, started from here.
if {![info exists ::env(CLOCK_SLEW_CORNER)]} {
  set failed 0
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  foreach {corner views} $corners {
    foreach mode $modes {
      set ::env(CLOCK_SLEW_CORNER) $corner
      set ::env(CLOCK_SLEW_MODE) $mode
      if {[catch {exec openroad -threads $threads -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr} message]} {
        puts "the $corner $mode run failed"
        incr failed
      }
    }
  }
  puts [expr {$failed ? "CLOCK SLEW FAIL in $failed of 6 runs" : "CLOCK SLEW PASS"}]
  exit [expr {$failed != 0}]
}

proc fail {message} {
  puts "CLOCK SLEW FAIL $::env(CLOCK_SLEW_CORNER) $::env(CLOCK_SLEW_MODE): $message"
  exit 1
}

set corner $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
lassign [dict get $corners $corner] cell_corner sram_corner
set spef_file $spef_dir/$cell_corner.spef
set sdc_dir [expr {[info exists ::env(CLOCK_SLEW_SDC_DIR)] ? $::env(CLOCK_SLEW_SDC_DIR) : "constraints"}]
set sdc_file $sdc_dir/$design.$mode.sdc

# Views
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set files [list $def_file $spef_file $sdc_file $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram $srams {
  lappend files $kit_dir/sg13g2_sram/lef/$sram.lef $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach file $files {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram $srams {
  read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
  read_liberty $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
read_def $def_file
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $spef_file

# Clock network
set clock_nets {}
foreach net [sta::find_all_clk_nets] {
  lappend clock_nets [get_nets [$net getName]]
}
if {$clock_nets eq {}} {
  fail "no clock net found"
}

# Parasitics
# The timer lists the drivers of nets that the SPEF left out, one a line, and a clock net
# among them would be timed without its wire.
set annotation_file [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] clock_slew_[pid].txt]
sta::redirect_file_begin $annotation_file
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set unannotated {}
set stream [open $annotation_file]
foreach line [split [read $stream] \n] {
  dict set unannotated [string trim $line] 1
}
close $stream
file delete $annotation_file
set missing {}
foreach net $clock_nets {
  set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] [get_ports -quiet -of_objects $net]]
  foreach driver $drivers {
    if {[dict exists $unannotated [get_full_name $driver]]} {
      lappend missing [get_full_name $net]
    }
  }
}
if {$missing ne {}} {
  fail "[llength $missing] clock nets have no parasitics in $spef_file, such as [lindex $missing 0]"
}

# Slews
set pin_count 0
set worst_slew 0.0
set worst_pin ""
set violations {}
foreach net $clock_nets {
  foreach pin [get_pins -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} {
      fail "no slew at [get_full_name $pin]"
    }
    incr pin_count
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
    if {$slew > $slew_limit} {
      lappend violations [list [get_full_name $pin] $slew]
    }
  }
}
if {$pin_count == 0} {
  fail "the clock nets have no pins"
}

puts [format "%-5s %-10s %5d nets %6d pins  worst %.3f ns at %s" $corner $mode \
  [llength $clock_nets] $pin_count $worst_slew $worst_pin]
foreach violation [lrange [lsort -real -decreasing -index 1 $violations] 0 9] {
  puts [format "  %.3f ns  %s" [lindex $violation 1] [lindex $violation 0]]
}
if {$violations ne {}} {
  fail "[llength $violations] clock pins over $slew_limit ns"
}
