# Blesbok-ITR release 1.3: command completion and spare cells, as a functional ECO on release 1.2

R13_DIR ?= build/r13
R13_SRC = $(R13_DIR)/src
R13_STAMPS = $(R13_DIR)/stamps
R13_DESIGN = r13/design.json
R13_CONFIG = signoff/blesbok_itr_r13.toml
R13_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R13_DESIGN)'))['files']))")

.PHONY: r13-src r13-bench r13-reset-sim

r13-src: $(R13_SRC)/applied

$(R13_STAMPS)/%.inputs: FORCE
	@scripts/fingerprint $@ $(R13_INPUTS_$*)

# Copy the release sources and apply the patches of releases 1.1, 1.2 and 1.3
R13_INPUTS_src = $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) eco/rtl.patch eco/tb.patch lp/rtl.patch \
    $(wildcard r13/rtl.patch r13/tb.patch)
$(R13_SRC)/applied: $(R13_STAMPS)/src.inputs
	rm -rf $(R13_SRC)
	mkdir -p $(R13_SRC)/tests
	cp -r rtl tb $(R13_SRC)/
	patch -s -p1 -d $(R13_SRC) < eco/rtl.patch
	patch -s -p1 -d $(R13_SRC) < eco/tb.patch
	patch -s -p1 -d $(R13_SRC) < lp/rtl.patch
	if [ -f r13/rtl.patch ]; then patch -s -p1 -d $(R13_SRC) < r13/rtl.patch; fi
	if [ -f r13/tb.patch ]; then patch -s -p1 -d $(R13_SRC) < r13/tb.patch; fi
	cd $(R13_SRC) && find rtl tb tests -type f | sort | xargs sha256sum > applied
	@echo "patched sources in $(R13_SRC)"

