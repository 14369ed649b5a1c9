# Cells that the ECO stage puts in (flow/demod_chip/eco.tcl), each as
# {after DRIVER_PIN CELL} or {before LOAD_PIN CELL}

# Sign-off's slow corner read a slew of 1.423 ns (at most 1.2) at the
# test_mode pad's output, whose only load, the forwarded clock gate's
# inverter, the layout placed far from the pad. A buffer behind the pad drives
# the long wire instead.
set hold_inserts {
    {after u_pad_test_mode/p2c sg13g2_buf_4}
}
