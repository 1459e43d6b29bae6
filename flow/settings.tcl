# Layout settings of helenium_dpd, by stage

set design_name helenium_dpd

proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Inputs and results
# The two-tap and three-tap parts share every setting but the outline.
set configuration [setting_from_env CONFIG $design_name]
set results_dir [setting_from_env RESULTS_DIR build/$configuration]
set netlist_file [setting_from_env NETLIST $results_dir/synth/$design_name.v]
set sdc_file [setting_from_env SDC_FILE constraints/$design_name.func.sdc]
set scan_sdc_file [setting_from_env SCAN_SDC_FILE constraints/$design_name.scan_shift.sdc]
set thread_count [setting_from_env THREADS 4]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_deep RM_IHPSG13_1P_512x32_c2_bm_bist
set sram_wide RM_IHPSG13_1P_64x64_c2_bm_bist
set tech_lef [setting_from_env TECH_LEF $platform_dir/lef/sg13g2_tech.lef]
set cell_lef [setting_from_env STDCELL_LEF $platform_dir/lef/sg13g2_stdcell.lef]
set macro_lefs [setting_from_env SRAM_LEFS [list \
  $kit_dir/sg13g2_sram/lef/$sram_deep.lef $kit_dir/sg13g2_sram/lef/$sram_wide.lef]]
set slow_libs [concat \
  [setting_from_env STDCELL_LIB $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib] \
  [setting_from_env SRAM_LIBS [list \
    $kit_dir/sg13g2_sram/lib/${sram_deep}_slow_1p08V_125C.lib \
    $kit_dir/sg13g2_sram/lib/${sram_wide}_slow_1p08V_125C.lib]]]
set rc_script $platform_dir/setRC.tcl
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}

proc read_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# Floorplan
# A 2:1 die whose core holds the first pass's cells after the tree and repair and the SRAMs at
# 52% utilization: 894,100 um2 and eight SRAMs (579,300 um2) at two taps. The three-tap part's
# outline holds its clock-gated cells and nine SRAMs (629,800 um2) at the same utilization.
set outlines {
  helenium_dpd_rev5 {2440.0 1220.0}
  helenium_dpd_taps3_rev5 {2570.0 1285.0}
}
lassign [dict get $outlines $configuration] die_width die_height
set core_margin 20.0
set site_name CoreSite
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
# The layout fills 52% of the core once the clock tree and repairs are in, so placement
# stays a few points below that.
set utilization_placed_band {42.0 52.0}
# The placer's timing-driven buffering works to the transition limit given here, where one is
# given, and to the constraints' limit otherwise. The two-tap outline was sized from a placement
# at 1.0 ns. At the production 0.6 ns the placer's buffers took 54,800 um2 where they had taken
# 36,700, which put the two-tap part at 53.7% utilization. The repairs after the placer work to
# the constraints' 0.6 ns, and the three-tap outline was sized from a placement at 0.6 ns.
set placer_transitions {
  helenium_dpd_rev5 1.0
}
# After the tree only a few endpoints miss setup, and the full repair resized about 6,800 cells
# to mend two of them, for 0.7% more cell area and slack far beyond its margin. The two-tap
# part's outline is release 1.0's and its cells at the production limits fill it closely, so its
# repair there changes a few cells at a time, and the repair on the global routes follows.
set few_cell_tree_repair {helenium_dpd_rev5}

# Macros
# Two SRAMs never abut because their Metal1 to Metal4 shapes reach within 0.06 um of the outline.
set macro_gap 2.0
set macro_halo 10.0
set table_channel 80.0
set table_setback 20.0
set table_mouth_width 60.0
set table_mouth_density 40.0
set table_pin_band 40.0
set table_pin_registers {staged_data|word|table_address|table_write|table_enable}
set capture_channel 120.0
set reference_setback 10.0
set reference_mouth_width 40.0
# A macro this close to an edge stands on it for the pin spans, the set-back macros included.
set flush_tolerance [expr {max($table_setback, $reference_setback) + 1.0}]

# Pins, listed north to south on the west and east edges and west to east on the north and south edges
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_clearance 15.0
set pins_west {
  chan0_valid chan0_i chan0_q
  mon_in_valid mon_in_data
  chan1_valid chan1_i chan1_q
}
set pins_east {
  dac_valid dac_i dac_q
  mon_out_valid mon_out_data
}
set pins_north {
  fabric_clk fabric_rst_n
  ahb_hsel ahb_htrans ahb_hwrite ahb_hsize ahb_hready ahb_haddr ahb_hwdata
  ahb_hreadyout ahb_hresp ahb_hrdata irq
  core_rst_n core_clk
}
set pins_south {
  scan_en test_mode scan_in scan_out
  fb_valid fb_i fb_q
}

