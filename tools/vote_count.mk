# Vote count cases of releases 1.1 and 1.3 beside the patched bench, on the RTL and the netlists (Poppy)

POPPY ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD_DIR ?= build/loess_tpg

VOTE_ECO ?= $(or $(ECO_DIR),build/eco1)
VOTE_BUILD ?= build/vote_count
VOTE_SYNTH ?= $(VOTE_ECO)/synth.v
VOTE_FINAL ?= $(BUILD_DIR)/results/sky130hd/loess_tpg/eco1/6_final.v
VOTE_SEED ?= 1
VOTE_TIMEOUT ?= 600
VOTE_THREADS ?= 4
VOTE_WRONG_CASE ?= running_readout_b

vote_build = $(abspath $(VOTE_BUILD))
vote_eco = $(VOTE_ECO)
vote_src = $(vote_eco)/src
vote_cells = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
vote_script = $(PYTHON) $(vote_src)/tests/vote_count/vote_count.py
vote_mutants = $(basename $(notdir $(wildcard tests/cases/vote_count/*.patch)))
vote_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))' 2> /dev/null)
vote_eco_design = $(call vote_files,$(vote_eco)/design.json,["files"])
vote_common = $(vote_src)/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(call vote_files,$(vote_eco)/design.json,["bench"]["files"]) \
	$(vote_src)/tests/upset/upset_gate_watch.sv $(vote_src)/tests/vote_count/vote_count.sv

# The kit's cell models without timing, for the cells that the RTL instantiates and for the netlists
vote_options = --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= -v $(vote_cells)/primitives.v \
	-v $(vote_cells)/sky130_fd_sc_hd.v

# Designs
# The release 1.0 run takes the frozen RTL as it stands with the patched bench and cases. A mutant run takes a
# copy of the patched RTL with one patch of tests/cases/vote_count applied in its own folder. Note that $* in these
# variables is the stem of the run rule, mutant-NAME.
vote-run-rtl: vote_design = $(vote_eco_design)
vote-run-rtl: vote_targets = --rtl $(vote_design)
vote-run-synth: vote_design = $(VOTE_SYNTH)
vote-run-synth: vote_targets = --netlist $(VOTE_SYNTH)
vote-run-synth: vote_defines = -DUPSET_NETLIST
vote-run-final: vote_design = $(VOTE_FINAL)
vote-run-final: vote_targets = --netlist $(VOTE_FINAL)
vote-run-final: vote_defines = -DUPSET_NETLIST
vote-run-release10: vote_design = $(call vote_files,design.json,["files"])
vote-run-release10: vote_targets = --rtl $(vote_design)
vote-run-wrong-expectation: vote_design = $(vote_eco_design)
vote-run-wrong-expectation: vote_targets = --rtl $(vote_design)
vote-run-wrong-expectation: vote_plusargs = +vote_wrong_case=$(VOTE_WRONG_CASE)
vote-run-mutant-%: vote_design = $(patsubst $(vote_src)/rtl/%,$(vote_build)/$*/rtl/%,$(vote_eco_design))
vote-run-mutant-%: vote_targets = --rtl $(vote_design)
vote-run-mutant-%: vote_prepare = cp -r $(vote_src)/rtl $(vote_build)/$*/ && \
	patch -p1 -s -d $(vote_build)/$* < tests/cases/vote_count/$(patsubst mutant-%,%,$*).patch

.PHONY: vote-count vote-count-rtl vote-count-synth vote-count-final vote-count-release10 vote-count-self-test
.NOTPARALLEL: vote-count vote-count-self-test

# Verdicts
vote-count: vote-run-rtl vote-run-synth vote-run-final
	@status=0; \
	for design in rtl synth final; do \
	  $(vote_script) judge --build $(vote_build)/$$design --design $$design || status=1; \
	done; \
	exit $$status

vote-count-rtl vote-count-synth vote-count-final: vote-count-%: vote-run-%
	@$(vote_script) judge --build $(vote_build)/$* --design $*

# Release 1.0 loses the disagreements that come while the core gate is closed, so its run must fail on a count.
vote-count-release10: vote-run-release10
	@$(vote_script) judge --build $(vote_build)/release10 --design release10 --expect miscount

# The unchanged RTL passes, the case with one count too many fails on that case, and every mutant fails a gate
# case, except the pre-fix variants of the vote request, which must miscount the case named here.
vote_expect_ack_from_seen_released_0 = --expect miscount --case stale_ack_readout_a
vote_expect_ack_from_seen = --expect miscount --case taken_not_seen_readout_c

vote-count-self-test: vote-run-rtl vote-run-wrong-expectation $(addprefix vote-run-mutant-,$(vote_mutants))
	@status=0; \
	$(vote_script) judge --build $(vote_build)/rtl --design rtl || status=1; \
	$(vote_script) judge --build $(vote_build)/wrong-expectation --design wrong-expectation --expect miscount \
	  --case $(VOTE_WRONG_CASE) || status=1; \
	$(foreach mutant,$(vote_mutants),$(vote_script) judge --build $(vote_build)/mutant-$(mutant) \
	  --design mutant-$(mutant) $(or $(vote_expect_$(mutant)),--expect gate) || status=1; ) \
	[ -n "$(vote_mutants)" ] || { echo "no mutant patches in tests/cases/vote_count"; status=1; }; \
	if [ $$status = 0 ]; then echo "VOTE COUNT SELF-TEST PASS"; else echo "VOTE COUNT SELF-TEST FAIL"; fi; \
	exit $$status

# Release 1.3
# The supervisor request cases beside the readout cases, on the sources of build/eco3. The bench's watchdog of the
# external run is shorter than all cases together, so every design runs them in VOTE_PARTS parts, each in a folder of
# its own, and is judged over all of them. The final netlist is release 1.3's with new cells, whose register map the
# ECO's edits name. Release 1.2 has the single supervisor request, and its final netlist must
# miscount every case named here.
VOTE_ECO3 ?= $(or $(ECO3_DIR),build/eco3)
VOTE_ECO3_SYNTH ?= $(VOTE_ECO3)/synth.v
VOTE_ECO3_MAP ?= $(or $(ECO3N_DIR),build/eco3n)/plan/register_map.json
VOTE_RELEASE12 ?= $(BUILD_DIR)/results/sky130hd/loess_tpg/eco2/6_final.v
VOTE_PARTS ?= 3

vote_eco3_final = $(BUILD_DIR)/results/sky130hd/loess_tpg/eco3n/6_final.v
vote_parts = $(shell seq 1 $(VOTE_PARTS))
vote_eco3_runs = $(foreach part,$(vote_parts),vote-run-eco3-$(1)-$(part))
vote_eco3_judge = $(vote_script) judge $(foreach part,$(vote_parts),--build $(vote_build)/eco3-$(1)-$(part)) \
	--design eco3-$(1)

vote-run-eco3-%: vote_eco = $(VOTE_ECO3)
vote-run-eco3-%: vote_plusargs = +vote_part=$(lastword $(subst -, ,$*)) +vote_parts=$(VOTE_PARTS)
vote-run-eco3-rtl-%: vote_design = $(vote_eco_design)
vote-run-eco3-rtl-%: vote_targets = --rtl $(vote_design) --supervisor triple
vote-run-eco3-synth-%: vote_design = $(VOTE_ECO3_SYNTH)
vote-run-eco3-synth-%: vote_targets = --netlist $(vote_design) --supervisor triple
vote-run-eco3-synth-%: vote_defines = -DUPSET_NETLIST
vote-run-eco3-final-%: VOTE_FINAL = $(vote_eco3_final)
vote-run-eco3-final-%: vote_design = $(VOTE_FINAL)
vote-run-eco3-final-%: vote_targets = --netlist $(vote_design) --supervisor triple --map $(VOTE_ECO3_MAP)
vote-run-eco3-final-%: vote_defines = -DUPSET_NETLIST
vote-run-eco3-release12-%: vote_design = $(VOTE_RELEASE12)
vote-run-eco3-release12-%: vote_targets = --netlist $(vote_design) --supervisor single
vote-run-eco3-release12-%: vote_defines = -DUPSET_NETLIST

# Cases that release 1.2 miscounts
vote_release12_cases = sup_running_seen_a sup_running_sync_first_a sup_running_sync_second_a sup_core_stop_seen_a \
	sup_core_stop_sync_first_a sup_core_stop_sync_second_a sup_busy_request_a sup_busy_ack_first_a \
	sup_busy_ack_second_a sup_busy_sync_second_a sup_busy_seen_a sup_ref_reset_during_sync_first_a \
	sup_ref_reset_during_sync_second_a sup_ref_reset_during_seen_a sup_ref_reset_long_before_sync_first_a \
	sup_ref_reset_long_before_sync_second_a sup_ref_reset_long_before_seen_a sup_ref_reset_just_before_sync_first_a \
	sup_ref_reset_just_before_sync_second_a sup_ref_reset_just_before_seen_a sup_ref_reset_held_taken \
	sup_ref_reset_held_seen sup_ref_reset_held_ack sup_ack_up_request_a sup_seen_rising_a sup_seen_up_stop_a \
	sup_pending_clear_a ro_split_stop_ack_upset ro_split_stop_request_withdrawn

# Known misses
# These cases reproduce a fault that release 1.3 still has, so they stay in and are expected to miscount. The judge
# names each one that does, and the verdict fails while any does. A listed case that counts as specified fails the
# verdict too, so that the list is cleared together with the fix.
VOTE_KNOWN_MISSES = sup_split_stop_ack_upset sup_split_stop_request_withdrawn ro_split_stop_ack_upset \
	ro_split_stop_request_withdrawn
VOTE_KNOWN_REASON = review K3

vote_known = $(addprefix --known-miss ,$(VOTE_KNOWN_MISSES)) \
	$(if $(VOTE_KNOWN_REASON),--known-reason "$(VOTE_KNOWN_REASON)")

.PHONY: vote-count-eco3 vote-count-eco3-rtl vote-count-eco3-synth vote-count-eco3-final vote-count-release12
.NOTPARALLEL: vote-count-eco3

vote-count-eco3 vote-count-eco3-rtl vote-count-eco3-synth vote-count-eco3-final vote-count-release12: \
	vote_eco = $(VOTE_ECO3)

vote-count-eco3: $(foreach design,rtl synth final,$(call vote_eco3_runs,$(design)))
	@status=0; \
	for design in rtl synth final; do \
	  $(vote_script) judge $(foreach part,$(vote_parts),--build $(vote_build)/eco3-$$design-$(part)) \
	    --design eco3-$$design $(vote_known) || status=1; \
	done; \
	exit $$status

vote-count-eco3-rtl: $(call vote_eco3_runs,rtl)
	@$(call vote_eco3_judge,rtl) $(vote_known)

vote-count-eco3-synth: $(call vote_eco3_runs,synth)
	@$(call vote_eco3_judge,synth) $(vote_known)

vote-count-eco3-final: $(call vote_eco3_runs,final)
	@$(call vote_eco3_judge,final) $(vote_known)

# Every case named must miscount, and no other may.
vote-count-release12: $(call vote_eco3_runs,release12)
	@$(call vote_eco3_judge,release12) --expect miscount --only-named $(addprefix --case ,$(vote_release12_cases))

# Runs
# A run leaves its log, exit code and seconds in its own folder and never stops make, so that a run that cannot
# start, fails or times out (VOTE_TIMEOUT seconds) still reaches its verdict, which fails it. The folder is named by
# the run's target, so $* is not used here: the runs of release 1.3 match a rule of their own, with a shorter stem.
vote_run = $(vote_build)/$(patsubst vote-run-%,%,$@)

define vote_run_steps
	@rm -rf $(vote_run)
	@mkdir -p $(vote_run)
	@git rev-parse HEAD > $(vote_run)/commit 2> /dev/null || rm -f $(vote_run)/commit
	@git status --porcelain -- eco tests/cases/vote_count > $(vote_run)/dirty 2> /dev/null \
	  || rm -f $(vote_run)/dirty
	@$(if $(vote_prepare),$(vote_prepare) || echo "the mutant copy could not be made" >> $(vote_run)/missing)
	@echo "$(vote_design)" > $(vote_run)/design
	@for file in $(vote_design) $(vote_common); do \
	  [ -f $$file ] || echo $$file >> $(vote_run)/missing; \
	done
	@[ -n "$(strip $(vote_design))" ] || echo "no design files" >> $(vote_run)/missing
	@printf '%s\n' $(abspath $(vote_design) $(vote_common)) > $(vote_run)/sources.f
	@$(vote_script) targets --design $(notdir $(vote_run)) $(vote_targets) --out $(vote_run)/vote_targets.svh \
	  > $(vote_run)/targets.log 2>&1; echo $$? > $(vote_run)/targets_exit
	@echo "vote count: $(notdir $(vote_run))"
	@cd $(vote_run) && start=$$(date +%s.%N); \
	  timeout --kill-after=60 $(VOTE_TIMEOUT) $(POPPY) sim --threads $(VOTE_THREADS) \
	    --build-threads $(VOTE_THREADS) -initreg random:$(VOTE_SEED) $(vote_options) $(vote_defines) \
	    +incdir+$(vote_run) -f sources.f +test=external +seed=$(VOTE_SEED) $(vote_plusargs) > run.log 2>&1; \
	  echo $$? > exit; \
	  awk "BEGIN { print $$(date +%s.%N) - $$start }" > seconds
endef

vote-run-%: eco-sources
	$(vote_run_steps)

vote-run-eco3-%: eco3-sources
	$(vote_run_steps)
