# Hand-off views of the routed chip at the one corner that HANDOFF_CORNER names

# One corner a session: with several loaded, the fast model would take the
# slow corner's delays
set corners [list $::env(HANDOFF_CORNER)]
set corner [lindex $corners 0]
set ::clock_tree_built 1
source flow/$::env(LEVEL)/setup.tcl
source flow/common/route.tcl

# The model is written from a copy of the functional constraints without
# set_driving_cell lines, because the timing model would count the driver
# into every arc. The timer's expected warnings name the committed file, and
# the copy gives the same ones.
set model_sdc $::env(HANDOFF_SDC)
foreach entry $expected_warnings {
    lassign $entry id pattern reason
    lappend expected_warnings [list $id [string map [list constraints/demod_chip/func.sdc $model_sdc] $pattern] $reason]
}
set sdc_files [list $model_sdc]

load_stage final
set_propagated_clock [all_clocks]

# Parasitics
# The kit's rules give one nominal extraction, written by the typical session.
# make scales its capacitance for the slow and fast files before their
# sessions run.
set out $::env(HANDOFF_DIR)
set spef $out/${top}_$corner.spef
if {$corner eq "typical"} {
    extract_routed $spef
} else {
    if {![file readable $spef]} {
        fail "no parasitics $spef"
    }
    read_spef $spef
}

# Timing model
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

# Abstract
# Extraction needs each analog port's terminal on its wire inside the pad
# ring, so the layout keeps it there. The abstract puts it back on its bond
# pad, as large and on the same layer as every other port's pin.
if {$corner eq "slow"} {
    set block [ord::get_db_block]
    set pad_pin ""
    foreach bterm [$block getBTerms] {
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$bterm getSigType] eq "SIGNAL" && [$box getDX] == [$box getDY]} {
            set pad_pin $box
            break
        }
    }
    if {$pad_pin eq ""} {
        fail "no port pin on a bond pad"
    }
    set moved 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} {
            continue
        }
        set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        if {[$box getDX] == [$pad_pin getDX] && [$box getDY] == [$pad_pin getDY]} {
            continue
        }
        set bond ""
        foreach iterm [[$bterm getNet] getITerms] {
            set bond [$block findInst IO_BOND_[[$iterm getInst] getName]]
            if {$bond ne "NULL"} {
                break
            }
        }
        if {$bond eq "" || $bond eq "NULL"} {
            fail "port [$bterm getName] has no bond pad"
        }
        set bond_box [$bond getBBox]
        set x [expr {([$bond_box xMin] + [$bond_box xMax]) / 2}]
        set y [expr {([$bond_box yMin] + [$bond_box yMax]) / 2}]
        set half [expr {[$pad_pin getDX] / 2}]
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$pad_pin getTechLayer] [expr {$x - $half}] [expr {$y - $half}] \
            [expr {$x + $half}] [expr {$y + $half}]
        $pin setPlacementStatus FIRM
        incr moved
    }
    puts "abstract: $moved analog port pins moved to their bond pads"
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
