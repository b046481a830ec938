# Restart record of the workload run with the gate pulse probe, on the RTL and both netlists

POPPY ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD_DIR ?= build/loess_tpg

RESTART_BUILD ?= build/restart
RESTART_SYNTH ?= $(BUILD_DIR)/synth.v
RESTART_FINAL ?= $(BUILD_DIR)/results/sky130hd/loess_tpg/base/6_final.v
RESTART_SEED ?= 1
RESTART_STOPS ?= 20
RESTART_TIMEOUT ?= 1800
RESTART_THREADS ?= 4
RESTART_RUN ?=
RESTART_NOTE ?=
RESTART_DOCUMENT ?= runs/restart_record.rst
UPSET_BUILD ?= build/upset

# Sources
# RESTART_SRC is the folder that holds rtl/, tb/, sim/ and tests/ (empty for the project's own), and
# RESTART_DESIGN_JSON the design description whose files and bench files are run. RESTART_TRACKED lists what the
# runs' commit is checked against.
RESTART_SRC ?=
RESTART_DESIGN_JSON ?= design.json
RESTART_PLUSARGS ?=
RESTART_TRACKED ?= $(filter-out /%,$(restart_design) $(restart_common))

restart_build = $(abspath $(RESTART_BUILD))
restart_src = $(if $(RESTART_SRC),$(RESTART_SRC:%/=%)/)
restart_cells = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
restart_json = $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RESTART_DESIGN_JSON)"))$(1)))'
restart_design_files = $(shell $(call restart_json,["files"]))
restart_bench_files = $(shell $(call restart_json,["bench"]["files"]))
restart_common = $(restart_src)sim/sky130_sram_2kbyte_1rw1r_32x512_8.v $(restart_bench_files) \
	$(restart_src)tests/restart/gate_pulse_probe.sv $(restart_src)tests/restart/stop_observer.sv
restart_modes = four-state two-state

# The kit's cell models without timing, for the cells that the RTL instantiates and for the netlists
restart_options = --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(restart_cells)/primitives.v -v $(restart_cells)/sky130_fd_sc_hd.v

restart_record = $(PYTHON) $(restart_src)tests/restart/restart_record.py --build $(restart_build) \
	--modes $(restart_modes) --stops $(RESTART_STOPS) --seed $(RESTART_SEED) $(RESTART_RECORD_ARGS)

# Designs
restart-run-rtl: restart_design = $(restart_design_files)
restart-run-synth: restart_design = $(RESTART_SYNTH)
restart-run-synth: restart_defines = -DPROBE_NETLIST
restart-run-final: restart_design = $(RESTART_FINAL)
restart-run-final: restart_defines = -DPROBE_NETLIST
restart-run-self-test: restart_design = $(filter-out $(restart_src)rtl/clock_gate.sv,$(restart_design_files)) \
	$(restart_src)tests/cases/restart/clock_gate.sv

.PHONY: restart-record restart-record-rtl restart-record-synth restart-record-final restart-record-self-test \
	restart-record-document
.NOTPARALLEL: restart-record restart-record-self-test

# Records
restart-record: restart-run-rtl restart-run-synth restart-run-final
	@$(restart_record) --netlists rtl synth final --summary $(restart_build)/record.txt

restart-record-rtl restart-record-synth restart-record-final: restart-record-%: restart-run-%
	@$(restart_record) --netlists $*

# The document is written from the run folders as they are, with the designs that were not run marked so
restart-record-document:
	@$(restart_record) --netlists rtl synth final --document $(RESTART_DOCUMENT) --run "$(RESTART_RUN)" \
	  --note "$(RESTART_NOTE)" --upset-build $(abspath $(UPSET_BUILD))

# Self-tests: the bad gate in both simulators, then a passing log with one STOP line taken out
restart-record-self-test: restart-run-self-test
	@$(restart_record) --netlists self-test --expect-fail
	@rm -rf $(restart_build)/stop-case
	@mkdir -p $(restart_build)/stop-case/two-state
	@echo $(restart_src)tests/cases/restart/missing_stop.log > $(restart_build)/stop-case/design
	@cp $(restart_src)tests/cases/restart/missing_stop.log $(restart_build)/stop-case/two-state/run.log
	@echo 0 > $(restart_build)/stop-case/two-state/exit
	@$(restart_record) --netlists stop-case --modes two-state --expect-only "no STOP line for clk_ro 7$$"

