# Hand-off views of the final layout: the LEF abstract, and the timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# One corner a session, because with several loaded every model takes the slow corner's
# clock-to-output and hides hold at the chip.
set corner [setting_from_env VIEW_CORNER slow]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set view_dir [setting_from_env VIEW_DIR $results_dir/views]
file mkdir $view_dir

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_liberty $kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram [list $sram_deep $sram_wide] {
  read_liberty $kit_dir/sg13g2_sram/lib/${sram}_$sram_corner.lib
}
read_db $final_dir/$design_name.odb

# The model reads the functional constraints as scripts/model_sdc.py writes them, without
# driving cells, which the chip sets for itself and which would otherwise count into every
# arc. The mode's own SDC would bring them back, so there is no default.
set model_sdc [setting_from_env VIEW_SDC ""]
if {$model_sdc eq ""} {
  error "VIEW_SDC names no model constraints"
}
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_spef $final_dir/$design_name.spef

write_timing_model -library_name ${design_name}_$cell_corner $view_dir/${design_name}_$cell_corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $view_dir/$design_name.lef
}
