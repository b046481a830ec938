# LOESS-TPG build and checks

NUM_CORES ?= 4
BUILD_DIR ?= build/loess_tpg
SIGNOFF_CONFIG = signoff/loess_tpg.toml
SIGNOFF_OUT = build/signoff
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: all ci ci-benches bench early floorplan-check model clean signoff signoff-run own-checks own-self-tests \
	utilization-check notch-check reset-tree-check

all: flow-place

# The releases build on each other's databases and share build folders, so targets run in order; the tools inside
# them take NUM_CORES threads.
.NOTPARALLEL:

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
include checks/spare_cells.mk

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

ci: ci-benches eco2-design eco3-design eco4-design unit-tests flow-place equivalence early floorplan-check \
	restart-record-self-test four-state-self-test scan-kill-proof scan-kill-proof-self-test scan-kill-proof-eco4 \
	scan-kill-proof-eco4-self-test

# The benches of releases 1.0 and 1.1 with their mutants take most of CI and share nothing, so they run side by side,
# each at half the threads. Their logs follow in order.
CI_BENCH_CORES ?= $(shell echo $$(( ($(NUM_CORES) + 1) / 2 )))

ci-benches:
	@mkdir -p $(SIGNOFF_OUT)
	@status=0; \
	$(MAKE) --no-print-directory NUM_CORES=$(CI_BENCH_CORES) bench > $(SIGNOFF_OUT)/ci_bench.log 2>&1 & first=$$!; \
	$(MAKE) --no-print-directory NUM_CORES=$(CI_BENCH_CORES) eco-bench > $(SIGNOFF_OUT)/ci_eco_bench.log 2>&1 & \
	second=$$!; \
	wait $$first || status=1; \
	wait $$second || status=1; \
	cat $(SIGNOFF_OUT)/ci_bench.log $(SIGNOFF_OUT)/ci_eco_bench.log; \
	exit $$status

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

# The releases' checks run side by side, each in a make of its own with SIGNOFF_LANE_CORES threads, while the layouts
# of the later releases build one after the other at NUM_CORES, so that they repeat the release runs exactly. A lane
# starts once its release's database is written. The clock-tree check of release 1.3 compares with release 1.2's
# extracted layout, so its own checks wait until the 1.2 sign-off run has ended. Each lane's log and exit status are
# left in SIGNOFF_OUT/lanes, and the target fails if a layout or a lane failed.
SIGNOFF_LANE_CORES ?= 3
signoff_lanes = $(SIGNOFF_OUT)/lanes
release10_checks = handoff-check signoff-run own-checks own-self-tests handoff-self-test
release11_checks = eco-handoff-check eco-signoff-run eco-own-checks
release12_checks = eco2-handoff-check eco2-signoff-run eco2-own-checks
release13_checks = eco3n-handoff-check eco3-signoff-run
release14_checks = eco4-handoff-check eco4-signoff-run eco4-own-checks
signoff_lane = ( $(MAKE) --no-print-directory -k NUM_CORES=$(SIGNOFF_LANE_CORES) $(2) > $(signoff_lanes)/$(1).log 2>&1; \
	echo $$? > $(signoff_lanes)/$(1).status ) &

