# Utilization of the final layout against the 52% target

set design helenium_dpd
set target_pct 52.0
set tolerance_pct 1.0
set def_file [expr {[info exists ::env(UTILIZATION_DEF)] ? $::env(UTILIZATION_DEF) : "build/$design/final/$design.def"}]

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
foreach file [concat $lefs [list $def_file]] {
  if {![file isfile $file]} {
    puts "UTILIZATION FAIL $file is missing"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

# Areas
# Fill and decap cells (class CORE SPACER) and taps are left out, as in the placed figure.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match CORE_SPACER $type] || [string match *WELLTAP* $type] || [string match ENDCAP* $type]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$core_area <= 0 || $cell_count == 0} {
  puts "UTILIZATION FAIL $def_file has no core area or no cells"
  exit 1
}
if {$unplaced} {
  puts "UTILIZATION FAIL $unplaced instances are not placed"
  exit 1
}
set utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "core area        %12.1f um2" $core_area]
puts [format "standard cells   %12.1f um2 (%d)" $cell_area $cell_count]
puts [format "macros           %12.1f um2" $macro_area]
puts [format "utilization      %12.2f %% (target %.1f +- %.1f)" $utilization_pct $target_pct $tolerance_pct]
report_design_area

if {abs($utilization_pct - $target_pct) > $tolerance_pct} {
  puts [format "UTILIZATION FAIL %.2f %% is outside %.1f +- %.1f %%" $utilization_pct $target_pct $tolerance_pct]
  exit 1
}
puts "UTILIZATION PASS"
