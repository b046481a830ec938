# Pin, supply strap and scan chain tables of the integration notes, from the routed layout

PYTHON ?= python3
BUILD_DIR ?= build/loess_tpg

PIN_TABLE_DEF ?= $(BUILD_DIR)/final.def
# Run name of the layout, written into the tables' first line (for example PIN_TABLE_RUN=r13)
PIN_TABLE_RUN ?=

.PHONY: pin-table pin-table-self-test

pin-table:
	$(PYTHON) checks/pin_table.py --def $(PIN_TABLE_DEF) --run "$(PIN_TABLE_RUN)" \
	  --pins-out doc/pin_table.rst --chains-out doc/scan_chains.rst

pin-table-self-test:
	$(PYTHON) checks/pin_table.py --def $(PIN_TABLE_DEF) --self-test tests/cases/pin_table
