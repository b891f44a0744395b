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
