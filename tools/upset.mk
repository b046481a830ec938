# Upset record of the clock supervisor and roots during the workload run, on the RTL and both netlists (Poppy)

POPPY ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD_DIR ?= build/loess_tpg

UPSET_BUILD ?= build/upset
UPSET_SYNTH ?= $(BUILD_DIR)/synth.v
UPSET_FINAL ?= $(BUILD_DIR)/results/sky130hd/loess_tpg/base/6_final.v
UPSET_SEED ?= 1
UPSET_TIMEOUT ?= 1800
UPSET_THREADS ?= 4

# Sources, as for the restart record (UPSET_SRC empty for the project's own)
UPSET_SRC ?=
UPSET_DESIGN_JSON ?= design.json

upset_build = $(abspath $(UPSET_BUILD))
upset_src = $(if $(UPSET_SRC),$(UPSET_SRC:%/=%)/)
upset_phases = 0 1 2 3
upset_cells = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
upset_json = $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(UPSET_DESIGN_JSON)"))$(1)))'
upset_design_files = $(shell $(call upset_json,["files"]))
upset_bench_files = $(shell $(call upset_json,["bench"]["files"]))
upset_common = $(upset_src)sim/sky130_sram_2kbyte_1rw1r_32x512_8.v $(upset_bench_files) \
	$(upset_src)tests/restart/gate_pulse_probe.sv $(upset_src)tests/upset/upset_injector.sv \
	$(upset_src)tests/upset/upset_gate_watch.sv
upset_record = $(PYTHON) $(upset_src)tests/upset/upset_record.py

# The kit's cell models without timing, for the cells that the RTL instantiates and for the netlists
upset_options = --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
	-v $(upset_cells)/primitives.v -v $(upset_cells)/sky130_fd_sc_hd.v

# Designs
upset_single_files = $(addprefix $(upset_src)rtl/,clock_root.sv clock_monitor.sv majority_gate.sv tmr_fanout.sv)

upset-run-rtl: upset_design = $(upset_design_files)
upset-run-rtl: upset_targets = --flops triplicated
upset-run-synth: upset_design = $(UPSET_SYNTH)
upset-run-synth: upset_targets = --flops triplicated --netlist $(abspath $(UPSET_SYNTH))
upset-run-synth: upset_defines = -DPROBE_NETLIST -DUPSET_NETLIST
upset-run-final: upset_design = $(UPSET_FINAL)
upset-run-final: upset_targets = --flops triplicated --netlist $(abspath $(UPSET_FINAL))
upset-run-final: upset_defines = -DPROBE_NETLIST -DUPSET_NETLIST
upset-run-self-test: upset_design = $(filter-out $(upset_single_files),$(upset_design_files)) \
	$(upset_src)tests/cases/upset/clock_root.sv $(upset_src)tests/cases/upset/clock_monitor.sv
upset-run-self-test: upset_targets = --flops single

.PHONY: upset-record upset-record-rtl upset-record-synth upset-record-final upset-record-self-test
.PHONY: upset-window upset-window-rtl upset-window-synth upset-window-final upset-window-self-test
.NOTPARALLEL: upset-record upset-record-self-test upset-window

# Records
upset-record: upset-run-rtl upset-run-synth upset-run-final
	@status=0; \
	for design in rtl synth final; do \
	  $(upset_record) record --build $(upset_build)/$$design --design $$design || status=1; \
	done; \
	exit $$status

upset-record-rtl upset-record-synth upset-record-final: upset-record-%: upset-run-%
	@$(upset_record) record --build $(upset_build)/$* --design $*

upset-record-self-test: upset-run-self-test
	@$(upset_record) record --build $(upset_build)/self-test --design self-test --flops single --expect-fail

# Runs
# One four-state run per phase of the port clock at which the upsets start. A run leaves its log, exit code and
# seconds in its own folder and never stops make, so that a failed, missing or timed-out run (UPSET_TIMEOUT
# seconds) still reaches the record, which fails it. A target that the netlist lacks stops the target list, which
# the record also fails.
upset-run-%:
	@rm -rf $(upset_build)/$*
	@mkdir -p $(addprefix $(upset_build)/$*/phase,$(upset_phases))
	@echo "$(upset_design)" > $(upset_build)/$*/design
	@for file in $(upset_design) $(upset_common); do \
	  [ -f $$file ] || echo $$file >> $(upset_build)/$*/missing; \
	done
	@printf '%s\n' $(abspath $(upset_design) $(upset_common)) > $(upset_build)/$*/sources.f
	@$(upset_record) targets --design $* $(upset_targets) --out $(upset_build)/$*/upset_targets.svh \
	  > $(upset_build)/$*/targets.log 2>&1; echo $$? > $(upset_build)/$*/targets_exit
	@for phase in $(upset_phases); do \
	  echo "upset record: $* phase $$phase"; \
	  cd $(upset_build)/$*/phase$$phase && start=$$(date +%s.%N); \
	  timeout --kill-after=60 $(UPSET_TIMEOUT) $(POPPY) sim --threads $(UPSET_THREADS) \
	    --build-threads $(UPSET_THREADS) -initreg random:$(UPSET_SEED) $(upset_options) $(upset_defines) \
	    +incdir+$(upset_build)/$* -f ../sources.f +test=workload +upset_phase=$$phase > run.log 2>&1; \
	  echo $$? > exit; \
	  awk "BEGIN { print $$(date +%s.%N) - $$start }" > seconds; \
	  cd - > /dev/null; \
	done

