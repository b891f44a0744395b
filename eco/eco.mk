# Blesbok-ITR release 1.1: functional ECO on the routed release 1.0 database

ECO_DIR ?= build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_FLOW = $(ECO_DIR)/flow
ECO_FINAL = $(ECO_FLOW)/final
ECO_VIEWS = $(ECO_DIR)/views
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_DESIGN = eco/design.json
ECO_CONFIG = signoff/blesbok_itr_eco.toml
ECO_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_LEF = $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_64x64.lef)
ECO_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SS_*.lib*)

.PHONY: eco-image eco-forced eco-equiv eco-estimator-size eco-src eco-synth eco-patch eco eco-gds eco-views eco-unit eco-bench eco-views-commit eco-frozen-commit eco-abstract-check

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_DIR)/synth/synth.v
eco-patch: $(ECO_FLOW)/patch.tcl
eco: $(ECO_FINAL)/blesbok_itr.def
eco-gds: $(ECO_FINAL)/blesbok_itr.gds
eco-views: $(ECO_VIEWS)/blesbok_itr.lef

$(ECO_STAMPS)/%.inputs: FORCE
	@scripts/fingerprint $@ $(ECO_INPUTS_$*)

# Copy the release sources and apply the patches of release 1.1
ECO_INPUTS_src = $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) eco/rtl.patch eco/tb.patch
$(ECO_SRC)/applied: $(ECO_STAMPS)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	patch -s -p1 -d $(ECO_SRC) < eco/rtl.patch
	patch -s -p1 -d $(ECO_SRC) < eco/tb.patch
	cd $(ECO_SRC) && find rtl tb tests -type f | sort | xargs sha256sum > applied
	@echo "patched sources in $(ECO_SRC)"

# Synthesize the release RTL once more for its operator choices, which must give the release netlist
ECO_INPUTS_synth_release = $(RTL_FILES) tools/synth_eco.tcl constraints/common.sdc constraints/func.sdc
$(ECO_STAMPS)/synth_release.inputs: | $(SYNTH_DIR)/synth.v
$(ECO_DIR)/synth_release/choices.txt: $(ECO_STAMPS)/synth_release.inputs
	mkdir -p $(ECO_DIR)/synth_release
	env SYNTH_DIR=$(ECO_DIR)/synth_release RTL_FILES="$(RTL_FILES)" SDC_FILE=constraints/func.sdc \
	    $(SYNTH_ECO_CMD) > $(ECO_DIR)/synth_release/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth_release/synth.log; exit 1)
	cmp $(ECO_DIR)/synth_release/synth.v $(SYNTH_DIR)/synth.v
	@echo "the release netlist is built again exactly"

# Synthesize the patched RTL alike
ECO_INPUTS_synth = $(subst build/eco/src,$(ECO_SRC),$(ECO_RTL_FILES)) $(ECO_DIR)/synth_release/choices.txt \
    tools/synth_eco.tcl constraints/common.sdc constraints/func.sdc
$(ECO_STAMPS)/synth.inputs: | $(ECO_SRC)/applied $(ECO_DIR)/synth_release/choices.txt
$(ECO_DIR)/synth/synth.v: $(ECO_STAMPS)/synth.inputs
	mkdir -p $(ECO_DIR)/synth
	env SYNTH_DIR=$(ECO_DIR)/synth RTL_FILES="$(ECO_RTL_FILES)" SDC_FILE=constraints/func.sdc \
	    SYNTH_LIKE=$(ECO_DIR)/synth_release/choices.txt \
	    $(SYNTH_ECO_CMD) > $(ECO_DIR)/synth/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth/synth.log; exit 1)
	cat $(ECO_DIR)/synth/summary.txt

# Compare the two netlists endpoint by endpoint and write the patch of the routed database
ECO_INPUTS_patch = $(ECO_DIR)/synth/synth.v $(SYNTH_DIR)/synth.v $(FINAL_DIR)/blesbok_itr.v eco/cone_diff.py \
    eco/forced_endpoints.txt
