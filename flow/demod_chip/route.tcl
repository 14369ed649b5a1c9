# Chip routing: the ADC's analog wires, global route with repair and antenna
# diodes, fill, detailed route on Metal2 to Metal5

set corners {slow fast}
set clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
source flow/common/cts.tcl
source flow/common/route.tcl
load_stage cts
set_propagated_clock [all_clocks]
free_scan_enable scan_en clk_core 2.0
set block [ord::get_db_block]

# Analog wires
# Each ADC pin faces its pad across the gap between the core and the pad
# ring, so its net is one straight wire of the pin's own width on the pin's
# layer, from the pad's core-side pin to halfway into the ADC's pin. Nets
# that reach a pad are special, and the router leaves them alone; a net still
# on the pad's padres pin is an ordinary one, which the router takes.
proc analog_wires {} {
    set block [ord::get_db_block]
    set adc [lindex [insts_of_master $::adc_master] 0]
    set adc_box [$adc getBBox]
    set wires 0
    foreach iterm [$adc getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "ANALOG" || $net eq "NULL" || ![$net isSpecial]} {
            continue
        }
        set pad ""
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sg13g2_IOPadAnalog"} {
                set pad $other
            }
        }
        if {$pad eq ""} {
            fail "the ADC's [[$iterm getMTerm] getName] reaches no analog pad"
        }
        set pin [$iterm getBBox]
        set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
        set pad_box [[$pad getInst] getBBox]
        if {[$pin xMin] == [$adc_box xMin]} {
            # west pin, pad further west
            set box [list [$pad_box xMax] [$pin yMin] [expr {([$pin xMin] + [$pin xMax]) / 2}] [$pin yMax]]
        } elseif {[$pin yMin] == [$adc_box yMin]} {
            # south pin, pad further south
            set box [list [$pin xMin] [$pad_box yMax] [$pin xMax] [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        } else {
            fail "the ADC's [[$iterm getMTerm] getName] faces no pad"
        }
        set wire [$net getSWires]
        set wire [expr {[llength $wire] ? [lindex $wire 0] : [odb::dbSWire_create $net ROUTED]}]
        odb::dbSBox_create $wire $layer {*}$box STRIPE
        incr wires
    }
    return $wires
}
set analog [analog_wires]
puts "analog wires: $analog"

# Lane inputs
# The lane's abstract gives its inputs gate area that the router's antenna
# check does not count, and sign-off found Metal3 ratios up to 509 against 200
# on nets into it. Each input gets a diode cell just outside the lane's halo,
# in front of its pin.
proc lane_input_diodes {} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set gap [ord::microns_to_dbu 21.0]
    set count 0
    foreach lane [insts_of_master $::lane_master] {
        set outline [$lane getBBox]
        foreach iterm [$lane getITerms] {
            set net [$iterm getNet]
            set mterm [$iterm getMTerm]
            if {![$iterm isInputSignal] || $net eq "NULL" || [$mterm getSigType] eq "CLOCK" || [$mterm getName] eq "clk"} {
                continue
            }
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            set edges [dict create north [expr {[$outline yMax] - $y}] south [expr {$y - [$outline yMin]}] \
                east [expr {[$outline xMax] - $x}] west [expr {$x - [$outline xMin]}]]
            switch [lindex [lsort -stride 2 -index 1 -integer $edges] 0] {
                north { set y [expr {[$outline yMax] + $gap}] }
                south { set y [expr {[$outline yMin] - $gap}] }
                east { set x [expr {[$outline xMax] + $gap}] }
                west { set x [expr {[$outline xMin] - $gap}] }
            }
            set name [regsub -all {[^A-Za-z0-9_]} "[$lane getName]_[$mterm getName]" _]_diode
            set diode [odb::dbInst_create $block $master $name]
            [$diode findITerm A] connect $net
            $diode setLocation $x $y
            $diode setPlacementStatus PLACED
            incr count
        }
    }
    global_connect
    detailed_placement
    return $count
}
set lane_diodes [lane_input_diodes]
puts "lane input diodes: $lane_diodes"

# Global route, and repair on its wires
# The judgement comes here: a route that overflows or misses timing by far
# goes no further.
set_route_layers
global_route -congestion_report_file $build/reports/route.congestion
estimate_parasitics -global_routing
set stage route_global
write_figures [timing_figures]
set stage route

# Sign-off's extraction reads slews and loads a few percent above the global
# routes' estimate, so slew and capacitance are repaired with a margin (the
# test_mode pad's wide net and the SRAMs' outputs sat within 3% of their limits).
# Sign-off read the longest wires (the scan inputs' run across the die to
# their chains' first flops) up to 0.06 ns slower than the global routes, so
# setup is repaired with a margin of 0.08 ns; 0.15 ns added 215 buffers and
# 1,547 upsized cells to the one-lane chip for slack that sign-off never needs.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.08
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental
set hold_cells [mend_hold sg13g2_dlygate4sd1_1 0.02]

# Antennas
# Diodes are placed on the global routes, and detailed routing cures what
# remains with jumpers.
estimate_parasitics -global_routing
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
detailed_placement