# Routing
set signal_layer_bottom Metal2
set signal_layer_top Metal5
# Metal2 is kept light for pin access. Metal3 stays at 0.4, because at 0.5 the only overflow left was
# horizontal, one track deep, where the gain tables' nets leave their channel.
set routing_adjustments {Metal2 0.65 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
set sram_strap_layer Metal5
set sram_strap_width 2.0
set sram_strap_pitch 16.0
set sram_strap_offset 4.0
set chip_layer TopMetal2

# Placement
set place_density 0.62
set passthrough_west {u_passthrough*stage_west*}
set passthrough_east {u_passthrough*stage_east*}

# Scan
set scan_chain_count 8
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set test_mode_port test_mode

# The functional constraints hold scan_en and test_mode at 0, and a port under case analysis is
# passed over by port buffering and by slew repair, so repairs lift the case for as long as they run.
proc release_test_ports {} {
  unset_case_analysis [get_ports [list $::scan_enable_port $::test_mode_port]]
}

proc hold_test_ports {} {
  set_case_analysis 0 [get_ports [list $::scan_enable_port $::test_mode_port]]
}

# Slew and capacitance are repaired with a margin, because the flow's wire estimates read lower
# than the extracted layout (reset nets of 1.06 ns against the limit of 1.0).
set repair_margin 20
set lockup_master sg13g2_dllrq_1
set tie_high_master sg13g2_tiehi
set scan_out_buffer sg13g2_buf_2
set tie_separation 2.0
# With no separation the placement's repair merges tie cells that lie close together. In the
# two-tap part that leaves 1,260 of its 2,068 ties, and about 4,400 um2 of cells that release
# 1.0's outline can't spare.
set merged_tie_configs {helenium_dpd_rev5}
set clock_ports {core_clk fabric_clk}
set scan_order_file $results_dir/scan_order.txt

# Clock tree, routing and finish (cts, route, finish)
# Fast views for hold repair and the fast-corner reports; the slow ones above stay first.
set fast_libs [list \
  $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_deep}_fast_1p32V_m55C.lib \
  $kit_dir/sg13g2_sram/lib/${sram_wide}_fast_1p32V_m55C.lib]
set sram_clock_pin A_CLK
set clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_root_buffer sg13g2_buf_16
set clock_sink_cluster_size 8
set clock_sink_cluster_diameter 60
# The SRAMs are clocked this far ahead of the mean register arrival at the slow corner.
set sram_clock_lead {0.5 0.8}
set sram_clock_buffer sg13g2_buf_8
set sram_clock_slew 0.2
set sram_clock_buffer_shares {0.0 0.5 0.9}
set sram_clock_relay_shares {0.3 0.5 0.7}
set sram_clock_near_share 0.95
set hold_margin 0.1

# Repair rounds on the routed database
set rcx_rules $platform_dir/IHP_rcx_patterns.rules
set fix_slew_margin 15
set fix_hold_margin 0.05
# The functional round lists the nets and cells that drive its paths with less setup slack than
# this, and the shift round leaves them alone. Its delay cells added 1.24 ns to one such path.
set fix_protected_slack 1.5
set antenna_diode sg13g2_antennanp
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set final_dir $results_dir/final

proc read_corner_libraries {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach lef $::macro_lefs {
    read_lef $lef
  }
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

proc report_corner_slacks {title} {
  foreach corner {slow fast} {
    puts [format "%s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns" $title $corner \
      [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
      [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
  }
}

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin clock scene} {
  set head "($clock ^) r "
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no arrival of $clock at $pin"
  }
  return [expr {($early + $late) / 2}]
}

# Register arrivals, SRAM leads and clock-pin slew by corner
# Clock gates and SRAMs are left out of the register figures.
proc report_clock_arrivals {} {
  foreach corner {slow fast} {
    foreach clock {core_clk fabric_clk} {
      set times {}
      set slew 0.0
      foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[[ord::get_db_block] findInst [get_full_name $cell]] getMaster] isBlock]} {
          continue
        }
        if {[get_pins -quiet -of_objects $cell -filter "direction == output && is_clock"] ne ""} {
          continue
        }
        lappend times [clock_arrival [get_full_name $pin] $clock $corner]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
      }
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "%s %s: %d registers, arrival %.3f to %.3f ns, mean %.3f, spread %.3f, clock pin slew up to %.3f ns" \
        $corner $clock [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        $mean [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $slew]
      if {$clock ne "core_clk"} {
        continue
      }
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
          set pin [$inst getName]/$::sram_clock_pin
          puts [format "%s %s: %.3f ns ahead of the registers, slew %.3f ns" $corner $pin \
            [expr {$mean - [clock_arrival $pin $clock $corner]}] [get_property [get_pins $pin] slew_max]]
        }
      }
    }
  }
}

# Hold buffers against the standard-cell area
proc report_hold_buffers {} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  puts [format "hold buffers: %d, %.0f um2, %.2f%% of %.0f um2 of cells" \
    $hold_count $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
}