# Window case
# The core monitor with a clk_core edge in every sampling window and its counter copies out of step
# (tests/upset/upset_window.sv), on one design per target. The self-test runs the monitor that voted the
# synchronized counts, which must fail both fixed cases.
window_common = $(upset_src)sim/sky130_sram_2kbyte_1rw1r_32x512_8.v $(upset_src)tests/upset/upset_gate_watch.sv \
	$(upset_src)tests/upset/upset_window.sv

upset-window-run-rtl: window_design = $(upset_design_files)
upset-window-run-synth: window_design = $(UPSET_SYNTH)
upset-window-run-synth: window_targets = --netlist $(abspath $(UPSET_SYNTH))
upset-window-run-synth: window_defines = -DUPSET_NETLIST
upset-window-run-final: window_design = $(UPSET_FINAL)
upset-window-run-final: window_targets = --netlist $(abspath $(UPSET_FINAL))
upset-window-run-final: window_defines = -DUPSET_NETLIST
upset-window-run-self-test: window_design = $(filter-out $(upset_src)rtl/clock_monitor.sv,$(upset_design_files)) \
	$(upset_src)tests/cases/upset/clock_monitor_voted_counts.sv
upset-window-run-self-test: window_targets = --previous voted

upset-window: upset-window-rtl upset-window-synth upset-window-final upset-window-self-test

upset-window-rtl upset-window-synth upset-window-final: upset-window-%: upset-window-run-%
	@$(upset_record) window --build $(upset_build)/window-$* --design $*

upset-window-self-test: upset-window-run-self-test
	@$(upset_record) window --build $(upset_build)/window-self-test --design self-test --expect-fail

upset-window-run-%:
	@rm -rf $(upset_build)/window-$*
	@mkdir -p $(upset_build)/window-$*
	@echo "$(window_design)" > $(upset_build)/window-$*/design
	@for file in $(window_design) $(window_common); do \
	  [ -f $$file ] || echo $$file >> $(upset_build)/window-$*/missing; \
	done
	@printf '%s\n' $(abspath $(window_design) $(window_common)) > $(upset_build)/window-$*/sources.f
	@$(upset_record) window-targets --design $* $(window_targets) --out $(upset_build)/window-$*/window_targets.svh \
	  > $(upset_build)/window-$*/targets.log 2>&1; echo $$? > $(upset_build)/window-$*/targets_exit
	@echo "upset window case: $*"
	@cd $(upset_build)/window-$* && \
	  timeout --kill-after=60 $(UPSET_TIMEOUT) $(POPPY) sim --threads $(UPSET_THREADS) \
	    --build-threads $(UPSET_THREADS) -initreg random:$(UPSET_SEED) $(upset_options) $(window_defines) \
	    +incdir+$(upset_build)/window-$* -top upset_window -f sources.f +seed=$(UPSET_SEED) > run.log 2>&1; \
	  echo $$? > exit

# Release 1.1
# The same runs on the patched sources and the ECO's netlists (ECO_SYNTH and ECO_FINAL, set in tools/restart.mk).
# The target list is release 1.0's. The ECO's own triplicated flops (u_ro_vote) carry the vote-error request to the
# error counter and take no part in the gate control, so they are not upset here.
UPSET_ECO_BUILD ?= $(ECO_DIR)/upset

upset_eco = $(MAKE) --no-print-directory UPSET_SRC=$(ECO_DIR)/src UPSET_DESIGN_JSON=$(ECO_DIR)/design.json \
	UPSET_BUILD=$(UPSET_ECO_BUILD) UPSET_SYNTH=$(ECO_SYNTH) UPSET_FINAL=$(ECO_FINAL)

.PHONY: upset-record-eco1 upset-record-rtl-eco1 upset-record-synth-eco1 upset-record-final-eco1 \
	upset-record-self-test-eco1 upset-window-eco1 upset-window-rtl-eco1 upset-window-synth-eco1 \
	upset-window-final-eco1 upset-window-self-test-eco1

upset-record-eco1 upset-record-rtl-eco1 upset-record-synth-eco1 upset-record-final-eco1 upset-record-self-test-eco1 \
upset-window-eco1 upset-window-rtl-eco1 upset-window-synth-eco1 upset-window-final-eco1 \
upset-window-self-test-eco1: %-eco1: eco-sources
	@$(upset_eco) $*
