# Chip outline, pad ring, ADC with its keep-out, lanes and SRAMs by band

source flow/$::env(LEVEL)/setup.tcl
load_netlist $build/synth.v
read_lef $bond_pad_lef
set block [ord::get_db_block]

# Outline
# From the die edge inwards: 70 um to the seal ring's inner edge, a 70 um
# bond pad, a 180 um pad cell and 40 um for the core ring and its gap, 360 um
# in all. The core takes two columns of 760 um (an SRAM and its halos) with a
# channel of 160 um. Its origin and height are whole sites and rows from the
# die's origin, which puts the rows and the ADC's pins on the Metal2 and
# Metal3 tracks too.
set pad_offset 140.0
set pad_depth 180.0
set core_x [expr {750 * 0.48}]
set core_y [expr {96 * 3.78}]
set core_width [expr {3500 * 0.48}]
set keep_out 40.0
set halo 20.0

proc um {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Core height: core_rows of the level's setup
lassign [master_size $adc_master] adc_width adc_height
lassign [master_size $lane_master] lane_width lane_height
lassign [master_size $sram_master] sram_width sram_height
set core_height [expr {$core_rows * 3.78}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top] -site CoreSite
make_signal_tracks

# Pads of a port, found through the port's net
proc pad_of_port {port} {
    set term [[ord::get_db_block] findBTerm $port]
    if {$term eq "NULL"} {
        fail "no port $port"
    }
    foreach iterm [[$term getNet] getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match PAD* [$master getType]]} {
            return [$iterm getInst]
        }
    }
    fail "port $port reaches no pad"
}

