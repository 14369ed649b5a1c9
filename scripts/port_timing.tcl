# Timing at the chip's ports at one corner, from the routed netlist and its
# parasitics, one tab-separated record a line, for scripts/port_records.py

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

proc emit {args} {
    puts "PORT\t[join $args \t]"
}

proc ns {value} {
    format %.4f $value
}

set root [file normalize [file dirname [info script]]/..]
set corner [input PORT_CORNER]

# Views of one corner, the lanes by their timing model as sign-off takes them
set platform [input FLOW_HOME]/platforms/ihp-sg13g2
set kit [input PDK_ROOT]/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_2P_256x32_c2_bm_bist
set corner_views {
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C slow_1p08V_125C}
    typical {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C typ_1p20V_25C}
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C fast_1p32V_m40C}
}
if {![dict exists $corner_views $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $corner_views $corner] cells pads sram_corner adc
set lane_dir [input LANE_VIEWS_DIR]

foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $kit/sg13g2_io/lef/sg13g2_io.lef \
        $platform/lef/bondpad_70x70.lef $kit/sg13g2_sram/lef/$sram.lef $root/views/adc/demod_adc.lef $lane_dir/ffe_lane.lef] {
    if {![file readable $file]} {
        error "no LEF file $file"
    }
    read_lef $file
}
foreach file [list $platform/lib/sg13g2_stdcell_$cells.lib $platform/lib/sg13g2_io_$pads.lib [input_file ANALOG_PAD_LIB] \
        $kit/sg13g2_sram/lib/${sram}_$sram_corner.lib $root/views/adc/demod_adc_$adc.lib $lane_dir/ffe_lane_$corner.lib] {
    if {![file readable $file]} {
        error "no Liberty file $file"
    }
    read_liberty $file
}

read_verilog [input_file CHIP_NETLIST]
link_design [input CHIP_TOP]
set spef [input_file CHIP_SPEF]
read_spef $spef

# Constraints as sign-off reads them, with the tree built and clocks
# propagated. The parasitics are read again, since the SDC's arrival queries
# keep each net's reduced model.
set ::SIGNOFF_MODE func
set ::SIGNOFF_CORNER $corner
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# The ports' input edges and the global derates are kept as the SDC sets them,
# for the model check
rename set_input_transition sdc_set_input_transition
proc set_input_transition {args} {
    foreach port [get_ports -quiet [lindex $args end]] {
        lappend ::input_edges [get_full_name $port] [lindex [lsearch -inline -all -not -glob $args -*] 0]
    }
    sdc_set_input_transition {*}$args
}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
    if {[llength [lsearch -all -not -glob $args -*]] == 1} {
        lappend ::derates [lsearch -inline -glob $args -early][lsearch -inline -glob $args -late] \
            [lsearch -inline -glob $args -*_delay] [lindex [lsearch -inline -all -not -glob $args -*] 0]
    }
    sdc_set_timing_derate {*}$args
}
cd $root
if {[info exists ::env(CHIP_SDC)]} {
    source $::env(CHIP_SDC)
} else {
    source constraints/demod_chip/func.sdc
}
foreach {port value} $::input_edges {
    emit transition $port $value
}
foreach {side kind value} $::derates {
    emit derate [string trimleft $side -] [string trimleft $kind -] $value
}
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
read_spef $spef

# Worst path of a kind, or nothing: {slack first-arrival last-arrival margin
# capture-clock-delay endpoint}, in ns, arrivals counted from the launching edge
proc worst_path {args} {
    set worst {}
    foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
        set slack [get_property $end slack]
        if {[llength $worst] && $slack >= [lindex $worst 0]} {
            continue
        }
        set points [get_property $end points]
        set worst [list $slack [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
            [expr {[$end margin] * 1e9}] [expr {[$end target_clk_delay] * 1e9}] [get_full_name [$end pin]]]
    }
    return $worst
}

proc require_path {args} {
    set path [worst_path {*}$args]
    if {![llength $path]} {
        error "no path for find_timing_paths $args"
    }
    return $path
}

# Clock-to-output of a port from a clock, latest and earliest over both
# transitions: {late early setup-slack hold-slack}
proc output_timing {port clock} {
    set late -1e9
    set early 1e9
    set setup 1e9
    set hold 1e9
    foreach transition {rise fall} {
        set path [require_path -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay max]
        set late [expr {max($late, [lindex $path 2])}]
        set setup [expr {min($setup, [lindex $path 0])}]
        set path [require_path -from [get_clocks $clock] -${transition}_to [get_ports $port] -path_delay min]
        set early [expr {min($early, [lindex $path 2])}]
        set hold [expr {min($hold, [lindex $path 0])}]
    }
    return [list $late $early $setup $hold]
}

