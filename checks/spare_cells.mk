# Spare cells of release 1.2 against the spare plan

PYTHON ?= python3

SPARE_DEF ?= build/eco2/final.def
SPARE_PLAN ?= build/eco2/plan/spare_clusters.json
SPARE_RULES ?= flow/spare_cells.toml
SPARE_REPORT ?= build/eco2/spare_cells.txt

spare_cells_args = --def $(SPARE_DEF) --plan $(SPARE_PLAN) --rules $(SPARE_RULES)

.PHONY: spare-check spare-check-self-test spare-table

spare-check:
	$(PYTHON) checks/spare_cells.py $(spare_cells_args) --report $(SPARE_REPORT)

spare-check-self-test:
	$(PYTHON) checks/spare_cells.py $(spare_cells_args) --self-test tests/cases/spare_cells

# Tables of the integration notes (Spare cells), from a layout that passes; SPARE_RUN names its run
SPARE_RUN ?=

spare-table:
	$(PYTHON) checks/spare_cells.py $(spare_cells_args) --doc doc/spare_cells.rst --run "$(SPARE_RUN)"
