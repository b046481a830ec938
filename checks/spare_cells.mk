# Spare cells against the spare plan, and against the used spares of a metal-only fix where SPARE_USED is set

PYTHON ?= python3

SPARE_DEF ?= build/eco2/final.def
SPARE_PLAN ?= build/eco2/plan/spare_clusters.json
SPARE_RULES ?= flow/spare_cells.toml
SPARE_REPORT ?= build/eco2/spare_cells.txt
SPARE_USED ?=
# Reset trees that the layout leaves without clear or set pins, for example --unloaded-tree ref:d
SPARE_ARGS ?=

spare_cells_args = --def $(SPARE_DEF) --plan $(SPARE_PLAN) --rules $(SPARE_RULES) $(if $(SPARE_USED),--used $(SPARE_USED)) \
	$(SPARE_ARGS)
spare_cells_cases = tests/cases/spare_cells $(if $(SPARE_USED),tests/cases/spare_cells_used)

.PHONY: spare-check spare-check-self-test spare-table

spare-check:
	$(PYTHON) checks/spare_cells.py $(spare_cells_args) --report $(SPARE_REPORT)

spare-check-self-test:
	$(PYTHON) checks/spare_cells.py $(spare_cells_args) $(addprefix --self-test ,$(spare_cells_cases))

# Tables of the integration notes (Spare cells), from a layout that passes; SPARE_RUN names its run
SPARE_RUN ?=

spare-table:
	$(PYTHON) checks/spare_cells.py $(spare_cells_args) --doc doc/spare_cells.rst --run "$(SPARE_RUN)"
