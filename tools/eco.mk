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

# Release 1.3: the supervisor's vote request in three copies, a metal-only ECO on release 1.2's final database.
# The patched RTL is synthesized with the release's own script, for the equivalence and the netlist benches.
eco3_dir = $(abspath $(ECO3_DIR))
eco3_rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO3_DIR)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco3-synth

eco3-synth: eco3-sources
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO3_DIR) RTL_FILES="$(eco3_rtl_files)" $(eco3_dir)/synth/loess_tpg.v
	cp $(eco3_dir)/synth/loess_tpg.v $(eco3_dir)/synth.v

ECO3_VARIANT ?= eco3
eco3_results = $(build_dir)/results/sky130hd/loess_tpg/$(ECO3_VARIANT)
eco3_logs = $(build_dir)/logs/sky130hd/loess_tpg/$(ECO3_VARIANT)
eco3_reports = $(build_dir)/reports/sky130hd/loess_tpg/$(ECO3_VARIANT)
eco3_flow_make = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO3_VARIANT),$(flow_make))
eco12_results = $(build_dir)/results/sky130hd/loess_tpg/$(ECO2_VARIANT)
eco12_reports = $(build_dir)/reports/sky130hd/loess_tpg/$(ECO2_VARIANT)
eco3_lefs = --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef $(eco_sram_lef)

.PHONY: eco3-plan eco3-layout eco3-final

# The fix mapped onto release 1.2's spare cells
eco3-plan:
	@[ -f $(eco12_results)/6_final.odb ] || { echo "eco3-plan: release 1.2 has no final database; run make eco2-final"; exit 1; }
	mkdir -p $(eco3_dir)/plan
	$(PYTHON) flow/scripts/eco3_plan.py --def $(eco2_dir)/final.def $(eco3_lefs) --patch flow/eco3_patch.toml \
	  --chains $(eco12_reports)/scan_chains.txt --tcl $(eco3_dir)/plan/pin_moves.tcl \
	  --json $(eco3_dir)/plan/used_spares.json --register-map $(eco3_dir)/plan/register_map.json \
	  --report $(eco3_dir)/plan/patch_plan.txt --chains-out $(eco3_dir)/plan/scan_chains.txt

# ECO stage on release 1.2's final database, in three router sessions: the pin moves, the routing of the nets that
# gained pins with every other net held, and the database of the spliced result with its checks. Nets that only lost
# pins are cut back in between.
eco3-layout: eco3-plan
	rm -rf $(eco3_results) $(eco3_logs) $(eco3_reports)
	mkdir -p $(eco3_results) $(eco3_logs) $(eco3_reports)
	cp $(eco3_dir)/plan/scan_chains.txt $(eco3_reports)/scan_chains.txt
	cp $(eco12_results)/6_final.odb $(eco3_results)/6_eco_start.odb
	cp $(eco12_results)/6_final.sdc $(eco3_results)/6_eco_start.sdc
	ECO_PIN_MOVES=$(eco3_dir)/plan/pin_moves.tcl $(eco3_flow_make) run \
	  RUN_SCRIPT=$(abspath flow/scripts/eco_metal_edit.tcl) RUN_LOG_NAME_STEM=6_0_eco_edit
	@[ -f $(eco3_results)/6_eco_patched.def ] || { echo "eco3-layout: the pin moves wrote no DEF"; exit 1; }
	$(PYTHON) flow/scripts/def_trim.py --start $(eco2_dir)/final.def --base $(eco3_results)/6_eco_patched.def \
	  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --nets $(eco3_results)/6_eco_cut_nets.txt \
	  --out $(eco3_results)/6_eco_trimmed.def --route $(eco3_results)/6_eco_route_nets.txt
	$(eco3_flow_make) run RUN_SCRIPT=$(abspath flow/scripts/eco_metal_route.tcl) RUN_LOG_NAME_STEM=6_0_eco_route
	@[ -f $(eco3_results)/6_eco_routed.def ] || { echo "eco3-layout: the routing session wrote no DEF"; exit 1; }
	$(PYTHON) flow/scripts/def_splice.py --base $(eco3_results)/6_eco_trimmed.def \
	  --routed $(eco3_results)/6_eco_routed.def --nets $(eco3_results)/6_eco_route_nets.txt \
	  --out $(eco3_results)/6_eco_spliced.def
	ECO_START_DEF=$(eco2_dir)/final.def $(eco3_flow_make) run RUN_SCRIPT=$(abspath flow/scripts/eco_metal_final.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco_final
	@[ -f $(eco3_results)/6_1_fill.odb ] || { echo "eco3-layout: the ECO stage wrote no database"; exit 1; }

# Final report, DEF, netlist, parasitics and GDS of the variant, by the flow's own last steps
eco3-final: eco3-layout
	cp $(eco3_results)/6_1_fill.sdc $(eco3_results)/6_final.sdc
	$(eco3_flow_make) do-6_report
	$(eco3_flow_make) do-gds
	cp $(eco3_results)/6_final.def $(eco3_dir)/final.def
	$(KLAYOUT) -zz -rd input=$(eco3_results)/6_final.gds -rd output=$(eco3_dir)/final.gds \
	  -r flow/scripts/gds_pins.py
	$(PYTHON) flow/scripts/eco_wiring_report.py --start $(eco2_dir)/final.def --final $(eco3_dir)/final.def \
	  --plan $(eco3_dir)/plan/used_spares.json --out $(eco3_reports)/6_eco_wiring.txt

# Hand-off views of release 1.3's metal-only attempt, read back by the same rules; the committed views are those of
# release 1.3 with new cells
eco3_handoff_vars = FLOW_VARIANT=$(ECO3_VARIANT) HANDOFF_DIR=$(ECO3_DIR)/handoff \
	HANDOFF_CHECK_OUT=$(ECO3_DIR)/handoff_check HANDOFF_GDS=$(ECO3_DIR)/final.gds HANDOFF_COMMITTED=$(ECO3_DIR)/handoff_committed

.PHONY: eco3-handoff-check eco3-handoff-update

eco3-handoff-check:
	$(MAKE) --no-print-directory $(eco3_handoff_vars) handoff-check

eco3-handoff-update:
	$(MAKE) --no-print-directory $(eco3_handoff_vars) handoff-update

# Release 1.3 with new cells: the same gate-level fix as new cells on release 1.2's final database, by the ECO stage
# of release 1.1, since the spares in reach cannot carry it within the electrical limits
ECO3N_DIR ?= build/eco3n
ECO3N_VARIANT ?= eco3n
eco3n_dir = $(abspath $(ECO3N_DIR))
eco3n_results = $(build_dir)/results/sky130hd/loess_tpg/$(ECO3N_VARIANT)
eco3n_logs = $(build_dir)/logs/sky130hd/loess_tpg/$(ECO3N_VARIANT)
eco3n_reports = $(build_dir)/reports/sky130hd/loess_tpg/$(ECO3N_VARIANT)
eco3n_flow_make = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO3N_VARIANT),$(flow_make))

