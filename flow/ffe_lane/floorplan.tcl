# Lane outline, tap SRAM along the north edge, pins on the south edge, scan flops

source flow/ffe_lane/setup.tcl
load_netlist $build/synth.v

# Synthesis buffers its nets before any cell has a place, so its buffers go,
# and placement and repair buffer again where the wires need it.
remove_buffers

# Outline
# 760 um across takes the SRAM with a 20 um halo on each side. 133 rows
# leave the logic 336 um below the SRAM's halo, where its cells fill about
# 53% of the free rows once routed (114 rows gave 67%).
set die_width [expr {1584 * 0.48}]
set die_height [expr {133 * 3.78}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 1.92 3.78 [expr {$die_width - 1.92}] [expr {$die_height - 3.78}]] \
    -site CoreSite
make_signal_tracks

# Tap SRAM
# R0 puts its pins on its south edge, facing the logic below it, and its top
# close under the north edge.
set srams [insts_of_master $tap_sram]
if {[llength $srams] != 1} {
    fail "expected one $tap_sram, found [llength $srams]"
}
set sram [lindex $srams 0]
lassign [macro_size $sram] sram_width sram_height
set sram_x [on_sites [expr {($die_width - $sram_width) / 2}]]
set sram_y [on_rows [expr {$die_height - 3.78 - $sram_height}]]
place_macro -macro_name [$sram getName] -location [list $sram_x $sram_y] -orientation R0
$sram setPlacementStatus FIRM
set sram_halo 20
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo -row_min_width 20

# Pins
# Every signal pin faces band C when the lane is placed mirrored at the top,
# so all of them go on the south edge, away from the SRAM. The samples, clock,
# reset and scan come up the centre channel, so they take the east end, which
# a lane in the west column turns toward the channel (a lane in the east
# column does so when turned by 180 degrees). Sums, taps and controls spread
# over the rest.
set channel_end [expr {$die_width - 20}]
set channel_start [expr {$channel_end - 160}]
set channel_pins [ports_matching {clk rst_n smp_in_* smp_out_* scan_*}]
set_io_pin_constraint -pin_names $channel_pins -region bottom:$channel_start-$channel_end
set other_pins [lmap pin [signal_ports] {expr {$pin in $channel_pins ? [continue] : $pin}}]
set_io_pin_constraint -pin_names $other_pins -region bottom:20-[expr {$channel_start - 10}]
place_pins -hor_layers Metal3 -ver_layers {Metal2 Metal4} -min_distance 2 -min_distance_in_tracks \
    -corner_avoidance 20

# Scan flops
# The swap comes before the grid. Each flop's SCE goes to scan_en, and its
# SCD waits on D until the first placement orders the chain.
set swapped [scan_swap scan_en]
puts "scan flops: $swapped"

check_constraints
write_figures [dict merge [area_figures] [dict create scan_flops $swapped \
    die_width_um [format %.2f $die_width] die_height_um [format %.2f $die_height] \
    sram_x_um $sram_x sram_y_um $sram_y sram_orient [$sram getOrient] sram_halo_um $sram_halo]]
save_stage
