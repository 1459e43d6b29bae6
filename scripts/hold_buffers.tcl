# Hold buffers of the final layout under 8% of the standard-cell area

set design helenium_dpd
set limit_pct 8.0
set def_file [expr {[info exists ::env(HOLD_BUFFERS_DEF)] ? $::env(HOLD_BUFFERS_DEF) : "build/$design/final/$design.def"}]
# Hold repair names each buffer it inserts hold<N>.
set hold_pattern {^hold[0-9]+$}

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
set lefs [list $platform_dir/lef/sg13g2_tech.lef $platform_dir/lef/sg13g2_stdcell.lef \
  $sram_dir/RM_IHPSG13_1P_512x32_c2_bm_bist.lef $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist.lef]
foreach file [concat $lefs [list $def_file]] {
  if {![file isfile $file]} {
    puts "HOLD BUFFERS FAIL $file is missing"
    exit 1
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file

# Areas
# Fill, decap and taps are no logic and are left out of the standard-cell area.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set hold_masters {}
set delay_cells_elsewhere 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type eq "CORE_SPACER" || [string match *WELLTAP* $type] || [string match ENDCAP* $type]} {
    continue
  }
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $hold_pattern [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
    dict incr hold_masters [$master getName]
  } elseif {[string match *dlygate* [$master getName]]} {
    incr delay_cells_elsewhere
  }
}
if {$cell_area == 0} {
  puts "HOLD BUFFERS FAIL $def_file has no standard cells"
  exit 1
}
set hold_pct [expr {100.0 * $hold_area / $cell_area}]

puts [format "standard cells   %12.1f um2" $cell_area]
puts [format "hold buffers     %12.1f um2 (%d)" $hold_area $hold_count]
foreach {master count} $hold_masters {
  puts [format "  %-22s %6d" $master $count]
}
if {$delay_cells_elsewhere} {
  puts "note: $delay_cells_elsewhere delay cells carry other names and are not counted"
}
puts [format "share            %12.2f %% (limit %.1f %%)" $hold_pct $limit_pct]

if {$hold_pct >= $limit_pct} {
  puts [format "HOLD BUFFERS FAIL %.2f %% of the standard-cell area" $hold_pct]
  exit 1
}
puts "HOLD BUFFERS PASS"
