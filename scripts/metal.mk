# RELEASE 1.2: METAL-ONLY FUNCTIONAL ECO
# The change of release 1.2 is a set of patches in eco/ (RTL, reference model
# and testbench). The frozen RTL, model and bench stay as they are: make
# applies the patches, in the order of their names, to a copy of rtl/ and tb/
# under $(B)/metal/src, and writes each level's design description for that
# copy. The copy is synthesized with release 1.1's settings to give
# equivalence its reference netlist; the layout of release 1.2 is an edit of
# release 1.1's ECO database by the metal stage (flow/metal.tcl).
METAL_DIR     := $(B)/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_LEVELS  := pib_slice kokum_pib
METAL_COPY    := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv))

$(METAL_DIR)/src.stamp: FORCE
	@$(call stamp,$(METAL_PATCHES) $(METAL_COPY) scripts/metal/design_json.py eco/release_1_2_runs.txt designs/pib_slice.json designs/kokum_pib.json,$(METAL_PATCHES))

# A patch that does not apply cleanly, or applies with fuzz or an offset,
# fails the target and leaves no copy behind.
$(METAL_DIR)/src.done: $(METAL_DIR)/src.stamp
	@rm -rf $(METAL_SRC) $@ && mkdir -p $(METAL_SRC) $(METAL_DIR)/designs
	@cp -r rtl tb $(METAL_SRC)/
	@test -n "$(METAL_PATCHES)" || { echo "metal: no patch in eco/"; exit 1; }
	@for patch in $(METAL_PATCHES); do \
	  log=$(METAL_DIR)/$$(basename $$patch .patch).log; \
	  patch -p1 -d $(METAL_SRC) --batch --forward --fuzz=0 < $$patch > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -Eq 'offset|fuzz|rejects' $$log; then \
	    cat $$log; echo "metal: $$patch does not apply cleanly to rtl/ and tb/"; rm -rf $(METAL_SRC); exit 1; fi; \
	  echo "metal: applied $$patch"; \
	done
	@for level in $(METAL_LEVELS); do \
	  $(PYTHON) scripts/metal/design_json.py designs/$$level.json $(METAL_SRC) eco/release_1_2_runs.txt $(METAL_DIR)/designs/$$level.json || exit 1; \
	done
	@touch $@

.PHONY: metal-src
metal-src: $(METAL_DIR)/src.done

# SYNTHESIS OF THE PATCHED COPY
# The same script, libraries, barred cells and black boxes as release 1.1's
# synthesis of the level, on the patched files.
RTL_METAL_pib_slice := $(RTL_pib_slice:%=$(METAL_SRC)/%)
RTL_METAL_kokum_pib := $(RTL_kokum_pib:%=$(METAL_SRC)/%)

$(METAL_LEVELS:%=$(B)/%_metal/synth.stamp): $(B)/%_metal/synth.stamp: FORCE $(METAL_DIR)/src.done
	@$(call stamp,$(RTL_METAL_$*) $(SDC_$*) tools/synth.tcl $(SYNTH_LIBS_$*),$(DONT_USE_$*) $(SYNTH_VTS) $(BLACKBOXES_$*) $(RTL_$*))

$(METAL_LEVELS:%=$(B)/%_metal/synth/netlist.done): $(B)/%_metal/synth/netlist.done: $(B)/%_metal/synth.stamp
	mkdir -p $(B)/$*_metal/synth
	DESIGN_TOP=$* SYNTH_OUT=$(B)/$*_metal/synth SYNTH_RTL="$(RTL_METAL_$*)" SYNTH_SDC=$(SDC_$*) \
	  SYNTH_SDC_DIR=/opt/signoff SYNTH_BLACKBOXES="$(BLACKBOXES_$*)" SYNTH_RESETS="$(RESETS)" \
	  SYNTH_BLOCK_LIBS="$(SYNTH_LIBS_$*)" SYNTH_DONT_USE="$(DONT_USE_$*)" $(SYNTH_RUN) \
	  > $(B)/$*_metal/synth.log 2>&1 || { tail -40 $(B)/$*_metal/synth.log; exit 1; }
	touch $@

