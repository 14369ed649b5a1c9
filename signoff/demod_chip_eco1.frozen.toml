# Written by scripts/eco_frozen.py (make demod_chip_eco1-frozen); do not edit
[frozen]
start = "build/demod_chip/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "spare_*",
    "u_core.u_tcm_sync.confirmed\\[0\\]$_DFFE_PP0P_",
    "u_core.u_tcm_sync.confirmed\\[1\\]$_DFFE_PP0P_",
    "_072146_",
    "_072147_",
    "_076243_",
    "_076259_",
    "_076271_",
    "_076280_",
    "_076281_",
    "_076282_",
    "_076285_",
    "_076334_",
    "_076336_",
    "_076337_",
    "_076339_",
    "_076340_",
    "_076343_",
    "_076345_",
    "_076347_",
    "_076353_",
    "_076354_",
    "_076355_",
    "_076357_",
    "_076358_",
    "_076371_",
    "_076375_",
    "_076376_",
    "_076377_",
    "_076378_",
    "_076379_",
    "_076380_",
    "_076382_",
    "_076383_",
    "_076384_",
    "_076385_",
    "_076386_",
    "_076410_",
    "_076411_",
    "_076412_",
    "_076414_",
    "_076415_",
    "_076416_",
    "_076417_",
    "_076418_",
    "_076419_",
    "_076420_",
    "_076426_",
    "_076435_",
    "_076436_",
    "_076437_",
    "_076438_",
    "_076440_",
    "_076441_",
    "_076442_",
    "_076443_",
    "_076444_",
    "_076445_",
    "_076447_",
    "_076448_",
    "_076453_",
    "_076454_",
    "_076455_",
    "_076456_",
    "_076457_",
    "_076458_",
    "_076459_",
    "_076461_",
    "_076462_",
    "_076463_",
    "_076464_",
    "_076469_",
    "_076470_",
    "_076471_",
    "_076472_",
    "_076473_",
    "_076474_",
    "_079622_",
    "_081181_",
    "_081182_",
    "_081183_",
    "_081186_",
    "_081225_",
    "_081244_",
    "remap11428",
]
reason = "spare groups (tied inputs, open outputs, off the clock tree and the scan chains); 2 flops that the lock change adds on clock leaves; 82 cells of the released cones that the patch replaces, which then drive nothing"
