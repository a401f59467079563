B      ?= build
PYTHON ?= python3

.PHONY: kit check-case-kit check-case-frozen check-case-cells-eco

# KIT UPDATE
# Copies of the technology LEF, the extraction rules and the layer RC script
# with the kit update's capacitance, compared term by term with the kit before
# the report stands. Nothing of the kit is copied into the repository.
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
KIT_RULES    := $(PLATFORM_DIR)/rcx_patterns.rules
KIT_SETRC    := $(PLATFORM_DIR)/setRC.tcl
KIT_OUT      := $(B)/kit
KIT_FILES    := $(KIT_OUT)/$(notdir $(KIT_TECH_LEF)) $(KIT_OUT)/$(notdir $(KIT_RULES)) $(KIT_OUT)/$(notdir $(KIT_SETRC))

# $(call kit_check,LEF,RULES,SETRC) compares updated copies with the kit
kit_check = $(PYTHON) scripts/kit/check_kit.py --kit-lef $(KIT_TECH_LEF) --kit-rules $(KIT_RULES) \
  --kit-setrc $(KIT_SETRC) --lef $(1) --rules $(2) --setrc $(3)

$(KIT_OUT)/inputs.stamp: FORCE
	@$(call stamp,scripts/kit/update_kit.py scripts/kit/check_kit.py $(KIT_TECH_LEF) $(KIT_RULES) $(KIT_SETRC),)

$(KIT_OUT)/kit_update.txt: $(KIT_OUT)/inputs.stamp
	$(PYTHON) scripts/kit/update_kit.py --lef $(KIT_TECH_LEF) --rules $(KIT_RULES) --setrc $(KIT_SETRC) --out $(KIT_OUT)
	@$(call kit_check,$(word 1,$(KIT_FILES)),$(word 2,$(KIT_FILES)),$(word 3,$(KIT_FILES))) > $(KIT_OUT)/kit_check.txt \
	  || { cat $(KIT_OUT)/kit_check.txt; rm -f $@; echo "the kit copies differ from the update, see $(KIT_OUT)/kit_check.txt"; exit 1; }
	@tail -1 $(KIT_OUT)/kit_check.txt

$(KIT_FILES): $(KIT_OUT)/kit_update.txt ;

kit: $(KIT_OUT)/kit_update.txt

# The update must refuse rules without M5, a row it cannot read, an RC script
# without M4 and a capacitance statement it cannot read, and must raise the
# statements of a LEF that has them. The cases are sed scripts that change a
# copy of the kit's file under build/. The term-by-term check must refuse the
# kit's own files as an update.
KIT_CASES := $(KIT_OUT)/cases/kit

# $(call kit_copy,CASE,KIT FILE) writes the changed copy $(KIT_CASES)/CASE
kit_copy = sed -f tests/cases/kit_$(1).sed $(2) > $(KIT_CASES)/$(1) && \
  if cmp -s $(2) $(KIT_CASES)/$(1); then echo "tests/cases/kit_$(1).sed no longer changes $(2)"; exit 1; fi

# $(call kit_case,NAME,LEF,RULES,SETRC,STATUS,MESSAGE) adds NAME to $$failed
# unless update_kit.py exits with STATUS and prints MESSAGE
kit_case = log=$(KIT_CASES)/$(1).log; \
  $(PYTHON) scripts/kit/update_kit.py --lef $(2) --rules $(3) --setrc $(4) --out $(KIT_CASES)/$(1).out > $$log 2>&1; \
  status=$$?; echo "update_kit.py on $(1): exit $$status, expected $(5): $$(grep -m1 -E '^KIT (FAIL|PASS)' $$log)"; \
  if [ $$status -ne $(5) ] || ! grep -qF '$(6)' $$log; then cat $$log; failed="$$failed $(1)"; fi

