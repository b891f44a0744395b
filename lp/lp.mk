# Blesbok-ITR release 1.2: power recovery, as a new layout of release 1.1's function

LP_DIR ?= build/lp
LP_SRC = $(LP_DIR)/src
LP_FLOW = $(LP_DIR)/flow
LP_FINAL = $(LP_FLOW)/final
LP_VIEWS = $(LP_DIR)/views
LP_STAMPS = $(LP_DIR)/stamps
LP_DESIGN = lp/design.json
LP_CONFIG = signoff/blesbok_itr_lp.toml
LP_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(LP_DESIGN)'))['files']))")

# Run the release flow's own stages on the patched copy; the flow puts the routed hold repair in
# scan shift between the routed repair and the final stage of this layout
LP_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(LP_FLOW) VIEWS_DIR=$(LP_VIEWS) RTL_FILES="$(LP_RTL_FILES)"

.PHONY: lp-src lp-synth lp-place lp-cts lp-route lp lp-gds lp-views

lp-src: $(LP_SRC)/applied

$(LP_STAMPS)/%.inputs: FORCE
	@scripts/fingerprint $@ $(LP_INPUTS_$*)

# Copy the release sources and apply the patches of release 1.1, then of release 1.2
LP_INPUTS_src = $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv) eco/rtl.patch eco/tb.patch lp/rtl.patch
$(LP_SRC)/applied: $(LP_STAMPS)/src.inputs
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)/tests
	cp -r rtl tb $(LP_SRC)/
	patch -s -p1 -d $(LP_SRC) < eco/rtl.patch
	patch -s -p1 -d $(LP_SRC) < eco/tb.patch
	patch -s -p1 -d $(LP_SRC) < lp/rtl.patch
	cd $(LP_SRC) && find rtl tb tests -type f | sort | xargs sha256sum > applied
	@echo "patched sources in $(LP_SRC)"

lp-synth: lp-src
	$(LP_MAKE) synth
lp-place: lp-src
	$(LP_MAKE) place
lp-cts: lp-src
	$(LP_MAKE) cts
lp-route: lp-src
	$(LP_MAKE) route
lp: lp-src
	$(LP_MAKE) final
lp-gds: lp-src
	$(LP_MAKE) gds
lp-views: lp-src
	$(LP_MAKE) views

.PHONY: lp-early lp-equiv lp-equiv-rtl lp-reset-sim lp-bench lp-views-commit lp-abstract-check lp-image lp-slvt lp-floorplan-check

# Hold the placed release 1.2 design to its constraints before routing
lp-early: lp-place
	signoff run $(LP_CONFIG) --early $(LP_FLOW)/8_place_detail.def --out build/signoff/lp_early

# Prove the placed release 1.2 netlist equal to its RTL
lp-equiv: lp-place
	env DESIGN_JSON=$(LP_DESIGN) EQUIV_DB=$(LP_FLOW)/8_place_detail.odb EQUIV_STAGES=$(LP_FLOW)/synth/stages $(EQUIV_JOB)

# Prove release 1.2's RTL, with every new gate held open, equal to release 1.1's RTL
lp-equiv-rtl: eco-src lp-src
	env DESIGN_JSON=$(LP_DESIGN) EQUIV_GOLDEN_DESIGN=$(ECO_DESIGN) EQUIV_WORK=build/checks/lp_equiv_rtl $(EQUIV_RTL_JOB)

# Run the four-state reset run on the release 1.2 RTL, with each domain reset alone behind closed gates
lp-reset-sim: lp-src
	env DESIGN_JSON=$(LP_DESIGN) BUILD_DIR=build/checks/lp_reset SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh

