# Tools behind each step of the flow, for the Makefile

# Every run is pinned to CPUS and takes at most THREADS threads
SYNTH_TOOL := taskset -c $(CPUS) gatesyn
LAYOUT_TOOL := taskset -c $(CPUS) laypnr -exit -no_init -no_splash -threads $(THREADS)
EQUIV_TOOL := taskset -c $(CPUS) eqcheck
SIM_TOOL := taskset -c $(CPUS) poppy

SYNTH_SCRIPT := tools/synth.tcl
TOOL_FILES := tools/tools.mk tools/synth.tcl tools/equiv.sh tools/layout_hook.tcl

# synthesis of level $(1): RTL of its design file, slow-corner Liberty, its
# functional constraints
synth_command = env TOP=$(1) RESET=rst_n OUT=build/$(1)/synth.v THREADS=$(THREADS) \
	TECH_LEF="$(TECH_LEF)" LIBS="$(SYNTH_LIBS_$(1))" DONT_USE="$(DONT_USE_$(1))" \
	BLACKBOXES="$(BLACKBOXES_$(1))" LIBRARY_FILES="$(LIBRARY_FILES_$(1))" $(if $(DEFINES_$(1)),DEFINES="$(DEFINES_$(1))") RTL="$(call rtl_files,$(1))" SDC="$(call sdc_dir,$(1))/func.sdc" \
	$(SYNTH_TOOL) --run-record build/$(1)/synth.record.json $(SYNTH_SCRIPT)

# stage $(2) of level $(1), with the tool's own settings from a hook
LAYOUT_HOOK := tools/layout_hook.tcl
layout_command = env LEVEL=$(1) STAGE=$(2) LAYOUT_HOOK=$(LAYOUT_HOOK) $(LAYOUT_TOOL) $(call flow_dir,$(1))/$(2).tcl

# the lane's abstract and the timing view of corner $(1), from stage $(2)
views_command = env LEVEL=ffe_lane STAGE=views VIEW_CORNER=$(1) VIEW_SOURCE=$(2) VIEW_SDC=$(LANE_VIEWS_DIR)/func.sdc \
	VIEWS_DIR=$(LANE_VIEWS_DIR) $(LAYOUT_TOOL) flow/ffe_lane/views.tcl

# the placed netlist of level $(1) against its RTL
equiv_command = env TOP=$(1) RESET=rst_n THREADS=$(THREADS) LIBS="$(SYNTH_LIBS_$(1))" \
	BLACKBOXES="$(BLACKBOXES_$(1))" RTL="$(call rtl_files,$(1))" NETLIST=build/$(1)/$(2).v \
	SCAN_OUTPUTS="$(SCAN_OUTPUTS_$(1))" HELD="$(SCAN_HELD_$(1))" CLOCKS="$(CLOCK_PORTS_$(1))" \
	SYNTH="$(SYNTH_TOOL)" EQUIV="$(EQUIV_TOOL)" \
	bash tools/equiv.sh build/$(1)/equiv