check-case-kit:
	@rm -rf $(KIT_CASES) && mkdir -p $(KIT_CASES)
	@$(call kit_copy,rules_no_m5,$(KIT_RULES))
	@$(call kit_copy,rules_bad_row,$(KIT_RULES))
	@$(call kit_copy,setrc_no_m4,$(KIT_SETRC))
	@$(call kit_copy,lef_split,$(KIT_TECH_LEF))
	@$(call kit_copy,lef_capacitance,$(KIT_TECH_LEF))
	@failed=; \
	  $(call kit_case,rules_no_m5,$(KIT_TECH_LEF),$(KIT_CASES)/rules_no_m5,$(KIT_SETRC),1,M5 has no OVER table with capacitance); \
	  $(call kit_case,rules_bad_row,$(KIT_TECH_LEF),$(KIT_CASES)/rules_bad_row,$(KIT_SETRC),1,M2 OVER 0: expected four numbers); \
	  $(call kit_case,setrc_no_m4,$(KIT_TECH_LEF),$(KIT_RULES),$(KIT_CASES)/setrc_no_m4,1,no set_layer_rc -layer for M4); \
	  $(call kit_case,lef_split,$(KIT_CASES)/lef_split,$(KIT_RULES),$(KIT_SETRC),1,cannot parse the capacitance statement of M3); \
	  $(call kit_case,lef_capacitance,$(KIT_CASES)/lef_capacitance,$(KIT_RULES),$(KIT_SETRC),0,M2  CAPACITANCE CPERSQDIST 0.00016 -> 0.000176 x1.1000); \
	  for line in 'M2  EDGECAPACITANCE 4e-05 -> 4.4e-05 x1.1000' 'M8  EDGECAPACITANCE 3e-05 unchanged'; do \
	    grep -qF "$$line" $(KIT_CASES)/lef_capacitance.log || { echo "no line '$$line' for lef_capacitance"; failed="$$failed lef_capacitance"; }; \
	  done; \
	  log=$(KIT_CASES)/check_unchanged.log; \
	  $(call kit_check,$(KIT_TECH_LEF),$(KIT_RULES),$(KIT_SETRC)) > $$log 2>&1; status=$$?; \
	  echo "check_kit.py on the kit itself: exit $$status, expected 1: $$(tail -1 $$log)"; \
	  if [ $$status -ne 1 ] || ! grep -q '^FAULT .*rules M1 coupling .* not x1.10' $$log; then cat $$log; failed="$$failed check_unchanged"; fi; \
	  if [ -n "$$failed" ]; then echo "kit update scripts gave the wrong verdict on:$$failed"; exit 1; fi

# ECO BANNED CELLS
# The ECO release may hold no instance of the cells that the kit update bans.
# ECO_NETLIST names the netlist of the level's ECO release.
ECO_NETLIST ?= $(B)/$*/final.v
ECO_CELL_MACROS := fakeram_256x64 fakeram7_256x32 fakeram_256x128 pib_slice

check-eco-cells-%:
	@$(PYTHON) scripts/check_cells.py --eco-banned --top $* $(ECO_CELL_MACROS:%=--macro %) $(ECO_NETLIST)

# One banned instance that the cost limit alone lets pass, all seven cells in
# each Vt, and neighbouring drives that the ban leaves free.
CELL_ECO_CASES := $(KIT_OUT)/cases/cells

# $(call cell_eco_case,NAME,OPTION,STATUS,MESSAGE)
cell_eco_case = log=$(CELL_ECO_CASES)/$(1)$(2).log; \
  $(PYTHON) scripts/check_cells.py $(2) tests/cases/check_cells_$(1).v > $$log 2>&1; status=$$?; \
  echo "check_cells.py $(2) on check_cells_$(1).v: exit $$status, expected $(3): $$(tail -1 $$log)"; \
  if [ $$status -ne $(3) ] || ! grep -qF '$(4)' $$log; then cat $$log; failed="$$failed $(1)$(2)"; fi

check-case-cells-eco:
	@rm -rf $(CELL_ECO_CASES) && mkdir -p $(CELL_ECO_CASES)
	@failed=; \
	  $(call cell_eco_case,eco_single,,0,CELLS PASS check_eco_single); \
	  $(call cell_eco_case,eco_single,--eco-banned,1,1 instance of cells that the kit update bans); \
	  $(call cell_eco_case,eco_all,--eco-banned,1,21 instances of cells that the kit update bans); \
	  $(call cell_eco_case,eco_edge,--eco-banned,0,CELLS PASS check_eco_edge); \
	  if [ -n "$$failed" ]; then echo "check_cells.py gave the wrong verdict on:$$failed"; exit 1; fi

# FROZEN LAYOUT
# Macros, pins, outline and power grid of an ECO layout against the layout
# it started from, beside the sign-off's [frozen] table. The start may itself
# be an ECO, as release 1.1's ECO is for the metal ECO of release 1.2. Both
# DEFs are given on the command line, for example
#   make check-frozen-pib_slice FROZEN_DEF=<start DEF> ECO_DEF=<ECO DEF>
# FROZEN_OPTIONS=--every-cell also holds every other cell, fill and spares
# included, to its master and place, as a metal-only ECO must.
FROZEN_MACROS_pib_slice := fakeram*
FROZEN_MACROS_kokum_pib := pib_slice
FROZEN_OPTIONS ?=

