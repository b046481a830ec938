# LOESS-TPG build and checks

NUM_CORES ?= 4
BUILD_DIR ?= build/loess_tpg
SIGNOFF_CONFIG = signoff/loess_tpg.toml
SIGNOFF_OUT = build/signoff
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: all ci bench early floorplan-check model clean signoff signoff-run own-checks own-self-tests \
	utilization-check notch-check reset-tree-check

all: flow-place

include tools/tools.mk
include tools/units.mk
include model/model.mk
include tools/netlist_sims.mk
include tools/restart.mk
include tools/upset.mk
include checks/clock_tree.mk
include checks/reset_timing.mk
include checks/pin_table.mk
include checks/scan_kill_proof.mk
include tools/handoff.mk
include tools/mutants.mk
include tools/eco.mk
include tools/vote_count.mk

# Testbench runs on the RTL, their coverage, and mutants of the RTL against them
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/bench

# Constraints and taps on the placed layout
placed_def = $(flow_results)/3_place.def

early: flow-place
	signoff run $(SIGNOFF_CONFIG) --early $(placed_def) -j $(NUM_CORES) --out $(SIGNOFF_OUT)/early

# Floorplan and scan targets on the placed layout
floorplan-check: flow-place
	$(PYTHON) checks/floorplan_check.py --def $(placed_def) --config flow/config.mk
	$(PYTHON) checks/floorplan_check.py --def $(placed_def) --config flow/config.mk --self-test tests/cases/floorplan

ci: bench eco-bench unit-tests flow-place equivalence early floorplan-check restart-record-self-test \
	four-state-self-test scan-kill-proof scan-kill-proof-self-test

# Whole sign-off
# The layout is rebuilt from the sources to GDS, the sign-off command judges it, and the project's own checks measure
# what the command does not. Every step runs even when an earlier one fails, and the target fails if any did. The
# hand-off views are built and read back first, because the sign-off compares the committed ones with them.
final_def = $(BUILD_DIR)/final.def
final_gds = $(BUILD_DIR)/final.gds
own_checks = utilization-check notch-check reset-tree-check clock-tree-check scan-shift four-state restart-record \
	upset-record upset-window reset-timing scan-kill-proof release10-unchanged
own_self_tests = floorplan-self-test notch-self-test reset-tree-self-test clock-tree-self-test scan-shift-self-test \
	four-state-self-test restart-record-self-test upset-record-self-test reset-timing-self-test \
	scan-kill-proof-self-test release10-unchanged-self-test

signoff: flow-final
	$(MAKE) -k handoff-check signoff-run own-checks own-self-tests handoff-self-test eco-signoff

# Release 1.1 after release 1.0: the ECO on the rebuilt 1.0 database, its hand-off views, its sign-off run and the
# own checks on its layout
eco-signoff: eco-final
	$(MAKE) -k eco-handoff-check eco-signoff-run eco-own-checks

# The run applies the release bars, so that any item left open fails it.
signoff-run:
	signoff run $(SIGNOFF_CONFIG) --release -j $(NUM_CORES) --out $(SIGNOFF_OUT)/full

own-checks: $(own_checks)

own-self-tests: $(own_self_tests)

# Utilization on the L and the floorplan targets, on the routed layout
utilization-check:
	$(PYTHON) checks/floorplan_check.py --def $(final_def) --config flow/config.mk

floorplan-self-test:
	$(PYTHON) checks/floorplan_check.py --def $(final_def) --config flow/config.mk --self-test tests/cases/floorplan

# Nothing in the notch on any layer of the GDS
notch-check:
	$(KLAYOUT_PYTHON) checks/notch_gds.py --gds $(final_gds)

notch-self-test:
	$(KLAYOUT_PYTHON) checks/notch_gds.py --gds $(final_gds) --self-test

# A, B and C reset trees disjoint from each reset pin
reset-tree-check:
	$(PYTHON) checks/reset_trees.py --def $(final_def)

reset-tree-self-test:
	$(PYTHON) checks/reset_trees.py --def $(final_def) --self-test tests/cases/reset_trees

