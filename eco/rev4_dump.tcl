# Listing of revision 3's final database for eco/rev4_plan.py: the spare cells, the capture unit's
# cells with their nets, and every copy of the capture registers' outputs behind buffers and
# inverters, with its polarity, its depth and the places of its loads. Read only.

source flow/settings.tcl
set dump_input [setting_from_env ECO_INPUT build/helenium_dpd_taps3_rev3/final/$design_name.odb]
set dump_file [setting_from_env REV4_DUMP $results_dir/rev4_dump.txt]
file mkdir [file dirname $dump_file]

read_db $dump_input
set block [ord::get_db_block]
set out [open $dump_file w]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# Cells
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(u_spare_cells|u_capture|u_revision_field)\.} $name]} {
    continue
  }
  lassign [centre $inst] x y
  puts $out [format "INST %s %s %.2f %.2f" $name [[$inst getMaster] getName] $x $y]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    puts $out "PIN $name [[$iterm getMTerm] getName] [$net getName] [expr {[$iterm isOutputSignal] ? "out" : "in"}]"
  }
}

# Copies of the registers' outputs
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^u_capture\.(ref_count|fb_count|ref_address|fb_address|read_half|read_stream|captured)} $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set todo [list [list [$iterm getNet] 0 0]]
    while {[llength $todo]} {
      lassign [lindex $todo 0] net inverted depth
      set todo [lrange $todo 1 end]
      set wire [$net getWire]
      set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / 1000.0}]
      puts $out "NET $name [$net getName] inv=$inverted len=$length depth=$depth"
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set load_inst [$load getInst]
        set master [[$load_inst getMaster] getName]
        lassign [centre $load_inst] x y
        puts $out "  LOAD [$load_inst getName] $master [[$load getMTerm] getName] $x $y"
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
          foreach output [$load_inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend todo [list [$output getNet] [expr {$inverted ^ [string match *inv* $master]}] [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
}
close $out
puts "rev4 dump: $dump_file"
