B      ?= build
PYTHON ?= python3

.PHONY: handoff handoff-frozen handoff-eco handoff-metal pin-order check-pin-order check-pin-order-eco \
        check-pin-order-metal check-case-pin-order

# HAND-OFF
# The hand-off takes the releases as they were built and starts no stage of
# the flow, so a missing release file fails the target, which names the make
# target that builds it.
HANDOFF          := $(B)/handoff
HANDOFF_WORK     := $(HANDOFF)/work
HANDOFF_RELEASES := frozen eco metal
HANDOFF_CORNERS  := ss tt ff
RELEASE_FILES    := final.odb final.gds final.v $(HANDOFF_CORNERS:%=final_%.spef)

# Each release's folder under $(B) comes from release_dir in
# scripts/release.mk, and the make target that builds it from here.
$(if $(value release_dir),,$(error scripts/handoff.mk reads release_dir from scripts/release.mk, which must come first))
RELEASE_TARGET_frozen := final
RELEASE_TARGET_eco    := eco
RELEASE_TARGET_metal  := metal

# Files of LEVEL in a release folder, in the order of the manifest.
handoff_files = $(1).gds $(1).v $(HANDOFF_CORNERS:%=$(1)_%.spef) $(1).lef $(HANDOFF_CORNERS:%=$(1)_%.lib) \
                $(1).func.sdc $(1).shift.sdc

# The slice is read with its SRAMs, and the top with the slice views of the
# same release folder.
HANDOFF_LEFS_pib_slice  = $(MACRO_LEFS_pib_slice)
HANDOFF_LIBS_pib_slice  = $(MACRO_LIBS_$(call corner_name,$(2))_pib_slice)
HANDOFF_LEFS_kokum_pib  = $(HANDOFF)/$(1)/pib_slice.lef
HANDOFF_LIBS_kokum_pib  = $(HANDOFF)/$(1)/pib_slice_$(2).lib
HANDOFF_AFTER_pib_slice  =
HANDOFF_AFTER_kokum_pib  = $(HANDOFF_WORK)/$(1)/pib_slice.done

corner_name = $(subst s,S,$(subst t,T,$(subst f,F,$(1))))

