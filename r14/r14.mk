# Blesbok-ITR release 1.4: area recovery, as a new layout of release 1.3's function

R14_DIR ?= build/r14
R14_FLOW = $(R14_DIR)/flow
R14_FINAL = $(R14_FLOW)/final
R14_VIEWS = $(R14_DIR)/views
R14_STAMPS = $(R14_DIR)/stamps
R14_DESIGN = r13/design.json
R14_CONFIG = signoff/blesbok_itr_r14.toml
R14_SPARES = r14/spare_map.txt

# Run the release flow's stages on release 1.3's patched sources, with release 1.4's cell list in
# synthesis and repair, and release 1.3's spare groups placed before global placement
R14_MAKE = $(MAKE) --no-print-directory FLOW_DIR=$(R14_FLOW) VIEWS_DIR=$(R14_VIEWS) RTL_FILES="$(R13_RTL_FILES)" \
    SYNTH_SCRIPT=$(SYNTH_R14_SCRIPT) FLOW_SETTINGS=r14/settings.tcl SPARE_SOURCE=$(R14_SPARES)

.PHONY: r14-synth r14-place r14-cts r14-route r14 r14-gds r14-views

r14-synth: r13-src
	$(R14_MAKE) synth
r14-place: r13-src
	$(R14_MAKE) place
r14-cts: r13-src
	$(R14_MAKE) cts
r14-route: r13-src
	$(R14_MAKE) route
r14: r13-src
	$(R14_MAKE) final
r14-gds: r13-src
	$(R14_MAKE) gds
r14-views: r13-src
	$(R14_MAKE) views

.PHONY: r14-early r14-equiv r14-slvt r14-floorplan-check r14-spares-stitched r14-scan-shift-placed

# Hold the placed release 1.4 design to its constraints before routing
r14-early: r14-place
	signoff run $(R14_CONFIG) --early $(R14_FLOW)/8_place_detail.def --out build/signoff/r14_early

# Prove the placed release 1.4 netlist equal to its RTL
r14-equiv: r14-place
	env DESIGN_JSON=$(R14_DESIGN) EQUIV_DB=$(R14_FLOW)/8_place_detail.odb EQUIV_STAGES=$(R14_FLOW)/synth/stages \
	    EQUIV_SYNTH=$(R14_FLOW)/synth/synth.v $(EQUIV_JOB)

# Count the SLVT share, and check the floorplan and scan targets on the scan netlist with its spares
r14-slvt: r14-place
	python3 scripts/slvt_share.py $(R14_FLOW)/8_place_detail.def
r14-floorplan-check: r14-place
	env FLOW_DIR=$(R14_FLOW) python3 scripts/check_floorplan.py --scan-def $(R14_FLOW)/5_spares.def

# Check the spare groups once the chains are stitched
r14-spares-stitched: r14-place
	python3 scripts/check_spares.py $(R14_FLOW)/7_scan_stitch.def

.PHONY: r14-views-commit r14-abstract-check r14-image r14-checks r14-power-split r14-area-placed

# Copy the small release 1.4 views into views/release_1_4/
r14-views-commit: r14-views
	mkdir -p views/release_1_4
	cp $(addprefix $(R14_VIEWS)/,$(COMMITTED_VIEWS)) views/release_1_4/
	@echo "copied $(COMMITTED_VIEWS) from $(R14_VIEWS) to views/release_1_4/"

# Compare the release 1.4 timing models with its routed block
r14-abstract-check: r14-views
	env VIEWS_DIR=$(R14_VIEWS) sta -no_splash -exit scripts/check_abstract.tcl

# Draw the release 1.4 floorplan, with the cells coloured by clock region
R14_INPUTS_image = $(R14_FINAL)/blesbok_itr.def $(R13_SRC)/rtl/blesbok_itr.sv flow/layout_image.py
$(R14_STAMPS)/%.inputs: FORCE
	@scripts/fingerprint $@ $(R14_INPUTS_$*)
$(R14_STAMPS)/image.inputs: | $(R14_FINAL)/blesbok_itr.def
doc/layout_release_1_4.png: $(R14_STAMPS)/image.inputs
	klayout -zz -rd in_def=$(R14_FINAL)/blesbok_itr.def -rd top_rtl=$(R13_SRC)/rtl/blesbok_itr.sv -rd platform_dir=$(PLATFORM_DIR) \
	    -rd out_png=$@ -r flow/layout_image.py > $(R14_FLOW)/logs/image.log 2>&1 || (tail -20 $(R14_FLOW)/logs/image.log; exit 1)
	@echo "wrote $@"
r14-image: doc/layout_release_1_4.png

# Split the scan netlist with its spares and the final layout by unit, kind and cell class
r14-area-placed: r14
	python3 scripts/area_record.py $(R14_FLOW)/5_spares.def
	python3 scripts/area_record.py $(R14_FINAL)/blesbok_itr.def