signoff: flow-final
	rm -rf $(signoff_lanes)
	mkdir -p $(signoff_lanes)
	@status=0; \
	$(call signoff_lane,release10,$(release10_checks)) \
	$(MAKE) --no-print-directory eco-final > $(signoff_lanes)/layout11.log 2>&1 || status=1; \
	[ $$status = 0 ] && $(call signoff_lane,release11,$(release11_checks)) \
	[ $$status = 0 ] && { $(MAKE) --no-print-directory eco2-final > $(signoff_lanes)/layout12.log 2>&1 || status=1; }; \
	[ $$status = 0 ] && ( $(MAKE) --no-print-directory -k NUM_CORES=$(SIGNOFF_LANE_CORES) $(release12_checks) \
	  > $(signoff_lanes)/release12.log 2>&1; echo $$? > $(signoff_lanes)/release12.status ) & \
	[ $$status = 0 ] && { $(MAKE) --no-print-directory eco3-synth eco3n-final > $(signoff_lanes)/layout13.log 2>&1 \
	  || status=1; }; \
	[ $$status = 0 ] && ( $(MAKE) --no-print-directory -k NUM_CORES=$(SIGNOFF_LANE_CORES) $(release13_checks) \
	  > $(signoff_lanes)/release13.log 2>&1; first=$$?; \
	  while [ ! -f $(signoff_lanes)/release12.status ]; do sleep 30; done; \
	  $(MAKE) --no-print-directory -k NUM_CORES=$(SIGNOFF_LANE_CORES) eco3n-own-checks >> $(signoff_lanes)/release13.log 2>&1; \
	  second=$$?; [ $$first = 0 ] && [ $$second = 0 ]; echo $$? > $(signoff_lanes)/release13.status ) & \
	[ $$status = 0 ] && { $(MAKE) --no-print-directory eco4-synth eco4-final > $(signoff_lanes)/layout14.log 2>&1 \
	  || status=1; }; \
	[ $$status = 0 ] && $(call signoff_lane,release14,$(release14_checks)) \
	wait; \
	for lane in release10 release11 release12 release13 release14; do \
	  lane_status=$$(cat $(signoff_lanes)/$$lane.status 2> /dev/null || echo missing); \
	  echo "signoff lane $$lane: exit $$lane_status (log $(signoff_lanes)/$$lane.log)"; \
	  [ "$$lane_status" = 0 ] || status=1; \
	done; \
	[ $$status = 0 ] || echo "signoff: a layout or a lane failed"; \
	exit $$status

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
	$(PYTHON) checks/floorplan_check.py --def $(final_def) --config flow/config.mk $(FLOORPLAN_CHECK_ARGS)

floorplan-self-test:
	$(PYTHON) checks/floorplan_check.py --def $(final_def) --config flow/config.mk --self-test tests/cases/floorplan

# Nothing in the notch on any layer of the GDS
notch-check:
	$(KLAYOUT_PYTHON) checks/notch_gds.py --gds $(final_gds)

notch-self-test:
	$(KLAYOUT_PYTHON) checks/notch_gds.py --gds $(final_gds) --self-test

# A, B and C reset trees disjoint from each reset pin
RESET_TREE_ARGS ?=

reset-tree-check:
	$(PYTHON) checks/reset_trees.py --def $(final_def) $(RESET_TREE_ARGS)

reset-tree-self-test:
	$(PYTHON) checks/reset_trees.py --def $(final_def) --self-test tests/cases/reset_trees $(RESET_TREE_ARGS)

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

# Releases 1.0 and 1.1 rebuilt unchanged: their final DEF and netlist against the hashes of their release runs
release10-unchanged release11-unchanged release12-unchanged release13-unchanged release14-unchanged: release%-unchanged:
	$(PYTHON) checks/release_hashes.py --expect runs/release$*_hashes.txt

release10-unchanged-self-test release11-unchanged-self-test release12-unchanged-self-test release13-unchanged-self-test release14-unchanged-self-test: release%-unchanged-self-test:
	$(PYTHON) checks/release_hashes.py --expect runs/release$*_hashes.txt --self-test

# Release 1.2
# Spare cells and full scan on the routed database of release 1.1, with release 1.1's function, sources and
# synthesized netlist. The ECO stage is in tools/eco.mk, the spare-cell check in checks/spare_cells.mk.
ECO2_DIR ?= build/eco2
ECO2_CONFIG = signoff/loess_tpg_eco2.toml
eco2_final_netlist = $(BUILD_DIR)/results/sky130hd/loess_tpg/eco2/6_final.v
eco2_stage_reports = $(BUILD_DIR)/reports/sky130hd/loess_tpg/eco2

# Lock and design checks of the configuration, for CI
eco2-design: eco-sources
	signoff run $(ECO2_CONFIG) --only lock,design -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco2_design

# The frozen comparison excepts the swapped flip-flops, taken from the ECO stage's own report.
eco2_frozen_reason = The ECO swaps the 22 flip-flops of the readout vote request (u_ro_vote) for scan flip-flops, \
	which are larger, so each is made anew under its own name and legalized near its old place. The ones listed \
	moved. Every other cell of the start keeps its place, and the spare cells are added.

eco2-frozen-update:
	$(PYTHON) flow/scripts/eco_frozen.py --changes $(eco2_stage_reports)/6_eco_changes.txt \
	  --target eco2-frozen-update --start build/eco1/final.def --keep ports pins pin_order outline placement \
	  --reason "$(eco2_frozen_reason)" --out signoff/loess_tpg_eco2.frozen.toml

