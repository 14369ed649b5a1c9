# Chip clocks after the tree, at the one corner that CORNER names: the words
# against fwd_clk, the ADC clock against its capture flops, and the spread of
# clk_core at the registers. Each corner runs in a session of its own, because
# with two corners loaded a generated clock's latency mixes them.

set corners [list $::env(CORNER)]
set ::clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
source flow/demod_chip/adc_clock.tcl
load_stage cts
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set corner [lindex $corners 0]
set prefix $build/reports/clocks_$corner

# Decoded words
# Each word must leave within 2.5 ns of fwd_clk at the pins: setup slack is
# the margin on the late side of the window, hold slack on the early side.
proc worst_slack_to {ports delay} {
    set worst 1e9
    foreach end [find_timing_paths -to $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    if {$worst == 1e9} {
        fail "no $delay path to [llength $ports] ports"
    }
    return $worst
}

set words [get_ports {sym_a_* sym_b_*}]
set words_setup [worst_slack_to $words max]
set words_hold [worst_slack_to $words min]
report_checks -to $words -path_delay min_max -format full_clock_expanded -digits 3 > $prefix.words

# ADC clock
set adc_offset [check_adc_clock 0.6 $prefix.adc_clock]

# Spread of clk_core at the register clock pins
# report_clock_skew compares clock gates, which sit higher in the tree, with
# flops, so the spread over the flops' own clock pins is reported beside it.
# Late arrivals are compared, so that the derates don't widen it. The ADC
# clock's divider flop is clocked early on purpose and left out.
set divider "[[adc_clock_flop [adc_instance]] getName]/CLK"
set latest -1e9
set earliest 1e9
foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock clk_core] -filter "is_clock"] {
    if {[get_full_name $pin] eq $divider} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || abs($late) > 1e6} {
        continue
    }
    set latest [expr {max($latest, $late)}]
    set earliest [expr {min($earliest, $late)}]
}
report_clock_skew -digits 3 > $prefix.skew

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 > $prefix.setup
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 > $prefix.hold

set stage clocks_$corner
write_figures [dict create setup_worst_slack_ns [format %.3f $wns] hold_worst_slack_ns [format %.3f $hold] \
    words_setup_slack_ns [format %.3f $words_setup] words_hold_slack_ns [format %.3f $words_hold] \
    adc_clock_offset_ns [format %.3f $adc_offset] \
    clk_core_register_latency_ns [format %.3f/%.3f $earliest $latest] \
    clk_core_register_spread_ns [format %.3f [expr {$latest - $earliest}]]]
