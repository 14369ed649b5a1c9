# Two-lane derivative, revision B: lock confirmation, revision field and
# spare groups on the released derivative

source flow/demod_chip_2l/setup.tcl
set base_level demod_chip_2l
source flow/rev_b/chip.tcl

set spare_groups 21
set spare_dense [list [list 16 $decision_core] [list 8 $spi_registers]]
