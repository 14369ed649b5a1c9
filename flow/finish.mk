# Seal ring and fill of the chip's GDS

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON_EXE ?= python3

# The kit's seal ring at the die's outline, read from the routed DEF when the
# rule runs. Its cell takes w along y and l along x, so the die's height goes
# in as width.
CHIP_SEALRINGS := $(foreach chip,$(CHIPS),build/$(chip)/sealring.gds)
$(CHIP_SEALRINGS): build/%/sealring.gds: build/%/final.def
	mkdir -p build/$*/logs
	die=($$(awk '/^DIEAREA/ { printf "%.3f %.3f", $$7 / 1000, $$8 / 1000 }' $<)); \
	[ $${#die[@]} -eq 2 ] || { echo "no DIEAREA in $<"; exit 1; }; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$${die[1]} -rd height=$${die[0]} -rd output=$@ > build/$*/logs/sealring.log 2>&1

# Metal fill keeps 1.5 um from the clock nets and the near-critical nets that
# the final stage lists, and leaves its shapes for an extraction with the fill in
quiet_fill = --def build/$(1)/final.def --quiet-nets build/$(1)/quiet_nets.txt --quiet-distance 1.5 \
	--rects build/$(1)/fill.rects

# The lane's GDS with its own metal fill, which the chip's GDS takes in. Its
# rows are full of filler cells, which carry Activ.
build/ffe_lane/final_filled.gds: ffe_lane-final flow/common/sealring_fill.py
	$(PYTHON_EXE) flow/common/sealring_fill.py build/ffe_lane/final.gds $@ --jobs 3 --no-activ \
	    --no-fill 'RM_IHPSG13_.*' --edge-clearance 1.0 $(call quiet_fill,ffe_lane) > build/ffe_lane/logs/fill.log 2>&1 \
	    || { tail -20 build/ffe_lane/logs/fill.log; exit 1; }

# The chip's GDS with seal ring, metal and Activ fill, for sign-off's drc and
# lvs. The lane keeps the fill of its own GDS. The ADC's 40 um keep-out bars
# cells, straps and routing; fill, which the windows around the ADC need,
# keeps 5 um from it. Metal1 and Activ are filled densely only in the
# windows around the ADC, whose abstract holds neither.
CHIP_GDS := $(foreach chip,$(CHIPS),build/$(chip)/final_filled.gds)
.PHONY: $(foreach chip,$(CHIPS),$(chip)-gds)
$(foreach chip,$(CHIPS),$(eval $(chip)-gds: build/$(chip)/final_filled.gds))
$(CHIP_GDS): build/%/final_filled.gds: build/%/final.gds build/%/sealring.gds flow/common/sealring_fill.py
	$(PYTHON_EXE) flow/common/sealring_fill.py build/$*/final.gds $@ --jobs 3 \
	    --sealring build/$*/sealring.gds --keep-out demod_adc=5 --dense-fill 0,0,1200,1200 \
	    $(call quiet_fill,$*) \
	    > build/$*/logs/fill.log 2>&1 \
	    || { tail -20 build/$*/logs/fill.log; exit 1; }

# TopMetal2 space beside lines wider than 5 um (the kit's rule TM2.bR) on the
# chip's GDS, with two wide lines facing each other counted; sign-off's DRC
# reports no marker between two wide lines. The altered case writes two 10 um
# lines 3 um apart over 1268 um, which the check must report.
.PHONY: wide-spacing wide-spacing-altered
wide-spacing: build/$(CHIP)/final_filled.gds
	$(PYTHON_EXE) scripts/check_wide_spacing.py $< --top $(CHIP)

wide-spacing-altered:
	mkdir -p build/wide_spacing
	$(PYTHON_EXE) scripts/check_wide_spacing.py --write-bad build/wide_spacing/bad.gds
	$(PYTHON_EXE) scripts/check_wide_spacing.py build/wide_spacing/bad.gds > build/wide_spacing/bad.log; \
	    status=$$?; cat build/wide_spacing/bad.log; [ $$status -eq 1 ]
	grep -qx 'TM2.bR: 3.00 um apart, .* at (1419.95, 347.38) in wide_spacing_bad' build/wide_spacing/bad.log
	grep -qx 'wide-spacing wide_spacing_bad: wide TopMetal2 lines 4, markers 1' build/wide_spacing/bad.log

# Flat timing of the chip (CHIP) with the metal fill in, extracted at both
# levels, against the same limits as flat-timing. Sign-off's extraction
# leaves fill out.
.PHONY: fill-timing
level_layout_command = $(call layout_command,$(1),$(2))
fill-timing: build/$(call lane_level,$(CHIP))/final_filled.gds build/$(CHIP)/final_filled.gds $(ANALOG_PAD_LIB)
	$(foreach level,$(call lane_level,$(CHIP)) $(CHIP),env FILL_RECTS=build/$(level)/fill.rects \
	    $(call level_layout_command,$(level),fill_parasitics) > build/$(level)/logs/fill_parasitics.log 2>&1 \
	    || { tail -20 build/$(level)/logs/fill_parasitics.log; exit 1; };)
	$(MAKE) --no-print-directory flat-timing FIGURES_SPEF=fill FIGURES_OUT=build/figures/$(CHIP)/fill

# Picture of a chip's GDS with its metal and fill, for the run records
.PHONY: $(foreach chip,$(CHIPS),$(chip)-gds-picture)
$(foreach chip,$(CHIPS),$(eval $(chip)-gds-picture: build/$(chip)/final_filled.png))
$(foreach chip,$(CHIPS),build/$(chip)/final_filled.png): build/%/final_filled.png: build/%/final_filled.gds
	$(PYTHON_EXE) scripts/gds_picture.py $< $@ \
	    --layer-properties $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp --width 1000
