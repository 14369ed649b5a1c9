# Database edits of the revision-B ECO: patched cones, scan stitching of the
# added flops and spare groups

proc master_of {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        fail "no cell $name"
    }
    return $master
}

proc net_of {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each added cell goes to the mean place of the cells on its nets, wide nets
# (a select or a reset) left out, as they would pull it to the middle of the
# die. Cells that meet only added cells wait for those, and a few rounds then
# draw chains of added cells together.
proc net_peers {inst} {
    set narrow {}
    set all {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set wide [expr {[llength [$net getITerms]] > 12}]
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer ne $inst} {
                lappend all $peer
                if {!$wide} {
                    lappend narrow $peer
                }
            }
        }
    }
    return [expr {[llength $narrow] ? $narrow : $all}]
}

proc place_near_nets {insts} {
    set placed [dict create]
    for {set round 0} {$round < 12} {incr round} {
        foreach inst $insts {
            set xs {}
            set ys {}
            foreach peer [net_peers $inst] {
                if {[lsearch -exact $insts $peer] < 0 || [dict exists $placed $peer]} {
                    lassign [inst_center $peer] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
            if {[llength $xs]} {
                $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
                $inst setPlacementStatus PLACED
                dict set placed $inst 1
            }
        }
    }
    set left {}
    foreach inst $insts {
        if {![dict exists $placed $inst]} {
            lappend left $inst
        }
    }

    # A cell that nothing reads, such as the unused tie cell of a revision
    # bit, goes beside the placed cell whose name is most like its own
    foreach inst $left {
        set name [$inst getName]
        set best ""
        set best_length -1
        foreach other $insts {
            if {$other eq $inst || [$other getPlacementStatus] eq "NONE"} {
                continue
            }
            set length 0
            set other_name [$other getName]
            while {$length < [string length $name] && [string index $name $length] eq [string index $other_name $length]} {
                incr length
            }
            if {$length > $best_length} {
                set best $other
                set best_length $length
            }
        }
        if {$best eq ""} {
            fail "added cell $name meets no placed cell"
        }
        lassign [$best getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}

# The patch lists nets, cells with their connections, rewired endpoints and
# removed cells (scripts/eco_patch.py)
proc apply_patch {nets cells rewired removed} {
    set block [ord::get_db_block]
    set touched {}
    foreach name $nets {
        if {[$block findNet $name] ne "NULL"} {
            fail "added net $name is in the start"
        }
        odb::dbNet_create $block $name
    }
    set added {}
    foreach entry $cells {
        lassign $entry name master pins
        if {[$block findInst $name] ne "NULL"} {
            fail "added cell $name is in the start"
        }
        set inst [odb::dbInst_create $block [master_of $master] $name]
        dict for {pin net_name} $pins {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                fail "$master has no pin $pin"
            }
            $iterm connect [net_of $net_name]
            lappend touched $net_name
        }
        lappend added $inst
    }
    foreach entry $rewired {
        lassign $entry name pin old new
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "rewired cell $name is not in the start"
        }
        set iterm [$inst findITerm $pin]
        if {[[$iterm getNet] getName] ne $old} {
            fail "$name/$pin is on [[$iterm getNet] getName], not $old"
        }
        $iterm disconnect
        $iterm connect [net_of $new]
        lappend touched $old $new
    }
    foreach name $removed {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "removed cell $name is not in the start"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
        odb::dbInst_destroy $inst
    }

    # Nets that the removed cells leave without pins
    foreach name [lsort -unique $touched] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    place_near_nets $added
    return [dict create eco_cells_added [llength $cells] eco_cells_removed [llength $removed] \
        eco_endpoints [llength $rewired] touched $touched]
}

proc added_flops {cells} {
    set flops {}
    foreach entry $cells {
        lassign $entry name master
        if {[string match sg13g2_sdf* $master]} {
            lappend flops $name
        }
    }
    return $flops
}

# An added flop joins the chain of the nearest scan flop on its own clock
# leaf: it shifts into that flop, and takes the flop's scan input.
proc stitch_added_flops {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        set clock [[$inst findITerm CLK] getNet]
        lassign [inst_center $inst] x y
        set best ""
        set best_distance 1e18
        foreach iterm [$clock getITerms] {
            set other [$iterm getInst]
            if {$other eq $inst || ![string match sg13g2_sdf* [[$other getMaster] getName]]
                || [[$other findITerm SCD] getNet] eq "NULL"} {
                continue
            }
            lassign [inst_center $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best_distance} {
                set best $other
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            fail "no scan flop on the clock of $name"
        }
        set chain_net [[$best findITerm SCD] getNet]
        [$best findITerm SCD] disconnect
        [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
        [$inst findITerm SCD] connect $chain_net
        [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
        puts "scan: $name shifts into [$best getName]"
        lappend ::touched [$chain_net getName] [[[$inst findITerm Q] getNet] getName] [[[$best findITerm SCE] getNet] getName]
    }
}

# Spare groups
# A group holds two NAND2, two NOR2, two inverters, a MUX2, an XOR2, an AO21
# and a reset flop without scan. Inputs are tied low, the flop's clock too,
# and its reset high. Three tie-low cells keep each tie net within the
# library's fanout limit of 8.
set spare_cells {
    nand2_0 sg13g2_nand2_1 {A 0 B 0}
    nand2_1 sg13g2_nand2_1 {A 0 B 0}
    nor2_0 sg13g2_nor2_1 {A 0 B 0}
    nor2_1 sg13g2_nor2_1 {A 0 B 1}
    inv_0 sg13g2_inv_1 {A 1}
    inv_1 sg13g2_inv_1 {A 1}
    mux2 sg13g2_mux2_1 {A0 1 A1 1 S 1}
    xor2 sg13g2_xor2_1 {A 1 B 2}
    ao21 sg13g2_a21o_1 {A1 2 A2 2 B1 2}
    flop sg13g2_dfrbpq_1 {D 2 CLK 2 RESET_B high}
}

proc add_spare_group {name x y} {
    set block [ord::get_db_block]
    set insts {}
    set nets [dict create]
    foreach tie {0 1 2} {
        set inst [odb::dbInst_create $block [master_of sg13g2_tielo] spare_${name}_tielo_$tie]
        set net [odb::dbNet_create $block spare_${name}_low_$tie]
        [$inst findITerm L_LO] connect $net
        dict set nets $tie $net
        lappend insts $inst
    }
    set inst [odb::dbInst_create $block [master_of sg13g2_tiehi] spare_${name}_tiehi]
    set net [odb::dbNet_create $block spare_${name}_high]
    [$inst findITerm L_HI] connect $net
    dict set nets high $net
    lappend insts $inst
    foreach {suffix master pins} $::spare_cells {
        set inst [odb::dbInst_create $block [master_of $master] spare_${name}_$suffix]
        dict for {pin tie} $pins {
            [$inst findITerm $pin] connect [dict get $nets $tie]
        }
        lappend insts $inst
    }
    foreach inst $insts {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
    }
    dict for {tie net} $nets {
        $net setDoNotTouch 1
        lappend ::touched [$net getName]
    }
    return $insts
}

# Places on a grid over the rows, kept out of every macro's halo (40 um at the
# ADC, 20 um elsewhere)
proc spare_sites {count box} {
    set block [ord::get_db_block]
    lassign $box x1 y1 x2 y2
    set blocked {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set margin [ord::microns_to_dbu [expr {[[$inst getMaster] getName] eq "demod_adc" ? 45.0 : 25.0}]]
            set bbox [$inst getBBox]
            lappend blocked [list [expr {[$bbox xMin] - $margin}] [expr {[$bbox yMin] - $margin}] \
                [expr {[$bbox xMax] + $margin}] [expr {[$bbox yMax] + $margin}]]
        }
    }
    set inside {}
    set step [expr {sqrt(double($x2 - $x1) * ($y2 - $y1) / $count)}]
    for {set scale 1.0} {$scale > 0.2} {set scale [expr {$scale * 0.9}]} {
        set pitch [expr {$step * $scale}]
        set inside {}
        for {set y [expr {$y1 + $pitch / 2}]} {$y < $y2} {set y [expr {$y + $pitch}]} {
            for {set x [expr {$x1 + $pitch / 2}]} {$x < $x2} {set x [expr {$x + $pitch}]} {
                set free 1
                foreach keep_out $blocked {
                    lassign $keep_out bx1 by1 bx2 by2
                    if {$x > $bx1 && $x < $bx2 && $y > $by1 && $y < $by2} {
                        set free 0
                        break
                    }
                }
                if {$free} {
                    lappend inside [list [expr {int($x)}] [expr {int($y)}]]
                }
            }
        }
        if {[llength $inside] >= $count} {
            break
        }
    }
    # An even share of the grid's free places, not its first rows
    set chosen {}
    for {set index 0} {$index < $count} {incr index} {
        lappend chosen [lindex $inside [expr {int(($index + 0.5) * [llength $inside] / $count)}]]
    }
    return $chosen
}

# The box around the cells whose names match the patterns, grown by a margin
proc cells_box {patterns margin} {
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                set bbox [$inst getBBox]
                if {$box eq ""} {
                    set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
                } else {
                    lassign $box x1 y1 x2 y2
                    set box [list [expr {min($x1, [$bbox xMin])}] [expr {min($y1, [$bbox yMin])}] \
                        [expr {max($x2, [$bbox xMax])}] [expr {max($y2, [$bbox yMax])}]]
                }
                break
            }
        }
    }
    if {$box eq ""} {
        fail "no cell matches $patterns"
    }
    set grow [ord::microns_to_dbu $margin]
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
}