# Centre of an instance pin along a side's axis
proc pin_centre {inst pin axis} {
    set box [[$inst findITerm $pin] getBBox]
    if {$axis eq "x"} {
        return [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    }
    return [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
}

# Pad ring
# Each side lists its pads from the corner nearest the die's origin. Supply
# pads carry their side's letter at the end of their names (u_pad_vdd_n0),
# two VDD, two VSS, one IOVDD and one IOVSS a side. ADC pads sit beside the
# southwest corner, the decoded words and AGC on the east side and the east
# half of the south side, scan chains on the west side and the other signals
# on the north side.
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
    -corner_site sg13g2_cornerSite -offset $pad_offset

set sides {
    IO_SOUTH {avss[1] avdd[1] adc_vrefn adc_vrefp if_b_n if_b_p VDD VSS IOVSS VDD VSS
              sym_b_lock sym_b_valid sym_b_data[6] sym_b_data[5] sym_b_data[4] IOVDD
              sym_b_data[3] sym_b_data[2] sym_b_data[1] sym_b_data[0]}
    IO_EAST  {fwd_clk sym_a_valid sym_a_data[0] sym_a_data[1] sym_a_data[2] IOVDD sym_a_data[3]
              sym_a_data[4] sym_a_data[5] sym_a_data[6] IOVSS sym_a_lock VDD VSS agc_a agc_b VDD VSS}
    IO_NORTH {VDD VSS rst_n test_mode scan_en IOVDD clk IOVSS spi_sclk spi_csn spi_mosi spi_miso
              irq VDD VSS}
    IO_WEST  {avss[0] avdd[0] if_a_n if_a_p VSS VDD IOVSS scan_in[0] scan_out[0] scan_in[1]
              scan_out[1] IOVDD scan_in[2] scan_out[2] scan_in[3] scan_out[3] VDD VSS}
}
set supply_masters {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set side_letters {IO_SOUTH s IO_EAST e IO_NORTH n IO_WEST w}
set supply_pads {}
dict for {kind master} $supply_masters {
    dict set supply_pads $kind [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [insts_of_master $master]]
}

# The ADC pads line up with their pins on the ADC, which is placed here, so
# that each analog net runs straight across the gap between pad and core.
# The pad's pin on the ADC's net may be pad (the bond pad itself) or padres
# (behind the pad's series resistor).
set adc_inst [lindex [insts_of_master $adc_master] 0]
if {[llength [insts_of_master $adc_master]] != 1} {
    fail "expected one $adc_master, found [llength [insts_of_master $adc_master]]"
}
set adc_x $core_x
set adc_y $core_y
place_macro -macro_name [$adc_inst getName] -location [list $adc_x $adc_y] -orientation R0 -exact
$adc_inst setPlacementStatus FIRM
set analog_pads {}
foreach iterm [$adc_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "ANALOG"} {
        continue
    }
    foreach other [$net getITerms] {
        set inst [$other getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_IOPadAnalog"} {
            dict set analog_pads [$inst getName] [list [[$iterm getMTerm] getName] [[$other getMTerm] getName]]
        }
    }
}
if {[dict size $analog_pads] != 10} {
    fail "expected ten analog pads on the ADC's pins, found [dict size $analog_pads]"
}

set row_start [expr {$pad_offset + $pad_depth}]
set pad_width 80.0
set used {}
dict for {row names} $sides {
    set axis [expr {$row in {IO_SOUTH IO_NORTH} ? "x" : "y"}]
    set row_end [expr {($axis eq "x" ? $die_width : $die_height) - $row_start}]
    set pads {}
    set anchors {}
    set letter [dict get $side_letters $row]
    foreach name $names {
        if {[dict exists $supply_pads $name]} {
            set list [dict get $supply_pads $name]
            set index [lsearch -regexp [lmap inst $list {$inst getName}] "_${letter}\\d*\$"]
            if {$index < 0} {
                fail "too few $name pads named for side $row"
            }
            lappend pads [lindex $list $index]
            dict set supply_pads $name [lreplace $list $index $index]
        } else {
            set pad [pad_of_port $name]
            lappend pads $pad
            if {[dict exists $analog_pads [$pad getName]]} {
                lassign [dict get $analog_pads [$pad getName]] adc_pin pad_pin
                dict set anchors [llength $pads] [list [pin_centre $adc_inst $adc_pin $axis] $pad_pin]
            }
        }
        dict set used [[lindex $pads end] getName] 1
    }

    # Anchored pads first, each moved until its own pin centre meets its
    # target or it abuts the pad before it, then the rest spread evenly over
    # the spans that are left. A
    # pad's location is its lower edge along the row, in whole microns, the
    # width of the narrowest filler.
    set at {}
    set free_from $row_start
    dict for {index anchor} $anchors {
        lassign $anchor target pad_pin
        set pad [lindex $pads $index-1]
        place_pad -row $row -location [expr {round(max($target, $free_from))}] [$pad getName]
        set offset [expr {[pin_centre $pad $pad_pin $axis] - round(max($target, $free_from))}]
        set location [expr {round(max($target - $offset, $free_from))}]
        $pad setPlacementStatus PLACED
        place_pad -row $row -location $location [$pad getName]
        dict set at [expr {$index - 1}] $location
        set free_from [expr {$location + $pad_width}]
    }
    set last_index -1
    set last_edge $row_start
    foreach index [concat [dict keys $at] [llength $pads]] {
        set count [expr {$index - $last_index - 1}]
        if {$count > 0} {
            set next_edge [expr {$index < [llength $pads] ? [dict get $at $index] : $row_end}]
            set gap [expr {($next_edge - $last_edge - $count * $pad_width) / ($count + 1)}]
            if {$gap < 1.0} {
                fail "side $row: $count pads do not fit between $last_edge and $next_edge"
            }
            for {set i 1} {$i <= $count} {incr i} {
                set edge [expr {floor($last_edge + $i * $gap + ($i - 1) * $pad_width)}]
                place_pad -row $row -location $edge [[lindex $pads [expr {$last_index + $i}]] getName]
            }
        }
        if {$index < [llength $pads]} {
            set last_index $index
            set last_edge [expr {[dict get $at $index] + $pad_width}]
        }
    }
}

set unplaced {}
foreach inst [$block getInsts] {
    if {[string match PAD* [[$inst getMaster] getType]] && ![dict exists $used [$inst getName]]} {
        lappend unplaced [$inst getName]
    }
}
if {[llength $unplaced]} {
    fail "pads on no side: $unplaced"
}

# Corners, fillers and bond pads
# Supply pads never abut: the spreading leaves a gap of at least 1 um, which
# the fillers close, because some supply pads break the kit's rules where
# they touch.
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000
    sg13g2_Filler400 sg13g2_Filler200}
foreach row [dict keys $sides] {
    place_io_fill -row $row {*}$io_fillers
}

# The pads' supply buses join by abutment, on the nets named here, and the
# core supply pads also feed the core ring. IOVDD and IOVSS stay in the pad
# ring.
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect
connect_by_abutment
set io_cells [lmap inst [$block getInsts] {
    expr {[string match sg13g2_IOPad* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}}]
place_bondpad -bond bondpad_70x70 -offset {5.0 -70.0} $io_cells
place_io_terminals IO_BOND_*/pad
remove_io_rows

# Port terminals
# Each signal port is one pin over its bond pad on Metal5, the top layer of
# signals: the bond pad carries the port's net on every metal, and a terminal
# on TopMetal2 would count as a signal above Metal5.
set metal5 [[$block getTech] findLayer Metal5]
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        continue
    }
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
    }
    if {[llength $boxes] != 1} {
        fail "port [$term getName] has [llength $boxes] terminals"
    }
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $metal5 {*}[lindex $boxes 0]
    $pin setPlacementStatus FIRM
}

