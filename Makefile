# Every stage redoes itself when the content of its inputs changes: each
# stage has a stamp that holds a hash of its inputs, and the stamp is only
# rewritten when that hash differs, so dates alone never start a stage.

B ?= build
comma := ,
empty :=
space := $(empty) $(empty)

# A missing input fails the hash of its stamp, so recipes run with pipefail.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# LIBRARIES AND BARRED CELLS
# The first threshold gives the flops and the clock cells. Beside the
# platform's list (every xp and x1p drive, the scan flops and clock gates),
# DFFHQx4 is barred because it has a Q output and the scan flops have QN
# only, so the scan swap has no twin for it. The cells that the kit update
# bans stay free where synthesis finds them worth their cost, but for the
# full adder at the top: its 1,251 full adders would project 15.8% of the
# level's cells to the ECO, over the 6% that the plan allows a level.
export SYNTH_VTS := LVT RVT SLVT
export DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
DONT_USE_pib_slice := $(DONT_USE)
DONT_USE_kokum_pib := $(DONT_USE) FAx1*

# The ECO's repair takes nothing that the kit update bans.
ECO_DONT_USE := $(DONT_USE) FAx1* HAxp5* MAJIxp5* MAJx2* MAJx3* XOR2xp5* XNOR2xp5*
RAMS := fakeram_256x64 fakeram7_256x32 fakeram_256x128

# LEVELS
# Each level reads the files of its design description that its own logic
# reaches. The slice is a black box at the top, read for its ports alone, so
# a change inside the slice reaches the top only through the slice's views.
LEVELS    := pib_slice kokum_pib
VIEWS     := $(B)/pib_slice/views
VIEWS_SDC := constraints/pib_slice.views.sdc
RESETS    := rst_n ring_rst_n
SCAN_ENABLE_PORT := scan_en
SCAN_OUT_PORT    := scan_out

