# Recovery and removal on every reset net of the routed layout

PYTHON ?= python3
BUILD_DIR ?= build/loess_tpg
SIGNOFF_OUT ?= build/signoff

RESET_TIMING_JOBS ?= 2
RESET_TIMING_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
RESET_TIMING_DEF ?= $(BUILD_DIR)/final.def
RESET_TIMING_VIEWS ?= $(BUILD_DIR)/views
RESET_TIMING_PARASITICS ?= $(SIGNOFF_OUT)/full/parasitics
RESET_TIMING_OUT ?= build/reset_timing
RESET_TIMING_CONSTRAINTS ?= constraints
# Synchronizers that the layout leaves without clear or set pins, for example --unloaded u_reset_ref.u_sync_d.
RESET_TIMING_ARGS ?=

reset_timing_args = --def $(RESET_TIMING_DEF) \
	--sram-lef $(RESET_TIMING_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	--sram-lib $(RESET_TIMING_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(foreach corner,$(RESET_TIMING_CORNERS),--spef $(corner)=$(RESET_TIMING_PARASITICS)/$(corner).spef) \
	--sdc func=$(RESET_TIMING_CONSTRAINTS)/loess_tpg_func.sdc --sdc shift=$(RESET_TIMING_CONSTRAINTS)/loess_tpg_shift.sdc \
	--jobs $(RESET_TIMING_JOBS) --out $(RESET_TIMING_OUT) $(RESET_TIMING_ARGS)

.PHONY: reset-timing reset-timing-self-test

reset-timing:
	$(PYTHON) checks/reset_timing.py $(reset_timing_args)

reset-timing-self-test:
	$(PYTHON) checks/reset_timing.py $(reset_timing_args) --self-test tests/cases/reset_timing