# A bond pad meets its pad's pin edge to edge, which later stages take as
# the join of the port's net
proc overlap_or_touch {a b} {
    return [expr {[$a xMin] <= [$b xMax] && [$b xMin] <= [$a xMax] && [$a yMin] <= [$b yMax] && [$b yMin] <= [$a yMax]}]
}

foreach bond [insts_of_master bondpad_70x70] {
    set net [[$bond findITerm pad] getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    set joined 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [overlap_or_touch [$inst getBBox] [$bond getBBox]]} {
            set joined 1
        }
    }
    if {!$joined} {
        fail "bond pad [$bond getName] meets no pad of its net"
    }
}

# ADC keep-out
# No cell, strap or wire of the core comes within 40 um of the ADC. Rows are
# cut now, while the ADC is the only macro placed, and routing is blocked on
# every layer except two corridors that lead its north pins out on Metal2
# and its east pins out on Metal3; each corridor is a dead end, so only the
# ADC's own nets can use it. Cells keep 8 um more, a routing cell and a bit:
# a pin in the routing cell that the blockage's edge cuts has no track out
# of it, which failed global routing on four nets.
set cell_keep_out [expr {$keep_out + 8.0}]
cut_rows -halo_width_x $cell_keep_out -halo_width_y $cell_keep_out -row_min_width 20

set adc_right [expr {$adc_x + $adc_width}]
set adc_top [expr {$adc_y + $adc_height}]
set north_span {}
set east_span {}
foreach iterm [$adc_inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "ANALOG" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set box [$iterm getBBox]
    if {[um [$box yMax]] >= $adc_top - 0.01} {
        lappend north_span [um [$box xMin]] [um [$box xMax]]
    } elseif {[um [$box xMax]] >= $adc_right - 0.01} {
        lappend east_span [um [$box yMin]] [um [$box yMax]]
    }
}
set margin 2.0
set north_corridor [list [expr {[tcl::mathfunc::min {*}$north_span] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$north_span] + $margin}]]
set east_corridor [list [expr {[tcl::mathfunc::min {*}$east_span] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$east_span] + $margin}]]

