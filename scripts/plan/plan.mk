# CELL TABLE
# The table is read from the finished layouts already in $(B) and builds
# nothing, so a missing netlist or report stops it.
B      ?= build
PYTHON ?= python3

CELL_TABLE := doc/cell_table.rst

.PHONY: cell-table
cell-table:
	$(PYTHON) scripts/plan/cell_table.py --build $(B) --out $(CELL_TABLE)
