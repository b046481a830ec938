# Event path unit testbench, built with poppy verilate

POPPY ?= poppy
UNIT_BUILD ?= build/units
UNIT_JOBS ?= 8
UNIT_TIMEOUT ?= 60
UNIT_SEEDS ?= 1 2 3 4 5 6 7 8
UNIT_RANDOM_US ?= 1000

UNIT_RTL ?= rtl
UNIT_RTL_FILES ?= $(addprefix $(UNIT_RTL)/,event_buffer.sv event_drain.sv async_fifo.sv fifo_handshake.sv \
	pointer_sync.sv gray_to_binary.sv readout.sv sync_2ff.sv tmr_reg.sv reset_bank.sv reset_sync.sv sram_512x32.sv)
UNIT_SOURCES = tests/event_path/event_path_tb.sv $(UNIT_RTL_FILES) sim/sky130_sram_2kbyte_1rw1r_32x512_8.v \
	tests/event_path/sky130_fd_sc_hd__buf_8.v

unit_build = $(abspath $(UNIT_BUILD))
unit_binary = $(unit_build)/obj/Vevent_path_tb
unit_logs = $(unit_build)/logs

# Stale ack sweep
# The handshake before d6aaf81 failed with the readout reset 0 or 1 core edges after the reopen, so those offsets
# are swept every 400 ps over a core period each way and the later ones every 2 ns.
unit_fine_skews := $(shell seq -12000 400 12000)
unit_coarse_skews := $(shell seq -12000 2000 12000)
unit_stale_runs := \
	$(foreach offset,0 1,$(foreach skew,$(unit_fine_skews),stale_ack=$(offset),skew=$(skew) \
	  stale_ack=$(offset),skew=$(skew),early)) \
	$(foreach offset,2 3 4,$(foreach skew,$(unit_coarse_skews),stale_ack=$(offset),skew=$(skew) \
	  stale_ack=$(offset),skew=$(skew),early))

# Random stops and resets
unit_random_runs := $(foreach seed,$(UNIT_SEEDS),seed=$(seed),us=$(UNIT_RANDOM_US))

# A run is a word of plusargs joined by commas, and its log is named after it
unit_runs = $(unit_stale_runs) $(unit_random_runs)

.PHONY: unit-tests unit-sources

# Runs
# A run passes only if it exits 0 and prints PASS. A run cut off by the time limit fails.
unit-tests: $(unit_binary)
	@rm -rf $(unit_logs)
	@mkdir -p $(unit_logs)
	@printf '%s\n' $(unit_runs) | xargs -P $(UNIT_JOBS) -I {} sh -c \
	  'log=$(unit_logs)/$$(echo {} | tr ,= __); \
	   timeout $(UNIT_TIMEOUT) $(unit_binary) $$(echo +{} | sed "s/,/ +/g") > $$log.log 2>&1; \
	   echo $$? > $$log.status'
	@passed=0; failed=0; \
	for run in $(unit_runs); do \
	  log=$(unit_logs)/$$(echo $$run | tr ,= __); \
	  name=$$(echo $$run | tr , ' '); \
	  status=$$(cat $$log.status 2> /dev/null); \
	  if [ "$$status" = 0 ] && grep -qx PASS $$log.log; then \
	    echo "PASS $$name"; \
	    passed=$$((passed + 1)); \
	  elif [ "$$status" = 124 ]; then \
	    echo "FAIL $$name: not finished in $(UNIT_TIMEOUT) s ($$log.log)"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "FAIL $$name: $$(grep -m 1 -E 'ERROR|Fatal|Error' $$log.log) ($$log.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ] && [ $$passed -gt 0 ]

# Build
# The source list is rewritten only when it changes, so that pointing UNIT_RTL at other files rebuilds the bench.
$(unit_build)/sources.f: unit-sources
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(UNIT_SOURCES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(unit_binary): $(unit_build)/sources.f $(UNIT_SOURCES)
	rm -rf $(unit_build)/obj
	$(POPPY) verilate --binary --timing -j $(UNIT_JOBS) --top-module event_path_tb --timescale 1ns/1ps \
	  -Mdir $(unit_build)/obj -f $(unit_build)/sources.f > $(unit_build)/build.log 2>&1 \
	  || { tail -n 20 $(unit_build)/build.log; exit 1; }
