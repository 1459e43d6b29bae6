# gatesyn script for helenium_dpd at the slow corner; settings arrive from tools/tools.mk

set top $::env(DESIGN_TOP)
set out $::env(SYNTH_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries
# The first Liberty file sets the units, so the standard cells go first and the
# SRAMs last.
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}

# The technology LEF replaces the Liberty wire-load model, which more than
# doubles the estimate on this kit.
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef -library $lef
}

# Flops stay plain, because the layout swaps them for scan flops after the
# floorplan.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
proc read_file_list {path} {
    set files {}
    set includes {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        set line [string trim [regsub {//.*$|#.*$} $line ""]]
        if {$line eq ""} continue
        if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
            lappend includes {*}[split [string trimright $folder +] +]
        } else {
            lappend files $line
        }
    }
    close $handle
    list $files $includes
}

lassign [read_file_list $::env(RTL_FILE_LIST)] sources includes
set options [list -top $top]
foreach folder $includes {
    lappend options -include $folder
}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend options -define $define
    }
}
read_rtl {*}$options {*}$sources

# Registers
# Every register of the RTL keeps its name and value, also constant and equal
# ones, so that the sign-off comparison with the RTL pairs them one to one.
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

# Constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)

# Every build writes its operator choices, and a build of changed RTL can take an earlier
# build's (SYNTH_LIKE), so that a proof against that build's layout pairs the same operators.
set like_options {}
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    lappend like_options -like $::env(SYNTH_LIKE)
}
synthesize -stages $out/stages {*}$like_options

# Reports
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
foreach clock {core_clk fabric_clk} {
    report_checks -to [get_clocks $clock] -path_count 5 > $out/paths_$clock.txt
}
report_check_types > $out/electrical.txt

write_netlist $out/$top.v
report_choices > $out/choices.txt
write_register_record $out/registers.tsv

# Summary
# The planned size counts cells without buffers and ties.
proc read_text {path} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    return $text
}

set counts [dict create all 0 buffers 0 ties 0 macros 0]
foreach {match count area cell} [regexp -all -inline -line {^\s+(\d+)\s+([\d.]+)\s+(\S+)$} [read_text $out/cells.txt]] {
    if {$cell eq "cells"} continue
    dict incr counts all $count
    switch -glob $cell {
        sg13g2_buf_* { dict incr counts buffers $count }
        sg13g2_tie* { dict incr counts ties $count }
        RM_IHPSG13_* { dict incr counts macros $count }
    }
}
regexp -line {^area\s+(\S+)} [read_text $out/results.txt] -> total_area

set summary [open $out/summary.txt w]
puts $summary "taps [expr {[info exists ::env(TAPS)] && $::env(TAPS) ne "" ? $::env(TAPS) : "default"}]"
puts $summary "cells [dict get $counts all]"
puts $summary "cells_without_buffers_and_ties [expr {[dict get $counts all] - [dict get $counts buffers] - [dict get $counts ties]}]"
puts $summary "buffers [dict get $counts buffers]"
puts $summary "ties [dict get $counts ties]"
puts $summary "macros [dict get $counts macros]"
puts $summary "area_um2 $total_area"
foreach clock {core_clk fabric_clk} {
    set slack none
    regexp -line {^Endpoint \S+, slack (\S+)} [read_text $out/paths_$clock.txt] -> slack
    puts $summary "worst_slack_${clock}_ns $slack"
}
close $summary
