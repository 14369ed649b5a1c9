# Revision-B levels: synthesis of level $(1) under its base level's top
# name $(2)
REV_B_TOOL_FILES := tools/rev_b.mk tools/layout_hook_rev_b.tcl
rev_b_synth_command = $(subst TOP=$(1) ,TOP=$(2) ,$(call synth_command,$(1)))

# Stage $(2) of revision-B level $(1), with its released level's settings of
# the layout tool
rev_b_layout_command = env LEVEL=$(1) STAGE=$(2) LAYOUT_HOOK=tools/layout_hook_rev_b.tcl $(LAYOUT_TOOL) flow/rev_b/$(2).tcl

# The revision-B lane's abstract and timing view of corner $(1), for chip $(2)
rev_b_views_command = env LEVEL=ffe_lane_eco1 STAGE=views VIEW_CORNER=$(1) VIEW_SOURCE=shift VIEW_SDC=build/$(2)/lane/func.sdc \
	VIEWS_DIR=build/$(2)/lane LAYOUT_HOOK=tools/layout_hook_rev_b.tcl $(LAYOUT_TOOL) flow/ffe_lane/views.tcl
