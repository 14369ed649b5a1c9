# Settings that both revision-B chips share, after their released setup

# The revision-B lane's views and the patched constraints
set lane_dir build/$level/lane
set lane_views [list $lane_master $lane_dir/$lane_master.lef [dict create \
    slow $lane_dir/${lane_master}_slow.lib \
    typical $lane_dir/${lane_master}_typical.lib \
    fast $lane_dir/${lane_master}_fast.lib]]
set macros [list [kit_sram $sram_master] $io_views $adc_views $lane_views]
set sdc_files [list build/rev_b/constraints/demod_chip/func.sdc]
set patch_file build/$level/eco_patch.tcl

# The released chip's expected warnings, from the copy of its constraints
set released_warnings $expected_warnings
set expected_warnings {}
foreach entry $released_warnings {
    lassign $entry id pattern reason
    lappend expected_warnings [list $id [string map {constraints/demod_chip/ build/rev_b/constraints/demod_chip/} $pattern] $reason]
}

# Spare groups: an even grid, and denser over the decision core and beside
# the SPI registers
set decision_core {u_core.u_lock_* u_core.u_seq_* u_core.u_slicer.* u_core.u_carrier.* u_core.u_tcm_sync.*}
set spi_registers {u_core.u_spi.* u_core.u_regs.*}

# Scan enable in the functional repair, and the shift constraints
set scan_enable_budget 2.0
set shift_sdc_files [list build/rev_b/constraints/demod_chip/shift.sdc]
