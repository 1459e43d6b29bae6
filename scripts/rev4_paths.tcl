# Revision 4's new logic on the sign-off's parasitics: the transition of every net that the change
# routed again, the worst setup and hold paths through the spare cells used, and hold on the
# read-back flag's scan path in scan_shift, for the run record. One session a mode and corner.

set design helenium_dpd
set def_file $::env(REV4_PATHS_DEF)
set spef_dir $::env(REV4_PATHS_SPEF_DIR)
set sdc_dir $::env(REV4_PATHS_SDC_DIR)
set plan_file $::env(REV4_PATHS_PLAN)
set out_file $::env(REV4_PATHS_OUT)
set slew_limit 0.6

proc fail {message} {
  puts "REV4 PATHS FAIL $message"
  exit 1
}

# Sessions: mode, corner of the cells, corner of the SRAMs
set sessions {
  {func slow_1p08V_125C slow_1p08V_125C}
  {func fast_1p32V_m40C fast_1p32V_m55C}
  {scan_shift fast_1p32V_m40C fast_1p32V_m55C}
}
if {![info exists ::env(REV4_PATHS_SESSION)]} {
  set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
  set text {}
  set index 0
  foreach session $sessions {
    set part $out_file.part$index
    file mkdir [file dirname $part]
    file delete $part
    set ::env(REV4_PATHS_SESSION) $index
    set ::env(REV4_PATHS_PART) $part
    if {[catch {exec openroad -threads $threads -no_init -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
      fail "the session for [lrange $session 0 1] failed"
    }
    if {![file isfile $part]} {
      fail "the session for [lrange $session 0 1] wrote no $part"
    }
    set stream [open $part]
    append text [read $stream]
    close $stream
    file delete $part
    incr index
  }
  set stream [open $out_file w]
  puts -nonewline $stream $text
  close $stream
  puts $text
  puts "REV4 PATHS written to $out_file"
  exit 0
}

lassign [lindex $sessions $::env(REV4_PATHS_SESSION)] mode cell_corner sram_corner
set spef_file $spef_dir/$cell_corner.spef
set sdc_file $sdc_dir/$design.$mode.sdc
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef]
set libs [list $platform_dir/lib/sg13g2_stdcell_$cell_corner.lib]
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  lappend lefs $kit_dir/sg13g2_sram/lef/$sram.lef
  lappend libs $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
foreach file [concat $lefs $libs [list $def_file $spef_file $sdc_file $plan_file]] {
  if {![file isfile $file]} {
    fail "$file is missing"
  }
}
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def_file
read_spef $spef_file
set ::clock_tree_built 1
read_sdc $sdc_file
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
read_spef $spef_file
source $plan_file

set block [ord::get_db_block]
set lines {}
set through {}
set nets {}
foreach entry $plan_cells {
  set cell [lindex $entry 0]
  set inst [$block findInst $cell]
  if {$inst eq "NULL"} {
    fail "$cell is missing from $def_file"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set nets [$net getName] 1
    if {[$iterm isOutputSignal]} {
      lappend through [get_pins $cell/[[$iterm getMTerm] getName]]
    }
  }
}
foreach name {u_capture.captured eco4_readable} {
  dict set nets $name 1
}

proc worst_slack {paths} {
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc describe {path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [format "%+.3f ns, %s to %s" [get_property $path slack] $start $end]
}

if {$mode eq "func"} {
  # Transition of the nets of the used cells at this corner
  if {$cell_corner eq "slow_1p08V_125C"} {
    set worst_net ""
    set worst_slew 0.0
    set count 0
    foreach name [dict keys $nets] {
      set net [get_nets -quiet $name]
      if {$net eq ""} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net] {
        set slew [get_property $pin slew_max]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst_net "$name at [get_full_name $pin]"
        }
      }
      incr count
    }
    lappend lines [format "func %s: worst transition on the %d nets of the used spare cells %.3f ns (%s), limit %.1f ns" \
      $cell_corner $count $worst_slew $worst_net $slew_limit]
  }
  foreach side {max min} {
    set paths [find_timing_paths -through $through -path_delay $side -group_path_count 1]
    if {$paths eq ""} {
      fail "no $side path through the used spare cells at $cell_corner"
    }
    lappend lines [format "func %s %s through the used spare cells: %s" $cell_corner \
      [expr {$side eq "max" ? "setup" : "hold"}] [describe [lindex $paths 0]]]
  }
  # Paths into the used spare flops' data pins
  foreach entry $plan_cells {
    lassign $entry cell kind
    if {$kind ne "flop"} {
      continue
    }
    foreach side {max min} {
      set paths [find_timing_paths -to [get_pins $cell/D] -path_delay $side -group_path_count 1]
      if {$paths eq ""} {
        fail "no $side path to $cell/D at $cell_corner"
      }
      lappend lines [format "func %s %s into %s/D: %s" $cell_corner \
        [expr {$side eq "max" ? "setup" : "hold"}] $cell [describe [lindex $paths 0]]]
    }
  }
} else {
  # Hold on the flag's scan path: from the flag's register to the next scan input
  set paths [find_timing_paths -from [get_cells {u_capture.captured$_DFFE_PP0P_}] -path_delay min -group_path_count 1]
  if {$paths eq ""} {
    fail "no hold path from the read-back flag in scan_shift"
  }
  lappend lines [format "scan_shift %s hold from the read-back flag: %s" $cell_corner [describe [lindex $paths 0]]]
}

set stream [open $::env(REV4_PATHS_PART) w]
puts $stream [join $lines \n]
close $stream
