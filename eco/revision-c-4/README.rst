Revision C's fourth layouts: listed ECO cells
=============================================

The cells that the ECO stage put into the routed databases of revision C's
fourth run (``runs/revision-c-4.rst``), one file per chip:
``demod_chip_eco_hold.tcl`` holds the buffer in front of the lane's input
``smp_in_q[10]`` for an antenna ratio, and ``demod_chip_2l_eco_hold.tcl`` the
delay cells behind the ``spi_mosi`` pad and in front of two scan inputs for
shift-mode hold. The layouts of the present sources do not need them. They
are kept here outside the build and CI, and they run as
``flow/demod_chip/eco_hold.tcl`` and ``flow/demod_chip_2l/eco_hold.tcl`` at
commit ``c58e73b``.
