# Blesbok-ITR synthesis and layout targets

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
STAMP_DIR = $(FLOW_DIR)/stamps
FINAL_DIR = $(FLOW_DIR)/final
VIEWS_DIR ?= build/views
# The final stage takes the routed repair's database. Release 1.2's layout repairs scan-shift hold
# after it, so its final stage takes that stage's database, whatever target runs the flow.
# Release 1.4's layout does the same, and places its spare cells before global placement.
LP_DIR ?= build/lp
R14_DIR ?= build/r14
FINAL_FROM = $(if $(filter $(LP_DIR)/flow $(R14_DIR)/flow,$(FLOW_DIR)),12_shift_eco,12_eco)
PLACE_FROM = $(if $(filter $(R14_DIR)/flow,$(FLOW_DIR)),5_spares,5_scan_replace)
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
# A release may take its own settings over the flow's (FLOW_SETTINGS), and place spare cells
# from another layout (SPARE_SOURCE)
FLOW_SETTINGS ?=
SPARE_SOURCE ?=
export PLATFORM_DIR FLOW_DIR FLOW_SETTINGS SPARE_SOURCE

FLOW_SCRIPTS = flow/load.tcl flow/settings.tcl $(FLOW_SETTINGS) constraints/common.sdc constraints/func.sdc \
    constraints/shift.sdc $(wildcard $(FLOW_HOOKS)/*.tcl)

.PHONY: synth floorplan place cts route final gds image views FORCE

synth: $(SYNTH_DIR)/synth.v
floorplan: $(FLOW_DIR)/4_power_grid.odb
place: $(FLOW_DIR)/8_place_detail.odb
cts: $(FLOW_DIR)/9_clock_tree.odb
route: $(FLOW_DIR)/11_detailed_route.odb
final: $(FINAL_DIR)/blesbok_itr.def
gds: $(FINAL_DIR)/blesbok_itr.gds
image: doc/layout.png
views: $(VIEWS_DIR)/blesbok_itr.lef

# Rewrite a stamp only when the checksums of its inputs change, so that a stage
# reruns on new content and not on new dates
$(STAMP_DIR)/%.inputs: FORCE
	@scripts/fingerprint $@ $(INPUTS_$*)

# Synthesize at the slow corner
INPUTS_synth = $(RTL_FILES) $(SYNTH_SCRIPT) $(FLOW_SETTINGS) constraints/common.sdc constraints/func.sdc
$(SYNTH_DIR)/synth.v: $(STAMP_DIR)/synth.inputs
	mkdir -p $(SYNTH_DIR)
	env SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	    $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/summary.txt

# Run one layout stage from the one before, which the stage script finds in STAGE_FROM
# A fourth argument of "shift" repairs hold in scan shift on the stage's result, in a session
# of its own that reads the shift constraints alone
define stage_rule
INPUTS_$(1) = $(2) flow/$(3).tcl $(FLOW_SCRIPTS) $(if $(4),flow/shift_hold.tcl)
$(STAMP_DIR)/$(1).inputs: | $(2)
$(FLOW_DIR)/$(1).odb: $(STAMP_DIR)/$(1).inputs
	mkdir -p $(FLOW_DIR)/logs
	@echo "stage $(1) from $(2)"
	env SYNTH_NETLIST=$(SYNTH_DIR)/synth.v STAGE_FROM=$(2) $(PNR_CMD) flow/$(3).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1)
	@grep -h "^stage summary" $(FLOW_DIR)/logs/$(1).log || true
	$(if $(4),env FLOW_MODE=shift FLOW_STAGE=$(1) $(PNR_CMD) flow/shift_hold.tcl > $(FLOW_DIR)/logs/$(1)_shift.log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/$(1)_shift.log; exit 1))
	$(if $(4),@grep -h "^stage summary" $(FLOW_DIR)/logs/$(1)_shift.log || true)
	@echo "stage $(1) done"
endef

$(eval $(call stage_rule,1_floorplan,$(SYNTH_DIR)/synth.v,floorplan))
$(eval $(call stage_rule,2_macros,$(FLOW_DIR)/1_floorplan.odb,macros))
$(eval $(call stage_rule,3_pins,$(FLOW_DIR)/2_macros.odb,pins))
$(eval $(call stage_rule,4_power_grid,$(FLOW_DIR)/3_pins.odb,power_grid))
$(eval $(call stage_rule,5_scan_replace,$(FLOW_DIR)/4_power_grid.odb,scan_replace))
$(eval $(call stage_rule,5_spares,$(FLOW_DIR)/5_scan_replace.odb,spares))
INPUTS_5_spares += $(SPARE_SOURCE)
$(eval $(call stage_rule,6_place_global,$(FLOW_DIR)/$(PLACE_FROM).odb,place_global))
INPUTS_6_place_global += flow/placement_checks.tcl
$(eval $(call stage_rule,7_scan_stitch,$(FLOW_DIR)/6_place_global.odb,scan_stitch))
$(eval $(call stage_rule,8_place_detail,$(FLOW_DIR)/7_scan_stitch.odb,place_detail))
$(eval $(call stage_rule,9_clock_tree,$(FLOW_DIR)/8_place_detail.odb,clock_tree,shift))
$(eval $(call stage_rule,10_global_route,$(FLOW_DIR)/9_clock_tree.odb,global_route))
$(eval $(call stage_rule,11_detailed_route,$(FLOW_DIR)/10_global_route.odb,detailed_route))
$(eval $(call stage_rule,12_eco,$(FLOW_DIR)/11_detailed_route.odb,eco))
$(eval $(call stage_rule,12_shift_eco,$(FLOW_DIR)/12_eco.odb,shift_eco))
$(eval $(call stage_rule,13_final,$(FLOW_DIR)/$(FINAL_FROM).odb,final))

# The final stage writes the hand-off database, DEF and netlist together
$(FINAL_DIR)/blesbok_itr.def: $(FLOW_DIR)/13_final.odb
	test -f $@ && touch $@

# Merge the cell layouts into the final DEF
INPUTS_gds = $(FINAL_DIR)/blesbok_itr.def flow/gds_merge.py
$(STAMP_DIR)/gds.inputs: | $(FINAL_DIR)/blesbok_itr.def
$(FINAL_DIR)/blesbok_itr.gds: $(STAMP_DIR)/gds.inputs
	klayout -zz -rd in_def=$(FINAL_DIR)/blesbok_itr.def -rd out_gds=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    -r flow/gds_merge.py > $(FLOW_DIR)/logs/gds.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/gds.log; exit 1)
	tail -3 $(FLOW_DIR)/logs/gds.log

# Draw the floorplan of the routed design, with the cells coloured by clock region
INPUTS_image = $(FINAL_DIR)/blesbok_itr.def rtl/blesbok_itr.sv flow/layout_image.py
$(STAMP_DIR)/image.inputs: | $(FINAL_DIR)/blesbok_itr.def
doc/layout.png: $(STAMP_DIR)/image.inputs
	klayout -zz -rd in_def=$(FINAL_DIR)/blesbok_itr.def -rd top_rtl=rtl/blesbok_itr.sv -rd platform_dir=$(PLATFORM_DIR) \
	    -rd out_png=$@ -r flow/layout_image.py > $(FLOW_DIR)/logs/image.log 2>&1 || (tail -20 $(FLOW_DIR)/logs/image.log; exit 1)
	@echo "wrote $@"

# Write the hand-off views: a timing model and parasitics for each corner, every corner in a
# session of its own, then each mode's standalone constraints, the abstract, the netlist and
# a copy of the GDS
INPUTS_views = $(FLOW_DIR)/13_final.odb $(FINAL_DIR)/blesbok_itr.gds flow/views.tcl $(FLOW_SCRIPTS)
$(STAMP_DIR)/views.inputs: | $(FLOW_DIR)/13_final.odb $(FINAL_DIR)/blesbok_itr.gds
$(VIEWS_DIR)/blesbok_itr.lef: $(STAMP_DIR)/views.inputs
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(FLOW_DIR)/logs
	for corner in slow fast; do \
	    echo "views at the $$corner corner"; \
	    env VIEWS_DIR=$(VIEWS_DIR) FLOW_CORNERS=$$corner FLOW_MODE=func $(PNR_CMD) flow/views.tcl \
	        > $(FLOW_DIR)/logs/views_$$corner.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    echo "views in $$mode mode"; \
	    env VIEWS_DIR=$(VIEWS_DIR) FLOW_CORNERS="slow fast" FLOW_MODE=$$mode $(PNR_CMD) flow/views.tcl \
	        > $(FLOW_DIR)/logs/views_$$mode.log 2>&1 || { tail -20 $(FLOW_DIR)/logs/views_$$mode.log; exit 1; }; \
	done
	cp $(FINAL_DIR)/blesbok_itr.gds $(VIEWS_DIR)/blesbok_itr.gds
	ls -l $(VIEWS_DIR)