# Runs
# A run leaves its log, exit code and seconds in its own folder and never stops make, so that a failed, missing or
# timed-out run (RESTART_TIMEOUT seconds) still reaches the record, which fails it.
# Sequential cells start at random values. Started from X, the netlists keep the clock supervisor's state unknown
# after the resets in four states, and the core and readout gates never open.
restart-run-%:
	@rm -rf $(restart_build)/$*
	@mkdir -p $(addprefix $(restart_build)/$*/,$(restart_modes))
	@echo "$(restart_design)" > $(restart_build)/$*/design
	@git rev-parse HEAD > $(restart_build)/$*/commit 2> /dev/null || rm -f $(restart_build)/$*/commit
	@git status --porcelain -- $(RESTART_TRACKED) > $(restart_build)/$*/dirty 2> /dev/null || \
	  rm -f $(restart_build)/$*/dirty
	@for file in $(restart_design) $(restart_common); do \
	  [ -f $$file ] || echo $$file >> $(restart_build)/$*/missing; \
	done
	@printf '%s\n' $(abspath $(restart_design) $(restart_common)) > $(restart_build)/$*/sources.f
	@echo "restart record: $* four-state run"
	@cd $(restart_build)/$*/four-state && start=$$(date +%s.%N); \
	  timeout --kill-after=60 $(RESTART_TIMEOUT) $(POPPY) sim --threads $(RESTART_THREADS) \
	    --build-threads $(RESTART_THREADS) -initreg random:$(RESTART_SEED) $(restart_options) $(restart_defines) \
	    -f ../sources.f +test=workload $(RESTART_PLUSARGS) > run.log 2>&1; \
	  echo $$? > exit; \
	  awk "BEGIN { print $$(date +%s.%N) - $$start }" > seconds
	@echo "restart record: $* two-state build and run"
	@cd $(restart_build)/$*/two-state && start=$$(date +%s.%N); \
	  timeout --kill-after=60 $(RESTART_TIMEOUT) $(POPPY) verilate --binary --timing -j $(RESTART_THREADS) \
	    -Wno-MULTITOP --prefix Vrestart --x-initial unique --x-assign unique $(restart_options) $(restart_defines) \
	    -Mdir obj -f ../sources.f > build.log 2>&1; \
	  echo $$? > build_exit; \
	  awk "BEGIN { print $$(date +%s.%N) - $$start }" > build_seconds; \
	  if [ "$$(cat build_exit)" = 0 ]; then \
	    start=$$(date +%s.%N); \
	    timeout --kill-after=60 $(RESTART_TIMEOUT) obj/Vrestart +test=workload $(RESTART_PLUSARGS) \
	      +verilator+rand+reset+2 +verilator+seed+$(RESTART_SEED) > run.log 2>&1; \
	    echo $$? > exit; \
	    awk "BEGIN { print $$(date +%s.%N) - $$start }" > seconds; \
	  fi

# Release 1.1
# The same record on the patched sources and the ECO's netlists, in a make of its own with the settings above
# pointed at them. The bench drains the readout before half of the stops (+idle_stops).
ECO_SYNTH ?= $(ECO_DIR)/synth.v
ECO_FINAL ?= $(BUILD_DIR)/results/sky130hd/loess_tpg/eco1/6_final.v
RESTART_ECO_BUILD ?= $(ECO_DIR)/restart
RESTART_ECO_DOCUMENT ?= runs/restart_record_eco1.rst

restart_eco = $(MAKE) --no-print-directory RESTART_SRC=$(ECO_DIR)/src RESTART_DESIGN_JSON=$(ECO_DIR)/design.json \
	RESTART_BUILD=$(RESTART_ECO_BUILD) RESTART_SYNTH=$(ECO_SYNTH) RESTART_FINAL=$(ECO_FINAL) \
	RESTART_PLUSARGS=+idle_stops RESTART_TRACKED="design.json eco rtl sim tb tests" \
	RESTART_DOCUMENT=$(RESTART_ECO_DOCUMENT) UPSET_BUILD=$(UPSET_ECO_BUILD)

.PHONY: restart-record-eco1 restart-record-rtl-eco1 restart-record-synth-eco1 restart-record-final-eco1 \
	restart-record-self-test-eco1 restart-record-document-eco1

restart-record-eco1 restart-record-rtl-eco1 restart-record-synth-eco1 restart-record-final-eco1 \
restart-record-self-test-eco1: %-eco1: eco-sources
	@$(restart_eco) $*

restart-record-document-eco1: eco-sources
	@$(restart_eco) restart-record-document