# Fill
# Fill cells alone, since the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Detailed route
set drc_report $build/reports/route.drc
detailed_route -output_drc $drc_report -verbose 0
check_antennas -report_file $build/reports/route.antenna

# Analog wires as routed nets
# Extraction reads only ordinary wires, so once the router is done each
# analog net becomes an ordinary net on its special wire's rectangle, under a
# rule of the wire's width. The wire starts just inside the pad's core-side
# pin and ends halfway into the ADC's pin, and a short second piece joins the
# pad's outer pin to the bond pad, so that the extracted network holds every
# terminal of the net. The port's terminal moves from the bond pad to the
# wire's middle: extraction stops (ODB-0420) on a port terminal that lies
# inside an instance's pin.
proc analog_rule {width} {
    set block [ord::get_db_block]
    set name analog_[format %g [ord::dbu_to_microns $width]]um
    set rule [$block findNonDefaultRule $name]
    if {$rule ne "NULL"} {
        return $rule
    }
    set rule [odb::dbTechNonDefaultRule_create $block $name]
    foreach layer [[$block getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            set layer_rule [odb::dbTechLayerRule_create $rule $layer]
            $layer_rule setWidth [expr {max($width, [$layer getWidth])}]
            $layer_rule setSpacing [$layer getSpacing]
        }
    }
    return $rule
}

proc analog_routes {} {
    set block [ord::get_db_block]
    set adc [lindex [insts_of_master $::adc_master] 0]
    set inside [ord::microns_to_dbu 0.1]
    set reach [ord::microns_to_dbu 1.0]
    set count 0
    foreach iterm [$adc getITerms] {
        set net [$iterm getNet]
        if {[[$iterm getMTerm] getSigType] ne "ANALOG" || $net eq "NULL" || ![$net isSpecial]} {
            continue
        }
        set boxes [concat {*}[lmap swire [$net getSWires] {$swire getWires}]]
        if {[llength $boxes] != 1} {
            fail "analog net [$net getName] has [llength $boxes] wire shapes"
        }
        set box [lindex $boxes 0]
        set layer [$box getTechLayer]
        set x1 [$box xMin]
        set y1 [$box yMin]
        set x2 [$box xMax]
        set y2 [$box yMax]
        set pad ""
        foreach other [$net getITerms] {
            if {[[[$other getInst] getMaster] getName] eq "sg13g2_IOPadAnalog"} {
                set pad [[$other getInst] getBBox]
            }
        }
        set horizontal [expr {$x2 - $x1 > $y2 - $y1}]
        set rule [analog_rule [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]]
        set layer_rule [$rule getLayerRule $layer]
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        # The pins of a special net are marked special too, and an ordinary
        # net in DEF lists only pins that are not
        $net clearSpecial
        foreach pin [$net getITerms] {
            $pin clearSpecial
        }
        $net setNonDefaultRule $rule

        # West pins run east from their pads, south pins north. Ends
        # carry no extension, so the wire covers the old rectangle alone.
        if {$horizontal} {
            set y [expr {($y1 + $y2) / 2}]
            set middle [list [expr {($x1 + $x2) / 2}] $y]
            set main [list [expr {$x1 - $inside}] $y $x2 $y]
            set outer [list [expr {[$pad xMin] + $reach}] $y [expr {[$pad xMin] - $reach}] $y]
        } else {
            set x [expr {($x1 + $x2) / 2}]
            set middle [list $x [expr {($y1 + $y2) / 2}]]
            set main [list $x [expr {$y1 - $inside}] $x $y2]
            set outer [list $x [expr {[$pad yMin] + $reach}] $x [expr {[$pad yMin] - $reach}]]
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED $layer_rule
        $encoder addPoint {*}[lrange $main 0 1] 0
        $encoder addPoint {*}$middle
        $encoder addPoint {*}[lrange $main 2 3] 0
        $encoder newPath $layer ROUTED $layer_rule
        $encoder addPoint {*}[lrange $outer 0 1] 0
        $encoder addPoint {*}[lrange $outer 2 3] 0
        $encoder end

        # Port terminal: 2 um of the wire around its middle
        lassign $middle mx my
        set half [ord::microns_to_dbu 1.0]
        if {$horizontal} {
            set terminal [list [expr {$mx - $half}] $y1 [expr {$mx + $half}] $y2]
        } else {
            set terminal [list $x1 [expr {$my - $half}] $x2 [expr {$my + $half}]]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                odb::dbBPin_destroy $pin
            }
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $layer {*}$terminal
            $pin setPlacementStatus FIRM
        }
        incr count
    }
    return $count
}
set analog_routed [analog_routes]
if {$analog_routed != $analog} {
    fail "$analog analog wires drawn, $analog_routed turned into routed nets"
}

# Every signal net but those that reach a pad has the router's wires. A port's
# net at a pad is joined where its bond pad abuts the pad's pin.
require_routed_signals

# Timing on extracted wires
extract_routed $build/route.spef
check_constraints
check_supplies {VDD VSS}
write_figures [dict merge [free_core_figures] [timing_figures] [route_figures $drc_report] \
    [dict create analog_wires $analog lane_diodes $lane_diodes hold_mend_cells $hold_cells]]
save_stage
write_verilog $build/route.v
