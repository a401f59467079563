PYTHON ?= python3

# BOUNDARY PATHS, VIEWS AGAINST FLAT TIMING
# The worst paths through the slice pins, setup at SS and hold at FF, as the
# flat sessions and the views sessions beside them read them. The Makefile
# reads this file before its flat timing section, so the rule depends on the
# phony target flat-timing rather than on the session markers.
BOUNDARY_TABLE ?= $(FLAT_OUT)/boundary_paths.rst
BOUNDARY_MODES ?= func shift
BOUNDARY_CASE_OUT = $(B)/cases/boundary

.PHONY: boundary-table check-case-boundary

boundary-table: flat-timing
	$(PYTHON) scripts/timing/boundary_table.py --reports $(FLAT_OUT)/reports --out $(BOUNDARY_TABLE) \
	  $(BOUNDARY_MODES:%=--mode %)
	@echo "boundary paths written to $(BOUNDARY_TABLE)"

# $(call boundary_case,NAME,REPORTS,MESSAGE) adds NAME to $$failed unless the
# script fails with MESSAGE and leaves no table behind
boundary_case = log=$(BOUNDARY_CASE_OUT)/$(1).log; table=$(BOUNDARY_CASE_OUT)/$(1).rst; rm -f $$table; \
  $(PYTHON) scripts/timing/boundary_table.py --reports $(2) --out $$table > $$log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q '$(3)' $$log && [ ! -e $$table ]; then \
    echo "boundary_table.py refuses case $(1), as it must"; \
  else cat $$log; echo "boundary_table.py did not refuse case $(1) (exit $$status)"; failed="$$failed $(1)"; fi

check-case-boundary:
	@mkdir -p $(BOUNDARY_CASE_OUT)
	@failed=; \
	  $(call boundary_case,unparsed,tests/cases/boundary_unparsed,unparsed line); \
	  $(call boundary_case,no_setup,tests/cases/boundary_no_setup,no setup paths); \
	  $(call boundary_case,missing,$(BOUNDARY_CASE_OUT)/absent,cannot read); \
	  if [ -n "$$failed" ]; then echo "check-case-boundary failed:$$failed"; exit 1; fi
