# RELEASE CHECKS
# The project's own checks on the finished layouts of a release, the frozen one
# in $(B)/LEVEL and the ECO's in $(B)/LEVEL_eco. Sign-off must have judged both
# levels of the release first, since the IR share reads its reports. The
# four-state runs read the RTL alone, which both releases share, and run in
# check-own.
RELEASES := frozen eco
release_dir = $(B)/$(1)$(if $(filter eco,$(2)),_eco)
release_signoff = $(B)/signoff/$(1)$(if $(filter eco,$(2)),_eco)
RELEASE_OUT := $(OWN_OUT)/release

RELEASE_CELL_MACROS := fakeram_256x64 fakeram7_256x32 fakeram_256x128 pib_slice

.PHONY: $(RELEASES:%=check-release-%)

# Cells, the SLVT share and the projected ECO share of each final netlist, and
# in the ECO release any cell that the kit update bans; every signal pin of
# each final DEF where release 1.0 placed it (the level's pin list);
# every chain shifted through the final netlists, whose chains the clock tree
# stage reordered and the ECO keeps; the IR share; flat timing with the table
# of boundary paths through the views and flat.
$(RELEASES:%=check-release-%): check-release-%:
	@failed=; \
	  for level in $(OWN_LEVELS); do \
	    dir=$(B)/$${level}$(if $(filter eco,$*),_eco); \
	    $(PYTHON) scripts/check_cells.py $(if $(filter eco,$*),--eco-banned) --top $$level $(RELEASE_CELL_MACROS:%=--macro %) \
	      $$dir/final.v || failed="$$failed cells-$$level"; \
	    $(PYTHON) scripts/pins/check_pins.py --places flow/$$level/pin_places.tcl $$dir/final.def \
	      || failed="$$failed pins-$$level"; \
	  done; \
	  $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) release-scan-pib_slice RELEASE=$* || failed="$$failed scan-pib_slice"; \
	  $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) release-scan-kokum_pib RELEASE=$* || failed="$$failed scan-kokum_pib"; \
	  $(PYTHON) scripts/check_ir_share.py --slice $(call release_signoff,pib_slice,$*)/report.json \
	    --top $(call release_signoff,kokum_pib,$*)/report.json || failed="$$failed ir-share"; \
	  $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) boundary-table $(RELEASE_FLAT_$*) || failed="$$failed flat-timing"; \
	  if [ "$*" = eco ]; then \
	    for level in $(OWN_LEVELS); do \
	      $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) check-frozen-$$level \
	        FROZEN_DEF=$(B)/$$level/final.def ECO_DEF=$(B)/$${level}_eco/final.def || failed="$$failed frozen-$$level"; \
	    done; \
	    $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) check-pin-order || failed="$$failed pin-order"; \
	  fi; \
	  if [ -n "$$failed" ]; then echo "release checks of $* failed:$$failed"; exit 1; fi; \
	  echo "release checks of $* passed"

RELEASE_FLAT_frozen :=
RELEASE_FLAT_eco    := FLAT_OUT=$(B)/flat/eco FLAT_SLICE_DIR=$(B)/pib_slice_eco FLAT_TOP_DIR=$(B)/kokum_pib_eco \
                       FLAT_VIEWS=$(B)/pib_slice_eco/views

# The slice's chains inside the top are traced in the same release's slice.
RELEASE ?= frozen
release-scan-%:
	@$(call scan_shift,$*,$(call release_dir,$*,$(RELEASE))/final.v,$(RELEASE_OUT)/$(RELEASE)/scan_$*,$(B)/$*/reports/cts_scan_chains.txt,$(RELEASE_SCAN_BLOCK_$*)); \
	  if [ $$trace -ne 0 ] || [ $$simulation -ne 0 ] || ! grep -q '^SCANSHIFT PASS $*:' $(RELEASE_OUT)/$(RELEASE)/scan_$*/shift.log; then \
	    tail -5 $(RELEASE_OUT)/$(RELEASE)/scan_$*/shift.log; \
	    echo "scan check of $* ($(RELEASE)) failed (trace exit $$trace, simulation exit $$simulation)"; exit 1; fi

RELEASE_SCAN_BLOCK_pib_slice :=
RELEASE_SCAN_BLOCK_kokum_pib  = --block pib_slice --block-netlist $(call release_dir,pib_slice,$(RELEASE))/final.v \
                                --block-report $(B)/pib_slice/reports/cts_scan_chains.txt
