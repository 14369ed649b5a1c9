# Chip placement: global, scan stitch through the lanes, timing repair, legal sites

source flow/$::env(LEVEL)/setup.tcl
load_stage pdn
set block [ord::get_db_block]

# Output flops
# The word flops, the fwd_clk flop and its gate go to the core's southeast
# corner, between the east and south output pads, so that one clock branch
# can serve them all.
set output_cells [group_output_flops]

# First placement for the chain order
# The target density stands a little above the free core's utilization, so
# that the cells spread over the bands rather than pile up at the pins.
set density 0.62
global_placement -density $density -pad_left 1 -pad_right 1

# Scan chains
# Four chains between the west scan pads, each about a quarter of the flops,
# with each lane's own segment taken in as it lies.
set lane_figures build/ffe_lane/reports/place.figures
if {![file exists $lane_figures]} {
    fail "no figures of the lane's placement, so its chain length is unknown"
}
set lane_length [exec awk {$1 == "scan_chain_flops" {print $2}} $lane_figures]
set pairs {}
for {set chain 0} {$chain < 4} {incr chain} {
    lappend pairs [list scan_in\[$chain\] scan_out\[$chain\]]
}
set chain_lengths [scan_stitch_chip $pairs 100.0 $lane_master $lane_length]
puts "scan chain lengths: $chain_lengths"

# Timing-driven placement with the chains in place
global_placement -timing_driven -incremental -density $density -pad_left 1 -pad_right 1
repair_placed 0.05

check_legal
check_supplies {VDD VSS}
foreach pair $pairs length $chain_lengths {
    set traced [trace_chip_chain [lindex $pair 1] $lane_master $lane_length]
    if {$traced != $length} {
        fail "chain to [lindex $pair 1] holds $traced flops, stitched $length"
    }
}
check_constraints
report_design_area
write_figures [dict merge [free_core_figures] [timing_figures] \
    [dict create scan_chain_flops [join $chain_lengths /] density $density output_cells $output_cells]]
save_stage
write_verilog $build/place.v
