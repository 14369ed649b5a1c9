# Timing ECO on the routed chip, at both corners

set corners {slow fast}
set clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
load_stage route
set_propagated_clock [all_clocks]
free_scan_enable scan_en clk_core 2.0

set added [timing_eco 0.02 0.02]

# Hold by listed delay cells
# The flow times one set of constraints, in which the scan enable is free but
# test mode is held at 0, so the shift mode's paths from the tester's inputs
# through the SPI's test clock mux are never in its view. Where sign-off's
# shift mode finds one short, the level lists a delay cell for it in
# flow/LEVEL/eco_hold.tcl, and it goes in here, on the routed database: after
# a driver pin (on the whole net) or in front of a load pin. A level without
# the file is left as it is.
proc hold_eco {inserts} {
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    remove_fillers
    global_route -start_incremental
    foreach entry $inserts {
        lassign $entry where name cell
        if {[llength [get_pins -quiet $name]] != 1} {
            fail "hold ECO: no pin $name"
        }
        switch $where {
            after {
                set net [get_nets -of_objects [get_pins $name]]
                insert_buffer -buffer_cell $cell -net $net -buffer_name eco_hold -net_name eco_hold
            }
            before {
                insert_buffer -buffer_cell $cell -load_pins [list $name] -buffer_name eco_hold -net_name eco_hold
            }
            default {
                fail "hold ECO: '$where' is neither after nor before"
            }
        }
        puts "hold ECO: $cell $where $name"
    }
    detailed_placement
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::build/reports/eco_hold.drc -verbose 0
    extract_routed $::build/eco.spef
    return [expr {[llength [$block getInsts]] - $before}]
}
set hold_list flow/$::env(LEVEL)/eco_hold.tcl
if {[file exists $hold_list]} {
    source $hold_list
    incr added [hold_eco $hold_inserts]
}
write_figures [dict merge [timing_figures] [dict create eco_cells_added $added]]
save_stage
