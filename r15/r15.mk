# Blesbok-ITR release 1.5: faults at resets and at command races mended in the RTL, as a new layout

R15_DIR ?= build/r15
R15_SRC = $(R15_DIR)/src
R15_FLOW = $(R15_DIR)/flow
R15_FINAL = $(R15_FLOW)/final
R15_VIEWS = $(R15_DIR)/views
R15_STAMPS = $(R15_DIR)/stamps
R15_DESIGN = r15/design.json
R15_CONFIG = signoff/blesbok_itr_r15.toml
R15_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(R15_DESIGN)'))['files']))")

$(R15_STAMPS)/%.inputs: FORCE
	@scripts/fingerprint $@ $(R15_INPUTS_$*)

# Copy release 1.3's patched sources and apply release 1.5's patches
.PHONY: r15-src
r15-src: $(R15_SRC)/applied
R15_INPUTS_src = $(R13_INPUTS_src) $(wildcard r15/rtl.patch r15/tb.patch)
$(R15_SRC)/applied: $(R15_STAMPS)/src.inputs $(R13_SRC)/applied
	rm -rf $(R15_SRC)
	mkdir -p $(R15_SRC)
	cp -r $(R13_SRC)/rtl $(R13_SRC)/tb $(R13_SRC)/tests $(R15_SRC)/
	patch -s -p1 -d $(R15_SRC) < r15/rtl.patch
	if [ -f r15/tb.patch ]; then patch -s -p1 -d $(R15_SRC) < r15/tb.patch; fi
	cd $(R15_SRC) && find rtl tb tests -type f | sort | xargs sha256sum > applied
	@echo "patched sources in $(R15_SRC)"

# Run release 1.4's flow, cell list and spare map on release 1.5's sources
R15_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(R15_FLOW) VIEWS_DIR=$(R15_VIEWS) RTL_FILES="$(R15_RTL_FILES)" \
    SYNTH_SCRIPT=$(SYNTH_R14_SCRIPT) FLOW_SETTINGS=r14/settings.tcl SPARE_SOURCE=$(R14_SPARES) \
    PLACE_FROM=5_spares FINAL_FROM=12_shift_eco

.PHONY: r15-synth r15-place r15-cts r15-route r15 r15-gds r15-views
r15-synth: r15-src
	$(R15_MAKE) synth
r15-place: r15-src
	$(R15_MAKE) place
r15-cts: r15-src
	$(R15_MAKE) cts
r15-route: r15-src
	$(R15_MAKE) route
r15: r15-src
	$(R15_MAKE) final
r15-gds: r15-src
	$(R15_MAKE) gds
r15-views: r15-src
	$(R15_MAKE) views

.PHONY: r15-views-commit r15-image r15-checks r15-power-split r15-reset-netlist r15-model-changes

# Copy the small release 1.5 views into views/release_1_5/
r15-views-commit: r15-views
	mkdir -p views/release_1_5
	cp $(addprefix $(R15_VIEWS)/,$(COMMITTED_VIEWS)) views/release_1_5/
	@echo "copied $(COMMITTED_VIEWS) from $(R15_VIEWS) to views/release_1_5/"

# Draw the release 1.5 floorplan, with the cells coloured by clock region
R15_INPUTS_image = $(R15_FINAL)/blesbok_itr.def $(R15_SRC)/rtl/blesbok_itr.sv flow/layout_image.py
$(R15_STAMPS)/image.inputs: | $(R15_FINAL)/blesbok_itr.def
doc/layout_release_1_5.png: $(R15_STAMPS)/image.inputs
	klayout -zz -rd in_def=$(R15_FINAL)/blesbok_itr.def -rd top_rtl=$(R15_SRC)/rtl/blesbok_itr.sv -rd platform_dir=$(PLATFORM_DIR) \
	    -rd out_png=$@ -r flow/layout_image.py > $(R15_FLOW)/logs/image.log 2>&1 || (tail -20 $(R15_FLOW)/logs/image.log; exit 1)
	@echo "wrote $@"