# groups: the count on the even grid; dense: {count patterns} of each denser
# area around the cells that match the patterns
proc place_spare_groups {groups dense} {
    set core [[ord::get_db_block] getCoreArea]
    set sites [spare_sites $groups [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
    foreach area $dense {
        lassign $area count patterns
        lappend sites {*}[spare_sites $count [cells_box $patterns 20.0]]
    }
    set placed {}
    set index 0
    foreach site $sites {
        lassign $site x y
        lappend placed [add_spare_group $index $x $y]
        incr index
    }
    puts "spare groups: [llength $placed]"
    return $placed
}

# An added flop hangs on the nearest leaf of its own clock tree that has room
# under the fanout limit of 8. Leaves are the tree builder's
# clkbuf_leaf_N_ROOT buffers, so a leaf of the same tree ends in the same
# root name.
proc rehang_added_flops {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set inst [$block findInst $name]
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^clkbuf_leaf_\d+_(_.*)$} [$driver getName] -> root]} {
            fail "the clock of $name is no leaf of a tree"
        }
        if {[llength [$leaf getITerms]] <= 9} {
            continue
        }
        lassign [inst_center $inst] x y
        set best ""
        set best_distance 1e18
        foreach other [$block getInsts] {
            if {![string match "clkbuf_leaf_*_$root" [$other getName]]} {
                continue
            }
            set net [[$other findITerm X] getNet]
            if {[llength [$net getITerms]] > 8} {
                continue
            }
            # Only leaves of scan flops, whose latency is the flops'
            set flops 1
            foreach load [$net getITerms] {
                if {![$load isOutputSignal] && ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
                    set flops 0
                }
            }
            if {!$flops} {
                continue
            }
            lassign [inst_center $other] ox oy
            set distance [expr {abs($ox - $x) + abs($oy - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            fail "no leaf of the tree of $name has room"
        }
        $clock_pin disconnect
        $clock_pin connect $best
        lappend ::touched [$leaf getName] [$best getName]
        puts "clock: $name hangs on [$best getName]"
    }
}
