# Repair on the routed database in scan shift: hold between the two trees

set fix_title shift_fix
set fix_input 5_func_fix.odb
set fix_output 5_shift_fix.odb
set fix_sdc [expr {[info exists ::env(SCAN_SDC_FILE)] ? $::env(SCAN_SDC_FILE) : "constraints/helenium_dpd.scan_shift.sdc"}]
set fix_slew 0
source [file join [file dirname [info script]] route_fix.tcl]