# Run every own check on the release 1.4 layout, after its sign-off run
R14_SIGNOFF_OUT = build/signoff/blesbok_itr-r14
r14-checks:
	status=0; \
	env CLOCK_DB=$(R14_FINAL)/blesbok_itr.odb CLOCK_SPEF=$(R14_SIGNOFF_OUT)/parasitics/SS.spef $(PNR_CMD) scripts/clock_figures.tcl || status=1; \
	for corner in slow:SS fast:FF; do \
	    env CLOCK_CORNER=$${corner%:*} CLOCK_DB=$(R14_FINAL)/blesbok_itr.odb \
	        CLOCK_SPEF=$(R14_SIGNOFF_OUT)/parasitics/$${corner#*:}.spef $(PNR_CMD) scripts/clock_latencies.tcl || status=1; \
	done; \
	python3 scripts/slvt_share.py $(R14_FINAL)/blesbok_itr.def || status=1; \
	env FLOW_DIR=$(R14_FLOW) python3 scripts/check_floorplan.py --scan-def $(R14_FLOW)/5_spares.def \
	    --placed-def $(R14_FINAL)/blesbok_itr.def || status=1; \
	python3 scripts/check_spares.py $(R14_FLOW)/7_scan_stitch.def || status=1; \
	python3 scripts/check_spares.py $(R14_FINAL)/blesbok_itr.def || status=1; \
	env SCAN_DB=$(R14_FINAL)/blesbok_itr.odb BUILD_DIR=build/checks/r14_scan PNR_CMD="$(PNR_CMD)" SIM_CMD="$(SIM_CMD)" bash tests/scan/run.sh || status=1; \
	env DESIGN_JSON=$(R14_DESIGN) BUILD_DIR=build/checks/r14_reset SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh || status=1; \
	env DESIGN_JSON=$(R14_DESIGN) EQUIV_DB=$(R14_FINAL)/blesbok_itr.odb EQUIV_STAGES=$(R14_FLOW)/synth/stages \
	    EQUIV_SYNTH=$(R14_FLOW)/synth/synth.v EQUIV_WORK=build/checks/equiv_r14 $(EQUIV_JOB) || status=1; \
	env VIEWS_DIR=$(R14_VIEWS) sta -no_splash -exit scripts/check_abstract.tcl || status=1; \
	$(MAKE) --no-print-directory r14-power-split || status=1; \
	exit $$status

# Split the release 1.4 workload power and hold the fifteen SRAM clock pins to 1 mW
r14-power-split:
	mkdir -p build/checks
	python3 scripts/power_split.py $(R14_SIGNOFF_OUT) --netlist $(R14_FINAL)/blesbok_itr.v --target "sram_clock<=1" \
	    -o build/checks/power_split_1_4.rst

# Split release 1.3's function, through the release flow's first five stages, by unit, kind and
# cell class, with the spares of release 1.3's layout
R14_AREA_FLOW = build/area_1_3
.PHONY: r14-area
r14-area: r13-src r13
	$(MAKE) --no-print-directory FLOW_DIR=$(R14_AREA_FLOW) RTL_FILES="$(R13_RTL_FILES)" $(R14_AREA_FLOW)/5_scan_replace.odb
	python3 scripts/area_record.py $(R14_AREA_FLOW)/5_scan_replace.def
	python3 scripts/area_record.py $(R13_FINAL)/blesbok_itr.def

# Write release 1.3's spare map again from its final layout, and fail if it differs from the one
# that release 1.4 places
.PHONY: r14-spare-map
r14-spare-map: r13
	mkdir -p $(R14_DIR)
	python3 scripts/spare_map.py $(R13_FINAL)/blesbok_itr.def -o $(R14_DIR)/spare_map.txt
	cmp $(R14_DIR)/spare_map.txt r14/spare_map.txt

# Run the four-state reset run on the routed netlist of release 1.4, and of release 1.3 beside it
# Both fail: the AHB slave's state register has no reset term of its own, which a gate-level
# simulation from unknown values cannot resolve. The miss is listed in the release notes.
.PHONY: r14-reset-netlist r13-reset-netlist
r14-reset-netlist: r13-src
	env DESIGN_JSON=$(R14_DESIGN) BUILD_DIR=build/checks/r14_reset_netlist RESET_NETLIST=$(R14_FINAL)/blesbok_itr.v \
	    SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh
r13-reset-netlist: r13-src
	env DESIGN_JSON=$(R13_DESIGN) BUILD_DIR=build/checks/r13_reset_netlist RESET_NETLIST=$(R13_FINAL)/blesbok_itr.v \
	    SIM_CMD="$(SIM_CMD)" bash tests/reset/run.sh

# Compare release 1.4's timing models with release 1.3's, port arc by port arc, at each corner
.PHONY: r14-model-changes
r14-model-changes:
	mkdir -p build/checks
	for corner in slow fast; do \
	    python3 scripts/compare_models.py views/release_1_3/blesbok_itr_$$corner.lib views/release_1_4/blesbok_itr_$$corner.lib \
	        --rst build/checks/model_changes_1_4_$$corner.rst --title "Release 1.3 to 1.4, $$corner corner" || exit 1; \
	done

# Draw the global routes' edges over capacity of releases 1.2 and 1.4 side by side
.PHONY: r14-congestion-map
r14-congestion-map:
	python3 scripts/congestion_map.py $(LP_FLOW)/reports/10_global_route_congestion.rpt \
	    $(R14_FLOW)/reports/10_global_route_congestion.rpt -o doc/congestion_release_1_4.png