eco2_check_vars = final_def=$(ECO2_DIR)/final.def final_gds=$(ECO2_DIR)/final.gds FLOORPLAN_CHECK_ARGS="--chain-balance 1" \
	CLOCK_TREE_DEF=$(ECO2_DIR)/final.def CLOCK_TREE_PARASITICS=$(SIGNOFF_OUT)/eco2_full/parasitics \
	CLOCK_TREE_OUT=$(ECO2_DIR)/clock_tree \
	RESET_TIMING_DEF=$(ECO2_DIR)/final.def RESET_TIMING_PARASITICS=$(SIGNOFF_OUT)/eco2_full/parasitics \
	RESET_TIMING_OUT=$(ECO2_DIR)/reset_timing \
	SIM_RTL_FILES="$(wildcard $(eco_src)/rtl/*.sv)" SIM_SYNTH_NETLIST=$(ECO_DIR)/synth.v \
	SIM_FINAL_NETLIST=$(eco2_final_netlist) SIM_SCAN_CHAINS=$(eco2_stage_reports)/scan_chains.txt \
	NETLIST_SIM_BUILD=$(ECO2_DIR)/netlist_sims
eco2_own_checks = utilization-check notch-check reset-tree-check clock-tree-check scan-shift four-state reset-timing \
	spare-check spare-check-self-test chain-balance-self-test
eco2_netlist_checks = restart-record-final-eco2 upset-record-final-eco2 upset-window-final-eco2 vote-count-final-eco2 \
	release10-unchanged release11-unchanged release11-unchanged-self-test

# The chains of one clock root stay equal within one flip-flop, as release 1.0's stitching left them. Release 1.1's
# layout, whose chain 3 lost two, is the bad case that the rule must fail.
chain-balance-self-test:
	@mkdir -p $(ECO2_DIR)
	@$(PYTHON) checks/floorplan_check.py --def $(ECO_DIR)/final.def --config flow/config.mk --chain-balance 1 \
	  > $(ECO2_DIR)/chain_balance_self_test.log 2>&1; \
	status=$$?; \
	if [ $$status = 1 ] && grep -q "^FAIL chains: the chain lengths on u_root_core differ by 3" \
	  $(ECO2_DIR)/chain_balance_self_test.log; then \
	  echo "chain balance self-test: PASS (release 1.1's chains fail the rule)"; \
	else \
	  echo "chain balance self-test: FAIL (exit $$status, see $(ECO2_DIR)/chain_balance_self_test.log)"; exit 1; \
	fi

# The function is release 1.1's, so the records and vote-count cases of release 1.1 run again on the 1.2 netlist
# alone, each in a folder of its own.
restart-record-final-eco2:
	$(MAKE) --no-print-directory ECO_FINAL=$(eco2_final_netlist) RESTART_ECO_BUILD=$(ECO2_DIR)/restart \
	  restart-record-final-eco1

upset-record-final-eco2 upset-window-final-eco2: %-final-eco2:
	$(MAKE) --no-print-directory ECO_FINAL=$(eco2_final_netlist) UPSET_ECO_BUILD=$(ECO2_DIR)/upset $*-final-eco1

vote-count-final-eco2: eco-sources
	$(MAKE) --no-print-directory VOTE_FINAL=$(eco2_final_netlist) VOTE_BUILD=$(ECO2_DIR)/vote_count vote-count-final

eco2-signoff-run:
	signoff run $(ECO2_CONFIG) --release -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco2_full

eco2-own-checks:
	$(MAKE) -k $(eco2_check_vars) $(eco2_own_checks)
	$(MAKE) -k $(eco2_netlist_checks)

# Release 1.2 after release 1.1: the ECO on the rebuilt 1.1 database, its hand-off views, its sign-off run and the
# own checks on its layout
eco2-signoff: eco2-final
	$(MAKE) -k eco2-handoff-check eco2-signoff-run eco2-own-checks

# Release 1.3
# The supervisor's vote request in three copies, a metal-only ECO on the routed database of release 1.2. Its RTL and
# bench changes are patches on top of release 1.1's patched sources.
ECO3_DIR ?= build/eco3
ECO3_CONFIG = signoff/loess_tpg_eco3.toml
eco3_src = $(ECO3_DIR)/src
eco3_inputs = $(eco_inputs) eco/rtl_release13.patch $(wildcard eco/bench_release13.patch)