check-frozen-%:
	@test -n "$(FROZEN_DEF)" && test -n "$(ECO_DEF)" || { echo "check-frozen-$* needs FROZEN_DEF and ECO_DEF"; exit 1; }
	@test -n "$(FROZEN_MACROS_$*)" || { echo "no macro pattern for $*"; exit 1; }
	@$(PYTHON) scripts/kit/compare_frozen.py $(FROZEN_OPTIONS) $(FROZEN_MACROS_$*:%=--macro '%') $(FROZEN_DEF) $(ECO_DEF)

# A tiny frozen layout and four layouts against it: an ECO that passes (cells
# resized, moved and added, the grid written in another order), a moved
# macro, a shortened strap and a file cut inside SPECIALNETS. Held cell by
# cell, the same ECO must fail, while a metal-only edit of the ECO, which
# wires its spare, passes against the ECO.
FROZEN_CASES := $(KIT_OUT)/cases/frozen

# $(call frozen_case,START,NAME,OPTIONS,STATUS,MESSAGE)
frozen_case = log=$(FROZEN_CASES)/$(2)$(3).log; \
  $(PYTHON) scripts/kit/compare_frozen.py $(3) --macro 'fakeram*' tests/cases/frozen_$(1).def tests/cases/frozen_$(2).def \
    > $$log 2>&1; status=$$?; \
  echo "compare_frozen.py $(3) on frozen_$(2).def: exit $$status, expected $(4): $$(tail -1 $$log)"; \
  if [ $$status -ne $(4) ] || ! grep -qF '$(5)' $$log; then cat $$log; failed="$$failed $(2)$(3)"; fi

check-case-frozen:
	@rm -rf $(FROZEN_CASES) && mkdir -p $(FROZEN_CASES)
	@failed=; \
	  $(call frozen_case,start,eco,,0,FROZEN PASS); \
	  $(call frozen_case,start,moved,,1,macro u_ram: fakeram_256x64 FIXED ( 2000 2000 ) N became fakeram_256x64 FIXED ( 2000 2270 ) N); \
	  $(call frozen_case,start,strap,,1,VSS: wires and vias differ$(comma) 1 removed and 1 added); \
	  $(call frozen_case,start,truncated,,2,ends inside SPECIALNETS); \
	  $(call frozen_case,start,eco,--every-cell,1,cells: 1 added$(comma) 0 removed$(comma) 1 resized$(comma) 1 moved of 2); \
	  $(call frozen_case,eco,metal,--every-cell,0,FROZEN PASS 3 cells); \
	  if [ -n "$$failed" ]; then echo "compare_frozen.py gave the wrong verdict on:$$failed"; exit 1; fi

# EXTRACTION WITH BOTH RULES
# The level's final DEF extracted with the kit's rules and with the updated
# ones, and the ratio of the signal nets' total capacitance.
KIT_EXTRACT := $(KIT_OUT)/extract

# $(call kit_extract,RULES,LOG)
kit_extract = KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEFS="$(filter-out $(KIT_TECH_LEF),$(GDS_KIT_LEFS)) $(MACRO_LEFS_$*)" \
  KIT_DEF=$(B)/$*/final.def KIT_RULES=$(1) openroad -exit -no_splash -threads 4 scripts/kit/extract_total.tcl > $(2) 2>&1 \
  && grep -q '^KITEXTRACT .* nets' $(2) || { tail -20 $(2); echo "extraction with $(1) failed, see $(2)"; exit 1; }

kit-extract-%: $(KIT_OUT)/kit_update.txt
	@test -s $(B)/$*/final.def || { echo "$(B)/$*/final.def is missing"; exit 1; }
	@mkdir -p $(KIT_EXTRACT)
	@$(call kit_extract,$(KIT_RULES),$(KIT_EXTRACT)/$*_kit.log)
	@$(call kit_extract,$(KIT_OUT)/$(notdir $(KIT_RULES)),$(KIT_EXTRACT)/$*_update.log)
	@grep -h '^KITEXTRACT' $(KIT_EXTRACT)/$*_kit.log $(KIT_EXTRACT)/$*_update.log
	@awk '/^KITEXTRACT/ { run++; ground[run] = $$6; coupling[run] = $$8; total[run] = $$10 } \
	  END { printf "$* extracted: ground x%.4f, coupling x%.4f, total x%.4f\n", \
	        ground[2] / ground[1], coupling[2] / coupling[1], total[2] / total[1] }' \
	  $(KIT_EXTRACT)/$*_kit.log $(KIT_EXTRACT)/$*_update.log