# Run the release 1.3 testbench, its mutants and coverage under sign-off
r13-bench: r13-src
	signoff run $(R13_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/r13_bench

# Run the four-state reset run on the release 1.3 RTL, with each domain reset alone behind closed
# gates and with the command sequence flops unknown
r13-reset-sim: r13-src
	env DESIGN_JSON=$(R13_DESIGN) BUILD_DIR=build/checks/r13_reset SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh

# The release 1.2 layout and netlists that the ECO starts from
R13_START = $(LP_FLOW)/final
R13_RELEASE_SYNTH = $(LP_FLOW)/synth/synth.v
R13_FLOW = $(R13_DIR)/flow
R13_FINAL = $(R13_FLOW)/final
R13_VIEWS = $(R13_DIR)/views

.PHONY: r13-synth r13-patch r13 r13-gds r13-views

r13-synth: $(R13_DIR)/synth/synth.v
r13-patch: $(R13_FLOW)/patch.tcl
r13: $(R13_FINAL)/blesbok_itr.def
r13-gds: $(R13_FINAL)/blesbok_itr.gds
r13-views: $(R13_VIEWS)/blesbok_itr.lef

# Synthesize the release 1.2 RTL once more for its operator choices, which must give its netlist
R13_INPUTS_synth_release = $(LP_RTL_FILES) tools/synth_eco.tcl constraints/common.sdc constraints/func.sdc
$(R13_STAMPS)/synth_release.inputs: | $(LP_SRC)/applied $(R13_RELEASE_SYNTH)
$(R13_DIR)/synth_release/choices.txt: $(R13_STAMPS)/synth_release.inputs
	mkdir -p $(R13_DIR)/synth_release
	env SYNTH_DIR=$(R13_DIR)/synth_release RTL_FILES="$(LP_RTL_FILES)" SDC_FILE=constraints/func.sdc \
	    $(SYNTH_ECO_CMD) > $(R13_DIR)/synth_release/synth.log 2>&1 || (tail -20 $(R13_DIR)/synth_release/synth.log; exit 1)
	cmp $(R13_DIR)/synth_release/synth.v $(R13_RELEASE_SYNTH)
	@echo "the release 1.2 netlist is built again exactly"

# Synthesize the patched RTL alike
R13_INPUTS_synth = $(R13_RTL_FILES) $(R13_DIR)/synth_release/choices.txt tools/synth_eco.tcl \
    constraints/common.sdc constraints/func.sdc
$(R13_STAMPS)/synth.inputs: | $(R13_SRC)/applied $(R13_DIR)/synth_release/choices.txt
$(R13_DIR)/synth/synth.v: $(R13_STAMPS)/synth.inputs
	mkdir -p $(R13_DIR)/synth
	env SYNTH_DIR=$(R13_DIR)/synth RTL_FILES="$(R13_RTL_FILES)" SDC_FILE=constraints/func.sdc \
	    SYNTH_LIKE=$(R13_DIR)/synth_release/choices.txt \
	    $(SYNTH_ECO_CMD) > $(R13_DIR)/synth/synth.log 2>&1 || (tail -20 $(R13_DIR)/synth/synth.log; exit 1)
	cat $(R13_DIR)/synth/summary.txt

# Compare the two netlists endpoint by endpoint and write the patch of the routed database
R13_INPUTS_patch = $(R13_DIR)/synth/synth.v $(R13_RELEASE_SYNTH) $(R13_START)/blesbok_itr.v eco/cone_diff.py \
    r13/forced_endpoints.txt
$(R13_STAMPS)/patch.inputs: | $(R13_DIR)/synth/synth.v $(R13_START)/blesbok_itr.def
$(R13_FLOW)/patch.tcl: $(R13_STAMPS)/patch.inputs
	mkdir -p $(R13_FLOW)
	OPENBLAS_NUM_THREADS=1 python3 eco/cone_diff.py $(R13_RELEASE_SYNTH) $(R13_DIR)/synth/synth.v \
	    --layout $(R13_START)/blesbok_itr.v --lef $(ECO_LEF) --lib $(ECO_LIBS) --force r13/forced_endpoints.txt \
	    --out $@ --report $(R13_FLOW)/patch_report.txt

# Run one ECO stage of release 1.3 from the one before
define r13_stage
R13_INPUTS_$(1) = $(2) $(3) eco/eco_procs.tcl $(FLOW_SCRIPTS)
$(R13_STAMPS)/$(1).inputs: | $(2)
$(R13_FLOW)/$(1).odb: $(R13_STAMPS)/$(1).inputs
	mkdir -p $(R13_FLOW)/logs
	@echo "release 1.3 stage $(1) from $(2)"
	env FLOW_DIR=$(R13_FLOW) ECO_START_DB=$(R13_START)/blesbok_itr.odb ECO_PATCH=$(R13_FLOW)/patch.tcl \
	    STAGE_FROM=$(2) \
	    $(PNR_CMD) $(3) > $(R13_FLOW)/logs/$(1).log 2>&1 || (tail -20 $(R13_FLOW)/logs/$(1).log; exit 1)
	@grep -h "^eco\|^stage summary\|^routed ECO\|^after repair\|^spare\|shift hold" $(R13_FLOW)/logs/$(1).log || true
endef

$(eval $(call r13_stage,1_patch,$(R13_FLOW)/patch.tcl,eco/eco.tcl))
R13_INPUTS_1_patch += $(R13_START)/blesbok_itr.odb
$(eval $(call r13_stage,2_route,$(R13_FLOW)/1_patch.odb,eco/eco_route.tcl))
$(eval $(call r13_stage,3_repair,$(R13_FLOW)/2_route.odb,eco/eco_repair.tcl))
$(eval $(call r13_stage,4_spares,$(R13_FLOW)/3_repair.odb,eco/spares.tcl))
$(eval $(call r13_stage,12_shift_eco,$(R13_FLOW)/4_spares.odb,flow/shift_eco.tcl))
$(eval $(call r13_stage,13_final,$(R13_FLOW)/12_shift_eco.odb,r13/final.tcl))

$(R13_FINAL)/blesbok_itr.def: $(R13_FLOW)/13_final.odb
	test -f $@ && touch $@

# Merge the cell layouts into the final DEF of release 1.3
R13_INPUTS_gds = $(R13_FINAL)/blesbok_itr.def flow/gds_merge.py
$(R13_STAMPS)/gds.inputs: | $(R13_FINAL)/blesbok_itr.def
$(R13_FINAL)/blesbok_itr.gds: $(R13_STAMPS)/gds.inputs
	klayout -zz -rd in_def=$(R13_FINAL)/blesbok_itr.def -rd out_gds=$@ -rd platform_dir=$(PLATFORM_DIR) \
	    -r flow/gds_merge.py > $(R13_FLOW)/logs/gds.log 2>&1 || (tail -20 $(R13_FLOW)/logs/gds.log; exit 1)
	tail -3 $(R13_FLOW)/logs/gds.log

# Write the hand-off views of release 1.3, every corner in a session of its own
R13_INPUTS_views = $(R13_FLOW)/13_final.odb $(R13_FINAL)/blesbok_itr.gds flow/views.tcl $(FLOW_SCRIPTS)
$(R13_STAMPS)/views.inputs: | $(R13_FLOW)/13_final.odb $(R13_FINAL)/blesbok_itr.gds
$(R13_VIEWS)/blesbok_itr.lef: $(R13_STAMPS)/views.inputs
	rm -rf $(R13_VIEWS)
	mkdir -p $(R13_VIEWS)
	for corner in slow fast; do \
	    echo "release 1.3 views at the $$corner corner"; \
	    env FLOW_DIR=$(R13_FLOW) VIEWS_STAGE=13_final VIEWS_DIR=$(R13_VIEWS) FLOW_CORNERS=$$corner FLOW_MODE=func \
	        $(PNR_CMD) flow/views.tcl > $(R13_FLOW)/logs/views_$$corner.log 2>&1 || { tail -20 $(R13_FLOW)/logs/views_$$corner.log; exit 1; }; \
	done
	for mode in func shift; do \
	    echo "release 1.3 views in $$mode mode"; \
	    env FLOW_DIR=$(R13_FLOW) VIEWS_STAGE=13_final VIEWS_DIR=$(R13_VIEWS) FLOW_CORNERS="slow fast" FLOW_MODE=$$mode \
	        $(PNR_CMD) flow/views.tcl > $(R13_FLOW)/logs/views_$$mode.log 2>&1 || { tail -20 $(R13_FLOW)/logs/views_$$mode.log; exit 1; }; \
	done
	cp $(R13_FINAL)/blesbok_itr.gds $(R13_VIEWS)/blesbok_itr.gds
	ls -l $(R13_VIEWS)

.PHONY: r13-views-commit r13-frozen-commit r13-equiv r13-abstract-check r13-image r13-checks r13-power-split r13-spares

# Copy the small release 1.3 views into views/release_1_3/
r13-views-commit: r13-views
	mkdir -p views/release_1_3
	cp $(addprefix $(R13_VIEWS)/,$(COMMITTED_VIEWS)) views/release_1_3/
	@echo "copied $(COMMITTED_VIEWS) from $(R13_VIEWS) to views/release_1_3/"

# Copy the frozen table that the final stage wrote beside the sign-off configuration
r13-frozen-commit: $(R13_FINAL)/blesbok_itr.def
	cp $(R13_FLOW)/frozen.toml signoff/blesbok_itr_r13_frozen.toml
	@echo "copied $(R13_FLOW)/frozen.toml to signoff/blesbok_itr_r13_frozen.toml"

# Prove the release 1.3 layout equal to the patched RTL, through the patched synthesis
r13-equiv: r13
	env DESIGN_JSON=$(R13_DESIGN) EQUIV_DB=$(R13_FINAL)/blesbok_itr.odb EQUIV_STAGES=$(R13_DIR)/synth/stages \
	    EQUIV_SYNTH=$(R13_DIR)/synth/synth.v $(EQUIV_JOB)

# Compare the release 1.3 timing models with its routed block
r13-abstract-check: r13-views
	env VIEWS_DIR=$(R13_VIEWS) FLOW_DIR=$(R13_FLOW) VIEWS_STAGE=13_final sta -no_splash -exit scripts/check_abstract.tcl

# List the spare groups of the release 1.3 layout and check their ties and open outputs
r13-spares: r13
	python3 scripts/check_spares.py $(R13_FINAL)/blesbok_itr.def

# Draw the release 1.3 floorplan, with the cells coloured by clock region
R13_INPUTS_image = $(R13_FINAL)/blesbok_itr.def $(R13_SRC)/rtl/blesbok_itr.sv flow/layout_image.py
$(R13_STAMPS)/image.inputs: | $(R13_FINAL)/blesbok_itr.def
doc/layout_release_1_3.png: $(R13_STAMPS)/image.inputs
	klayout -zz -rd in_def=$(R13_FINAL)/blesbok_itr.def -rd top_rtl=$(R13_SRC)/rtl/blesbok_itr.sv -rd platform_dir=$(PLATFORM_DIR) \
	    -rd out_png=$@ -r flow/layout_image.py > $(R13_FLOW)/logs/image.log 2>&1 || (tail -20 $(R13_FLOW)/logs/image.log; exit 1)
	@echo "wrote $@"
r13-image: doc/layout_release_1_3.png

# Run every own check on the release 1.3 layout, after its sign-off run
R13_SIGNOFF_OUT = build/signoff/blesbok_itr-r13
r13-checks:
	status=0; \
	env CLOCK_DB=$(R13_FINAL)/blesbok_itr.odb CLOCK_SPEF=$(R13_SIGNOFF_OUT)/parasitics/SS.spef $(PNR_CMD) scripts/clock_figures.tcl || status=1; \
	for corner in slow:SS fast:FF; do \
	    env CLOCK_CORNER=$${corner%:*} CLOCK_DB=$(R13_FINAL)/blesbok_itr.odb \
	        CLOCK_SPEF=$(R13_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef $(PNR_CMD) scripts/clock_latencies.tcl || status=1; \
	done; \
	python3 scripts/slvt_share.py $(R13_FINAL)/blesbok_itr.def || status=1; \
	env FLOW_DIR=$(LP_FLOW) python3 scripts/check_floorplan.py --listed utilization=lp_start_utilization \
	    --placed-def $(R13_FINAL)/blesbok_itr.def || status=1; \
	python3 scripts/check_spares.py $(R13_FINAL)/blesbok_itr.def || status=1; \
	env SCAN_DB=$(R13_FINAL)/blesbok_itr.odb BUILD_DIR=build/checks/r13_scan PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" bash tests/scan/run.sh || status=1; \
	env DESIGN_JSON=$(R13_DESIGN) BUILD_DIR=build/checks/r13_reset SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh || status=1; \
	env DESIGN_JSON=$(R13_DESIGN) EQUIV_DB=$(R13_FINAL)/blesbok_itr.odb EQUIV_STAGES=$(R13_DIR)/synth/stages \
	    EQUIV_SYNTH=$(R13_DIR)/synth/synth.v EQUIV_WORK=build/checks/equiv_r13 $(EQUIV_JOB) || status=1; \
	env VIEWS_DIR=$(R13_VIEWS) sta -no_splash -exit scripts/check_abstract.tcl || status=1; \
	$(MAKE) --no-print-directory r13-power-split || status=1; \
	exit $$status

# Split the release 1.3 workload power and hold the fifteen SRAM clock pins to 1 mW
r13-power-split:
	mkdir -p build/checks
	python3 scripts/power_split.py $(R13_SIGNOFF_OUT) --netlist $(R13_FINAL)/blesbok_itr.v --target "sram_clock<=1" \
	    -o build/checks/power_split_1_3.rst
