# Scan at the chip: every test port reaches the core through its pad, and the
# lanes' own chain segments join the chip's chains

# The core-side net of a port's pad (p2c of an input pad, c2p of an output pad)
proc pad_core_net {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL"} {
        fail "no port $port"
    }
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match PAD* [[$inst getMaster] getType]]} {
            continue
        }
        foreach pin {p2c c2p} {
            set core [$inst findITerm $pin]
            if {$core ne "NULL" && [$core getNet] ne "NULL"} {
                return [$core getNet]
            }
        }
    }
    fail "port $port reaches the core through no pad"
}

# As scan_swap, with the scan enable taken from the pad's core side
proc scan_swap_at_pad {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [pad_core_net $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set old_master [[$inst getMaster] getName]
        if {![dict exists $::scan_twins $old_master]} {
            continue
        }
        set name [$inst getName]
        set master [$db findMaster [dict get $::scan_twins $old_master]]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {[dict exists $nets D]} {
            [$scan findITerm SCD] connect [dict get $nets D]
        }
        incr swapped
    }
    return $swapped
}

# Cut the core side of an output pad from what drives it in the RTL (a
# constant) and return a fresh net on it
proc free_pad_input {port} {
    set block [ord::get_db_block]
    set old [pad_core_net $port]
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match PAD* [[$inst getMaster] getType]]} {
            set pad_input $iterm
        }
    }
    $pad_input disconnect
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {[string match *tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
            odb::dbInst_destroy $inst
        }
    }
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
    }
    # A bracket in a new name would reach the netlist and the parasitics
    # escaped, and sign-off could then not match them
    set net [odb::dbNet_create $block [regsub -all {[^A-Za-z0-9_]} ${port}_chain _]]
    $pad_input connect $net
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Lanes at chain boundaries
# A lane that falls where one chain should end is too long to go whole to
# either side, and with two lanes the chains then differ by hundreds of flops.
# Each chain then takes its share of flops in location order and the lanes
# that lie among them, and a lane moves to the end of its chain's flops where
# its share runs out first. Returns the order, weights and chain ends.
proc balance_lanes {ordered weights count} {
    set flops {}
    set lanes {}
    foreach inst $ordered weight $weights {
        if {$weight == 1} {
            lappend flops $inst
        } else {
            lappend lanes [list $inst $weight [llength $flops]]
        }
    }
    set total [tcl::mathop::+ {*}$weights]
    set new_order {}
    set new_weights {}
    set ends {}
    set cursor 0
    set done 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set goal [expr {($chain + 1) * $total / $count - $done}]
        set taken {}
        set share $goal
        if {$chain == $count - 1} {
            set taken $lanes
            set lanes {}
            set share [expr {[llength $flops] - $cursor}]
        } else {
            while 1 {
                set more 0
                foreach lane $lanes {
                    lassign $lane inst weight anchor
                    if {$anchor < $cursor + $share} {
                        lappend taken $lane
                        set lanes [lsearch -all -inline -not -exact $lanes $lane]
                        set share [expr {$share - $weight}]
                        set more 1
                        break
                    }
                }
                if {!$more} {
                    break
                }
            }
        }
        set share [expr {max(0, $share)}]
        for {set i $cursor} {$i < $cursor + $share} {incr i} {
            foreach lane $taken {
                if {[lindex $lane 2] == $i} {
                    lappend new_order [lindex $lane 0]
                    lappend new_weights [lindex $lane 1]
                    set taken [lsearch -all -inline -not -exact $taken $lane]
                }
            }
            lappend new_order [lindex $flops $i]
            lappend new_weights 1
        }
        foreach lane $taken {
            lappend new_order [lindex $lane 0]
            lappend new_weights [lindex $lane 1]
        }
        set cursor [expr {$cursor + $share}]
        set done [tcl::mathop::+ 0 {*}$new_weights]
        lappend ends [llength $new_order]
    }
    return [list $new_order $new_weights $ends]
}

