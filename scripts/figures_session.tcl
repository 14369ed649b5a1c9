# Timing, clock and ADC clock figures of one level, corner and mode, one
# tab-separated record a line, for scripts/figures.py

source [file dirname [info script]]/flat_design.tcl

proc emit {args} {
    puts "FIGURE\t[join $args \t]"
}

proc ns {seconds} {
    format %.4f [expr {$seconds * 1e9}]
}

# Number of the lane that holds a pin, counted from 1, or 0 outside every lane
proc lane_of {name} {
    set number 0
    foreach lane $::lane_instances {
        incr number
        if {[string match $lane/* $name]} {
            return $number
        }
    }
    return 0
}

# Annotation
# Drivers without parasitics, less the analog pads' (their nets are special
# wires that no extraction reads) and drivers with no load
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts {unannotated 0 partial 0}
set kind ""
foreach line [split $annotation \n] {
    if {[regexp {Found \d+ unannotated drivers} $line]} {
        set kind unannotated
    } elseif {[regexp {Found \d+ partially unannotated drivers} $line]} {
        set kind partial
    } elseif {[regexp {^ (\S+)$} $line -> driver] && $kind ne ""} {
        if {[string match */padres $driver]} {
            continue
        }
        set pin [get_pins -quiet $driver]
        if {![llength $pin]} {
            error "no driver $driver"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            continue
        }
        dict incr counts $kind
    }
}
if {$kind ne "partial"} {
    error "cannot read report_parasitic_annotation"
}
emit annotation [dict get $counts unannotated] [dict get $counts partial]

set reports [input FIGURES_REPORTS]
sta::worst_slack_cmd max

# Slack
# Every end's worst path, and the worst paths across each lane's boundary,
# each labelled by where it starts and ends
if {"timing" in $reports} {
    foreach {side check} {max setup min hold} {
        emit worst $check [ns [sta::worst_slack_cmd $side]] [ns [sta::total_negative_slack_cmd $side]]
        foreach end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1] {
            emit failing $check [format %.4f [get_property $end slack]] [get_full_name [get_property $end startpoint]] \
                [get_full_name [get_property $end endpoint]]
        }
        if {$level ne "chip"} {
            continue
        }
        set files [input LANE_BOUNDARIES]
        if {[llength $files] != [llength $lane_instances]} {
            error "[llength $files] lists of boundary nets for [llength $lane_instances] lanes"
        }
        foreach lane $lane_instances file $files {
            set number [lane_of $lane/]
            set boundary {}
            set names [open $file]
            foreach name [split [read -nonewline $names] \n] {
                set net [get_nets -quiet $name]
                if {![llength $net]} {
                    error "no net $name across the edge of $lane"
                }
                lappend boundary $net
            }
            close $names
            if {![llength $boundary]} {
                error "no net crosses the edge of $lane"
            }
            foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count 1000000 -endpoint_path_count 1] {
                set start [get_full_name [get_property $end startpoint]]
                set finish [get_full_name [get_property $end endpoint]]
                set from [expr {[lane_of $start] == $number}]
                set to [expr {[lane_of $finish] == $number}]
                set route [expr {$from ? "out" : "in"}]
                if {$from == $to} {
                    set route [expr {$from ? "around" : "through"}]
                }
                emit boundary $number $check $route [format %.4f [get_property $end slack]] $start $finish
            }
        }
    }
}

# Clock arrivals
# Early and late arrival of each clock's active edge at every register clock
# pin, macros included and marked, and at each port that a clock is defined on
if {"clocks" in $reports} {
    set blocks [::clock_arrival::macros]
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        set edge [::clock_arrival::active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        set macro [expr {[[[$pin instance] cell] name] in $blocks}]
        set early [::clock_arrival::edges $vertex $edge min]
        set late [::clock_arrival::edges $vertex $edge max]
        dict for {key time} $late {
            lassign $key clock scene source
            if {![dict exists $early $key]} {
                continue
            }
            emit sink $clock $macro [lane_of [get_full_name $pin]] [ns [dict get $early $key]] [ns $time] [get_full_name $pin]
        }
    }
    foreach clock [all_clocks] {
        foreach source [$clock sources] {
            if {![$source is_top_level_port] || [sta::pin_direction $source] ne "output"} {
                continue
            }
            set vertex [lindex [$source vertices] 0]
            set early [::clock_arrival::edges $vertex rise min]
            set late [::clock_arrival::edges $vertex rise max]
            dict for {key time} $late {
                if {[dict exists $early $key]} {
                    emit port [lindex $key 0] [ns [dict get $early $key]] [ns $time] [get_full_name $source]
                }
            }
        }
    }
}

# ADC clock
# The flow's own procs find the ADC and the flops that its data reach first.
# Their clocks' rising edges are compared midway between early and late, as
# the flow compares them.
if {"adc" in $reports} {
    proc fail {message} {
        error $message
    }
    source $root/flow/demod_chip/adc_clock.tcl
    proc rising_midway {pin clock} {
        set times {}
        foreach side {min max} {
            dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side] {
                if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
                    lappend times $time
                }
            }
        }
        if {[llength $times] < 2} {
            error "no rising arrival of $clock at [get_full_name $pin]"
        }
        expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
    }
    set adc [adc_instance]
    set adc_pin [get_pins [$adc getName]/clk]
    set adc_at [rising_midway $adc_pin clk_adc]
    emit adc_pin [ns $adc_at] [get_full_name $adc_pin]
    set captures [capture_flops $adc]
    if {![llength $captures]} {
        error "the ADC's data reach no flop"
    }
    foreach flop $captures {
        emit adc_offset [ns [expr {[rising_midway [get_pins $flop/CLK] clk_core] - $adc_at}]] $flop
    }
}
emit end