eco3-sources: $(ECO3_DIR)/design.json

$(ECO3_DIR)/design.json: $(eco3_inputs)
	rm -rf $(eco3_src)
	mkdir -p $(eco3_src)
	cp -r rtl tb sim tests $(eco3_src)/
	patch -p1 -s -d $(eco3_src) < eco/rtl.patch
	for file in $(sort $(wildcard eco/test*.patch)) eco/rtl_release13.patch $(wildcard eco/bench_release13.patch); do \
	  if [ -s $$file ]; then patch -p1 -s -d $(eco3_src) < $$file || exit 1; fi; \
	done
	$(PYTHON) eco/eco_sources.py --design design.json --src $(eco3_src) \
	  $(addprefix --add ,$(eco_rtl_added)) $(addprefix --bench-add ,$(eco_bench_added)) \
	  $(addprefix --plusarg ,$(eco_runs_added)) --out $@

# Lock and design checks of the configuration, for CI
eco3-design: eco3-sources
	signoff run $(ECO3_CONFIG) --only lock,design -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco3_design

# Sign-off of release 1.3
# The own layout checks of release 1.2 run on the 1.3 layout. The spare check holds the used spares to the plan, the
# reset-tree check places the new copies by the register map, and the clock-tree check measures the arrival shift of
# each leaf that gained a flip-flop against release 1.2's layout and the plan's estimate.
eco3_final_netlist = $(BUILD_DIR)/results/sky130hd/loess_tpg/eco3/6_final.v
eco3_stage_reports = $(BUILD_DIR)/reports/sky130hd/loess_tpg/eco3
eco3_check_vars = final_def=$(ECO3_DIR)/final.def final_gds=$(ECO3_DIR)/final.gds FLOORPLAN_CHECK_ARGS="--chain-balance 1" \
	CLOCK_TREE_DEF=$(ECO3_DIR)/final.def CLOCK_TREE_PARASITICS=$(SIGNOFF_OUT)/eco3_full/parasitics \
	CLOCK_TREE_OUT=$(ECO3_DIR)/clock_tree \
	CLOCK_TREE_REFERENCE_DEF=$(ECO2_DIR)/final.def CLOCK_TREE_REFERENCE_PARASITICS=$(SIGNOFF_OUT)/eco2_full/parasitics \
	CLOCK_TREE_ESTIMATE=$(ECO3_DIR)/plan/used_spares.json \
	RESET_TREE_ARGS="--register-map $(ECO3_DIR)/plan/register_map.json" \
	RESET_TIMING_DEF=$(ECO3_DIR)/final.def RESET_TIMING_PARASITICS=$(SIGNOFF_OUT)/eco3_full/parasitics \
	RESET_TIMING_OUT=$(ECO3_DIR)/reset_timing RESET_TIMING_ARGS="--unloaded u_reset_ref.u_sync_d." \
	SPARE_DEF=$(ECO3_DIR)/final.def SPARE_USED=$(ECO3_DIR)/plan/used_spares.json SPARE_REPORT=$(ECO3_DIR)/spare_cells.txt \
	SIM_RTL_FILES="$(wildcard $(eco3_src)/rtl/*.sv)" SIM_SYNTH_NETLIST=$(ECO3_DIR)/synth.v \
	SIM_FINAL_NETLIST=$(eco3_final_netlist) SIM_SCAN_CHAINS=$(eco3_stage_reports)/scan_chains.txt \
	NETLIST_SIM_BUILD=$(ECO3_DIR)/netlist_sims
eco3_own_checks = utilization-check notch-check reset-tree-check reset-tree-self-test clock-tree-check \
	clock-tree-self-test scan-shift four-state reset-timing spare-check spare-check-self-test
eco3_netlist_self_tests = reset-timing-unloaded-self-test
eco3_netlist_checks = restart-record-final-eco3 upset-record-final-eco3 upset-window-final-eco3 vote-count-eco3 \
	vote-count-release12 release10-unchanged release11-unchanged release12-unchanged release12-unchanged-self-test

eco3-signoff-run:
	signoff run $(ECO3_CONFIG) --release -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco3_full

# The own layout checks on the metal-only attempt, which the sign-off configuration no longer describes
eco3-own-checks:
	$(MAKE) -k $(eco3_check_vars) $(eco3_own_checks)

