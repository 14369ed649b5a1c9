# Malayaite-DEMOD: synthesis, layout stages, checks and CI

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

THREADS ?= 8
CPUS ?= 0-7
DESIGNS ?= designs

# Kit views
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TECH_LEF := $(PLATFORM)/lef/sg13g2_tech.lef
CELL_LIB_SLOW := $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IO_LIB_SLOW := $(PLATFORM)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LIB_SLOW := $(KIT)/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib

# Synthesis keeps the bus keeper out of the logic, and the chip's pads too.
# Flops stay plain until the layout swaps them for scan flops.
DONT_USE_ffe_lane := sg13g2_sighold sg13g2_sdf*
DONT_USE_demod_chip := $(DONT_USE_ffe_lane) sg13g2_IOPad*

# Levels
# The chip takes the lane as a hardened block, so its synthesis leaves it a
# box. The analog pad has no timing view, so synthesis reads it as a box from
# a stub of its two pins.
LEVELS := ffe_lane demod_chip demod_chip_2l
SYNTH_LIBS_ffe_lane := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
SYNTH_LIBS_demod_chip := $(CELL_LIB_SLOW) $(IO_LIB_SLOW) $(wildcard views/adc/*slow*.lib) $(SRAM_LIB_SLOW)
BLACKBOXES_demod_chip := ffe_lane sg13g2_IOPadAnalog
LIBRARY_FILES_demod_chip := build/kit/sg13g2_IOPadAnalog.v

# The two-lane derivative is the chip's RTL with DEMOD_CHIP_2L defined, laid
# out by the chip's stage scripts under its own settings
# (flow/demod_chip_2l/setup.tcl)
DEFINES_demod_chip_2l := DEMOD_CHIP_2L=1
SDC_DIR_demod_chip_2l := constraints/demod_chip
FLOW_DIR_demod_chip_2l := flow/demod_chip
DONT_USE_demod_chip_2l := $(DONT_USE_demod_chip)
SYNTH_LIBS_demod_chip_2l := $(SYNTH_LIBS_demod_chip)
BLACKBOXES_demod_chip_2l := $(BLACKBOXES_demod_chip)
LIBRARY_FILES_demod_chip_2l := $(LIBRARY_FILES_demod_chip)
CLOCK_PORTS_ffe_lane := clk

# The chip that the project's own checks judge (make pad-list
# CHIP=demod_chip_2l), and the lanes of each chip
CHIP ?= demod_chip
LANE_INSTANCES_demod_chip := u_core.u_ffe0
LANE_INSTANCES_demod_chip_2l := u_core.u_ffe0 u_core.g_lane1.u_ffe1

# The chip that a check judges names its top cell, its lane's level and the
# lane's views
chip_top = $(or $(CHIP_TOP_$(1)),$(1))
lane_level = $(or $(LANE_LEVEL_$(1)),ffe_lane)
lane_views = $(or $(LANE_VIEWS_$(1)),$(LANE_VIEWS_DIR))
ADC_VIEWS := views/adc/demod_adc.lef $(wildcard views/adc/demod_adc_*.lib)
SYNTH_INPUTS_demod_chip := $(ADC_VIEWS) $(LIBRARY_FILES_demod_chip)
SYNTH_INPUTS_demod_chip_2l := $(SYNTH_INPUTS_demod_chip)

# Files that a level's stages source or read beside the flow library, and
# those of single stages: the chip's scan and output clock procs and the
# ADC's views in every stage, the lane's views in its floorplan, the ADC clock's procs in its tree
LEVEL_INPUTS_demod_chip := flow/demod_chip/scan.tcl flow/demod_chip/fwd_clock.tcl $(ADC_VIEWS)
STAGE_INPUTS_demod_chip_floorplan := build/ffe_lane/views.key
STAGE_INPUTS_demod_chip_cts := flow/demod_chip/adc_clock.tcl
STAGE_INPUTS_demod_chip_final := build/adc/demod_adc.gds build/ffe_lane/final_filled.gds
LEVEL_INPUTS_demod_chip_2l := $(LEVEL_INPUTS_demod_chip) flow/demod_chip_2l/setup.tcl
$(foreach stage,floorplan cts final,$(eval STAGE_INPUTS_demod_chip_2l_$(stage) := $(STAGE_INPUTS_demod_chip_$(stage))))
# The derivative's ECO stage reads its list of hold pins
STAGE_INPUTS_demod_chip_eco := flow/demod_chip/eco_hold.tcl
STAGE_INPUTS_demod_chip_2l_eco := flow/demod_chip_2l/eco_hold.tcl
SCAN_OUTPUTS_ffe_lane := scan_out
SCAN_HELD_ffe_lane := scan_en=0 test_mode=0

# A level's constraints and stage scripts, its own unless it names others
sdc_dir = $(or $(SDC_DIR_$(1)),constraints/$(1))
flow_dir = $(or $(FLOW_DIR_$(1)),flow/$(1))

rtl_files = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGNS)/$(1).json"))["files"]))')

include tools/tools.mk
include tools/checks.mk

# Content keys
# A step runs only when the sha256 sum over its inputs and its command differs
# from the one in build/LEVEL/STEP.key, or when its output is missing. Dates
# don't count, so a fresh checkout redoes nothing that is built. FORCE=1 redoes
# it anyway.
define keyed
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@for input in $(4); do [ -e $$input ] || { echo "$(1) $(2): no input $$input"; exit 1; }; done; \
	sum=$$( { sha256sum $(4); echo '$(5)'; } | sha256sum | cut -c1-64); \
	if [ -z "$(FORCE)" ] && [ -f build/$(1)/$(2).key ] && [ -f $(3) ] \
	    && [ "$$(cat build/$(1)/$(2).key)" = "$$sum" ]; then \
	    echo "$(1) $(2): inputs unchanged"; \
	else \
	    rm -f build/$(1)/$(2).key; \
	    echo "$(1) $(2): running, log in build/$(1)/logs/$(2).log"; \
	    { $(5); } > build/$(1)/logs/$(2).log 2>&1 || { tail -30 build/$(1)/logs/$(2).log; exit 1; }; \
	    echo $$sum > build/$(1)/$(2).key; \
	fi
endef

LIBRARY := $(sort $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl)))

# $(1) level, $(2) stage, $(3) stage before
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(1)-$(3)
	$$(call keyed,$(1),$(2),build/$(1)/$(2).odb,build/$(1)/$(3).key $(LIBRARY) $(sort flow/$(1)/setup.tcl $(call flow_dir,$(1))/setup.tcl) $(call flow_dir,$(1))/$(2).tcl $$(wildcard $(call sdc_dir,$(1))/*.sdc) $(LAYOUT_HOOK) $(LEVEL_INPUTS_$(1)) $(STAGE_INPUTS_$(1)_$(2)),$$(call layout_command,$(1),$(2)))
endef

define level_rules
.PHONY: $(1)-synth $(1)-equiv
$(1)-synth: $(LIBRARY_FILES_$(1))
	$$(call keyed,$(1),synth,build/$(1)/synth.v,$$(call rtl_files,$(1)) $(DESIGNS)/$(1).json $(call sdc_dir,$(1))/func.sdc $(TOOL_FILES) $(SYNTH_INPUTS_$(1)),$$(call synth_command,$(1)))
$(1)-equiv: $(1)-place
	$$(call keyed,$(1),equiv,build/$(1)/equiv/job.yaml,build/$(1)/place.key $(TOOL_FILES),$$(call equiv_command,$(1),place))
$(call stage_rule,$(1),floorplan,synth)
$(call stage_rule,$(1),pdn,floorplan)
$(call stage_rule,$(1),place,pdn)
$(call stage_rule,$(1),cts,place)
$(call stage_rule,$(1),route,cts)
$(call stage_rule,$(1),eco,route)
$(call stage_rule,$(1),final,eco)
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# The ADC macro's GDS abstract, from its LEF
.PHONY: adc-gds
adc-gds: build/adc/demod_adc.gds
build/adc/demod_adc.gds: views/adc/demod_adc.lef views/adc/make_adc_gds.py
	python3 views/adc/make_adc_gds.py --lef views/adc/demod_adc.lef --out $@

# The committed views must equal what their generator writes now
.PHONY: check-adc-views
check-adc-views:
	@rm -rf build/adc/views && mkdir -p build/adc/views
	python3 views/adc/make_adc_views.py --out build/adc/views
	diff -r -x '*.py' -x '__pycache__' views/adc build/adc/views
	@echo "ADC views: committed equal generated"

# Sign-off takes the analog pad, the pad ring's corner and its fillers from
# the platform's pad view without arcs, which the kit's pad views lack. That
# view also holds every other pad cell with limits of its own (0.2 ns), so
# sign-off gets these cells alone.
ANALOG_PAD_LIB := build/kit/sg13g2_io_analog.lib
RING_CELLS := sg13g2_IOPadAnalog sg13g2_Corner $(foreach width,200 400 1000 2000 4000 10000,sg13g2_Filler$(width))
$(ANALOG_PAD_LIB): scripts/liberty_cell.py
	@mkdir -p $(@D)
	python3 scripts/liberty_cell.py $(PLATFORM)/lib/sg13g2_io_dummy.lib $(RING_CELLS) --library sg13g2_io_analog -o $@

build/kit/sg13g2_IOPadAnalog.v:
	@mkdir -p $(@D)
	printf '// Written by the Makefile: the pins of the analog pad of the kit\nmodule sg13g2_IOPadAnalog (inout iovdd, inout iovss, inout vdd, inout vss, inout pad, inout padres);\nendmodule\n' > $@

# Both chips: the one-lane chip and the two-lane derivative
CHIPS := demod_chip demod_chip_2l
$(if $(filter $(CHIP),$(CHIPS)),,$(error CHIP=$(CHIP) is none of $(CHIPS)))

# $(1) chip
define chip_rules
# Picture of the placed chip, in 64 colours to keep it small. Below 900
# pixels the standard cells vanish.
.PHONY: $(1)-picture $(1)-final-picture $(1)-clocks
$(1)-picture: $(1)-place
	QT_QPA_PLATFORM=offscreen DEF=build/$(1)/place.def LANE_LEF=$$(LANE_VIEWS_DIR)/ffe_lane.lef \
	    PICTURE=build/$(1)/place.png WIDTH=900 \
	    taskset -c $$(CPUS) openroad -no_init -no_splash -exit flow/demod_chip/picture.tcl > build/$(1)/logs/picture.log 2>&1
	convert build/$(1)/place.png -colors 64 PNG8:build/$(1)/place_small.png

# The same picture of the routed chip, wires hidden
$(1)-final-picture: $(1)-final
	QT_QPA_PLATFORM=offscreen DEF=build/$(1)/final.def LANE_LEF=$$(LANE_VIEWS_DIR)/ffe_lane.lef \
	    PICTURE=build/$(1)/final.png WIDTH=900 \
	    taskset -c $$(CPUS) openroad -no_init -no_splash -exit flow/demod_chip/picture.tcl > build/$(1)/logs/final_picture.log 2>&1
	convert build/$(1)/final.png -colors 64 PNG8:build/$(1)/final_small.png

# The chip's clocks after the tree, one corner a session
$(1)-clocks: $(1)-cts
	$$(call keyed,$(1),clocks,build/$(1)/reports/clocks_fast.figures,build/$(1)/cts.key $$(LIBRARY) $$(sort flow/$(1)/setup.tcl flow/demod_chip/setup.tcl) flow/demod_chip/clocks.tcl flow/demod_chip/adc_clock.tcl $$(wildcard constraints/demod_chip/*.sdc) $$(LAYOUT_HOOK) $$(LEVEL_INPUTS_$(1)),$$(foreach corner,slow fast,env CORNER=$$(corner) $$(call layout_command,$(1),clocks) &&) true)

$(1)-floorplan: ffe_lane-views
$(1)-route: $(1)-clocks
$(1)-final: build/adc/demod_adc.gds build/ffe_lane/final_filled.gds

# The chip's constraints on its layout after the clock tree
.PHONY: early-$(1)
early-$(1): $(1)-clocks $$(ANALOG_PAD_LIB)
	signoff run signoff/$(1).toml --early build/$(1)/cts.def
endef
$(foreach chip,$(CHIPS),$(eval $(call chip_rules,$(chip))))

# Lane views for the chip
# The chip places the lane from its abstract and times it from its Liberty,
# one file a corner, taken from the routed lane with its clock tree.
LANE_VIEWS_DIR := build/demod_chip/lane
LANE_VIEWS_SOURCE := eco
.PHONY: ffe_lane-views
ffe_lane-views: ffe_lane-$(LANE_VIEWS_SOURCE)
	@mkdir -p $(LANE_VIEWS_DIR)
	sed '/^set_driving_cell/d' constraints/ffe_lane/func.sdc > $(LANE_VIEWS_DIR)/func.sdc
	$(call keyed,ffe_lane,views,$(LANE_VIEWS_DIR)/ffe_lane.lef,build/ffe_lane/$(LANE_VIEWS_SOURCE).key $(LANE_VIEWS_DIR)/func.sdc $(LIBRARY) flow/ffe_lane/setup.tcl flow/ffe_lane/views.tcl,$(foreach corner,slow typical fast,$(call views_command,$(corner),$(LANE_VIEWS_SOURCE)) &&) true)

# Short names for the lane
.PHONY: synth floorplan pdn place equiv
synth floorplan pdn place equiv: %: ffe_lane-%

# Picture of the placed lane, in 64 colours to keep it small
.PHONY: ffe_lane-picture
ffe_lane-picture: ffe_lane-place
	QT_QPA_PLATFORM=offscreen DEF=build/ffe_lane/place.def PICTURE=build/ffe_lane/place.png \
	    taskset -c $(CPUS) openroad -no_init -no_splash -exit flow/common/picture.tcl > build/ffe_lane/logs/picture.log 2>&1
	convert build/ffe_lane/place.png -colors 64 PNG8:build/ffe_lane/place_small.png

# Checks
.PHONY: check-floorplan check-floorplan-flipped check-chip-floorplan check-chip-floorplan-flipped
.PHONY: check-chip-floorplan-turned early-ffe_lane function-ffe_lane function-demod_chip function-demod_chip_2l
.PHONY: check-designs
check-floorplan: ffe_lane-place
	python3 scripts/check_floorplan.py build/ffe_lane/place.def

# The check must see a tap SRAM turned the wrong way
check-floorplan-flipped: ffe_lane-place
	@mkdir -p build/ci
	python3 tests/cases/flip_sram.py build/ffe_lane/place.def build/ci/ffe_lane_flipped.def
	! python3 scripts/check_floorplan.py build/ci/ffe_lane_flipped.def > build/ci/flipped.txt
	grep '^FAIL .*sram_orientation' build/ci/flipped.txt

# The chip after its clock tree: floorplan, pads, macros, layers and chains
CHIP_FLOORPLAN = python3 scripts/check_chip_floorplan.py --lanes $(words $(LANE_INSTANCES_$(CHIP)))
check-chip-floorplan: $(CHIP)-clocks
	$(CHIP_FLOORPLAN) build/$(CHIP)/cts.def

# The check must see an SRAM turned upside down
check-chip-floorplan-flipped: $(CHIP)-clocks
	@mkdir -p build/ci
	sed -E '0,/(RM_IHPSG13_2P_256x32_c2_bm_bist \+ FIXED \( [0-9]+ [0-9]+ \)) N ;/s//\1 S ;/' \
	    build/$(CHIP)/cts.def > build/ci/$(CHIP)_flipped.def
	! $(CHIP_FLOORPLAN) build/ci/$(CHIP)_flipped.def > build/ci/$(CHIP)_flipped.txt
	grep '^FAIL .*floorplan.macros' build/ci/$(CHIP)_flipped.txt

# The check must see the last lane turned the wrong way: the lane alone of
# the one-lane chip upside down, the derivative's east lane as the west one
check-chip-floorplan-turned: $(CHIP)-clocks
	@mkdir -p build/ci
	sed -E 's/^(    - $(subst .,\.,$(lastword $(LANE_INSTANCES_$(CHIP)))) ffe_lane \+ FIXED \( [0-9]+ [0-9]+ \)) (N|FS|S|FN) ;/\1 $(if $(filter 1,$(words $(LANE_INSTANCES_$(CHIP)))),S,FS) ;/' \
	    build/$(CHIP)/cts.def > build/ci/$(CHIP)_turned.def
	! cmp -s build/$(CHIP)/cts.def build/ci/$(CHIP)_turned.def
	! $(CHIP_FLOORPLAN) build/ci/$(CHIP)_turned.def > build/ci/$(CHIP)_turned.txt
	grep '^FAIL .*floorplan.macros.*$(lastword $(LANE_INSTANCES_$(CHIP))) turned' build/ci/$(CHIP)_turned.txt

# Pads and analog nets of the routed chip
# The pad list is checked against the specification's pad sides and counts,
# and its table against the chip's committed list, which doc-pads rewrites.
# The derivative keeps the released chip's pads, sides and order, at its own
# positions.
CHIP_DEF ?= build/$(CHIP)/final.def
PADS_DOC_demod_chip := doc/pads.rst
PADS_DOC_demod_chip_2l := doc/pads_2l.rst
.PHONY: pad-list pad-list-swapped doc-pads analog-nets analog-nets-joined analog-nets-stray
pad-list:
	python3 scripts/pad_list.py $(CHIP_DEF) --out build/$(CHIP)/reports/pads.rst --committed $(PADS_DOC_$(call chip_top,$(CHIP))) \
	    $(if $(filter-out demod_chip,$(call chip_top,$(CHIP))),--order-of $(PADS_DOC_demod_chip))

doc-pads:
	python3 scripts/pad_list.py $(CHIP_DEF) --out $(PADS_DOC_$(CHIP)) \
	    $(if $(filter-out demod_chip,$(CHIP)),--command "make doc-pads CHIP=$(CHIP)")

# The check must see a scan pad and the reset pad in each other's places
pad-list-swapped:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/swap_pads.py $(CHIP_DEF) $(CHECKS_DIR)/pads_swapped.def u_pad_scan_in_0 u_pad_rst_n
	! python3 scripts/pad_list.py $(CHECKS_DIR)/pads_swapped.def > $(CHECKS_DIR)/pads_swapped.txt
	grep '^FAIL .*scan_in\[0\] is pad .* of the north side, not west' $(CHECKS_DIR)/pads_swapped.txt

# The check must see two scan pads of one side in each other's places
.PHONY: pad-list-reordered
pad-list-reordered:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/swap_pads.py $(CHIP_DEF) $(CHECKS_DIR)/pads_reordered.def u_pad_scan_in_0 u_pad_scan_in_1
	! python3 scripts/pad_list.py $(CHECKS_DIR)/pads_reordered.def --order-of $(PADS_DOC_demod_chip) \
	    > $(CHECKS_DIR)/pads_reordered.txt
	grep '^FAIL .*of the west side is u_pad_scan_in_1 (scan_in\[1\]), where' $(CHECKS_DIR)/pads_reordered.txt

analog-nets:
	python3 scripts/check_analog_nets.py $(CHIP_DEF)

# The check must see a digital pin on AVDD, and an AVSS wire that runs on
# past the ADC
analog-nets-joined analog-nets-stray: analog-nets-%:
	@mkdir -p $(CHECKS_DIR)
	python3 tests/cases/tamper_analog_net.py $(CHIP_DEF) $(CHECKS_DIR)/analog_$*.def $(if $(filter joined,$*),'avdd[0]' join,'avss[1]' stray)
	! python3 scripts/check_analog_nets.py $(CHECKS_DIR)/analog_$*.def > $(CHECKS_DIR)/analog_$*.txt
	grep '^FAIL .*$(if $(filter joined,$*),avdd\[0\]: also joins,avss\[1\]: wire .* leaves the run)' $(CHECKS_DIR)/analog_$*.txt

early-ffe_lane: ffe_lane-place
	signoff run signoff/ffe_lane.toml --early build/ffe_lane/place.def

# Front-end unit bench: every case, the pull-in range's two edges included
.PHONY: unit-frontend unit-timing-range unit-timing-range-beyond
unit-frontend:
	taskset -c $(CPUS) python3 tb/unit/fe_chain.py run all build/fe/run

unit-timing-range:
	taskset -c $(CPUS) python3 tb/unit/fe_chain.py run range_pos,range_neg build/fe/range

# Both channels at 5.70 Msym/s: the matched filter never takes an input during a run
.PHONY: unit-top-rate
unit-top-rate:
	taskset -c $(CPUS) python3 tb/unit/fe_chain.py run top_rate build/fe/top_rate

# The top of the symbol-rate range at both edges of the pull-in range, three
# starts each way, and the same starts at 5.70 Msym/s, above the top, where
# the range check must fail
.PHONY: unit-top-range unit-top-range-above
TOP_RANGE_CASES := top_pos_1 top_pos_2 top_pos_3 top_neg_1 top_neg_2 top_neg_3
comma := ,
list = $(subst $(eval) ,$(comma),$(strip $(1)))
unit-top-range:
	taskset -c $(CPUS) python3 tb/unit/fe_chain.py run $(call list,$(TOP_RANGE_CASES)) build/fe/top_range

unit-top-range-above:
	@mkdir -p build/fe/above_top
	! taskset -c $(CPUS) python3 tb/unit/fe_chain.py run $(call list,$(addprefix above_,$(TOP_RANGE_CASES))) \
	    build/fe/above_top > build/fe/above_top/result.txt 2>&1
	grep '^  channel . timing lock: .*FAIL' build/fe/above_top/result.txt

# Timing lock at both edges of the pull-in range across the symbol-rate range, eight
# starts each way per rate, each rate in its own folder; not a sign-off or CI check.
# The table gives per rate the channels whose lock came late or whose MER fell short.
SWEEP_RATES := 2.150 3.000 4.000 4.500 5.000 5.360 5.600
SWEEP_STARTS := 1 2 3 4 5 6 7 8
.PHONY: unit-rate-sweep
unit-rate-sweep: $(addprefix build/fe/sweep_,$(addsuffix .txt,$(SWEEP_RATES)))
	@for rate in $(SWEEP_RATES); do \
	    file=build/fe/sweep_$$rate.txt; \
	    echo "$$rate Msym/s: $$(grep -c ' timing lock: .*ok' $$file) locks in time," \
	         "$$(grep -c ' timing lock: .*FAIL' $$file) late (latest at cycle" \
	         "$$(grep -o 'first at cycle [0-9]*' $$file | awk '{print $$4}' | sort -n | tail -1))," \
	         "$$(grep -c 'Msym/s out, FAIL' $$file) short of the MER or level limits"; \
	done
build/fe/sweep_%.txt: tb/unit/fe_chain.py tb/unit/fe_chain_tb.sv $(wildcard rtl/*.sv)
	@mkdir -p build/fe
	-taskset -c $(CPUS) python3 tb/unit/fe_chain.py run \
	    $(call list,$(foreach sign,pos neg,$(foreach start,$(SWEEP_STARTS),edge_$*_$(sign)_$(start)))) \
	    build/fe/sweep_$* > $@ 2>&1

# The range check must fail on both channels at ten times the range
unit-timing-range-beyond:
	@mkdir -p build/fe/beyond
	! taskset -c $(CPUS) python3 tb/unit/fe_chain.py run range_beyond build/fe/beyond > build/fe/beyond/result.txt 2>&1
	test $$(grep -c '^  channel . timing lock: .*FAIL' build/fe/beyond/result.txt) -eq 2

# Coverage and mutants join a level's checks once its bench passes, as every
# level's do. The chip's mutants take about 14 minutes on three threads.
FUNCTION_CHECKS_ffe_lane := lock,design,bench,coverage,mutants
FUNCTION_CHECKS_demod_chip := lock,design,bench,coverage,mutants
FUNCTION_CHECKS_demod_chip_2l := lock,design,bench,coverage,mutants

function-demod_chip function-demod_chip_2l: $(ANALOG_PAD_LIB)
function-ffe_lane function-demod_chip function-demod_chip_2l: function-%:
	signoff run signoff/$*.toml --only $(FUNCTION_CHECKS_$*) --out build/signoff/$*.function

check-designs:
	python3 scripts/check_design_files.py $(DESIGNS)/ffe_lane.json
	python3 scripts/check_design_files.py $(DESIGNS)/demod_chip.json --all-rtl
	python3 scripts/check_design_files.py $(DESIGNS)/demod_chip_2l.json --all-rtl
	cmp <(python3 -c 'import json; print(json.load(open("$(DESIGNS)/demod_chip.json"))["files"])') \
	    <(python3 -c 'import json; print(json.load(open("$(DESIGNS)/demod_chip_2l.json"))["files"])')

# Puts every RTL file into the chip's design file, in dependency order
.PHONY: designs
designs:
	python3 scripts/check_design_files.py $(DESIGNS)/demod_chip.json --all-rtl --write

# The chip's decoded words against the trellis reference, run on the decoder's
# own input in every bench run; it also fails on stale reference words of the
# bench, which decoder-reference rewrites. CHIP=demod_chip_2l, or the -2l
# targets, take the derivative and its own words (tests/cases_revb_2l/decoded).
.PHONY: decoder-check decoder-check-flipped decoder-reference decoder-check-2l decoder-reference-2l
decoder-check decoder-reference: decoder-%:
	taskset -c $(CPUS) python3 scripts/decoder_check.py --chip $(CHIP) --jobs $(THREADS) $(if $(filter reference,$*),--write)

decoder-check-2l decoder-reference-2l: decoder-%-2l:
	$(MAKE) --no-print-directory decoder-$* CHIP=demod_chip_2l

# The check must fail on a record with one word flipped
decoder-check-flipped:
	@mkdir -p build/decoder
	! taskset -c $(CPUS) python3 scripts/decoder_check.py --chip $(CHIP) --jobs $(THREADS) --flip qam64 > build/decoder/flipped.txt
	grep '^FAIL decoder check: qam64 channel a' build/decoder/flipped.txt

# Equalizer sums of qam64 from zeros and from random values, seed 7. A known
# miss: the gated-clock flops keep their random values through a clear that
# starts low in the two-state simulator (doc/decoder.rst)
.PHONY: decoder-random-start
decoder-random-start:
	taskset -c $(CPUS) python3 scripts/decoder_check.py --jobs $(THREADS) --random-start 7 qam64

# Every run from random values, seeds 1 to 3, in a build that gives the
# datapath clear its falling edge at time zero, as the silicon clears on the
# level: each word is held to the trellis reference on the run's own record
.PHONY: decoder-random-start-edge decoder-random-start-edge-flipped
decoder-random-start-edge:
	taskset -c $(CPUS) python3 scripts/decoder_check.py --chip $(CHIP) --jobs $(THREADS) --random-edge 1,2,3

# Blind acquisition from random starts (seeds 1 and 2) with the record started
# 0 to 15 codes in, which moves the signal against the chip's start. Not part
# of sign-off: the one-lane chip misses in some of the 32 runs (README)
.PHONY: blind-offsets
blind-offsets:
	taskset -c $(CPUS) python3 scripts/decoder_check.py --chip $(CHIP) --jobs $(THREADS) --random-edge 1,2 --offsets 16 blind

# The same check must fail on a record with one word flipped
decoder-random-start-edge-flipped:
	@mkdir -p build/decoder
	! taskset -c $(CPUS) python3 scripts/decoder_check.py --chip $(CHIP) --jobs $(THREADS) --random-edge 1 --flip qam64 > build/decoder/edge_flipped.txt
	grep '^FAIL edge check: qam64 seed 1 channel a' build/decoder/edge_flipped.txt

# Blind acquisition of 256-QAM with a symbol-rate offset on the derivative,
# from a case that the model writes into the build folder
.PHONY: blind-start-2l
blind-start-2l:
	taskset -c $(CPUS) python3 scripts/blind_start_check.py --jobs $(THREADS) build/blind_start_2l

# Blind 256-QAM starts with rate and carrier offsets on both chips (not a sign-off
# check), and the same runs cut short before any lock, which must fail
.PHONY: blind-starts blind-starts-short
blind-starts:
	taskset -c $(CPUS) python3 scripts/blind_starts.py --jobs $(THREADS) build/blind_starts
blind-starts-short:
	! taskset -c $(CPUS) python3 scripts/blind_starts.py --jobs $(THREADS) --cycles 20000 build/blind_starts

# Starts with rate and carrier offsets on the chip CHIP, from kept taps and blind at the
# top of the symbol-rate range (scripts/offset_starts.py), and the same starts cut to
# 20,000 ADC samples, shorter than the locks need, which must fail
.PHONY: kept-starts top-starts kept-starts-short top-starts-short
kept-starts top-starts: %-starts:
	taskset -c $(CPUS) python3 scripts/offset_starts.py $* --jobs $(THREADS) --chips $(CHIP) build/offset_starts/$(CHIP)
kept-starts-short top-starts-short: %-starts-short:
	! taskset -c $(CPUS) python3 scripts/offset_starts.py $* --jobs $(THREADS) --chips $(CHIP) --samples 20000 \
	    build/offset_starts/$(CHIP)

# Starts by the hundred on the chip CHIP, every word held to the sent ones
# (scripts/start_sets.py): 120 blind starts at both ends of the symbol-rate range
# and both edges of the pull-in range, 100 blind starts at 5.60 Msym/s with the
# symbol timing stepped over a symbol, 120 bring-ups from read-back taps, and
# 120 more at 5.45 Msym/s within 50 ppm. The same starts cut to 20,000 ADC
# samples must fail.
.PHONY: edge-starts phase-starts readback-starts nearby-starts edge-starts-short phase-starts-short \
	readback-starts-short nearby-starts-short
set_kind = $(patsubst edge,edges,$(patsubst phase,phases,$(1)))
edge-starts phase-starts readback-starts nearby-starts: %-starts:
	taskset -c $(CPUS) python3 scripts/start_sets.py $(call set_kind,$*) --jobs $(THREADS) --chips $(CHIP) \
	    build/start_sets
edge-starts-short phase-starts-short readback-starts-short nearby-starts-short: %-starts-short:
	! taskset -c $(CPUS) python3 scripts/start_sets.py $(call set_kind,$*) --jobs $(THREADS) --chips $(CHIP) \
	    --starts 8 --samples 20000 build/start_sets

# Bring-ups from read-back taps with the host's wait of 30,000 cycles between
# the blind locks and the tap reads (scripts/start_sets.py): those of the six
# reported cases that belong to the chip CHIP, and 1,000 random bring-ups (not
# a CI step: about half an hour a chip on eight cores, with its cases). Both locks
# must hold through the tap reads, and every word with lock high must be a
# sent one.
.PHONY: bringup-cases bringup-starts
bringup-cases:
	taskset -c $(CPUS) python3 scripts/start_sets.py cases --jobs $(THREADS) --chips $(CHIP) build/start_sets
bringup-starts:
	taskset -c $(CPUS) python3 scripts/start_sets.py bringups --jobs $(THREADS) --chips $(CHIP) build/start_sets

# Timing lock from every start phase: the unit bench's edge starts at 5.00 and
# 5.60 Msym/s with the symbol timing stepped over 40 points of a symbol
.PHONY: unit-phase-sweep
PHASE_CASES := $(foreach rate,5.000 5.600,$(foreach sign,pos neg,$(foreach k,$(shell seq 0 100 3900),phase_$(rate)_$(sign)_$(k))))
unit-phase-sweep:
	FE_JOBS=$(THREADS) taskset -c $(CPUS) python3 tb/unit/fe_chain.py run $(call list,$(PHASE_CASES)) build/fe/phase_sweep

# The detector's unstable point: both channels without rate offset at a quarter of
# the proportional gain, the symbol timing at 20 points of a symbol, so that a
# start near that point stays there unless the loop leaves it
.PHONY: unit-unstable-point
WEAK_CASES := $(foreach k,$(shell seq 0 200 3800),weak_$(k))
unit-unstable-point:
	FE_JOBS=$(THREADS) taskset -c $(CPUS) python3 tb/unit/fe_chain.py run $(call list,$(WEAK_CASES)) build/fe/unstable_point

include scripts/figures.mk
include flow/finish.mk
include flow/handoff.mk
include scripts/interface.mk
include tools/unit.mk
include tb/unit/dec_code.mk
include model/cases.mk

# Directed test of the false trellis sync (design review DR-23 and DR-24): tcm_sync and both
# lock detectors, driven so that on a settled signal a search window passes at a wrong group
# phase (tb/unit/dec_false_sync_tb.sv). Lock must never rise at a wrong phase and must come
# within one long window and one lock window of the sync, and the confirmed flag must clear on
# a loop clear and a loss of sync. The log is in build/false_sync/sim.log.
FALSE_SYNC_OUT := build/false_sync
FALSE_SYNC_LINES := '^(case |FALSE|LATE|NO |UNCONFIRMED|CONFIRMED|EARLY|CLEAR|BENCH)|lock at|confirmed flag|loop clear:'

.PHONY: unit-false-sync unit-false-sync-unconfirmed
unit-false-sync:
	@mkdir -p $(FALSE_SYNC_OUT)
	$(UNIT_LINT) --top-module dec_false_sync_tb -f tb/unit/dec_false_sync.f
	$(FALSE_SYNC_SIM) -f tb/unit/dec_false_sync.f > $(FALSE_SYNC_OUT)/sim.log 2>&1
	grep -E $(FALSE_SYNC_LINES) $(FALSE_SYNC_OUT)/sim.log
	grep -q '^BENCH PASS$$' $(FALSE_SYNC_OUT)/sim.log

# The same bench must fail with the lock detectors' confirmation input tied high: lock rises
# at the wrong phase on both channels
unit-false-sync-unconfirmed:
	@mkdir -p $(FALSE_SYNC_OUT)/unconfirmed
	$(FALSE_SYNC_SIM) $(call sim_define,UNCONFIRMED_LOCK) -f tb/unit/dec_false_sync.f > $(FALSE_SYNC_OUT)/unconfirmed/sim.log 2>&1
	grep '^BENCH FAIL' $(FALSE_SYNC_OUT)/unconfirmed/sim.log
	test $$(grep -c '^FALSE LOCK: channel [AB] lock rose at .* with the sync at a wrong group phase' \
	    $(FALSE_SYNC_OUT)/unconfirmed/sim.log) -eq 2

# Sign-off
# Every level from its sources to GDS, then the sign-off command on each
# level, the lane first and the chips one after the other, and the project's
# own checks on each routed chip. Every step runs whatever the ones before it
# gave, and the target fails if any of them failed. A whole run of a chip
# takes hours, most of it in DRC, and peaks near 38 GB, so no two run at once.
SIGNOFF_OUT := build/signoff
SIGNOFF_ARGS ?=
# The seal ring and fill read the routed layout, so a second make builds them
SIGNOFF_LAYOUTS := ffe_lane-final $(foreach chip,$(CHIPS),$(chip)-final)
SIGNOFF_VIEWS := $(foreach chip,$(CHIPS),$(chip)-gds) $(ANALOG_PAD_LIB)
# Each step runs with CHIP set to every chip in turn.
SIGNOFF_CHECKS := wide-spacing scan-shift reset-x figures fill-timing pad-list analog-nets check-handoff decoder-check decoder-check-flipped \
	decoder-random-start-edge decoder-random-start-edge-flipped kept-starts kept-starts-short top-starts top-starts-short \
	edge-starts edge-starts-short phase-starts phase-starts-short readback-starts readback-starts-short \
	nearby-starts nearby-starts-short bringup-cases bringup-starts
.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory $(SIGNOFF_LAYOUTS) && $(MAKE) --no-print-directory $(SIGNOFF_VIEWS) || failed=1; \
	for level in $(LEVELS); do \
	    signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(SIGNOFF_OUT)/$$level || failed=1; \
	done; \
	for chip in $(CHIPS); do \
	    for step in $(SIGNOFF_CHECKS); do \
	        echo "== $$step CHIP=$$chip"; \
	        $(MAKE) --no-print-directory $$step CHIP=$$chip || { failed=1; echo "== $$step CHIP=$$chip FAILED"; }; \
	    done; \
	done; \
	[ $$failed -eq 0 ]

# CI
# Every step runs, each in its own make, and the run fails if any of them
# does. A step given as TARGET,CHIP=NAME runs TARGET on that chip.
CI_STEPS := check-designs check-adc-views adc-gds function-ffe_lane function-demod_chip function-demod_chip_2l \
	decoder-check-2l ffe_lane-place ffe_lane-equiv \
	early-ffe_lane check-floorplan check-floorplan-flipped demod_chip-clocks early-demod_chip \
	check-chip-floorplan check-chip-floorplan-flipped check-chip-floorplan-turned \
	demod_chip_2l-clocks early-demod_chip_2l check-chip-floorplan,CHIP=demod_chip_2l \
	check-chip-floorplan-flipped,CHIP=demod_chip_2l check-chip-floorplan-turned,CHIP=demod_chip_2l \
	unit-timing-range unit-timing-range-beyond unit-top-rate unit-top-range unit-top-range-above blind-start-2l \
	kept-starts,CHIP=demod_chip_2l kept-starts-short,CHIP=demod_chip_2l top-starts,CHIP=demod_chip_2l \
	top-starts-short,CHIP=demod_chip_2l unit-phase-sweep unit-unstable-point edge-starts,CHIP=demod_chip_2l \
	phase-starts,CHIP=demod_chip_2l readback-starts,CHIP=demod_chip_2l readback-starts-short,CHIP=demod_chip_2l \
	nearby-starts,CHIP=demod_chip_2l nearby-starts-short,CHIP=demod_chip_2l bringup-cases,CHIP=demod_chip_2l \
	unit-false-sync unit-false-sync-unconfirmed unit-tcm-code unit-tcm-code-altered \
	check-cases check-cases-altered check-cases-altered-rev-b wide-spacing-altered
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $${step//,/ }; then passed=$$((passed + 1)); echo "== $$step passed"; \
	    else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: help
help:
	@echo "make ffe_lane-STAGE | CHIP-STAGE         STAGE: synth floorplan pdn place cts route final"
	@echo "                                        CHIP: demod_chip, or the two-lane demod_chip_2l"
	@echo "make ffe_lane-views                     the lane's abstract and timing views for the chip"
	@echo "make CHIP-clocks                        the chip's words, ADC clock and clock spread after the tree, by corner"
	@echo "make ffe_lane-equiv                     placed netlist against the RTL"
	@echo "make check-floorplan check-chip-floorplan early-ffe_lane early-CHIP function-ffe_lane function-demod_chip"
	@echo "make CHECK CHIP=demod_chip_2l           any of the chip's own checks below on the derivative (default demod_chip)"
	@echo "make function-demod_chip_2l             the two-lane derivative's bench, coverage and mutants"
	@echo "make check-adc-views                    committed ADC views against their generator"
	@echo "make unit-frontend                      the front end's unit bench, every case"
	@echo "make unit-timing-range                  timing lock at both edges of the pull-in range"
	@echo "make unit-top-range unit-top-range-above  the same at the top of the symbol-rate range, and above it (must fail)"
	@echo "make unit-rate-sweep                    the same across the symbol-rate range (not a check)"
	@echo "make kept-starts top-starts             starts from kept taps, and blind at the top of the range, on CHIP"
	@echo "make edge-starts phase-starts readback-starts nearby-starts"
	@echo "                                        starts by the hundred, blind and from read-back taps, on CHIP"
	@echo "make bringup-cases bringup-starts        bring-ups from read-back taps with the host's wait: the six cases, and 1,000 on CHIP"
	@echo "make unit-phase-sweep                   timing lock from 40 start phases at both edges and rates"
	@echo "make unit-unstable-point                timing lock from 20 start phases at a quarter of the loop gain"
	@echo "make unit-tcm-code unit-tcm-code-altered  the decoder gives back the words of the J.83 Annex B encoder, and its bad input"
	@echo "make ffe_lane-picture demod_chip-picture  layout pictures"
	@echo "make adc-gds                            the ADC macro's GDS abstract"
	@echo "make CHIP-gds                           the chip's GDS with seal ring and fill, for sign-off"
	@echo "make wide-spacing wide-spacing-altered  TopMetal2 space beside wide lines on CHIP's GDS, and its bad input"
	@echo "make ci                                 the CI steps, as .ci/run calls them"
	@echo "make signoff                            every level to GDS, sign-off on each and the own checks on both chips"
	@echo "make signoff SIGNOFF_ARGS=--record      the same, writing sign-off's figures to runs/signoff.csv"
	@echo "make scan-shift reset-x                 scan shift and four-state reset simulations of the routed chip"
	@echo "make pad-list analog-nets               the routed chip's pads by side and its ADC analog nets"
	@echo "make doc-pads                           rewrite the chip's pad list (doc/pads.rst, doc/pads_2l.rst)"
	@echo "make handoff                            the hand-off views of the lane and both chips in build/handoff, with a manifest"
	@echo "make timing-model-check                 the chip's timing model against the timer at its ports, for its hand-off folder"
	@echo "make check-handoff check-handoff-broken the chip's timing model against the timer at its ports"
	@echo "make interface-timing                   the interface timing tables of doc/interface_timing.rst"
	@echo "make decoder-check decoder-check-flipped  decoded words against the trellis reference, and its bad input"
	@echo "make decoder-random-start                equalizer sums of qam64 from zeros and from random values (known miss)"
	@echo "make decoder-random-start-edge          words of every run from three random starts, the clear given its edge"
	@echo "make decoder-random-start-edge-flipped  the same with one word flipped, which must fail"
	@echo "make blind-offsets                      blind runs from random starts at 16 record offsets (CHIP=)"
	@echo "make decoder-reference                  rewrite the chip bench's reference words (tests/cases_revb/decoded)"
	@echo "make decoder-check-2l decoder-reference-2l  the same for the two-lane derivative (tests/cases_revb_2l/decoded)"
	@echo "make blind-start-2l                      blind 256-QAM with a rate offset on the derivative, a case of its own"
	@echo "make blind-starts blind-starts-short     five blind 256-QAM starts on both chips, and the same cut short"
	@echo "make unit-false-sync unit-false-sync-unconfirmed  the directed false-sync test, and its bad input"