$(foreach level,$(METAL_LEVELS),$(eval $(B)/$(level)_metal/synth/$(level).v: $(B)/$(level)_metal/synth/netlist.done ;))

.PHONY: $(METAL_LEVELS:%=metal-synth-%)
$(METAL_LEVELS:%=metal-synth-%): metal-synth-%: $(B)/%_metal/synth/netlist.done

# METAL STAGE
# Each level starts from release 1.1's ECO database, which make keeps up to
# date. The edit step wires the spares and writes the edited layout with the
# touched nets unrouted. The hold step makes every other signal net special
# in a copy, so that the router routes the touched nets alone and moves no
# other wire, and only their routes are spliced back into the edited layout.
# The router then checks the spliced layout, and a violation that names a
# touched net keeps the next route out of that place, for up to three rounds.
# The finish step reads the result, and every timing figure of the stage
# reads the open extractor's parasitics with the kit update's rules.
METAL_VIEWS := $(B)/pib_slice_metal/views

METAL_LEFS_pib_slice    = $(MACRO_LEFS_pib_slice)
METAL_LIBS_SS_pib_slice = $(MACRO_LIBS_SS_pib_slice)
METAL_LIBS_TT_pib_slice = $(MACRO_LIBS_TT_pib_slice)
METAL_LIBS_FF_pib_slice = $(MACRO_LIBS_FF_pib_slice)
METAL_LEFS_kokum_pib    = $(VIEWS)/pib_slice.lef
METAL_LIBS_SS_kokum_pib = $(METAL_VIEWS)/pib_slice_ss.lib
METAL_LIBS_TT_kokum_pib = $(METAL_VIEWS)/pib_slice_tt.lib
METAL_LIBS_FF_kokum_pib = $(METAL_VIEWS)/pib_slice_ff.lib
METAL_GDS_BLOCKS_pib_slice :=
METAL_GDS_BLOCKS_kokum_pib := $(B)/pib_slice_metal/final.gds

METAL_ENV = $(CORNER_ENV) DONT_USE="$(ECO_DONT_USE)" LEVEL_OUT=$(B)/$*_metal METAL_START=$(B)/$*_eco \
            METAL_TECH_LEF=$(ECO_KIT_LEF) MACRO_LEFS="$(METAL_LEFS_$*)" MACRO_LIBS_SS="$(METAL_LIBS_SS_$*)" \
            MACRO_LIBS_TT="$(METAL_LIBS_TT_$*)" MACRO_LIBS_FF="$(METAL_LIBS_FF_$*)"

# The open extractor's step reads a platform folder; this one holds the kit
# update's technology LEF, rules and RC settings beside the kit's cell LEFs.
METAL_KIT := $(METAL_DIR)/kit
$(METAL_KIT)/done: $(ECO_KIT_FILES)
	rm -rf $(METAL_KIT) && mkdir -p $(METAL_KIT)/lef
	ln -s $(abspath $(ECO_KIT_LEF)) $(METAL_KIT)/lef/asap7_tech_1x_201209.lef
	for vt in R L SL; do ln -s $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$${vt}_1x_220121a.lef $(METAL_KIT)/lef/; done
	ln -s $(abspath $(KIT_DIR))/rcx_patterns.rules $(abspath $(KIT_DIR))/setRC.tcl $(METAL_KIT)/
	touch $@

metal_rcx = PLATFORM_DIR=$(abspath $(METAL_KIT)) MACRO_LEFS="$(METAL_LEFS_$*)" RCX_DEF=$(1) RCX_SPEF=$(2) \
  $(RCX_RUN) flow/extract_rcx.tcl