.PHONY: eco3n-plan eco3n-layout eco3n-final

eco3n-plan:
	@[ -f $(eco12_results)/6_final.odb ] || { echo "eco3n-plan: release 1.2 has no final database; run make eco2-final"; exit 1; }
	mkdir -p $(eco3n_dir)/plan
	$(PYTHON) flow/scripts/eco3_cells.py --def $(eco2_dir)/final.def $(eco3_lefs) --patch flow/eco3_patch.toml \
	  --chains $(eco12_reports)/scan_chains.txt --edits $(eco3n_dir)/plan/eco_edits.tcl \
	  --chains-out $(eco3n_dir)/plan/scan_chains.txt --register-map $(eco3n_dir)/plan/register_map.json \
	  --report $(eco3n_dir)/plan/plan.txt --cells-out $(eco3n_dir)/plan/new_cells.txt

eco3n-layout: eco3n-plan
	rm -rf $(eco3n_results) $(eco3n_logs) $(eco3n_reports)
	mkdir -p $(eco3n_results) $(eco3n_logs) $(eco3n_reports)
	cp $(eco12_results)/6_final.odb $(eco3n_results)/6_eco_start.odb
	cp $(eco12_results)/6_final.sdc $(eco3n_results)/6_eco_start.sdc
	ECO_EDITS=$(eco3n_dir)/plan/eco_edits.tcl ECO_SCAN_CHAINS=$(eco12_reports)/scan_chains.txt \
	  $(eco3n_flow_make) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	@[ -f $(eco3n_results)/6_1_fill.odb ] || { echo "eco3n-layout: the ECO stage wrote no database"; exit 1; }
	cp $(eco3n_dir)/plan/scan_chains.txt $(eco3n_reports)/scan_chains.txt

eco3n-final: eco3n-layout
	cp $(eco3n_results)/6_1_fill.sdc $(eco3n_results)/6_final.sdc
	$(eco3n_flow_make) do-6_report
	$(eco3n_flow_make) do-gds
	cp $(eco3n_results)/6_final.def $(eco3n_dir)/final.def
	$(KLAYOUT) -zz -rd input=$(eco3n_results)/6_final.gds -rd output=$(eco3n_dir)/final.gds \
	  -r flow/scripts/gds_pins.py

# Hand-off views of release 1.3, built and read back by the release's own hand-off rules on the variant
eco3n_handoff_vars = FLOW_VARIANT=$(ECO3N_VARIANT) HANDOFF_DIR=$(ECO3N_DIR)/handoff \
	HANDOFF_CHECK_OUT=$(ECO3N_DIR)/handoff_check HANDOFF_GDS=$(ECO3N_DIR)/final.gds HANDOFF_COMMITTED=handoff/eco3

.PHONY: eco3n-handoff-check eco3n-handoff-update

eco3n-handoff-check:
	$(MAKE) --no-print-directory $(eco3n_handoff_vars) handoff-check

eco3n-handoff-update:
	$(MAKE) --no-print-directory $(eco3n_handoff_vars) handoff-update

