# Cells that the ECO stage puts in (flow/demod_chip/eco.tcl), each as
# {after DRIVER_PIN CELL} or {before LOAD_PIN CELL}

# Sign-off's antenna check read a Metal3 ratio of 222 against 200 on the
# sample FIFO's output bit 10 at the lane's input smp_in_q[10], whose diode
# stands outside the lane's halo. A buffer in front of the lane's pin, legalized
# just outside the halo, leaves only a short wire on the pin.
set hold_inserts {
    {before {u_core.u_ffe0/smp_in_q[10]} sg13g2_buf_2}
}
