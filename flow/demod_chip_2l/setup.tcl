# Two-lane derivative: the chip's views, constraints and stage scripts, with
# its own top name and outline

source flow/demod_chip/setup.tcl

set top demod_chip_2l

# Core height
# From the derivative's netlist by the plan's arithmetic (doc/plan.rst,
# Two-lane derivative): 53% of the free core once scan, tree and repair are
# in, the second lane and its halo taken out of the core, measured on the
# routed layout (make utilization).
set core_rows 565

# Tied SRAM pins share tie cells as on the one-lane chip
set tie_group 8
set tie_span 20.0
