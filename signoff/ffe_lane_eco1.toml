include = "signoff/ffe_lane.limits.toml"
design = "designs/ffe_lane.json"

[files]
# the lane's function is unchanged, so its netlist is the released one
synth = "build/ffe_lane/synth.v"
def = "build/ffe_lane_eco1/final.def"
gds = "build/ffe_lane_eco1/final_filled.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ffe_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ffe_lane/shift.sdc"]

# The lane's clock gates open on scan_en in shift, so nothing inside it reads
# test_mode; the port stays because every lane segment of the chip's chains
# has the same test interface
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the lane reads no test mode; its clock gates open on scan_en"

# Scan flops replace the plain ones after the floorplan, and the chain is
# stitched by location after the first placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan is inserted and stitched by the layout flow"

# Port budgets: the decision core beside the lane takes 40% of the period on
# each crossing, and the lane the other 60%
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.10, 2.92]
output_ns = [0.0, 2.92]
driver = "sg13g2_buf_4"
load_ff = 60

# In shift the top's chains take 40% of the scan period outside the lane
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.10, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 60

# Revision B: spare groups added on the released routed lane, which keeps its
# pins, outline, placement and clock tree
[frozen]
start = "build/ffe_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*"]
reason = "spare groups: tied inputs, open outputs, off the clock tree and the scan chain"

# The ECO's own targets: at most ten spare groups of 14 cells and the
# antenna diodes or hold buffers that their routing needs, no start cell
# removed or moved
[[goal]]
figure = "cells_added"
max = 160

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 200
