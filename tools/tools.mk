# Synthesis, layout and equivalence targets (gatesyn, laypnr, eqcheck)

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
KLAYOUT ?= klayout
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
NUM_CORES ?= 4
BUILD_DIR ?= build/loess_tpg

RTL_FILES ?= $(wildcard rtl/*.sv)
FLOW_VARIANT ?= base
FLOW_SDC ?= constraints/loess_tpg_func.sdc

build_dir = $(abspath $(BUILD_DIR))
synth_dir = $(build_dir)/synth
flow_results = $(build_dir)/results/sky130hd/loess_tpg/$(FLOW_VARIANT)
flow_staged = $(flow_results)/1_2_yosys.v $(flow_results)/1_2_yosys.sdc

# laypnr's tree builder takes a skew bound of its own (0.5 ns), which the flow settings add to CTS_ARGS.
CTS_TOOL_ARGS ?= -max_skew 0.5

flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(build_dir) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(NUM_CORES) CTS_TOOL_ARGS="$(CTS_TOOL_ARGS)" FLOW_VARIANT=$(FLOW_VARIANT) \
	$(foreach file,$(flow_staged),-o $(file))

.PHONY: synth flow-floorplan flow-place flow-cts flow-route flow-final equivalence

# Synthesis
synth: $(synth_dir)/loess_tpg.v

$(synth_dir)/loess_tpg.v $(synth_dir)/loess_tpg.sdc &: $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(synth_dir)
	SYNTH_RTL="$(abspath $(RTL_FILES))" SYNTH_SDC=$(abspath $(FLOW_SDC)) SYNTH_DIR=$(synth_dir) \
	NUM_CORES=$(NUM_CORES) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
	$(GATESYN) tools/synth.tcl > $(synth_dir)/synth.log 2>&1; \
	status=$$?; grep -E 'ERROR|FLOW-040' $(synth_dir)/synth.log; exit $$status

# Netlist into the flow
# The flow's own synthesis step would only copy these two files, and would run again on every
# call, so they are copied here and the flow is told not to remake them (make -o). A new netlist
# removes the flow's first database, which restarts every later step.
$(flow_results)/1_2_yosys.v: $(synth_dir)/loess_tpg.v
	mkdir -p $(flow_results)
	rm -f $(flow_results)/1_synth.odb $(flow_results)/1_synth.sdc
	cp -p $< $@

$(flow_results)/1_2_yosys.sdc: $(synth_dir)/loess_tpg.sdc
	mkdir -p $(flow_results)
	rm -f $(flow_results)/1_synth.odb $(flow_results)/1_synth.sdc
	cp -p $< $@

# Layout
flow-floorplan: $(flow_staged)
	$(flow_make) floorplan

flow-place: $(flow_staged)
	$(flow_make) place
	$(flow_make) run RUN_SCRIPT=$(abspath flow/scripts/place_report.tcl) RUN_LOG_NAME_STEM=3_6_place_report

flow-cts: flow-place
	$(flow_make) cts

flow-route: flow-cts
	$(flow_make) route

# Results for sign-off
# The flow writes the top's pins on datatype 16 alone, and the wires end at them, so the GDS gets
# a copy of each pin shape on the drawing datatype 20.
flow-final: flow-route
	$(flow_make) finish
	cp $(flow_results)/6_final.def $(build_dir)/final.def
	cp $(synth_dir)/loess_tpg.v $(build_dir)/synth.v
	$(KLAYOUT) -zz -rd input=$(flow_results)/6_final.gds -rd output=$(build_dir)/final.gds \
	  -r flow/scripts/gds_pins.py

# Equivalence of the placed netlist to the RTL
# eqcheck refuses symbolic links in its paths and inputs in its working folder, so it runs in the
# real build folder with its inputs one folder below.
cell_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
equivalence_dir = $(build_dir)/equivalence

equivalence: flow-place
	rm -rf $(equivalence_dir)
	mkdir -p $(equivalence_dir)/inputs
	$(GATESYN) ref --top loess_tpg --lib $(cell_lib) --lib $(sram_lib) --remove-port scan_out \
	  --findings $(equivalence_dir)/inputs/findings.txt -o $(equivalence_dir)/inputs/reference.v \
	  $(abspath $(RTL_FILES)) > $(equivalence_dir)/reference.log 2>&1
	cp -r $(synth_dir)/stages $(equivalence_dir)/inputs/stages
	$(flow_make) run RUN_SCRIPT=$(abspath flow/scripts/equivalence_netlist.tcl) \
	  RUN_LOG_NAME_STEM=3_7_equivalence_netlist EQUIVALENCE_NETLIST=$(equivalence_dir)/inputs/placed.v
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/placed.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: loess_tpg"; \
	  echo "verilog_design2_top: loess_tpg"; \
	  echo "liberty_files: ['$(cell_lib)', '$(sram_lib)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_ro, clk_ref, clk_scan]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "threads: $(NUM_CORES)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(equivalence_dir)/job.yaml
	cd $$(realpath $(equivalence_dir)) && $(EQCHECK) --config job.yaml
