# Lint of the unit benches in Verilator, for the Makefile: the default warnings, each of which
# fails the run, pinned to CPUS. The benches themselves run in the simulator (SIM_TOOL).
UNIT_LINT := taskset -c $(CPUS) verilator --lint-only --timing --timescale 1ns/1ps
