# KIT UPDATE ECO
# Each level's ECO starts from its frozen final database, which make keeps
# up to date, and works on a copy in $(B)/LEVEL_eco. The slice goes first,
# and its ECO views time the top's ECO. The slice keeps its frozen LEF and
# pins, so the top reads the frozen LEF with the ECO Liberty.
KIT_DIR       ?= $(B)/kit
ECO_KIT_LEF   := $(KIT_DIR)/asap7_tech_1x_201209.lef
ECO_KIT_FILES := $(ECO_KIT_LEF) $(KIT_DIR)/rcx_patterns.rules $(KIT_DIR)/setRC.tcl
ECO_LEVELS    := pib_slice kokum_pib
ECO_VIEWS     := $(B)/pib_slice_eco/views

ECO_LEFS_pib_slice    = $(MACRO_LEFS_pib_slice)
ECO_LIBS_SS_pib_slice = $(MACRO_LIBS_SS_pib_slice)
ECO_LIBS_TT_pib_slice = $(MACRO_LIBS_TT_pib_slice)
ECO_LIBS_FF_pib_slice = $(MACRO_LIBS_FF_pib_slice)
ECO_LEFS_kokum_pib    = $(VIEWS)/pib_slice.lef
ECO_LIBS_SS_kokum_pib = $(ECO_VIEWS)/pib_slice_ss.lib
ECO_LIBS_TT_kokum_pib = $(ECO_VIEWS)/pib_slice_tt.lib
ECO_LIBS_FF_kokum_pib = $(ECO_VIEWS)/pib_slice_ff.lib

ECO_GDS_BLOCKS_pib_slice :=
ECO_GDS_BLOCKS_kokum_pib := $(B)/pib_slice_eco/final.gds
ECO_GDS_LEFS = $(ECO_KIT_LEF) $(filter-out %/asap7_tech_1x_201209.lef,$(GDS_KIT_LEFS)) $(ECO_LEFS_$*)

ECO_ENV = $(CORNER_ENV) DONT_USE="$(ECO_DONT_USE)" LEVEL_OUT=$(B)/$*_eco ECO_START=$(B)/$* KIT_DIR=$(KIT_DIR) \
          MACRO_LEFS="$(ECO_LEFS_$*)" MACRO_LIBS_SS="$(ECO_LIBS_SS_$*)" \
          MACRO_LIBS_TT="$(ECO_LIBS_TT_$*)" MACRO_LIBS_FF="$(ECO_LIBS_FF_$*)"
ECO_SOURCES = flow/eco.tcl flow/incremental.tcl flow/merge_gds.py scripts/eco_flow.mk $(CORNER_FLOW) $(ECO_KIT_FILES) \
              $(ECO_LEFS_$*) $(ECO_LIBS_SS_$*) $(ECO_LIBS_FF_$*) $(ECO_GDS_BLOCKS_$*)

# ECO STAGE
# Static pattern rules, so that the frozen flow's rules for $(B)/%/final.gds
# never take these targets.
$(ECO_LEVELS:%=$(B)/%_eco/eco.stamp): $(B)/%_eco/eco.stamp: FORCE $(B)/%/final.gds $(ECO_KIT_FILES)
	@$(call stamp,$(B)/$*/final.odb $(ECO_SOURCES) $(GDS_KIT_CELLS),$(KIT_DIR) $(ECO_DONT_USE))

$(B)/kokum_pib_eco/eco.stamp: $(ECO_VIEWS)/done

$(ECO_LEVELS:%=$(B)/%_eco/final.gds): $(B)/%_eco/final.gds: $(B)/%_eco/eco.stamp
	mkdir -p $(B)/$*_eco
	$(ECO_ENV) $(PNR_RUN) flow/eco.tcl > $(B)/$*_eco/eco.log 2>&1 \
	  || { tail -40 $(B)/$*_eco/eco.log; exit 1; }
	$(call merge_gds,$*,$(B)/$*_eco/final.def,$(ECO_GDS_LEFS),$(GDS_KIT_CELLS) $(ECO_GDS_BLOCKS_$*),$(GDS_EMPTY),$(B)/$*_eco/final.gds.new) \
	  > $(B)/$*_eco/gds.log 2>&1 || { tail -40 $(B)/$*_eco/gds.log; exit 1; }
	mv $(B)/$*_eco/final.gds.new $@
	@cat $(B)/$*_eco/reports/eco_summary.txt

# ECO VIEWS OF THE SLICE
# Written as the frozen views are, one corner a session, from the ECO
# slice's database and its parasitics of the new kit. The LEF that the
# script also writes is left unused.
$(B)/pib_slice_eco/views.stamp: FORCE $(B)/pib_slice_eco/final.gds
	@$(call stamp,$(B)/pib_slice_eco/final.odb $(foreach corner,ss tt ff,$(B)/pib_slice_eco/final_$(corner).spef) \
	  flow/abstract.tcl flow/common.tcl $(VIEWS_SDC) $(wildcard tools/hooks/*.tcl),final)

$(ECO_VIEWS)/done: $(B)/pib_slice_eco/views.stamp
	mkdir -p $(ECO_VIEWS)
	for corner in SS TT FF; do \
	  log=$(ECO_VIEWS)/abstract_$$(echo $$corner | tr A-Z a-z).log; \
	  DESIGN_TOP=pib_slice LEVEL_OUT=$(B)/pib_slice_eco VIEW_CORNER=$$corner VIEW_DIR=$(ECO_VIEWS) \
	    VIEW_STAGE=final VIEWS_SDC=$(VIEWS_SDC) MACRO_LEFS="$(MACRO_LEFS_pib_slice)" \
	    MACRO_LIBS_SS="$(MACRO_LIBS_SS_pib_slice)" MACRO_LIBS_TT="$(MACRO_LIBS_TT_pib_slice)" \
	    MACRO_LIBS_FF="$(MACRO_LIBS_FF_pib_slice)" \
	    $(PNR_RUN) flow/abstract.tcl > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	done
	touch $@

$(foreach corner,ss tt ff,$(ECO_VIEWS)/pib_slice_$(corner).lib): $(ECO_VIEWS)/done ;

# TARGETS
.PHONY: eco-pib_slice eco-views eco-kokum_pib
eco-pib_slice: $(B)/pib_slice_eco/final.gds
eco-views: $(ECO_VIEWS)/done
eco-kokum_pib: $(B)/kokum_pib_eco/final.gds
