+define+TCM_CONFIRMED
build/rev_b/rtl/tcm_sync.sv
build/rev_b/rtl/lock_detect.sv
tb/unit/dec_false_sync_tb.sv
