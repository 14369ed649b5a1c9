# Lane, revision B: the released lane with spare groups

source flow/ffe_lane/setup.tcl

set base_level ffe_lane
set spare_groups 7
set spare_dense {}

set scan_enable_budget 2.92
set shift_sdc_files {constraints/ffe_lane/shift.sdc}
