# Blesbok-ITR build

include tools/tools.mk
include flow/flow.mk
include eco/eco.mk
include lp/lp.mk
include r13/r13.mk
include r14/r14.mk
include r15/r15.mk

SIGNOFF_CONFIG = signoff/blesbok_itr.toml
DESIGN_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))")

.PHONY: all lint unit cases check-model bench ci early signoff timing clock-figures clock-latencies slvt scan-shift reset-sim equiv path-excerpt

all: gds

# Lint the RTL
lint:
	verilator --lint-only -Wall -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM --top-module blesbok_itr $(DESIGN_FILES) tb/models/*.sv

# Run the unit testbenches
unit:
	@for run in tests/unit/*/run.sh; do echo "unit: $$run"; bash $$run || exit 1; done

# Regenerate and check the model's cases
cases:
	OPENBLAS_NUM_THREADS=1 python3 model/make_cases.py

check-model:
	OPENBLAS_NUM_THREADS=1 python3 model/check_model.py

# Run the top-level testbench, its mutants and coverage under sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/bench

# Hold the placed design to its constraints before routing
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/8_place_detail.def --out build/signoff/early

# Measure the clock targets on the tree
clock-figures:
	env CLOCK_DB=$(FLOW_DIR)/9_clock_tree.odb $(PNR_CMD) scripts/clock_figures.tcl

# Tabulate the clock latencies of the trunk plan at both corners, on sign-off's parasitics
clock-latencies:
	env CLOCK_CORNER=slow CLOCK_DB=$(FINAL_DIR)/blesbok_itr.odb CLOCK_SPEF=build/signoff/blesbok_itr/parasitics/SS.spef \
	    $(PNR_CMD) scripts/clock_latencies.tcl
	env CLOCK_CORNER=fast CLOCK_DB=$(FINAL_DIR)/blesbok_itr.odb CLOCK_SPEF=build/signoff/blesbok_itr/parasitics/FF.spef \
	    $(PNR_CMD) scripts/clock_latencies.tcl

# Count the SLVT share of the placed cells
slvt:
	python3 scripts/slvt_share.py $(FLOW_DIR)/8_place_detail.def

# Shift a pattern through every scan chain
scan-shift:
	env SCAN_DB=$(FLOW_DIR)/8_place_detail.odb PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" bash tests/scan/run.sh

# Check that no control output is unknown after each reset
reset-sim:
	env SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh

# Prove the placed netlist equal to the RTL
equiv:
	env EQUIV_DB=$(FLOW_DIR)/8_place_detail.odb $(EQUIV_JOB)

# Time the routed layout at every corner
timing: final
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks -j 8 --out build/signoff/timing

# Copy the small hand-off views into views/ for the repository
COMMITTED_VIEWS = blesbok_itr.lef blesbok_itr_slow.lib blesbok_itr_fast.lib blesbok_itr_func.sdc blesbok_itr_shift.sdc
views-commit: views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) views/
	@echo "copied $(COMMITTED_VIEWS) from $(VIEWS_DIR) to views/"

# Compare the timing models with the routed block at each corner
abstract-check: views
	env VIEWS_DIR=$(VIEWS_DIR) sta -no_splash -exit scripts/check_abstract.tcl

# Build release 1.5 and release 1.4, whose layout its frozen table compares against, then run
# release 1.5's whole sign-off and own checks. The layouts are separate targets, so make -j 2
# signoff builds them side by side. Every layout keeps its eight threads and the sign-off its
# four, so that each result repeats exactly. Releases 1.0 to 1.4 are signed off at the commit
# tagged release-1.4, with the targets signoff-1.0 to signoff-1.4, which stay outside make signoff.
ECO_SIGNOFF_OUT = build/signoff/blesbok_itr-eco
SIGNOFF_JOBS = 4
.PHONY: signoff signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5
.PHONY: build-1.0 build-1.1 build-1.2 build-1.3 build-1.4 build-1.5
signoff: signoff-1.5

# Build each release's GDS and views in one call, so that no two calls run a layout's stages at once
build-1.0: gds views
build-1.1: build-1.0
	$(MAKE) --no-print-directory eco-gds eco-views
build-1.2: lp-src
	$(LP_MAKE) gds views
build-1.3: build-1.2
	$(MAKE) --no-print-directory r13-gds r13-views
build-1.4: r13-src
	$(R14_MAKE) gds views
build-1.5: r15-src
	$(R15_MAKE) gds views

