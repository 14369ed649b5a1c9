# Chip placement: global, scan stitch through the lanes, timing repair, legal sites

source flow/$::env(LEVEL)/setup.tcl
load_stage pdn
set block [ord::get_db_block]

# Output flops
# The word flops, the fwd_clk flop and its gate go to the core's southeast
# corner, between the east and south output pads, so that one clock branch
# can serve them all.
set output_cells [group_output_flops]

# Shared tie cells on the SRAMs' tied pins
# Repair gives every tied pin a tie cell of its own: about 180 on each SRAM
# (the BIST port, the masks, the delay pins and the unused address and data
# bits), some 9,300 um2 of cells on the one-lane chip. Neighbouring pins of one
# SRAM that take the same level share a tie cell, up to tie_group of them (the
# cells' fanout limit of eight on the one-lane chip) within tie_span um along
# the edge; the tie cell nearest the group's middle stays, the others go. The
# shared nets are kept whole from later repairs. The derivative's setup keeps
# one on every pin.
proc share_sram_ties {sram_master group_size span} {
    set block [ord::get_db_block]
    set removed 0
    set shared 0
    foreach sram [insts_of_master $sram_master] {
        set pins [dict create]
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} {
                continue
            }
            foreach other [$net getITerms] {
                set master [[$other getInst] getMaster]
                if {[$other isOutputSignal] && [string match sg13g2_tie* [$master getName]]} {
                    lassign [$iterm getAvgXY] found x y
                    if {!$found} {
                        fail "pin [$iterm getName] of [$sram getName] has no shape"
                    }
                    dict lappend pins [$master getName] [list $x $y $iterm [$other getInst]]
                }
            }
        }
        dict for {tie_master entries} $pins {
            # Order along the edge that the pins lie on
            set xs [lmap entry $entries {lindex $entry 0}]
            set ys [lmap entry $entries {lindex $entry 1}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
            set groups {}
            set group {}
            foreach entry [lsort -real -index $axis $entries] {
                set position [lindex $entry $axis]
                if {[llength $group] == $group_size || ([llength $group] > 0 \
                        && $position - [lindex $group 0 $axis] > [ord::microns_to_dbu $span])} {
                    lappend groups $group
                    set group {}
                }
                lappend group $entry
            }
            lappend groups $group
            foreach group $groups {
                if {[llength $group] < 2} {
                    continue
                }
                set keep [lindex $group [expr {[llength $group] / 2}] 3]
                set net [[$keep findITerm [expr {$tie_master eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] getNet]
                foreach entry $group {
                    lassign $entry x y iterm tie
                    if {$tie eq $keep} {
                        continue
                    }
                    set old [$iterm getNet]
                    $iterm disconnect
                    $iterm connect $net
                    odb::dbInst_destroy $tie
                    odb::dbNet_destroy $old
                    incr removed
                }
                $net setDoNotTouch 1
                incr shared
            }
        }
    }
    puts "tie cells shared on SRAM pins: $shared nets, $removed tie cells removed"
    return $removed
}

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
set removed_ties [expr {$tie_group > 1 ? [share_sram_ties $sram_master $tie_group $tie_span] : 0}]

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
    [dict create scan_chain_flops [join $chain_lengths /] density $density output_cells $output_cells \
    shared_tie_cells_removed $removed_ties]]
save_stage
write_verilog $build/place.v