r15-image: doc/layout_release_1_5.png

# Run the four-state reset run on the routed netlist of release 1.5
r15-reset-netlist: r15-src
	env DESIGN_JSON=$(R15_DESIGN) BUILD_DIR=build/checks/r15_reset_netlist RESET_NETLIST=$(R15_FINAL)/blesbok_itr.v \
	    SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh

# Compare release 1.5's timing models with release 1.4's, port arc by port arc, at each corner
r15-model-changes:
	mkdir -p build/checks
	for corner in slow fast; do \
	    python3 scripts/compare_models.py views/release_1_4/blesbok_itr_$$corner.lib views/release_1_5/blesbok_itr_$$corner.lib \
	        --rst build/checks/model_changes_1_5_$$corner.rst --title "Release 1.4 to 1.5, $$corner corner" || exit 1; \
	done

# Run every own check on the release 1.5 layout, after its sign-off run
R15_SIGNOFF_OUT = build/signoff/blesbok_itr-r15
r15-checks:
	status=0; \
	env CLOCK_DB=$(R15_FINAL)/blesbok_itr.odb CLOCK_SPEF=$(R15_SIGNOFF_OUT)/parasitics/SS.spef $(PNR_CMD) scripts/clock_figures.tcl || status=1; \
	for corner in slow:SS fast:FF; do \
	    env CLOCK_CORNER=$${corner%:*} CLOCK_DB=$(R15_FINAL)/blesbok_itr.odb \
	        CLOCK_SPEF=$(R15_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef $(PNR_CMD) scripts/clock_latencies.tcl || status=1; \
	done; \
	python3 scripts/slvt_share.py $(R15_FINAL)/blesbok_itr.def || status=1; \
	env FLOW_DIR=$(R15_FLOW) python3 scripts/check_floorplan.py --scan-def $(R15_FLOW)/5_spares.def \
	    --placed-def $(R15_FINAL)/blesbok_itr.def || status=1; \
	python3 scripts/check_spares.py $(R15_FLOW)/7_scan_stitch.def || status=1; \
	python3 scripts/check_spares.py $(R15_FINAL)/blesbok_itr.def || status=1; \
	env SCAN_DB=$(R15_FINAL)/blesbok_itr.odb BUILD_DIR=build/checks/r15_scan PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" bash tests/scan/run.sh || status=1; \
	env DESIGN_JSON=$(R15_DESIGN) BUILD_DIR=build/checks/r15_reset SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh || status=1; \
	$(MAKE) --no-print-directory r15-powerup || status=1; \
	env DESIGN_JSON=$(R15_DESIGN) BUILD_DIR=build/checks/r15_reset_netlist RESET_NETLIST=$(R15_FINAL)/blesbok_itr.v \
	    SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh || status=1; \
	env DESIGN_JSON=$(R15_DESIGN) EQUIV_DB=$(R15_FINAL)/blesbok_itr.odb EQUIV_STAGES=$(R15_FLOW)/synth/stages \
	    EQUIV_SYNTH=$(R15_FLOW)/synth/synth.v EQUIV_WORK=build/checks/equiv_r15 $(EQUIV_JOB) || status=1; \
	env VIEWS_DIR=$(R15_VIEWS) sta -no_splash -exit scripts/check_abstract.tcl || status=1; \
	$(MAKE) --no-print-directory r15-power-split || status=1; \
	exit $$status

# Split the release 1.5 workload power and hold the fifteen SRAM clock pins to 1 mW
r15-power-split:
	mkdir -p build/checks
	python3 scripts/power_split.py $(R15_SIGNOFF_OUT) --netlist $(R15_FINAL)/blesbok_itr.v --target "sram_clock<=1" \
	    -o build/checks/power_split_1_5.rst

.PHONY: r15-early r15-equiv r15-slvt r15-floorplan-check r15-spares-stitched r15-bench r15-reset-sim

# Hold the placed release 1.5 design to its constraints before routing
r15-early: r15-place
	signoff run $(R15_CONFIG) --early $(R15_FLOW)/8_place_detail.def --out build/signoff/r15_early

# Prove the placed release 1.5 netlist equal to its RTL
r15-equiv: r15-place
	env DESIGN_JSON=$(R15_DESIGN) EQUIV_DB=$(R15_FLOW)/8_place_detail.odb EQUIV_STAGES=$(R15_FLOW)/synth/stages \
	    EQUIV_SYNTH=$(R15_FLOW)/synth/synth.v EQUIV_WORK=build/checks/equiv_r15_placed $(EQUIV_JOB)

# Count the SLVT share, and check the floorplan and scan targets on the scan netlist with its spares
r15-slvt: r15-place
	python3 scripts/slvt_share.py $(R15_FLOW)/8_place_detail.def
r15-floorplan-check: r15-place
	env FLOW_DIR=$(R15_FLOW) python3 scripts/check_floorplan.py --scan-def $(R15_FLOW)/5_spares.def

# Check the spare groups once the chains are stitched
r15-spares-stitched: r15-place
	python3 scripts/check_spares.py $(R15_FLOW)/7_scan_stitch.def

# Run the release 1.5 testbench with its mutants and coverage under sign-off
r15-bench: r15-src
	signoff run $(R15_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/r15_bench

# Run the four-state reset run on the release 1.5 RTL
r15-reset-sim: r15-src
	env DESIGN_JSON=$(R15_DESIGN) BUILD_DIR=build/checks/r15_reset SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh

# Run release 1.5's power-up tests from random start states of every flop
.PHONY: r15-powerup
r15-powerup: r15-src
	env DESIGN_JSON=$(R15_DESIGN) BUILD_DIR=build/checks/r15_powerup SIM_CMD="$(SIM_CMD)" \
	    SIM_RANDOM_START="$(SIM_RANDOM_START)" bash tests/powerup/run.sh

# Measure the bus wait bounds and the sample FIFO's clock ratio on the release 1.5 RTL, and on
# release 1.0's RTL for the wait behind a command handshake
.PHONY: r15-bounds
r15-bounds: r15-src
	status=0; \
	env DESIGN_JSON=$(R15_DESIGN) BUILD_DIR=build/checks/r15_bounds SIM_CMD="$(SIM_CMD)" bash tests/bounds/run.sh || status=1; \
	env DESIGN_JSON=design.json BUILD_DIR=build/checks/r10_bounds FIFO_RUNS= SIM_CMD="$(SIM_CMD)" bash tests/bounds/run.sh || status=1; \
	exit $$status

# Run release 1.5's new tests on release 1.4's RTL (release 1.3's patched sources), where each
# must fail: the five bench tests, and the power-up run, which must fail in some of its cases
.PHONY: r15-before
r15-before: r15-src r13-src
	status=0; \
	env DESIGN_JSON=r13/design.json BENCH_DIR=build/r15/src/tb BUILD_DIR=build/checks/r15_before \
	    SIM_CMD="$(SIM_CMD)" bash tests/before/run.sh || status=1; \
	if env DESIGN_JSON=r13/design.json POWERUP_BENCH=build/r15/src/tb/blesbok_itr_powerup_tb.sv \
	    BUILD_DIR=build/checks/r15_before_powerup SIM_CMD="$(SIM_CMD)" SIM_RANDOM_START="$(SIM_RANDOM_START)" \
	    bash tests/powerup/run.sh > build/checks/r15_before_powerup.log 2>&1; then \
	    echo "FAIL: the power-up run passes on release 1.4's RTL"; status=1; \
	fi; \
	grep -E "^powerup: |passed" build/checks/r15_before_powerup.log; \
	exit $$status