# Run the locked testbench on the release 1.2 RTL, with its mutants and coverage, under sign-off
lp-bench: lp-src
	signoff run $(LP_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/lp_bench

# Count the SLVT share and check the floorplan and scan targets of the placed release 1.2 design
lp-slvt: lp-place
	python3 scripts/slvt_share.py $(LP_FLOW)/8_place_detail.def
lp-floorplan-check: lp-place
	env FLOW_DIR=$(LP_FLOW) python3 scripts/check_floorplan.py --listed utilization=lp_start_utilization

# Copy the small release 1.2 views into views/release_1_2/
lp-views-commit: lp-views
	mkdir -p views/release_1_2
	cp $(addprefix $(LP_VIEWS)/,$(COMMITTED_VIEWS)) views/release_1_2/
	@echo "copied $(COMMITTED_VIEWS) from $(LP_VIEWS) to views/release_1_2/"

# Compare the release 1.2 timing models with its routed block
lp-abstract-check: lp-views
	env VIEWS_DIR=$(LP_VIEWS) sta -no_splash -exit scripts/check_abstract.tcl

# Draw the release 1.2 floorplan, with the cells coloured by clock region
LP_INPUTS_image = $(LP_FINAL)/blesbok_itr.def $(LP_SRC)/rtl/blesbok_itr.sv flow/layout_image.py
$(LP_STAMPS)/image.inputs: | $(LP_FINAL)/blesbok_itr.def
doc/layout_release_1_2.png: $(LP_STAMPS)/image.inputs
	klayout -zz -rd in_def=$(LP_FINAL)/blesbok_itr.def -rd top_rtl=$(LP_SRC)/rtl/blesbok_itr.sv -rd platform_dir=$(PLATFORM_DIR) \
	    -rd out_png=$@ -r flow/layout_image.py > $(LP_FLOW)/logs/image.log 2>&1 || (tail -20 $(LP_FLOW)/logs/image.log; exit 1)
	@echo "wrote $@"
lp-image: doc/layout_release_1_2.png

# Run every own check on the release 1.2 layout, after its sign-off run
LP_SIGNOFF_OUT = build/signoff/blesbok_itr-lp
.PHONY: lp-checks
lp-checks:
	status=0; \
	env CLOCK_DB=$(LP_FINAL)/blesbok_itr.odb CLOCK_SPEF=$(LP_SIGNOFF_OUT)/parasitics/SS.spef $(PNR_CMD) scripts/clock_figures.tcl || status=1; \
	for corner in slow:SS fast:FF; do \
	    env CLOCK_CORNER=$${corner%:*} CLOCK_DB=$(LP_FINAL)/blesbok_itr.odb \
	        CLOCK_SPEF=$(LP_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef $(PNR_CMD) scripts/clock_latencies.tcl || status=1; \
	done; \
	python3 scripts/slvt_share.py $(LP_FINAL)/blesbok_itr.def || status=1; \
	env FLOW_DIR=$(LP_FLOW) python3 scripts/check_floorplan.py --listed utilization=lp_start_utilization \
	    --placed-def $(LP_FINAL)/blesbok_itr.def || status=1; \
	env SCAN_DB=$(LP_FINAL)/blesbok_itr.odb BUILD_DIR=build/checks/lp_scan PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" bash tests/scan/run.sh || status=1; \
	env DESIGN_JSON=$(LP_DESIGN) BUILD_DIR=build/checks/lp_reset SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh || status=1; \
	env DESIGN_JSON=$(LP_DESIGN) EQUIV_DB=$(LP_FINAL)/blesbok_itr.odb EQUIV_STAGES=$(LP_FLOW)/synth/stages EQUIV_WORK=build/checks/equiv_lp $(EQUIV_JOB) || status=1; \
	$(MAKE) --no-print-directory lp-equiv-rtl || status=1; \
	env VIEWS_DIR=$(LP_VIEWS) sta -no_splash -exit scripts/check_abstract.tcl || status=1; \
	$(MAKE) --no-print-directory lp-power-split || status=1; \
	exit $$status

# Split the release 1.2 workload power and hold the fifteen SRAM clock pins to 1 mW
.PHONY: lp-power-split
lp-power-split:
	mkdir -p build/checks
	python3 scripts/power_split.py $(LP_SIGNOFF_OUT) --netlist $(LP_FINAL)/blesbok_itr.v --target "sram_clock<=1" \
	    -o build/checks/power_split_1_2.rst

# Sum the scan netlists' cell area by unit and kind: release 1.0, release 1.1's RTL through the
# release flow's first stages, and release 1.2
LP_AREA_FLOW = build/area_1_1
.PHONY: lp-area
lp-area: eco-src lp-src
	$(MAKE) --no-print-directory build/flow/5_scan_replace.odb
	$(MAKE) --no-print-directory FLOW_DIR=$(LP_AREA_FLOW) RTL_FILES="$(ECO_RTL_FILES)" $(LP_AREA_FLOW)/5_scan_replace.odb
	$(LP_MAKE) $(LP_FLOW)/5_scan_replace.odb
	for def in build/flow $(LP_AREA_FLOW) $(LP_FLOW); do python3 scripts/area_by_unit.py $$def/5_scan_replace.def || exit 1; done
