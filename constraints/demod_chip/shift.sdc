# demod_chip, scan shift

source /opt/signoff/sdc.tcl

# clk_scan
# Every scan flop shifts on the clk pad, the SPI domain through its test
# clock mux. The divided clocks are held low in test mode.
create_clock -name clk_scan -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.05 [get_clocks clk_scan]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The analog pads have a typical view only, so they take 10%.
set analog_pads [get_lib_cells */sg13g2_IOPadAnalog]
set_timing_derate -early 0.90 -cell_delay $analog_pads
set_timing_derate -late 1.10 -cell_delay $analog_pads

# Test controls
# Shift holds scan enable and test mode at 1 for the whole load and unload,
# and rst_n high: in test mode the pad drives every asynchronous clear
# straight, and a clear during shift would empty the chains.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]

# Board
set_load 10.0 [all_outputs]
set_input_transition 1.0 [get_ports {clk spi_sclk spi_csn spi_mosi scan_in[*]}]

# Tester
# The tester drives the scan inputs, holds the SPI inputs, and strobes every
# output on the shift clock. Forty percent of the period covers the pads and
# the board on each side, the rest is the chip's.
set driven [get_ports {scan_in[*] spi_sclk spi_csn spi_mosi}]
set strobed [get_ports {scan_out[*] spi_miso irq agc_a agc_b sym_a_* sym_b_*}]
set tester [list -clock clk_scan]
set_input_delay {*}$tester -max 16.0 $driven
set_input_delay {*}$tester -min 0.1 $driven
set_output_delay {*}$tester -max 16.0 $strobed
set_output_delay {*}$tester -min 0.0 $strobed
