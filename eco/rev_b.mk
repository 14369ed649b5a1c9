# Revision B (release 1.2): the released levels' files with the patches of
# eco/rev_b applied, in a copy under build/rev_b. The released files are never
# edited, so make still rebuilds the released levels as they were signed off.
REV_B := build/rev_b
REV_B_PATCHES := $(sort $(wildcard eco/rev_b/*.patch))
REV_B_COPIED := rtl tb constraints
REV_B_INPUTS := $(sort $(shell find $(REV_B_COPIED) -type f))

# The copy is redone when a released file or a patch changes
.PHONY: rev-b-sources
rev-b-sources:
	$(call keyed,rev_b,sources,$(REV_B)/rtl/revision_ties.sv,$(REV_B_INPUTS) $(REV_B_PATCHES),\
	    rm -rf $(addprefix $(REV_B)/,$(REV_B_COPIED)) && mkdir -p $(REV_B) && cp -r $(REV_B_COPIED) $(REV_B)/ && \
	    for patch in $(REV_B_PATCHES); do echo "applying $$patch" && patch -p1 -d $(REV_B) < $$patch || exit 1; done)

# Revision-B levels
# Each starts from its released level's routed database and keeps its top
# cell's name. The chips' synthesis reads the patched RTL and constraints, and
# its netlist is the reference for the changed cones and for equivalence. The
# lane's function is unchanged, so its netlist stays the released one.
REV_B_CHIPS := demod_chip_eco1 demod_chip_2l_eco1
REV_B_LEVELS := ffe_lane_eco1 $(REV_B_CHIPS)
rev_b_base = $(patsubst %_eco1,%,$(1))
$(foreach level,$(REV_B_CHIPS),$(eval \
    SYNTH_LIBS_$(level) := $(SYNTH_LIBS_demod_chip))$(eval \
    DONT_USE_$(level) := $(DONT_USE_demod_chip))$(eval \
    BLACKBOXES_$(level) := $(BLACKBOXES_demod_chip))$(eval \
    LIBRARY_FILES_$(level) := $(LIBRARY_FILES_demod_chip))$(eval \
    SDC_DIR_$(level) := $(REV_B)/constraints/demod_chip))
DEFINES_demod_chip_2l_eco1 := $(DEFINES_demod_chip_2l)

define rev_b_chip_rules
.PHONY: $(1)-synth
$(1)-synth: rev-b-sources $(LIBRARY_FILES_$(1))
	$$(call keyed,$(1),synth,build/$(1)/synth.v,$$(call rtl_files,$(1)) $(DESIGNS)/$(1).json $(REV_B)/constraints/demod_chip/func.sdc $(TOOL_FILES) $(REV_B_TOOL_FILES) $(SYNTH_INPUTS_demod_chip),$$(call rev_b_synth_command,$(1),$(call rev_b_base,$(1))))
endef
$(foreach level,$(REV_B_CHIPS),$(eval $(call rev_b_chip_rules,$(level))))

# The ECO stage on the released routed database, and the level's files for
# sign-off
REV_B_FLOW := $(sort $(wildcard flow/rev_b/*.tcl))
REV_B_PATCH_INPUTS := scripts/eco_patch.py $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
REV_B_LEFS := $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef $(PLATFORM)/lef/bondpad_70x70.lef \
	$(KIT)/sg13g2_sram/lef/$(SRAM).lef views/adc/demod_adc.lef
rev_b_stage_inputs = $(LIBRARY) $(REV_B_FLOW) $(REV_B_TOOL_FILES) $(LAYOUT_HOOK) flow/$(1)/setup.tcl \
	$(sort flow/$(call rev_b_base,$(1))/setup.tcl $(call flow_dir,$(call rev_b_base,$(1)))/setup.tcl) $(LEVEL_INPUTS_$(call rev_b_base,$(1)))

.PHONY: $(foreach level,$(REV_B_LEVELS),$(level)-eco $(level)-shift $(level)-final)
ffe_lane_eco1-eco: ffe_lane-final
	$(call keyed,ffe_lane_eco1,eco,build/ffe_lane_eco1/eco.odb,build/ffe_lane/final.key $(call rev_b_stage_inputs,ffe_lane_eco1) \
	    $(wildcard constraints/ffe_lane/*.sdc),$(call rev_b_layout_command,ffe_lane_eco1,eco))

ffe_lane_eco1-shift: ffe_lane_eco1-eco
	$(call keyed,ffe_lane_eco1,shift,build/ffe_lane_eco1/shift.odb,build/ffe_lane_eco1/eco.key $(call rev_b_stage_inputs,ffe_lane_eco1),\
	    $(call rev_b_layout_command,ffe_lane_eco1,shift))

ffe_lane_eco1-final: ffe_lane_eco1-shift
	$(call keyed,ffe_lane_eco1,final,build/ffe_lane_eco1/final.odb,build/ffe_lane_eco1/shift.key $(call rev_b_stage_inputs,ffe_lane_eco1),\
	    $(call rev_b_layout_command,ffe_lane_eco1,final))

# Each chip's copy of the revision-B lane's views
$(foreach chip,$(REV_B_CHIPS),$(eval $(chip)-lane: ffe_lane_eco1-shift))
.PHONY: $(foreach chip,$(REV_B_CHIPS),$(chip)-lane)
$(foreach chip,$(REV_B_CHIPS),$(chip)-lane): %-lane:
	@mkdir -p build/$*/lane
	sed '/^set_driving_cell/d' constraints/ffe_lane/func.sdc > build/$*/lane/func.sdc
	$(call keyed,$*,lane,build/$*/lane/ffe_lane.lef,build/ffe_lane_eco1/shift.key build/$*/lane/func.sdc $(call rev_b_stage_inputs,ffe_lane_eco1) flow/ffe_lane/views.tcl,\
	    $(foreach corner,slow typical fast,$(call rev_b_views_command,$(corner),$*) &&) true)

# The changed cones against the released chip's routed netlist
define rev_b_chip_layout_rules
$(1)-patch: $(1)-synth $(call rev_b_base,$(1))-final
	$$(call keyed,$(1),patch,build/$(1)/eco_patch.tcl,build/$(1)/synth.key build/$(call rev_b_base,$(1))/final.key $(REV_B_PATCH_INPUTS) $(REV_B_LEFS) build/demod_chip/lane/ffe_lane.lef,\
	    python3 scripts/eco_patch.py --routed build/$(call rev_b_base,$(1))/final.v --target build/$(1)/synth.v \
	    --lef $(REV_B_LEFS) build/demod_chip/lane/ffe_lane.lef --liberty $(PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --ignore "u_core.*u_ffe*/scan_in" "u_pad_scan_out_*/c2p" --force "u_core.u_spi.rd_hold[[][0-3]]*/D" \
	    --keep "u_core.u_regs.u_rev.*" --tcl build/$(1)/eco_patch.tcl --report build/$(1)/reports/eco_patch.txt)
$(1)-eco: $(1)-patch $(1)-lane
	$$(call keyed,$(1),eco,build/$(1)/eco.odb,build/$(1)/patch.key build/$(1)/lane.key build/$(call rev_b_base,$(1))/final.key \
	    $$(call rev_b_stage_inputs,$(1)) $(REV_B)/constraints/demod_chip/func.sdc,$$(call rev_b_layout_command,$(1),eco))
$(1)-shift: $(1)-eco
	$$(call keyed,$(1),shift,build/$(1)/shift.odb,build/$(1)/eco.key $$(call rev_b_stage_inputs,$(1)) $(REV_B)/constraints/demod_chip/shift.sdc,\
	    $$(call rev_b_layout_command,$(1),shift))
$(1)-final: $(1)-shift build/adc/demod_adc.gds build/ffe_lane_eco1/final_filled.gds
	$$(call keyed,$(1),final,build/$(1)/final.odb,build/$(1)/shift.key build/adc/demod_adc.gds build/ffe_lane_eco1/final_filled.gds \
	    $$(call rev_b_stage_inputs,$(1)),$$(call rev_b_layout_command,$(1),final))
.PHONY: $(1)-patch $(1)-shift
endef
$(foreach level,$(REV_B_CHIPS),$(eval $(call rev_b_chip_layout_rules,$(level))))

# Seal ring and fill
# The lane's GDS and the chips' as the released ones are finished. The
# derivative's Metal1 stands near the deck's bar, so its sparse Metal1 fill
# gives up what the ECO's cells add (flow/rev_b/sealring_fill.py).
build/ffe_lane_eco1/final_filled.gds: ffe_lane_eco1-final flow/common/sealring_fill.py
	$(PYTHON_EXE) flow/common/sealring_fill.py build/ffe_lane_eco1/final.gds $@ --jobs 3 --no-activ \
	    --no-fill 'RM_IHPSG13_.*' --edge-clearance 1.0 $(call quiet_fill,ffe_lane_eco1) > build/ffe_lane_eco1/logs/fill.log 2>&1 \
	    || { tail -20 build/ffe_lane_eco1/logs/fill.log; exit 1; }

REV_B_FILL_demod_chip_eco1 := flow/common/sealring_fill.py
REV_B_FILL_demod_chip_2l_eco1 := flow/rev_b/sealring_fill.py
$(foreach chip,$(REV_B_CHIPS),build/$(chip)/sealring.gds): build/%/sealring.gds: build/%/final.def
	mkdir -p build/$*/logs
	die=($$(awk '/^DIEAREA/ { printf "%.3f %.3f", $$7 / 1000, $$8 / 1000 }' $<)); \
	[ $${#die[@]} -eq 2 ] || { echo "no DIEAREA in $<"; exit 1; }; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$${die[1]} -rd height=$${die[0]} -rd output=$@ > build/$*/logs/sealring.log 2>&1
.SECONDEXPANSION:
$(foreach chip,$(REV_B_CHIPS),build/$(chip)/final_filled.gds): build/%/final_filled.gds: build/%/final.gds build/%/sealring.gds \
    flow/common/sealring_fill.py $$(REV_B_FILL_$$*)
	$(PYTHON_EXE) $(REV_B_FILL_$*) build/$*/final.gds $@ --jobs 3 \
	    --sealring build/$*/sealring.gds --keep-out demod_adc=5 --dense-fill 0,0,1200,1200 \
	    $(call quiet_fill,$*) > build/$*/logs/fill.log 2>&1 \
	    || { tail -20 build/$*/logs/fill.log; exit 1; }
$(foreach chip,$(REV_B_CHIPS),build/$(chip)/final.gds): build/%/final.gds: %-final
$(foreach chip,$(REV_B_CHIPS),build/$(chip)/final.def): build/%/final.def: %-final
.PHONY: $(foreach level,$(REV_B_CHIPS),$(level)-gds) ffe_lane_eco1-gds
ffe_lane_eco1-gds: build/ffe_lane_eco1/final_filled.gds
$(foreach chip,$(REV_B_CHIPS),$(eval $(chip)-gds: build/$(chip)/final_filled.gds))

# Each revision-B chip's [frozen] table, from its patch: the released layout
# as the start, and the cells that the patch removes or adds as exceptions
rev_b_frozen = python3 scripts/eco_frozen.py build/$(1)/reports/eco_patch.txt --start build/$(call rev_b_base,$(1))/final.def \
	--command "make $(1)-frozen" -o $(2)
.PHONY: $(foreach chip,$(REV_B_CHIPS),$(chip)-frozen) check-rev-b-files
$(foreach chip,$(REV_B_CHIPS),$(chip)-frozen): %-frozen: %-patch
	$(call rev_b_frozen,$*,signoff/$*.frozen.toml)

# The committed design files equal what their generator writes now
.PHONY: check-rev-b-designs
check-rev-b-designs:
	python3 scripts/rev_b_designs.py --check

# The committed design files and [frozen] tables equal what their generators
# write now
check-rev-b-files: $(foreach chip,$(REV_B_CHIPS),$(chip)-patch)
	python3 scripts/rev_b_designs.py --check
	$(foreach chip,$(REV_B_CHIPS),$(call rev_b_frozen,$(chip),build/$(chip)/frozen.toml) && \
	    cmp signoff/$(chip).frozen.toml build/$(chip)/frozen.toml &&) true
	@echo "revision-B files: committed equal generated"

# Spare map
# Each revision-B level's spare groups, cells by type and places, and a check
# that none sits in the ADC's keep-out or a macro's halo. doc-spares writes
# the integration notes' spare map, and CHIP-spares-picture a picture of the
# chip with only its macros, pads and spares.
SPARE_LEFS = $(KIT)/sg13g2_sram/lef/$(SRAM).lef views/adc/demod_adc.lef $(if $(filter ffe_lane_eco1,$(1)),,build/$(1)/lane/ffe_lane.lef)
SPARE_TITLE_ffe_lane_eco1 := Lane
SPARE_TITLE_demod_chip_eco1 := One-lane chip
SPARE_TITLE_demod_chip_2l_eco1 := Two-lane derivative
spare_map = python3 scripts/spare_map.py build/$(1)/final.def --title "$(SPARE_TITLE_$(1))" --command "make doc-spares" \
	--lef $(call SPARE_LEFS,$(1)) --rst build/$(1)/reports/spares.rst $(2)

.PHONY: spare-map spare-map-intruder doc-spares $(foreach chip,$(REV_B_CHIPS),$(chip)-spares-picture)
spare-map:
	$(foreach level,$(REV_B_LEVELS),$(call spare_map,$(level)) &&) true

# The check must see a spare within a keep-out widened to 400 um
spare-map-intruder:
	! $(call spare_map,demod_chip_eco1,--keep-out demod_adc=400 '*=20') > build/demod_chip_eco1/reports/spares_intruder.txt
	grep '^FAIL spare map: .* within 400 um of u_adc' build/demod_chip_eco1/reports/spares_intruder.txt

doc-spares: spare-map
	{ printf '.. Written by make doc-spares from the revision-B layouts; do not edit.\n\nSpare map\n=========\n\n'; \
	  printf 'The spare groups of each revision-B level, from its routed DEF. A group'"'"'s place is the lower left of\n'; \
	  printf 'its cells, and its spread the largest distance between them, both in um.\n\n'; \
	  $(foreach level,$(REV_B_LEVELS),sed 1,2d build/$(level)/reports/spares.rst; echo;) } > doc/spares.rst

$(foreach chip,$(REV_B_CHIPS),$(chip)-spares-picture): %-spares-picture:
	$(call spare_map,$*,--picture-def build/$*/spares.def)
	QT_QPA_PLATFORM=offscreen DEF=build/$*/spares.def LANE_LEF=build/$*/lane/ffe_lane.lef \
	    PICTURE=build/$*/spares.png WIDTH=900 \
	    taskset -c $(CPUS) openroad -no_init -no_splash -exit flow/demod_chip/picture.tcl > build/$*/logs/spares_picture.log 2>&1
	convert build/$*/spares.png -colors 64 PNG8:build/$*/spares_small.png

# Picture of a revision-B chip's GDS with its metal and fill
.PHONY: $(foreach chip,$(REV_B_CHIPS),$(chip)-gds-picture)
$(foreach chip,$(REV_B_CHIPS),$(eval $(chip)-gds-picture: build/$(chip)/final_filled.png))
$(foreach chip,$(REV_B_CHIPS),build/$(chip)/final_filled.png): build/%/final_filled.png: build/%/final_filled.gds
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ \
	    --layer-properties $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --width 1000
