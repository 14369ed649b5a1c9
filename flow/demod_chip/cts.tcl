# Chip clock tree, the ADC clock against its capture flops, then setup and hold repair

set corners {slow fast}
source flow/$::env(LEVEL)/setup.tcl
source flow/common/cts.tcl
source flow/demod_chip/adc_clock.tcl
load_stage place

# Clock tree
# Skew is held to 150 ps so that the tree does not spend it on data paths.
build_clock_tree {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} 0.15
read_constraints_after_tree

# Scan enable settles long before a shift or capture edge of the tester. Its
# budget only keeps repair from building the enable's tree too slow for the
# core clock, across a die of 2.4 mm.
free_scan_enable scan_en clk_core 2.0

# ADC clock
# The divider flop is clocked early enough to pay for its clock-to-output,
# its gate and the wire across the keep-out.
set adc_moves [balance_adc_clock]

# fwd_clk
# The fwd_clk flop takes the clock leaf of the word flops, so that the words
# and their clock share the tree and its derates down to the last buffer.
set fwd_leaf_words [align_fwd_clock]

# spi_mosi in shift
# The tester may change spi_mosi 0.1 ns after the scan clock's edge at its
# pin, and in test mode the SPI flops take that clock through the core's
# tree, which sign-off found 1.16 ns too late for hold at the slow corner
# (0.50 ns at the fast one). The functional constraints cannot show it, since
# the SPI port then runs on spi_sclk, so three delay cells follow the pad.
# Functional setup from spi_mosi had 3.4 ns to spare.
set mosi_net [get_nets [[pad_core_net spi_mosi] getName]]
set mosi_loads [lmap pin [get_pins -of_objects $mosi_net -filter "direction == input"] {get_full_name $pin}]
for {set cell 0} {$cell < 3} {incr cell} {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $mosi_loads \
        -buffer_name spi_mosi_delay -net_name spi_mosi_delay
}
# Repair would take them for buffers on a setup path and remove them
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spi_mosi_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Repair
# Hold into the SRAMs' data and address pins needs about 0.9 ns at the slow
# corner, so hold is repaired with a margin for the routed wires.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
detailed_placement
set hold_cells [mend_hold sg13g2_dlygate4sd1_1 0.02]

# The ADC's clock pin must arrive within 0.6 ns of its capture flops' clock.
set adc_offset [check_adc_clock 0.6 $build/reports/cts.adc_clock]

check_constraints
check_legal
check_supplies {VDD VSS}
report_clock_skew -digits 3 > $build/reports/cts.skew
write_figures [dict merge [free_core_figures] [timing_figures] [dict create adc_clock_offset_ns [format %.3f $adc_offset] \
    adc_clock_moves $adc_moves hold_mend_cells $hold_cells fwd_leaf_words $fwd_leaf_words]]
save_stage
