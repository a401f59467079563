# RELEASE CHECKS
# The project's own checks on the finished layouts of a release: release 1.1
# frozen in $(B)/LEVEL and its kit-update ECO in $(B)/LEVEL_eco, and release
# 1.2, the metal-only ECO of release 1.1's ECO, in $(B)/LEVEL_metal. Sign-off
# must have judged both levels of the release first, since the IR share reads
# its reports. The four-state runs read the frozen RTL alone and run in
# check-own; release 1.2's patched RTL has none of its own here.
RELEASES := frozen eco metal
RELEASE_SUFFIX_frozen :=
RELEASE_SUFFIX_eco    := _eco
RELEASE_SUFFIX_metal  := _metal
RELEASE_OUT := $(OWN_OUT)/release

# $(call release_dir,LEVEL,RELEASE) and $(call release_signoff,LEVEL,RELEASE)
release_dir     = $(B)/$(1)$(RELEASE_SUFFIX_$(2))
release_signoff = $(B)/signoff/$(1)$(RELEASE_SUFFIX_$(2))

RELEASE_CELL_MACROS := fakeram_256x64 fakeram7_256x32 fakeram_256x128 pib_slice

# Cell check options by release
RELEASE_CELLS_eco   := --eco-banned
RELEASE_CELLS_metal := --eco-banned

# Start of each ECO release
# The metal ECO may change wires alone, so it is held cell by cell as well.
RELEASE_START_eco           := frozen
RELEASE_START_metal         := eco
RELEASE_FROZEN_OPTIONS_metal := --every-cell

# Flat timing by release
# A release is timed on its final layouts, so the stage is set here whatever
# the caller gives.
RELEASE_FLAT_OUT_frozen := $(B)/flat/final
RELEASE_FLAT_OUT_eco    := $(B)/flat/eco
RELEASE_FLAT_OUT_metal  := $(B)/flat/metal
release_flat = FLAT_STAGE=final FLAT_OUT=$(RELEASE_FLAT_OUT_$(1)) FLAT_SLICE_DIR=$(call release_dir,pib_slice,$(1)) \
  FLAT_TOP_DIR=$(call release_dir,kokum_pib,$(1)) FLAT_VIEWS=$(call release_dir,pib_slice,$(1))/views

# Boundary sections held to the limit
# In shift, scan_en reads up to 219 ps better through the slice views than
# flat, on paths with over 3.4 ns of slack, so that section is listed beside
# the others and not judged.
RELEASE_BOUNDARY_LIMIT  := 10
RELEASE_BOUNDARY_JUDGED := func:setup func:hold shift:hold

.PHONY: $(RELEASES:%=check-release-%) check-case-flat-release

# Cells and the SLVT share of each final netlist, and in the ECO releases any
# cell that the kit update bans; every signal pin of each final DEF where
# release 1.0 placed it (the level's pin list); every chain shifted through
# the final netlists, whose chains the clock tree stage reordered and the
# ECOs keep; the IR share; flat timing at SS and FF in both modes, with its
# worst hold path, and the table of boundary paths through the views and
# flat. An ECO release is also compared with the layout it started from, and
# its top's long edges with the frozen top's.
$(RELEASES:%=check-release-%): check-release-%:
	@failed=; \
	  for level in $(OWN_LEVELS); do \
	    dir=$(call release_dir,$${level},$*); \
	    $(PYTHON) scripts/check_cells.py $(RELEASE_CELLS_$*) --top $$level $(RELEASE_CELL_MACROS:%=--macro %) \
	      $$dir/final.v || failed="$$failed cells-$$level"; \
	    $(PYTHON) scripts/pins/check_pins.py --places flow/$$level/pin_places.tcl $$dir/final.def \
	      || failed="$$failed pins-$$level"; \
	  done; \
	  for level in $(OWN_LEVELS); do \
	    $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) release-scan-$$level RELEASE=$* || failed="$$failed scan-$$level"; \
	  done; \
	  $(PYTHON) scripts/check_ir_share.py --slice $(call release_signoff,pib_slice,$*)/report.json \
	    --top $(call release_signoff,kokum_pib,$*)/report.json || failed="$$failed ir-share"; \
	  if $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) boundary-table $(call release_flat,$*); then \
	    $(PYTHON) scripts/timing/check_flat.py --flat $(RELEASE_FLAT_OUT_$*) --limit $(RELEASE_BOUNDARY_LIMIT) \
	      $(RELEASE_BOUNDARY_JUDGED:%=--judge %) || failed="$$failed flat-check"; \
	  else failed="$$failed flat-timing"; fi; \
	  $(if $(RELEASE_START_$*), \
	    for level in $(OWN_LEVELS); do \
	      $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) check-frozen-$$level \
	        FROZEN_DEF=$(call release_dir,$${level},$(RELEASE_START_$*))/final.def \
	        ECO_DEF=$(call release_dir,$${level},$*)/final.def FROZEN_OPTIONS=$(RELEASE_FROZEN_OPTIONS_$*) \
	        || failed="$$failed frozen-$$level"; \
	    done; \
	    $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) check-pin-order-$* || failed="$$failed pin-order";) \
	  if [ -n "$$failed" ]; then echo "release checks of $* failed:$$failed"; exit 1; fi; \
	  echo "release checks of $* passed"

