# Cells that the ECO stage puts in (flow/demod_chip/eco.tcl), each as
# {after DRIVER_PIN CELL} or {before LOAD_PIN CELL}

# Sign-off's slow corner read 301.6 fF (at most 300) on the output of a DFE
# lane's accumulator bit, whose net the layout spread over the lane's taps. A
# buffer behind the flop drives the net instead.
# Sign-off's shift mode at the slow corner read a hold slack of -0.098 ns from
# the spi_mosi pad into the SPI's first shift flop, whose test clock comes
# through the SPI clock mux. A delay cell in front of the flop takes it out.
set hold_inserts {
    {after {u_core.u_dfe\[2\].u_lane.acc_i\[12\]$_DFFE_PP0P_/Q} sg13g2_buf_2}
    {before {u_core.u_spi.shift_in\[0\]$_DFF_PP0_/D} sg13g2_dlygate4sd1_1}
}
