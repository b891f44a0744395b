# Blesbok-ITR build

include tools/tools.mk
include flow/flow.mk

SIGNOFF_CONFIG = signoff/blesbok_itr.toml
DESIGN_FILES = $(shell python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files']))")

.PHONY: all lint unit cases check-model bench ci early signoff

all: place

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

# Run the top-level testbench and its mutants under sign-off
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j 4 --out build/signoff/bench

# Hold the placed design to its constraints before routing
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/8_place_detail.def --out build/signoff/early

# Checks of every landing
ci: check-model bench place early
	python3 scripts/check_floorplan.py
