# Repair on the routed database in the functional mode: slew, capacitance and hold

set fix_title func_fix
set fix_input 5_route.odb
set fix_output 5_func_fix.odb
set fix_sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/helenium_dpd.func.sdc"}]
set fix_slew 1
source [file join [file dirname [info script]] route_fix.tcl]
