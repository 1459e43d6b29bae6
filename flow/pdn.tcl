# Power grid: Metal1 rails, TopMetal1 straps, Metal5 straps over the SRAMs

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_libraries
read_db $results_dir/1_scan.odb

# Supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Standard cells
# The rails reach TopMetal1 only through the via stacks under each strap, so the strap pitch
# sets the rails' drop. TopMetal1 also carries the block's supply pins for the chip above.
define_pdn_grid -name core_grid -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer $strap_layer -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core_grid -layers [list Metal1 $strap_layer]

# SRAMs
# Their supply pins run north to south on Metal4, so Metal5 straps across each SRAM join
# VDD!, VDDARRAY! and VSS! and carry them up to the TopMetal1 straps.
define_pdn_grid -name sram_grid -macro -cells [list $sram_deep $sram_wide] -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer $sram_strap_layer -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset $sram_strap_offset
add_pdn_connect -grid sram_grid -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram_grid -layers [list $sram_strap_layer $strap_layer]

pdngen

write_db $results_dir/2_pdn.odb
