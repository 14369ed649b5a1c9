# Revision-B layout for sign-off: DEF, netlist and GDS

set clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
load_stage shift

# Nets that the metal fill keeps clear of: every clock net, and the nets of
# setup paths within 0.5 ns of their limit at the slow corner
read_spef $build/shift.spef
set_propagated_clock [all_clocks]
set quiet [dict create]
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
        dict set quiet [$net getName] 1
    }
}
set clocks [dict size $quiet]
set near_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.5]
foreach path_end $near_ends {
    foreach pin [[$path_end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
            dict set quiet [get_full_name $net] 1
        }
    }
}
set names [open $build/quiet_nets.txt w]
puts $names [join [lsort [dict keys $quiet]] \n]
close $names
puts "quiet nets: $clocks clock nets, [expr {[dict size $quiet] - $clocks}] on [llength $near_ends] setup paths within 0.5 ns"

# The lane takes the SRAM's GDS; a chip takes the pads, the ADC's abstract
# and the revision-B lane's filled GDS too. The SRAMs' layout holds empty
# placeholder cells of their bit kit.
if {$base_level eq "ffe_lane"} {
    set sram $tap_sram
    set cells [list $platform/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram.gds]
} else {
    set sram $sram_master
    set cells [list $platform/gds/sg13g2_stdcell.gds $kit/sg13g2_sram/gds/$sram.gds \
        $kit/sg13g2_io/gds/sg13g2_io.gds $platform/gds/bondpad_70x70.gds \
        build/adc/demod_adc.gds build/ffe_lane_eco1/final_filled.gds]
}
write_gds -tech $platform/sg13g2.lyt -cells $cells -allow_empty {RM_IHPSG13_\dP_BITKIT_16x2_.*} $build/final.gds
write_def $build/final.def
write_verilog $build/final.v
write_db $build/final.odb
