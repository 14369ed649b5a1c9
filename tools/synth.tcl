# Synthesis of one level: RTL, Liberty and constraints from the environment

set top $::env(TOP)
set out $::env(OUT)

set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach lib $::env(LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE)

# The sign-off check against the RTL pairs registers by name, so none may be
# merged or dropped for being constant or equal to another.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $::env(RESET)

set options {}
foreach box $::env(BLACKBOXES) {
    lappend options -blackbox $box
}
foreach file $::env(LIBRARY_FILES) {
    lappend options -library_file $file
}
foreach define [expr {[info exists ::env(DEFINES)] ? $::env(DEFINES) : {}}] {
    lappend options -define $define
}
read_rtl -top $top {*}$options {*}$::env(RTL)
link_design $top

foreach sdc $::env(SDC) {
    read_sdc -read_dir /opt/signoff $sdc
}

synthesize -stages $out.stages
report_results
report_checks -path_count 5 > $out.timing
report_cell_usage > $out.cells
write_netlist $out
