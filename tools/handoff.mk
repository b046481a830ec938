# Hand-off views for chip integration (laypnr sessions on the routed database)

HANDOFF_DIR ?= $(BUILD_DIR)/handoff
HANDOFF_CHECK_OUT ?= $(BUILD_DIR)/handoff_check
HANDOFF_GDS ?= $(BUILD_DIR)/final.gds
HANDOFF_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES ?= func shift
HANDOFF_CONSTRAINTS ?= constraints

# The functional SDC holds the scan inputs by case analysis and defines no clk_scan, so the functional
# timing views give these ports no arcs.
HANDOFF_UNTIMED_PORTS ?= clk_scan scan_en scan_mode scan_in[*]

handoff_dir = $(abspath $(HANDOFF_DIR))
handoff_spefs = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_dir)/loess_tpg_$(corner).spef)
handoff_libs = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_dir)/loess_tpg_$(corner).lib)
handoff_shift_libs = $(foreach corner,$(HANDOFF_CORNERS),$(handoff_dir)/loess_tpg_shift_$(corner).lib)
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(handoff_dir)/loess_tpg_$(mode).sdc)
handoff_views = $(handoff_dir)/loess_tpg.gds $(handoff_dir)/loess_tpg.lef $(handoff_dir)/loess_tpg.v \
	$(handoff_dir)/loess_tpg.pg.v $(handoff_spefs) $(handoff_libs) $(handoff_shift_libs) $(handoff_sdcs)

# Committed copies of the abstract and the timing views
HANDOFF_COMMITTED ?= handoff

# One router session on the flow's results: $(call handoff_session,SCRIPT,LOG)
# Each session takes one thread, so that make -j can run the corners side by side.
handoff_session = $(flow_make) NUM_CORES=1 run RUN_SCRIPT=$(abspath flow/scripts/$(1).tcl) \
	RUN_LOG_NAME_STEM=7_handoff_$(2)

handoff_check_args = --dir $(handoff_dir) --def $(flow_results)/6_final.def \
	--corners "$(HANDOFF_CORNERS)" --modes "$(HANDOFF_MODES)" --untimed "$(HANDOFF_UNTIMED_PORTS)" \
	--sram-lib $(build_dir)/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	--sources signoff/loess_tpg.sources.toml \
	--jobs $(NUM_CORES) --out $(abspath $(HANDOFF_CHECK_OUT))

.PHONY: handoff handoff-views handoff-check handoff-self-test handoff-update

handoff: flow-final eco-final eco2-final eco3-synth eco3n-final eco4-final
	$(MAKE) --no-print-directory handoff-check
	$(MAKE) --no-print-directory eco-handoff-check
	$(MAKE) --no-print-directory eco2-handoff-check
	$(MAKE) --no-print-directory eco3n-handoff-check
	$(MAKE) --no-print-directory eco4-handoff-check

handoff-views: $(handoff_views)

handoff-check: handoff-views
	$(KLAYOUT_PYTHON) checks/handoff_views.py $(handoff_check_args)
	$(KLAYOUT_PYTHON) checks/notch_gds.py --gds $(handoff_dir)/loess_tpg.gds

handoff-self-test: handoff-views
	$(KLAYOUT_PYTHON) checks/handoff_views.py $(handoff_check_args) --self-test tests/cases/handoff

# The sign-off compares the committed abstract and timing views with those just built.
handoff-update: handoff-check
	mkdir -p $(HANDOFF_COMMITTED)
	cp $(handoff_dir)/loess_tpg.lef $(handoff_libs) $(handoff_shift_libs) $(HANDOFF_COMMITTED)/

# GDS
$(handoff_dir)/loess_tpg.gds: $(HANDOFF_GDS)
	mkdir -p $(@D)
	cp $< $@

# Abstract and netlists
handoff_abstract = $(handoff_dir)/loess_tpg.lef $(handoff_dir)/loess_tpg.v $(handoff_dir)/loess_tpg.pg.v

$(handoff_abstract) &: $(flow_results)/6_final.odb flow/scripts/handoff_abstract.tcl
	mkdir -p $(handoff_dir)
	$(call handoff_session,handoff_abstract,abstract) \
	  HANDOFF_LEF=$(handoff_dir)/loess_tpg.lef.part HANDOFF_NETLIST=$(handoff_dir)/loess_tpg.v.part \
	  HANDOFF_POWER_NETLIST=$(handoff_dir)/loess_tpg.pg.v.part
	mv $(handoff_dir)/loess_tpg.lef.part $(handoff_dir)/loess_tpg.lef
	mv $(handoff_dir)/loess_tpg.v.part $(handoff_dir)/loess_tpg.v
	mv $(handoff_dir)/loess_tpg.pg.v.part $(handoff_dir)/loess_tpg.pg.v

# Parasitics, one corner a session
$(handoff_dir)/loess_tpg_%.spef: $(flow_results)/6_final.odb flow/scripts/handoff_parasitics.tcl
	mkdir -p $(@D)
	$(call handoff_session,handoff_parasitics,parasitics_$*) HANDOFF_CORNER=$* HANDOFF_SPEF=$@.part
	mv $@.part $@

# Stand-alone constraints, one mode a session with every corner loaded
$(handoff_dir)/loess_tpg_%.sdc: $(HANDOFF_CONSTRAINTS)/loess_tpg_%.sdc $(handoff_spefs) flow/scripts/handoff_constraints.tcl
	$(call handoff_session,handoff_constraints,sdc_$*) HANDOFF_CORNERS="$(HANDOFF_CORNERS)" \
	  HANDOFF_DIR=$(handoff_dir) HANDOFF_SDC=$(abspath $<) HANDOFF_SDC_OUT=$@.part
	mv $@.part $@

# Timing views, one corner and mode a session
# With several corners loaded, a view can take another corner's delays, so each corner is
# written by a session of its own.
$(handoff_libs): $(handoff_dir)/loess_tpg_%.lib: $(handoff_dir)/loess_tpg_%.spef \
		$(handoff_dir)/loess_tpg_func.sdc flow/scripts/handoff_timing.tcl
	$(call handoff_session,handoff_timing,timing_$*) HANDOFF_CORNER=$* HANDOFF_MODE=func \
	  HANDOFF_SPEF=$< HANDOFF_SDC=$(handoff_dir)/loess_tpg_func.sdc HANDOFF_LIB=$@.part
	mv $@.part $@

$(handoff_shift_libs): $(handoff_dir)/loess_tpg_shift_%.lib: $(handoff_dir)/loess_tpg_%.spef \
		$(handoff_dir)/loess_tpg_shift.sdc flow/scripts/handoff_timing.tcl
	$(call handoff_session,handoff_timing,timing_shift_$*) HANDOFF_CORNER=$* HANDOFF_MODE=shift \
	  HANDOFF_SPEF=$< HANDOFF_SDC=$(handoff_dir)/loess_tpg_shift.sdc HANDOFF_LIB=$@.part
	mv $@.part $@