# Release 1.3 moves every clear of ref tree D to tree A, so the reset-timing check is told that u_reset_ref.u_sync_d
# releases no pin. On release 1.2's layout, where it still does, the same setting must fail.
reset-timing-unloaded-self-test:
	@mkdir -p $(ECO3_DIR)
	@$(MAKE) --no-print-directory RESET_TIMING_DEF=$(ECO2_DIR)/final.def \
	  RESET_TIMING_PARASITICS=$(SIGNOFF_OUT)/eco2_full/parasitics RESET_TIMING_CORNERS=ss_100C_1v60 \
	  RESET_TIMING_OUT=$(ECO3_DIR)/reset_timing_unloaded_self_test RESET_TIMING_ARGS="--unloaded u_reset_ref.u_sync_d." \
	  reset-timing > $(ECO3_DIR)/reset_timing_unloaded_self_test.log 2>&1; \
	status=$$?; \
	if [ $$status != 0 ] && grep -q "u_reset_ref.u_sync_d.* pins, but is given as releasing none" \
	  $(ECO3_DIR)/reset_timing_unloaded_self_test.log; then \
	  echo "reset timing unloaded self-test: PASS (release 1.2's ref tree D fails the setting)"; \
	else \
	  echo "reset timing unloaded self-test: FAIL (exit $$status, see $(ECO3_DIR)/reset_timing_unloaded_self_test.log)"; \
	  exit 1; \
	fi

# Release 1.3 with new cells, the release itself: the same layout checks on its DEF, GDS and netlist. The spares are
# all unused again, so the spare check holds them to release 1.2's rules, and the register map comes from the ECO's
# edits.
eco3n_final_netlist = $(BUILD_DIR)/results/sky130hd/loess_tpg/eco3n/6_final.v
eco3n_stage_reports = $(BUILD_DIR)/reports/sky130hd/loess_tpg/eco3n
eco3n_check_vars = final_def=$(ECO3N_DIR)/final.def final_gds=$(ECO3N_DIR)/final.gds FLOORPLAN_CHECK_ARGS="--chain-balance 1" \
	CLOCK_TREE_DEF=$(ECO3N_DIR)/final.def CLOCK_TREE_PARASITICS=$(SIGNOFF_OUT)/eco3_full/parasitics \
	CLOCK_TREE_OUT=$(ECO3N_DIR)/clock_tree \
	RESET_TREE_ARGS="--register-map $(ECO3N_DIR)/plan/register_map.json" \
	RESET_TIMING_DEF=$(ECO3N_DIR)/final.def RESET_TIMING_PARASITICS=$(SIGNOFF_OUT)/eco3_full/parasitics \
	RESET_TIMING_OUT=$(ECO3N_DIR)/reset_timing RESET_TIMING_ARGS="--unloaded u_reset_ref.u_sync_d." \
	SPARE_DEF=$(ECO3N_DIR)/final.def SPARE_REPORT=$(ECO3N_DIR)/spare_cells.txt SPARE_ARGS="--unloaded-tree ref:d" \
	SIM_RTL_FILES="$(wildcard $(eco3_src)/rtl/*.sv)" SIM_SYNTH_NETLIST=$(ECO3_DIR)/synth.v \
	SIM_FINAL_NETLIST=$(eco3n_final_netlist) SIM_SCAN_CHAINS=$(eco3n_stage_reports)/scan_chains.txt \
	NETLIST_SIM_BUILD=$(ECO3N_DIR)/netlist_sims
eco3n_own_checks = utilization-check notch-check reset-tree-check reset-tree-self-test clock-tree-check \
	clock-tree-self-test scan-shift four-state reset-timing spare-check spare-check-self-test
eco3n_netlist_checks = restart-record-final-eco3 upset-record-final-eco3 upset-window-final-eco3 vote-count-eco3 \
	vote-count-release12 release10-unchanged release11-unchanged release12-unchanged release12-unchanged-self-test \
	reset-timing-unloaded-self-test spare-unloaded-self-test

