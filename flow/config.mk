# OpenROAD-flow-scripts settings for loess_tpg

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))

export DESIGN_NAME = loess_tpg
export DESIGN_NICKNAME = loess_tpg
export PLATFORM = sky130hd

export WORK_HOME ?= .
export PDK_ROOT ?= /opt/pdk
export NUM_CORES ?= 4

# Synthesis
# The netlist and its SDC come from the synthesis step of the project Makefile.
SYNTH_DIR ?= $(WORK_HOME)/synth
export SYNTH_NETLIST_FILES = $(SYNTH_DIR)/loess_tpg.v
export SDC_FILE = $(SYNTH_DIR)/loess_tpg.sdc

# SRAM views
# The flow reads run-time copies of the SRAM's LEF and Liberty, made in the build folder by
# sram_views.tcl: the Liberty without the 0.04 ns slew limit of the address and mask pins, and
# the LEF with a gate area on every input pin.
SRAM_NAME = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_VIEWS = $(WORK_HOME)/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib
export ADDITIONAL_GDS = $(SRAM_KIT)/gds/$(SRAM_NAME).gds

$(SRAM_VIEWS)/$(SRAM_NAME).lef $(SRAM_VIEWS)/$(SRAM_NAME)_TT_1p8V_25C.lib &: $(FLOW_DIR)/scripts/sram_views.tcl
	tclsh $(FLOW_DIR)/scripts/sram_views.tcl $(SRAM_KIT)/lef/$(SRAM_NAME).lef \
	  $(SRAM_KIT)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib $(SRAM_VIEWS)

# Corners
# Setup is repaired at ss 100C 1.60 V and hold at ff -40C 1.95 V. The SRAM has its typical
# view in both.
CELL_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(CELL_LIBS)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# Floorplan
# The die is an L around the northeast notch of 1800 x 1350 um, frozen at 3775 x 2704 um for 46%
# utilization (the plan derives it). The core is the same L, about 10 um inside every edge, with
# its corners on the site grid (0.46 x 2.72 um).
export DIE_AREA = 0 0  3775 0  3775 1354  1975 1354  1975 2704  0 2704
export CORE_AREA = 10.12 10.88  3764.64 10.88  3764.64 1343.68  1964.66 1343.68  1964.66 2692.80  10.12 2692.80
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/dont_touch.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl

# Macros, taps and power grid
# The macro halo also sets the soft blockages that the macro step leaves around each SRAM. It is
# kept as small as the rows' halo, so that the channels stay open to the placer.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/macro_place.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scripts/fixed_cells.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl

# Routing layers
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0

# Clock tree
# The trees are built from clk_core, clk_ro and clk_ref through the root muxes and gates. The
# builder is held to a skew limit, because otherwise it spends skew on timing. The limit is an
# option of the router's own tree builder and is given in tools/tools.mk. At 0.25 ns the
# limit was below the builder's own reserve for routing (about 0.44 ns), and it padded the core
# tree to 20 levels and 4.1 ns at the slow corner. Tree cells drive at most 70% of their load
# limit, which keeps the trunk nets near 0.3 ns of slew; at the full limit they reached 0.51 ns at
# sign-off, over the 0.5 ns limit. The depth of the core tree, and with it the insertion delay,
# moves with the leaf clusters but not in step with them: on the placement of r14 the latest
# register clock at the slow corner ranged from 2.98 to 3.85 ns over eight settings (runs
# README, r14). Clusters of up to 30 sinks within 150 um gave the shallowest tree there, 9 levels.
export CTS_ARGS = -sink_clustering_size 30 -sink_clustering_max_diameter 150 \
  -sink_buffer_max_cap_derate 0.7 $(CTS_TOOL_ARGS)
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/padding.tcl
export POST_CTS_TCL = $(FLOW_DIR)/scripts/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LAYOUT_SDC = $(FLOW_DIR)/../constraints/loess_tpg_func.sdc
export LAYOUT_SHIFT_SDC = $(FLOW_DIR)/../constraints/loess_tpg_shift.sdc

# Timing repair after the tree and after global routing
# Hold is repaired to 0.1 ns, which covers the gap between the flow's extraction and sign-off's.
export HOLD_SLACK_MARGIN = 0.1

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route_setup.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/antenna_repair.tcl
export SKIP_ANTENNA_REPAIR = 1

# Detailed routing
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/scripts/route_repair.tcl

# Final report on extracted parasitics
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/final_summary.tcl

# Release 1.3: the metal-only fix routes its changed nets on these layers alone, below the power straps of met4
export ECO_ROUTING_LAYERS ?= met1-met3
