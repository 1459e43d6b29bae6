# Scan flops in place of plain ones, ahead of the power grid

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_libraries
read_db $results_dir/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# Swap by instance
# The twin has two more pins than the plain flop, which dbInst swapMaster refuses, so each flop
# is made again under its own name with the same connections.
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $plain]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops"

# Flops left without a twin
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCE] eq "NULL"
      && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
    lappend plain_flops [$inst getName]
  }
}
if {$plain_flops ne {}} {
  error "flops without a scan twin: [lrange $plain_flops 0 9]"
}

write_db $results_dir/1_scan.odb
