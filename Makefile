# LOESS-TPG build and checks

NUM_CORES ?= 4
BUILD_DIR ?= build/loess_tpg
SIGNOFF_CONFIG = signoff/loess_tpg.toml
SIGNOFF_OUT = build/signoff
PYTHON ?= python3

.PHONY: all ci bench early floorplan-check model clean

all: flow-place

include tools/tools.mk
include tools/units.mk
include model/model.mk

# Testbench runs on the RTL, and mutants of the RTL against them
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed layout
placed_def = $(flow_results)/3_place.def

early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(placed_def) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed layout
floorplan-check: flow-place
	$(PYTHON) checks/floorplan_check.py --def $(placed_def) --config flow/config.mk
	$(PYTHON) checks/floorplan_check.py --def $(placed_def) --config flow/config.mk --self-test tests/cases/floorplan

ci: bench unit-tests flow-place equivalence early floorplan-check

clean:
	rm -rf $(BUILD_DIR) $(SIGNOFF_OUT)