# Release 1.1
# The ECO's RTL and test changes are patches on a copy of the frozen sources, so that release 1.0 still rebuilds
# from rtl/ and tb/ as they stand.
ECO_DIR ?= build/eco1
ECO_CONFIG = signoff/loess_tpg_eco1.toml
eco_src = $(ECO_DIR)/src
eco_rtl_added = rtl/vote_request.sv
eco_bench_added =
eco_runs_added =
eco_inputs = eco/rtl.patch $(wildcard eco/test*.patch) eco/eco_sources.py design.json $(wildcard rtl/*.sv tb/*.sv sim/*.v) \
	$(shell find tests -type f)

eco-sources: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: $(eco_inputs)
	rm -rf $(eco_src)
	mkdir -p $(eco_src)
	cp -r rtl tb sim tests $(eco_src)/
	patch -p1 -s -d $(eco_src) < eco/rtl.patch
	for file in $(sort $(wildcard eco/test*.patch)); do \
	  if [ -s $$file ]; then patch -p1 -s -d $(eco_src) < $$file || exit 1; fi; \
	done
	$(PYTHON) eco/eco_sources.py --design design.json --src $(eco_src) \
	  $(addprefix --add ,$(eco_rtl_added)) $(addprefix --bench-add ,$(eco_bench_added)) \
	  $(addprefix --plusarg ,$(eco_runs_added)) --out $@

eco-bench: eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco1_bench

# Sign-off of release 1.1
# The ECO's own layout checks are the release's, run on the ECO's DEF, GDS and netlists.
eco_results = $(BUILD_DIR)/results/sky130hd/loess_tpg/eco1
eco_reports = $(BUILD_DIR)/reports/sky130hd/loess_tpg/eco1
eco_check_vars = final_def=$(ECO_DIR)/final.def final_gds=$(ECO_DIR)/final.gds \
	CLOCK_TREE_DEF=$(ECO_DIR)/final.def CLOCK_TREE_PARASITICS=$(SIGNOFF_OUT)/eco1_full/parasitics \
	CLOCK_TREE_OUT=$(ECO_DIR)/clock_tree \
	RESET_TIMING_DEF=$(ECO_DIR)/final.def RESET_TIMING_PARASITICS=$(SIGNOFF_OUT)/eco1_full/parasitics \
	RESET_TIMING_OUT=$(ECO_DIR)/reset_timing \
	SIM_RTL_FILES="$(wildcard $(eco_src)/rtl/*.sv)" SIM_SYNTH_NETLIST=$(ECO_DIR)/synth.v \
	SIM_FINAL_NETLIST=$(eco_results)/6_final.v SIM_SCAN_CHAINS=$(eco_reports)/scan_chains.txt \
	NETLIST_SIM_BUILD=$(ECO_DIR)/netlist_sims
eco_own_checks = utilization-check notch-check reset-tree-check clock-tree-check scan-shift four-state reset-timing
eco_vote_checks = vote-count vote-count-release10 vote-count-self-test restart-record-eco1 \
	restart-record-self-test-eco1 upset-record-eco1 upset-window-eco1

# The frozen comparison lists the cells that the ECO stage removed, taken from its own report.
eco_frozen_reason = The ECO replaces the plain synchronizer of the readout vote error (u_sync_vote_ro) by the \
	triplicated request, and rebuilds the vote-error OR tree in front of u_config_regs.vote_seen. Every other \
	removed cell drove only those two, so the ECO stage swept it as unloaded. No cell of the start moved.

eco-frozen-update:
	$(PYTHON) flow/scripts/eco_frozen.py --removed $(eco_reports)/6_eco_removed.txt \
	  --start $(BUILD_DIR)/final.def --keep ports pins pin_order outline placement \
	  --reason "$(eco_frozen_reason)" --out signoff/loess_tpg_eco1.frozen.toml

eco-signoff-run:
	signoff run $(ECO_CONFIG) --release -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco1_full

eco-own-checks:
	$(MAKE) -k $(eco_check_vars) $(eco_own_checks)
	$(MAKE) -k $(eco_vote_checks)

# Release 1.0 rebuilt unchanged: its final DEF and netlist against the hashes of its release run
release10-unchanged:
	$(PYTHON) checks/release_hashes.py --expect runs/release10_hashes.txt

release10-unchanged-self-test:
	$(PYTHON) checks/release_hashes.py --expect runs/release10_hashes.txt --self-test

clean:
	rm -rf $(BUILD_DIR) $(ECO_DIR) $(SIGNOFF_OUT)
