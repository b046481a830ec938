# Clock skew and insertion delay on the routed layout

PYTHON ?= python3
NUM_CORES ?= 4
BUILD_DIR ?= build/loess_tpg
SIGNOFF_OUT ?= build/signoff

CLOCK_SKEW_NS ?= 0.6
CLOCK_INSERTION_NS ?= 3.5
CLOCK_TREE_CORNERS ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
CLOCK_TREE_DEF ?= $(BUILD_DIR)/final.def
CLOCK_TREE_VIEWS ?= $(BUILD_DIR)/views
CLOCK_TREE_PARASITICS ?= $(SIGNOFF_OUT)/full/parasitics
CLOCK_TREE_OUT ?= $(BUILD_DIR)/clock_tree
CLOCK_TREE_CONSTRAINTS ?= constraints

# Leaf shift of a metal-only fix against the layout it was made on, off while CLOCK_TREE_REFERENCE_DEF is empty
CLOCK_TREE_REFERENCE_DEF ?=
CLOCK_TREE_REFERENCE_PARASITICS ?=
CLOCK_TREE_ESTIMATE ?=
CLOCK_TREE_SHIFT_MARGIN_PS ?= 10
CLOCK_TREE_SHIFT_MARGIN_FRACTION ?= 0.5
CLOCK_TREE_REFERENCE_ARGS ?= $(if $(CLOCK_TREE_REFERENCE_DEF),--reference-def $(CLOCK_TREE_REFERENCE_DEF) \
	$(foreach corner,$(CLOCK_TREE_CORNERS),--reference-spef $(corner)=$(CLOCK_TREE_REFERENCE_PARASITICS)/$(corner).spef) \
	--estimate $(CLOCK_TREE_ESTIMATE) --shift-margin-ps $(CLOCK_TREE_SHIFT_MARGIN_PS) \
	--shift-margin-fraction $(CLOCK_TREE_SHIFT_MARGIN_FRACTION))

clock_tree_args = --def $(CLOCK_TREE_DEF) \
	--sram-lef $(CLOCK_TREE_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
	--sram-lib $(CLOCK_TREE_VIEWS)/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
	$(foreach corner,$(CLOCK_TREE_CORNERS),--spef $(corner)=$(CLOCK_TREE_PARASITICS)/$(corner).spef) \
	--sdc func=$(CLOCK_TREE_CONSTRAINTS)/loess_tpg_func.sdc --clocks func=clk_core,clk_ro,clk_ref \
	--sdc shift=$(CLOCK_TREE_CONSTRAINTS)/loess_tpg_shift.sdc --clocks shift=clk_scan \
	--skew-ns $(CLOCK_SKEW_NS) --insertion-ns $(CLOCK_INSERTION_NS) \
	--jobs $(NUM_CORES) --out $(CLOCK_TREE_OUT) $(CLOCK_TREE_REFERENCE_ARGS)

.PHONY: clock-tree-check clock-tree-self-test

clock-tree-check:
	$(PYTHON) checks/clock_tree.py $(clock_tree_args)

clock-tree-self-test:
	$(PYTHON) checks/clock_tree.py $(clock_tree_args) --self-test tests/cases/clock_tree