# The spare check's setting of release 1.3 (ref tree D unloaded) must fail on release 1.2's layout.
spare-unloaded-self-test:
	@mkdir -p $(ECO3N_DIR)
	@$(PYTHON) checks/spare_cells.py --def $(ECO2_DIR)/final.def --plan $(ECO2_DIR)/plan/spare_clusters.json \
	  --rules flow/spare_cells.toml --unloaded-tree ref:d > $(ECO3N_DIR)/spare_unloaded_self_test.log 2>&1; \
	status=$$?; \
	if [ $$status = 1 ] && grep -q "^FAIL tree: reset tree D of ref is given as unloaded" \
	  $(ECO3N_DIR)/spare_unloaded_self_test.log; then \
	  echo "spare unloaded self-test: PASS (release 1.2's ref tree D fails the setting)"; \
	else \
	  echo "spare unloaded self-test: FAIL (exit $$status, see $(ECO3N_DIR)/spare_unloaded_self_test.log)"; exit 1; \
	fi

# The frozen comparison lists the cells that the ECO stage removed, taken from its own report.
eco3n_frozen_reason = Release 1.3 builds the supervisor's vote request in three copies from new cells. The old \
	request logic that fed the single request (its next state and the first-cycle term of the count) drove only what \
	the fix replaces, so the ECO stage swept it as unloaded. No cell of the start moved.

eco3n-frozen-update:
	$(PYTHON) flow/scripts/eco_frozen.py --removed $(eco3n_stage_reports)/6_eco_removed.txt \
	  --target eco3n-frozen-update --start build/eco2/final.def --keep ports pins pin_order outline placement \
	  --reason "$(eco3n_frozen_reason)" --out signoff/loess_tpg_eco3.frozen.toml

.PHONY: eco3n-own-checks eco3n-signoff eco3n-frozen-update spare-unloaded-self-test

eco3n-own-checks:
	$(MAKE) -k $(eco3n_check_vars) $(eco3n_own_checks)
	$(MAKE) -k $(eco3n_netlist_checks)

eco3n-signoff: eco3-synth eco3n-final
	$(MAKE) -k eco3n-handoff-check eco3-signoff-run eco3n-own-checks

# The records of release 1.1 on the 1.3 netlist, with the patched sources of release 1.3
eco3_records = RESTART_SRC=$(ECO3_DIR)/src RESTART_DESIGN_JSON=$(ECO3_DIR)/design.json \
	RESTART_BUILD=$(ECO3N_DIR)/restart RESTART_SYNTH=$(ECO3_DIR)/synth.v RESTART_FINAL=$(eco3n_final_netlist) \
	RESTART_PLUSARGS=+idle_stops RESTART_TRACKED="design.json eco rtl sim tb tests" \
	RESTART_DOCUMENT=runs/restart_record_eco3.rst \
	UPSET_SRC=$(ECO3_DIR)/src UPSET_DESIGN_JSON=$(ECO3_DIR)/design.json UPSET_BUILD=$(ECO3N_DIR)/upset \
	UPSET_SYNTH=$(ECO3_DIR)/synth.v UPSET_FINAL=$(eco3n_final_netlist)

.PHONY: eco3-design eco3-signoff-run eco3-own-checks reset-timing-unloaded-self-test restart-record-final-eco3 upset-record-final-eco3 \
	upset-window-final-eco3

restart-record-final-eco3 upset-record-final-eco3 upset-window-final-eco3: %-final-eco3: eco3-sources
	@$(MAKE) --no-print-directory $(eco3_records) $*-final


# Release 1.4
# The repair of the age rule, of trig_busy at a reopening, of a ref reset inside a clock stop and of the kill's release,
# an ECO with new cells on the routed database of release 1.3. Its RTL and bench changes are patches on top of release
# 1.3's patched sources.
ECO4_DIR ?= build/eco4
ECO4_CONFIG = signoff/loess_tpg_eco4.toml
eco4_src = $(ECO4_DIR)/src
eco4_patches = eco/rtl_release13.patch eco/bench_release13.patch eco/rtl_release14.patch eco/bench_release14.patch
eco4_inputs = $(eco_inputs) $(eco4_patches)
eco4_runs_added = +test=age_burst +test=reopen_busy +test=ref_stop

eco4-sources: $(ECO4_DIR)/design.json

