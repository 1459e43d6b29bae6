# Picture of revision 4's final layout with the nets that the metal change routed again drawn over
# it, the other signal nets hidden

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set def_file $::env(REV4_PICTURE_DEF)
set nets_file $::env(REV4_PICTURE_NETS)
set out_file $::env(REV4_PICTURE_OUT)

foreach file [list $def_file $nets_file] {
  if {![file isfile $file]} {
    puts "REV4 PICTURE FAIL $file is missing"
    exit 1
  }
}
read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach sram {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $kit_dir/sg13g2_sram/lef/$sram.lef
}
read_def $def_file

# Rerouted nets, one a line of the stage's report. Every other signal net loses its wires in this
# session, so that the picture shows the change alone over the placement.
set rerouted {}
set stream [open $nets_file]
foreach line [split [read $stream] \n] {
  if {[regexp {^(\S+)} $line -> name]} {
    dict set rerouted $name 1
  }
}
close $stream
if {[dict size $rerouted] == 0} {
  puts "REV4 PICTURE FAIL no net in $nets_file"
  exit 1
}
set drawn 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {[dict exists $rerouted [$net getName]]} {
    incr drawn
  } else {
    odb::dbWire_destroy [$net getWire]
  }
}
if {$drawn != [dict size $rerouted]} {
  puts "REV4 PICTURE FAIL $drawn of [dict size $rerouted] rerouted nets have wires"
  exit 1
}
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  [file normalize $out_file]
puts "REV4 PICTURE $drawn nets drawn in $out_file"
