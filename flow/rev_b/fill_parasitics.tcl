# Revision-B level extracted with its metal fill
source flow/common/fill_parasitics.tcl
