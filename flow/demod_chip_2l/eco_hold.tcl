# Delay cells that the ECO stage puts in (flow/demod_chip/eco.tcl), each as
# {after DRIVER_PIN CELL} or {before LOAD_PIN CELL}

# The layout of the present sources meets hold in every mode without one.
set hold_inserts {
}