# Stitch the chip's scan flops and the lanes' segments, in location order,
# into one chain for each pair of scan pads. A lane counts as many flops as
# its own chain holds, and a chain ends before an element that would carry it
# more than halfway past its share, so the chains come out about equal.
proc scan_stitch_chip {chains band lane_master lane_length} {
    set block [ord::get_db_block]
    set elements [concat [scan_flops] [insts_of_master $lane_master]]
    set ordered [location_order $elements $band]
    set weights [lmap inst $ordered {
        expr {[[$inst getMaster] getName] eq $lane_master ? $lane_length : 1}}]
    set total [tcl::mathop::+ {*}$weights]
    set count [llength $chains]

    # Chain boundaries
    set ends {}
    set index 0
    set done 0
    for {set chain 0} {$chain < $count} {incr chain} {
        set goal [expr {($chain + 1) * $total / $count}]
        set length 0
        while {$index < [llength $ordered]} {
            set weight [lindex $weights $index]
            if {$chain < $count - 1 && $length > 0 && $done + $weight / 2.0 > $goal} {
                break
            }
            incr length $weight
            incr done $weight
            incr index
        }
        lappend ends $index
    }
    set lengths {}
    set start 0
    foreach end $ends {
        lappend lengths [tcl::mathop::+ 0 {*}[lrange $weights $start [expr {$end - 1}]]]
        set start $end
    }
    if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 0.02 * $total / $count} {
        lassign [balance_lanes $ordered $weights $count] ordered weights ends
    }

    # Chain ends
    # The last element of a chain trades places with the nearest flop before
    # it that may end a chain (see avoided_at_end), and the first with the
    # nearest after it, since the scan input pads are timed on clk_core too.
    # Each pair are single flops, so the chain keeps its length.
    set start 0
    foreach end $ends {
        if {[lindex $weights $start] == 1 && [avoided_at_end [lindex $ordered $start]]} {
            set swapped 0
            for {set i [expr {$start + 1}]} {$i < $end - 1} {incr i} {
                if {[lindex $weights $i] == 1 && ![avoided_at_end [lindex $ordered $i]]} {
                    set other [lindex $ordered $i]
                    lset ordered $i [lindex $ordered $start]
                    lset ordered $start $other
                    set swapped 1
                    break
                }
            }
            if {!$swapped} {
                fail "no flop of the chain starting at element $start may start it"
            }
        }
        set last [expr {$end - 1}]
        if {[lindex $weights $last] == 1 && [avoided_at_end [lindex $ordered $last]]} {
            set swapped 0
            for {set i [expr {$last - 1}]} {$i >= $start} {incr i -1} {
                if {[lindex $weights $i] == 1 && ![avoided_at_end [lindex $ordered $i]]} {
                    set other [lindex $ordered $i]
                    lset ordered $i [lindex $ordered $last]
                    lset ordered $last $other
                    set swapped 1
                    break
                }
            }
            if {!$swapped} {
                fail "no flop of the chain ending at element $last may end it"
            }
        }
        set start $end
    }

    # Stitch
    set lengths {}
    set index 0
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $chains $chain] in_port out_port
        set previous [pad_core_net $in_port]
        set length 0
        while {$index < [lindex $ends $chain]} {
            set inst [lindex $ordered $index]
            set weight [lindex $weights $index]
            if {$weight == 1} {
                set input [$inst findITerm SCD]
                set output_pin Q
            } else {
                set input [$inst findITerm scan_in]
                set output_pin scan_out
            }
            $input disconnect
            $input connect $previous
            set previous [output_net $inst $output_pin]
            incr length $weight
            incr index
        }
        set out [free_pad_input $out_port]
        set name [regsub -all {[^A-Za-z0-9_]} ${out_port}_driver _]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] $name]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out
        puts "scan chain $chain ends on [[lindex $ordered [expr {$index - 1}]] getName]"
        lappend lengths $length
    }
    return $lengths
}

# Flops on the chain that ends at a scan output pad, lanes counted by their
# own chains, found by following the scan inputs back to the scan input pad
proc trace_chip_chain {out_port lane_master lane_length} {
    set net [pad_core_net $out_port]
    set length 0
    set seen {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [string match PAD* [[$driver getMaster] getType]]} {
            return $length
        }
        if {[dict exists $seen [$driver getName]]} {
            fail "scan chain to $out_port loops at [$driver getName]"
        }
        dict set seen [$driver getName] 1
        set master [[$driver getMaster] getName]
        if {$master in [dict values $::scan_twins]} {
            incr length
            set net [[$driver findITerm SCD] getNet]
        } elseif {$master eq $lane_master} {
            incr length $lane_length
            set net [[$driver findITerm scan_in] getNet]
        } else {
            set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
            set net [$input getNet]
        }
    }
}