# $(call metal_step,LOG,COMMAND) keeps the step's log and shows its tail on failure
metal_step = $(2) > $(B)/$*_metal/$(1).log 2>&1 || { tail -30 $(B)/$*_metal/$(1).log; exit 1; }

METAL_SOURCES = flow/metal.tcl flow/metal/$*.tcl flow/metal_hold.py flow/metal_route.tcl flow/metal_check.tcl flow/metal_finish.tcl \
                flow/metal_timing.tcl flow/incremental.tcl flow/extract_rcx.tcl scripts/metal/splice_def.py tools/metal_route_check.tcl \
                flow/merge_gds.py scripts/metal.mk $(CORNER_FLOW) $(ECO_KIT_FILES) \
                $(METAL_LEFS_$*) $(METAL_LIBS_SS_$*) $(METAL_LIBS_FF_$*)

$(METAL_LEVELS:%=$(B)/%_metal/metal.stamp): $(B)/%_metal/metal.stamp: FORCE $(B)/%_eco/final.gds $(METAL_KIT)/done
	@$(call stamp,$(B)/$*_eco/final.odb $(B)/$*_eco/final.def $(METAL_SOURCES) $(METAL_GDS_BLOCKS_$*) $(GDS_KIT_CELLS),$(KIT_DIR))

$(B)/kokum_pib_metal/metal.stamp: $(METAL_VIEWS)/done

$(METAL_LEVELS:%=$(B)/%_metal/final.gds): $(B)/%_metal/final.gds: $(B)/%_metal/metal.stamp
	mkdir -p $(B)/$*_metal
	rm -f $@ $(B)/$*_metal/final.def $(B)/$*_metal/final.odb
	$(call metal_step,edit,$(METAL_ENV) $(PNR_RUN) flow/metal.tcl)
	$(call metal_step,hold,$(METAL_ENV) openroad -python -exit -threads $(THREADS) flow/metal_hold.py)
	rm -f $(B)/$*_metal/keepouts.txt
	for round in 1 2 3; do \
	  $(call metal_step,route_$$round,$(METAL_ENV) $(PNR_RUN) flow/metal_route.tcl) && \
	  $(call metal_step,splice_$$round,$(PYTHON) scripts/metal/splice_def.py --start $(B)/$*_eco/final.def \
	    $(B)/$*_metal/edited.def $(B)/$*_metal/routed.def $(B)/$*_metal/touched_nets.txt $(B)/$*_metal/final.def) && \
	  $(call metal_step,check_$$round,$(METAL_ENV) $(PNR_RUN) flow/metal_check.tcl) || exit 1; \
	  cat $(B)/$*_metal/reports/metal_check_summary.txt; \
	  if grep -q '^violations_touched 0$$' $(B)/$*_metal/reports/metal_check_summary.txt; then break; fi; \
	  if [ $$round = 3 ]; then echo "metal: touched nets still break routing rules after 3 rounds"; exit 1; fi; \
	done
	$(call metal_step,finish,$(METAL_ENV) $(PNR_RUN) flow/metal_finish.tcl)
	$(call metal_step,rcx_final,$(call metal_rcx,$(B)/$*_metal/final.def,$(B)/$*_metal/final_ss.spef))
	cp $(B)/$*_metal/final_ss.spef $(B)/$*_metal/final_tt.spef
	cp $(B)/$*_metal/final_ss.spef $(B)/$*_metal/final_ff.spef
	$(call metal_step,rcx_before,$(call metal_rcx,$(B)/$*_eco/final.def,$(B)/$*_metal/before.spef))
	$(call metal_step,timing_before,$(METAL_ENV) TIMING_TAG=before TIMING_DEF=$(B)/$*_eco/final.def \
	  TIMING_SPEF=$(B)/$*_metal/before.spef $(PNR_RUN) flow/metal_timing.tcl)
	$(call metal_step,timing_after,$(METAL_ENV) TIMING_TAG=after TIMING_DEF=$(B)/$*_metal/final.def \
	  TIMING_SPEF=$(B)/$*_metal/final_ss.spef $(PNR_RUN) flow/metal_timing.tcl)
	$(call metal_step,gds,$(call merge_gds,$*,$(B)/$*_metal/final.def,$(ECO_GDS_LEFS),$(GDS_KIT_CELLS) \
	  $(METAL_GDS_BLOCKS_$*),$(GDS_EMPTY),$(B)/$*_metal/final.gds.new))
	mv $(B)/$*_metal/final.gds.new $@
	@cat $(B)/$*_metal/reports/metal_edit_summary.txt $(B)/$*_metal/reports/metal_route_summary.txt \
	  $(B)/$*_metal/reports/metal_timing_before.txt $(B)/$*_metal/reports/metal_timing_after.txt

