# Full chip: views, constraints and cell choice

source flow/common/setup.tcl
source flow/common/floorplan.tcl
source flow/common/pdn.tcl
source flow/common/scan.tcl
source flow/common/place.tcl
source flow/demod_chip/scan.tcl
source flow/demod_chip/fwd_clock.tcl

set top demod_chip

# Core height
# Sized at RTL freeze to give 53% of the free core to the netlist's cells
# after scan, tree and repair (doc/plan.rst, Floorplan), and two rows taller
# since for the cells that later repairs added, within the outline goal.
set core_rows 497
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
# Tied SRAM pins that share a tie cell after placement repair (place.tcl): up
# to tie_group neighbouring pins of one SRAM and one level within tie_span um;
# a group of one keeps a tie cell on every pin
set tie_group 8
set tie_span 40.0
set adc_master demod_adc
set lane_master ffe_lane

# Pads: the kit's I/O cells, timed at the core supply of each corner with a
# 3.3 V pad supply
set io_views [list sg13g2_io $kit/sg13g2_io/lef/sg13g2_io.lef [dict create \
    slow $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
    typical $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
    fast $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]]
set bond_pad_lef $platform/lef/bondpad_70x70.lef

set adc_views [list $adc_master views/adc/demod_adc.lef [dict create \
    slow views/adc/demod_adc_slow_1p08V_125C.lib \
    typical views/adc/demod_adc_typ_1p20V_25C.lib \
    fast views/adc/demod_adc_fast_1p32V_m40C.lib]]

# The lane's abstract and timing views from its own layout
set lane_dir build/demod_chip/lane
set lane_views [list $lane_master $lane_dir/$lane_master.lef [dict create \
    slow $lane_dir/${lane_master}_slow.lib \
    typical $lane_dir/${lane_master}_typical.lib \
    fast $lane_dir/${lane_master}_fast.lib]]

set macros [list [kit_sram $sram_master] $io_views $adc_views $lane_views]
set sdc_files {constraints/demod_chip/func.sdc}

# Input pads would otherwise serve as buffers, and the bus keeper is no logic
# cell
set dont_use {sg13g2_IOPad* sg13g2_sighold}

# Free core
# The core less the ADC with its keep-out and every SRAM and lane with its
# halo, each clipped to the core. Utilization counts the standard cells on
# that area; the pads and the macros are left out.
proc clipped_area {x1 y1 x2 y2 core} {
    set x1 [expr {max($x1, [ord::dbu_to_microns [$core xMin]])}]
    set y1 [expr {max($y1, [ord::dbu_to_microns [$core yMin]])}]
    set x2 [expr {min($x2, [ord::dbu_to_microns [$core xMax]])}]
    set y2 [expr {min($y2, [ord::dbu_to_microns [$core yMax]])}]
    return [expr {max(0.0, $x2 - $x1) * max(0.0, $y2 - $y1)}]
}

proc free_core_figures {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set core_area [clipped_area -1e9 -1e9 1e9 1e9 $core]
    set blocked 0.0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set margin [expr {$name eq $::adc_master ? 40.0 : 20.0}]
            set box [$inst getBBox]
            set blocked [expr {$blocked + [clipped_area \
                [expr {[ord::dbu_to_microns [$box xMin]] - $margin}] \
                [expr {[ord::dbu_to_microns [$box yMin]] - $margin}] \
                [expr {[ord::dbu_to_microns [$box xMax]] + $margin}] \
                [expr {[ord::dbu_to_microns [$box yMax]] + $margin}] $core]}]
        } elseif {[string match CORE* [$master getType]] && ![$master isFiller]} {
            set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                * [ord::dbu_to_microns [$master getHeight]]}]
        }
    }
    set free [expr {$core_area - $blocked}]
    return [dict create free_core_area_um2 [format %.0f $free] std_cell_area_um2 [format %.0f $cell_area] \
        free_core_utilization_pct [format %.1f [expr {100.0 * $cell_area / $free}]]]
}

# Expected findings of the timer
# The decoded words are checked on the edge that raises fwd_clk (setup
# multiplier 0, hold -1) in a window of 2.5 ns either side, so their output
# delay's -min lies above its -max.
set expected_warnings {
    {STA-9737 {constraints/demod_chip/func.sdc line *, set_multicycle_path: a multiplier of 0 puts setup at the launching edge.}
        "the words are timed on the edge that raises fwd_clk"}
    {STA-9740 {constraints/demod_chip/func.sdc line *, set_multicycle_path: the multiplier -1 is negative.}
        "hold of the words is checked one fwd_clk edge before their setup"}
    {STA-3438 {set_output_delay: -min lies over -max;* at sym_*}
        "the words' window of 2.5 ns either side of fwd_clk"}
}

# The ADC's analog pins run from their pads to the macro and have no timing.
# fwd_clk is the source of clk_fwd, against which the words are timed.
set port_headings {{input ports missing set_input_delay} {output ports missing set_output_delay}
    {unconstrained endpoints}}
set exempt_ports {}
foreach port {if_a_p if_a_n if_b_p if_b_n adc_vrefp adc_vrefn avdd* avss*} {
    lappend exempt_ports [list $port $port_headings "analog pin of the ADC"]
}
lappend exempt_ports [list fwd_clk [lrange $port_headings 1 2] "the forwarded clock, reference of the words"]

# The RTL ties each lane's scan input until placement stitches the chains
if {$stage in {floorplan pdn}} {
    lappend expected_warnings {STA-3793 {tied pins may make gates within a model switch as one, unseen here: u_core.*u_ffe*/scan_in.}
        "the lane's scan input is tied until the chains are stitched"}
}