$(ECO_STAMPS)/patch.inputs: | $(ECO_DIR)/synth/synth.v $(FINAL_DIR)/blesbok_itr.def
$(ECO_FLOW)/patch.tcl: $(ECO_STAMPS)/patch.inputs
	mkdir -p $(ECO_FLOW)
	OPENBLAS_NUM_THREADS=1 python3 eco/cone_diff.py $(SYNTH_DIR)/synth.v $(ECO_DIR)/synth/synth.v \
	    --layout $(FINAL_DIR)/blesbok_itr.v --lef $(ECO_LEF) --lib $(ECO_LIBS) --force eco/forced_endpoints.txt \
	    --out $@ --report $(ECO_FLOW)/patch_report.txt

# Run one ECO stage from the one before
define eco_stage
ECO_INPUTS_$(1) = $(2) eco/$(3).tcl eco/eco_procs.tcl $(FLOW_SCRIPTS)
$(ECO_STAMPS)/$(1).inputs: | $(2)
$(ECO_FLOW)/$(1).odb: $(ECO_STAMPS)/$(1).inputs
	mkdir -p $(ECO_FLOW)/logs
	@echo "ECO stage $(1) from $(2)"
	env FLOW_DIR=$(ECO_FLOW) ECO_START_DB=$(FINAL_DIR)/blesbok_itr.odb ECO_PATCH=$(ECO_FLOW)/patch.tcl \
	    $(PNR_CMD) eco/$(3).tcl > $(ECO_FLOW)/logs/$(1).log 2>&1 || (tail -20 $(ECO_FLOW)/logs/$(1).log; exit 1)
	@grep -h "^eco\|^stage summary\|^routed ECO\|^after repair" $(ECO_FLOW)/logs/$(1).log || true
endef

$(eval $(call eco_stage,1_patch,$(ECO_FLOW)/patch.tcl,eco))
ECO_INPUTS_1_patch += $(FINAL_DIR)/blesbok_itr.odb
$(eval $(call eco_stage,2_route,$(ECO_FLOW)/1_patch.odb,eco_route))
$(eval $(call eco_stage,3_repair,$(ECO_FLOW)/2_route.odb,eco_repair))
$(eval $(call eco_stage,4_final,$(ECO_FLOW)/3_repair.odb,eco_final))

$(ECO_FINAL)/blesbok_itr.def: $(ECO_FLOW)/4_final.odb
	test -f $@ && touch $@

# Merge the cell layouts into the ECO's final DEF
ECO_INPUTS_gds = $(ECO_FINAL)/blesbok_itr.def flow/gds_merge.py
$(ECO_STAMPS)/gds.inputs: | $(ECO_FINAL)/blesbok_itr.def
$(ECO_FINAL)/blesbok_itr.gds: $(ECO_STAMPS)/gds.inputs
	klayout -zz -rd in_def=$(ECO_FINAL)/blesbok_itr.def -rd out_gds=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    -r flow/gds_merge.py > $(ECO_FLOW)/logs/gds.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/gds.log; exit 1)
	tail -3 $(ECO_FLOW)/logs/gds.log

# Write the hand-off views of release 1.1, every corner in a session of its own
ECO_INPUTS_views = $(ECO_FLOW)/4_final.odb $(ECO_FINAL)/blesbok_itr.gds flow/views.tcl $(FLOW_SCRIPTS)
$(ECO_STAMPS)/views.inputs: | $(ECO_FLOW)/4_final.odb $(ECO_FINAL)/blesbok_itr.gds
$(ECO_VIEWS)/blesbok_itr.lef: $(ECO_STAMPS)/views.inputs
	rm -rf $(ECO_VIEWS)
	mkdir -p $(ECO_VIEWS)
	for corner in slow fast; do \
	    echo "release 1.1 views at the $$corner corner"; \
	    env FLOW_DIR=$(ECO_FLOW) VIEWS_STAGE=4_final VIEWS_DIR=$(ECO_VIEWS) FLOW_CORNERS=$$corner FLOW_MODE=func \
	        $(PNR_CMD) flow/views.tcl > $(ECO_FLOW)/logs/views_$$corner.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    echo "release 1.1 views in $$mode mode"; \
	    env FLOW_DIR=$(ECO_FLOW) VIEWS_STAGE=4_final VIEWS_DIR=$(ECO_VIEWS) FLOW_CORNERS="slow fast" FLOW_MODE=$$mode \
	        $(PNR_CMD) flow/views.tcl > $(ECO_FLOW)/logs/views_$$mode.log 2>&1 || { tail -20 $(ECO_FLOW)/logs/views_$$mode.log; exit 1; }; \
	done
	cp $(ECO_FINAL)/blesbok_itr.gds $(ECO_VIEWS)/blesbok_itr.gds
	ls -l $(ECO_VIEWS)