# METAL VIEWS OF THE SLICE
# One corner a session, from the metal slice's database and its open
# extractor parasitics; LEF and pins stay release 1.0's.
$(B)/pib_slice_metal/views.stamp: FORCE $(B)/pib_slice_metal/final.gds
	@$(call stamp,$(B)/pib_slice_metal/final.odb $(foreach corner,ss tt ff,$(B)/pib_slice_metal/final_$(corner).spef) \
	  flow/abstract.tcl flow/common.tcl $(VIEWS_SDC) $(wildcard tools/hooks/*.tcl),final)

$(METAL_VIEWS)/done: $(B)/pib_slice_metal/views.stamp
	mkdir -p $(METAL_VIEWS)
	for corner in SS TT FF; do \
	  log=$(METAL_VIEWS)/abstract_$$(echo $$corner | tr A-Z a-z).log; \
	  DESIGN_TOP=pib_slice LEVEL_OUT=$(B)/pib_slice_metal VIEW_CORNER=$$corner VIEW_DIR=$(METAL_VIEWS) \
	    VIEW_STAGE=final VIEWS_SDC=$(VIEWS_SDC) MACRO_LEFS="$(MACRO_LEFS_pib_slice)" \
	    MACRO_LIBS_SS="$(MACRO_LIBS_SS_pib_slice)" MACRO_LIBS_TT="$(MACRO_LIBS_TT_pib_slice)" \
	    MACRO_LIBS_FF="$(MACRO_LIBS_FF_pib_slice)" \
	    $(PNR_RUN) flow/abstract.tcl > $$log 2>&1 || { tail -40 $$log; exit 1; }; \
	done
	touch $@

$(foreach corner,ss tt ff,$(METAL_VIEWS)/pib_slice_$(corner).lib): $(METAL_VIEWS)/done ;

# TARGETS
.PHONY: metal-pib_slice metal-views metal-kokum_pib
metal-pib_slice: $(B)/pib_slice_metal/final.gds
metal-views: $(METAL_VIEWS)/done
metal-kokum_pib: $(B)/kokum_pib_metal/final.gds

# FUNCTION CHECKS OF THE PATCHED COPY
# CI applies the patches and runs the sign-off command's lock, design and
# bench checks on both metal configurations, each into a folder of its own.
# The configurations name the kit update's copies at every corner, which the
# design check reads, so those are written first.
METAL_FUNCTION_CHECKS := lock,design,bench

.PHONY: $(METAL_LEVELS:%=metal-function-%)
$(METAL_LEVELS:%=metal-function-%): metal-function-%: $(METAL_DIR)/src.done $(ECO_KIT_FILES)
	@mkdir -p $(B)/signoff
	@log=$(B)/signoff/$*_metal.function.log; \
	  signoff run signoff/$*_metal.toml --only $(METAL_FUNCTION_CHECKS) --out $(B)/signoff/$*_metal.function > $$log 2>&1; \
	  status=$$?; grep -E '^SIGNOFF ' $$log; \
	  if [ $$status -ne 0 ] || ! grep -Eq '^SIGNOFF (PARTIAL|OPEN|PASS)' $$log; then \
	    tail -40 $$log; echo "function checks of $*_metal failed (exit $$status)"; exit 1; fi

# The splice must pass a layout whose only changed net is the touched one,
# and refuse a start whose cell moved by 0.054 um and a touched list that
# leaves out the changed net.
METAL_CASES := $(B)/cases/metal

# $(call splice_case,START,NETS,STATUS,MESSAGE)
splice_case = log=$(METAL_CASES)/$(notdir $(1))_$(notdir $(2)).log; \
  $(PYTHON) scripts/metal/splice_def.py --start tests/cases/$(1) tests/cases/metal_edited.def \
    tests/cases/metal_routed.def $(2) $(METAL_CASES)/out.def > $$log 2>&1; status=$$?; \
  echo "splice_def.py against $(1) with $(notdir $(2)): exit $$status, expected $(3): $$(tail -1 $$log)"; \
  if [ $$status -ne $(3) ] || ! grep -qF '$(4)' $$log; then cat $$log; failed="$$failed $(1)/$(notdir $(2))"; fi

.PHONY: check-case-metal-splice
check-case-metal-splice:
	@rm -rf $(METAL_CASES) && mkdir -p $(METAL_CASES) && : > $(METAL_CASES)/none.txt
	@failed=; \
	  $(call splice_case,metal_start.def,tests/cases/metal_touched.txt,0,1 nets changed$(comma) all of them touched); \
	  $(call splice_case,metal_start_moved.def,tests/cases/metal_touched.txt,1,differs from tests/cases/metal_start_moved.def outside NETS); \
	  $(call splice_case,metal_start.def,$(METAL_CASES)/none.txt,1,nets changed that the edit did not touch: moved); \
	  if [ -n "$$failed" ]; then echo "splice_def.py gave the wrong verdict on:$$failed"; exit 1; fi

# FLOW AGAINST SIGN-OFF
# The metal level's worst endpoints as the stage reads them (open extractor,
# updated rules) beside those of its last sign-off run.
$(METAL_LEVELS:%=correlate-%_metal): correlate-%_metal: $(B)/%_metal/final.gds flow/correlate.tcl scripts/timing/correlate.py
	$(METAL_ENV) $(PNR_RUN) flow/correlate.tcl > $(B)/$*_metal/correlate.log 2>&1 || { tail -30 $(B)/$*_metal/correlate.log; exit 1; }
	$(PYTHON) scripts/timing/correlate.py --flow $(B)/$*_metal/reports/correlate_flow.txt \
	  --signoff $(B)/signoff/$*_metal/timing --title $*_metal > runs/correlation_$*_metal.rst

# PICTURES
# The spares that the edit took, highlighted where they stand: the slice's
# flag registers and the top's ring node.
METAL_PICTURE_AREA_pib_slice := 35 70 100 110
METAL_PICTURE_AREA_kokum_pib := 300 90 500 172.23

$(METAL_LEVELS:%=picture-metal-%): picture-metal-%: $(B)/%_metal/final.gds
	PICTURE=runs/$*_metal.png PICTURE_WIDTH=1600 PICTURE_AREA="$(METAL_PICTURE_AREA_$*)" \
	  PICTURE_INSTS="$$(awk 'NR > 1 {print $$2}' $(B)/$*_metal/reports/metal_spares.txt)" \
	  DESIGN_TOP=$* MACRO_LEFS="$(METAL_LEFS_$*)" QT_QPA_PLATFORM=offscreen LEVEL_DEF=$(B)/$*_metal/final.def \
	  openroad -no_splash -gui flow/picture.tcl > $(B)/$*_metal/picture.log 2>&1 && ! grep -q GUI-0078 $(B)/$*_metal/picture.log \
	  || { tail -20 $(B)/$*_metal/picture.log; exit 1; }

# Sign-off of a metal level reads the patched copy's design description and
# its synthesis, which the layout stage itself does not need.
$(METAL_LEVELS:%=signoff-%_metal): signoff-%_metal: $(B)/%_metal/synth/netlist.done
