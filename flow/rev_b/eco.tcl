# Revision B: functional ECO and spare cells on the released routed database

set corners {slow fast}
set clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
source flow/common/route.tcl
source flow/rev_b/edits.tcl
source flow/rev_b/repair.tcl

read_views
read_db build/$base_level/final.odb
read_constraints
tool_settings
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Every cell of the start keeps its place
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller]} {
        dict set start_cells [$inst getName] [$inst getPlacementStatus]
    }
}
remove_fillers
global_route -start_incremental

# Changed cones, from the netlist resynthesized from the patched RTL
set ::touched {}
set patch_figures [dict create eco_cells_added 0 eco_cells_removed 0 eco_endpoints 0]
if {[info exists patch_file]} {
    source $patch_file
    set patch_figures [apply_patch $eco_nets $eco_cells $eco_rewired $eco_removed]
    lappend ::touched {*}[dict get $patch_figures touched]
    dict unset patch_figures touched
    rehang_added_flops [added_flops $eco_cells]
    stitch_added_flops [added_flops $eco_cells]
}

# Spare groups
set spares [place_spare_groups $spare_groups $spare_dense]

# Legalize the added cells around the locked start
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}
detailed_placement
dict for {name status} $start_cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus $status
    }
}
check_legal
global_connect

# Route the touched nets again
foreach net_name [lsort -unique $::touched] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
repair_antennas sg13g2_antennanp -iterations 3 -ratio_margin 30
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $build/reports/eco_route.drc -verbose 0
require_routed_signals

# Timing in function at both corners, with the scan enable free so that
# shift paths get hold repair too
if {[info exists scan_enable_budget]} {
    free_scan_enable scan_en clk_core $scan_enable_budget
}
extract_routed $build/eco.spef
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $build/reports/eco_before.setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $build/reports/eco_before.hold
set repaired [repair_eco $start_cells 0.02 0.02 $build/eco.spef]
check_antennas -report_file $build/reports/eco.antenna

write_figures [dict merge [timing_figures] $patch_figures \
    [dict create spare_groups [llength $spares] timing_cells_added $repaired] [route_figures $build/reports/eco_route.drc]]
save_stage
