# Chip, revision B: lock confirmation, revision field and spare groups on the
# released chip

source flow/demod_chip/setup.tcl
set base_level demod_chip
source flow/rev_b/chip.tcl

set spare_groups 14
set spare_dense [list [list 9 $decision_core] [list 5 $spi_registers]]
