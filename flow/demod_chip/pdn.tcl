# Chip grid: core ring fed by the supply pads, TopMetal2 and TopMetal1 mesh,
# Metal5 straps over the SRAMs, lanes joined from TopMetal2

source flow/$::env(LEVEL)/setup.tcl
load_stage floorplan
connect_supplies

# Core grid
# The ring sits in the 40 um between the pads and the core, 4 um from the
# core, and takes 29 um of it: two 10 um lines 5 um apart on each layer.
# The ring's TopMetal2 lines are wider than 5 um and run side by side for
# the whole side of the core, so the kit's recommended rule TM2.bR asks
# 5 um between them; TopMetal1 takes the same spacing so that the corners
# of both layers meet. The mesh pitch of 50.4 um is 12 Metal1 rail pairs, and 5 um straps
# on both top metals keep the static drop near the centre of the die, about
# 0.9 mm from the ring, well under the top's 2% share. The keep-out around
# the ADC is blocked on both top metals, so no strap crosses it but those
# that feed the ADC's own digital supply (ADC grid below).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {10.0 10.0} -spacings {5.0 5.0} \
    -core_offsets {4.0 4.0} -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -pitch 50.4 -offset 25.2 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 50.4 -offset 25.2 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# The SRAMs' supplies run upright on Metal4, so Metal5 straps cross them and
# carry them up to the TopMetal1 mesh.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE \
    -halo {2 2 2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ADC grid
# The ADC's digital supply pins (dvdd, dvss) are TopMetal1 straps over its
# digital corner, with TopMetal2 left free above them. The keep-out's
# TopMetal2 blockage east of the ADC is opened over the straps' length, so
# the core's TopMetal2 straps in that band run on across the keep-out and
# drop onto them. Nothing else of the core enters the opening, because
# TopMetal2 carries no signals.
set adc [lindex [insts_of_master $adc_master] 0]
add_global_connection -net VDD -inst_pattern "^[$adc getName]\$" -pin_pattern {^dvdd$} -power
add_global_connection -net VSS -inst_pattern "^[$adc getName]\$" -pin_pattern {^dvss$} -ground
global_connect

proc supply_pin_span {inst} {
    set low {}
    set high {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        lappend low [$box yMin]
        lappend high [$box yMax]
    }
    if {![llength $low]} {
        fail "[$inst getName] has no supply pin"
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

proc open_blockage {layer x1 x2 y1 y2} {
    set block [ord::get_db_block]
    set opened 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] ne $layer || [$box xMax] <= $x1 || [$box xMin] >= $x2
            || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
            continue
        }
        set tech_layer [$box getTechLayer]
        set pieces [list [list [$box xMin] [$box yMin] [$box xMax] $y1] [list [$box xMin] $y2 [$box xMax] [$box yMax]]]
        odb::dbObstruction_destroy $obstruction
        foreach piece $pieces {
            lassign $piece left bottom right top
            if {$top > $bottom} {
                odb::dbObstruction_create $block $tech_layer $left $bottom $right $top
            }
        }
        incr opened
    }
    return $opened
}

lassign [supply_pin_span $adc] strap_bottom strap_top
set adc_box [$adc getBBox]
set keep_out_edge [expr {[$adc_box xMax] + [ord::microns_to_dbu 40.0]}]
if {[open_blockage TopMetal2 [$adc_box xMax] $keep_out_edge $strap_bottom $strap_top] != 1} {
    fail "expected one TopMetal2 blockage east of the ADC"
}
define_pdn_grid -name adc -macro -instances [$adc getName] -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid adc -layers {TopMetal1 TopMetal2}

# Lane grid
# A lane's supply pins are its own TopMetal1 straps. The core's TopMetal1
# stops at the lane's edge, and the TopMetal2 mesh above joins those pins.
define_pdn_grid -name lane -macro -cells $lane_master -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid lane -layers {TopMetal1 TopMetal2}

pdngen

# Supply terminals
# The core supply pads are the grid's sources, so VDD and VSS get a terminal
# on each of their pads, where the bond pad joins it.
foreach {net pin master} {VDD vdd sg13g2_IOPadVdd VSS vss sg13g2_IOPadVss} {
    set supply [[ord::get_db_block] findNet $net]
    if {[[ord::get_db_block] findBTerm $net] eq "NULL"} {
        set term [odb::dbBTerm_create $supply $net]
        $term setIoType INOUT
        $term setSigType [$supply getSigType]
    }
    place_io_terminals -allow_non_top_layer [lmap inst [insts_of_master $master] {expr {"[$inst getName]/$pin"}}]
}

set open [unconnected_supply_pins]
if {[llength $open]} {
    fail "[llength $open] supply pins on no net, such as [lrange $open 0 4]"
}
check_supplies {VDD VSS}
save_stage
