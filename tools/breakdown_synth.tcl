# gatesyn script: synthesis with every module kept, for the cell breakdown by unit

set top $::env(DESIGN_TOP)
set out $::env(BREAKDOWN_DIR)
file mkdir $out

set_thread_count $::env(THREADS)

# Libraries
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(SRAM_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STDCELL_LEF)
foreach lef $::env(SRAM_LEFS) {
    read_lef -library $lef
}
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Sources
set sources {}
set includes {}
set handle [open $::env(RTL_FILE_LIST)]
foreach line [split [read $handle] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[regexp {^\+incdir\+(.+)$} $line -> folder]} {
        foreach path [split [string trimright $folder +] +] {
            lappend includes -include $path
        }
    } else {
        lappend sources $line
    }
}
close $handle

set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top $top {*}$includes {*}$defines {*}$sources

# Hierarchy and registers
# Every module stays, which costs some 600 cells against the flat build because
# nothing is optimised across module borders. The ports mode builds each module
# alone, so that report_estimate lists the operators of each module; its cell
# count is not used. Registers are kept as in the release build so that both
# have the same banks.
if {$::env(BREAKDOWN_HIERARCHY) eq "ports"} {
    set_keep_hierarchy -all -ports
} else {
    set_keep_hierarchy -all
}
set_design_rules -same_polarity -keep_cells
set_register_policy keep
set_keep_registers

read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SYNTH_SDC)
synthesize -stages $out/stages

# Reports
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate > $out/estimate.txt
write_netlist $out/$top.v
write_netlist -flat -paths $out/${top}_flat.v
write_register_record $out/registers.tsv