proc block_routing {layer x1 y1 x2 y2} {
    set block [ord::get_db_block]
    set tech_layer [[$block getTech] findLayer $layer]
    odb::dbObstruction_create $block $tech_layer [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
        [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]
}

set north_top [expr {$adc_top + $keep_out}]
set east_right [expr {$adc_right + $keep_out}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    if {$layer eq "Metal2"} {
        lassign $north_corridor left right
        block_routing $layer $core_x $adc_top $left $north_top
        block_routing $layer $right $adc_top $east_right $north_top
    } else {
        block_routing $layer $core_x $adc_top $east_right $north_top
    }
    if {$layer eq "Metal3"} {
        lassign $east_corridor bottom top
        block_routing $layer $adc_right $core_y $east_right $bottom
        block_routing $layer $adc_right $top $east_right $adc_top
    } else {
        block_routing $layer $adc_right $core_y $east_right $adc_top
    }
}

# Bands
# From the south: the ADC band, the lanes, band C, two rows of SRAMs back to
# back, band T and the north row of SRAMs. The SRAMs and lanes keep 20 um
# halos and sit flush with the core's west or east edge, so no sliver of rows
# is left beside them. Band C takes the decision core (about 60% of the
# cells of the two bands at the first synthesis), band T the control unit,
# DFE lane 2 and traceback.
set band_c [expr {0.6 * ($core_height - $adc_height - $keep_out - 7 * $halo - $lane_height - 3 * $sram_height)}]

# Macros go on whole sites and rows, rounded away from whatever lies below
# them, except on the north row, which keeps clear of the core's edge
proc place_at {inst x y orient {round up}} {
    set x [on_sites $x]
    set rows [expr {($y - $::core_y) / 3.78}]
    set rows [expr {$round eq "up" ? ceil($rows - 1e-6) : floor($rows + 1e-6)}]
    set y [expr {$::core_y + $rows * 3.78}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return [list $x $y]
}

proc by_name {insts} {
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

# Lanes
# Each lane's signal pins face band C. The lane's own pin edge is found from
# its abstract, and the lane is mirrored when that edge is its south one.
# The first lane takes the west column; a second takes the east column, which
# otherwise holds logic of the front end.
set lanes [lsort -command {apply {{a b} {
    expr {[regsub {.*u_ffe} [$a getName] {}] - [regsub {.*u_ffe} [$b getName] {}]}}}} [insts_of_master $lane_master]]
if {[llength $lanes] < 1 || [llength $lanes] > 2} {
    fail "band 1 has room for one or two lanes, found [llength $lanes]"
}
set master [[lindex $lanes 0] getMaster]
set pin_ys {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
}
set pin_mean [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys]}]
set lane_orient [expr {$pin_mean < [$master getHeight] / 2.0 ? "MX" : "R0"}]
set lane_y [expr {$adc_top + $keep_out + $halo}]
place_at [lindex $lanes 0] $core_x $lane_y $lane_orient
# The east lane is turned half round (R180 where the first is MX), which
# keeps its pin edge facing band C and brings its field of sample, clock,
# reset and scan pins to its west end, across the channel from the first
# lane's
if {[llength $lanes] == 2} {
    set east_orient [dict get {R0 MY MX R180} $lane_orient]
    place_at [lindex $lanes 1] [expr {$core_right - $lane_width}] $lane_y $east_orient
}

# SRAMs
# DFE tap SRAMs and survivor SRAMs are told apart by their instance names.
set srams [insts_of_master $sram_master]
set dfe_srams [by_name [lmap inst $srams {expr {[string match -nocase *dfe* [$inst getName]] ? $inst : [continue]}}]]
set survivor_srams [by_name [lmap inst $srams {
    expr {[regexp -nocase {trace|surv} [$inst getName]] ? $inst : [continue]}}]]
if {[llength $dfe_srams] != 3 || [llength $survivor_srams] != 2 || [llength $srams] != 5} {
    fail "expected 3 DFE tap and 2 survivor SRAMs, found [llength $dfe_srams] and\
        [llength $survivor_srams] of [llength $srams]"
}
set east_x [expr {$core_right - $sram_width}]

# Row 2 faces band C below (R0, pins on the south edge), row 3 faces band T
# above (MX), and the north row faces band T below (R0).
set row2_y [expr {$lane_y + $lane_height + $halo + $band_c + $halo}]
set row3_y [expr {$row2_y + $sram_height + 2 * $halo}]
set north_y [expr {$core_top - $sram_height}]
set placed [dict create]
dict set placed dfe0 [place_at [lindex $dfe_srams 0] $core_x $row2_y R0]
dict set placed dfe1 [place_at [lindex $dfe_srams 1] $east_x $row2_y R0]
dict set placed dfe2 [place_at [lindex $dfe_srams 2] $core_x $row3_y MX]
dict set placed survivor_a [place_at [lindex $survivor_srams 0] $east_x $row3_y MX]
dict set placed survivor_b [place_at [lindex $survivor_srams 1] $core_x $north_y R0 down]
set band_t [expr {$north_y - $halo - ($row3_y + $sram_height + $halo)}]

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 20

# Scan flops
set swapped [scan_swap_at_pad scan_en]
puts "scan flops: $swapped"

check_constraints
write_figures [dict merge [area_figures] [dict create \
    die_width_um [format %.2f $die_width] die_height_um [format %.2f $die_height] \
    core_width_um [format %.2f $core_width] core_height_um [format %.2f $core_height] \
    band_c_um [format %.2f $band_c] band_t_um [format %.2f $band_t] lanes [llength $lanes] \
    lane_orient $lane_orient scan_flops $swapped]]
save_stage
