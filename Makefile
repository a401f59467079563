# Every stage redoes itself when the content of its inputs changes: each
# stage has a stamp that holds a hash of its inputs, and the stamp is only
# rewritten when that hash differs, so dates alone never start a stage.

B := build
comma := ,
empty :=
space := $(empty) $(empty)

include tools/tools.mk

export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# LIBRARIES AND BARRED CELLS
# The first threshold gives the flops and the clock cells. Beside the
# platform's list (every xp and x1p drive), the full adder, half adder and
# majority cells are barred in every drive, because the kit update bans them
# and an ECO would otherwise have to replace each one.
export SYNTH_VTS := LVT RVT SLVT
export DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
                    XOR2xp5* XNOR2xp5* HAxp5* MAJIxp5* FA* HA* MAJ*
RAMS := fakeram_256x64 fakeram7_256x32 fakeram_256x128

# LEVELS
LEVELS   := pib_slice kokum_pib
RTL_ALL  := rtl/pib_pkg.sv $(filter-out rtl/pib_pkg.sv,$(sort $(wildcard rtl/*.sv)))
VIEWS    := $(B)/pib_slice/views
RESETS   := rst_n ring_rst_n
SCAN_ENABLE_PORT := scan_en
SCAN_OUT_PORT    := scan_out

RTL_pib_slice           := $(RTL_ALL)
SDC_pib_slice           := constraints/pib_slice.func.sdc
BLACKBOXES_pib_slice    :=
MACRO_LEFS_pib_slice    := $(RAMS:%=$(PLATFORM_DIR)/lef/%.lef)
MACRO_LIBS_SS_pib_slice := $(RAMS:%=$(PLATFORM_DIR)/lib/NLDM/%.lib)
MACRO_LIBS_TT_pib_slice := $(MACRO_LIBS_SS_pib_slice)
MACRO_LIBS_FF_pib_slice := $(MACRO_LIBS_SS_pib_slice)

RTL_kokum_pib           := $(RTL_ALL)
SDC_kokum_pib           := constraints/kokum_pib.func.sdc
BLACKBOXES_kokum_pib    := pib_slice
MACRO_LEFS_kokum_pib    := $(VIEWS)/pib_slice.lef
MACRO_LIBS_SS_kokum_pib := $(VIEWS)/pib_slice_ss.lib
MACRO_LIBS_TT_kokum_pib := $(VIEWS)/pib_slice_tt.lib
MACRO_LIBS_FF_kokum_pib := $(VIEWS)/pib_slice_ff.lib

LEVEL_ENV = DESIGN_TOP=$* LEVEL_OUT=$(B)/$* LEVEL_NETLIST=$(B)/$*/synth/$*.v \
            LEVEL_SDC=$(SDC_$*) MACRO_LEFS="$(MACRO_LEFS_$*)" \
            MACRO_LIBS_SS="$(MACRO_LIBS_SS_$*)"

FLOW_COMMON = flow/common.tcl $(wildcard flow/$*/*.tcl) $(wildcard tools/hooks/*.tcl) $(SDC_$*)

# STAMPS
# $(call stamp,FILES,WORDS) hashes the files' content and the words into $@.
stamp = mkdir -p $(@D) && { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new && \
        if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run = the stage's command, with its log kept and its tail shown on failure
run = $(1) > $(B)/$*/$(2).log 2>&1 || { tail -40 $(B)/$*/$(2).log; exit 1; }

# Stage targets are pattern rules, which make skips for phony names.
.PHONY: all FORCE ci-flow signoff-early clean-stamps abstract
.SECONDARY:
FORCE:

all: place-pib_slice abstract place-kokum_pib picture-pib_slice picture-kokum_pib

# SYNTHESIS
$(B)/%/synth.stamp: FORCE
	@$(call stamp,$(RTL_$*) $(SDC_$*) tools/synth.tcl $(MACRO_LIBS_SS_$*),$(DONT_USE) $(SYNTH_VTS) $(BLACKBOXES_$*))

$(B)/%/synth/netlist.done: $(B)/%/synth.stamp
	mkdir -p $(B)/$*/synth
	$(call run,DESIGN_TOP=$* SYNTH_OUT=$(B)/$*/synth SYNTH_RTL="$(RTL_$*)" SYNTH_SDC=$(SDC_$*) \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_RESETS="$(RESETS)" \
	  SYNTH_BLOCK_LIBS="$(MACRO_LIBS_SS_$*)" SYNTH_DONT_USE="$(DONT_USE)" $(SYNTH_RUN),synth)
	touch $@

# FLOORPLAN
$(B)/%/floorplan.stamp: FORCE $(B)/%/synth/netlist.done
	@$(call stamp,$(B)/$*/synth/$*.v flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) $(MACRO_LEFS_$*),)

$(B)/%/floorplan.odb: $(B)/%/floorplan.stamp
	$(call run,$(LEVEL_ENV) $(PNR_RUN) flow/floorplan.tcl,floorplan)

# GLOBAL PLACEMENT AND SCAN CHAINS
$(B)/%/global.stamp: FORCE $(B)/%/floorplan.odb
	@$(call stamp,$(B)/$*/floorplan.odb flow/global_place.tcl flow/scan_stitch.tcl flow/ci_checks.tcl $(FLOW_COMMON),$(CI_CHECKS))

$(B)/%/global.odb: $(B)/%/global.stamp
	$(call run,$(LEVEL_ENV) CI_CHECKS=$(CI_CHECKS) $(PNR_RUN) flow/global_place.tcl,global)

CI_CHECKS ?= 1

# REPAIR AND DETAILED PLACEMENT
$(B)/%/placed.stamp: FORCE $(B)/%/global.odb
	@$(call stamp,$(B)/$*/global.odb flow/place.tcl $(FLOW_COMMON),)

$(B)/%/placed.odb: $(B)/%/placed.stamp
	$(call run,$(LEVEL_ENV) $(PNR_RUN) flow/place.tcl,place)
	@cat $(B)/$*/reports/placed_summary.txt

# SLICE VIEWS FOR THE TOP
# Each corner is written in a session of its own with only that corner loaded.
$(B)/pib_slice/views.stamp: FORCE $(B)/pib_slice/placed.odb
	@$(call stamp,$(B)/pib_slice/placed.odb flow/abstract.tcl flow/common.tcl $(SDC_pib_slice),)

$(VIEWS)/done: $(B)/pib_slice/views.stamp
	mkdir -p $(VIEWS)
	$(MAKE) --no-print-directory $(VIEWS)/pib_slice_ss.lib $(VIEWS)/pib_slice_tt.lib $(VIEWS)/pib_slice_ff.lib
	touch $@

$(VIEWS)/pib_slice_%.lib: $(B)/pib_slice/views.stamp
	DESIGN_TOP=pib_slice LEVEL_OUT=$(B)/pib_slice VIEW_CORNER=$$(echo $* | tr a-z A-Z) VIEW_DIR=$(VIEWS) \
	  LEVEL_SDC=$(SDC_pib_slice) MACRO_LEFS="$(MACRO_LEFS_pib_slice)" \
	  MACRO_LIBS_SS="$(MACRO_LIBS_SS_pib_slice)" MACRO_LIBS_TT="$(MACRO_LIBS_TT_pib_slice)" \
	  MACRO_LIBS_FF="$(MACRO_LIBS_FF_pib_slice)" \
	  $(PNR_RUN) flow/abstract.tcl > $(VIEWS)/abstract_$*.log 2>&1 || { tail -40 $(VIEWS)/abstract_$*.log; exit 1; }

$(VIEWS)/pib_slice.lef: $(VIEWS)/done

abstract: $(VIEWS)/done

# The top reads the slice's views.
$(B)/kokum_pib/synth.stamp: $(VIEWS)/done

# STAGE TARGETS
$(foreach level,$(LEVELS),$(eval $(B)/$(level)/synth/$(level).v: $(B)/$(level)/synth/netlist.done ;))
synth-%:     $(B)/%/synth/netlist.done ;
floorplan-%: $(B)/%/floorplan.odb ;
global-%:    $(B)/%/global.odb ;
place-%:     $(B)/%/placed.odb ;
equiv-%:     $(B)/%/equiv/result.txt ;

# FLOORPLAN AND SCAN TARGET CHECK
check-floorplan-%: $(B)/%/placed.odb
	DESIGN_TOP=$* LEVEL_DEF=$(B)/$*/placed.def MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl

# PICTURES
PICTURE_WIDTH_pib_slice := 600
PICTURE_WIDTH_kokum_pib := 1600

picture-%: $(B)/%/placed.odb
	DESIGN_TOP=$* LEVEL_DEF=$(B)/$*/placed.def MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  PICTURE=runs/$*_placed.png PICTURE_WIDTH=$(PICTURE_WIDTH_$*) QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(B)/$*/picture.log 2>&1 || { tail -20 $(B)/$*/picture.log; exit 1; }

# EARLY SIGN-OFF ON THE PLACED DEF
early-%: $(B)/%/placed.odb
	signoff run signoff/$*.toml --early $(B)/$*/placed.def

signoff-early: early-pib_slice early-kokum_pib

# CI
# The slice through global placement with its checks, and equivalence of that
# netlist with the RTL. Legalizing takes seconds more, and the floorplan and
# scan check needs legal places for its keep-outs.
ci-flow: CI_CHECKS = 1
ci-flow: $(B)/pib_slice/placed.odb
	$(MAKE) --no-print-directory check-floorplan-pib_slice
	$(MAKE) --no-print-directory equiv-pib_slice

clean-stamps:
	rm -f $(B)/*/*.stamp

# OWN CHECKS OF THE OTHER TARGETS
-include scripts/checks.mk