# SCAN SHIFT BY RELEASE
# The chain reports stay those of the frozen build, since no ECO reorders a
# chain, and the slice's chains inside the top are traced in the same
# release's slice.
RELEASE ?= frozen
release-scan-%:
	@test -n "$(filter $(RELEASE),$(RELEASES))" || { echo "RELEASE is one of $(RELEASES), not '$(RELEASE)'"; exit 1; }
	@$(call scan_shift,$*,$(call release_dir,$*,$(RELEASE))/final.v,$(RELEASE_OUT)/$(RELEASE)/scan_$*,$(B)/$*/reports/cts_scan_chains.txt,$(RELEASE_SCAN_BLOCK_$*)); \
	  if [ $$trace -ne 0 ] || [ $$simulation -ne 0 ] || ! grep -q '^SCANSHIFT PASS $*:' $(RELEASE_OUT)/$(RELEASE)/scan_$*/shift.log; then \
	    tail -5 $(RELEASE_OUT)/$(RELEASE)/scan_$*/shift.log; \
	    echo "scan check of $* ($(RELEASE)) failed (trace exit $$trace, simulation exit $$simulation)"; exit 1; fi

RELEASE_SCAN_BLOCK_pib_slice :=
RELEASE_SCAN_BLOCK_kokum_pib  = --block pib_slice --block-netlist $(call release_dir,pib_slice,$(RELEASE))/final.v \
                                --block-report $(B)/pib_slice/reports/cts_scan_chains.txt

# FLAT CHECK CASES
# A small flat folder in func alone that passes, and copies of it with a
# boundary path 11 ps apart, a path that the views lack, setup missed at SS,
# a summary whose worst hold no path in the report gives, a hold report cut
# before its last slack, and a session without its marker.
FLAT_CHECK_FIXTURE := tests/cases/flat_check
FLAT_CHECK_CASES   := $(B)/cases/flat_check

# $(call flat_check_copy,NAME,FILE) copies the folder and changes FILE in it
# by tests/cases/flat_check_NAME.sed
flat_check_copy = cp -r $(FLAT_CHECK_FIXTURE) $(FLAT_CHECK_CASES)/$(1) && \
  sed -f tests/cases/flat_check_$(1).sed $(FLAT_CHECK_FIXTURE)/$(2) > $(FLAT_CHECK_CASES)/$(1)/$(2) && \
  if cmp -s $(FLAT_CHECK_FIXTURE)/$(2) $(FLAT_CHECK_CASES)/$(1)/$(2); then \
    echo "tests/cases/flat_check_$(1).sed no longer changes $(FLAT_CHECK_FIXTURE)/$(2)"; exit 1; fi

# $(call flat_check_case,NAME,STATUS,MESSAGE)
flat_check_case = log=$(FLAT_CHECK_CASES)/$(1).log; \
  $(PYTHON) scripts/timing/check_flat.py --flat $(FLAT_CHECK_CASES)/$(1) --mode func \
    --judge func:setup --judge func:hold > $$log 2>&1; status=$$?; \
  echo "check_flat.py on $(1): exit $$status, expected $(2): $$(tail -1 $$log)"; \
  if [ $$status -ne $(2) ] || ! grep -qF '$(3)' $$log; then cat $$log; failed="$$failed $(1)"; fi

check-case-flat-release:
	@rm -rf $(FLAT_CHECK_CASES) && mkdir -p $(FLAT_CHECK_CASES)
	@cp -r $(FLAT_CHECK_FIXTURE) $(FLAT_CHECK_CASES)/good
	@cp -r $(FLAT_CHECK_FIXTURE) $(FLAT_CHECK_CASES)/no_marker && rm $(FLAT_CHECK_CASES)/no_marker/flat_ff_func.done
	@$(call flat_check_copy,over,reports/views_ss_func_boundary_paths.txt)
	@$(call flat_check_copy,views_lack,reports/views_ff_func_boundary_paths.txt)
	@$(call flat_check_copy,setup_missed,flat_ss_func_summary.txt)
	@$(call flat_check_copy,hold_disagrees,flat_ff_func_summary.txt)
	@$(call flat_check_copy,hold_cut,reports/flat_ff_func_hold_paths.txt)
	@failed=; \
	  $(call flat_check_case,good,0,worst hold path$(comma) func at FF: +1.73 ps from u_control.close_request); \
	  $(call flat_check_case,over,1,func setup through u_slice3/pst_data[48]: views less flat +11.0 ps); \
	  $(call flat_check_case,views_lack,1,func hold through u_slice3/pst_data[120]: the views have no path); \
	  $(call flat_check_case,setup_missed,1,setup missed at SS in func: -2.0 ps); \
	  $(call flat_check_case,hold_disagrees,2,gives +1.73 ps as the worst hold$(comma) the summary +10.9 ps); \
	  $(call flat_check_case,hold_cut,2,has no slack); \
	  $(call flat_check_case,no_marker,2,did not end cleanly); \
	  if [ -n "$$failed" ]; then echo "check_flat.py gave the wrong verdict on:$$failed"; exit 1; fi
