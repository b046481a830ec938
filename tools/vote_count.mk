# Vote count cases of release 1.1 beside the patched bench, on the RTL and both netlists (Poppy)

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
vote_src = $(VOTE_ECO)/src
vote_cells = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
vote_script = $(PYTHON) $(vote_src)/tests/vote_count/vote_count.py
vote_mutants = $(basename $(notdir $(wildcard tests/cases/vote_count/*.patch)))
vote_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))' 2> /dev/null)
vote_eco_design = $(call vote_files,$(VOTE_ECO)/design.json,["files"])
vote_common = $(vote_src)/sim/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	$(call vote_files,$(VOTE_ECO)/design.json,["bench"]["files"]) \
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

# Runs
# A run leaves its log, exit code and seconds in its own folder and never stops make, so that a run that cannot
# start, fails or times out (VOTE_TIMEOUT seconds) still reaches its verdict, which fails it.
vote-run-%: eco-sources
	@rm -rf $(vote_build)/$*
	@mkdir -p $(vote_build)/$*
	@git rev-parse HEAD > $(vote_build)/$*/commit 2> /dev/null || rm -f $(vote_build)/$*/commit
	@git status --porcelain -- eco tests/cases/vote_count > $(vote_build)/$*/dirty 2> /dev/null \
	  || rm -f $(vote_build)/$*/dirty
	@$(if $(vote_prepare),$(vote_prepare) || echo "the mutant copy could not be made" >> $(vote_build)/$*/missing)
	@echo "$(vote_design)" > $(vote_build)/$*/design
	@for file in $(vote_design) $(vote_common); do \
	  [ -f $$file ] || echo $$file >> $(vote_build)/$*/missing; \
	done
	@[ -n "$(strip $(vote_design))" ] || echo "no design files" >> $(vote_build)/$*/missing
	@printf '%s\n' $(abspath $(vote_design) $(vote_common)) > $(vote_build)/$*/sources.f
	@$(vote_script) targets --design $* $(vote_targets) --out $(vote_build)/$*/vote_targets.svh \
	  > $(vote_build)/$*/targets.log 2>&1; echo $$? > $(vote_build)/$*/targets_exit
	@echo "vote count: $*"
	@cd $(vote_build)/$* && start=$$(date +%s.%N); \
	  timeout --kill-after=60 $(VOTE_TIMEOUT) $(POPPY) sim --threads $(VOTE_THREADS) \
	    --build-threads $(VOTE_THREADS) -initreg random:$(VOTE_SEED) $(vote_options) $(vote_defines) \
	    +incdir+$(vote_build)/$* -f sources.f +test=external +seed=$(VOTE_SEED) $(vote_plusargs) > run.log 2>&1; \
	  echo $$? > exit; \
	  awk "BEGIN { print $$(date +%s.%N) - $$start }" > seconds
