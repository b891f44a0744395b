# Blesbok-ITR synthesis and layout targets

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR ?= build/flow
SYNTH_DIR ?= $(FLOW_DIR)/synth
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export PLATFORM_DIR FLOW_DIR

FLOW_SCRIPTS = flow/load.tcl flow/settings.tcl constraints/common.sdc constraints/func.sdc

.PHONY: synth floorplan place cts

synth: $(SYNTH_DIR)/synth.v
floorplan: $(FLOW_DIR)/4_power_grid.odb
place: $(FLOW_DIR)/8_place_detail.odb
cts: $(FLOW_DIR)/9_clock_tree.odb

# Synthesize at the slow corner
$(SYNTH_DIR)/synth.v: $(RTL_FILES) $(FLOW_SCRIPTS)
	mkdir -p $(SYNTH_DIR)
	env SYNTH_DIR=$(SYNTH_DIR) RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	    $(SYNTH_CMD) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	cat $(SYNTH_DIR)/summary.txt

# Run one layout stage from the one before
define stage_rule
$(FLOW_DIR)/$(1).odb: $(2) flow/$(3).tcl $(FLOW_SCRIPTS)
	mkdir -p $(FLOW_DIR)/logs
	env SYNTH_NETLIST=$(SYNTH_DIR)/synth.v $(PNR_CMD) flow/$(3).tcl > $(FLOW_DIR)/logs/$(1).log 2>&1 \
	    || (tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1)
	@echo "stage $(1) done"
endef

$(eval $(call stage_rule,1_floorplan,$(SYNTH_DIR)/synth.v,floorplan))
$(eval $(call stage_rule,2_macros,$(FLOW_DIR)/1_floorplan.odb,macros))
$(eval $(call stage_rule,3_pins,$(FLOW_DIR)/2_macros.odb,pins))
$(eval $(call stage_rule,4_power_grid,$(FLOW_DIR)/3_pins.odb,power_grid))
$(eval $(call stage_rule,5_scan_replace,$(FLOW_DIR)/4_power_grid.odb,scan_replace))
$(eval $(call stage_rule,6_place_global,$(FLOW_DIR)/5_scan_replace.odb,place_global))
$(eval $(call stage_rule,7_scan_stitch,$(FLOW_DIR)/6_place_global.odb,scan_stitch))
$(eval $(call stage_rule,8_place_detail,$(FLOW_DIR)/7_scan_stitch.odb,place_detail))
$(eval $(call stage_rule,9_clock_tree,$(FLOW_DIR)/8_place_detail.odb,clock_tree))
