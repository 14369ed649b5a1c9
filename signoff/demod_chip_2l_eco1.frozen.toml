# Written by scripts/eco_frozen.py (make demod_chip_2l_eco1-frozen); do not edit
[frozen]
start = "build/demod_chip_2l/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "spare_*",
    "u_core.u_tcm_sync.confirmed\\[0\\]$_DFFE_PP0P_",
    "u_core.u_tcm_sync.confirmed\\[1\\]$_DFFE_PP0P_",
    "_054153_",
    "_076925_",
    "_076933_",
    "_076952_",
    "_076957_",
    "_076958_",
    "_076963_",
    "_076965_",
    "_076967_",
    "_076973_",
    "_076978_",
    "_076979_",
    "_076983_",
    "_076984_",
    "_076996_",
    "_076997_",
    "_076998_",
    "_076999_",
    "_077012_",
    "_077016_",
    "_077017_",
    "_077018_",
    "_077019_",
    "_077020_",
    "_077021_",
    "_077023_",
    "_077025_",
    "_077028_",
    "_077029_",
    "_077031_",
    "_077032_",
    "_077033_",
    "_077047_",
    "_077048_",
    "_077051_",
    "_077052_",
    "_077053_",
    "_077054_",
    "_077056_",
    "_077057_",
    "_077058_",
    "_077059_",
    "_077060_",
    "_077065_",
    "_077068_",
    "_077069_",
    "_077070_",
    "_077071_",
    "_077075_",
    "_077076_",
    "_077079_",
    "_077080_",
    "_077081_",
    "_077083_",
    "_077085_",
    "_077086_",
    "_077089_",
    "_077090_",
    "_077091_",
    "_077092_",
    "_077093_",
    "_077098_",
    "_077099_",
    "_077102_",
    "_077103_",
    "_079880_",
    "_081623_",
    "_081624_",
    "_081625_",
    "_081626_",
    "_081635_",
    "_081636_",
    "_081653_",
]
reason = "spare groups (tied inputs, open outputs, off the clock tree and the scan chains); 2 flops that the lock change adds on clock leaves; 73 cells of the released cones that the patch replaces, which then drive nothing"