# Release 1.4: the repair of the age rule, of trig_busy at a reopening, of a ref reset inside a stop and of the kill's
# release, an ECO with new cells on release 1.3's final database. The patched RTL is synthesized with the release's
# own script, the plan takes the layout to it, and the stage is the one of release 1.1.
eco4_dir = $(abspath $(ECO4_DIR))
eco4_rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(ECO4_DIR)/design.json"))["files"]))' 2>/dev/null)

.PHONY: eco4-synth

eco4-synth: eco4-sources
	$(MAKE) --no-print-directory BUILD_DIR=$(ECO4_DIR) RTL_FILES="$(eco4_rtl_files)" $(eco4_dir)/synth/loess_tpg.v
	cp $(eco4_dir)/synth/loess_tpg.v $(eco4_dir)/synth.v

ECO4_VARIANT ?= eco4
eco4_results = $(build_dir)/results/sky130hd/loess_tpg/$(ECO4_VARIANT)
eco4_logs = $(build_dir)/logs/sky130hd/loess_tpg/$(ECO4_VARIANT)
eco4_reports = $(build_dir)/reports/sky130hd/loess_tpg/$(ECO4_VARIANT)
eco4_flow_make = $(subst FLOW_VARIANT=$(FLOW_VARIANT),FLOW_VARIANT=$(ECO4_VARIANT),$(flow_make))
eco13_results = $(build_dir)/results/sky130hd/loess_tpg/$(ECO3N_VARIANT)
eco13_reports = $(build_dir)/reports/sky130hd/loess_tpg/$(ECO3N_VARIANT)

.PHONY: eco4-plan eco4-layout eco4-final

# Plan: the edits that take release 1.3's final netlist to the patched netlist, with the added registers in the chains
eco4-plan: eco4-synth
	@[ -f $(eco13_results)/6_final.odb ] || { echo "eco4-plan: release 1.3 has no final database; run make eco3n-final"; exit 1; }
	mkdir -p $(eco4_dir)/plan
	$(PYTHON) flow/scripts/eco_plan.py --layout $(eco13_results)/6_final.v --def $(eco3n_dir)/final.def \
	  --new $(eco4_dir)/synth.v --liberty $(eco_cell_lib) --lef $(eco_sram_lef) --prefix eco4_ \
	  --keep 'spare_*' --keep 'u_reset_ref.u_sync_d.*' \
	  --chains $(eco13_reports)/scan_chains.txt --chains-out $(eco4_dir)/plan/scan_chains.txt \
	  --out $(eco4_dir)/plan/eco_edits.tcl --report $(eco4_dir)/plan/eco_plan.txt \
	  --cells-out $(eco4_dir)/plan/new_cells.txt

# ECO stage on release 1.3's final database, written as the flow variant's filled database
eco4-layout: eco4-plan
	rm -rf $(eco4_results) $(eco4_logs) $(eco4_reports)
	mkdir -p $(eco4_results) $(eco4_logs) $(eco4_reports)
	cp $(eco13_results)/6_final.odb $(eco4_results)/6_eco_start.odb
	cp $(eco13_results)/6_final.sdc $(eco4_results)/6_eco_start.sdc
	ECO_EDITS=$(eco4_dir)/plan/eco_edits.tcl ECO_SCAN_CHAINS=$(eco13_reports)/scan_chains.txt \
	  ECO_HELD_CELLS='eco4_tie_*' ECO_SLEW_MARGIN=25 $(eco4_flow_make) run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_eco
	@[ -f $(eco4_results)/6_1_fill.odb ] || { echo "eco4-layout: the ECO stage wrote no database"; exit 1; }
	cp $(eco4_dir)/plan/scan_chains.txt $(eco4_reports)/scan_chains.txt

# Final report, DEF, netlist, parasitics and GDS of the variant, by the flow's own last steps
eco4-final: eco4-layout
	cp $(eco4_results)/6_1_fill.sdc $(eco4_results)/6_final.sdc
	$(eco4_flow_make) do-6_report
	$(eco4_flow_make) do-gds
	cp $(eco4_results)/6_final.def $(eco4_dir)/final.def
	$(KLAYOUT) -zz -rd input=$(eco4_results)/6_final.gds -rd output=$(eco4_dir)/final.gds \
	  -r flow/scripts/gds_pins.py

# Hand-off views of release 1.4, built and read back by the release's own hand-off rules on the variant
eco4_handoff_vars = FLOW_VARIANT=$(ECO4_VARIANT) HANDOFF_DIR=$(ECO4_DIR)/handoff \
	HANDOFF_CHECK_OUT=$(ECO4_DIR)/handoff_check HANDOFF_GDS=$(ECO4_DIR)/final.gds HANDOFF_COMMITTED=handoff/eco4 \
	HANDOFF_CONSTRAINTS=constraints/eco4

.PHONY: eco4-handoff-check eco4-handoff-update

eco4-handoff-check:
	$(MAKE) --no-print-directory $(eco4_handoff_vars) handoff-check

eco4-handoff-update:
	$(MAKE) --no-print-directory $(eco4_handoff_vars) handoff-update
