# Timing repair on the routed ECO database. The start's cells keep their
# sizes and places: repair may only add buffers and size what the ECO added,
# and only added cells are legalized.

proc start_cells_fixed {start_cells fixed} {
    set block [ord::get_db_block]
    dict for {name status} $start_cells {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        if {$fixed} {
            set ::kept_dont_touch($name) [$inst isDoNotTouch]
            $inst setDoNotTouch 1
            $inst setPlacementStatus FIRM
        } else {
            $inst setDoNotTouch $::kept_dont_touch($name)
            $inst setPlacementStatus $status
        }
    }
}

proc repair_eco {start_cells setup_margin hold_margin spef} {
    extract_routed $spef
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    puts [format "before repair: setup %.3f ns, hold %.3f ns, margins %.3f and %.3f ns" \
        $setup $hold $setup_margin $hold_margin]
    # Nets that the patch gave more loads than the library's fanout limit
    # get buffers, even where timing is met
    set overloaded 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {POWER GROUND CLOCK} && [llength [$net getITerms]] > 9} {
            incr overloaded
        }
    }
    puts "nets over a fanout of 8: $overloaded"
    if {$setup >= $setup_margin && $hold >= $hold_margin && $overloaded == 0} {
        puts "no repair needed"
        return 0
    }
    set block [ord::get_db_block]
    set before [llength [$block getInsts]]
    remove_fillers
    start_cells_fixed $start_cells 1
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_gate_cloning
    repair_timing -hold -hold_margin $hold_margin
    detailed_placement
    start_cells_fixed $start_cells 0
    check_legal
    global_route -end_incremental
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route -output_drc $::build/reports/$::stage.drc -verbose 0
    require_routed_signals
    extract_routed $spef
    return [expr {[llength [$block getInsts]] - $before}]
}
