# Cells that the ECO stage puts in (flow/demod_chip/eco.tcl), each as
# {after DRIVER_PIN CELL} or {before LOAD_PIN CELL}

# Sign-off's slow corner read 301.6 fF (at most 300) on the output of a DFE
# lane's accumulator bit, whose net the layout spread over the lane's taps. A
# buffer behind the flop drives the net instead.
set hold_inserts {
    {after {u_core.u_dfe\[2\].u_lane.acc_i\[12\]$_DFFE_PP0P_/Q} sg13g2_buf_2}
}
