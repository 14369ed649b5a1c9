# Seal ring and fill of the chip's GDS

KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PYTHON_EXE ?= python3

# The kit's seal ring at the die's outline, read from the routed DEF when the
# rule runs. Its cell takes w along y and l along x, so the die's height goes
# in as width.
build/demod_chip/sealring.gds: build/demod_chip/final.def
	mkdir -p build/demod_chip/logs
	die=($$(awk '/^DIEAREA/ { printf "%.3f %.3f", $$7 / 1000, $$8 / 1000 }' $<)); \
	[ $${#die[@]} -eq 2 ] || { echo "no DIEAREA in $<"; exit 1; }; \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	    -rd width=$${die[1]} -rd height=$${die[0]} -rd output=$@ > build/demod_chip/logs/sealring.log 2>&1

# The chip's GDS with seal ring, metal and Activ fill, for sign-off's drc and lvs.
# The lane gets no fill of its own: its rows are full of filler cells, which
# carry Activ, and its cell stays the GDS that its own sign-off judged.
.PHONY: demod_chip-gds
demod_chip-gds: build/demod_chip/final_filled.gds
build/demod_chip/final_filled.gds: build/demod_chip/final.gds build/demod_chip/sealring.gds flow/common/sealring_fill.py
	$(PYTHON_EXE) flow/common/sealring_fill.py build/demod_chip/final.gds $@ --jobs 3 \
	    --sealring build/demod_chip/sealring.gds --keep-out demod_adc=40 > build/demod_chip/logs/fill.log 2>&1 \
	    || { tail -20 build/demod_chip/logs/fill.log; exit 1; }