# Copy the frozen table that the last ECO stage wrote beside the sign-off configuration
eco-frozen-commit: $(ECO_FINAL)/blesbok_itr.def
	cp $(ECO_FLOW)/frozen.toml signoff/blesbok_itr_eco_frozen.toml
	@echo "copied $(ECO_FLOW)/frozen.toml to signoff/blesbok_itr_eco_frozen.toml"

# Copy the small release 1.1 views into views/release_1_1/
eco-views-commit: eco-views
	mkdir -p views/release_1_1
	cp $(addprefix $(ECO_VIEWS)/,$(COMMITTED_VIEWS)) views/release_1_1/
	@echo "copied $(COMMITTED_VIEWS) from $(ECO_VIEWS) to views/release_1_1/"

# Compare the release 1.1 timing models with its routed block
eco-abstract-check: eco-views
	env VIEWS_DIR=$(ECO_VIEWS) FLOW_DIR=$(ECO_FLOW) VIEWS_STAGE=4_final sta -no_splash -exit scripts/check_abstract.tcl

# Find the endpoints whose change the random patterns miss, by proving the patched database
eco-forced: eco-patch
	env EQUIV_JOB="$(EQUIV_JOB)" bash eco/find_forced.sh

# Prove the release 1.1 layout equal to the patched RTL, through the patched synthesis
eco-equiv: eco
	env DESIGN_JSON=$(ECO_DESIGN) EQUIV_DB=$(ECO_FINAL)/blesbok_itr.odb EQUIV_STAGES=$(ECO_DIR)/synth/stages \
	    EQUIV_SYNTH=$(ECO_DIR)/synth/synth.v $(EQUIV_JOB)

# Run the patched testbench, its mutants and coverage under sign-off
eco-bench: eco-src
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/eco_bench

# Synthesize the estimator alone for its size, which bounds the cells that the ECO may add
ECO_INPUTS_synth_estimator = $(ECO_SRC)/rtl/blesbok_pkg.sv $(ECO_SRC)/rtl/preamble_estimator.sv tools/synth_eco.tcl \
    eco/estimator.sdc
$(ECO_STAMPS)/synth_estimator.inputs: | $(ECO_SRC)/applied
$(ECO_DIR)/synth_estimator/summary.txt: $(ECO_STAMPS)/synth_estimator.inputs
	mkdir -p $(ECO_DIR)/synth_estimator
	env SYNTH_DIR=$(ECO_DIR)/synth_estimator TOP=preamble_estimator SDC_FILE=eco/estimator.sdc \
	    RTL_FILES="$(ECO_SRC)/rtl/blesbok_pkg.sv $(ECO_SRC)/rtl/preamble_estimator.sv" \
	    $(SYNTH_ECO_CMD) > $(ECO_DIR)/synth_estimator/synth.log 2>&1 || (tail -20 $(ECO_DIR)/synth_estimator/synth.log; exit 1)
	cat $@
eco-estimator-size: $(ECO_DIR)/synth_estimator/summary.txt

# Draw the release 1.1 floorplan, with the cells coloured by clock region
ECO_INPUTS_image = $(ECO_FINAL)/blesbok_itr.def $(ECO_SRC)/rtl/blesbok_itr.sv flow/layout_image.py
$(ECO_STAMPS)/image.inputs: | $(ECO_FINAL)/blesbok_itr.def
doc/layout_release_1_1.png: $(ECO_STAMPS)/image.inputs
	klayout -zz -rd in_def=$(ECO_FINAL)/blesbok_itr.def -rd top_rtl=$(ECO_SRC)/rtl/blesbok_itr.sv -rd platform_dir=$(PLATFORM_DIR) \
	    -rd out_png=$@ -r flow/layout_image.py > $(ECO_FLOW)/logs/image.log 2>&1 || (tail -20 $(ECO_FLOW)/logs/image.log; exit 1)
	@echo "wrote $@"
eco-image: doc/layout_release_1_1.png
