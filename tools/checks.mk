# Gate-level checks of the routed chip in poppy, for the Makefile

# CHIP picks the chip, whose defines choose its top in the benches
CHIP ?= demod_chip
CHIP_NETLIST ?= build/$(CHIP)/final.v
LANE_NETLIST ?= build/$(call lane_level,$(CHIP))/final.v
CHECKS_DIR ?= build/checks/$(CHIP)
SIM_THREADS ?= 2
CPUS ?= 0-7
GATE_SIM := taskset -c $(CPUS) poppy
GATE_DEFINES = $(DEFINES_$(CHIP))

.PHONY: scan-shift scan-shift-broken reset-x reset-x-broken

# A revision-B chip's chain lengths come from its ECO (make's chains.figures).
# Its lane's are the released lane's, since the lane's ECO adds no scan flop.
CHAIN_FIGURES = $(or $(CHAIN_FIGURES_$(CHIP)),$(dir $(CHIP_NETLIST))reports/place.figures)
lane_chain_figures = $(if $(CHAIN_FIGURES_$(CHIP)),LANE_FIGURES=build/ffe_lane/reports/place.figures )
scan-shift scan-shift-broken: $(CHAIN_FIGURES_$(CHIP))

# Every scan chain traced and flushed in shift mode, lengths as the layout reports
scan-shift:
	OUT=$(CHECKS_DIR)/scan_shift SIM="$(GATE_SIM)" SIM_THREADS=$(SIM_THREADS) DEFINES="$(GATE_DEFINES)" \
	    $(if $(CHAIN_FIGURES_$(CHIP)),FIGURES=$(CHAIN_FIGURES) $(lane_chain_figures))bash tools/scan_shift.sh $(CHIP_NETLIST) $(LANE_NETLIST)

# The scan check must fail on a copy with two flops' scan inputs swapped
scan-shift-broken:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/swap_scan.py $(CHIP_NETLIST) $(CHECKS_DIR)/chip_swapped.v
	touch -r $(CHIP_NETLIST) $(CHECKS_DIR)/chip_swapped.v
	! OUT=$(CHECKS_DIR)/scan_swapped SIM="$(GATE_SIM)" SIM_THREADS=$(SIM_THREADS) DEFINES="$(GATE_DEFINES)" \
	    FIGURES=$(CHAIN_FIGURES) $(lane_chain_figures)\
	    bash tools/scan_shift.sh $(CHECKS_DIR)/chip_swapped.v $(LANE_NETLIST) > $(CHECKS_DIR)/scan_swapped.txt
	tail -1 $(CHECKS_DIR)/scan_swapped.txt | grep '^FAIL scan shift: .*measured'

# Four-state reset from an all-unknown start, no control output unknown after it
reset-x:
	OUT=$(CHECKS_DIR)/reset_x SIM="$(GATE_SIM)" SIM_THREADS=$(SIM_THREADS) DEFINES="$(GATE_DEFINES)" \
	    bash tools/reset_xcheck.sh $(CHIP_NETLIST) $(LANE_NETLIST)

# The reset check must fail on a copy whose divider flop is never reset
reset-x-broken:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/hold_reset_off.py $(CHIP_NETLIST) $(CHECKS_DIR)/chip_unreset.v 'u_core.u_clk_div.div_phase[0]'
	! OUT=$(CHECKS_DIR)/reset_unreset SIM="$(GATE_SIM)" SIM_THREADS=$(SIM_THREADS) DEFINES="$(GATE_DEFINES)" \
	    bash tools/reset_xcheck.sh $(CHECKS_DIR)/chip_unreset.v $(LANE_NETLIST) > $(CHECKS_DIR)/reset_unreset.txt
	tail -1 $(CHECKS_DIR)/reset_unreset.txt | grep '^FAIL reset X check: .*control outputs'
