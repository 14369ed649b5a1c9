# Revision B: timing repair in the shift mode at both corners, which the
# released flow never timed

set corners {slow fast}
set clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
source flow/common/route.tcl
source flow/rev_b/repair.tcl

set sdc_files $shift_sdc_files
load_stage eco
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && ![string match spare_* [$inst getName]]} {
        dict set start_cells [$inst getName] [$inst getPlacementStatus]
    }
}

set repaired [repair_eco $start_cells 0.02 0.02 $build/shift.spef]
check_antennas -report_file $build/reports/shift.antenna
write_figures [dict merge [timing_figures] [dict create shift_cells_added $repaired]]
save_stage
