# Lane, revision B: the released lane with spare groups

source flow/ffe_lane/setup.tcl

set base_level ffe_lane
set spare_groups 7
set spare_dense {}
