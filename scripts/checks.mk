include tools/fourstate.mk
include tools/scanshift.mk

B      ?= build
PYTHON ?= python3

OWN_TOP_MAKEFILE := $(firstword $(MAKEFILE_LIST))

OWN_LEVELS  := pib_slice kokum_pib
OWN_CHECKS  := $(OWN_LEVELS:%=check-fourstate-%) $(OWN_LEVELS:%=check-cells-%) $(OWN_LEVELS:%=check-scan-%)
OWN_OUT     := $(B)/own_checks
OWN_RTL     := rtl/pib_pkg.sv $(filter-out rtl/pib_pkg.sv,$(sort $(wildcard rtl/*.sv)))
OWN_MODELS  := $(sort $(wildcard tb/models/*.sv))
CELL_MACROS := fakeram_256x64 fakeram7_256x32 fakeram_256x128 pib_slice

.PHONY: check-own check-own-cases check-case-cells $(OWN_CHECKS) $(OWN_LEVELS:%=check-case-fourstate-%) \
        $(OWN_LEVELS:%=check-case-scan-%)

# FOUR-STATE RESET RUNS
# The run passes only with a zero exit and the testbench's own PASS line, so a
# compile error or a run cut short fails too.
$(OWN_LEVELS:%=check-fourstate-%): check-fourstate-%: scripts/fourstate/%_fourstate.sv
	@mkdir -p $(OWN_OUT)/fourstate
	@printf '%s\n' $(OWN_RTL) $(OWN_MODELS) $< > $(OWN_OUT)/fourstate/$*.f
	@log=$(OWN_OUT)/fourstate/$*.log; \
	  $(call fourstate_sim,$(OWN_OUT)/fourstate/$*.f,$*_fourstate) > $$log 2>&1; status=$$?; \
	  grep '^FOURSTATE' $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS $*:' $$log; then \
	    tail -20 $$log; echo "four-state run of $* failed with exit $$status, see $$log"; exit 1; fi

# CELL CHECKS
# The synthesized netlist is required. The placed one is checked as well once
# the flow has written it.
$(OWN_LEVELS:%=check-cells-%): check-cells-%:
	@test -n "$(wildcard $(B)/$*/placed.v)" || echo "$(B)/$*/placed.v not built yet, checking the synthesized netlist alone"
	@$(PYTHON) scripts/check_cells.py --top $* $(CELL_MACROS:%=--macro %) \
	  $(B)/$*/synth/$*.v $(wildcard $(B)/$*/placed.v)

check-cells-pib_slice: $(B)/pib_slice/synth/pib_slice.v
check-cells-kokum_pib: $(B)/kokum_pib/synth/kokum_pib.v

# SCAN SHIFT
# The chains are traced in the placed netlist and compared with the stitch
# reports, and then every chain is shifted in simulation. The simulation runs
# after a failed trace too, so that it shows the fault on its own. A level
# passes only when both exit 0 and the testbench prints its PASS line.
SCAN_OUT    := $(B)/scan_shift
SCAN_MODELS := $(sort $(wildcard tb/models/fakeram*.sv))
SCAN_TRACE   = --kit $(PLATFORM_DIR)/verilog/stdcell $(SCAN_MODELS:%=--model %) \
               --clock clk --clock ring_clk --reset rst_n --reset ring_rst_n --never-last '*stage1*'
SCAN_SOURCES := scripts/scan/scan_chains.py scripts/scan/scan_shift_tb.sv

SCAN_BLOCK_pib_slice :=
SCAN_BLOCK_kokum_pib := --block pib_slice --block-netlist $(B)/pib_slice/final.v \
                        --block-report $(B)/pib_slice/reports/cts_scan_chains.txt

# $(call scan_shift,LEVEL,NETLIST,FOLDER[,REPORT,BLOCK]) leaves the exit codes in $$trace and $$simulation
scan_shift = rm -rf $(3) && mkdir -p $(3); \
  start=$$(date +%s%N); \
  $(PYTHON) scripts/scan/scan_chains.py --top $(1) --netlist $(2) \
    --report $(or $(4),$(B)/$(1)/reports/scan_chains.txt) \
    $(or $(5),$(SCAN_BLOCK_$(1))) $(SCAN_TRACE) --out $(3) > $(3)/trace.log 2>&1; trace=$$?; \
  traced=$$(date +%s%N); simulation=2; touch $(3)/shift.log; \
  if [ -f $(3)/files.f ]; then \
    echo scripts/scan/scan_shift_tb.sv >> $(3)/files.f; \
    $(call scanshift_sim,$(3)/files.f,scan_shift_tb) > $(3)/shift.log 2>&1; simulation=$$?; \
  fi; \
  finished=$$(date +%s%N); \
  grep -E '^SCANTRACE FAULT' $(3)/trace.log | head -20; grep -E '^SCANTRACE (PASS|FAIL)' $(3)/trace.log; \
  grep -E '^SCANSHIFT [a-z_]+\[[0-9]+\]: ' $(3)/shift.log | head -20; grep -E '^SCANSHIFT (PASS|FAIL)' $(3)/shift.log; \
  echo "scan check of $(1): trace $$(( (traced - start) / 1000000 )) ms, simulation $$(( (finished - traced) / 1000000 )) ms"

$(OWN_LEVELS:%=check-scan-%): check-scan-%: $(SCAN_SOURCES)
	@$(call scan_shift,$*,$(B)/$*/placed.v,$(SCAN_OUT)/$*); \
	  if [ $$trace -ne 0 ] || [ $$simulation -ne 0 ] || ! grep -q '^SCANSHIFT PASS $*:' $(SCAN_OUT)/$*/shift.log; then \
	    tail -5 $(SCAN_OUT)/$*/shift.log; \
	    echo "scan check of $* failed (trace exit $$trace, simulation exit $$simulation), see $(SCAN_OUT)/$*"; exit 1; fi

check-scan-pib_slice: $(B)/pib_slice/placed.odb
# The top holds the finished slice, whose chains the clock tree stage reordered.
check-scan-kokum_pib: $(B)/kokum_pib/placed.odb $(B)/pib_slice/final.gds

# ALL OWN CHECKS
# Every check runs even after one has failed, so that one call reports them all.
check-own:
	@failed=; \
	  for target in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	  echo "own checks passed: $(OWN_CHECKS)"

# BAD INPUTS
# Each check must fail on its cases in tests/cases. An RTL case is a sed script
# that removes one reset assignment from a copy of one RTL file under build/.
FOURSTATE_CASE_FILE_pib_slice := rtl/pib_slice.sv
FOURSTATE_CASE_FILE_kokum_pib := rtl/pib_top_control.sv

# case name and the exit status that check_cells.py must give on it
CELL_CASES := slvt:1 banned:1 truncated:2 unknown:2 edge:0

$(OWN_LEVELS:%=check-case-fourstate-%): check-case-fourstate-%: tests/cases/check_fourstate_%.sed scripts/fourstate/%_fourstate.sv
	@rm -rf $(OWN_OUT)/cases/$* && mkdir -p $(OWN_OUT)/cases/$*
	@original=$(FOURSTATE_CASE_FILE_$*); copy=$(OWN_OUT)/cases/$*/$(notdir $(FOURSTATE_CASE_FILE_$*)); \
	  sed -f $< $$original > $$copy; \
	  if cmp -s $$original $$copy; then echo "$< no longer changes $$original"; exit 1; fi; \
	  diff $$original $$copy; \
	  printf '%s\n' $(patsubst $(FOURSTATE_CASE_FILE_$*),$$copy,$(OWN_RTL)) $(OWN_MODELS) \
	    scripts/fourstate/$*_fourstate.sv > $(OWN_OUT)/cases/$*/files.f
	@log=$(OWN_OUT)/cases/$*/run.log; \
	  $(call fourstate_sim,$(OWN_OUT)/cases/$*/files.f,$*_fourstate) > $$log 2>&1; status=$$?; \
	  grep '^FOURSTATE' $$log | tail -4; \
	  if [ $$status -ne 0 ] && grep -q '^FOURSTATE FAIL $*:' $$log; then \
	    echo "check-fourstate-$* fails on its case, as it must"; \
	  else echo "check-fourstate-$* did not fail on its case (exit $$status), see $$log"; exit 1; fi

# A scan case is a sed script that rewires one link or one clock pin in a
# copy of the level's placed netlist. Both the trace and the simulation must
# fail on every case of the level.
$(OWN_LEVELS:%=check-case-scan-%): check-case-scan-%: $(SCAN_SOURCES)
	@cases="$(wildcard tests/cases/check_scan_$*_*.sed)"; missed=; \
	  if [ -z "$$cases" ]; then echo "no scan case for $*"; exit 1; fi; \
	  for case in $$cases; do \
	    name=$$(basename $$case .sed); folder=$(SCAN_OUT)/cases/$$name; \
	    original=$(B)/$*/placed.v; copy=$$folder/placed.v; \
	    rm -rf $$folder && mkdir -p $$folder; \
	    sed -f $$case $$original > $$copy; \
	    if cmp -s $$original $$copy; then echo "$$case no longer changes $$original"; missed="$$missed $$name"; continue; fi; \
	    echo "== $$name"; diff $$original $$copy; \
	    $(call scan_shift,$*,$$copy,$$folder/run); \
	    if [ $$trace -eq 1 ] && [ $$simulation -eq 1 ] && grep -q '^SCANSHIFT FAIL $*:' $$folder/run/shift.log; then \
	      echo "check-scan-$* fails on $$name, as it must"; \
	    else echo "check-scan-$* did not fail on $$name (trace exit $$trace, simulation exit $$simulation)"; \
	      missed="$$missed $$name"; fi; \
	  done; \
	  if [ -n "$$missed" ]; then echo "scan cases not caught:$$missed"; exit 1; fi

check-case-scan-pib_slice: $(B)/pib_slice/placed.odb
check-case-scan-kokum_pib: $(B)/kokum_pib/placed.odb $(B)/pib_slice/placed.odb

check-case-cells:
	@mkdir -p $(OWN_OUT)/cases
	@failed=; \
	  for case in $(CELL_CASES); do \
	    name=$${case%:*}; expected=$${case#*:}; log=$(OWN_OUT)/cases/cells_$$name.log; \
	    $(PYTHON) scripts/check_cells.py $(CELL_MACROS:%=--macro %) tests/cases/check_cells_$$name.v > $$log 2>&1; \
	    status=$$?; \
	    echo "check_cells_$$name.v: exit $$status, expected $$expected: $$(tail -1 $$log)"; \
	    [ $$status -eq $$expected ] || failed="$$failed $$name"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "check_cells.py gave the wrong verdict on:$$failed"; exit 1; fi

# IR SHARE BETWEEN THE LEVELS
# Both levels need a whole sign-off run, and the slice's run must have read
# the same slice GDS as the top's.
IR_SHARE_OUT  := $(OWN_OUT)/ir_share
IR_SHARE_CASE := tests/cases/ir_share

.PHONY: check-ir-share check-case-ir-share
check-ir-share:
	@$(PYTHON) scripts/check_ir_share.py --slice $(B)/signoff/pib_slice/report.json \
	  --top $(B)/signoff/kokum_pib/report.json

# $(call ir_share_case,NAME,SLICE,TOP,STATUS,MESSAGE) adds NAME to $$failed
# unless the script exits with STATUS and prints MESSAGE
ir_share_case = log=$(IR_SHARE_OUT)/case_$(1).log; \
  $(PYTHON) scripts/check_ir_share.py --slice $(2) --top $(3) > $$log 2>&1; status=$$?; \
  echo "ir_share $(1): exit $$status, expected $(4): $$(grep -m1 -E '^IRSHARE (ERROR|FAIL|PASS)' $$log)"; \
  if [ $$status -ne $(4) ] || ! grep -q '$(5)' $$log; then cat $$log; failed="$$failed $(1)"; fi

# The good pair sits exactly at both shares and at the 3% sum. No case breaks
# the sum alone, because the two shares add up to exactly that limit.
check-case-ir-share:
	@mkdir -p $(IR_SHARE_OUT) && rm -f $(IR_SHARE_OUT)/absent.json
	@failed=; \
	  $(call ir_share_case,good,$(IR_SHARE_CASE)_slice.json,$(IR_SHARE_CASE)_top.json,0,^IRSHARE PASS); \
	  $(call ir_share_case,top_over,$(IR_SHARE_CASE)_slice.json,$(IR_SHARE_CASE)_top_over.json,1,^VDD: .*top over its share); \
	  $(call ir_share_case,one_rail,$(IR_SHARE_CASE)_slice.json,$(IR_SHARE_CASE)_top_one_rail.json,2,VSS has no drop at the top); \
	  $(call ir_share_case,unparsed,$(IR_SHARE_CASE)_slice.json,$(IR_SHARE_CASE)_top_unparsed.json,2,drop/VSS: cannot read); \
	  $(call ir_share_case,not_run,$(IR_SHARE_CASE)_slice.json,$(IR_SHARE_CASE)_top_not_run.json,2,the ir check did not run); \
	  $(call ir_share_case,error,$(IR_SHARE_CASE)_slice.json,$(IR_SHARE_CASE)_top_error.json,2,the ir check ended as); \
	  $(call ir_share_case,stale,$(IR_SHARE_CASE)_slice.json,$(IR_SHARE_CASE)_top_stale.json,2,different versions of build/pib_slice/final.gds); \
	  $(call ir_share_case,same,$(IR_SHARE_CASE)_top.json,$(IR_SHARE_CASE)_top.json,2,both reports are of kokum_pib); \
	  $(call ir_share_case,absent,$(IR_SHARE_OUT)/absent.json,$(IR_SHARE_CASE)_top.json,2,slice report .*absent.json); \
	  if [ -n "$$failed" ]; then echo "check_ir_share.py gave the wrong verdict on:$$failed"; exit 1; fi

check-own-cases:
	@failed=; \
	  for target in $(OWN_LEVELS:%=check-case-fourstate-%) check-case-cells $(OWN_LEVELS:%=check-case-scan-%) check-case-gds \
	                check-case-ir-share check-case-correlate check-case-kit check-case-frozen check-case-cells-eco \
	                check-case-pin-order check-case-boundary check-case-pins check-case-metal-splice check-case-flat-release; do \
	    $(MAKE) --no-print-directory -f $(OWN_TOP_MAKEFILE) $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "bad-input cases failed:$$failed"; exit 1; fi; \
	  echo "every own check failed on its bad inputs and passed its edge case"