# Setup and hold of an input port at the pins against its clock's edge there,
# worst over both transitions: {setup hold setup-slack hold-slack}
proc input_timing {port} {
    set setup -1e9
    set hold -1e9
    set setup_slack 1e9
    set hold_slack 1e9
    foreach transition {rise fall} {
        set path [worst_path -${transition}_from [get_ports $port] -path_delay max]
        if {[llength $path]} {
            lassign $path slack first last margin clock_delay
            set setup [expr {max($setup, $last - $first + $margin - $clock_delay)}]
            set setup_slack [expr {min($setup_slack, $slack)}]
        }
        set path [worst_path -${transition}_from [get_ports $port] -path_delay min]
        if {[llength $path]} {
            lassign $path slack first last margin clock_delay
            set hold [expr {max($hold, $clock_delay + $margin - ($last - $first))}]
            set hold_slack [expr {min($hold_slack, $slack)}]
        }
    }
    if {$setup_slack == 1e9 || $hold_slack == 1e9} {
        error "$port: no setup or no hold path"
    }
    return [list $setup $hold $setup_slack $hold_slack]
}

# Early and late rising arrival of a clock at a pin, in ns, or nothing
proc clock_rise_at {pin clock} {
    set times {}
    foreach side {min max} {
        dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
            if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
                lappend times [expr {$time * 1e9}]
            }
        }
    }
    if {[llength $times] < 2} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}

proc clock_rise {pin clock} {
    set times [clock_rise_at $pin $clock]
    if {![llength $times]} {
        error "no rising arrival of $clock at [get_full_name $pin]"
    }
    return $times
}

set words [lsort -dictionary [lmap port [get_ports {sym_a_* sym_b_*}] {get_full_name $port}]]

# Decoded words against fwd_clk, SPI against spi_sclk
foreach port $words {
    emit output $port clk {*}[lmap value [output_timing $port clk_core] {ns $value}]
}
lassign [clock_rise [lindex [[get_clocks clk_fwd] sources] 0] clk_fwd] early late
emit output fwd_clk clk [ns $late] [ns $early] - -
emit output spi_miso spi_sclk {*}[lmap value [output_timing spi_miso clk_spi] {ns $value}]
foreach port {spi_mosi spi_csn} {
    emit input $port spi_sclk {*}[lmap value [input_timing $port] {ns $value}]
}

# ADC data into the capture flops, with the hold exception that the SDC states
set adc_cell [get_cells -filter "ref_name == demod_adc"]
set adc_data [get_pins -of_objects $adc_cell -filter "direction == output"]
foreach {check side} {setup max hold min} {
    lassign [require_path -through $adc_data -path_delay $side] slack first last margin clock_delay end
    emit adc_data $check [ns $slack] $end
}

# ADC clock pin against its capture flops, each rising edge midway between
# its early and late arrival, as the clock tree stage compares them
proc fail {message} {
    error $message
}
source $root/flow/demod_chip/adc_clock.tcl
proc rising_midway {pin clock} {
    lassign [clock_rise $pin $clock] early late
    expr {($early + $late) / 2}
}
set adc [adc_instance]
set adc_at [rising_midway [get_pins [$adc getName]/clk] clk_adc]
set captures [capture_flops $adc]
if {![llength $captures]} {
    error "the ADC's data reach no flop"
}
set offsets [lmap flop $captures {expr {[rising_midway [get_pins $flop/CLK] clk_core] - $adc_at}}]
emit adc_clock [ns $adc_at] [llength $captures] [ns [tcl::mathfunc::min {*}$offsets]] [ns [tcl::mathfunc::max {*}$offsets]]

# Clock input: insertion from the pad to every register that clk_core's
# rising edge clocks
set early 1e9
set late -1e9
foreach pin [all_registers -clock clk_core -clock_pins] {
    set times [clock_rise_at $pin clk_core]
    if {![llength $times]} {
        continue
    }
    lassign $times pin_early pin_late
    set early [expr {min($early, $pin_early)}]
    set late [expr {max($late, $pin_late)}]
}
emit clock clk [ns $early] [ns $late]

# Reset: rst_n is bounded like a crossing, one core period from the pad
lassign [require_path -from [get_ports rst_n] -path_delay max] slack first last margin clock_delay end
emit reset rst_n [ns $slack] [ns [expr {$last - $first}]] $end

# Board load beside the pad's own net, which the model counts into its pin
foreach port [concat $words fwd_clk spi_miso] {
    sta::redirect_string_begin
    report_net -digits 4 $port
    set text [sta::redirect_string_end]
    if {![regexp {Pin capacitance: (\S+)} $text -> pins] || ![regexp {Wire capacitance: (\S+)} $text -> wire]} {
        error "no load of $port"
    }
    emit load $port $pins $wire
}
emit end
