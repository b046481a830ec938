# Scan shift and four-state reset simulations with poppy

POPPY ?= poppy
PYTHON ?= python3
PDK_ROOT ?= /opt/pdk
BUILD_DIR ?= build/loess_tpg
NETLIST_SIM_BUILD ?= build/netlist_sims
NETLIST_SIM_THREADS ?= 4
NETLIST_SIM_TIMEOUT ?= 600
SCAN_SHIFT_ARGS ?=
FOUR_STATE_ARGS ?=

SIM_RTL_FILES ?= $(wildcard rtl/*.sv)
SIM_SYNTH_NETLIST ?= $(BUILD_DIR)/synth.v
SIM_FINAL_NETLIST ?= $(BUILD_DIR)/results/sky130hd/loess_tpg/base/6_final.v
SIM_SCAN_CHAINS ?= $(BUILD_DIR)/reports/sky130hd/loess_tpg/base/scan_chains.txt
SIM_SRAM_MODEL ?= sim/sky130_sram_2kbyte_1rw1r_32x512_8.v

netsim_build = $(abspath $(NETLIST_SIM_BUILD))
netsim_kit = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
netsim_models = $(netsim_kit)/primitives.v $(netsim_kit)/sky130_fd_sc_hd.v $(abspath $(SIM_SRAM_MODEL))
netsim_scan = $(netsim_build)/scan_shift
netsim_four = $(netsim_build)/four_state
scan_cases = tests/cases/scan_shift/mutations.toml
four_state_cases = $(wildcard tests/cases/four_state/*.patch)

# One simulation: $(call netsim_run,DIR,TOP,SOURCES,PLUSARGS)
# The kit models run without specify blocks and with a unit delay on the flops only, so that a clock edge never
# races the data it launches through the zero-delay clock tree. DIR gets sources.f, sim.log and status (124 on
# time-out).
define netsim_run
mkdir -p $(1); \
printf '%s\n' -DFUNCTIONAL '-DUNIT_DELAY=#1' +incdir+$(1) $(netsim_models) $(3) > $(1)/sources.f; \
timeout $(NETLIST_SIM_TIMEOUT) $(POPPY) sim -f $(1)/sources.f --top $(2) --timescale 1ns/1ps -nospecify \
  --threads $(NETLIST_SIM_THREADS) --build-threads $(NETLIST_SIM_THREADS) $(4) > $(1)/sim.log 2>&1; \
echo $$? > $(1)/status
endef

# Verdict of one run: $(call netsim_verdict,DIR,PASS_LINE)
# Prints why a run failed and returns nonzero. Only exit status 0 with the bench's own pass line passes.
define netsim_verdict
status=$$(cat $(1)/status); \
if [ "$$status" = 0 ] && grep -qx '$(2)' $(1)/sim.log; then \
  true; \
elif [ "$$status" = 124 ]; then \
  echo "not finished in $(NETLIST_SIM_TIMEOUT) s ($(1)/sim.log)"; false; \
else \
  grep -v -i warning $(1)/sim.log | grep -E 'ERROR|Error|error|Fatal|fatal' | head -n 5; \
  echo "exit status $$status ($(1)/sim.log)"; false; \
fi
endef

# Input files that must exist: $(call netsim_inputs,FILES)
define netsim_inputs
missing=0; \
for file in $(1); do \
  if [ ! -f "$$file" ]; then echo "missing input $$file"; missing=1; fi; \
done; \
[ $$missing = 0 ]
endef

.PHONY: scan-shift scan-shift-self-test four-state four-state-self-test

# Scan shift
scan_shift_sources = $(abspath tests/scan_shift/scan_shift_tb.sv)

scan-shift:
	@$(call netsim_inputs,$(SIM_FINAL_NETLIST) $(SIM_SCAN_CHAINS) $(netsim_models)) || { echo "SCAN SHIFT FAIL"; exit 1; }
	@rm -rf $(netsim_scan)/run
	@mkdir -p $(netsim_scan)/run
	@$(PYTHON) tests/scan_shift/chain_include.py $(SIM_SCAN_CHAINS) $(netsim_scan)/run/scan_chains.svh \
	  || { echo "SCAN SHIFT FAIL"; exit 1; }
	@$(call netsim_run,$(netsim_scan)/run,scan_shift_tb,$(abspath $(SIM_FINAL_NETLIST)) $(scan_shift_sources),$(SCAN_SHIFT_ARGS))
	@grep -E '^(scan shift|chain [0-9])' $(netsim_scan)/run/sim.log; \
	if $(call netsim_verdict,$(netsim_scan)/run,SCAN SHIFT PASS); then \
	  echo "SCAN SHIFT PASS"; \
	else \
	  echo "SCAN SHIFT FAIL"; exit 1; \
	fi

# The netlist the copies are made from runs too, and each copy must fail the chain its mutation names, where the
# unbroken netlist passes it. A copy that fails only on other chains, or crashes, is not caught.
scan-shift-self-test:
	@$(call netsim_inputs,$(SIM_FINAL_NETLIST) $(SIM_SCAN_CHAINS) $(netsim_models)) \
	  || { echo "SCAN SHIFT SELF-TEST FAIL"; exit 1; }
	@rm -rf $(netsim_scan)/self_test
	@mkdir -p $(netsim_scan)/self_test/original
	@$(PYTHON) tests/scan_shift/chain_include.py $(SIM_SCAN_CHAINS) $(netsim_scan)/self_test/scan_chains.svh > /dev/null \
	  || { echo "SCAN SHIFT SELF-TEST FAIL"; exit 1; }
	@cp $(netsim_scan)/self_test/scan_chains.svh $(netsim_scan)/self_test/original/
	@$(call netsim_run,$(netsim_scan)/self_test/original,scan_shift_tb,$(abspath $(SIM_FINAL_NETLIST)) $(scan_shift_sources))
	@$(PYTHON) tests/scan_shift/break_netlist.py $(scan_cases) --list > $(netsim_scan)/self_test/mutations.txt \
	  || { echo "SCAN SHIFT SELF-TEST FAIL"; exit 1; }
	@[ -s $(netsim_scan)/self_test/mutations.txt ] \
	  || { echo "no mutations in $(scan_cases)"; echo "SCAN SHIFT SELF-TEST FAIL"; exit 1; }
	@caught=0; missed=0; \
	while read name chain; do \
	  run=$(netsim_scan)/self_test/$$name; \
	  mkdir -p $$run; \
	  cp $(netsim_scan)/self_test/scan_chains.svh $$run/; \
	  if ! $(PYTHON) tests/scan_shift/break_netlist.py $(scan_cases) --chains $(SIM_SCAN_CHAINS) \
	       --netlist $(SIM_FINAL_NETLIST) --name $$name --output $$run/6_final.v; then \
	    echo "MISSED $$name: the broken copy could not be made"; missed=$$((missed + 1)); continue; \
	  fi; \
	  $(call netsim_run,$$run,scan_shift_tb,$$run/6_final.v $(scan_shift_sources)); \
	  status=$$(cat $$run/status); \
	  if ! grep -q "^chain $$chain: PASS" $(netsim_scan)/self_test/original/sim.log \
	     || grep -q "^chain $$chain: FAIL" $(netsim_scan)/self_test/original/sim.log; then \
	    echo "MISSED $$name: chain $$chain does not pass on the unbroken netlist"; missed=$$((missed + 1)); \
	  elif [ "$$status" != 0 ] && [ "$$status" != 124 ] && grep -qx 'SCAN SHIFT FAIL' $$run/sim.log \
	       && grep -q "^chain $$chain: FAIL" $$run/sim.log; then \
	    echo "CAUGHT $$name: $$(grep -m 1 "^chain $$chain: FAIL" $$run/sim.log)"; caught=$$((caught + 1)); \
	  else \
	    echo "MISSED $$name: chain $$chain not failed, exit status $$status ($$run/sim.log)"; missed=$$((missed + 1)); \
	  fi; \
	done < $(netsim_scan)/self_test/mutations.txt; \
	echo "$$caught caught, $$missed missed"; \
	if [ $$missed = 0 ] && [ $$caught -gt 0 ]; then \
	  echo "SCAN SHIFT SELF-TEST PASS"; \
	else \
	  echo "SCAN SHIFT SELF-TEST FAIL"; exit 1; \
	fi

# Four-state reset
four_state_sources = $(abspath tests/four_state/four_state_tb.sv)
four_state_runs = rtl synth final
four_state_design_rtl = $(abspath $(SIM_RTL_FILES))
four_state_design_synth = $(abspath $(SIM_SYNTH_NETLIST))
four_state_design_final = $(abspath $(SIM_FINAL_NETLIST))

four-state:
	@$(call netsim_inputs,$(SIM_RTL_FILES) $(SIM_SYNTH_NETLIST) $(SIM_FINAL_NETLIST) $(netsim_models)) \
	  || { echo "FOUR STATE FAIL"; exit 1; }
	@rm -rf $(netsim_four)/run
	@failed=""; \
	for design in $(four_state_runs); do \
	  case $$design in \
	    rtl) sources="$(four_state_design_rtl)";; \
	    synth) sources="$(four_state_design_synth)";; \
	    final) sources="$(four_state_design_final)";; \
	  esac; \
	  $(call netsim_run,$(netsim_four)/run/$$design,four_state_tb,$$sources $(four_state_sources),+netlist=$$design $(FOUR_STATE_ARGS)); \
	  grep -E '^(four-state|pll_lock|trig_|ro_|scan_out|no trig_valid|STATUS)' $(netsim_four)/run/$$design/sim.log \
	    | sed "s/^/[$$design] /"; \
	  if $(call netsim_verdict,$(netsim_four)/run/$$design,FOUR STATE PASS); then \
	    echo "[$$design] FOUR STATE PASS"; \
	  else \
	    echo "[$$design] FOUR STATE FAIL"; failed="$$failed $$design"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then \
	  echo "FOUR STATE PASS"; \
	else \
	  echo "FOUR STATE FAIL (on$$failed)"; exit 1; \
	fi

# Each case is a patch of the RTL with an "Expect: OUTPUT" line ahead of the diff. The patched RTL must fail on that
# output, and the unpatched RTL must pass it.
four-state-self-test:
	@$(call netsim_inputs,$(SIM_RTL_FILES) $(netsim_models) $(four_state_cases)) \
	  || { echo "FOUR STATE SELF-TEST FAIL"; exit 1; }
	@rm -rf $(netsim_four)/self_test
	@$(call netsim_run,$(netsim_four)/self_test/original,four_state_tb,$(four_state_design_rtl) $(four_state_sources),+netlist=rtl)
	@caught=0; missed=0; \
	for case in $(abspath $(four_state_cases)); do \
	  name=$$(basename $$case .patch); \
	  run=$(netsim_four)/self_test/$$name; \
	  output=$$(sed -n 's/^Expect: *//p' $$case | head -n 1); \
	  mkdir -p $$run/tree/rtl; \
	  cp $(SIM_RTL_FILES) $$run/tree/rtl/; \
	  if [ -z "$$output" ] || ! patch -s -p1 -d $$run/tree < $$case; then \
	    echo "MISSED $$name: no Expect line or the patch does not apply"; missed=$$((missed + 1)); continue; \
	  fi; \
	  $(call netsim_run,$$run,four_state_tb,$$(ls $$run/tree/rtl/*.sv) $(four_state_sources),+netlist=$$name); \
	  status=$$(cat $$run/status); \
	  if ! grep -qE "^$$output +PASS" $(netsim_four)/self_test/original/sim.log; then \
	    echo "MISSED $$name: $$output does not pass on the unpatched RTL"; missed=$$((missed + 1)); \
	  elif [ "$$status" != 0 ] && [ "$$status" != 124 ] && grep -qx 'FOUR STATE FAIL' $$run/sim.log \
	       && grep -qE "^$$output +FAIL" $$run/sim.log; then \
	    echo "CAUGHT $$name: $$(grep -m 1 -E "^$$output +FAIL" $$run/sim.log)"; caught=$$((caught + 1)); \
	  else \
	    echo "MISSED $$name: $$output not failed, exit status $$status ($$run/sim.log)"; missed=$$((missed + 1)); \
	  fi; \
	done; \
	echo "$$caught caught, $$missed missed"; \
	if [ $$missed = 0 ] && [ $$caught -gt 0 ]; then \
	  echo "FOUR STATE SELF-TEST PASS"; \
	else \
	  echo "FOUR STATE SELF-TEST FAIL"; exit 1; \
	fi