$(ECO4_DIR)/design.json: $(eco4_inputs)
	rm -rf $(eco4_src)
	mkdir -p $(eco4_src)
	cp -r rtl tb sim tests $(eco4_src)/
	patch -p1 -s -d $(eco4_src) < eco/rtl.patch
	for file in $(sort $(wildcard eco/test*.patch)) $(eco4_patches); do \
	  if [ -s $$file ]; then patch -p1 -s -d $(eco4_src) < $$file || exit 1; fi; \
	done
	$(PYTHON) eco/eco_sources.py --design design.json --src $(eco4_src) \
	  $(addprefix --add ,$(eco_rtl_added)) $(addprefix --bench-add ,$(eco_bench_added)) \
	  $(addprefix --plusarg ,$(eco_runs_added) $(eco4_runs_added)) --out $@

# Lock and design checks of the configuration, for CI
eco4-design: eco4-sources
	signoff run $(ECO4_CONFIG) --only lock,design -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco4_design

# The bench of release 1.4 on its RTL
eco4-bench: eco4-sources
	signoff run $(ECO4_CONFIG) --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco4_bench

# The frozen comparison lists the cells that the ECO stage removed, taken from its own report.
eco4_reports_dir = $(BUILD_DIR)/reports/sky130hd/loess_tpg/eco4
eco4_frozen_reason = Release 1.4 replaces the next-state logic of both clock monitors, the busy limits of the event \
	builder and the clears of the roots with new cells, and drops the builder's fourth age-limit bit, which the \
	repaired limit no longer needs. The old logic drove only what the repair replaces, so the ECO stage swept it as \
	unloaded. No cell of the start moved.

eco4-frozen-update:
	$(PYTHON) flow/scripts/eco_frozen.py --removed $(eco4_reports_dir)/6_eco_removed.txt \
	  --target eco4-frozen-update --start build/eco3n/final.def --keep ports pins pin_order outline placement \
	  --reason "$(eco4_frozen_reason)" --out signoff/loess_tpg_eco4.frozen.toml

eco4-signoff-run:
	signoff run $(ECO4_CONFIG) --release -j $(NUM_CORES) --out $(SIGNOFF_OUT)/eco4_full

# Own checks of release 1.4
# The layout checks of release 1.3 run on the 1.4 layout with the constraints of release 1.4. The reset-timing check
# also requires every kill copy to reach its root through the kill synchronizer of its own letter alone, so that the
# roots' clears are reset-tree pins, timed for recovery and removal like the others.
eco4_final_netlist = $(BUILD_DIR)/results/sky130hd/loess_tpg/eco4/6_final.v
eco4_check_vars = final_def=$(ECO4_DIR)/final.def final_gds=$(ECO4_DIR)/final.gds FLOORPLAN_CHECK_ARGS="--chain-balance 1" \
	CLOCK_TREE_DEF=$(ECO4_DIR)/final.def CLOCK_TREE_PARASITICS=$(SIGNOFF_OUT)/eco4_full/parasitics \
	CLOCK_TREE_OUT=$(ECO4_DIR)/clock_tree CLOCK_TREE_CONSTRAINTS=constraints/eco4 \
	RESET_TREE_ARGS="--register-map $(ECO3N_DIR)/plan/register_map.json" \
	RESET_TIMING_DEF=$(ECO4_DIR)/final.def RESET_TIMING_PARASITICS=$(SIGNOFF_OUT)/eco4_full/parasitics \
	RESET_TIMING_OUT=$(ECO4_DIR)/reset_timing RESET_TIMING_CONSTRAINTS=constraints/eco4 \
	RESET_TIMING_ARGS="--unloaded u_reset_ref.u_sync_d. --kill-synchronized" \
	SPARE_DEF=$(ECO4_DIR)/final.def SPARE_REPORT=$(ECO4_DIR)/spare_cells.txt SPARE_ARGS="--unloaded-tree ref:d" \
	SIM_RTL_FILES="$(wildcard $(eco4_src)/rtl/*.sv)" SIM_SYNTH_NETLIST=$(ECO4_DIR)/synth.v \
	SIM_FINAL_NETLIST=$(eco4_final_netlist) SIM_SCAN_CHAINS=$(eco4_reports_dir)/scan_chains.txt \
	NETLIST_SIM_BUILD=$(ECO4_DIR)/netlist_sims
eco4_own_checks = utilization-check notch-check reset-tree-check reset-tree-self-test clock-tree-check \
	clock-tree-self-test scan-shift four-state reset-timing spare-check spare-check-self-test