signoff-1.5: build-1.5 build-1.4
	status=0; \
	signoff run $(R15_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory r15-checks || status=1; \
	echo "release 1.5: sign-off and own checks exit $$status"; \
	exit $$status

signoff-1.0: build-1.0
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	env CLOCK_DB=$(FINAL_DIR)/blesbok_itr.odb CLOCK_SPEF=build/signoff/blesbok_itr/parasitics/SS.spef $(PNR_CMD) scripts/clock_figures.tcl || status=1; \
	for corner in slow:SS fast:FF; do \
	    env CLOCK_CORNER=$${corner%:*} CLOCK_DB=$(FINAL_DIR)/blesbok_itr.odb \
	        CLOCK_SPEF=build/signoff/blesbok_itr/parasitics/$${corner#*:}.spef $(PNR_CMD) scripts/clock_latencies.tcl || status=1; \
	done; \
	python3 scripts/slvt_share.py $(FINAL_DIR)/blesbok_itr.def || status=1; \
	env SCAN_DB=$(FINAL_DIR)/blesbok_itr.odb PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" bash tests/scan/run.sh || status=1; \
	env SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh || status=1; \
	env EQUIV_DB=$(FINAL_DIR)/blesbok_itr.odb EQUIV_WORK=build/checks/equiv_1_0 $(EQUIV_JOB) || status=1; \
	env VIEWS_DIR=$(VIEWS_DIR) sta -no_splash -exit scripts/check_abstract.tcl || status=1; \
	echo "release 1.0: sign-off and own checks exit $$status"; \
	exit $$status

signoff-1.1: build-1.1
	status=0; \
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	env CLOCK_DB=$(ECO_FINAL)/blesbok_itr.odb CLOCK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/SS.spef $(PNR_CMD) scripts/clock_figures.tcl || status=1; \
	for corner in slow:SS fast:FF; do \
	    env CLOCK_CORNER=$${corner%:*} CLOCK_DB=$(ECO_FINAL)/blesbok_itr.odb \
	        CLOCK_SPEF=$(ECO_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef $(PNR_CMD) scripts/clock_latencies.tcl || status=1; \
	done; \
	python3 scripts/slvt_share.py $(ECO_FINAL)/blesbok_itr.def || status=1; \
	python3 scripts/check_floorplan.py --placed-def $(ECO_FINAL)/blesbok_itr.def || status=1; \
	env SCAN_DB=$(ECO_FINAL)/blesbok_itr.odb BUILD_DIR=build/checks/eco_scan PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" bash tests/scan/run.sh || status=1; \
	env DESIGN_JSON=$(ECO_DESIGN) BUILD_DIR=build/checks/eco_reset SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh || status=1; \
	env DESIGN_JSON=$(ECO_DESIGN) EQUIV_DB=$(ECO_FINAL)/blesbok_itr.odb EQUIV_STAGES=$(ECO_DIR)/synth/stages \
	    EQUIV_SYNTH=$(ECO_DIR)/synth/synth.v EQUIV_WORK=build/checks/equiv_1_1 $(EQUIV_JOB) || status=1; \
	env VIEWS_DIR=$(ECO_VIEWS) sta -no_splash -exit scripts/check_abstract.tcl || status=1; \
	echo "release 1.1: sign-off and own checks exit $$status"; \
	exit $$status

signoff-1.2: build-1.2 build-1.1
	status=0; \
	signoff run $(LP_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory lp-checks || status=1; \
	echo "release 1.2: sign-off and own checks exit $$status"; \
	exit $$status

signoff-1.3: build-1.3
	status=0; \
	signoff run $(R13_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory r13-checks || status=1; \
	echo "release 1.3: sign-off and own checks exit $$status"; \
	exit $$status

signoff-1.4: build-1.4 build-1.3
	status=0; \
	signoff run $(R14_CONFIG) -j $(SIGNOFF_JOBS) || status=1; \
	$(MAKE) --no-print-directory r14-checks || status=1; \
	echo "release 1.4: sign-off and own checks exit $$status"; \
	exit $$status

# Split the workload power of releases 1.0 and 1.1 by group and by unit, from their sign-off runs
.PHONY: power-split power-split-test
power-split:
	mkdir -p build/checks
	python3 scripts/power_split.py build/signoff/blesbok_itr --netlist $(FINAL_DIR)/blesbok_itr.v -o build/checks/power_split_1_0.rst
	python3 scripts/power_split.py $(ECO_SIGNOFF_OUT) --netlist $(ECO_FINAL)/blesbok_itr.v -o build/checks/power_split_1_1.rst

# Show that the split fails on a damaged sign-off folder
power-split-test:
	bash tests/power_split/run.sh $(ECO_SIGNOFF_OUT) $(ECO_FINAL)/blesbok_itr.v

# Show that the timing model comparison fails on damaged models
.PHONY: compare-models-test
compare-models-test:
	bash tests/compare_models/run.sh views/release_1_2 views/release_1_3

# Excerpt the worst paths of the last whole sign-off run (SIGNOFF_RUN=05 writes runs/paths_signoff_05.rst)
SIGNOFF_OUT ?= build/signoff/blesbok_itr
path-excerpt:
	python3 scripts/path_excerpt.py $(SIGNOFF_OUT) $(if $(SIGNOFF_RUN),--run $(SIGNOFF_RUN) -o runs/paths_signoff_$(SIGNOFF_RUN).rst)

# Checks of every landing: the lock, release 1.5's testbench with its mutants and coverage, its
# reset, power-up and bound runs, and its new tests on release 1.4's RTL, where each must fail,
# and release 1.5 through placement with its proof, early sign-off, SLVT count,
# floorplan and spare checks, side by side
.PHONY: ci ci-bench-1.5 ci-place-1.5
ci: check-model r15-src
	$(MAKE) --no-print-directory -j 2 ci-bench-1.5 ci-place-1.5
ci-bench-1.5:
	signoff run $(R15_CONFIG) --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/ci_1_5
	$(MAKE) --no-print-directory r15-reset-sim r15-powerup r15-bounds r15-before
ci-place-1.5:
	$(MAKE) --no-print-directory r15-place r15-early r15-equiv r15-slvt r15-floorplan-check r15-spares-stitched