RTL_pib_slice           := $(shell tclsh flow/rtl_files.tcl pib_slice)
SDC_pib_slice           := constraints/pib_slice.func.sdc
BLACKBOXES_pib_slice    :=
SYNTH_LIBS_pib_slice     = $(MACRO_LIBS_SS_pib_slice)
MACRO_LEFS_pib_slice    := $(RAMS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS_SS_pib_slice := $(RAMS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
MACRO_LIBS_TT_pib_slice := $(MACRO_LIBS_SS_pib_slice)
MACRO_LIBS_FF_pib_slice := $(MACRO_LIBS_SS_pib_slice)

RTL_kokum_pib           := $(shell tclsh flow/rtl_files.tcl kokum_pib pib_slice)
SDC_kokum_pib           := constraints/kokum_pib.func.sdc
BLACKBOXES_kokum_pib    := pib_slice
SYNTH_LIBS_kokum_pib    :=
MACRO_LEFS_kokum_pib    := $(VIEWS)/pib_slice.lef
MACRO_LIBS_SS_kokum_pib := $(VIEWS)/pib_slice_ss.lib
MACRO_LIBS_TT_kokum_pib := $(VIEWS)/pib_slice_tt.lib
MACRO_LIBS_FF_kokum_pib := $(VIEWS)/pib_slice_ff.lib

$(foreach level,$(LEVELS),$(if $(RTL_$(level)),,\
  $(error no RTL files for $(level) from designs/$(level).json)))

LEVEL_ENV = DESIGN_TOP=$* DONT_USE="$(DONT_USE_$*)" LEVEL_OUT=$(B)/$* LEVEL_NETLIST=$(B)/$*/synth/$*.v \
            LEVEL_SDC=$(SDC_$*) MACRO_LEFS="$(MACRO_LEFS_$*)" \
            MACRO_LIBS_SS="$(MACRO_LIBS_SS_$*)"

FLOW_COMMON = flow/common.tcl $(wildcard flow/$*/*.tcl) $(wildcard tools/hooks/*.tcl) $(SDC_$*) \
              $(MACRO_LEFS_$*) $(MACRO_LIBS_SS_$*)

# STAMPS
# $(call stamp,FILES,WORDS) hashes the files' content and the words into $@.
stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new && \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run = the stage's command, with its log kept and its tail shown on failure
run = $(1) > $(B)/$*/$(2).log 2>&1 || { tail -40 $(B)/$*/$(2).log; exit 1; }

# Stage targets are pattern rules, which make skips for phony names.
.PHONY: all FORCE check ci ci-flow signoff-early clean-stamps abstract pictures
.SECONDARY:
FORCE:

all: place-pib_slice abstract place-kokum_pib groute-pib_slice groute-kokum_pib pictures

# SYNTHESIS
$(B)/%/synth.stamp: FORCE
	@$(call stamp,$(RTL_$*) $(SDC_$*) tools/synth.tcl $(SYNTH_LIBS_$*),$(DONT_USE_$*) $(SYNTH_VTS) $(BLACKBOXES_$*) $(RTL_$*))

$(B)/%/synth/netlist.done: $(B)/%/synth.stamp
	mkdir -p $(B)/$*/synth
	$(call run,DESIGN_TOP=$* SYNTH_OUT=$(B)/$*/synth SYNTH_RTL="$(RTL_$*)" SYNTH_SDC=$(SDC_$*) \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_RESETS="$(RESETS)" \
	  SYNTH_BLOCK_LIBS="$(SYNTH_LIBS_$*)" SYNTH_DONT_USE="$(DONT_USE_$*)" $(SYNTH_RUN),synth)
	touch $@

# FLOORPLAN
$(B)/%/floorplan.stamp: FORCE $(B)/%/synth/netlist.done
	@$(call stamp,$(B)/$*/synth/$*.v flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON),$(DONT_USE_$*))

$(B)/%/floorplan.odb: $(B)/%/floorplan.stamp
	$(call run,$(LEVEL_ENV) $(PNR_RUN) flow/floorplan.tcl,floorplan)

# The top places the slice by its views.
$(B)/kokum_pib/floorplan.stamp: $(VIEWS)/done

# GLOBAL PLACEMENT AND SCAN CHAINS
$(B)/%/global.stamp: FORCE $(B)/%/floorplan.odb
	@$(call stamp,$(B)/$*/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/ci_checks.tcl $(FLOW_COMMON),$(CI_CHECKS))

$(B)/%/global.odb: $(B)/%/global.stamp
	$(call run,$(LEVEL_ENV) CI_CHECKS=$(CI_CHECKS) $(PNR_RUN) flow/global_place.tcl,global)

CI_CHECKS ?= 1

# REPAIR AND DETAILED PLACEMENT
$(B)/%/placed.stamp: FORCE $(B)/%/global.odb
	@$(call stamp,$(B)/$*/global.odb flow/place.tcl flow/spares.tcl $(FLOW_COMMON),)

$(B)/%/placed.odb: $(B)/%/placed.stamp
	$(call run,$(LEVEL_ENV) $(PNR_RUN) flow/place.tcl,place)
	@cat $(B)/$*/reports/placed_summary.txt

# GLOBAL ROUTE
$(B)/%/groute.stamp: FORCE $(B)/%/placed.odb
	@$(call stamp,$(B)/$*/placed.odb flow/global_route.tcl $(FLOW_COMMON),)

$(B)/%/groute.odb: $(B)/%/groute.stamp
	$(call run,$(LEVEL_ENV) $(PNR_RUN) flow/global_route.tcl,groute)
	@cat $(B)/$*/reports/groute_summary.txt

# CLOCK TREE
# From here on a stage times both modes at SS and FF in one session, so it
# also reads the FF views of the macros and the shift constraints.
CORNER_ENV = $(LEVEL_ENV) MACRO_LIBS_TT="$(MACRO_LIBS_TT_$*)" MACRO_LIBS_FF="$(MACRO_LIBS_FF_$*)" \
             LEVEL_SHIFT_SDC=constraints/$*.shift.sdc
CORNER_FLOW = flow/corners.tcl constraints/$*.shift.sdc $(FLOW_COMMON) $(MACRO_LIBS_FF_$*)

$(B)/%/cts.stamp: FORCE $(B)/%/placed.odb
	@$(call stamp,$(B)/$*/placed.odb flow/cts.tcl flow/scan_reorder.tcl $(CORNER_FLOW),)

$(B)/%/cts.odb: $(B)/%/cts.stamp
	$(call run,$(CORNER_ENV) $(PNR_RUN) flow/cts.tcl,cts)
	@cat $(B)/$*/reports/cts_summary.txt

# ROUTE
$(B)/%/route.stamp: FORCE $(B)/%/cts.odb
	@$(call stamp,$(B)/$*/cts.odb flow/route.tcl $(CORNER_FLOW),)

$(B)/%/routed.odb: $(B)/%/route.stamp
	$(call run,$(CORNER_ENV) $(PNR_RUN) flow/route.tcl,route)
	@cat $(B)/$*/reports/route_summary.txt

# PIN PLACES
# flow/LEVEL/pin_places.tcl are generated from release 1.0's final DEFs:
# check out commit e139591 elsewhere, run make final-kokum_pib there, and
# give its build folder as PIN_SOURCE.
.PHONY: pin-places
pin-places:
	@test -n "$(PIN_SOURCE)" || { echo "pin-places: give PIN_SOURCE, the build folder of release 1.0"; exit 1; }
	for level in $(LEVELS); do \
	  $(PYTHON) scripts/pins/pins_from_def.py $(PIN_SOURCE)/$$level/final.def --level $$level \
	    --source "release 1.0's final DEF (make final-$$level of commit e139591)" \
	    --out flow/$$level/pin_places.tcl || exit 1; \
	done

# The pin check must pass a DEF against the list generated from it, refuse
# one with a pin moved by 0.096 um, and stop on a list that is cut short.
PIN_CASES := $(B)/cases/pins
.PHONY: check-case-pins
check-case-pins:
	@rm -rf $(PIN_CASES) && mkdir -p $(PIN_CASES)
	@$(PYTHON) scripts/pins/pins_from_def.py tests/cases/pins_frozen.def --level pins_case \
	  --source tests/cases/pins_frozen.def --out $(PIN_CASES)/places.tcl > $(PIN_CASES)/generate.log 2>&1 \
	  || { cat $(PIN_CASES)/generate.log; exit 1; }
	@head -n -1 $(PIN_CASES)/places.tcl > $(PIN_CASES)/cut.tcl
	@failed=; \
	  for case in "places.tcl pins_frozen.def 0 PINS PASS 6 signal pins" \
	              "places.tcl pins_moved.def 1 in_a: listed M5 20.016" \
	              "cut.tcl pins_frozen.def 2 no complete pin list"; do \
	    set -- $$case; list=$$1; def=$$2; want=$$3; shift 3; message="$$*"; \
	    log=$(PIN_CASES)/$${list%.tcl}_$${def%.def}.log; \
	    $(PYTHON) scripts/pins/check_pins.py --places $(PIN_CASES)/$$list tests/cases/$$def > $$log 2>&1; status=$$?; \
	    echo "check_pins.py on $$list and $$def: exit $$status, expected $$want: $$(tail -1 $$log)"; \
	    if [ $$status -ne $$want ] || ! grep -qF "$$message" $$log; then cat $$log; failed="$$failed $$list/$$def"; fi; \
	  done; \
	  if [ -n "$$failed" ]; then echo "check_pins.py gave the wrong verdict on:$$failed"; exit 1; fi

# HOLD ON THE OPEN EXTRACTOR'S PARASITICS
# At the levels listed, the routed layout is extracted once more by the open
# extractor that sign-off runs, whose parasitics move a capture clock of the
# top 15 ps later than the layout tool's own; hold misses there are repaired
# and only the touched nets are routed again. The result is extracted and
# timed again, and the stage ends with the database that finish reads.
HOLD_FIX_LEVELS := kokum_pib
FINISH_DB = $(if $(filter $*,$(HOLD_FIX_LEVELS)),fixed,routed)
RCX_RUN  := openroad -exit -no_splash -threads $(THREADS)
rcx_env   = PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_$*)" RCX_DEF=$(1) RCX_SPEF=$(2)

$(B)/%/fixed.stamp: FORCE $(B)/%/routed.odb
	@$(call stamp,$(B)/$*/routed.odb $(B)/$*/routed.def flow/extract_rcx.tcl flow/hold_fix.tcl \
	  flow/incremental.tcl $(CORNER_FLOW),)

$(B)/%/fixed.odb: $(B)/%/fixed.stamp
	rm -f $@
	$(call run,$(call rcx_env,$(B)/$*/routed.def,$(B)/$*/rcx_routed.spef) $(RCX_RUN) flow/extract_rcx.tcl,rcx_routed)
	$(call run,$(CORNER_ENV) HOLD_FIX_STEP=repair RCX_SPEF=$(B)/$*/rcx_routed.spef $(PNR_RUN) flow/hold_fix.tcl,hold_fix)
	$(call run,$(call rcx_env,$(B)/$*/fixed.def,$(B)/$*/rcx_fixed.spef) $(RCX_RUN) flow/extract_rcx.tcl,rcx_fixed)
	$(call run,$(CORNER_ENV) HOLD_FIX_STEP=report RCX_SPEF=$(B)/$*/rcx_fixed.spef $(PNR_RUN) flow/hold_fix.tcl,hold_report)
	mv $(B)/$*/fixed_db.odb $@
	@cat $(B)/$*/reports/hold_fix_summary.txt

$(B)/kokum_pib/final.stamp: $(B)/kokum_pib/fixed.odb

# FILL, HAND-OFF FILES AND GDS
# KLayout streams the final DEF with the platform's layer map and puts in the
# cells' own GDS from the kit, and at the top the slice's final GDS. The kit
# has no layout for the fakeram macros, so those cells may stay empty.
GDS_KIT_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                 $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_KIT_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS   = $(GDS_KIT_LEFS) $(MACRO_LEFS_$*)
GDS_CELLS  = $(GDS_KIT_CELLS) $(GDS_BLOCKS_$*)
GDS_BLOCKS_kokum_pib := $(B)/pib_slice/final.gds
GDS_EMPTY := fakeram.*

# $(call merge_gds,TOP,DEF,LEFS,CELLS,ALLOWED EMPTY,OUT)
merge_gds = klayout -b -r flow/merge_gds.py -rd top=$(1) -rd def_file=$(2) \
  -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(3)" -rd cells="$(4)" -rd allow_empty='$(5)' -rd out=$(6)

$(B)/%/final.stamp: FORCE $(B)/%/routed.odb
	@$(call stamp,$(B)/$*/$(FINISH_DB).odb flow/finish.tcl flow/merge_gds.py $(FLOW_COMMON) $(GDS_CELLS),)

$(B)/%/final.gds: $(B)/%/final.stamp
	$(call run,$(LEVEL_ENV) FINISH_DB=$(FINISH_DB) $(PNR_RUN) flow/finish.tcl,finish)
	$(call run,$(call merge_gds,$*,$(B)/$*/final.def,$(GDS_LEFS),$(GDS_CELLS),$(GDS_EMPTY),$(B)/$*/final.gds.new),gds)
	mv $(B)/$*/final.gds.new $@
	@cat $(B)/$*/reports/final_summary.txt

$(B)/kokum_pib/final.stamp: $(B)/pib_slice/final.gds

# The merge must refuse a layout that holds a cell without GDS and has no
# routes, and say both.
GDS_CASE := tests/cases/merge_gds_unrouted.def

check-case-gds:
	@mkdir -p $(B)/cases
	@log=$(B)/cases/merge_gds.log; \
	  $(call merge_gds,merge_case,$(GDS_CASE),$(GDS_KIT_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef,$(GDS_KIT_CELLS),,$(B)/cases/merge_gds.gds) \
	    > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && grep -q 'fakeram_256x64 has no layout' $$log && grep -q 'no V1 cuts' $$log \
	    && [ ! -e $(B)/cases/merge_gds.gds ]; then echo "merge_gds.py refuses $(GDS_CASE), as it must"; \
	  else cat $$log; echo "merge_gds.py did not refuse $(GDS_CASE) (exit $$status)"; exit 1; fi

# SLICE VIEWS FOR THE TOP
# Each corner is written in a session of its own with only that corner loaded.
# The views come from the finished slice with its extracted parasitics.
# VIEW_STAGE=placed gives early views from the placement, for work on the top
# before the slice is routed, and those never go to sign-off.
VIEW_STAGE ?= final
VIEW_INPUTS_final  := $(B)/pib_slice/final.odb $(foreach corner,ss tt ff,$(B)/pib_slice/final_$(corner).spef)
VIEW_INPUTS_placed := $(B)/pib_slice/placed.odb
VIEW_TARGET_final  := $(B)/pib_slice/final.gds
VIEW_TARGET_placed := $(B)/pib_slice/placed.odb

$(B)/pib_slice/views.stamp: FORCE $(VIEW_TARGET_$(VIEW_STAGE))
	@$(call stamp,$(VIEW_INPUTS_$(VIEW_STAGE)) flow/abstract.tcl flow/common.tcl $(VIEWS_SDC) $(wildcard tools/hooks/*.tcl),$(VIEW_STAGE))

$(VIEWS)/done: $(B)/pib_slice/views.stamp
	mkdir -p $(VIEWS)
	$(MAKE) --no-print-directory $(VIEWS)/pib_slice_ss.lib $(VIEWS)/pib_slice_tt.lib $(VIEWS)/pib_slice_ff.lib
	touch $@

$(VIEWS)/pib_slice_%.lib: $(B)/pib_slice/views.stamp
	mkdir -p $(VIEWS)
	DESIGN_TOP=pib_slice LEVEL_OUT=$(B)/pib_slice VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_DIR=$(VIEWS) \
	  VIEW_STAGE=$(VIEW_STAGE) \
	  VIEWS_SDC=$(VIEWS_SDC) MACRO_LEFS="$(MACRO_LEFS_pib_slice)" \
	  MACRO_LIBS_SS="$(MACRO_LIBS_SS_pib_slice)" MACRO_LIBS_TT="$(MACRO_LIBS_TT_pib_slice)" \
	  MACRO_LIBS_FF="$(MACRO_LIBS_FF_pib_slice)" \
	  $(PNR_RUN) flow/abstract.tcl > $(VIEWS)/abstract_$*.log 2>&1 || { tail -40 $(VIEWS)/abstract_$*.log; exit 1; }

$(VIEWS)/pib_slice.lef: $(VIEWS)/done

abstract: $(VIEWS)/done

# FLOW AGAINST SIGN-OFF
# The finished level is timed as the repair stages time it, and its worst
# endpoints are set beside those of the last sign-off run in CORRELATE_SIGNOFF.
CORRELATE_SIGNOFF ?= $(B)/signoff/$*/timing

$(B)/%/reports/correlate_flow.txt: $(B)/%/final.gds flow/correlate.tcl
	$(call run,$(CORNER_ENV) $(PNR_RUN) flow/correlate.tcl,correlate)

correlate-%: $(B)/%/reports/correlate_flow.txt scripts/timing/correlate.py
	$(PYTHON) scripts/timing/correlate.py --flow $< --signoff $(CORRELATE_SIGNOFF) --title $* > runs/correlation_$*.rst

# The comparison must refuse a flow report with a line it cannot read.
check-case-correlate:
	@mkdir -p $(B)/cases
	@if $(PYTHON) scripts/timing/correlate.py --flow tests/cases/correlate_unparsed.txt \
	    --signoff $(B)/cases/no_timing > $(B)/cases/correlate.log 2>&1; then \
	  echo "correlate.py accepted tests/cases/correlate_unparsed.txt"; exit 1; \
	elif grep -q 'unparsed line' $(B)/cases/correlate.log; then \
	  echo "correlate.py refuses tests/cases/correlate_unparsed.txt, as it must"; \
	else cat $(B)/cases/correlate.log; echo "correlate.py failed for another reason"; exit 1; fi

# STAGE TARGETS
$(foreach level,$(LEVELS),$(eval $(B)/$(level)/synth/$(level).v: $(B)/$(level)/synth/netlist.done ;))
synth-%:     $(B)/%/synth/netlist.done ;
floorplan-%: $(B)/%/floorplan.odb ;
global-%:    $(B)/%/global.odb ;
place-%:     $(B)/%/placed.odb ;
groute-%:    $(B)/%/groute.odb ;
cts-%:       $(B)/%/cts.odb ;
route-%:     $(B)/%/routed.odb ;
final-%:     $(B)/%/final.gds ;
equiv-%:     $(B)/%/equiv/result.txt ;

# FLOORPLAN AND SCAN TARGET CHECK
check-floorplan-%: $(B)/%/placed.odb
	DESIGN_TOP=$* LEVEL_DEF=$(B)/$*/placed.def MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# PICTURES
# The whole level, and for the top also the centre of both channels, where the
# top's own cells are drawn in one colour for each unit.
PICTURE_WIDTH_pib_slice := 450
PICTURE_WIDTH_kokum_pib := 1600
PICTURE_UNITS_kokum_pib := u_dispatch.u_hash u_dispatch.u_trunk u_dispatch u_merge u_control u_top_ring u_reset
PICTURE_STAGE ?= placed
PICTURE_RUN = DESIGN_TOP=$(1) MACRO_LEFS="$(MACRO_LEFS_$(1))" QT_QPA_PLATFORM=offscreen \
  LEVEL_DEF=$(B)/$(1)/$(PICTURE_STAGE).def PICTURE_UNITS="$(PICTURE_UNITS_$(1))" \
  openroad -no_splash -gui flow/picture.tcl > $(B)/$(1)/$(2).log 2>&1 && ! grep -q GUI-0078 $(B)/$(1)/$(2).log \
  || { tail -20 $(B)/$(1)/$(2).log; exit 1; }

picture-%: $(B)/%/placed.odb
	PICTURE=runs/$*_placed.png PICTURE_WIDTH=$(PICTURE_WIDTH_$*) $(call PICTURE_RUN,$*,picture)

picture-kokum_pib-centre: $(B)/kokum_pib/placed.odb
	PICTURE=runs/kokum_pib_north_centre.png PICTURE_WIDTH=1600 PICTURE_CHANNEL="north 250 750" \
	  $(call PICTURE_RUN,kokum_pib,picture_north)
	PICTURE=runs/kokum_pib_south_centre.png PICTURE_WIDTH=1600 PICTURE_CHANNEL="south 250 750" \
	  $(call PICTURE_RUN,kokum_pib,picture_south)

# The finished top, drawn the same way from its final DEF.
picture-final-kokum_pib: PICTURE_STAGE = final
picture-final-kokum_pib: $(B)/kokum_pib/final.gds
	PICTURE=runs/kokum_pib_final.png PICTURE_WIDTH=1600 $(call PICTURE_RUN,kokum_pib,picture_final)

pictures: picture-pib_slice picture-kokum_pib picture-kokum_pib-centre

# EARLY SIGN-OFF
# The best verdict of an early run is SIGNOFF PARTIAL; a FAIL, an ERROR or no
# verdict at all fails the target.
early = mkdir -p $(B)/signoff && \
  signoff run signoff/$(1).toml --early $(2) --out $(B)/signoff/$(1).early > $(B)/signoff/$(1).early.log 2>&1; \
  status=$$?; grep -E '^SIGNOFF ' $(B)/signoff/$(1).early.log; \
  if [ $$status -ne 0 ] || ! grep -Eq '^SIGNOFF (PARTIAL|PASS)' $(B)/signoff/$(1).early.log; then \
    tail -30 $(B)/signoff/$(1).early.log; echo "early sign-off of $(1) failed (exit $$status)"; exit 1; fi

early-%: $(B)/%/placed.odb
	@$(call early,$*,$(B)/$*/placed.def)

early-synth-%: $(B)/%/synth/netlist.done
	@$(call early,$*,$(B)/$*/synth/$*.v)

signoff-early: early-pib_slice early-kokum_pib

# SIGN-OFF
# The sign-off configurations name the layouts under build/, so this target
# refuses another build folder, and the slice views of the top must come from
# the finished slice. The frozen release is built to GDS and judged level by
# level, the slice first, because the top's check of the levels reads the
# slice's verdict; the kit-update ECO (release 1.1's ECO) and then the
# metal-only ECO of release 1.2 run on copies of both levels and are judged
# the same way. A level passes with SIGNOFF PASS, or OPEN where every
# failure is on the pending list. Every step runs even after one has failed,
# and the run ends with a summary of the verdicts.
SIGNOFF_STEPS = $(foreach level,$(LEVELS),final-$(level):signoff-$(level)) check-own check-release-frozen \
                $(foreach level,$(LEVELS),eco-$(level):signoff-$(level)_eco) check-release-eco \
                $(foreach level,$(LEVELS),metal-$(level):signoff-$(level)_metal) check-release-metal

.PHONY: signoff check-case-gds check-case-correlate
signoff:
	@if [ "$(B)" != build ] || [ "$(VIEW_STAGE)" != final ]; then \
	  echo "make signoff runs in build/ with the final slice views (B=$(B), VIEW_STAGE=$(VIEW_STAGE))"; exit 1; fi
	@mkdir -p $(B)/signoff; summary=$(B)/signoff/summary.txt; : > $$summary; failed=; \
	  for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$(echo $$step | tr ':' ' '); then verdict=PASS; \
	    else verdict=FAIL; failed="$$failed $${step##*:}"; fi; \
	    printf '%-4s %s\n' $$verdict "$${step##*:}" >> $$summary; \
	  done; \
	  echo "== sign-off summary"; cat $$summary; \
	  grep -h '^SIGNOFF ' $(foreach level,$(LEVELS),$(B)/signoff/$(level).log $(B)/signoff/$(level)_eco.log $(B)/signoff/$(level)_metal.log) 2>/dev/null; \
	  if [ -n "$$failed" ]; then echo "sign-off failed:$$failed"; exit 1; fi; \
	  echo "sign-off passed: $(SIGNOFF_STEPS)"

signoff-%: $(B)/%/final.gds
	@mkdir -p $(B)/signoff
	@log=$(B)/signoff/$*.log; \
	  signoff run signoff/$*.toml --out $(B)/signoff/$* > $$log 2>&1; status=$$?; \
	  grep -E '^SIGNOFF ' $$log; \
	  if [ $$status -ne 0 ] || ! grep -Eq '^SIGNOFF (PASS|OPEN)' $$log; then \
	    tail -40 $$log; echo "sign-off of $* failed (exit $$status)"; exit 1; fi

# CI
# ci-flow takes the slice through global placement, whose stage stops on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro
# or an unconnected supply, and then legalizes it for the floorplan check.
# ci runs every part even after one has failed, so that one call reports all.
ci-flow: CI_CHECKS = 1
ci-flow: $(B)/pib_slice/placed.odb ;

CI_PARTS := ci-flow equiv-pib_slice check-floorplan-pib_slice synth-kokum_pib \
            early-pib_slice early-synth-kokum_pib check-own check-own-cases

ci:
	@failed=; \
	  for target in $(CI_PARTS); do \
	    echo "== $$target"; \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  done; \
	  if [ -n "$$failed" ]; then echo "ci failed:$$failed"; exit 1; fi; \
	  echo "ci passed: $(CI_PARTS)"

# TESTS
# The README's test command: the sign-off command's function checks of both
# levels, and its lock, design and bench checks of release 1.2's patched copy
# at both levels, each into a folder of its own, beside every part of ci. -k lets every
# part finish, so that one call reports all, and any failure fails check.
FUNCTION_CHECKS := lock,design,bench,coverage,mutants
CHECK_PARTS     := function-pib_slice function-kokum_pib metal-function-pib_slice metal-function-kokum_pib ci

function-%:
	@mkdir -p $(B)/signoff
	@log=$(B)/signoff/$*.function.log; \
	  signoff run signoff/$*.toml --only $(FUNCTION_CHECKS) --out $(B)/signoff/$*.function > $$log 2>&1; \
	  status=$$?; grep -E '^SIGNOFF ' $$log; \
	  if [ $$status -ne 0 ] || ! grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' $$log; then \
	    tail -40 $$log; echo "function checks of $* failed (exit $$status)"; exit 1; fi

check:
	@$(MAKE) --no-print-directory -k -j3 --output-sync=target $(CHECK_PARTS) \
	  && echo "check passed: $(CHECK_PARTS)" \
	  || { echo "check failed, see the parts above"; exit 1; }

clean-stamps:
	rm -f $(B)/*/*.stamp

# OWN CHECKS OF THE OTHER TARGETS
-include scripts/checks.mk
include scripts/plan/plan.mk
-include scripts/kit.mk
include scripts/eco_flow.mk
include scripts/release.mk
include scripts/handoff.mk
include scripts/metal.mk
include scripts/boundary.mk

# FLAT TIMING
# Both levels are timed together, one corner and mode a session: the top's
# netlist with the slice's netlist linked into its eight instances, and each
# level's parasitics, the slice's by instance path. The boundary paths are
# compared with the top timed through the slice views and with the slice
# timed alone, in sessions of their own. FLAT_STAGE=placed takes the top's
# placement and estimated wires before it is routed, and names its figures
# as estimates. FLAT_VIEWS can name views written from the finished slice
# where the top was placed with earlier ones.
FLAT_STAGE ?= final
FLAT_OUT   ?= $(B)/flat/$(FLAT_STAGE)
FLAT_VIEWS ?= $(VIEWS)
FLAT_CASES := ss_func ss_shift ff_func ff_shift
FLAT_LINKS := slice views flat

FLAT_SLICE_DIR ?= $(B)/pib_slice
FLAT_TOP_DIR   ?= $(B)/kokum_pib

FLAT_SLICE_FILES      := $(FLAT_SLICE_DIR)/final.v $(FLAT_SLICE_DIR)/final_ss.spef $(FLAT_SLICE_DIR)/final_ff.spef
FLAT_TOP_FILES_final  := $(FLAT_TOP_DIR)/final.v $(FLAT_TOP_DIR)/final_ss.spef $(FLAT_TOP_DIR)/final_ff.spef
FLAT_TOP_FILES_placed := $(B)/kokum_pib/placed.v $(B)/kokum_pib/placed.def
FLAT_VIEW_FILES        = $(FLAT_VIEWS)/pib_slice.lef $(FLAT_VIEWS)/pib_slice_ss.lib $(FLAT_VIEWS)/pib_slice_ff.lib
FLAT_INPUTS            = $(FLAT_SLICE_FILES) $(FLAT_TOP_FILES_$(FLAT_STAGE)) $(FLAT_VIEW_FILES)
FLAT_SOURCES := flow/flat_timing.tcl flow/common.tcl flow/kokum_pib/settings.tcl \
                $(wildcard tools/hooks/*.tcl) $(wildcard constraints/kokum_pib.*.sdc constraints/pib_slice.*.sdc)

$(if $(FLAT_TOP_FILES_$(FLAT_STAGE)),,$(error FLAT_STAGE is final or placed, not $(FLAT_STAGE)))

FLAT_TOP_SPEF_final  = $(FLAT_TOP_DIR)/final_$(1).spef
FLAT_TOP_SPEF_placed = $(FLAT_OUT)/kokum_pib_estimate.spef
FLAT_ESTIMATE_placed = $(FLAT_OUT)/kokum_pib_estimate.spef

# $(call flat_env,LINK_CORNER_MODE), as in the name of a session's marker
flat_part = $(word $(2),$(subst _, ,$(1)))
flat_env = DESIGN_TOP=kokum_pib LEVEL_OUT=$(FLAT_OUT) FLAT_STAGE=$(FLAT_STAGE) \
  FLAT_LINK=$(call flat_part,$(1),1) FLAT_MODE=$(call flat_part,$(1),3) \
  FLAT_CORNER=$(subst s,S,$(subst f,F,$(call flat_part,$(1),2))) \
  MACRO_LEFS="$(MACRO_LEFS_pib_slice)" MACRO_LIBS_SS="$(MACRO_LIBS_SS_pib_slice)" \
  MACRO_LIBS_FF="$(MACRO_LIBS_FF_pib_slice)" \
  FLAT_TOP_NETLIST=$(firstword $(FLAT_TOP_FILES_$(FLAT_STAGE))) \
  FLAT_TOP_SPEF=$(call FLAT_TOP_SPEF_$(FLAT_STAGE),$(call flat_part,$(1),2)) \
  FLAT_TOP_SDC=constraints/kokum_pib.$(call flat_part,$(1),3).sdc \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_DIR)/final.v FLAT_SLICE_SPEF=$(FLAT_SLICE_DIR)/final_$(call flat_part,$(1),2).spef \
  FLAT_SLICE_SDC=constraints/pib_slice.$(call flat_part,$(1),3).sdc \
  FLAT_VIEW_LEF=$(FLAT_VIEWS)/pib_slice.lef FLAT_VIEW_LIB=$(FLAT_VIEWS)/pib_slice_$(call flat_part,$(1),2).lib

$(FLAT_OUT)/inputs.stamp: FORCE $(FLAT_INPUTS)
	@$(call stamp,$(FLAT_INPUTS) $(FLAT_SOURCES),$(FLAT_STAGE) $(FLAT_VIEWS))

$(FLAT_OUT)/kokum_pib_estimate.spef: $(FLAT_OUT)/inputs.stamp
	@rm -f $@
	$(call flat_env,estimate_ss_func) FLAT_TOP_DEF=$(B)/kokum_pib/placed.def \
	  $(PNR_RUN) flow/flat_timing.tcl > $(FLAT_OUT)/estimate.log 2>&1 \
	  || { rm -f $@; tail -20 $(FLAT_OUT)/estimate.log; exit 1; }

# A session's marker is only written when the script ends cleanly, so that a
# failed session never leaves figures behind that look current. The marker's
# name gives the link, corner and mode; $* would not, because the flat
# sessions match two static pattern rules.
FLAT_DONE := $(foreach link,$(FLAT_LINKS),$(FLAT_CASES:%=$(FLAT_OUT)/$(link)_%.done))

$(FLAT_DONE): $(FLAT_OUT)/%.done: $(FLAT_OUT)/inputs.stamp $(FLAT_ESTIMATE_$(FLAT_STAGE))
	@rm -f $@
	$(call flat_env,$(basename $(@F))) $(PNR_RUN) flow/flat_timing.tcl > $(@:.done=.log) 2>&1 \
	  || { tail -20 $(@:.done=.log); echo "flat timing session failed, see $(@:.done=.log)"; exit 1; }
	@touch $@

$(FLAT_CASES:%=$(FLAT_OUT)/flat_%.done): $(FLAT_OUT)/flat_%.done: $(FLAT_OUT)/views_%.done $(FLAT_OUT)/slice_%.done

.PHONY: flat-timing check-case-flat
flat-timing: $(FLAT_CASES:%=$(FLAT_OUT)/flat_%.done)
	@awk '!seen[$$1]++' $(FLAT_CASES:%=$(FLAT_OUT)/flat_%_summary.txt) > $(FLAT_OUT)/flat_summary.txt
	@cat $(FLAT_OUT)/flat_summary.txt
	@if [ "$(FLAT_STAGE)" != final ]; then \
	  echo "estimate: the top's wires come from its placement and its clocks are ideal"; fi

flat-timing-%: $(FLAT_OUT)/flat_%.done ;

# The script must refuse a slice SPEF that is missing, one of another design
# that annotates nothing, and constraints under which the slice pins carry
# no path. These run on the slice alone, which takes a few seconds. It must
# also refuse a path report that comes out empty. Only a flat session of the
# whole top writes reports, and its constraints leave paths in them, so that
# case cuts every path in the hook before the reports by the constraints.
FLAT_CASE_NETLIST ?= $(B)/pib_slice/final.v
FLAT_CASE_SPEF    ?= $(B)/pib_slice/final_ss.spef
FLAT_CASE_OUT     := $(B)/cases/flat

# $(call flat_case,NAME,SPEF,SDC,MESSAGE) adds NAME to $$failed unless the
# script fails with MESSAGE
flat_case = log=$(FLAT_CASE_OUT)/$(1).log; \
  DESIGN_TOP=kokum_pib LEVEL_OUT=$(FLAT_CASE_OUT) FLAT_STAGE=final FLAT_LINK=slice FLAT_CORNER=SS FLAT_MODE=func \
    MACRO_LEFS="$(MACRO_LEFS_pib_slice)" MACRO_LIBS_SS="$(MACRO_LIBS_SS_pib_slice)" \
    FLAT_SLICE_NETLIST=$(FLAT_CASE_NETLIST) FLAT_SLICE_SPEF=$(2) FLAT_SLICE_SDC=$(3) \
    $(PNR_RUN) flow/flat_timing.tcl > $$log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q 'flat timing: .*$(4)' $$log; then echo "flat_timing.tcl refuses case $(1), as it must"; \
  else tail -5 $$log; echo "flat_timing.tcl did not refuse case $(1) (exit $$status)"; failed="$$failed $(1)"; fi

# $(call flat_case_top,NAME,HOOKS,MESSAGE) runs the slice and views sessions
# that a flat session compares with, then the flat session with the flow
# hooks of folder HOOKS, and adds NAME to $$failed unless that fails with
# MESSAGE
flat_case_top = log=$(FLAT_CASE_OUT)/$(1).log; \
  { $(call flat_env,slice_ss_func) LEVEL_OUT=$(FLAT_CASE_OUT) $(PNR_RUN) flow/flat_timing.tcl && \
    $(call flat_env,views_ss_func) LEVEL_OUT=$(FLAT_CASE_OUT) $(PNR_RUN) flow/flat_timing.tcl && \
    $(call flat_env,flat_ss_func) LEVEL_OUT=$(FLAT_CASE_OUT) FLOW_HOOKS=$(CURDIR)/$(2) \
      $(PNR_RUN) flow/flat_timing.tcl; } > $$log 2>&1; status=$$?; \
  if [ $$status -ne 0 ] && grep -q 'flat timing: .*$(3)' $$log; then echo "flat_timing.tcl refuses case $(1), as it must"; \
  else tail -5 $$log; echo "flat_timing.tcl did not refuse case $(1) (exit $$status)"; failed="$$failed $(1)"; fi

check-case-flat: $(FLAT_CASE_NETLIST) $(FLAT_CASE_SPEF) $(B)/kokum_pib/final.v $(B)/kokum_pib/final_ss.spef
	@mkdir -p $(FLAT_CASE_OUT) && rm -f $(FLAT_CASE_OUT)/absent.spef
	@failed=; \
	  $(call flat_case,missing,$(FLAT_CASE_OUT)/absent.spef,constraints/pib_slice.func.sdc,is missing or empty); \
	  $(call flat_case,other,tests/cases/flat_other_design.spef,constraints/pib_slice.func.sdc,annotates no driver); \
	  $(call flat_case,unclocked,$(FLAT_CASE_SPEF),tests/cases/flat_unclocked.sdc,no setup or hold path); \
	  $(call flat_case_top,no_paths,tests/cases/flat_no_paths,report .*_sdc_setup_paths.txt is empty); \
	  if [ -n "$$failed" ]; then echo "check-case-flat failed:$$failed"; exit 1; fi
