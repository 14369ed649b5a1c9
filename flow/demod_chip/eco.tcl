# Timing ECO on the routed chip, at both corners

set corners {slow fast}
set clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
source flow/common/route.tcl
source flow/common/eco.tcl
load_stage route
set_propagated_clock [all_clocks]
free_scan_enable scan_en clk_core 2.0

set added [timing_eco 0.02 0.02]
write_figures [dict merge [timing_figures] [dict create eco_cells_added $added]]
save_stage