eco4_netlist_checks = restart-record-final-eco4 upset-record-final-eco4 upset-window-final-eco4 vote-count-eco4 \
	scan-kill-proof-eco4 scan-kill-proof-eco4-self-test reset-timing-kill-self-test release10-unchanged \
	release11-unchanged release12-unchanged release13-unchanged release14-unchanged

eco4-own-checks:
	$(MAKE) -k $(eco4_check_vars) $(eco4_own_checks)
	$(MAKE) -k $(eco4_netlist_checks)

eco4-signoff: eco4-final
	$(MAKE) -k eco4-handoff-check eco4-signoff-run eco4-own-checks

# The kill rule of the reset-timing check must fail on release 1.3's layout, whose kill copies clear the roots' flops
# straight from clk_ref. The flow's own parasitics of that layout serve, since the rule reads only which pins each
# kill copy reaches.
reset-timing-kill-self-test:
	@mkdir -p $(ECO4_DIR)/reset_timing_kill_self_test
	@ln -sfn $(abspath $(BUILD_DIR))/results/sky130hd/loess_tpg/eco3n/6_final.spef \
	  $(ECO4_DIR)/reset_timing_kill_self_test/ss_100C_1v60.spef
	@$(MAKE) --no-print-directory RESET_TIMING_DEF=$(ECO3N_DIR)/final.def \
	  RESET_TIMING_PARASITICS=$(ECO4_DIR)/reset_timing_kill_self_test RESET_TIMING_CORNERS=ss_100C_1v60 \
	  RESET_TIMING_OUT=$(ECO4_DIR)/reset_timing_kill_self_test/out \
	  RESET_TIMING_ARGS="--unloaded u_reset_ref.u_sync_d. --kill-synchronized" \
	  reset-timing > $(ECO4_DIR)/reset_timing_kill_self_test.log 2>&1; \
	status=$$?; \
	if [ $$status != 0 ] && grep -q "which is not a kill synchronizer of its own letter" \
	  $(ECO4_DIR)/reset_timing_kill_self_test.log; then \
	  echo "reset timing kill self-test: PASS (release 1.3's kill copies fail the rule)"; \
	else \
	  echo "reset timing kill self-test: FAIL (exit $$status, see $(ECO4_DIR)/reset_timing_kill_self_test.log)"; \
	  exit 1; \
	fi

# The records of release 1.1 on the 1.4 netlist, with the patched sources of release 1.4
eco4_records = RESTART_SRC=$(ECO4_DIR)/src RESTART_DESIGN_JSON=$(ECO4_DIR)/design.json \
	RESTART_BUILD=$(ECO4_DIR)/restart RESTART_SYNTH=$(ECO4_DIR)/synth.v RESTART_FINAL=$(eco4_final_netlist) \
	RESTART_PLUSARGS=+idle_stops RESTART_TRACKED="design.json eco rtl sim tb tests" \
	RESTART_DOCUMENT=runs/restart_record_eco4.rst RESTART_RECORD_ARGS="--reopen-crossings 7" \
	UPSET_SRC=$(ECO4_DIR)/src UPSET_DESIGN_JSON=$(ECO4_DIR)/design.json UPSET_BUILD=$(ECO4_DIR)/upset \
	UPSET_SYNTH=$(ECO4_DIR)/synth.v UPSET_FINAL=$(eco4_final_netlist)

restart-record-final-eco4 upset-record-final-eco4 upset-window-final-eco4: %-final-eco4: eco4-sources
	@$(MAKE) --no-print-directory $(eco4_records) $*-final

# The vote-count cases of release 1.3 on the 1.4 RTL and netlists, whose vote request is release 1.3's
vote-count-eco4: eco4-sources
	@$(MAKE) --no-print-directory VOTE_ECO3=$(ECO4_DIR) VOTE_BUILD=build/vote_count_eco4 \
	  vote_eco3_final=$(eco4_final_netlist) vote-count-eco3

.PHONY: eco4-sources eco4-design eco4-bench eco4-frozen-update eco4-signoff-run eco4-own-checks eco4-signoff \
	reset-timing-kill-self-test restart-record-final-eco4 upset-record-final-eco4 upset-window-final-eco4 \
	vote-count-eco4

clean:
	rm -rf $(BUILD_DIR) $(ECO_DIR) $(ECO2_DIR) $(ECO3_DIR) $(ECO3N_DIR) $(ECO4_DIR) $(SIGNOFF_OUT)
