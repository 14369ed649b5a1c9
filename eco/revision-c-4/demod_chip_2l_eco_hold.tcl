# Delay cells that the ECO stage puts in (flow/demod_chip/eco.tcl), each as
# {after DRIVER_PIN CELL} or {before LOAD_PIN CELL}

# Sign-off's shift mode at the slow corner read hold at -0.102 ns (typical
# -0.025 ns) from spi_mosi to the SPI's first shift flop on the 562-row
# layout, and +0.012 to +0.084 ns to the three other flops that spi_mosi
# reaches. The tester's input reaches the pad at 0.1 ns, while these flops'
# clock comes from the clk pad through the core tree and the SPI's test clock
# mux (2.51 ns). The 565-row layout had +0.079 ns. One dlygate4sd2 behind the
# pad adds about 0.3 ns at the slow corner to all four, and the functional
# mode's setup from spi_sclk keeps over 1 ns.
#
# Revision C's layout with the timing integrator's settled release: sign-off's
# shift mode at the fast corner read hold at -0.004 and -0.003 ns on two
# scan hops from the SPI's shift register, whose clock comes early through
# the SPI's test clock mux, into the scan inputs of two flops on the core
# tree. A delay cell in front of each scan input, which only the shift mode
# uses.
set hold_inserts {
    {after u_pad_spi_mosi/p2c sg13g2_dlygate4sd2_1}
    {before {u_core.u_regs.irq_mask\[11\]$_DFFE_PN0P_/SCD} sg13g2_dlygate4sd2_1}
    {before {u_core.u_spi.rd_hold\[10\]$_DFFE_PN0P_/SCD} sg13g2_dlygate4sd2_1}
}
