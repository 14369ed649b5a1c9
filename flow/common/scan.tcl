# Scan insertion on the database: swap flops for scan flops, stitch by location

# Plain flop and its scan twin; both have the same D, CLK, RESET_B and outputs
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}

proc port_net {name} {
    set term [[ord::get_db_block] findBTerm $name]
    if {$term eq "NULL"} {
        fail "no port $name"
    }
    return [$term getNet]
}

# The master of an instance can't be swapped for one with more pins, so each
# flop is rebuilt: a scan flop takes its place, name and nets, and the scan
# enable goes to SCE. SCD is tied to the flop's own D until stitching.
proc scan_swap {enable_port} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable [port_net $enable_port]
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
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SCE] connect $enable
        if {[dict exists $nets D]} {
            [$scan findITerm SCD] connect [dict get $nets D]
        }
        if {$status ne "NONE"} {
            $scan setLocation {*}$location
            $scan setOrient $orient
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

proc scan_flops {} {
    set masters [dict values $::scan_twins]
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] in $masters} {
            lappend flops $inst
        }
    }
    return $flops
}

# Order flops in a serpentine over horizontal bands of the given height, west
# to east in even bands and back in odd ones
proc location_order {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set x [ord::dbu_to_microns $x]
        set y [ord::dbu_to_microns $y]
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered {}
    foreach entry [lsort -real -index 1 [lsort -index 2 $keyed]] {
        lappend ordered $entry
    }
    return [lmap entry [lsort -integer -index 0 $ordered] {lindex $entry 3}]
}

proc flop_output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

# Take a scan output port off the net that the RTL ties it to, which may
# also tie other pins, and return a net of its own for the end of the chain
proc free_output_port {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set old [$term getNet]
    $term disconnect
    $old rename ${name}_tied
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {![llength $loads] && ![llength [$old getBTerms]]} {
        foreach iterm [$old getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old
    }
    set net [odb::dbNet_create $block $name]
    $term connect $net
    return $net
}

# A chain that ends on a synchronizer's first stage fails the crossing check,
# and one that starts or ends in the SPI port's domain crosses clocks at its
# scan pad, so such a flop trades places with the nearest one in the chain
# that is neither
set scan_end_avoid {*u_stage1* *u_spi.*}

proc avoided_at_end {inst} {
    foreach pattern $::scan_end_avoid {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

proc avoid_chain_end {flops start end} {
    set last [expr {$end - 1}]
    if {![avoided_at_end [lindex $flops $last]]} {
        return $flops
    }
    for {set i [expr {$last - 1}]} {$i >= $start} {incr i -1} {
        if {![avoided_at_end [lindex $flops $i]]} {
            set other [lindex $flops $i]
            lset flops $i [lindex $flops $last]
            lset flops $last $other
            return $flops
        }
    }
    fail "every flop of a chain is a synchronizer's first stage"
}

# Split the scan flops into as many chains as port pairs, in location order,
# and stitch each from its scan input to its scan output. Returns the lengths.
proc scan_stitch {chains band} {
    set flops [location_order [scan_flops] $band]
    set count [llength $chains]
    set total [llength $flops]
    if {$total == 0} {
        fail "no scan flops to stitch"
    }
    set lengths {}
    set start 0
    for {set chain 0} {$chain < $count} {incr chain} {
        lassign [lindex $chains $chain] in_port out_port
        set end [expr {($chain + 1) * $total / $count}]
        set flops [avoid_chain_end $flops $start $end]
        set previous [port_net $in_port]
        for {set i $start} {$i < $end} {incr i} {
            set inst [lindex $flops $i]
            set scd [$inst findITerm SCD]
            $scd disconnect
            $scd connect $previous
            set previous [flop_output_net $inst]
        }
        set out [free_output_port $out_port]
        set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_1] ${out_port}_driver]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm X] connect $out
        lappend lengths [expr {$end - $start}]
        set start $end
    }
    return $lengths
}

# Chains as stitched: follow SCD back from each scan output
proc trace_chain {out_port} {
    set net [port_net $out_port]
    set length 0
    set seen {}
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $length
        }
        set master [[$driver getMaster] getName]
        if {[dict exists $seen [$driver getName]]} {
            fail "scan chain to $out_port loops at [$driver getName]"
        }
        dict set seen [$driver getName] 1
        if {$master in [dict values $::scan_twins]} {
            incr length
            set net [[$driver findITerm SCD] getNet]
        } else {
            set input [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
            set net [$input getNet]
        }
    }
}

# The functional constraints hold scan enable at 0, which leaves the
# flop-to-flop shift paths untimed. From the tree on, the flow lets it free
# with a port budget, so that hold repair covers those paths too. Its paths
# to flops of other clocks are cut, or the bounds on crossings would take
# them as crossings from the budget's clock.
proc free_scan_enable {port clock budget} {
    unset_case_analysis [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -max $budget [get_ports $port]
    set_input_delay {*}[at_mean_arrival $clock] -min 0.10 [get_ports $port]
    foreach other [all_clocks] {
        if {[get_full_name $other] ne $clock} {
            set_false_path -from [get_ports $port] -to $other
        }
    }
}
