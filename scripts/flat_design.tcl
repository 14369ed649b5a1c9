# One level for the timer at one corner and mode: the lane alone, or the chip
# flat with the lane's routed netlist in place of its box

# Inputs come from the environment, so that make can point them at any build
proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "no $name given"
    }
    return $::env($name)
}

proc input_file {name} {
    set path [input $name]
    if {![file readable $path]} {
        error "$name: no file $path"
    }
    return $path
}

set root [file normalize [file dirname [info script]]/..]
set corner [input FIGURES_CORNER]
set mode [input FIGURES_MODE]
set level [input FIGURES_LEVEL]
set lane_instances [input LANE_INSTANCES]

# Views of one corner
set platform [input FLOW_HOME]/platforms/ihp-sg13g2/lib
set sram_lib [input PDK_ROOT]/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
if {![dict exists $corner_views $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $corner_views $corner] cells pads sram adc
set liberty_files [list $platform/sg13g2_stdcell_$cells.lib $platform/sg13g2_io_$pads.lib \
    [input_file ANALOG_PAD_LIB] ${sram_lib}_$sram.lib $root/views/adc/demod_adc_$adc.lib]

# Physical views, which the database needs for every master
set kit [input PDK_ROOT]/ihp-sg13g2/libs.ref
foreach file [list [file dirname $platform]/lef/sg13g2_tech.lef [file dirname $platform]/lef/sg13g2_stdcell.lef \
        $kit/sg13g2_io/lef/sg13g2_io.lef [file dirname $platform]/lef/bondpad_70x70.lef \
        $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $root/views/adc/demod_adc.lef] {
    if {![file readable $file]} {
        error "no LEF file $file"
    }
    read_lef $file
}

# Missing views stop the session: a cell without one would go untimed
foreach file $liberty_files {
    if {![file readable $file]} {
        error "no Liberty file $file"
    }
    read_liberty $file
}

# Netlists
# The chip's netlist names the lane as a box. The lane's module, read second,
# fills it, and linking flattens both, so that each net that crosses the
# lane's edge is one net with one parasitic network.
if {$level eq "chip"} {
    read_verilog [input_file CHIP_NETLIST]
    read_verilog [input_file LANE_NETLIST]
    link_design [input CHIP_TOP]
    foreach lane $lane_instances {
        if {[llength [get_cells -quiet $lane/*]] == 0} {
            error "$lane holds no cells: the lane's netlist did not fill it"
        }
    }
} elseif {$level eq "lane"} {
    read_verilog [input_file LANE_NETLIST]
    link_design ffe_lane
} else {
    error "unknown level $level"
}

# Parasitics
# For the chip, one file with each lane's nets below its instance and each net
# that crosses a lane's edge joined into one, since the timer leaves a net
# whose wire comes in two files with pin loads alone
proc read_parasitics {} {
    if {$::level eq "chip"} {
        read_spef [input_file CHIP_SPEF]
    } else {
        read_spef [input_file LANE_SPEF]
    }
}
read_parasitics

# Constraints
# Read as sign-off reads them: the helper first, then each SDC from the
# project's root with the tree built, clocks propagated, and the parasitics
# read again, since the SDC's arrival queries keep each net's reduced model.
set sdc [dict get [dict create chip [input CHIP_CONSTRAINTS] lane constraints/ffe_lane] $level]/$mode.sdc
if {![file readable $root/$sdc]} {
    error "no constraints $sdc"
}
set ::SIGNOFF_MODE $mode
set ::SIGNOFF_CORNER $corner
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $root
source $sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
