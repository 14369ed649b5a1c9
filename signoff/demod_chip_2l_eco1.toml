include = ["signoff/demod_chip_2l.limits.toml", "signoff/demod_chip_2l_eco1.frozen.toml"]
design = "designs/demod_chip_2l_eco1.json"

[files]
synth = "build/demod_chip_2l_eco1/synth.v"
def = "build/demod_chip_2l_eco1/final.def"
# the routed chip with the seal ring and fill that make demod_chip_2l_eco1-gds adds
gds = "build/demod_chip_2l_eco1/final_filled.gds"

# The kit's cells with its pad cells and the platform's bond pad
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_io.cdl"]

# Corners: the kit's, with the pads' Liberty at the core supply of each corner
# and a 3.3 V pad supply. The analog pad, the ring's corner and its fillers
# have no timing, so they come from the platform's view without arcs, of which
# make keeps these cells alone (build/kit/sg13g2_io_analog.lib): that view
# also holds the other pad cells, with limits that their own views don't have.
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", "build/kit/sg13g2_io_analog.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", "build/kit/sg13g2_io_analog.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib", "build/kit/sg13g2_io_analog.lib"]

# Macros
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "demod_adc"
lef = "views/adc/demod_adc.lef"
gds = "build/adc/demod_adc.gds"
lib = { slow = "views/adc/demod_adc_slow_1p08V_125C.lib", typical = "views/adc/demod_adc_typ_1p20V_25C.lib", fast = "views/adc/demod_adc_fast_1p32V_m40C.lib" }
model = ["tb/adc_stimulus_pkg.sv", "tb/demod_adc_model.sv"]

# The lane is hardened once and placed once for each of the FFE_LANES lanes
[[macro]]
name = "ffe_lane"
lef = "build/demod_chip_2l_eco1/lane/ffe_lane.lef"
gds = "build/ffe_lane_eco1/final_filled.gds"
lib = { slow = "build/demod_chip_2l_eco1/lane/ffe_lane_slow.lib", typical = "build/demod_chip_2l_eco1/lane/ffe_lane_typical.lib", fast = "build/demod_chip_2l_eco1/lane/ffe_lane_fast.lib" }

# Modes
[[mode]]
name = "func"
sdc = ["build/rev_b/constraints/demod_chip/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/rev_b/constraints/demod_chip/shift.sdc"]

# spi_csn clocks the SPI port's armed flag, and falls at most once a frame
[[timing.clock]]
name = ["clk_csn"]
modes = ["func"]
period_ns = 50.0

# Port budgets beyond the specification's
# AGC bits feed an RC filter on the board, irq is a level and the scan
# outputs carry a flop of the last chain segment, so none is sampled on a
# clock edge and each needs only to settle within 1.5 core periods: two
# periods, less 3.65 ns outside
[[timing.port]]
name = ["agc_a", "agc_b", "irq", "scan_out"]
modes = ["func"]
output_ns = [0.0, 3.65]

# In functional operation the scan inputs reach only the scan data pins of
# the first flops, which scan enable leaves unused, so they take the slow
# outputs' budget
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 3.65]

# In shift the tester drives and strobes every switching pin on the scan
# clock, and 40% of its period covers the pads and the board on each side
[[timing.port]]
name = ["spi_sclk", "spi_csn", "spi_mosi", "scan_in"]
modes = ["shift"]
input_ns = [0.1, 16.0]

[[timing.port]]
name = ["scan_out", "spi_miso", "irq", "agc_a", "agc_b", "sym_*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# The board side of every pad: the board's 10 pF and 1 ns edges lie beyond the
# pads' own Liberty limits (0.2 ns, 0.5 pF and less), though inside the range
# of their tables
[[timing.macro_pin]]
name = ["u_pad_*/pad"]
reason = "the board side of a pad, which drives or takes the board's load and edges"

# The ADC's inputs, references and supplies run from their pads to the macro
# and carry no digital timing
[[timing.analog_port]]
name = ["if_a_p", "if_a_n", "if_b_p", "if_b_n", "adc_vrefp", "adc_vrefn", "avdd", "avss"]
reason = "analog pins of the ADC macro, wired straight to their analog pads"

# Scan flops replace the plain ones after the floorplan, and the four chains
# are stitched by location, through the lanes' segments, after the first
# placement
[[inserted]]
hold = { scan_en = 0, "u_core.u_ffe0/scan_in" = 0, "u_core.g_lane1.u_ffe1/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan is inserted and stitched by the layout flow, through each lane's own segment, whose input synthesis ties low"

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the pad reset is asserted at once and released into clk_core through reset_sync"

[[crossing]]
scheme = "other"
from = ["*u_rst.u_stage2"]
reason = "the synchronized core reset also clears the SPI domain; at its release no SPI register can change, because the frame state stays clear until spi_csn falls and the others load only at the end of a frame's word, and the armed flag that the fall sets has half an SPI period before the first spi_sclk edge to settle"

[[crossing]]
scheme = "other"
from = ["*u_spi.armed", "spi_csn"]
reason = "spi_csn clears the SPI frame state while high; as it falls, the armed flag rises and the clear is released, half an SPI period or more before the first spi_sclk edge of the frame, and only the reset clears the flag"

[[crossing]]
scheme = "synchroniser"
from = ["*u_spi.wr_toggle", "*u_spi.rd_toggle", "*u_spi.rd_ack"]
reason = "write and read request toggles into clk_core and the read acknowledge back into the SPI domain"

[[crossing]]
scheme = "qualified"
from = ["*u_spi.hold_addr", "*u_spi.hold_data", "*u_spi.req_addr", "*u_spi.rd_hold"]
reason = "held from before their toggle is sent until the other side has taken them"

# Coverage
# Code that the chip cannot reach in function, each with the reason
[[coverage.exclude]]
module = "lock_detect"
text = ["err_mean <= (mean_wide > SUM_W'(16'hFFFF))"]
reason = "a window's mean of 2^N error magnitudes of 16 bits never exceeds 0xFFFF, so the clamp of ERR_MEAN never acts"

[[coverage.exclude]]
module = "lane_taps"
text = ["end else if (s0_run && s0_index == LAST_TAP) begin"]
reason = "eq_ctrl's free-running frame gives slot_start every 12 cycles, in the cycle of the slot's last position, so a slot never ends without the next one starting"

[[coverage.exclude]]
module = "viterbi"
text = ["if (here == 5) begin", "if (ago == 0) begin"]
reason = "tcm_sync moves a channel to the slip position only in the cycle that drops its sync, and leaves it on the next symbol, so the decisions never meet group position 5 while in sync"

# The ECO's own targets: the changed cones, at most 45 spare groups of 14
# cells (75 at two lanes), the scan flops, antenna diodes and repair buffers
# that they need, and no start cell moved
[[goal]]
figure = "cells_added"
max = 1200

[[goal]]
figure = "cells_removed"
max = 100

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1800