HANDOFF_SOURCES = flow/abstract.tcl flow/common.tcl flow/$(1)/settings.tcl $(wildcard tools/hooks/*.tcl) \
                  constraints/$(1).views.sdc constraints/$(1).func.sdc constraints/$(1).shift.sdc \
                  scripts/handoff.mk

# $(call release_check,LEVEL,RELEASE)
release_check = for file in $(RELEASE_FILES); do \
    test -s $(call release_dir,$(1),$(2))/$$file || { \
      echo "hand-off $(2): $(call release_dir,$(1),$(2))/$$file is missing, make $(RELEASE_TARGET_$(2))-$(1) builds it"; \
      exit 1; }; \
  done

# The top of a release must have been built with the slice views that the
# hand-off writes for that release. A top placed against other views would
# go out with a timing model of the slice that it was never timed with.
# Every release's top reads the frozen slice LEF, since no ECO moves a pin,
# so the LEF is compared with that one and the Liberty views with the
# release's own. An ECO release's slice goes out with that LEF too: the
# abstract that its SS session writes draws the changed wires near the edge,
# and no top was placed with it.
TOP_LEF          = $(VIEWS)/pib_slice.lef
TOP_VIEWS_frozen = $(VIEWS)
TOP_VIEWS_eco    = $(B)/pib_slice_eco/views
TOP_VIEWS_metal  = $(B)/pib_slice_metal/views

# $(call views_check,RELEASE)
views_check = for view in pib_slice.lef $(HANDOFF_CORNERS:%=pib_slice_%.lib); do \
    case $$view in *.lef) read=$(TOP_LEF) ;; *) read=$(TOP_VIEWS_$(1))/$$view ;; esac; \
    cmp -s $(HANDOFF)/$(1)/$$view $$read || { \
      echo "hand-off $(1): $(HANDOFF)/$(1)/$$view differs from $$read or one is missing,"; \
      echo "so the top of this release was not built with the slice that goes out with it"; exit 1; }; \
  done

# VIEWS, COPIES AND MANIFEST
# Each corner is written in a session of its own with only that corner
# loaded, from the level's final database and that corner's SPEF, under
# constraints without a driving cell. The LEF comes with the SS session.
define handoff_level
HANDOFF_INPUTS_$(1)_$(2) = $(addprefix $(call release_dir,$(2),$(1))/,$(RELEASE_FILES)) $(call HANDOFF_SOURCES,$(2)) \
  $(call HANDOFF_LEFS_$(2),$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(call HANDOFF_LIBS_$(2),$(1),$(corner)))

$(HANDOFF_WORK)/$(1)/$(2).stamp: FORCE $(call HANDOFF_AFTER_$(2),$(1))
	@$$(call release_check,$(2),$(1))
	@$(if $(filter kokum_pib,$(2)),$$(call views_check,$(1)))
	@$$(call stamp,$$(HANDOFF_INPUTS_$(1)_$(2)),$(1) $(2) $$(SYNTH_VTS) $$(DONT_USE))

$(HANDOFF)/$(1)/$(2)_%.lib: $(HANDOFF_WORK)/$(1)/$(2).stamp
	@mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	@rm -f $$@ $$(if $$(filter ss,$$*),$(HANDOFF)/$(1)/$(2).lef)
	DESIGN_TOP=$(2) LEVEL_OUT=$(call release_dir,$(2),$(1)) VIEW_CORNER=$$(call corner_name,$$*) \
	  VIEW_DIR=$(HANDOFF)/$(1) VIEW_STAGE=final VIEWS_SDC=constraints/$(2).views.sdc \
	  MACRO_LEFS="$(call HANDOFF_LEFS_$(2),$(1))" \
	  MACRO_LIBS_SS="$(call HANDOFF_LIBS_$(2),$(1),ss)" MACRO_LIBS_TT="$(call HANDOFF_LIBS_$(2),$(1),tt)" \
	  MACRO_LIBS_FF="$(call HANDOFF_LIBS_$(2),$(1),ff)" \
	  $$(PNR_RUN) flow/abstract.tcl > $(HANDOFF_WORK)/$(1)/$(2)_$$*.log 2>&1 && test -s $$@ \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(2)_$$*.log; rm -f $$@; \
	       echo "hand-off $(1): the $$* view of $(2) failed, see $(HANDOFF_WORK)/$(1)/$(2)_$$*.log"; exit 1; }

$(HANDOFF_WORK)/$(1)/$(2).done: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(2)_$(corner).lib)
	@test -s $(HANDOFF)/$(1)/$(2).lef || { echo "hand-off $(1): the SS session wrote no $(HANDOFF)/$(1)/$(2).lef"; exit 1; }
	$(if $(and $(filter pib_slice,$(2)),$(filter-out frozen,$(1))),cp $(TOP_LEF) $(HANDOFF)/$(1)/$(2).lef)
	cp $(call release_dir,$(2),$(1))/final.gds $(HANDOFF)/$(1)/$(2).gds
	cp $(call release_dir,$(2),$(1))/final.v $(HANDOFF)/$(1)/$(2).v
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call release_dir,$(2),$(1))/final_$(corner).spef $(HANDOFF)/$(1)/$(2)_$(corner).spef && ) true
	cp constraints/$(2).func.sdc constraints/$(2).shift.sdc $(HANDOFF)/$(1)/
	touch $$@
endef

define handoff_release
$(HANDOFF)/$(1)/manifest.txt: $(LEVELS:%=$(HANDOFF_WORK)/$(1)/%.done)
	cd $(HANDOFF)/$(1) && sha256sum $(foreach level,$(LEVELS),$(call handoff_files,$(level))) > manifest.txt.new
	mv $$@.new $$@

handoff-$(1): $(HANDOFF)/$(1)/manifest.txt
	@cd $(HANDOFF)/$(1) && sha256sum --quiet --strict -c manifest.txt \
	  || { echo "hand-off $(1): the files of $(HANDOFF)/$(1) no longer match its manifest"; exit 1; }
	@echo "hand-off $(1) in $(HANDOFF)/$(1):"
	@cat $$<
endef

$(foreach release,$(HANDOFF_RELEASES),$(foreach level,$(LEVELS),$(eval $(call handoff_level,$(release),$(level)))))
$(foreach release,$(HANDOFF_RELEASES),$(eval $(call handoff_release,$(release))))

handoff: $(HANDOFF_RELEASES:%=handoff-%)

# PIN ORDER
# The long edges of the top, generated from its final DEF into the document
# that goes out with the hand-off, and compared between the frozen top and
# the top of each ECO release. check-pin-order alone compares release 1.1's
# two tops.
PIN_ORDER_FROZEN   := $(B)/kokum_pib/final.def
PIN_ORDER_RELEASES := eco metal
PIN_ORDER_DOC      := doc/pin_order.rst

pin-order: scripts/handoff/pin_order.py
	@test -s $(PIN_ORDER_FROZEN) || { echo "$(PIN_ORDER_FROZEN) is missing, make final-kokum_pib builds it"; exit 1; }
	$(PYTHON) scripts/handoff/pin_order.py write $(PIN_ORDER_FROZEN) --out $(PIN_ORDER_DOC)

check-pin-order: check-pin-order-eco

$(PIN_ORDER_RELEASES:%=check-pin-order-%): check-pin-order-%: scripts/handoff/pin_order.py
	@test -s $(PIN_ORDER_FROZEN) || { echo "$(PIN_ORDER_FROZEN) is missing, make final-kokum_pib builds it"; exit 1; }
	@test -s $(call release_dir,kokum_pib,$*)/final.def || { \
	  echo "$(call release_dir,kokum_pib,$*)/final.def is missing, make $(RELEASE_TARGET_$*)-kokum_pib builds it"; exit 1; }
	@$(PYTHON) scripts/handoff/pin_order.py compare $(PIN_ORDER_FROZEN) $(call release_dir,kokum_pib,$*)/final.def

# Two pins of the north edge trade places in the second case file, which the
# comparison must refuse, while a file compared with itself passes.
PIN_ORDER_CASES := $(B)/cases/pin_order

# $(call pin_order_case,FROZEN,ECO,STATUS,MESSAGE)
pin_order_case = log=$(PIN_ORDER_CASES)/$(notdir $(2)).log; \
  $(PYTHON) scripts/handoff/pin_order.py compare $(1) $(2) > $$log 2>&1; status=$$?; \
  echo "pin_order.py compare on $(notdir $(2)): exit $$status, expected $(3): $$(tail -1 $$log)"; \
  if [ $$status -ne $(3) ] || ! grep -qF '$(4)' $$log; then cat $$log; failed="$$failed $(notdir $(2))"; fi

check-case-pin-order:
	@rm -rf $(PIN_ORDER_CASES) && mkdir -p $(PIN_ORDER_CASES)
	@failed=; \
	  $(call pin_order_case,tests/cases/pin_order_frozen.def,tests/cases/pin_order_frozen.def,0,PINORDER PASS north 3 pins$(comma) south 2 pins); \
	  $(call pin_order_case,tests/cases/pin_order_frozen.def,tests/cases/pin_order_swapped.def,1,north 2: in_a M5 x 20.016 became in_b M5 x 20.016); \
	  if [ -n "$$failed" ]; then echo "pin_order.py gave the wrong verdict on:$$failed"; exit 1; fi
