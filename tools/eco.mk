# ECO of release 1.1 on the release 1.0 layout (gatesyn, laypnr)
# The patched RTL is synthesized with the release's own script. The ECO stage runs in the router on release 1.0's
# final database and writes a flow variant of its own, whose last steps (final report and GDS) are the flow's.

ECO_DIR ?= build/eco1
ECO_VARIANT ?= eco1

eco_dir = $(abspath $(ECO_DIR))
eco_synth_dir = $(eco_dir)/synth
eco_rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO_DIR)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco-synth

# Synthesis of the patched RTL
eco-synth: eco-sources
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_FILES="$(eco_rtl_files)" $(eco_synth_dir)/loess_tpg.v
	cp $(eco_synth_dir)/loess_tpg.v $(eco_dir)/synth.v

eco_results = $(build_dir)/results/sky130hd/loess_tpg/$(ECO_VARIANT)
eco_flow_make = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO_VARIANT),$(flow_make))
eco_plan_dir = $(eco_dir)/plan
eco_cell_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
eco_sram_lef = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

.PHONY: eco-plan eco-layout eco-final

# Plan: the edits that take the release's final netlist to the patched netlist
eco-plan: eco-synth
	@[ -f $(flow_results)/6_final.odb ] || { echo "eco-plan: release 1.0 has no final database; run make flow-final"; exit 1; }
	mkdir -p $(eco_plan_dir)
	$(PYTHON) flow/scripts/eco_plan.py --layout $(flow_results)/6_final.v --def $(flow_results)/6_final.def \
	  --new $(eco_dir)/synth.v --liberty $(eco_cell_lib) --lef $(eco_sram_lef) \
	  --out $(eco_plan_dir)/eco_edits.tcl --report $(eco_plan_dir)/eco_plan.txt

# ECO stage on release 1.0's final database, written as the flow variant's filled database
eco-layout: eco-plan
	rm -rf $(eco_results) $(build_dir)/logs/sky130hd/loess_tpg/$(ECO_VARIANT) \
	  $(build_dir)/reports/sky130hd/loess_tpg/$(ECO_VARIANT)
	mkdir -p $(eco_results) $(build_dir)/logs/sky130hd/loess_tpg/$(ECO_VARIANT) \
	  $(build_dir)/reports/sky130hd/loess_tpg/$(ECO_VARIANT)
	cp $(flow_results)/6_final.odb $(eco_results)/6_eco_start.odb
	cp $(flow_results)/6_final.sdc $(eco_results)/6_eco_start.sdc
	ECO_EDITS=$(eco_plan_dir)/eco_edits.tcl \
	ECO_SCAN_CHAINS=$(build_dir)/reports/sky130hd/loess_tpg/base/scan_chains.txt $(eco_flow_make) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco
	@[ -f $(eco_results)/6_1_fill.odb ] || { echo "eco-layout: the ECO stage wrote no database"; exit 1; }

# Final report, DEF, netlist, parasitics and GDS of the variant, by the flow's own last steps
eco-final: eco-layout
	cp $(eco_results)/6_1_fill.sdc $(eco_results)/6_final.sdc
	$(eco_flow_make) do-6_report
	$(eco_flow_make) do-gds
	cp $(eco_results)/6_final.def $(eco_dir)/final.def
	$(KLAYOUT) -zz -rd input=$(eco_results)/6_final.gds -rd output=$(eco_dir)/final.gds \
	  -r flow/scripts/gds_pins.py

# Hand-off views of release 1.1, built and read back by the release's own hand-off rules on the variant
eco_handoff_vars = FLOW_VARIANT=$(ECO_VARIANT) HANDOFF_DIR=$(ECO_DIR)/handoff \
	HANDOFF_CHECK_OUT=$(ECO_DIR)/handoff_check HANDOFF_GDS=$(ECO_DIR)/final.gds HANDOFF_COMMITTED=handoff/eco1

.PHONY: eco-handoff-check eco-handoff-update

eco-handoff-check:
	$(MAKE) --no-print-directory $(eco_handoff_vars) handoff-check

eco-handoff-update:
	$(MAKE) --no-print-directory $(eco_handoff_vars) handoff-update

# Release 1.2: spare cells and full scan, an ECO on release 1.1's final database, written as a flow variant of its
# own whose last steps are the flow's.
ECO2_DIR ?= build/eco2
ECO2_VARIANT ?= eco2

eco2_dir = $(abspath $(ECO2_DIR))
eco2_results = $(build_dir)/results/sky130hd/loess_tpg/$(ECO2_VARIANT)
eco2_logs = $(build_dir)/logs/sky130hd/loess_tpg/$(ECO2_VARIANT)
eco2_reports = $(build_dir)/reports/sky130hd/loess_tpg/$(ECO2_VARIANT)
eco2_flow_make = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO2_VARIANT),$(flow_make))
eco11_results = $(build_dir)/results/sky130hd/loess_tpg/$(ECO_VARIANT)

.PHONY: eco2-plan eco2-layout eco2-final

# Spare clusters from release 1.1's final layout
eco2-plan:
	@[ -f $(eco11_results)/6_final.odb ] || { echo "eco2-plan: release 1.1 has no final database; run make eco-final"; exit 1; }
	mkdir -p $(eco2_dir)/plan
	$(PYTHON) flow/scripts/spare_plan.py --def $(eco_dir)/final.def --lef $(eco_sram_lef) --rules flow/spare_cells.toml \
	  --tcl $(eco2_dir)/plan/spare_clusters.tcl --json $(eco2_dir)/plan/spare_clusters.json

# ECO stage on release 1.1's final database
eco2-layout: eco2-plan
	rm -rf $(eco2_results) $(eco2_logs) $(eco2_reports)
	mkdir -p $(eco2_results) $(eco2_logs) $(eco2_reports)
	cp $(eco11_results)/6_final.odb $(eco2_results)/6_eco_start.odb
	cp $(eco11_results)/6_final.sdc $(eco2_results)/6_eco_start.sdc
	ECO_SPARE_PLAN=$(eco2_dir)/plan/spare_clusters.tcl $(eco2_flow_make) run \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_spares.tcl) RUN_LOG_NAME_STEM=6_0_eco
	@[ -f $(eco2_results)/6_1_fill.odb ] || { echo "eco2-layout: the ECO stage wrote no database"; exit 1; }

# Final report, DEF, netlist, parasitics and GDS of the variant, by the flow's own last steps
eco2-final: eco2-layout
	cp $(eco2_results)/6_1_fill.sdc $(eco2_results)/6_final.sdc
	$(eco2_flow_make) do-6_report
	$(eco2_flow_make) do-gds
	cp $(eco2_results)/6_final.def $(eco2_dir)/final.def
	$(KLAYOUT) -zz -rd input=$(eco2_results)/6_final.gds -rd output=$(eco2_dir)/final.gds \
	  -r flow/scripts/gds_pins.py

# Hand-off views of release 1.2, built and read back by the release's own hand-off rules on the variant
eco2_handoff_vars = FLOW_VARIANT=$(ECO2_VARIANT) HANDOFF_DIR=$(ECO2_DIR)/handoff \
	HANDOFF_CHECK_OUT=$(ECO2_DIR)/handoff_check HANDOFF_GDS=$(ECO2_DIR)/final.gds HANDOFF_COMMITTED=handoff/eco2

.PHONY: eco2-handoff-check eco2-handoff-update

eco2-handoff-check:
	$(MAKE) --no-print-directory $(eco2_handoff_vars) handoff-check

eco2-handoff-update:
	$(MAKE) --no-print-directory $(eco2_handoff_vars) handoff-update
